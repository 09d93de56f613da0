// =============================================================================
// line_sequencer_miter_tb.sv  Clock and checks of the sequencer miter
// =============================================================================

module line_sequencer_miter_tb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic   [3:0] stat_frame,
  input  logic   [3:0] stat_burst,
  input  logic   [3:0] stat_clamp,
  input  logic         stat_saturate,
  input  logic         stat_floor_raised,
  input  logic         cfg_enable,
  input  logic  [10:0] cfg_pixels,
  input  logic  [15:0] cfg_tx_period,
  input  logic  [15:0] cfg_phase_step,
  input  logic         cfg_clear_toggle,
  input  logic   [5:0] cfg_clear_mask,
  input  logic   [1:0] cfg_out_shift,
  input  logic   [7:0] cfg_gain_floor,
  input  logic         desc_valid,
  input  logic  [63:0] desc_data
);

  logic outputs_equal;
  logic state_equal;

  line_sequencer_miter u_miter (
    .outputs_equal (outputs_equal),
    .state_equal   (state_equal),
    .*
  );

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------
  // Each step is half a clock period. The inputs come from rising-edge
  // registers, so they change only as clk rises, and are free in every
  // cycle. scan_en is tied low, as it is outside scan shift.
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
      assume ($stable(rst_n) && $stable(stat_frame) && $stable(stat_burst) && $stable(stat_clamp));
      assume ($stable(stat_saturate) && $stable(stat_floor_raised) && $stable(cfg_enable) && $stable(cfg_pixels));
      assume ($stable(cfg_tx_period) && $stable(cfg_phase_step) && $stable(cfg_clear_toggle) && $stable(cfg_clear_mask));
      assume ($stable(cfg_out_shift) && $stable(cfg_gain_floor) && $stable(desc_valid) && $stable(desc_data));
    end
  end

  // Both units start in the same state
  always @* begin
    if (first_step) begin
      assume (state_equal);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @* begin
    a_outputs: assert (outputs_equal);
    a_state:   assert (state_equal);
  end

endmodule
