// =============================================================================
// delay_phase_gen_miter_tb.sv  Clock, interface and checks of the miter
// =============================================================================

module delay_phase_gen_miter_tb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic       [1:0] slot,
  input  logic       [6:0] sample_index,
  input  logic      [10:0] pixel,
  input  logic      [15:0] phase_step,
  input  logic             load,
  input  logic [1:0][15:0] load_r0,
  input  logic [1:0][16:0] load_b,
  input  logic [1:0][12:0] load_lag0,
  input  logic [1:0][11:0] load_phase0
);

  logic [3:0] outputs_equal;
  logic [7:0] position_held;
  logic       staged_held;
  logic       shared_equal;
  logic       phase_busy;
  logic       pending;

  // Ring positions 0 .. loaded-1 hold loads taken since the last edge with
  // the reset low. Both units start in the same state, so the count starts
  // full.
  logic [3:0] loaded = 4'd8;

  always @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 4'd0;
    end else if (load && loaded != 4'd8) begin
      loaded <= loaded + 4'd1;
    end
  end

  delay_phase_gen_miter u_miter (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .slot          (slot),
    .sample_index  (sample_index),
    .pixel         (pixel),
    .phase_step    (phase_step),
    .load          (load),
    .load_r0       (load_r0),
    .load_b        (load_b),
    .load_lag0     (load_lag0),
    .load_phase0   (load_phase0),
    .loaded        (loaded),
    .outputs_equal (outputs_equal),
    .position_held (position_held),
    .staged_held   (staged_held),
    .shared_equal  (shared_equal),
    .phase_busy    (phase_busy),
    .pending       (pending)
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
      assume ($stable(rst_n) && $stable(advance) && $stable(load));
      assume ($stable(slot) && $stable(sample_index) && $stable(pixel) && $stable(phase_step));
      assume ($stable(load_r0) && $stable(load_b) && $stable(load_lag0) && $stable(load_phase0));
    end
  end

  // ---------------------------------------------------------------------------
  // Interface of the generator
  // ---------------------------------------------------------------------------
  // The unit's own a_load_alone keeps advance and load apart. rbf_partition
  // drives advance from frame_active and param_bank drives load from its
  // read pipeline, and the core reset clears both at its first edge, so
  // either can still be high in the first cycle with rst_n low, which the
  // proof allows. After a reset the sequencer starts a line pair, whose
  // eight loads of each bank come before its first pixel frame, so an
  // advance needs eight loads since the last edge with rst_n low. scan_en
  // is tied low, as it is outside scan shift. Each unit has its own copy of
  // the load fields, as the parameter banks of the two releases drive the
  // same values only in a cycle with a load.
  always @* begin
    if (load) begin
      assume (load_r0[0] == load_r0[1] && load_b[0] == load_b[1]);
      assume (load_lag0[0] == load_lag0[1] && load_phase0[0] == load_phase0[1]);
    end
    assume (!(advance && load));
    if (advance) begin
      assume (loaded == 4'd8);
    end
  end

  // Both units start in related states
  always @* begin
    if (first_step) begin
      assume (&position_held && staged_held && shared_equal);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @* begin
    a_outputs:    assert (&outputs_equal);

    a_loaded:     assert (loaded <= 4'd8);
    a_store:      assert (&position_held);
    a_staged:     assert (staged_held);
    a_shared:     assert (shared_equal);
    a_phase_busy: assert (!phase_busy || loaded == 4'd8);
    a_pending:    assert (!pending || loaded != 4'd0);
  end

  // ---------------------------------------------------------------------------
  // Reach
  // ---------------------------------------------------------------------------
  // The checks are not vacuous: a reset, a full ring of loads, pixels and
  // the loads of a further pair can all occur under the assumptions.
  logic reset_seen = 1'b0;
  logic advanced   = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      advanced   <= 1'b0;
    end else if (advance) begin
      advanced   <= 1'b1;
    end
  end

  always @* begin
    c_pixels: cover (reset_seen && advance && phase_busy);
    c_reload: cover (reset_seen && advanced && load && loaded == 4'd8);
  end

endmodule
