// One INT8 by INT4 multiply-accumulate lane with a 20-bit accumulator.
module bzura_cnn_lane (
  input  logic               clk,
  input  logic               load,
  input  logic               multiply,
  input  logic               accumulate,
  input  logic               first,             // with multiply, start from the bias
  input  logic [7:0]         activation_in,
  input  logic signed [3:0]  weight_in,
  input  logic signed [15:0] bias,
  output logic [7:0]         activation,
  output logic signed [19:0] accumulator
);

  logic signed [3:0]  weight;
  logic signed [11:0] product;
  logic [1:0]         product_first;     // one copy a half of the addend
  logic signed [19:0] bias_wide;
  logic signed [19:0] addend;
  logic [12:0]        low_sum;
  logic [7:0]         high_step;
  logic               high_moves;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      activation <= activation_in;
      weight <= weight_in;
    end
  end

  // MULTIPLY
  // The first flag is held twice in every lane to keep the select of the
  // accumulator input off a net that reaches all lanes of a pair.
  always_ff @(posedge clk) begin
    if (multiply) begin
      product <= $signed({1'b0, activation}) * weight;
      product_first <= {2{first}};
    end
  end

  // ACCUMULATE
  assign bias_wide = 20'(bias);
  assign addend[9:0] = product_first[0] ? bias_wide[9:0] : accumulator[9:0];
  assign addend[19:10] = product_first[1] ? bias_wide[19:10] : accumulator[19:10];

  // The sign-extended product moves the top eight bits by -1, 0 or +1, so
  // that step is formed beside the low twelve-bit sum and picked by its carry.
  assign low_sum = {1'b0, addend[11:0]} + {1'b0, product[11:0]};
  assign high_step = product[11] ? addend[19:12] - 8'd1 : addend[19:12] + 8'd1;
  assign high_moves = low_sum[12] ^ product[11];

  always_ff @(posedge clk) begin
    if (accumulate)
      accumulator <= {high_moves ? high_step : addend[19:12], low_sum[11:0]};
  end

endmodule
