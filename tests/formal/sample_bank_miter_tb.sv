// =============================================================================
// sample_bank_miter_tb.sv  Clock, interface and checks of the bank miter
// =============================================================================

module sample_bank_miter_tb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_en,
  input  logic       [8:0] write_addr,
  input  logic [1:0][23:0] write_data,
  input  logic             read_en,
  input  logic       [8:0] read_addr
);

  logic read_data_equal;
  logic write_port_equal;
  logic read_port_equal;
  logic state_equal;
  logic read_words_equal;
  logic read_en_q;
  logic read_done;
  logic read_held;

  sample_bank_miter u_miter (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_en         (write_en),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .read_data_equal  (read_data_equal),
    .write_port_equal (write_port_equal),
    .read_port_equal  (read_port_equal),
    .state_equal      (state_equal),
    .read_words_equal (read_words_equal),
    .read_en_q        (read_en_q),
    .read_done        (read_done),
    .read_held        (read_held)
  );

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------
  // Each step is half a clock period. The inputs come from rising-edge
  // registers of the partition, so they change only as clk rises.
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
      assume ($stable(rst_n) && $stable(write_en) && $stable(write_addr) && $stable(write_data));
      assume ($stable(read_en) && $stable(read_addr));
    end
  end

  // ---------------------------------------------------------------------------
  // Interface of the bank
  // ---------------------------------------------------------------------------
  // The writers of the two releases drive the same write data only where
  // write_en is high. Both macros see the same accesses, which a_ports
  // checks, so they return the same word.
  always @* begin
    if (write_en) begin
      assume (write_data[0] == write_data[1]);
    end
    assume (read_words_equal);
  end

  // The partition takes read_data three edges after read_en, through tag
  // registers that the core reset clears, so a read is used only where no
  // reset edge falls between the two.
  logic [2:0] read_age = 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_age <= 3'd0;
    end else begin
      read_age <= {read_age[1:0], read_en};
    end
  end

  // read_done follows read_en_q by one edge
  logic read_en_past = 1'b0;

  always @(posedge clk) begin
    read_en_past <= rst_n && read_en_q;
  end

  // Both units start in related states
  always @* begin
    if (first_step) begin
      assume (state_equal && read_done == read_en_past && read_data_equal && read_held);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @* begin
    a_ports:     assert (write_port_equal && read_port_equal);
    a_state:     assert (state_equal);
    a_read_done: assert (read_done == read_en_past);
`ifdef EVERY_CYCLE
    a_read_data: assert (read_data_equal);
`else
    if (read_age[2]) begin
      a_read_data: assert (read_data_equal);
    end
`endif
  end

endmodule
