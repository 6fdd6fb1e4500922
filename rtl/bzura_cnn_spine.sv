// Accumulator read-out, post-processing, pooling and feature-map staging.
module bzura_cnn_spine (
  input  logic         clk,
  input  logic         reset,
  input  logic [319:0] bus_even,
  input  logic [319:0] bus_odd,
  input  logic         bus_capture,
  input  logic [63:0]  cw_data,
  input  logic [3:0]   colsum_load,           // one-hot b3 word
  input  logic         colsum_add,
  input  logic         shift_load,
  input  logic         post_setup,            // cycle before post_enable
  input  logic         post_enable,
  input  logic         post_colsum,           // dense1 sums instead of the buses
  input  logic [1:0]   post_layer,
  input  logic [3:0]   pool_pair,             // one-hot, conv1
  input  logic [3:0]   store_pair,            // one-hot, conv2
  input  logic [2:0]   transfer_word,         // one-hot FM1 words 1 to 3
  input  logic [2:0]   score_pair,            // one-hot
  output logic [255:0] fm_write_data,
  output logic [127:0] hidden,
  output logic [49:0]  scores
);

  localparam int COLUMNS = 16;

  // BUS REGISTERS
  logic signed [19:0] held_even [COLUMNS];
  logic signed [19:0] held_odd [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_held
    always_ff @(posedge clk) begin
      if (bus_capture) begin
        held_even[c] <= bus_even[20*c +: 20];
        held_odd[c] <= bus_odd[20*c +: 20];
      end
    end
  end

  // LAYER SHIFTS
  logic [15:0] shifts;
  logic [3:0]  shift;

  always_ff @(posedge clk) begin
    if (shift_load)
      shifts <= {cw_data[27:24], cw_data[19:16], cw_data[11:8], cw_data[3:0]};
  end

  assign shift = shifts[4*post_layer +: 4];

  // DENSE1 COLUMN SUMS
  logic signed [19:0] colsum [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_colsum
    logic [19:0] partial_sum;
    logic [19:0] partial_carry;
    logic [19:0] total;

    // Carry-save step, then one carry-propagate add
    assign partial_sum = colsum[c] ^ held_even[c] ^ held_odd[c];
    assign partial_carry = {(colsum[c][18:0] & held_even[c][18:0])
                          | (colsum[c][18:0] & held_odd[c][18:0])
                          | (held_even[c][18:0] & held_odd[c][18:0]), 1'b0};

    bzura_prefix_adder #(.WIDTH(20)) u_add (
      .a        (partial_sum),
      .b        (partial_carry),
      .carry_in (1'b0),
      .sum      (total)
    );

    always_ff @(posedge clk) begin
      if (colsum_load[c/4])
        colsum[c] <= 20'($signed(cw_data[16*(c%4) +: 16]));
      else if (colsum_add)
        colsum[c] <= total;
    end
  end

  // POST-PROCESSING
  logic       score_range;
  logic [9:0] score_even;
  logic [9:0] score_odd;
  logic [7:0] post_even [COLUMNS];
  logic [7:0] post_odd [COLUMNS];

  assign score_range = (post_layer == 2'd3);

  bzura_cnn_post #(.WIDTH(10)) u_post_even_score (
    .clk    (clk),
    .setup  (post_setup),
    .enable (post_enable),
    .value  (post_colsum ? colsum[0] : held_even[0]),
    .shift  (shift),
    .score  (score_range),
    .result (score_even)
  );

  bzura_cnn_post #(.WIDTH(10)) u_post_odd_score (
    .clk    (clk),
    .setup  (post_setup),
    .enable (post_enable & ~post_colsum),
    .value  (held_odd[0]),
    .shift  (shift),
    .score  (score_range),
    .result (score_odd)
  );

  assign post_even[0] = score_even[7:0];
  assign post_odd[0] = score_odd[7:0];

  for (genvar c = 1; c < COLUMNS; c++) begin : g_post
    bzura_cnn_post u_post_even (
      .clk    (clk),
      .setup  (post_setup),
      .enable (post_enable),
      .value  (post_colsum ? colsum[c] : held_even[c]),
      .shift  (shift),
      .score  (1'b0),
      .result (post_even[c])
    );

    bzura_cnn_post u_post_odd (
      .clk    (clk),
      .setup  (post_setup),
      .enable (post_enable & ~post_colsum),
      .value  (held_odd[c]),
      .shift  (shift),
      .score  (1'b0),
      .result (post_odd[c])
    );
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_hidden
    assign hidden[8*c +: 8] = post_even[c];
  end

  // POOLING
  logic [31:0] pooled_even;
  logic [31:0] pooled_odd;

  function automatic logic [7:0] maximum(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  for (genvar x = 0; x < 4; x++) begin : g_pool
    assign pooled_even[8*x +: 8] = maximum(maximum(post_even[2*x], post_even[2*x+1]),
                                           maximum(post_even[8+2*x], post_even[9+2*x]));
    assign pooled_odd[8*x +: 8] = maximum(maximum(post_odd[2*x], post_odd[2*x+1]),
                                          maximum(post_odd[8+2*x], post_odd[9+2*x]));
  end

  // FEATURE-MAP WORDS
  // A word holds one map row, activation (channel, x) at bit 32 channel + 8 x.
  // The conv2 rows 1 to 3 wait in the transpose buffer until FM1 is free.
  logic [255:0] transpose [3];
  logic [255:0] transfer_data;

  always_comb begin
    transfer_data = '0;
    for (int w = 0; w < 3; w++) begin
      if (transfer_word[w])
        transfer_data = transfer_data | transpose[w];
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    localparam int PAIR = s / 2;
    localparam bit ODD = (s % 2) == 1;

    logic [31:0] pooled;
    logic [7:0]  post [COLUMNS];

    assign pooled = ODD ? pooled_odd : pooled_even;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_post_select
      assign post[c] = ODD ? post_odd[c] : post_even[c];
    end

    always_ff @(posedge clk) begin
      if (pool_pair[PAIR])
        fm_write_data[32*s +: 32] <= pooled;
      else if (store_pair[PAIR])
        fm_write_data[32*s +: 32] <= {post[3], post[2], post[1], post[0]};
      else if (|transfer_word)
        fm_write_data[32*s +: 32] <= transfer_data[32*s +: 32];
    end

    for (genvar w = 0; w < 3; w++) begin : g_transpose
      always_ff @(posedge clk) begin
        if (store_pair[PAIR])
          transpose[w][32*s +: 32] <= {post[4*w+7], post[4*w+6], post[4*w+5], post[4*w+4]};
      end
    end
  end

  // SCORES
  for (genvar k = 0; k < 5; k++) begin : g_score
    localparam int PAIR = k / 2;

    always_ff @(posedge clk) begin
      if (reset)
        scores[10*k +: 10] <= '0;
      else if (score_pair[PAIR])
        scores[10*k +: 10] <= (k % 2 == 0) ? score_even : score_odd;
    end
  end

endmodule
