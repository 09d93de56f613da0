// =============================================================================
// partition_unit_stubs.sv  Empty units for the partition's own registers
// =============================================================================

// The partition's PHASE_STEP copy and pixel index take only its ports and
// its own frame registers, so the units below it can be left out. Their
// outputs are held at zero in both releases.

module sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  output logic        write_en,
  output logic  [8:0] write_addr,
  output logic [95:0] write_data,
  output logic  [6:0] sample_count,
  output logic        frame_pulse,
  output logic        burst_pulse
);
  assign {write_en, write_addr, write_data, sample_count, frame_pulse, burst_pulse} = '0;
endmodule

module sample_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic  [8:0] write_addr,
  input  logic [23:0] write_data,
  input  logic        read_en,
  input  logic  [8:0] read_addr,
  output logic [23:0] read_data
);
  assign read_data = '0;
endmodule

module delay_phase_gen #(
  parameter int LANES = rbf_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic  [1:0] slot,
  input  logic  [6:0] sample_index,
  input  logic [10:0] pixel,
  input  logic [15:0] phase_step,
  input  logic        load,
  input  logic [15:0] load_r0,
  input  logic [16:0] load_b,
  input  logic [12:0] load_lag0,
  input  logic [11:0] load_phase0,
  output logic        read_en,
  output logic  [8:0] read_addr,
  output logic  [7:0] phase_index,
  output logic        clamp
);
  assign {read_en, read_addr, phase_index, clamp} = '0;
endmodule

module param_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        prm_we,
  input  logic  [7:0] prm_addr,
  input  logic [15:0] prm_data,
  input  logic        load_start,
  input  logic        load_half,
  output logic  [3:0] load,
  output logic [15:0] load_r0,
  output logic [16:0] load_b,
  output logic [12:0] load_lag0,
  output logic [11:0] load_phase0
);
  assign {load, load_r0, load_b, load_lag0, load_phase0} = '0;
endmodule

module rotator_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic        [23:0] sample,
  input  logic         [7:0] phase_index,
  output logic signed [12:0] out_i,
  output logic signed [12:0] out_q,
  output logic        [23:0] out_pow
);
  assign {out_i, out_q, out_pow} = '0;
endmodule

module partial_accumulator #(
  parameter int LANES = rbf_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   in_line,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [LANES-1:0][12:0] lane_i,
  input  logic [LANES-1:0][12:0] lane_q,
  input  logic [LANES-1:0][23:0] lane_pow,
  output logic                   psum_valid,
  output logic                   psum_line,
  output logic signed     [17:0] psum_i,
  output logic signed     [17:0] psum_q,
  output logic            [27:0] psum_pow
);
  assign {psum_valid, psum_line, psum_i, psum_q, psum_pow} = '0;
endmodule
