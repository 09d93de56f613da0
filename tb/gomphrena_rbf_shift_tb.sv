// ============================================================================
// gomphrena_rbf_shift_tb.sv    Scan-shift testbench of gomphrena_rbf
// ============================================================================
`timescale 1ns/1ps

module gomphrena_rbf_shift_tb;

  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        smp0_valid;
  logic [95:0] smp0_data;
  logic        smp1_valid;
  logic [95:0] smp1_data;
  logic        smp2_valid;
  logic [95:0] smp2_data;
  logic        smp3_valid;
  logic [95:0] smp3_data;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_ready;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [7:0]  out_gain;
  logic        out_line;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  // --------------------------------------------------------------------------
  // Design outputs before the idle hold
  // --------------------------------------------------------------------------
  logic        dut_desc_ready;
  logic        dut_axi_awready;
  logic        dut_axi_wready;
  logic        dut_axi_bvalid;
  logic [1:0]  dut_axi_bresp;
  logic        dut_axi_arready;
  logic        dut_axi_rvalid;
  logic [31:0] dut_axi_rdata;
  logic [1:0]  dut_axi_rresp;
  logic        dut_out_valid;
  logic [15:0] dut_out_i;
  logic [15:0] dut_out_q;
  logic [7:0]  dut_out_gain;
  logic        dut_out_line;
  logic        shift_scan_en;
  logic [9:0]  shift_scan_in;
  logic        hold_idle;

  // The player's own scan_en and scan_in stay low and have no load here.
  gomphrena_rbf dut (
    .*,
    .desc_ready  (dut_desc_ready),
    .axi_awready (dut_axi_awready),
    .axi_wready  (dut_axi_wready),
    .axi_bvalid  (dut_axi_bvalid),
    .axi_bresp   (dut_axi_bresp),
    .axi_arready (dut_axi_arready),
    .axi_rvalid  (dut_axi_rvalid),
    .axi_rdata   (dut_axi_rdata),
    .axi_rresp   (dut_axi_rresp),
    .out_valid   (dut_out_valid),
    .out_i       (dut_out_i),
    .out_q       (dut_out_q),
    .out_gain    (dut_out_gain),
    .out_line    (dut_out_line),
    .scan_en     (shift_scan_en),
    .scan_in     (shift_scan_in)
  );

  rbf_vector_player #(.LANES(rbf_pkg::LANES)) player (.*);

  // --------------------------------------------------------------------------
  // Idle hold
  // --------------------------------------------------------------------------
  // The shift loads every register behind a clock gate from the idle buses,
  // so the player is shown an idle design until both resets after the shift
  // have taken effect, as after power-up.
  assign desc_ready  = hold_idle ? 1'b0  : dut_desc_ready;
  assign axi_awready = hold_idle ? 1'b0  : dut_axi_awready;
  assign axi_wready  = hold_idle ? 1'b0  : dut_axi_wready;
  assign axi_bvalid  = hold_idle ? 1'b0  : dut_axi_bvalid;
  assign axi_bresp   = hold_idle ? 2'b00 : dut_axi_bresp;
  assign axi_arready = hold_idle ? 1'b0  : dut_axi_arready;
  assign axi_rvalid  = hold_idle ? 1'b0  : dut_axi_rvalid;
  assign axi_rdata   = hold_idle ? '0    : dut_axi_rdata;
  assign axi_rresp   = hold_idle ? 2'b00 : dut_axi_rresp;
  assign out_valid   = hold_idle ? 1'b0  : dut_out_valid;
  assign out_i       = hold_idle ? '0    : dut_out_i;
  assign out_q       = hold_idle ? '0    : dut_out_q;
  assign out_gain    = hold_idle ? '0    : dut_out_gain;
  assign out_line    = hold_idle ? 1'b0  : dut_out_line;

  // --------------------------------------------------------------------------
  // Shift windows
  // --------------------------------------------------------------------------
  typedef struct {
    int first;
    int cycles;
    int release_cycle;
    int line_number;
  } shift_window_t;

  shift_window_t windows[$];
  int            window_index;
  int            cycle;
  bit            failed;
  bit            core_reset_seen;
  bit            cfg_reset_seen;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // A line "# shift FIRST CYCLES RELEASE" is a comment to the player. The
  // shift drives scan_en in cycles FIRST to FIRST+CYCLES-1, and the player
  // sees an idle design from FIRST to RELEASE-1.
  task automatic load_windows(string path);
    int            file;
    int            line_number;
    int            last_release;
    string         text;
    shift_window_t window;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    line_number = 0;
    last_release = 0;
    while ($fgets(text, file) > 0) begin
      line_number++;
      if (text.len() < 8 || text.substr(0, 7) != "# shift ") continue;
      window.line_number = line_number;
      if ($sscanf(text.substr(8, text.len() - 1), "%d %d %d", window.first, window.cycles, window.release_cycle) != 3
          || window.first < last_release || window.cycles < 1 || window.release_cycle <= window.first + window.cycles) begin
        fail($sformatf("vector line %0d is no shift window: %s", line_number, text));
        return;
      end
      last_release = window.release_cycle;
      windows.push_back(window);
    end
    $fclose(file);

    // A shift run played without its shift would pass as a plain run.
    if (windows.size() == 0) fail({path, " holds no shift"});
    else $display("shift windows %0d, the first from cycle %0d for %0d cycles, idle hold to cycle %0d",
                  windows.size(), windows[0].first, windows[0].cycles, windows[0].release_cycle);
  endtask

  function automatic bit in_hold(int when);
    return window_index < windows.size()
        && when >= windows[window_index].first && when < windows[window_index].release_cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Scan pins, driven as the player drives its own inputs
  // --------------------------------------------------------------------------
  // The player has applied the events of cycle k and set its inputs when
  // clk falls, so the pins set here are taken at the same edge as those.
  initial begin
    shift_scan_en = 1'b0;
    shift_scan_in = 10'd0;
    hold_idle = 1'b0;
    window_index = 0;
    cycle = 0;
    failed = 1'b0;
    core_reset_seen = 1'b0;
    cfg_reset_seen = 1'b0;
    @(posedge clk);
    load_windows(player.vector_path);
    hold_idle = in_hold(0);
  end

  always @(negedge clk) begin
    shift_window_t window;
    logic [95:0]   idle;

    if (!failed && window_index < windows.size()) begin
      window = windows[window_index];

      // Tester's order
      if (cycle >= window.first && cycle < window.first + window.cycles) begin
        if (test_mode !== 1'b1) fail("scan_en high with test_mode low");
        else if (rst_n !== 1'b1 || cfg_rst_n !== 1'b1) fail("reset pin low in the shift");
      end else if (cycle >= window.first + window.cycles) begin
        if (rst_n === 1'b0) core_reset_seen = 1'b1;
        if (cfg_rst_n === 1'b0) cfg_reset_seen = 1'b1;
        if (cycle == window.release_cycle - 1 && !(core_reset_seen && cfg_reset_seen))
          fail($sformatf("vector line %0d: the shift is not followed by a core and a cfg reset before cycle %0d",
                         window.line_number, window.release_cycle));
      end

      idle = player.idle_word(cycle, 9);
      shift_scan_en = cycle >= window.first && cycle < window.first + window.cycles;
      shift_scan_in = shift_scan_en ? idle[9:0] : 10'd0;
      if (cycle + 1 >= window.release_cycle) begin
        window_index++;
        core_reset_seen = 1'b0;
        cfg_reset_seen = 1'b0;
      end
    end
    cycle++;
    hold_idle = in_hold(cycle);
  end

  final begin
    if (!failed && window_index < windows.size())
      $display("BENCH FAIL: the run ends at cycle %0d, before the idle hold from cycle %0d ends",
               cycle, windows[window_index].first);
  end

endmodule
