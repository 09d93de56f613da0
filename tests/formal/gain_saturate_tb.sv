// =============================================================================
// gain_saturate_tb.sv  Divider saturate flag against its stuck-at-0 copy
// =============================================================================

module gain_saturate_tb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_line,
  input  logic signed [20:0] in_sum3_i,
  input  logic signed [20:0] in_sum3_q,
  input  logic        [31:0] in_power3,
  input  logic         [1:0] in_window,
  input  logic signed [19:0] in_sum_i,
`ifdef GAIN_SATURATE_FLOOR
  input  logic         [7:0] in_floor,
`endif
  input  logic signed [19:0] in_sum_q
);

  // The gain unit of release 1.1 takes the floor F. It is free in every
  // cycle and the same for both copies, which covers any pair floor that the
  // sequencer can hand over.

  // Window sums of the specification's worst case (Specification, section 10)
  localparam int SumLimit = 554496;

  // Bounds that follow from it: the square of the high part of a sum (bits
  // 20 to 11, at most 271 in magnitude) and N itself, with the cross and low
  // products taken at their full register widths
  localparam longint HighSquareLimit = 73441;
  localparam longint NumeratorLimit  = 625000000000;
  localparam longint RemainderLimit  = 64'd1 << 47;

  // Product, numerator, denominator, seven divider stages and the gain
  localparam int Depth = 11;

  logic               valid [2];
  logic               line  [2];
  logic         [7:0] gain  [2];
  logic signed [19:0] sum_i [2];
  logic signed [19:0] sum_q [2];
  logic               raised [2];

  logic        [18:0] product_high_i;
  logic        [18:0] product_high_q;
  logic        [41:0] numerator;
  logic        [46:0] denominator;
  logic        [40:0] denominator_remainder;
  logic               denominator_zero;
  logic               denominator_saturate;
  logic        [46:0] remainder [7];
  logic        [46:0] divisor   [7];
  logic         [6:0] quotient  [7];
  logic               zero      [7];
  logic               saturate  [7];

  // The design's copy carries its internal signals out as ports, for the
  // stage invariants below.
  wiener_gain u_design (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .in_valid                (in_valid),
    .in_line                 (in_line),
    .in_sum3_i               (in_sum3_i),
    .in_sum3_q               (in_sum3_q),
    .in_power3               (in_power3),
    .in_window               (in_window),
    .in_sum_i                (in_sum_i),
    .in_sum_q                (in_sum_q),
`ifdef GAIN_SATURATE_FLOOR
    .in_floor                (in_floor),
`endif
`ifdef GAIN_SATURATE_FLOOR_STATUS
    .out_floor_raised        (raised[0]),
`endif
    .out_valid               (valid[0]),
    .out_line                (line[0]),
    .out_gain                (gain[0]),
    .out_sum_i               (sum_i[0]),
    .out_sum_q               (sum_q[0]),
    .product_high_i          (product_high_i),
    .product_high_q          (product_high_q),
    .numerator               (numerator),
    .denominator             (denominator),
    .denominator_remainder   (denominator_remainder),
    .denominator_zero        (denominator_zero),
    .denominator_saturate    (denominator_saturate),
    .\g_step[0].remainder    (remainder[0]),
    .\g_step[1].remainder    (remainder[1]),
    .\g_step[2].remainder    (remainder[2]),
    .\g_step[3].remainder    (remainder[3]),
    .\g_step[4].remainder    (remainder[4]),
    .\g_step[5].remainder    (remainder[5]),
    .\g_step[6].remainder    (remainder[6]),
    .\g_step[0].divisor      (divisor[0]),
    .\g_step[1].divisor      (divisor[1]),
    .\g_step[2].divisor      (divisor[2]),
    .\g_step[3].divisor      (divisor[3]),
    .\g_step[4].divisor      (divisor[4]),
    .\g_step[5].divisor      (divisor[5]),
    .\g_step[6].divisor      (divisor[6]),
    .\g_step[0].quotient     (quotient[0][0]),
    .\g_step[1].quotient     (quotient[1][1:0]),
    .\g_step[2].quotient     (quotient[2][2:0]),
    .\g_step[3].quotient     (quotient[3][3:0]),
    .\g_step[4].quotient     (quotient[4][4:0]),
    .\g_step[5].quotient     (quotient[5][5:0]),
    .\g_step[6].quotient     (quotient[6][6:0]),
    .\g_step[0].zero         (zero[0]),
    .\g_step[1].zero         (zero[1]),
    .\g_step[2].zero         (zero[2]),
    .\g_step[3].zero         (zero[3]),
    .\g_step[4].zero         (zero[4]),
    .\g_step[5].zero         (zero[5]),
    .\g_step[6].zero         (zero[6]),
    .\g_step[0].saturate     (saturate[0]),
    .\g_step[1].saturate     (saturate[1]),
    .\g_step[2].saturate     (saturate[2]),
    .\g_step[3].saturate     (saturate[3]),
    .\g_step[4].saturate     (saturate[4]),
    .\g_step[5].saturate     (saturate[5]),
    .\g_step[6].saturate     (saturate[6])
  );

  wiener_gain_stuck u_stuck (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_line          (in_line),
    .in_sum3_i        (in_sum3_i),
    .in_sum3_q        (in_sum3_q),
    .in_power3        (in_power3),
    .in_window        (in_window),
    .in_sum_i         (in_sum_i),
    .in_sum_q         (in_sum_q),
`ifdef GAIN_SATURATE_FLOOR
    .in_floor         (in_floor),
`endif
`ifdef GAIN_SATURATE_FLOOR_STATUS
    .out_floor_raised (raised[1]),
`endif
    .out_valid        (valid[1]),
    .out_line         (line[1]),
    .out_gain         (gain[1]),
    .out_sum_i        (sum_i[1]),
    .out_sum_q        (sum_q[1])
  );

  // Input range
  always_comb begin
