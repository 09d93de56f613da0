// =============================================================================
// scan_shift_tb.sv  Shift a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HalfPeriod = 20.0;

  // Every flop of the longest chain carries pattern bits once it is full,
  // and each chain compares at least its own length of bits at its output.
  localparam int  ShiftCycles  = 2 * LongestChain + 64;

  // ---------------------------------------------------------------------------
  // Test pin timing
  // ---------------------------------------------------------------------------
  // The flow times scan_en and test_mode with the port's input delay after a
  // clk edge and a multicycle of three core periods (Timing constraints,
  // sections 3, 4 and 6). The tester changes them 2 ns after a rising edge,
  // six times in all.
  localparam real CorePeriod     = 8.5106;
  localparam int  Multicycle     = 3;
  localparam real TestStrobe     = 2.0;
  localparam int  TestPinChanges = 6;
`ifdef SCAN_TOP_LEVEL
  localparam real TestInputDelay = 3.4;
`else
  localparam real TestInputDelay = 4.95;
`endif

  // ---------------------------------------------------------------------------
  // Shift pin timing
  // ---------------------------------------------------------------------------
  // The shift constraints give scan_in its input delay after a rising edge
  // and scan_out its output delay before the next (Timing constraints,
  // sections 3 and 4). The tester drives scan_in at the test pins' strobe
  // and reads scan_out at the last time that the output delay leaves.
  localparam real ShiftPeriod      = 2.0 * HalfPeriod;
`ifdef SCAN_TOP_LEVEL
  localparam real ShiftInputDelay  = 10.0;
  localparam real ShiftOutputDelay = 10.0;
`else
  localparam real ShiftInputDelay  = 11.55;
  localparam real ShiftOutputDelay = 11.55;
`endif

  // The bad shift timing drives scan_in at the falling edge.
`ifdef SCAN_BAD_SHIFT_TIMING
  localparam real ScanInStrobe     = HalfPeriod;
`else
  localparam real ScanInStrobe     = TestStrobe;
`endif
  localparam real ScanOutStrobe    = ShiftPeriod - ShiftOutputDelay;

  // The bad protocol drops scan_en for the capture one core period late.
`ifdef SCAN_BAD_PROTOCOL
  localparam real CaptureStrobe  = TestStrobe + CorePeriod;
`else
  localparam real CaptureStrobe  = TestStrobe;
`endif

  // ---------------------------------------------------------------------------
  // Clocks and test pins
  // ---------------------------------------------------------------------------
  // Both clocks run at 25 MHz in phase, and the reset pins stay high as the
  // tester holds them in test mode.
  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en   = 1'b0;
  logic test_mode = 1'b0;

  always #(HalfPeriod) begin
    clk     = !clk;
    cfg_clk = !cfg_clk;
  end

  logic [ScanWidth-1:0] scan_in;
  logic [ScanWidth-1:0] scan_out;

  initial begin
    scan_in = '0;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
