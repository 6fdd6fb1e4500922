// Output stage that holds the scores and drives the score stream.
module bzura_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        flush,

  // Scores from the CNN
  input  logic        scores_valid,
  input  logic [49:0] scores,

  // Send strobe from the scheduler
  input  logic        send,
  input  logic [11:0] send_crossing,
  input  logic [1:0]  send_jet,

  // Score stream pins
  output logic        out_valid,
  output logic [63:0] out_data
);

  // HELD SCORES

  logic [49:0] held_scores;

  always_ff @(posedge clk)
    if (scores_valid)
      held_scores <= scores;

  // PORT REGISTERS

  logic port_clk;

  // Open for a send and in the cycle after, which returns the word to zero,
  // so out_data is zero whenever out_valid is low. The gate is of the same
  // cell as the register gates around it, so the port registers see the
  // same insertion delay.
  bzura_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (reset | send | out_valid),
    .test_enable (scan_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk)
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
    end
    else begin
      out_valid <= send;
      out_data <= send ? {send_crossing, send_jet, held_scores} : 64'd0;
    end

  // SCORES READY AT THE SEND

  logic scores_ready;

  always_ff @(posedge clk)
    if (reset | flush | send)
      scores_ready <= 1'b0;
    else if (scores_valid)
      scores_ready <= 1'b1;

  always_ff @(posedge clk)
    if (send & ~reset)
      assert (scores_ready) else $error("score word sent before its scores");

endmodule
