// Reset handshake between the ring and core sides of the crossing FIFO.
module bzura_ring_handshake (
  input  logic clk,
  input  logic ring_clk,
  input  logic ring_reset,
  output logic config_reset,           // the core side's reset, from the ring reset
  output logic core_ready,             // core side may read the FIFO
  output logic ring_ready,             // ring side may write the FIFO
  output logic ring_clear              // clear the write pointer
);

  logic ring_hold;
  logic hold_answer;
  logic [1:0] core_settle;

  // RING SIDE
  // A ring reset sets the hold level, which resets the core side of the
  // configuration path (the FIFO's read side, the active set and the SRAM
  // write port) once clk has clocked it in. The hold ends only when the core
  // side's reset is seen back after the ring reset, and frames are taken only
  // once that reset is seen to end. The core side leaves its reset only at a
  // core edge, which the reset acts on, so it has taken the reset before the
  // first frame however late clk starts.
  bzura_sync u_answer_sync (
    .clk (ring_clk),
    .d   (config_reset),
    .q   (hold_answer)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_hold <= 1'b1;
    else if (hold_answer)
      ring_hold <= 1'b0;
  end

  // Frames are taken from the first ring edge that sees the answer low, so
  // that the first frame that can follow a ring reset of two cycles is queued.
  // The write pointer is cleared only while the core side is in reset, so a
  // cleared pointer never reaches a running read side.
  assign ring_ready = !ring_hold && !hold_answer;
  assign ring_clear = ring_hold && hold_answer;

  // CORE SIDE
  bzura_sync u_hold_sync (
    .clk (clk),
    .d   (ring_hold),
    .q   (config_reset)
  );

  // The read side starts two core edges after the reset, once the write
  // pointer's synchronizer holds the cleared pointer.
  always_ff @(posedge clk) begin
    if (config_reset)
      core_settle <= 2'b00;
    else
      core_settle <= {core_settle[0], 1'b1};
  end

  assign core_ready = core_settle[1];

endmodule
