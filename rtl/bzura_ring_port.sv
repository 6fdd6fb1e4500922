// Ring port registers and forwarding.
module bzura_ring_port (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_enable,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        word_valid,      // word forwarded at the last edge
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

  // FORWARDING
  // Words are forwarded from the pins, so ring_out trails ring_in by one
  // edge. The synchronized reset is then one edge older than for the parser,
  // so a word is forwarded only if ring_rst_n was high two edges before it,
  // and only the idle words on the pins at such edges count.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      idle_seen <= 1'b0;
    else if (!ring_in_valid)
      idle_seen <= 1'b1;
  end

  assign forward = !ring_reset && (idle_seen || !ring_in_valid);

  // INPUT REGISTERS
  // The frame parser sees only the words that the node forwards, so a node
  // takes no frame that it does not forward, and every node behind it sees the
  // same words.
  always_ff @(posedge port_clk) begin
    word_valid <= forward && ring_in_valid;
    word_data <= ring_in_data;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge port_clk) begin
    ring_out_valid <= forward && ring_in_valid;
    ring_out_data <= forward ? ring_in_data : 32'd0;
  end

endmodule
