// =============================================================================
// rbf_partition_miter.sv  Frame registers of both partitions side by side
// =============================================================================

module rbf_partition_miter (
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
  input  logic [15:0] prm_data,

  output logic        state_equal,
  output logic        pixel_equal,
  output logic        reset_n,
  output logic        load_start,
  output logic        pixel_frame,
  output logic        frame_active
);

  // Release 1.3
  rbf_partition_released #(
    .LANES (4)
  ) u_released (
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (),
    .psum_valid (),
    .psum_line  (),
    .psum_i     (),
    .psum_q     (),
    .psum_pow   (),
    .stat_frame (),
    .stat_burst (),
    .stat_clamp (),
    .*
  );

  // Release 1.5
  rbf_partition_revised #(
    .LANES (4)
  ) u_revised (
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (),
    .psum_valid (),
    .psum_line  (),
    .psum_i     (),
    .psum_q     (),
    .psum_pow   (),
    .stat_frame (),
    .stat_burst (),
    .stat_clamp (),
    .*
  );

  // ---------------------------------------------------------------------------
  // State relation
  // ---------------------------------------------------------------------------
  // The gated PHASE_STEP copy and pixel index, and the frame registers that
  // their enables read. phase_step_q and pixel_count drive the generators'
  // phase_step and pixel inputs directly.
  assign state_equal = u_revised.rst_q        == u_released.rst_q
                    && u_revised.frame_q      == u_released.frame_q
                    && u_revised.start_q      == u_released.start_q
                    && u_revised.half_q       == u_released.half_q
                    && u_revised.pixel_q      == u_released.pixel_q
                    && u_revised.phase_step_q == u_released.phase_step_q
                    && u_revised.frame_active == u_released.frame_active
                    && u_revised.frame_cycle  == u_released.frame_cycle;

  assign pixel_equal = u_revised.pixel_count == u_released.pixel_count;

  assign reset_n      = u_released.reset_n;
  assign load_start   = u_released.load_start;
  assign pixel_frame  = u_released.pixel_frame;
  assign frame_active = u_released.frame_active;

endmodule
