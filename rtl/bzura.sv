// Jet-image CNN tagger for the Level-1 calorimeter trigger.
module bzura (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS

  logic reset;
  logic ring_reset;

  bzura_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  bzura_reset_sync u_ring_reset (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  // SCAN

  // The chains are stitched in the layout.
  logic [15:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 16'd0;

  // INPUT STAGE AND SCHEDULER

  logic        frame_locked;
  logic [1:0]  frame_slot;
  logic        slot_first;
  logic        slot_window;
  logic        event_close;
  logic [5:0]  slot_words;
  logic        word_present;
  logic        word_accept;
  logic        word_first;
  logic        word_relock;
  logic [1:0]  word_jet;
  logic [11:0] word_crossing;
  logic        word_bank;
  logic [11:0] word_em;
  logic [11:0] word_had;
  logic [11:0] word_eta;
  logic [11:0] word_phi;
  logic        store_write;
  logic        store_bank;
  logic [6:0]  store_address;
  logic [63:0] store_data;

  bzura_input u_input (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .frame_locked  (frame_locked),
    .frame_slot    (frame_slot),
    .slot_first    (slot_first),
    .slot_window   (slot_window),
    .event_close   (event_close),
    .slot_words    (slot_words),
    .word_present  (word_present),
    .word_accept   (word_accept),
    .word_first    (word_first),
    .word_relock   (word_relock),
    .word_jet      (word_jet),
    .word_crossing (word_crossing),
    .word_bank     (word_bank),
    .word_em       (word_em),
    .word_had      (word_had),
    .word_eta      (word_eta),
    .word_phi      (word_phi),
    .store_write   (store_write),
    .store_bank    (store_bank),
    .store_address (store_address),
    .store_data    (store_data)
  );

  logic        axis_start;
  logic        axis_done;
  logic        binning_start;
  logic [1:0]  binning_jet;
  logic        binning_bank;
  logic [5:0]  binning_count;
  logic        binning_done;
  logic        cnn_start;
  logic        flush;
  logic        send;
  logic [11:0] send_crossing;
  logic [1:0]  send_jet;

  bzura_scheduler u_scheduler (
    .clk           (clk),
    .reset         (reset),
    .word_accept   (word_accept),
    .word_first    (word_first),
    .word_relock   (word_relock),
    .word_jet      (word_jet),
    .word_crossing (word_crossing),
    .word_bank     (word_bank),
    .frame_locked  (frame_locked),
    .frame_slot    (frame_slot),
    .slot_first    (slot_first),
    .slot_window   (slot_window),
    .event_close   (event_close),
    .slot_words    (slot_words),
    .axis_start    (axis_start),
    .axis_done     (axis_done),
    .binning_start (binning_start),
    .binning_jet   (binning_jet),
    .binning_bank  (binning_bank),
    .binning_count (binning_count),
    .binning_done  (binning_done),
    .cnn_start     (cnn_start),
    .flush         (flush),
    .send          (send),
    .send_crossing (send_crossing),
    .send_jet      (send_jet)
  );

  // CONSTITUENT STORE

  logic        cr_read;
  logic        cr_bank;
  logic [6:0]  cr_address;
  logic [63:0] cr_data;

  bzura_const_store u_const_store (
    .clk           (clk),
    .scan_enable   (scan_en),
    .write         (store_write),
    .write_bank    (store_bank),
    .write_address (store_address),
    .write_data    (store_data),
    .read          (cr_read),
    .read_bank     (cr_bank),
    .read_address  (cr_address),
    .read_data     (cr_data)
  );

  // FRONT END

  logic [17:0]        sum_et;
  logic signed [29:0] sum_eta;
  logic signed [29:0] sum_phi;
  logic [39:0]        sum_eta2;
  logic [39:0]        sum_phi2;
  logic signed [40:0] sum_etaphi;

  bzura_moment u_moment (
    .clk          (clk),
    .reset        (reset),
    .scan_enable  (scan_en),
    .word_present (word_present),
    .word_valid   (word_accept),
    .word_first   (word_first),
    .word_em      (word_em),
    .word_had     (word_had),
    .word_eta     (word_eta),
    .word_phi     (word_phi),
    .sum_et       (sum_et),
    .sum_eta      (sum_eta),
    .sum_phi      (sum_phi),
    .sum_eta2     (sum_eta2),
    .sum_phi2     (sum_phi2),
    .sum_etaphi   (sum_etaphi)
  );

  logic signed [11:0] centre_eta;
  logic signed [11:0] centre_phi;
  logic signed [11:0] angle;

  bzura_axis u_axis (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_en),
    .start       (axis_start),
    .sum_et      (sum_et),
    .sum_eta     (sum_eta),
    .sum_phi     (sum_phi),
    .sum_eta2    (sum_eta2),
    .sum_phi2    (sum_phi2),
    .sum_etaphi  (sum_etaphi),
    .centre_eta  (centre_eta),
    .centre_phi  (centre_phi),
    .angle       (angle),
    .done        (axis_done)
  );

  logic [1023:0] image;

  bzura_binning u_binning (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_en),
    .flush       (flush),
    .start       (binning_start),
    .jet         (binning_jet),
    .bank        (binning_bank),
    .count       (binning_count),
    .centre_eta  (centre_eta),
    .centre_phi  (centre_phi),
    .angle       (angle),
    .cr_read     (cr_read),
    .cr_bank     (cr_bank),
    .cr_address  (cr_address),
    .cr_data     (cr_data),
    .image       (image),
    .done        (binning_done)
  );

  // RING AND CNN

  logic         config_reset;
  logic         entry_valid;
  logic [1:0]   entry_target;
  logic [6:0]   entry_address;
  logic [255:0] entry_data;
  logic         entry_pop;

  bzura_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .clk            (clk),
    .scan_enable    (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .config_reset   (config_reset),
    .entry_valid    (entry_valid),
    .entry_target   (entry_target),
    .entry_address  (entry_address),
    .entry_data     (entry_data),
    .entry_pop      (entry_pop)
  );

  logic [49:0] scores;
  logic        scores_valid;

  bzura_cnn u_cnn (
    .clk           (clk),
    .reset         (reset),
    .config_reset  (config_reset),
    .scan_enable   (scan_en),
    .flush         (flush),
    .start         (cnn_start),
    .image         (image),
    .entry_valid   (entry_valid),
    .entry_target  (entry_target),
    .entry_address (entry_address),
    .entry_data    (entry_data),
    .entry_pop     (entry_pop),
    .scores        (scores),
    .scores_valid  (scores_valid)
  );

  // OUTPUT STAGE

  bzura_output u_output (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_en),
    .flush         (flush),
    .scores_valid  (scores_valid),
    .scores        (scores),
    .send          (send),
    .send_crossing (send_crossing),
    .send_jet      (send_jet),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

endmodule
