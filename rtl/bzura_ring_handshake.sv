// Reset handshake between the ring and core sides of the crossing FIFO.
module bzura_ring_handshake (
  input  logic clk,
  input  logic ring_clk,
  input  logic ring_reset,
  output logic config_reset,           // the ring reset in the core domain
  output logic core_ready,             // core side may read the FIFO
  output logic ring_ready,             // ring side may write the FIFO
  output logic ring_clear              // clear the write pointer
);

  logic core_request;
  logic core_released;
  logic request_ring;
  logic ring_acknowledge;
  logic acknowledge_core;

  // RING RESET IN THE CORE
  // The core side of the configuration path (the FIFO's read side, the active
  // set and the SRAM write port) is reset by the ring reset alone. The ring
  // reset reaches the core two core edges after the ring domain takes it, so
  // the core side is held from before the first ring edge that resets the ring
  // side until after the last. Until ring_clk has clocked the ring reset in
  // after power-up, both sides hold unknown state, which that reset clears.
  bzura_reset_sync u_config_reset (
    .clk     (clk),
    .reset_n (~ring_reset),
    .reset   (config_reset)
  );

  // RING SIDE
  bzura_sync u_request_sync (
    .clk (ring_clk),
    .d   (core_request),
    .q   (request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_acknowledge <= 1'b0;
      ring_ready <= 1'b0;
    end else if (request_ring) begin
      ring_acknowledge <= 1'b1;
      ring_ready <= 1'b0;
    end else if (ring_acknowledge) begin
      ring_acknowledge <= 1'b0;
      ring_ready <= 1'b1;
    end
  end

  // The core reads nothing while it requests, so the write pointer is cleared
  // only then or in the ring reset, and never under a running read side.
  assign ring_clear = ring_reset | request_ring;

  // CORE SIDE
  // After each ring reset the core requests until the ring side acknowledges,
  // and reads only once the acknowledge has dropped again.
  bzura_sync u_acknowledge_sync (
    .clk (clk),
    .d   (ring_acknowledge),
    .q   (acknowledge_core)
  );

  always_ff @(posedge clk) begin
    if (config_reset) begin
      core_request <= 1'b1;
      core_released <= 1'b0;
    end else if (core_request && acknowledge_core) begin
      core_request <= 1'b0;
    end else if (!core_request && !core_released && !acknowledge_core) begin
      core_released <= 1'b1;
    end
  end

  assign core_ready = core_released;

endmodule
