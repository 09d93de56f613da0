// =============================================================================
// param_bank_miter_tb.sv  Clock, interface and checks of the parameter bank miter
// =============================================================================

module param_bank_miter_tb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prm_we,
  input  logic  [7:0] prm_addr,
  input  logic [15:0] prm_data,
  input  logic        load_start,
  input  logic        load_half
);

  logic outputs_equal;
  logic write_port_equal;
  logic read_port_equal;
  logic state_equal;
  logic read_words_equal;
  logic shift_equal;

  param_bank_miter u_miter (
    .clk              (clk),
    .rst_n            (rst_n),
    .prm_we           (prm_we),
    .prm_addr         (prm_addr),
    .prm_data         (prm_data),
    .load_start       (load_start),
    .load_half        (load_half),
    .outputs_equal    (outputs_equal),
    .write_port_equal (write_port_equal),
    .read_port_equal  (read_port_equal),
    .state_equal      (state_equal),
    .read_words_equal (read_words_equal),
    .shift_equal      (shift_equal)
  );

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------
  // Each step is half a clock period. The inputs come from rising-edge
  // registers, so they change only as clk rises. The sequencer's ports are
  // free in every cycle, and scan_en is tied low, as it is outside scan
  // shift.
  logic first_step = 1'b1;
  logic past_clk;

  always @($global_clock) begin
    first_step <= 1'b0;
    past_clk   <= clk;
  end

  always @* begin
    if (!first_step) begin
      assume (clk != past_clk);
    end
  end

  always @($global_clock) begin
    if (!first_step && !(clk && !past_clk)) begin
      assume ($stable(rst_n) && $stable(prm_we) && $stable(prm_addr) && $stable(prm_data));
      assume ($stable(load_start) && $stable(load_half));
    end
  end

  // Both macros see the same accesses, which a_ports checks, so they return
  // the same word.
  always @* begin
    assume (read_words_equal);
  end

  // Both units start in the same state, with the reset low
  always @* begin
    if (first_step) begin
      assume (!rst_n && state_equal && shift_equal);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @* begin
    a_outputs: assert (outputs_equal);
    a_ports:   assert (write_port_equal && read_port_equal);
    a_state:   assert (state_equal);
  end

endmodule
