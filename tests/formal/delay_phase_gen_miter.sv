// =============================================================================
// delay_phase_gen_miter.sv  Release 1.3 and low-power generators side by side
// =============================================================================

module delay_phase_gen_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic      [1:0] slot,
  input  logic      [6:0] sample_index,
  input  logic     [10:0] pixel,
  input  logic     [15:0] phase_step,
  input  logic            load,
  input  logic [1:0][15:0] load_r0,
  input  logic [1:0][16:0] load_b,
  input  logic [1:0][12:0] load_lag0,
  input  logic [1:0][11:0] load_phase0,
  input  logic      [3:0] loaded,

  output logic      [3:0] outputs_equal,
  output logic      [7:0] position_held,
  output logic            staged_held,
  output logic            shared_equal,
  output logic            phase_busy,
  output logic            pending
);

  localparam int Entries = 8;

  logic       read_en     [2];
  logic [8:0] read_addr   [2];
  logic [7:0] phase_index [2];
  logic       clamp       [2];

  // Release 1.3
  delay_phase_gen_released #(
    .LANES (4)
  ) u_released (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .advance      (advance),
    .slot         (slot),
    .sample_index (sample_index),
    .pixel        (pixel),
    .phase_step   (phase_step),
    .load         (load),
    .load_r0      (load_r0[0]),
    .load_b       (load_b[0]),
    .load_lag0    (load_lag0[0]),
    .load_phase0  (load_phase0[0]),
    .read_en      (read_en[0]),
    .read_addr    (read_addr[0]),
    .phase_index  (phase_index[0]),
    .clamp        (clamp[0])
  );

  // Release 1.5
  delay_phase_gen_revised #(
    .LANES (4)
  ) u_revised (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .advance      (advance),
    .slot         (slot),
    .sample_index (sample_index),
    .pixel        (pixel),
    .phase_step   (phase_step),
    .load         (load),
    .load_r0      (load_r0[1]),
    .load_b       (load_b[1]),
    .load_lag0    (load_lag0[1]),
    .load_phase0  (load_phase0[1]),
    .read_en      (read_en[1]),
    .read_addr    (read_addr[1]),
    .phase_index  (phase_index[1]),
    .clamp        (clamp[1])
  );

  // ---------------------------------------------------------------------------
  // State relation
  // ---------------------------------------------------------------------------
  // Entry ring_head - n of the store holds B and PHASE0 of ring position n,
  // and update_b those of position 7, once loaded. In the cycle after a
  // load, position 0 is still held in load_b_q and load_phase0_q, to be
  // written into entry load_entry = ring_head at the next edge. Every other
  // register equals its twin in release 1.3.
  assign pending = u_revised.load_q;

  for (genvar position = 0; position < Entries; position++) begin : g_position
    logic [2:0] entry;
    logic       stored;
    logic       held;

    assign entry  = u_revised.ring_head - 3'(position);
    assign stored = u_revised.store_b[entry]      == u_released.ring_b[position]
                 && u_revised.store_phase0[entry] == u_released.ring_phase0[position];

    if (position == 0) begin : g_head
      assign held = pending ? u_revised.load_entry    == u_revised.ring_head
                           && u_revised.load_b_q      == u_released.ring_b[0]
                           && u_revised.load_phase0_q == u_released.ring_phase0[0]
                            : stored;
    end else begin : g_rest
      assign held = stored;
    end

    assign position_held[position] = loaded <= 4'(position) || held;
  end

  assign staged_held = loaded != 4'd8 || u_revised.update_b == u_released.ring_b[Entries-1];

  always_comb begin
    shared_equal = u_revised.clamp          == u_released.clamp
                && u_revised.phase_valid_1  == u_released.phase_valid_1
                && u_revised.phase_valid_2  == u_released.phase_valid_2
                && u_revised.phase_lag_1    == u_released.phase_lag_1
                && u_revised.phase0_1       == u_released.phase0_1
                && u_revised.product_high_2 == u_released.product_high_2
                && u_revised.product_low_2  == u_released.product_low_2
                && u_revised.phase0_2       == u_released.phase0_2
                && u_revised.phase_index    == u_released.phase_index;
    for (int position = 0; position < Entries; position++) begin
      shared_equal &= u_revised.ring_r[position]   == u_released.ring_r[position]
                   && u_revised.ring_lag[position] == u_released.ring_lag[position]
                   && u_revised.ring_err[position] == u_released.ring_err[position];
    end
  end

  // The phase pipeline reads position 7 only after an advance, so only
  // with the ring full.
  assign phase_busy = u_released.phase_valid_1 || u_released.phase_valid_2;

  // ---------------------------------------------------------------------------
  // Compared outputs
  // ---------------------------------------------------------------------------

  assign outputs_equal = {read_en[0]     == read_en[1],
                          read_addr[0]   == read_addr[1],
                          phase_index[0] == phase_index[1],
                          clamp[0]       == clamp[1]};

endmodule
