// =============================================================================
// floor_reset_tb.sv  GAIN_FLOOR after scan shift and each reset
// =============================================================================

`timescale 1ns/1ps

`ifndef RBF_LANES
`define RBF_LANES 2
`endif

module floor_reset_tb;

  `include "scan_chains.svh"

  localparam int          Lanes       = `RBF_LANES;
  localparam logic [31:0] IdValue     = 32'h4752_0110 + 32'(Lanes);
  localparam logic [11:0] AddrId      = 12'h000;
  localparam logic [11:0] AddrFloor   = 12'h024;
  localparam logic  [7:0] WrittenFloor = 8'h5A;

  // Load 0 puts the complement of the written value into GAIN_FLOOR, so a
  // read of it shows that every bit was placed, and load 1 sets every bit.
  localparam logic  [7:0] ShiftedFloor [2] = '{8'hA5, 8'hFF};

  initial begin
    if (FloorCount != 8) begin
      $fatal(1, "GAIN_FLOOR has %0d flops on the chains, 8 expected", FloorCount);
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // In shift both clocks run at 25 MHz in phase. In operation clk runs at
  // 117.5 MHz and cfg_clk at half that, with its edges on rising edges of
  // clk. A change of mode takes effect at the next cycle of the generator,
  // which starts with both clocks low.
  localparam real ShiftHalf   = 20.0;
  localparam real CoreHalf    = 4.2553;
  localparam real TestStrobe  = 2.0;
  localparam real DriveDelay  = 1.0;

  logic clk          = 1'b0;
  logic cfg_clk      = 1'b0;
  bit   shift_clocks = 1'b0;

  always begin
    if (shift_clocks) begin
      #(ShiftHalf) clk = 1'b1; cfg_clk = 1'b1;
      #(ShiftHalf) clk = 1'b0; cfg_clk = 1'b0;
    end else begin
      #(CoreHalf)  clk = 1'b1; cfg_clk = 1'b1;
      #(CoreHalf)  clk = 1'b0;
      #(CoreHalf)  clk = 1'b1; cfg_clk = 1'b0;
      #(CoreHalf)  clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        rst_n       = 1'b0;
  logic        cfg_rst_n   = 1'b0;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic  [ScanWidth-1:0] scan_in = '0;
  logic  [ScanWidth-1:0] scan_out;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata   = '0;
  logic  [3:0] axi_wstrb   = '0;
  logic        axi_bvalid;
  logic  [1:0] axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr  = '0;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic  [1:0] axi_rresp;

  gomphrena_rbf dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .smp0_valid  (1'b0),
    .smp0_data   (96'd0),
    .smp1_valid  (1'b0),
    .smp1_data   (96'd0),
    .smp2_valid  (1'b0),
    .smp2_data   (96'd0),
    .smp3_valid  (1'b0),
    .smp3_data   (96'd0),
    .desc_valid  (1'b0),
    .desc_data   (64'd0),
    .desc_ready  (),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (3'd0),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (3'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .out_valid   (),
    .out_i       (),
    .out_q       (),
    .out_gain    (),
    .out_line    (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------
  // Requests are driven just after a rising edge of cfg_clk and the slave's
  // outputs are sampled at its falling edge, half a cycle before the edge
  // that takes them.
  localparam int AxiTimeout = 64;

  int failures = 0;
  int checks   = 0;

  task automatic fail(string text);
    $display("FLOOR FAIL  %s", text);
    failures++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int cycles;
    done = 1'b0;
    data = 'x;
    @(posedge cfg_clk);
    #(DriveDelay);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (!axi_arready && cycles < AxiTimeout);
    @(posedge cfg_clk);
    #(DriveDelay);
    axi_arvalid = 1'b0;
    if (cycles >= AxiTimeout) begin
      fail($sformatf("read of 0x%03h not taken in %0d cycles", address, AxiTimeout));
      return;
    end
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (!axi_rvalid && cycles < AxiTimeout);
    if (!axi_rvalid) begin
      fail($sformatf("read of 0x%03h gave no response in %0d cycles", address, AxiTimeout));
      return;
    end
    if (axi_rresp != 2'b00) begin
      fail($sformatf("read of 0x%03h answered with response %0d", address, axi_rresp));
      return;
    end
    data = axi_rdata;
    done = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge cfg_clk);
    #(DriveDelay);
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (!(axi_awready && axi_wready) && cycles < AxiTimeout);
    @(posedge cfg_clk);
    #(DriveDelay);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (cycles >= AxiTimeout) begin
      fail($sformatf("write of 0x%03h not taken in %0d cycles", address, AxiTimeout));
      return;
    end
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (!axi_bvalid && cycles < AxiTimeout);
    if (!axi_bvalid || axi_bresp != 2'b00) begin
      fail($sformatf("write of 0x%03h gave no OKAY response", address));
    end
  endtask

  task automatic expect_read(string step, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    bit          done;
    checks++;
    axi_read(address, data, done);
    if (!done) begin
      fail($sformatf("%s: no read", step));
    end else if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, 0x%08h expected", step, address, data, expected));
    end else begin
      $display("FLOOR CHECK  0x%03h reads 0x%08h  %s", address, data, step);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Each pin changes just after a rising edge of its own clock and is held
  // low for the cycles of that clock given, 2 being the minimum length
  // (Specification, section 3.1).
  localparam int SettleCycles = 16;

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(TestStrobe) rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(TestStrobe) rst_n = 1'b1;
    repeat (SettleCycles) @(posedge clk);
  endtask

  task automatic cfg_reset(int cycles);
    @(posedge cfg_clk);
    #(TestStrobe) cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(TestStrobe) cfg_rst_n = 1'b1;
    repeat (SettleCycles) @(posedge cfg_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Scan load
  // ---------------------------------------------------------------------------
  // Every chain shifts LongestChain bits, so position p of a chain holds the
  // bit driven in shift cycle LongestChain - 1 - p. The background is a
  // 31-bit LFSR for each chain and load. GAIN_FLOOR takes its value, and
  // both stages of the cfg reset synchronizer take 1, so that leaving test
  // mode does not reset the cfg domain and only the tester's resets act.
  bit sent [ChainCount][LongestChain];

  function automatic bit [30:0] lfsr_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  task automatic make_pattern(int load);
    bit [30:0] state;
    for (int chain = 0; chain < ChainCount; chain++) begin
      state = 31'h3C6EF372 ^ 31'(ChainIndex[chain] * 32'h9E3779B9) ^ 31'(load * 32'h6A09E667);
      for (int cycle = 0; cycle < LongestChain; cycle++) begin
        state = lfsr_step(state);
        sent[chain][cycle] = state[0];
      end
    end
    for (int bit_index = 0; bit_index < FloorCount; bit_index++) begin
      sent[FloorChain[bit_index]][LongestChain - 1 - FloorPosition[bit_index]] =
        ShiftedFloor[load][bit_index] ^ FloorInverts[bit_index];
    end
    for (int stage = 0; stage < CfgSyncCount; stage++) begin
      sent[CfgSyncChain[stage]][LongestChain - 1 - CfgSyncPosition[stage]] = 1'b1 ^ CfgSyncInverts[stage];
    end
  endtask

  // The test pins change 2 ns after a rising edge of the shift clocks, one
  // pin at each edge, as the tester does (Timing constraints, section 2), so
  // that the next edge comes more than three core periods later. The edge
  // after scan_en falls is a capture edge in test mode.
  task automatic scan_load(int load);
    make_pattern(load);
    @(posedge clk);
    shift_clocks = 1'b1;
    repeat (2) @(posedge clk);
    #(TestStrobe) test_mode = 1'b1;
    @(posedge clk);
    #(TestStrobe) scan_en = 1'b1;
    for (int cycle = 0; cycle < LongestChain; cycle++) begin
      @(posedge clk);
      #(TestStrobe);
      for (int chain = 0; chain < ChainCount; chain++) begin
        scan_in[ChainIndex[chain]] = sent[chain][cycle];
      end
    end
    @(posedge clk);
    #(TestStrobe) scan_en = 1'b0;
    @(posedge clk);
    #(TestStrobe) test_mode = 1'b0;
    @(posedge clk);
    shift_clocks = 1'b0;
    repeat (SettleCycles) @(posedge cfg_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Program
  // ---------------------------------------------------------------------------
  // GAIN_FLOOR is a register of the cfg domain. A core reset alone leaves
  // it, and a cfg reset clears it to 0 (Specification, section 3.2), also
  // after scan shift has loaded it (section 17).
  initial begin
    repeat (8) @(posedge cfg_clk);
    #(TestStrobe);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SettleCycles) @(posedge cfg_clk);
    expect_read("power-up, ID", AddrId, IdValue);
    expect_read("power-up", AddrFloor, 32'h0);

    axi_write(AddrFloor, 32'(WrittenFloor));
    expect_read("written", AddrFloor, 32'(WrittenFloor));
    core_reset(2);
    expect_read("written, then core reset", AddrFloor, 32'(WrittenFloor));
    cfg_reset(2);
    expect_read("written, then cfg reset", AddrFloor, 32'h0);

    scan_load(0);
    core_reset(2);
    expect_read("scan shift, then core reset", AddrFloor, 32'(ShiftedFloor[0]));
    cfg_reset(2);
    expect_read("scan shift, core reset, then cfg reset", AddrFloor, 32'h0);

    scan_load(1);
    cfg_reset(2);
    expect_read("scan shift, then cfg reset", AddrFloor, 32'h0);
    expect_read("scan shift, then cfg reset, ID", AddrId, IdValue);

    if (failures != 0) begin
      $display("FLOOR FAIL  %0d failures in %0d reads", failures, checks);
      $fatal(1, "GAIN_FLOOR check failed");
    end
    $display("FLOOR PASS  %0d reads, two scan loads of %0d shifts, %0d lanes", checks, LongestChain, Lanes);
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0 * ShiftHalf * (2 * LongestChain + 4000));
    $fatal(1, "GAIN_FLOOR check did not finish");
  end

endmodule
