// =============================================================================
// open_clock_gate.sv  Clock gate that always passes the clock
// =============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
