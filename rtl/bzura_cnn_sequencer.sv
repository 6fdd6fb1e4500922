// Fixed schedule of the CNN engine, one jet every 216 cycles.
module bzura_cnn_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_enable,
  input  logic       start,
  input  logic       flush,
  output logic       busy,                    // a jet runs, CNN cycles 1 to 215

  // WEIGHT STORE
  output logic       write_window,
  output logic       sample_set,
  output logic       cw_read,                 // access in the next cycle
  output logic [5:0] cw_word,
  output logic       dw_read,                 // access in the next cycle
  output logic [3:0] dw_step,

  // FEATURE-MAP SRAMS
  output logic       fm0_enable,
  output logic       fm0_write,
  output logic [1:0] fm0_address,
  output logic       fm1_enable,
  output logic       fm1_write,
  output logic [1:0] fm1_address,

  // ACTIVATIONS
  output logic       image_select,
  output logic       image_spread,
  output logic       plane_spread,
  output logic [1:0] tap_pass,
  output logic       tap_channel,
  output logic [1:0] tap_row,
  output logic [1:0] tap_column,
  output logic [3:0] plane_fill,              // one-hot plane row
  output logic [11:0] fill_channel,           // row r at bits 3r
  output logic       plane_swap,
  output logic       forward_current,
  output logic       forward_next,
  output logic       row_load,
  output logic [1:0] row_byte,
  output logic       hidden_load,
  output logic       hidden_shift,

  // WEIGHT FEED
  output logic       weight_even,
  output logic       weight_odd,
  output logic       weight_dense2,
  output logic [4:0] dense2_load,
  output logic       bias_low,
  output logic       bias_high,
  output logic       bias_clear,

  // LANES
  output logic       step_load,
  output logic       step_first,
  output logic       step_dense,
  output logic       narrow,
  output logic [3:0] read_pair,

  // SPINE
  output logic [3:0] colsum_load,
  output logic       colsum_add,
  output logic       shift_load,
  output logic       post_setup,
  output logic       post_enable,
  output logic       post_colsum,
  output logic [1:0] post_layer,
  output logic [3:0] pool_pair,
  output logic [3:0] store_pair,
  output logic [2:0] transfer_word,
  output logic [2:0] score_pair,
  output logic       scores_valid
);

  // SCHEDULE
  // Cycle of the first step of each layer at the pair 0 lane inputs. The
  // conv2 start is set by the last pooled row of channel 0, dense1 by the
  // FM1 round trip of the first conv2 row, dense2 by the dense1 reduction.
  localparam int JET_CYCLES = 216;
  localparam int CONV1_X = 6;
  localparam int CONV2_X = 83;
  localparam int DENSE1_X = CONV2_X + 83;
  localparam int DENSE2_X = DENSE1_X + 25;

  // Conv1 weight words are read from CONV1_X - 3, one word for two steps.
  localparam int CONV1_READ = CONV1_X - 3;
  localparam int CONV2_READ = CONV2_X - 3;
  // FM0 reads of channel i start at PLANE_READ + 9 i.
  localparam int PLANE_READ = CONV2_X - 12;
  localparam int PLANE_SWAP = CONV2_X - 3;

  // UNIT CLOCK
  // The gate stays open for one cycle after busy falls, in which every
  // control register takes its idle value, so the controls hold still
  // while the gate is closed.
  logic unit_clk;
  logic busy_last;

  bzura_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset | start | flush | busy | busy_last),
    .test_enable (scan_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset)
      busy_last <= 1'b0;
    else
      busy_last <= busy;
  end

  // CYCLE COUNTER
  // During CNN cycle c the counter holds c + 1, the cycle whose controls
  // are registered at the end of cycle c.
  logic       running;
  logic [7:0] ahead;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      busy <= 1'b0;
      ahead <= 8'd0;
    end else if (start) begin
      busy <= 1'b1;
      ahead <= 8'd2;
    end else if (busy) begin
      busy <= ~flush & (ahead != 8'(JET_CYCLES));
      ahead <= ahead + 8'd1;
    end
  end

  assign running = busy & ~flush & ~start;
  assign write_window = ~busy | start | (ahead == 8'd2);

  function automatic logic at(input logic [7:0] cycle, input int value);
    return int'(cycle) == value;
  endfunction

  function automatic logic between(input logic [7:0] cycle, input int first, input int last);
    return int'(cycle) >= first && int'(cycle) <= last;
  endfunction

  // WEIGHT WORD READS
  logic       conv1_read;
  logic       conv2_read;
  logic [5:0] conv_word;
  logic       extra_read;
  logic [5:0] extra_word;

  assign conv1_read = between(ahead, CONV1_READ, CONV1_READ + 70) & (ahead[0] == CONV1_READ[0]);
  assign conv2_read = between(ahead, CONV2_READ, CONV2_READ + 70) & (ahead[0] == CONV2_READ[0]);

  // Conv1 reads words 0 to 8 once a pass, conv2 goes on with 9 to 44.
  always_ff @(posedge unit_clk) begin
    if (reset | start)
      conv_word <= 6'd0;
    else if (running & (conv1_read | conv2_read))
      conv_word <= (conv_word == 6'd8 && !at(ahead, CONV1_READ + 70)) ? 6'd0 : conv_word + 6'd1;
  end

  always_comb begin
    extra_read = 1'b1;
    case (int'(ahead))
      CONV1_X - 2:   extra_word = 6'd45;      // b1
      CONV1_X:       extra_word = 6'd46;
      CONV1_X + 2:   extra_word = 6'd60;      // shifts
      CONV1_X + 60:  extra_word = 6'd47;      // b2
      CONV1_X + 62:  extra_word = 6'd48;
      CONV1_X + 64:  extra_word = 6'd49;      // b3
      CONV1_X + 66:  extra_word = 6'd50;
      CONV1_X + 68:  extra_word = 6'd51;
      CONV1_X + 70:  extra_word = 6'd52;
      CONV2_X + 69:  extra_word = 6'd55;      // wd2
      CONV2_X + 70:  extra_word = 6'd56;
      CONV2_X + 71:  extra_word = 6'd57;
      CONV2_X + 72:  extra_word = 6'd58;
      CONV2_X + 73:  extra_word = 6'd59;
      DENSE1_X + 2:  extra_word = 6'd53;      // b4
      DENSE1_X + 4:  extra_word = 6'd54;
      default: begin
        extra_read = 1'b0;
        extra_word = 6'd0;
      end
    endcase
  end

  assign cw_read = running & (conv1_read | conv2_read | extra_read);
  assign cw_word = (conv1_read | conv2_read) ? conv_word : extra_word;
  assign dw_read = running & between(ahead, DENSE1_X - 2, DENSE1_X + 13);
  assign dw_step = 4'(ahead - 8'(DENSE1_X - 2));

  // FM0 PLAN
  // Conv1 writes pooled row p; conv2 reads each channel's rows back, but row
  // 3 of channels 0 and 1 is taken from the write data, because FM0 word 3
  // is written after those planes are needed.
  logic [3:0] read_channel;
  logic [1:0] read_row;
  logic       plane_read;
  logic       fm0_store;
  logic [1:0] store_row;
  logic [2:0] fm0_channel;

  assign plane_read = running & ~read_channel[3]
                    & (int'(ahead) == PLANE_READ + 9 * int'(read_channel) + int'(read_row));

  always_ff @(posedge unit_clk) begin
    if (reset | start) begin
      read_channel <= 4'd0;
      read_row <= 2'd0;
    end else if (plane_read) begin
      if (read_row == 2'd3 || (read_row == 2'd2 && read_channel < 4'd2)) begin
        read_row <= 2'd0;
        read_channel <= read_channel + 4'd1;
      end else begin
        read_row <= read_row + 2'd1;
      end
    end
  end

  always_comb begin
    fm0_store = 1'b0;
    store_row = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (at(ahead, CONV1_X + 18 * p + 25)) begin
        fm0_store = 1'b1;
        store_row = 2'(p);
      end
    end
  end

  // FM1 PLAN
  logic       fm1_store;
  logic       fm1_fetch;
  logic [1:0] fm1_row;

  always_comb begin
    fm1_store = 1'b1;
    fm1_fetch = 1'b0;
    fm1_row = 2'd0;
    case (int'(ahead))
      CONV2_X + 79:  fm1_row = 2'd0;
      CONV2_X + 81:  fm1_row = 2'd1;
      CONV2_X + 82:  fm1_row = 2'd2;
      CONV2_X + 83:  fm1_row = 2'd3;
      default: begin
        fm1_store = 1'b0;
        for (int y = 0; y < 4; y++) begin
          if (at(ahead, DENSE1_X - 3 + 4 * y)) begin
            fm1_fetch = 1'b1;
            fm1_row = 2'(y);
          end
        end
      end
    endcase
  end

  // DRAIN PLAN
  // Each pair's accumulators are read one cycle after the pair before.
  logic [3:0] next_read_pair;
  logic [3:0] next_pool_pair;
  logic [3:0] next_store_pair;
  logic [2:0] next_score_pair;
  logic       next_post;

  always_comb begin
    next_read_pair = '0;
    next_pool_pair = '0;
    next_store_pair = '0;
    next_score_pair = '0;
    next_post = 1'b0;
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 4; p++) begin
        if (at(ahead, CONV1_X + 18 * p + 19 + j))
          next_read_pair[j] = 1'b1;
        if (at(ahead, CONV1_X + 18 * p + 20 + j))
          next_post = 1'b1;
        if (at(ahead, CONV1_X + 18 * p + 21 + j))
          next_pool_pair[j] = 1'b1;
      end
      if (at(ahead, CONV2_X + 73 + j) || at(ahead, DENSE1_X + 17 + j))
        next_read_pair[j] = 1'b1;
      if (at(ahead, CONV2_X + 74 + j))
        next_post = 1'b1;
      if (at(ahead, CONV2_X + 75 + j))
        next_store_pair[j] = 1'b1;
      if (j < 3) begin
        if (at(ahead, DENSE2_X + 17 + j))
          next_read_pair[j] = 1'b1;
        if (at(ahead, DENSE2_X + 18 + j))
          next_post = 1'b1;
        if (at(ahead, DENSE2_X + 19 + j))
          next_score_pair[j] = 1'b1;
      end
    end
    if (at(ahead, DENSE1_X + 22))
      next_post = 1'b1;
  end

  assign post_setup = running & next_post;

  // TAP COUNTERS
  logic tap_run;
  logic next_tap_run;

  assign next_tap_run = running & (between(ahead, CONV1_X - 3, CONV1_X + 68)
                                 | between(ahead, CONV2_X - 2, CONV2_X + 69));

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      tap_run <= 1'b0;
      tap_column <= 2'd0;
      tap_row <= 2'd0;
      tap_channel <= 1'b0;
      tap_pass <= 2'd0;
    end else begin
      tap_run <= next_tap_run;
      if (!next_tap_run) begin
        tap_column <= 2'd0;
        tap_row <= 2'd0;
        tap_channel <= 1'b0;
        tap_pass <= 2'd0;
      end else if (tap_run) begin
        tap_column <= (tap_column == 2'd2) ? 2'd0 : tap_column + 2'd1;
        if (tap_column == 2'd2) begin
          tap_row <= (tap_row == 2'd2) ? 2'd0 : tap_row + 2'd1;
          if (tap_row == 2'd2) begin
            tap_channel <= ~tap_channel;
            if (tap_channel)
              tap_pass <= tap_pass + 2'd1;
          end
        end
      end
    end
  end

  // PLANE SWAPS
  logic [3:0] swap_count;
  logic       swap_due;

  assign swap_due = running & ~swap_count[3] & (int'(ahead) == PLANE_SWAP + 9 * int'(swap_count));

  always_ff @(posedge unit_clk) begin
    if (reset | start)
      swap_count <= 4'd0;
    else if (swap_due)
      swap_count <= swap_count + 4'd1;
  end

  // REGISTERED CONTROLS
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      sample_set <= 1'b0;
      fm0_enable <= 1'b0;
      fm0_write <= 1'b0;
      fm0_address <= 2'd0;
      fm0_channel <= 3'd0;
      fm1_enable <= 1'b0;
      fm1_write <= 1'b0;
      fm1_address <= 2'd0;
      image_select <= 1'b0;
      image_spread <= 1'b0;
      plane_spread <= 1'b0;
      plane_fill <= '0;
      fill_channel <= '0;
      plane_swap <= 1'b0;
      forward_current <= 1'b0;
      forward_next <= 1'b0;
      row_load <= 1'b0;
      row_byte <= 2'd0;
      hidden_load <= 1'b0;
      hidden_shift <= 1'b0;
      weight_even <= 1'b0;
      weight_odd <= 1'b0;
      weight_dense2 <= 1'b0;
      dense2_load <= '0;
      bias_low <= 1'b0;
      bias_high <= 1'b0;
      bias_clear <= 1'b0;
      step_load <= 1'b0;
      step_first <= 1'b0;
      step_dense <= 1'b0;
      narrow <= 1'b0;
      read_pair <= '0;
      colsum_load <= '0;
      colsum_add <= 1'b0;
      shift_load <= 1'b0;
      post_enable <= 1'b0;
      post_colsum <= 1'b0;
      post_layer <= 2'd0;
      pool_pair <= '0;
      store_pair <= '0;
      transfer_word <= '0;
      score_pair <= '0;
      scores_valid <= 1'b0;
    end else begin
      sample_set <= running & at(ahead, 2);

      fm0_enable <= fm0_store & running | plane_read;
      fm0_write <= fm0_store & running;
      fm0_address <= fm0_store ? store_row : read_row;
      fm0_channel <= read_channel[2:0];
      for (int r = 0; r < 4; r++) begin
        plane_fill[r] <= fm0_enable & ~fm0_write & (fm0_address == 2'(r));
        fill_channel[3*r +: 3] <= fm0_channel;
      end
      fm1_enable <= running & (fm1_store | fm1_fetch);
      fm1_write <= fm1_store;
      fm1_address <= fm1_row;

      image_select <= running & between(ahead, CONV1_X - 3, CONV1_X + 68);
      image_spread <= running & between(ahead, CONV1_X - 2, CONV1_X + 69);
      plane_spread <= running & between(ahead, CONV2_X - 2, CONV2_X + 69);
      plane_swap <= swap_due;
      forward_current <= running & at(ahead, CONV2_X - 1);
      forward_next <= running & at(ahead, CONV2_X + 1);
      row_load <= running & between(ahead, DENSE1_X - 2, DENSE1_X + 13);
      row_byte <= 2'(ahead - 8'(DENSE1_X - 2));
      hidden_load <= running & at(ahead, DENSE2_X - 2);
      hidden_shift <= running & between(ahead, DENSE2_X - 1, DENSE2_X + 14);

      weight_even <= running & ((between(ahead, CONV1_X - 2, CONV1_X + 69) & (ahead[0] == CONV1_X[0]))
                              | (between(ahead, CONV2_X - 2, CONV2_X + 69) & (ahead[0] == CONV2_X[0])));
      weight_odd <= running & ((between(ahead, CONV1_X - 2, CONV1_X + 69) & (ahead[0] != CONV1_X[0]))
                             | (between(ahead, CONV2_X - 2, CONV2_X + 69) & (ahead[0] != CONV2_X[0])));
      weight_dense2 <= running & between(ahead, DENSE2_X - 2, DENSE2_X + 13);
      for (int k = 0; k < 5; k++)
        dense2_load[k] <= running & at(ahead, CONV2_X + 70 + k);
      bias_low <= running & (at(ahead, CONV1_X - 1) | at(ahead, CONV1_X + 61) | at(ahead, DENSE1_X + 3));
      bias_high <= running & (at(ahead, CONV1_X + 1) | at(ahead, CONV1_X + 63) | at(ahead, DENSE1_X + 5));
      bias_clear <= running & at(ahead, CONV2_X + 17);

      step_load <= running & (between(ahead, CONV1_X - 1, CONV1_X + 70)
                            | between(ahead, CONV2_X - 1, CONV2_X + 70)
                            | between(ahead, DENSE1_X - 1, DENSE1_X + 14)
                            | between(ahead, DENSE2_X - 1, DENSE2_X + 14));
      step_first <= running & (at(ahead, CONV1_X - 1) | at(ahead, CONV1_X + 17) | at(ahead, CONV1_X + 35)
                             | at(ahead, CONV1_X + 53) | at(ahead, CONV2_X - 1)
                             | at(ahead, DENSE1_X - 1) | at(ahead, DENSE2_X - 1));
      step_dense <= running & between(ahead, DENSE1_X - 1, DENSE1_X + 14);
      narrow <= running & between(ahead, DENSE2_X - 3, JET_CYCLES);
      read_pair <= {4{running}} & next_read_pair;

      for (int m = 0; m < 4; m++)
        colsum_load[m] <= running & at(ahead, CONV1_X + 65 + 2 * m);
      colsum_add <= running & between(ahead, DENSE1_X + 18, DENSE1_X + 21);
      shift_load <= running & at(ahead, CONV1_X + 3);
      post_enable <= running & next_post;
      post_colsum <= running & at(ahead, DENSE1_X + 22);
      if (int'(ahead) >= DENSE2_X)
        post_layer <= 2'd3;
      else if (int'(ahead) >= DENSE1_X)
        post_layer <= 2'd2;
      else if (int'(ahead) >= CONV2_X + 9)
        post_layer <= 2'd1;
      else
        post_layer <= 2'd0;
      pool_pair <= {4{running}} & next_pool_pair;
      store_pair <= {4{running}} & next_store_pair;
      for (int w = 0; w < 3; w++)
        transfer_word[w] <= running & at(ahead, CONV2_X + 80 + w);
      score_pair <= {3{running}} & next_score_pair;
      scores_valid <= running & at(ahead, DENSE2_X + 22);
    end
  end

endmodule
