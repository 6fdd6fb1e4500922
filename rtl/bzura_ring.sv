// Configuration ring interface and its crossing into the core.
module bzura_ring (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  output logic         config_reset,   // the ring reset in the core domain
  output logic         entry_valid,
  output logic [1:0]   entry_target,
  output logic [6:0]   entry_address,
  output logic [255:0] entry_data,
  input  logic         entry_pop
);

  logic         word_valid;
  logic [31:0]  word_data;
  logic         frame_done;
  logic [1:0]   frame_target;
  logic [6:0]   frame_address;
  logic [255:0] frame_data;
  logic         core_ready;
  logic         ring_ready;
  logic         ring_clear;

  // PORTS AND FORWARDING
  bzura_ring_port u_port (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .scan_enable    (scan_enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // FRAMES
  bzura_ring_parser u_parser (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .frame_done    (frame_done),
    .frame_target  (frame_target),
    .frame_address (frame_address),
    .frame_data    (frame_data)
  );

  // RESET HANDSHAKE
  bzura_ring_handshake u_handshake (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .ring_reset   (ring_reset),
    .config_reset (config_reset),
    .core_ready   (core_ready),
    .ring_ready   (ring_ready),
    .ring_clear   (ring_clear)
  );

  // CROSSING
  bzura_ring_fifo u_fifo (
    .ring_clk      (ring_clk),
    .ring_ready    (ring_ready),
    .ring_clear    (ring_clear),
    .frame_done    (frame_done),
    .frame_target  (frame_target),
    .frame_address (frame_address),
    .frame_data    (frame_data),
    .clk           (clk),
    .core_ready    (core_ready),
    .entry_valid   (entry_valid),
    .entry_target  (entry_target),
    .entry_address (entry_address),
    .entry_data    (entry_data),
    .entry_pop     (entry_pop)
  );

endmodule