`ifndef GAIN_SATURATE_UNBOUNDED
    assume (in_sum3_i >= -SumLimit && in_sum3_i <= SumLimit);
    assume (in_sum3_q >= -SumLimit && in_sum3_q <= SumLimit);
`endif
  end

  // Each stage is checked once it holds a value computed from the inputs,
  // as the proof starts from any state.
  logic [3:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 4'(Depth)) begin
      age <= age + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage invariants
  // ---------------------------------------------------------------------------
  // A saturating quotient (N >= 64 n P3) leaves each stage a remainder of at
  // least D whose excess doubles from stage to stage. The invariants bound
  // that excess so that the last stage's remainder still fits in 47 bits,
  // and then every quotient bit is 1.
`ifndef GAIN_SATURATE_UNBOUNDED
  logic [63:0] first_remainder;
  logic [63:0] first_excess;

  assign first_remainder = 64'(denominator_remainder) << 7;
  assign first_excess    = first_remainder - 2 * 64'(denominator);

  always_comb begin
    assert (age <= 4'(Depth));
    if (age >= 4'd1) begin
      assert (product_high_i <= 19'(HighSquareLimit) && product_high_q <= 19'(HighSquareLimit));
    end
    if (age >= 4'd2) begin
      assert (64'(numerator) <= NumeratorLimit);
    end
    if (age >= 4'd3 && denominator_saturate && !denominator_zero) begin
      assert (first_remainder >= 2 * 64'(denominator));
      assert ((first_excess << 6) + 64'(denominator) < RemainderLimit);
    end
  end

  for (genvar stage = 0; stage < 7; stage++) begin : g_stage
    logic [63:0] excess;

    assign excess = 64'(remainder[stage]) - 64'(divisor[stage]);

    always_comb begin
      if (age >= 4'(4 + stage) && saturate[stage] && !zero[stage]) begin
        assert (remainder[stage] >= divisor[stage]);
        assert ((excess << (6 - stage)) + 64'(divisor[stage]) < RemainderLimit);
        assert (quotient[stage][stage:0] == '1);
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Outputs of the two copies
  // ---------------------------------------------------------------------------

`ifdef GAIN_SATURATE_FLOOR_STATUS
  always_comb begin
    if (age == 4'(Depth)) begin
      assert (raised[0] == raised[1]);
    end
  end
`endif

  always_comb begin
    if (age == 4'(Depth)) begin
      assert (gain[0] == gain[1]);
      assert (valid[0] == valid[1] && line[0] == line[1]);
      assert (sum_i[0] == sum_i[1] && sum_q[0] == sum_q[1]);
    end
  end

endmodule
