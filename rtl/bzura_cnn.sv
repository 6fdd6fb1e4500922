// CNN engine: conv1, pool, conv2, dense1 and dense2 of one jet on 128 lanes.
module bzura_cnn #(
  parameter int LANES = 128                   // the schedule is written for 8 rows by 16 columns
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          config_reset,         // the ring reset in the core domain
  input  logic          scan_enable,
  input  logic          flush,
  input  logic          start,
  input  logic [1023:0] image,
  input  logic          entry_valid,
  input  logic [1:0]    entry_target,
  input  logic [6:0]    entry_address,
  input  logic [255:0]  entry_data,
  output logic          entry_pop,
  output logic [49:0]   scores,
  output logic          scores_valid
);

  logic         write_window;
  logic         sample_set;
  logic         cw_read;
  logic [5:0]   cw_word;
  logic         dw_read;
  logic [3:0]   dw_step;
  logic         fm0_enable;
  logic         fm0_write;
  logic [1:0]   fm0_address;
  logic         fm1_enable;
  logic         fm1_write;
  logic [1:0]   fm1_address;
  logic         image_select;
  logic         image_spread;
  logic         plane_spread;
  logic [1:0]   tap_pass;
  logic         tap_channel;
  logic [1:0]   tap_row;
  logic [1:0]   tap_column;
  logic [3:0]   plane_fill;
  logic [11:0]  fill_channel;
  logic         plane_swap;
  logic         forward_current;
  logic         forward_next;
  logic         row_load;
  logic [1:0]   row_byte;
  logic         hidden_load;
  logic         hidden_shift;
  logic         weight_even;
  logic         weight_odd;
  logic         weight_dense2;
  logic [4:0]   dense2_load;
  logic         bias_low;
  logic         bias_high;
  logic         bias_clear;
  logic         step_load;
  logic         step_first;
  logic         step_dense;
  logic         narrow;
  logic [3:0]   read_pair;
  logic [3:0]   colsum_load;
  logic         colsum_add;
  logic         shift_load;
  logic         post_setup;
  logic         post_enable;
  logic         post_colsum;
  logic [1:0]   post_layer;
  logic [3:0]   pool_pair;
  logic [3:0]   store_pair;
  logic [2:0]   transfer_word;
  logic [2:0]   score_pair;

  logic [63:0]  cw_data;
  logic [511:0] dw_data;
  logic [255:0] fm0_data;
  logic [255:0] fm1_data;
  logic [255:0] fm_write_data;
  logic [127:0] column_activation;
  logic [63:0]  row_activation;
  logic [31:0]  row_weights;
  logic [127:0] bias;
  logic         bias_loaded;
  logic [319:0] bus_even;
  logic [319:0] bus_odd;
  logic [127:0] hidden;

  // SEQUENCER
  logic busy;

  bzura_cnn_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .start           (start),
    .flush           (flush),
    .busy            (busy),
    .write_window    (write_window),
    .sample_set      (sample_set),
    .cw_read         (cw_read),
    .cw_word         (cw_word),
    .dw_read         (dw_read),
    .dw_step         (dw_step),
    .fm0_enable      (fm0_enable),
    .fm0_write       (fm0_write),
    .fm0_address     (fm0_address),
    .fm1_enable      (fm1_enable),
    .fm1_write       (fm1_write),
    .fm1_address     (fm1_address),
    .image_select    (image_select),
    .image_spread    (image_spread),
    .plane_spread    (plane_spread),
    .tap_pass        (tap_pass),
    .tap_channel     (tap_channel),
    .tap_row         (tap_row),
    .tap_column      (tap_column),
    .plane_fill      (plane_fill),
    .fill_channel    (fill_channel),
    .plane_swap      (plane_swap),
    .forward_current (forward_current),
    .forward_next    (forward_next),
    .row_load        (row_load),
    .row_byte        (row_byte),
    .hidden_load     (hidden_load),
    .hidden_shift    (hidden_shift),
    .weight_even     (weight_even),
    .weight_odd      (weight_odd),
    .weight_dense2   (weight_dense2),
    .dense2_load     (dense2_load),
    .bias_low        (bias_low),
    .bias_high       (bias_high),
    .bias_clear      (bias_clear),
    .step_load       (step_load),
    .step_first      (step_first),
    .step_dense      (step_dense),
    .narrow          (narrow),
    .read_pair       (read_pair),
    .colsum_load     (colsum_load),
    .colsum_add      (colsum_add),
    .shift_load      (shift_load),
    .post_setup      (post_setup),
    .post_enable     (post_enable),
    .post_colsum     (post_colsum),
    .post_layer      (post_layer),
    .pool_pair       (pool_pair),
    .store_pair      (store_pair),
    .transfer_word   (transfer_word),
    .score_pair      (score_pair),
    .scores_valid    (scores_valid)
  );

  // UNIT CLOCK
  // The datapath clock runs while a jet runs. After a flush it runs five
  // cycles longer, because the pair pipeline of the array takes that long
  // to empty. A jet that ends normally has emptied it by cycle 215.
  logic       unit_clk;
  logic [4:0] drain;

  bzura_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset | start | busy | (drain != '0)),
    .test_enable (scan_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset)
      drain <= '0;
    else
      drain <= {drain[3:0], busy & flush};
  end

  // WEIGHTS
  bzura_cnn_weight_store u_weights (
    .clk           (clk),
    .reset         (reset),
    .config_reset  (config_reset),
    .scan_enable   (scan_enable),
    .write_window  (write_window),
    .sample_set    (sample_set),
    .cw_read       (cw_read),
    .cw_word       (cw_word),
    .dw_read       (dw_read),
    .dw_step       (dw_step),
    .entry_valid   (entry_valid),
    .entry_target  (entry_target),
    .entry_address (entry_address),
    .entry_data    (entry_data),
    .entry_pop     (entry_pop),
    .cw_data       (cw_data),
    .dw_data       (dw_data)
  );

  bzura_cnn_weight_feed u_weight_feed (
    .clk           (unit_clk),
    .reset         (reset),
    .cw_data       (cw_data),
    .weight_even   (weight_even),
    .weight_odd    (weight_odd),
    .weight_dense2 (weight_dense2),
    .dense2_load   (dense2_load),
    .bias_low      (bias_low),
    .bias_high     (bias_high),
    .bias_clear    (bias_clear),
    .row_weights   (row_weights),
    .bias          (bias),
    .bias_loaded   (bias_loaded)
  );

  // FEATURE MAPS
  bzura_sram_64x256 u_fm0 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (fm0_enable),
    .write       (fm0_write),
    .address     ({4'd0, fm0_address}),
    .write_data  (fm_write_data),
    .read_data   (fm0_data)
  );

  bzura_sram_64x256 u_fm1 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (fm1_enable),
    .write       (fm1_write),
    .address     ({4'd0, fm1_address}),
    .write_data  (fm_write_data),
    .read_data   (fm1_data)
  );

  // ACTIVATIONS
  bzura_cnn_activation u_activation (
    .clk               (unit_clk),
    .image             (image),
    .image_select      (image_select),
    .image_spread      (image_spread),
    .plane_spread      (plane_spread),
    .tap_pass          (tap_pass),
    .tap_channel       (tap_channel),
    .tap_row           (tap_row),
    .tap_column        (tap_column),
    .fm0_data          (fm0_data),
    .plane_fill        (plane_fill),
    .fill_channel      (fill_channel),
    .plane_swap        (plane_swap),
    .forward_current   (forward_current),
    .forward_next      (forward_next),
    .forward_data      (fm_write_data[63:0]),
    .hidden            (hidden),
    .hidden_load       (hidden_load),
    .hidden_shift      (hidden_shift),
    .fm1_data          (fm1_data),
    .row_load          (row_load),
    .row_byte          (row_byte),
    .column_activation (column_activation),
    .row_activation    (row_activation)
  );

  // LANES
  bzura_cnn_array #(
    .LANES (LANES)
  ) u_array (
    .clk               (unit_clk),
    .reset             (reset),
    .step_load         (step_load),
    .step_first        (step_first),
    .step_dense        (step_dense),
    .narrow            (narrow),
    .read_pair         (read_pair),
    .column_activation (column_activation),
    .row_activation    (row_activation),
    .row_weights       (row_weights),
    .dense_weights     (dw_data),
    .bias              (bias),
    .bias_loaded       (bias_loaded),
    .bus_even          (bus_even),
    .bus_odd           (bus_odd)
  );

  // POST-PROCESSING
  bzura_cnn_spine u_spine (
    .clk           (unit_clk),
    .reset         (reset),
    .bus_even      (bus_even),
    .bus_odd       (bus_odd),
    .bus_capture   (|read_pair),
    .cw_data       (cw_data),
    .colsum_load   (colsum_load),
    .colsum_add    (colsum_add),
    .shift_load    (shift_load),
    .post_setup    (post_setup),
    .post_enable   (post_enable),
    .post_colsum   (post_colsum),
    .post_layer    (post_layer),
    .pool_pair     (pool_pair),
    .store_pair    (store_pair),
    .transfer_word (transfer_word),
    .score_pair    (score_pair),
    .fm_write_data (fm_write_data),
    .hidden        (hidden),
    .scores        (scores)
  );

endmodule
