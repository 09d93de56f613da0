// =============================================================================
// sample_bank_miter.sv  Release 1.3 and low-power sample banks side by side
// =============================================================================

module sample_bank_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            write_en,
  input  logic      [8:0] write_addr,
  input  logic [1:0][23:0] write_data,
  input  logic            read_en,
  input  logic      [8:0] read_addr,

  output logic            read_data_equal,
  output logic            write_port_equal,
  output logic            read_port_equal,
  output logic            state_equal,
  output logic            read_words_equal,
  output logic            read_en_q,
  output logic            read_done,
  output logic            read_held
);

  logic [23:0] read_data [2];

  // Release 1.3
  sample_bank_released u_released (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[0]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[0])
  );

  // Release 1.5
  sample_bank_revised u_revised (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[1]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------
  // Both macros must see the same accesses: enables in every cycle, address
  // and data where the port is enabled.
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

  // Same accesses give the same word
  assign read_words_equal = u_revised.u_sram.read_word == u_released.u_sram.read_word;

  // ---------------------------------------------------------------------------
  // State relation
  // ---------------------------------------------------------------------------
  assign state_equal = u_revised.write_en_q     == u_released.write_en_q
                    && u_revised.read_en_q      == u_released.read_en_q
                    && u_revised.u_sram.B_DOUT  == u_released.u_sram.B_DOUT
                    && (!u_released.write_en_q
                        || (u_revised.write_addr_q == u_released.write_addr_q
                         && u_revised.write_data_q == u_released.write_data_q))
                    && (!u_released.read_en_q || u_revised.read_addr_q == u_released.read_addr_q);

  assign read_en_q = u_released.read_en_q;
  assign read_done = u_revised.read_done;

  // Outside the cycle after a read, the capture row holds the macro's word
  assign read_held = u_revised.read_done || read_data[1] == u_revised.u_sram.B_DOUT[23:0];

  assign read_data_equal = read_data[0] == read_data[1];

endmodule
