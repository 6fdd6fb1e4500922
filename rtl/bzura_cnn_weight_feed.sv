// Row weight broadcast registers, dense2 weight buffer and row biases.
module bzura_cnn_weight_feed (
  input  logic         clk,
  input  logic         reset,
  input  logic [63:0]  cw_data,
  input  logic         weight_even,           // even step from the weight word
  input  logic         weight_odd,            // odd step from the held half
  input  logic         weight_dense2,
  input  logic [4:0]   dense2_load,           // one-hot score row
  input  logic         bias_low,              // rows 0 to 3
  input  logic         bias_high,             // rows 4 to 7
  input  logic         bias_clear,
  output logic [31:0]  row_weights,           // row g at bits 4g
  output logic [127:0] bias,
  output logic         bias_loaded            // bias changed in the cycle before
);

  // ODD STEP HALF
  logic [31:0] odd_half;

  always_ff @(posedge clk) begin
    if (weight_even)
      odd_half <= cw_data[63:32];
  end

  // DENSE2 WEIGHTS
  logic [63:0] dense2_row [5];
  logic [31:0] dense2_step;

  for (genvar k = 0; k < 5; k++) begin : g_dense2_row
    always_ff @(posedge clk) begin
      if (dense2_load[k])
        dense2_row[k] <= cw_data;
      else if (weight_dense2)
        dense2_row[k] <= dense2_row[k] >> 4;
    end

    assign dense2_step[4*k +: 4] = dense2_row[k][3:0];
  end

  assign dense2_step[31:20] = '0;

  // BROADCAST CHAIN
  // Pair j takes its weights j cycles after pair 0, so each stage only
  // carries the rows of the pairs that are still to come.
  logic [31:0] stage0;
  logic [31:8] stage1;
  logic [31:16] stage2;
  logic [31:24] stage3;
  logic stage0_load;
  logic [3:1] stage_load;

  assign stage0_load = weight_even | weight_odd | weight_dense2;

  always_ff @(posedge clk) begin
    if (stage0_load) begin
      if (weight_even)
        stage0 <= cw_data[31:0];
      else if (weight_odd)
        stage0 <= odd_half;
      else
        stage0 <= dense2_step;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_load <= '0;
    else
      stage_load <= {stage_load[2:1], stage0_load};
  end

  always_ff @(posedge clk) begin
    if (stage_load[1])
      stage1 <= stage0[31:8];
  end

  always_ff @(posedge clk) begin
    if (stage_load[2])
      stage2 <= stage1[31:16];
  end

  always_ff @(posedge clk) begin
    if (stage_load[3])
      stage3 <= stage2[31:24];
  end

  assign row_weights = {stage3[31:24], stage2[23:16], stage1[15:8], stage0[7:0]};

  // ROW BIASES
  always_ff @(posedge clk) begin
    if (reset)
      bias_loaded <= 1'b0;
    else
      bias_loaded <= bias_low | bias_high | bias_clear;
  end

  for (genvar g = 0; g < 8; g++) begin : g_bias
    localparam bit HIGH = g >= 4;

    always_ff @(posedge clk) begin
      if (bias_clear)
        bias[16*g +: 16] <= '0;
      else if (HIGH ? bias_high : bias_low)
        bias[16*g +: 16] <= cw_data[16*(g%4) +: 16];
    end
  end

endmodule
