// =============================================================================
// sample_writer_miter_tb.sv  Clock, interface and checks of the writer miter
// =============================================================================

module sample_writer_miter_tb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [95:0] smp_data
);

  logic outputs_equal;
  logic state_equal;

  sample_writer_miter u_miter (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .outputs_equal (outputs_equal),
    .state_equal   (state_equal)
  );

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------
  // Each step is half a clock period. The inputs come from rising-edge
  // registers, so they change only as clk rises. The sample port is free in
  // every cycle, and scan_en is tied low, as it is outside scan shift.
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
      assume ($stable(rst_n) && $stable(smp_valid) && $stable(smp_data));
    end
  end

  // Both units start in related states
  always @* begin
    if (first_step) begin
      assume (state_equal && outputs_equal);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @* begin
    a_outputs: assert (outputs_equal);
    a_state:   assert (state_equal);
  end

endmodule
