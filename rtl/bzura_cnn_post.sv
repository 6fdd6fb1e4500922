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
  // units from one register.
  logic [3:0] shift_held;
  logic       score_held;

  always_ff @(posedge clk) begin
    if (setup) begin
      shift_held <= shift;
      score_held <= score;
    end
  end

  // (v + 2^(s-1)) >> s equals (v >> s) plus bit s-1 of v.
  logic signed [19:0] shifted;
  logic [16:0]        below;
  logic               round;
  logic signed [20:0] rounded;
  logic               score_range;
  logic signed [20:0] low;
  logic signed [20:0] high;
  logic [WIDTH-1:0]   saturated;

  assign shifted = value >>> shift_held;
  assign below = {value[15:0], 1'b0};
  assign round = below[5'(shift_held)];
  assign rounded = 21'(shifted) + 21'(round);

  // SATURATION
  assign score_range = (WIDTH == 10) && score_held;
  assign low = score_range ? -21'sd512 : 21'sd0;
  assign high = score_range ? 21'sd511 : 21'sd255;

  always_comb begin
    if (rounded < low)
      saturated = WIDTH'(low);
    else if (rounded > high)
      saturated = WIDTH'(high);
    else
      saturated = WIDTH'(rounded);
  end

  always_ff @(posedge clk) begin
    if (enable)
      result <= saturated;
  end

endmodule
