// Array of 8 by 16 lanes with row-pair skew and two read-out buses a column.
module bzura_cnn_array #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         step_load,             // pair 0 takes a step
  input  logic         step_first,
  input  logic         step_dense,            // dense1: every pair at once
  input  logic         narrow,                // dense2: column 0 of pairs 0 to 2
  input  logic [3:0]   read_pair,             // one-hot
  input  logic [LANES-1:0] column_activation,
  input  logic [63:0]  row_activation,
  input  logic [31:0]  row_weights,           // pair j at bits 8j
  input  logic [4*LANES-1:0] dense_weights,
  input  logic [127:0] bias,
  input  logic         bias_loaded,
  output logic [20*(LANES/8)-1:0] bus_even,
  output logic [20*(LANES/8)-1:0] bus_odd
);

  localparam int ROWS = 8;
  localparam int COLUMNS = LANES / ROWS;
  localparam int PAIRS = ROWS / 2;

  // PAIR CONTROL
  // Pairs 1 to 3 follow pair 0 one cycle apart in the convolutions, so that
  // each pair's accumulators finish in a cycle of their own.
  logic [PAIRS-1:1] chain_load;
  logic [PAIRS-1:1] chain_first;
  logic [PAIRS-1:0] pair_load;
  logic [PAIRS-1:0] pair_first;
  logic [PAIRS-1:0] pair_multiply;
  logic [PAIRS-1:0] pair_accumulate;
  logic [PAIRS-1:0] multiply_first;
  logic             dense_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_load <= '0;
      chain_first <= '0;
    end else begin
      chain_load[1] <= step_load & ~step_dense;
      chain_first[1] <= step_first & ~step_dense;
      for (int j = 2; j < PAIRS; j++) begin
        chain_load[j] <= chain_load[j-1];
        chain_first[j] <= chain_first[j-1];
      end
    end
  end

  assign dense_select = step_dense;
  assign pair_load[0] = step_load;
  assign pair_first[0] = step_first;

  for (genvar j = 1; j < PAIRS; j++) begin : g_pair_control
    assign pair_load[j] = (step_load & step_dense) | chain_load[j];
    assign pair_first[j] = (step_first & step_dense) | chain_first[j];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_multiply <= '0;
      pair_accumulate <= '0;
      multiply_first <= '0;
    end else begin
      pair_multiply <= pair_load;
      pair_accumulate <= pair_multiply;
      multiply_first <= pair_first;
    end
  end

  // BIAS COPIES
  // Each row's bias is copied once for every four columns, one cycle after
  // the weight feed takes it, so that the bias reaches the accumulator input
  // select as early as the accumulator does. The first accumulate of a row
  // comes at least two cycles after its bias is taken.
  localparam int GROUPS = (COLUMNS + 3) / 4;

  logic [15:0] bias_copy [ROWS][GROUPS];

  for (genvar g = 0; g < ROWS; g++) begin : g_bias_row
    for (genvar q = 0; q < GROUPS; q++) begin : g_bias_group
      always_ff @(posedge clk) begin
        if (bias_loaded)
          bias_copy[g][q] <= bias[16*g +: 16];
      end
    end
  end

  // LANES
  logic [7:0]         activation [ROWS][COLUMNS];
  logic signed [19:0] accumulator [ROWS][COLUMNS];

  for (genvar g = 0; g < ROWS; g++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      localparam int PAIR = g / 2;
      localparam bit KEPT = (c == 0) && (PAIR < 3);

      logic [7:0]        activation_in;
      logic signed [3:0] weight_in;
      logic              lane_on;

      // Only column 0 of pairs 0 to 2 runs dense2.
      assign lane_on = KEPT | ~narrow;

      if (PAIR == 0) begin : g_top
        assign activation_in = dense_select ? row_activation[8*g +: 8] : column_activation[8*c +: 8];
      end else begin : g_below
        assign activation_in = dense_select ? row_activation[8*g +: 8] : activation[2*PAIR-1][c];
      end

      assign weight_in = dense_select ? dense_weights[4*(COLUMNS*g+c) +: 4] : row_weights[4*g +: 4];

      bzura_cnn_lane u_lane (
        .clk           (clk),
        .load          (pair_load[PAIR] & lane_on),
        .multiply      (pair_multiply[PAIR] & lane_on),
        .accumulate    (pair_accumulate[PAIR] & lane_on),
        .first         (multiply_first[PAIR]),
        .activation_in (activation_in),
        .weight_in     (weight_in),
        .bias          (bias_copy[g][c/4]),
        .activation    (activation[g][c]),
        .accumulator   (accumulator[g][c])
      );
    end
  end

  // READ-OUT BUSES
  always_comb begin
    bus_even = '0;
    bus_odd = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int j = 0; j < PAIRS; j++) begin
        bus_even[20*c +: 20] = bus_even[20*c +: 20] | ({20{read_pair[j]}} & accumulator[2*j][c]);
        bus_odd[20*c +: 20] = bus_odd[20*c +: 20] | ({20{read_pair[j]}} & accumulator[2*j+1][c]);
      end
    end
  end

endmodule
