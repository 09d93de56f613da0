// =============================================================================
// out_gate_tb.sv  Partial sums with the output gate's clock inverted
// =============================================================================

module out_gate_tb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_line,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [3:0][12:0] lane_i,
  input  logic [3:0][12:0] lane_q,
  input  logic [3:0][23:0] lane_pow
);

  // The lane inputs are sized for four lanes, and a build with two takes
  // the low half.
  logic               psum_valid;
  logic               psum_line;
  logic signed [17:0] psum_i     [2];
  logic signed [17:0] psum_q     [2];
  logic        [27:0] psum_pow   [2];

  // The design's copy carries its accumulator and the output gate's enable
  // out as ports.
  logic signed [17:0] acc_i;
  logic signed [17:0] acc_q;
  logic        [27:0] acc_pow;
  logic               acc_valid;
  logic               acc_last;

  partial_accumulator u_design (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_line    (in_line),
    .in_first   (in_first),
    .in_last    (in_last),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .lane_pow   (lane_pow),
    .psum_valid (psum_valid),
    .psum_line  (psum_line),
    .psum_i     (psum_i[0]),
    .psum_q     (psum_q[0]),
    .psum_pow   (psum_pow[0]),
    .acc_i      (acc_i),
    .acc_q      (acc_q),
    .acc_pow    (acc_pow),
    .acc_valid  (acc_valid),
    .acc_last   (acc_last)
  );

  // The mutant differs from the design only in the output gate and the
  // three registers behind it, which are rebuilt here as partial_accumulator
  // has them, with the gate's clock pin inverted.
  logic out_gclk;

  clock_gate_inverted u_out_gate (
    .clk     (clk),
    .enable  (acc_valid & acc_last),
    .scan_en (1'b0),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    psum_i[1]   <= acc_i;
    psum_q[1]   <= acc_q;
    psum_pow[1] <= acc_pow;
  end

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------
  // Each step is half a clock period. The inputs come from rising-edge
  // registers of the partition, so they change only as clk rises.
  logic past_valid = 1'b0;
  logic past_clk;

  always @($global_clock) begin
    past_valid <= 1'b1;
    past_clk   <= clk;
  end

  always_comb begin
    if (past_valid) begin
      assume (clk != past_clk);
    end
  end

  always @($global_clock) begin
    if (past_valid && !(clk && !past_clk)) begin
      assume ($stable(rst_n) && $stable(in_valid) && $stable(in_line) && $stable(in_first) && $stable(in_last));
      assume ($stable(lane_i) && $stable(lane_q) && $stable(lane_pow));
    end
  end

  // The last slot of a pixel comes at most once in two cycles, as
  // rbf_partition tags it from frame_cycle, which counts on or restarts at
  // 0 while the frame is active. The gate's enable is then never high at
  // two edges in a row.
  always @($global_clock) begin
    if (past_valid && clk && !past_clk) begin
      assume (!(in_valid && in_last && $past(in_valid && in_last)));
    end
  end

  // ---------------------------------------------------------------------------
  // What the top reads
  // ---------------------------------------------------------------------------
  // The combiner loads the partial sums at a rising edge only with
  // psum_valid high before it, so both copies must agree in every low half
  // of the clock where psum_valid is high. They are compared once the slot
  // tags (three stages) and the output stage hold values from the inputs,
  // after five cycles.
  localparam int Settle = 10;

  logic [3:0] age = '0;

  always @($global_clock) begin
    if (age != 4'(Settle)) begin
      age <= age + 4'd1;
    end
  end

  always_comb begin
    if (age == 4'(Settle) && !clk) begin
`ifdef OUT_GATE_EVERY_CYCLE
      if (1'b1) begin
`else
      if (psum_valid) begin
`endif
        assert (psum_i[0] == psum_i[1] && psum_q[0] == psum_q[1] && psum_pow[0] == psum_pow[1]);
      end
    end
  end

endmodule