`ifdef SCAN_TOP_LEVEL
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
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_awprot  (3'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_arprot  (3'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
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
`else
  rbf_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (1'b0),
    .smp_data       (96'd0),
    .seq_frame      (1'b0),
    .seq_start      (1'b0),
    .seq_half       (1'b0),
    .seq_pixel      (1'b0),
    .seq_phase_step (16'd0),
    .prm_we         (1'b0),
    .prm_addr       (8'd0),
    .prm_data       (16'd0),
    .psum_valid     (),
    .psum_line      (),
    .psum_i         (),
    .psum_q         (),
    .psum_pow       (),
    .stat_frame     (),
    .stat_burst     (),
    .stat_clamp     ()
  );
`endif

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // A 31-bit LFSR for each chain and load, seeded by the chain's number, so
  // that a chain one flop longer or shorter than its netlist fails within a
  // few bits. Load 1 follows the capture.
  localparam int Loads = 2;

  bit sent [Loads][ChainCount][ShiftCycles];

  function automatic bit [30:0] lfsr_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    bit [30:0] state;
    for (int load = 0; load < Loads; load++) begin
      for (int chain = 0; chain < ChainCount; chain++) begin
        state = 31'h2545F491 ^ 31'(ChainIndex[chain] * 32'h9E3779B9) ^ 31'(load * 32'h6A09E667);
        for (int cycle = 0; cycle < ShiftCycles; cycle++) begin
          state = lfsr_step(state);
          sent[load][chain][cycle] = state[0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test pin protocol
  // ---------------------------------------------------------------------------
  // The flow's multicycle on scan_en and test_mode holds only if each change
  // is launched by a rising clock edge within the port's input delay, and no
  // rising edge of either clock follows within three core periods of that
  // edge. Each pin may change once between two rising edges, so that every
  // edge samples a settled value.
  realtime last_rise = -1.0;
  realtime launch [2];
  bit      pending [2];
  string   pin_name [2] = '{"scan_en", "test_mode"};
  int      test_pin_changes = 0;

  task automatic protocol_fail(string text);
    $display("SCAN PROTOCOL FAIL  %s", text);
    $fatal(1, "test pin protocol broken");
  endtask

  task automatic test_pin_changed(int pin);
    realtime delay;
    delay = $realtime - last_rise;
    test_pin_changes++;
    if (last_rise < 0.0) begin
      protocol_fail($sformatf("%s changed at %0.2f ns, before any clock edge", pin_name[pin], $realtime));
    end else if (pending[pin]) begin
      protocol_fail($sformatf("%s changed twice after the rising edge at %0.2f ns", pin_name[pin], last_rise));
    end else if (delay <= 0.0 || delay > TestInputDelay) begin
      protocol_fail($sformatf("%s changed %0.2f ns after the rising edge at %0.2f ns, outside the input delay of 0 to %0.2f ns",
                              pin_name[pin], delay, last_rise, TestInputDelay));
    end
    launch[pin]  = last_rise;
    pending[pin] = 1'b1;
  endtask

  // The start values at time 0 are no change
  always @(scan_en)   if ($realtime > 0.0) test_pin_changed(0);
  always @(test_mode) if ($realtime > 0.0) test_pin_changed(1);

  // scan_in may change once after each rising edge, within its input delay
  realtime last_scan_in = -1.0;
  int      scan_in_changes = 0;

  // Bits of several chains that change in one time step count once.
  always @(scan_in) begin
    if ($realtime > 0.0 && $realtime != last_scan_in) begin
      scan_in_changes++;
      if (last_rise < 0.0 || $realtime - last_rise <= 0.0 || $realtime - last_rise > ShiftInputDelay) begin
        protocol_fail($sformatf("scan_in changed at %0.2f ns, outside the input delay of 0 to %0.2f ns after a rising edge",
                                $realtime, ShiftInputDelay));
      end else if (last_scan_in > last_rise) begin
        protocol_fail($sformatf("scan_in changed twice after the rising edge at %0.2f ns", last_rise));
      end
      last_scan_in = $realtime;
    end
  end

  always @(posedge clk or posedge cfg_clk) begin
    for (int pin = 0; pin < 2; pin++) begin
      if (pending[pin] && $realtime - launch[pin] < Multicycle * CorePeriod) begin
        protocol_fail($sformatf("%s launched at %0.2f ns is sampled %0.2f ns later, before %0d core periods",
                                pin_name[pin], launch[pin], $realtime - launch[pin], Multicycle));
      end
      pending[pin] = 1'b0;
    end
    last_rise = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // Each shift cycle drives the next bit at ScanInStrobe after its rising
  // edge and reads scan_out at ScanOutStrobe. The bit driven after rising
  // edge k is taken in at edge k+1, reaches scan_out after edge k+L and is
  // read in the cycle of that edge. After the capture only the new load's
  // bits are compared.
  int mismatches  [Loads][ChainCount];
  int first_error [Loads][ChainCount];
  int compared    [Loads][ChainCount];

  task automatic shift_load(int load);
    for (int cycle = 0; cycle < ShiftCycles; cycle++) begin
      @(posedge clk);
      #(ScanInStrobe);
      for (int chain = 0; chain < ChainCount; chain++) begin
        scan_in[ChainIndex[chain]] = sent[load][chain][cycle];
      end
      #(ScanOutStrobe - ScanInStrobe);
      for (int chain = 0; chain < ChainCount; chain++) begin
        int length;
        bit expected;
        length = ChainLength[chain];
        if (cycle >= length) begin
          expected = sent[load][chain][cycle - length] ^ ChainInverts[chain];
          compared[load][chain]++;
          if (scan_out[ChainIndex[chain]] !== expected) begin
            mismatches[load][chain]++;
            if (first_error[load][chain] < 0) begin
              first_error[load][chain] = cycle;
            end
          end
        end
      end
    end
  endtask

  // Tester program: test mode, load 0, one capture edge, load 1, and back
  // to functional mode
  initial begin
    int failed_chains;

    for (int load = 0; load < Loads; load++) begin
      for (int chain = 0; chain < ChainCount; chain++) begin
        mismatches[load][chain]  = 0;
        first_error[load][chain] = -1;
        compared[load][chain]    = 0;
      end
    end

    @(posedge clk);
    #(TestStrobe) test_mode = 1'b1;
    @(posedge clk);
    #(TestStrobe) scan_en = 1'b1;
    shift_load(0);

    @(posedge clk);
    #(CaptureStrobe) scan_en = 1'b0;
    @(posedge clk);
    #(TestStrobe) scan_en = 1'b1;
    shift_load(1);

    @(posedge clk);
    #(TestStrobe) scan_en = 1'b0;
    @(posedge clk);
    #(TestStrobe) test_mode = 1'b0;
    @(posedge clk);

    failed_chains = 0;
    for (int load = 0; load < Loads; load++) begin
      for (int chain = 0; chain < ChainCount; chain++) begin
        $display("SCAN load %0d  chain %0d  length %0d  compared %0d  mismatches %0d%s",
                 load, ChainIndex[chain], ChainLength[chain], compared[load][chain], mismatches[load][chain],
                 (first_error[load][chain] < 0) ? "" : $sformatf("  first at shift %0d", first_error[load][chain]));
        if (mismatches[load][chain] != 0 || compared[load][chain] < ChainLength[chain]) begin
          failed_chains++;
        end
      end
    end

    if (test_pin_changes != TestPinChanges) begin
      $display("SCAN FAIL  %0d changes of scan_en and test_mode checked, the program makes %0d",
               test_pin_changes, TestPinChanges);
      $fatal(1, "scan protocol not checked");
    end
    $display("SCAN PROTOCOL  %0d changes of scan_en and test_mode, each %0.2f to %0.2f ns after a rising edge and %0d core periods before the next",
             test_pin_changes, 0.0, TestInputDelay, Multicycle);
    if (scan_in_changes == 0) begin
      $display("SCAN FAIL  no change of scan_in was checked");
      $fatal(1, "shift timing not checked");
    end
    $display("SCAN SHIFT TIMING  %0d changes of scan_in at %0.2f ns after a rising edge (input delay up to %0.2f ns), scan_out read at %0.2f ns (output delay %0.2f ns)",
             scan_in_changes, ScanInStrobe, ShiftInputDelay, ScanOutStrobe, ShiftOutputDelay);

    if (failed_chains != 0) begin
      $display("SCAN FAIL  %0d of %0d chains and loads", failed_chains, Loads * ChainCount);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS  %0d chains, %0d loads of %0d shifts, one capture", ChainCount, Loads, ShiftCycles);
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0 * HalfPeriod * (Loads * ShiftCycles + 100));
    $fatal(1, "scan shift did not finish");
  end

endmodule
