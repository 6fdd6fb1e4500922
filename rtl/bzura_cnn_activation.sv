// Activation selection for the lane columns and rows, with the conv2 plane buffer.
module bzura_cnn_activation (
  input  logic          clk,
  input  logic [1023:0] image,
  input  logic          image_select,         // conv1, two image rows
  input  logic          image_spread,         // conv1, rows to columns
  input  logic          plane_spread,         // conv2, plane to columns
  input  logic [1:0]    tap_pass,
  input  logic          tap_channel,
  input  logic [1:0]    tap_row,              // ky
  input  logic [1:0]    tap_column,           // kx
  input  logic [255:0]  fm0_data,
  input  logic [3:0]    plane_fill,           // one-hot plane row
  input  logic [11:0]   fill_channel,         // row r at bits 3r
  input  logic          plane_swap,
  input  logic          forward_current,      // pooled row 3 of channel 0
  input  logic          forward_next,         // pooled row 3 of channel 1
  input  logic [63:0]   forward_data,
  input  logic [127:0]  hidden,
  input  logic          hidden_load,
  input  logic          hidden_shift,
  input  logic [255:0]  fm1_data,
  input  logic          row_load,
  input  logic [1:0]    row_byte,
  output logic [127:0]  column_activation,
  output logic [63:0]   row_activation
);

  // IMAGE ROWS
  logic [7:0] pixel [2][8][8];                // channel, row, column
  logic [3:0] lower_row;                      // image row of column half 1
  logic [7:0] upper [8];
  logic [7:0] lower [8];
  logic [1:0] spread_column;

  for (genvar i = 0; i < 2; i++) begin : g_pixel_channel
    for (genvar y = 0; y < 8; y++) begin : g_pixel_row
      for (genvar x = 0; x < 8; x++) begin : g_pixel_column
        assign pixel[i][y][x] = image[16*(8*y+x) + 8*i +: 8];
      end
    end
  end

  assign lower_row = {1'b0, tap_pass, 1'b0} + {2'b0, tap_row};

  always_ff @(posedge clk) begin
    if (image_select) begin
      for (int x = 0; x < 8; x++) begin
        upper[x] <= (lower_row == 4'd0) ? 8'd0 : pixel[tap_channel][3'(lower_row - 4'd1)][x];
        lower[x] <= (lower_row == 4'd8) ? 8'd0 : pixel[tap_channel][lower_row[2:0]][x];
      end
      spread_column <= tap_column;
    end
  end

  // CONV2 PLANES
  logic [31:0] plane_next [4];
  logic [31:0] plane [4];

  for (genvar r = 0; r < 4; r++) begin : g_plane_row
    always_ff @(posedge clk) begin
      if (plane_fill[r])
        plane_next[r] <= fm0_data[32*fill_channel[3*r +: 3] +: 32];
      else if (forward_next && r == 3)
        plane_next[r] <= forward_data[63:32];
    end

    always_ff @(posedge clk) begin
      if (plane_swap)
        plane[r] <= plane_next[r];
      else if (forward_current && r == 3)
        plane[r] <= forward_data[31:0];
    end
  end

  // COLUMN BROADCAST
  logic [7:0] column_next [16];
  logic [7:0] hidden_rest [1:15];

  for (genvar c = 0; c < 16; c++) begin : g_select
    localparam int X1 = c % 8;                // conv1 column of the image row
    localparam int Y2 = c / 4;                // conv2 pixel
    localparam int X2 = c % 4;

    logic [7:0] image_left;
    logic [7:0] image_middle;
    logic [7:0] image_right;
    logic [7:0] window [3][3];

    if (c < 8) begin : g_upper
      assign image_middle = upper[X1];
      assign image_left = (X1 > 0) ? upper[(X1 + 7) % 8] : 8'd0;
      assign image_right = (X1 < 7) ? upper[(X1 + 1) % 8] : 8'd0;
    end else begin : g_lower
      assign image_middle = lower[X1];
      assign image_left = (X1 > 0) ? lower[(X1 + 7) % 8] : 8'd0;
      assign image_right = (X1 < 7) ? lower[(X1 + 1) % 8] : 8'd0;
    end

    for (genvar ky = 0; ky < 3; ky++) begin : g_window_row
      for (genvar kx = 0; kx < 3; kx++) begin : g_window_column
        localparam int Y = Y2 + ky - 1;
        localparam int X = X2 + kx - 1;
        if (Y >= 0 && Y < 4 && X >= 0 && X < 4) begin : g_inside
          assign window[ky][kx] = plane[Y % 4][8*(X % 4) +: 8];
        end else begin : g_padding
          assign window[ky][kx] = 8'd0;
        end
      end
    end

    always_comb begin
      column_next[c] = 8'd0;
      if (image_spread) begin
        case (spread_column)
          2'd0: column_next[c] = image_left;
          2'd1: column_next[c] = image_middle;
          2'd2: column_next[c] = image_right;
          default: column_next[c] = 8'd0;
        endcase
      end else begin
        case ({tap_row, tap_column})
          4'h0: column_next[c] = window[0][0];
          4'h1: column_next[c] = window[0][1];
          4'h2: column_next[c] = window[0][2];
          4'h4: column_next[c] = window[1][0];
          4'h5: column_next[c] = window[1][1];
          4'h6: column_next[c] = window[1][2];
          4'h8: column_next[c] = window[2][0];
          4'h9: column_next[c] = window[2][1];
          4'ha: column_next[c] = window[2][2];
          default: column_next[c] = 8'd0;
        endcase
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_column
    if (c == 0) begin : g_score_input
      always_ff @(posedge clk) begin
        if (image_spread | plane_spread)
          column_activation[7:0] <= column_next[0];
        else if (hidden_load)
          column_activation[7:0] <= hidden[7:0];
        else if (hidden_shift)
          column_activation[7:0] <= hidden_rest[1];
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (image_spread | plane_spread)
          column_activation[8*c +: 8] <= column_next[c];
      end
    end
  end

  // DENSE2 INPUTS
  for (genvar k = 1; k < 16; k++) begin : g_hidden
    logic [7:0] following;

    if (k == 15) begin : g_last
      assign following = 8'd0;
    end else begin : g_inner
      assign following = hidden_rest[k + 1];
    end

    always_ff @(posedge clk) begin
      if (hidden_load)
        hidden_rest[k] <= hidden[8*k +: 8];
      else if (hidden_shift)
        hidden_rest[k] <= following;
    end
  end

  // DENSE1 ROW BROADCAST
  for (genvar g = 0; g < 8; g++) begin : g_row
    always_ff @(posedge clk) begin
      if (row_load)
        row_activation[8*g +: 8] <= fm1_data[32*g + 8*row_byte +: 8];
    end
  end

endmodule
