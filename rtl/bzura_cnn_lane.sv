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
  logic               product_first;
  logic signed [19:0] addend;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      activation <= activation_in;
      weight <= weight_in;
    end
  end

  // MULTIPLY
  // The first flag is held in every lane to keep the select of the
  // accumulator input off a net that reaches all lanes of a pair.
  always_ff @(posedge clk) begin
    if (multiply) begin
      product <= $signed({1'b0, activation}) * weight;
      product_first <= first;
    end
  end

  // ACCUMULATE
  assign addend = product_first ? 20'(bias) : accumulator;

  always_ff @(posedge clk) begin
    if (accumulate)
      accumulator <= addend + 20'(product);
  end

endmodule
