// Radix-4 restoring divider of an unsigned magnitude by the jet's ET sum.
module bzura_divide #(
  parameter int DIVIDEND_WIDTH = 41,
  parameter int QUOTIENT_WIDTH = 24
) (
  input  logic                      clk,
  input  logic                      load,
  input  logic                      step,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [17:0]               divisor,
  input  logic [19:0]               divisor_3,      // three times the divisor
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int HIGH_WIDTH = DIVIDEND_WIDTH - QUOTIENT_WIDTH;

  // The quotient is known to fit, so the bits above it are already smaller than the divisor.
  logic [17:0] remainder;

  // TRIAL SUBTRACTIONS
  logic [19:0] shifted;
  logic [20:0] difference_1;
  logic [20:0] difference_2;
  logic [20:0] difference_3;

  assign shifted = {remainder, quotient[QUOTIENT_WIDTH-1 -: 2]};

  bzura_prefix_adder #(.WIDTH(21)) u_subtract_1 (
    .a        ({1'b0, shifted}),
    .b        (~{3'b0, divisor}),
    .carry_in (1'b1),
    .sum      (difference_1)
  );

  bzura_prefix_adder #(.WIDTH(21)) u_subtract_2 (
    .a        ({1'b0, shifted}),
    .b        (~{2'b0, divisor, 1'b0}),
    .carry_in (1'b1),
    .sum      (difference_2)
  );

  bzura_prefix_adder #(.WIDTH(21)) u_subtract_3 (
    .a        ({1'b0, shifted}),
    .b        (~{1'b0, divisor_3}),
    .carry_in (1'b1),
    .sum      (difference_3)
  );

  // DIGIT SELECTION
  // Dividend bits leave the top of the quotient register as quotient digits enter at the bottom.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= 18'(dividend[DIVIDEND_WIDTH-1 -: HIGH_WIDTH]);
      quotient <= dividend[QUOTIENT_WIDTH-1:0];
    end else if (step) begin
      if (difference_3[20:18] == 3'd0) begin
        remainder <= difference_3[17:0];
        quotient <= {quotient[QUOTIENT_WIDTH-3:0], 2'd3};
      end else if (difference_2[20:18] == 3'd0) begin
        remainder <= difference_2[17:0];
        quotient <= {quotient[QUOTIENT_WIDTH-3:0], 2'd2};
      end else if (difference_1[20:18] == 3'd0) begin
        remainder <= difference_1[17:0];
        quotient <= {quotient[QUOTIENT_WIDTH-3:0], 2'd1};
      end else begin
        remainder <= shifted[17:0];
        quotient <= {quotient[QUOTIENT_WIDTH-3:0], 2'd0};
      end
    end
  end

endmodule
