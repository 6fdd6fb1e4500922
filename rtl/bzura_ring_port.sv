// Ring port registers and forwarding.
module bzura_ring_port (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_enable,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        word_valid,      // word sampled at the last edge
  output logic [31:0] word_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data
);

  logic port_clk;
  logic idle_seen;
  logic forward;

  // The gate's enable comes from a register that is set at the first edge,
  // because the timer passes no clock edge through a gate whose enable is
  // tied high and would leave the port paths untimed.
  logic port_enable;

  always_ff @(posedge ring_clk)
    port_enable <= 1'b1;

  // PORT CLOCK
  // The gate is always open, so that the port registers see the same
  // insertion delay as the gated registers next to them.
  bzura_clock_gate u_port_gate (
    .clk         (ring_clk),
    .enable      (port_enable),
    .test_enable (scan_enable),
    .gated_clk   (port_clk)
  );

  // INPUT REGISTERS
  always_ff @(posedge port_clk) begin
    word_valid <= ring_in_valid;
    word_data <= ring_in_data;
  end

  // FORWARDING
  // Words are forwarded from the pins, so ring_out trails ring_in by one
  // edge. The synchronized reset is then one edge older than for the parser,
  // so a word is forwarded only if ring_rst_n was high two edges before it.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      idle_seen <= 1'b0;
    else if (!ring_in_valid)
      idle_seen <= 1'b1;
  end

  assign forward = !ring_reset && (idle_seen || !ring_in_valid);

  // OUTPUT REGISTERS
  always_ff @(posedge port_clk) begin
    ring_out_valid <= forward && ring_in_valid;
    ring_out_data <= forward ? ring_in_data : 32'd0;
  end

endmodule
