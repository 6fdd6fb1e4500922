// Reset handshake between the ring and core sides of the crossing FIFO.
module bzura_ring_handshake (
  input  logic clk,
  input  logic reset,
  input  logic ring_clk,
  input  logic ring_reset,
  output logic core_ready,             // core side may read the FIFO
  output logic ring_ready,             // ring side may write the FIFO
  output logic ring_clear              // clear the write pointer
);

  logic core_request;
  logic core_released;
  logic request_ring;
  logic ring_hold;
  logic ring_acknowledge;
  logic hold_core;
  logic acknowledge_core;

  // RING SIDE
  // A ring reset is held until the core answers it with a request, so a ring
  // reset shorter than a core cycle is still seen.
  bzura_sync u_request_sync (
    .clk (ring_clk),
    .d   (core_request),
    .q   (request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_hold <= 1'b1;
      ring_acknowledge <= 1'b0;
      ring_ready <= 1'b0;
    end else if (request_ring) begin
      ring_hold <= 1'b0;
      ring_acknowledge <= 1'b1;
      ring_ready <= 1'b0;
    end else if (ring_acknowledge) begin
      ring_acknowledge <= 1'b0;
      ring_ready <= 1'b1;
    end
  end

  // The core reads nothing while it requests, so the write pointer is cleared
  // only then and never under a running read side.
  assign ring_clear = request_ring;

  // CORE SIDE
  bzura_sync u_hold_sync (
    .clk (clk),
    .d   (ring_hold),
    .q   (hold_core)
  );

  bzura_sync u_acknowledge_sync (
    .clk (clk),
    .d   (ring_acknowledge),
    .q   (acknowledge_core)
  );

  always_ff @(posedge clk) begin
    if (reset || hold_core) begin
      core_request <= 1'b1;
      core_released <= 1'b0;
    end else if (core_request && acknowledge_core) begin
      core_request <= 1'b0;
    end else if (!core_request && !core_released && !acknowledge_core) begin
      core_released <= 1'b1;
    end
  end

  assign core_ready = core_released && !reset;

endmodule
