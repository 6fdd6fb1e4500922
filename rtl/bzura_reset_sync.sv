// Reset synchronizer giving an active-high synchronous reset.
module bzura_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic released;

  bzura_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (released)
  );

  assign reset = ~released;

endmodule
