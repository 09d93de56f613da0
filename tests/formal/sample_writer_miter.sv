// =============================================================================
// sample_writer_miter.sv  Release 1.3 and low-power writers side by side
// =============================================================================

module sample_writer_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [95:0] smp_data,

  output logic        outputs_equal,
  output logic        state_equal
);

  logic        write_en     [2];
  logic  [8:0] write_addr   [2];
  logic [95:0] write_data   [2];
  logic  [6:0] sample_count [2];
  logic        frame_pulse  [2];
  logic        burst_pulse  [2];

  // Release 1.3
  sample_writer_released u_released (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .write_en     (write_en[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0]),
    .sample_count (sample_count[0]),
    .frame_pulse  (frame_pulse[0]),
    .burst_pulse  (burst_pulse[0])
  );

  // Release 1.5
  sample_writer_revised u_revised (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .write_en     (write_en[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1]),
    .sample_count (sample_count[1]),
    .frame_pulse  (frame_pulse[1]),
    .burst_pulse  (burst_pulse[1])
  );

  // The banks take write data only with write_en, so it is compared there
  assign outputs_equal = write_en[0]     == write_en[1]
                      && write_addr[0]   == write_addr[1]
                      && (!write_en[0] || write_data[0] == write_data[1])
                      && sample_count[0] == sample_count[1]
                      && frame_pulse[0]  == frame_pulse[1]
                      && burst_pulse[0]  == burst_pulse[1];

  // ---------------------------------------------------------------------------
  // State relation
  // ---------------------------------------------------------------------------
  // The beat data register matches where a beat is held
  assign state_equal = u_revised.valid_q    == u_released.valid_q
                    && u_revised.clearing   == u_released.clearing
                    && u_revised.clear_addr == u_released.clear_addr
                    && u_revised.last_valid == u_released.last_valid
                    && u_revised.beats      == u_released.beats
                    && u_revised.framed     == u_released.framed
                    && (!u_released.valid_q || u_revised.data_q == u_released.data_q);

endmodule
