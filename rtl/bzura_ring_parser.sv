// Ring frame parser and word assembler.
module bzura_ring_parser (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         word_valid,
  input  logic [31:0]  word_data,
  output logic         frame_done,     // frame complete, its idle word seen
  output logic [1:0]   frame_target,
  output logic [6:0]   frame_address,
  output logic [255:0] frame_data
);

  localparam logic [1:0] TARGET_CW = 2'd0;
  localparam logic [1:0] TARGET_COMMIT = 2'd3;

  typedef enum logic [1:0] {
    PHASE_WAIT,                        // discarding until an idle word
    PHASE_READY,
    PHASE_DATA,
    PHASE_TAIL                         // every data word in, idle expected
  } phase_t;

  phase_t     phase;
  phase_t     next_phase;
  logic [2:0] word_index;
  logic [2:0] last_index;
  logic       address_good;
  logic       header_good;
  logic       commit_good;
  logic       take_header;
  logic       take_data;
  logic       parser_enable;
  logic [255:0] assembled;

  // HEADER CHECKS
  always_comb begin
    case (word_data[23:22])
      TARGET_CW:     address_good = 1'b1;
      TARGET_COMMIT: address_good = word_data[7:1] == 7'd0;
      default:       address_good = !word_data[7];
    endcase
  end

  assign header_good = word_data[31:24] == 8'hA5
                    && word_data[21:8] == 14'd0
                    && !(^word_data)
                    && address_good;

  // DATA WORD CHECKS
  assign commit_good = frame_target != TARGET_COMMIT || word_data[31:1] == 31'd0;

  always_comb begin
    case (frame_target)
      TARGET_CW:     last_index = 3'd1;
      TARGET_COMMIT: last_index = 3'd0;
      default:       last_index = 3'd7;
    endcase
  end

  // PHASE
  always_comb begin
    next_phase = phase;
    case (phase)
      PHASE_WAIT: begin
        if (!word_valid)
          next_phase = PHASE_READY;
      end
      PHASE_READY: begin
        if (word_valid)
          next_phase = header_good ? PHASE_DATA : PHASE_WAIT;
      end
      PHASE_DATA: begin
        if (!word_valid)
          next_phase = PHASE_READY;
        else if (!commit_good)
          next_phase = PHASE_WAIT;
        else if (word_index == last_index)
          next_phase = PHASE_TAIL;
      end
      default: begin
        next_phase = word_valid ? PHASE_WAIT : PHASE_READY;
      end
    endcase
  end

  assign parser_enable = word_valid || phase != PHASE_READY;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      phase <= PHASE_WAIT;
    else if (parser_enable)
      phase <= next_phase;
  end

  assign take_header = !ring_reset && phase == PHASE_READY && word_valid && header_good;
  assign take_data = !ring_reset && phase == PHASE_DATA && word_valid && commit_good;
  assign frame_done = !ring_reset && phase == PHASE_TAIL && !word_valid;

  // HEADER FIELDS
  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      frame_target <= word_data[23:22];
      frame_address <= word_data[7:1];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_header)
      word_index <= 3'd0;
    else if (take_data)
      word_index <= word_index + 3'd1;
  end

  // DATA WORDS
  for (genvar k = 0; k < 8; k++) begin : g_bank
    always_ff @(posedge ring_clk) begin
      if (take_data && word_index == 3'(k))
        assembled[32*k +: 32] <= word_data;
    end
  end

  // Words that the target does not carry are masked to zero, because their
  // banks still hold an earlier frame.
  always_comb begin
    case (frame_target)
      TARGET_CW:     frame_data = {192'd0, assembled[63:0]};
      TARGET_COMMIT: frame_data = {255'd0, assembled[0]};
      default:       frame_data = assembled;
    endcase
  end

endmodule
