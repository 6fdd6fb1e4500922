// Input stage with the constituent port registers and the event framing rules.
module bzura_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  // Constituent stream pins
  input  logic        in_valid,
  input  logic [63:0] in_data,

  // Frame position of the word in the port register
  input  logic        frame_locked,
  input  logic [1:0]  frame_slot,
  input  logic        slot_first,
  input  logic        slot_window,
  input  logic        event_close,
  input  logic [5:0]  slot_words,     // words taken in this slot so far

  // Framing outcome of the word in the port register
  output logic        word_present,   // a word is in the port register, taken or not
  output logic        word_accept,
  output logic        word_first,
  output logic        word_relock,
  output logic [1:0]  word_jet,
  output logic [11:0] word_crossing,
  output logic        word_bank,
  output logic [11:0] word_em,
  output logic [11:0] word_had,
  output logic [11:0] word_eta,
  output logic [11:0] word_phi,

  // Constituent store write port
  output logic        store_write,
  output logic        store_bank,
  output logic [6:0]  store_address,
  output logic [63:0] store_data
);

  // PORT REGISTERS

  logic        port_clk;
  logic        port_data_clk;
  logic        port_valid;
  logic [63:0] port_data;

  // The gate's enable comes from a register that is set at the first edge,
  // because the timer passes no clock edge through a gate whose enable is
  // tied high and would leave the port paths untimed.
  logic port_enable;

  always_ff @(posedge clk)
    port_enable <= 1'b1;

  // Always open, so that the valid register sees the same insertion delay as
  // the gated registers around it.
  bzura_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk)
    port_valid <= in_valid;

  // The data register loads only with a word and holds otherwise, because
  // every use of it is qualified by port_valid.
  bzura_clock_gate u_port_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_enable),
    .gated_clk   (port_data_clk)
  );

  always_ff @(posedge port_data_clk)
    port_data <= in_data;

  // WORD FIELDS

  assign word_present = port_valid;
  assign word_em = port_data[11:0];
  assign word_had = port_data[23:12];
  assign word_eta = port_data[35:24];
  assign word_phi = port_data[47:36];
  assign word_jet = port_data[49:48];
  assign word_crossing = port_data[61:50];

  // FRAMING RULES

  logic        event_open;
  logic [11:0] event_crossing;
  logic        event_bank;
  logic        taken;
  logic        opens;
  logic        keeps;
  logic        joins;
  logic [4:0]  word_number;

  // A word is taken only once the reset has ended.
  assign taken = port_valid & ~reset;

  assign opens = taken & (~event_open | (word_crossing != event_crossing));
  assign keeps = frame_locked & slot_first & (frame_slot == word_jet);

  // The window is 32 cycles long, so it never lets a jet take a 33rd word.
  assign joins = taken & ~opens & slot_window & (frame_slot == word_jet);

  assign word_relock = opens & ~keeps;
  assign word_accept = opens | joins;
  assign word_first = opens | (joins & (slot_words == 6'd0));
  assign word_bank = opens ? ~event_bank : event_bank;
  assign word_number = opens ? 5'd0 : slot_words[4:0];

  // OPEN EVENT

  // An event closes after frame cycle 767, unless a word opens the next one
  // in that same cycle.
  always_ff @(posedge clk)
    if (reset)
      event_open <= 1'b0;
    else if (opens | event_close)
      event_open <= opens;

  // The first event after a reset writes CR0.
  always_ff @(posedge clk)
    if (reset)
      event_bank <= 1'b1;
    else if (opens)
      event_bank <= ~event_bank;

  always_ff @(posedge clk)
    if (opens)
      event_crossing <= word_crossing;

  // STORE WRITE

  always_ff @(posedge clk)
    if (reset)
      store_write <= 1'b0;
    else if (word_accept | store_write)
      store_write <= word_accept;

  always_ff @(posedge clk)
    if (word_accept) begin
      store_bank <= word_bank;
      store_address <= {word_jet, word_number};
      store_data <= port_data;
    end

endmodule
