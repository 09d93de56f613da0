// =============================================================================
// rbf_partition_miter_tb.sv  Clock and checks of the partition miter
// =============================================================================

module rbf_partition_miter_tb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  input  logic        seq_frame,
  input  logic        seq_start,
  input  logic        seq_half,
  input  logic        seq_pixel,
  input  logic [15:0] seq_phase_step,
  input  logic        prm_we,
  input  logic  [7:0] prm_addr,
  input  logic [15:0] prm_data
);

  logic state_equal;
  logic pixel_equal;
  logic reset_n;
  logic load_start;
  logic pixel_frame;
  logic frame_active;

  rbf_partition_miter u_miter (
    .state_equal  (state_equal),
    .pixel_equal  (pixel_equal),
    .reset_n      (reset_n),
    .load_start   (load_start),
    .pixel_frame  (pixel_frame),
    .frame_active (frame_active),
    .*
  );

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------
  // Each step is half a clock period. The inputs come from rising-edge
  // registers, so they change only as clk rises, and are free in every
  // cycle. scan_en is tied low, as it is outside scan shift.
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
      assume ($stable(rst_n) && $stable(test_mode) && $stable(smp_valid) && $stable(smp_data));
      assume ($stable(seq_frame) && $stable(seq_start) && $stable(seq_half) && $stable(seq_pixel));
      assume ($stable(seq_phase_step) && $stable(prm_we) && $stable(prm_addr) && $stable(prm_data));
    end
  end

  // Both partitions start in the same state
  always @* begin
    if (first_step) begin
      assume (state_equal && pixel_equal);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
`ifndef PIXEL_AFTER_LOAD
  always @* begin
    a_state: assert (state_equal && pixel_equal);
  end
`else
  // After a core reset the sequencer starts a line pair, whose load_start
  // comes before its first pixel frame, so the pixel index is compared
  // from that load_start on.
  logic started = 1'b1;

  always @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else if (load_start) begin
      started <= 1'b1;
    end
  end

  always @* begin
    if (pixel_frame) begin
      assume (started);
    end
  end

  always @* begin
    a_state:   assert (state_equal);
    a_pixel:   assert (!started || pixel_equal);
    a_started: assert (!frame_active || started);
  end
`endif

endmodule
