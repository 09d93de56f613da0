// =============================================================================
// param_bank_miter.sv  Release 1.3 and low-power parameter banks side by side
// =============================================================================

module param_bank_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prm_we,
  input  logic  [7:0] prm_addr,
  input  logic [15:0] prm_data,
  input  logic        load_start,
  input  logic        load_half,

  output logic        outputs_equal,
  output logic        write_port_equal,
  output logic        read_port_equal,
  output logic        state_equal,
  output logic        read_words_equal,
  output logic        shift_equal
);

  logic  [3:0] load        [2];
  logic [15:0] load_r0     [2];
  logic [16:0] load_b      [2];
  logic [12:0] load_lag0   [2];
  logic [11:0] load_phase0 [2];

  // Release 1.3
  param_bank_released u_released (
    .clk         (clk),
    .rst_n       (rst_n),
    .prm_we      (prm_we),
    .prm_addr    (prm_addr),
    .prm_data    (prm_data),
    .load_start  (load_start),
    .load_half   (load_half),
    .load        (load[0]),
    .load_r0     (load_r0[0]),
    .load_b      (load_b[0]),
    .load_lag0   (load_lag0[0]),
    .load_phase0 (load_phase0[0])
  );

  // Release 1.5
  param_bank_revised u_revised (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .prm_we      (prm_we),
    .prm_addr    (prm_addr),
    .prm_data    (prm_data),
    .load_start  (load_start),
    .load_half   (load_half),
    .load        (load[1]),
    .load_r0     (load_r0[1]),
    .load_b      (load_b[1]),
    .load_lag0   (load_lag0[1]),
    .load_phase0 (load_phase0[1])
  );

  // The generators take the fields only in a cycle with a load
  assign outputs_equal = load[0] == load[1]
      && (load[0] == 4'b0
          || (load_r0[0]     == load_r0[1]
           && load_b[0]      == load_b[1]
           && load_lag0[0]   == load_lag0[1]
           && load_phase0[0] == load_phase0[1]));

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------
  assign write_port_equal =
         u_revised.u_sram.A_MEN == u_released.u_sram.A_MEN
      && u_revised.u_sram.A_WEN == u_released.u_sram.A_WEN
      && (!u_released.u_sram.A_MEN
          || (u_revised.u_sram.A_ADDR == u_released.u_sram.A_ADDR
           && u_revised.u_sram.A_DIN  == u_released.u_sram.A_DIN));

  assign read_port_equal =
         u_revised.u_sram.B_MEN == u_released.u_sram.B_MEN
      && u_revised.u_sram.B_REN == u_released.u_sram.B_REN
      && u_revised.u_sram.B_WEN == u_released.u_sram.B_WEN
      && (!u_released.u_sram.B_MEN || u_revised.u_sram.B_ADDR == u_released.u_sram.B_ADDR);

  assign read_words_equal = u_revised.u_sram.read_word == u_released.u_sram.read_word;

  // ---------------------------------------------------------------------------
  // State relation
  // ---------------------------------------------------------------------------
  // The word shift is left to the induction, which sees a load's four words
  // arrive within its depth. It is equal only at the start.
  assign shift_equal = u_revised.word      == u_released.word
                    && u_revised.words_low == u_released.words_low;

  assign state_equal = u_revised.write_en_q     == u_released.write_en_q
                    && u_revised.reading        == u_released.reading
                    && u_revised.half           == u_released.half
                    && u_revised.read_count     == u_released.read_count
                    && u_revised.read_valid     == u_released.read_valid
                    && u_revised.word_valid     == u_released.word_valid
                    && u_revised.word_count     == u_released.word_count
                    && u_revised.u_sram.B_DOUT  == u_released.u_sram.B_DOUT
                    && (!u_released.write_en_q
                        || (u_revised.write_addr_q == u_released.write_addr_q
                         && u_revised.write_data_q == u_released.write_data_q));

endmodule
