// Shift with round-half-up and saturation of one accumulator.
module bzura_cnn_post #(
  parameter int WIDTH = 8                     // 10 for units that also give scores
) (
  input  logic             clk,
  input  logic             setup,             // takes shift and range for the next cycle
  input  logic             enable,
  input  logic signed [19:0] value,
  input  logic [3:0]       shift,
  input  logic             score,             // signed 10-bit range
  output logic [WIDTH-1:0] result
);

  // LAYER SETTINGS
  // Each unit keeps its own copy so that the shift does not fan out to all
  // units from one register. The select of the first shifter stage is held
  // twice, one copy for each half of the value.
  logic [3:0] shift_held;
  logic       shift_eight;
  logic       score_held;

  always_ff @(posedge clk) begin
    if (setup) begin
      shift_held <= shift;
      shift_eight <= shift[3];
      score_held <= score;
    end
  end

  // SHIFT AND ROUND
  // (v + 2^(s-1)) >> s equals (v >> s) plus bit s-1 of v.
  logic signed [19:0] shifted_eight;
  logic signed [19:0] shifted_four;
  logic signed [19:0] shifted_two;
  logic signed [19:0] shifted;
  logic [16:0]        below;
  logic               round;

  assign shifted_eight[9:0] = shift_eight ? value[17:8] : value[9:0];
  assign shifted_eight[19:10] = shift_held[3] ? 10'(value >>> 18) : value[19:10];
  assign shifted_four = shift_held[2] ? shifted_eight >>> 4 : shifted_eight;
  assign shifted_two = shift_held[1] ? shifted_four >>> 2 : shifted_four;
  assign shifted = shift_held[0] ? shifted_two >>> 1 : shifted_two;
  assign below = {value[15:0], 1'b0};
  assign round = below[5'(shift_held)];

  // SATURATION
  // The range is checked on the shifted value, with the bounds moved by one
  // when the round bit is set, so that the checks run beside the increment.
  logic               score_range;
  logic signed [19:0] low;
  logic signed [19:0] high;
  logic               under_plain;
  logic               under_rounded;
  logic               over_plain;
  logic               over_rounded;
  logic               under;
  logic               over;
  logic [WIDTH-1:0]   rounded;
  logic [WIDTH-1:0]   saturated;

  assign score_range = (WIDTH == 10) && score_held;
  assign low = score_range ? -20'sd512 : 20'sd0;
  assign high = score_range ? 20'sd511 : 20'sd255;
  assign under_plain = shifted < low;
  assign under_rounded = shifted < low - 20'sd1;
  assign over_plain = shifted > high;
  assign over_rounded = shifted >= high;
  assign under = round ? under_rounded : under_plain;
  assign over = round ? over_rounded : over_plain;
  assign rounded = WIDTH'(shifted) + WIDTH'(round);

  always_comb begin
    if (under)
      saturated = WIDTH'(low);
    else if (over)
      saturated = WIDTH'(high);
    else
      saturated = rounded;
  end

  always_ff @(posedge clk) begin
    if (enable)
      result <= saturated;
  end

endmodule
