// Adder with a Kogge-Stone carry network, for sums that a ripple chain cannot finish in the cycle.
module bzura_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // BIT SIGNALS
  // The carry input is folded into the generate of bit 0.
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  assign half_sum = a ^ b;
  assign carry_propagate[0] = half_sum;
  assign carry_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};

  // CARRY NETWORK
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign carry_generate[level][i] = carry_generate[level-1][i]
                                        | (carry_propagate[level-1][i] & carry_generate[level-1][i-SPAN]);
        assign carry_propagate[level][i] = carry_propagate[level-1][i] & carry_propagate[level-1][i-SPAN];
      end else begin : g_pass
        assign carry_generate[level][i] = carry_generate[level-1][i];
        assign carry_propagate[level][i] = carry_propagate[level-1][i];
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
