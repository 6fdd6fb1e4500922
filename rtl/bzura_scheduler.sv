// Frame counter, slot contexts and the fixed-cycle schedule of every jet.
module bzura_scheduler (
  input  logic        clk,
  input  logic        reset,

  // Framing outcome from the input stage
  input  logic        word_accept,
  input  logic        word_first,
  input  logic        word_relock,
  input  logic [1:0]  word_jet,
  input  logic [11:0] word_crossing,
  input  logic        word_bank,

  // Frame position of the word in the port register
  output logic        frame_locked,
  output logic [1:0]  frame_slot,
  output logic        slot_first,
  output logic        slot_window,
  output logic        event_close,
  output logic [5:0]  slot_words,

  // Unit strobes
  output logic        axis_start,
  input  logic        axis_done,
  output logic        binning_start,
  output logic [1:0]  binning_jet,
  output logic        binning_bank,
  output logic [5:0]  binning_count,
  input  logic        binning_done,
  output logic        cnn_start,
  output logic        flush,
  output logic        send,
  output logic [11:0] send_crossing,
  output logic [1:0]  send_jet
);

  // SCHEDULE

  localparam int SLOT_CYCLES = 216;
  localparam int WINDOW_CYCLES = 32;

  // The open event closes at frame cycle 768, between the last window and
  // the next frame, so a frame locked up to 88 cycles off is re-locked by
  // the next event whatever its crossing number.
  localparam int EVENT_CLOSE = 768;
  localparam int CLOSE_SLOT = (EVENT_CLOSE - 1) / SLOT_CYCLES;
  localparam int CLOSE_CYCLE = (EVENT_CLOSE - 1) % SLOT_CYCLES;

  // Edges after the slot start s at which each unit samples its strobe, and
  // at which out_valid is sampled high downstream of the pins.
  localparam int AXIS_START = 38;
  localparam int BINNING_START = 62;
  localparam int CNN_START = 170;
  localparam int SCORE_OUT = 390;

  // The port register makes the frame position of pin edge s visible in the
  // cycle after it, and every strobe leaves a register. The score word passes
  // the output register on top.
  localparam int PORT_STAGES = 1;
  localparam int STROBE_STAGES = 1;
  localparam int OUTPUT_STAGES = 1;

  localparam int AXIS_DECODE = AXIS_START - PORT_STAGES - STROBE_STAGES;
  localparam int BINNING_DECODE = BINNING_START - PORT_STAGES - STROBE_STAGES;
  localparam int CNN_DECODE = CNN_START - PORT_STAGES - STROBE_STAGES;
  localparam int SEND_DECODE = SCORE_OUT - PORT_STAGES - STROBE_STAGES - OUTPUT_STAGES;
  localparam int SEND_LAG = SEND_DECODE / SLOT_CYCLES;
  localparam int SEND_CYCLE = SEND_DECODE % SLOT_CYCLES;

  // FRAME COUNTER

  logic [7:0] slot_cycle;

  assign slot_first = slot_cycle == 8'd0;
  assign slot_window = frame_locked & (slot_cycle < 8'(WINDOW_CYCLES));
  assign event_close = frame_locked & (frame_slot == 2'(CLOSE_SLOT)) & (slot_cycle == 8'(CLOSE_CYCLE));

  // The word that re-locks the frame sits in the first cycle of its slot, so
  // the counter continues from the second.
  always_ff @(posedge clk)
    if (reset) begin
      frame_locked <= 1'b0;
      frame_slot <= 2'd0;
      slot_cycle <= 8'd0;
    end
    else if (word_relock) begin
      frame_locked <= 1'b1;
      frame_slot <= word_jet;
      slot_cycle <= 8'd1;
    end
    else if (frame_locked) begin
      if (slot_cycle == 8'(SLOT_CYCLES - 1)) begin
        frame_slot <= frame_slot + 2'd1;
        slot_cycle <= 8'd0;
      end
      else begin
        slot_cycle <= slot_cycle + 8'd1;
      end
    end

  // SLOT CONTEXTS

  logic [3:0]       jet_valid;
  logic [3:0]       jet_bank;
  logic [3:0][11:0] jet_crossing;
  logic             slot_clear;

  // A context is reused only once its jet has sent its score word, 390 of
  // 864 cycles later.
  assign slot_clear = frame_locked & slot_first;

  always_ff @(posedge clk)
    if (reset)
      jet_valid <= 4'd0;
    else if (word_relock)
      jet_valid <= 4'd1 << word_jet;
    else if (slot_clear)
      jet_valid[frame_slot] <= word_accept;
    else if (word_accept)
      jet_valid[word_jet] <= 1'b1;

  always_ff @(posedge clk)
    if (word_first) begin
      jet_crossing[word_jet] <= word_crossing;
      jet_bank[word_jet] <= word_bank;
    end

  // One counter serves every slot, because a word count is needed only up
  // to the binning start of its own slot. It is cleared at the end of a slot,
  // which keeps a select off the framing path.
  always_ff @(posedge clk)
    if (reset)
      slot_words <= 6'd0;
    else if (word_relock)
      slot_words <= 6'd1;
    else if (frame_locked & (slot_cycle == 8'(SLOT_CYCLES - 1)))
      slot_words <= 6'd0;
    else if (word_accept)
      slot_words <= slot_words + 6'd1;

  // STROBE DECODE

  logic       live;
  logic [1:0] send_slot;
  logic       axis_due;
  logic       binning_due;
  logic       cnn_due;
  logic       send_due;

  // A re-lock in this cycle abandons every jet, so it blocks every decode.
  assign live = frame_locked & ~word_relock;
  assign send_slot = frame_slot - 2'(SEND_LAG);

  assign axis_due = live & jet_valid[frame_slot] & (slot_cycle == 8'(AXIS_DECODE));
  assign binning_due = live & jet_valid[frame_slot] & (slot_cycle == 8'(BINNING_DECODE));
  assign cnn_due = live & jet_valid[frame_slot] & (slot_cycle == 8'(CNN_DECODE));
  assign send_due = live & jet_valid[send_slot] & (slot_cycle == 8'(SEND_CYCLE));

  always_ff @(posedge clk)
    if (reset) begin
      axis_start <= 1'b0;
      binning_start <= 1'b0;
      cnn_start <= 1'b0;
      send <= 1'b0;
      flush <= 1'b0;
    end
    else begin
      axis_start <= axis_due;
      binning_start <= binning_due;
      cnn_start <= cnn_due;
      send <= send_due;
      flush <= word_relock;
    end

  always_ff @(posedge clk)
    if (binning_due) begin
      binning_jet <= frame_slot;
      binning_bank <= jet_bank[frame_slot];
      binning_count <= slot_words;
    end

  always_ff @(posedge clk)
    if (send_due) begin
      send_jet <= send_slot;
      send_crossing <= jet_crossing[send_slot];
    end

  // AXIS READY AT BINNING

  logic axis_ready;

  always_ff @(posedge clk)
    if (reset | flush | axis_start)
      axis_ready <= 1'b0;
    else if (axis_done)
      axis_ready <= 1'b1;

  always_ff @(posedge clk)
    if (binning_start & ~reset)
      assert (axis_ready | axis_done) else $error("centre and angle not ready at the binning start");

  // IMAGE COMPLETE AT CONV1

  logic image_ready;

  always_ff @(posedge clk)
    if (reset | flush | binning_start)
      image_ready <= 1'b0;
    else if (binning_done)
      image_ready <= 1'b1;

  always_ff @(posedge clk)
    if (cnn_start & ~reset)
      assert (image_ready) else $error("image not complete at the CNN start");

  // FIXED SCORE OFFSET

  logic [31:0]      cycle_count;
  logic [3:0][31:0] slot_start_count;

  always_ff @(posedge clk)
    if (reset)
      cycle_count <= 32'd0;
    else
      cycle_count <= cycle_count + 32'd1;

  always_ff @(posedge clk)
    if (word_first)
      slot_start_count[word_jet] <= cycle_count - (word_relock ? 32'd0 : 32'(slot_cycle));

  always_ff @(posedge clk)
    if (send & ~reset)
      assert (cycle_count - slot_start_count[send_jet] == 32'(SCORE_OUT - PORT_STAGES - OUTPUT_STAGES))
        else $error("score word off its fixed offset");

endmodule
