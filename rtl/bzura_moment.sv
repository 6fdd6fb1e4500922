// ET-weighted moment accumulator for the constituents of one jet.
module bzura_moment (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               word_present,       // a word in the input port register, taken or not
  input  logic               word_valid,
  input  logic               word_first,
  input  logic [11:0]        word_em,
  input  logic [11:0]        word_had,
  input  logic signed [11:0] word_eta,
  input  logic signed [11:0] word_phi,
  output logic [17:0]        sum_et,
  output logic signed [29:0] sum_eta,
  output logic signed [29:0] sum_phi,
  output logic [39:0]        sum_eta2,
  output logic [39:0]        sum_phi2,
  output logic signed [40:0] sum_etaphi
);

  // UNIT CLOCK
  // The gate opens for every word in the input port register rather than for a taken word, whose
  // framing decode is too long for the early clock of the gate. The stage valids need no enable of
  // their own.
  logic       unit_clk;
  logic [5:1] valid;

  bzura_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset || word_present || valid != '0),
    .test_enable (scan_enable),
    .gated_clk   (unit_clk)
  );

  // STAGE VALIDS
  logic [5:1] first;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[4:1], word_valid};
      first <= {first[4:1], word_first};
    end
  end

  // STAGE 1: ET
  logic [12:0]        et_1;
  logic signed [11:0] eta_1;
  logic signed [11:0] phi_1;

  always_ff @(posedge unit_clk) begin
    if (word_valid) begin
      et_1 <= {1'b0, word_em} + {1'b0, word_had};
      eta_1 <= word_eta;
      phi_1 <= word_phi;
    end
  end

  // STAGE 2: ET SUM AND FIRST PARTIAL PRODUCTS
  // Each product is split at bit 6 of its small operand and summed in the next stage.
  logic signed [19:0] eta_low_2;        // et * eta[5:0]
  logic signed [19:0] eta_high_2;       // et * eta[11:6]
  logic signed [19:0] phi_low_2;
  logic signed [19:0] phi_high_2;
  logic signed [11:0] eta_2;
  logic signed [11:0] phi_2;

  always_ff @(posedge unit_clk) begin
    if (valid[1]) begin
      eta_low_2 <= $signed({1'b0, et_1}) * $signed({1'b0, eta_1[5:0]});
      eta_high_2 <= $signed({1'b0, et_1}) * $signed(eta_1[11:6]);
      phi_low_2 <= $signed({1'b0, et_1}) * $signed({1'b0, phi_1[5:0]});
      phi_high_2 <= $signed({1'b0, et_1}) * $signed(phi_1[11:6]);
      eta_2 <= eta_1;
      phi_2 <= phi_1;
      if (first[1])
        sum_et <= {5'd0, et_1};
      else
        sum_et <= sum_et + {5'd0, et_1};
    end
  end

  // STAGE 3: ET * ETA, ET * PHI
  // The eta product and phi are held twice, one copy for the cross product, to halve the fan-out
  // into the stage 4 multipliers.
  logic signed [24:0] et_eta_3;
  logic signed [24:0] et_eta_cross_3;
  logic signed [24:0] et_phi_3;
  logic signed [11:0] eta_3;
  logic signed [11:0] phi_3;
  logic signed [11:0] phi_cross_3;
  logic [24:0]        et_eta_sum;
  logic [24:0]        et_phi_sum;

  bzura_prefix_adder #(.WIDTH(25)) u_add_et_eta (
    .a        (25'(eta_low_2)),
    .b        (25'(eta_high_2) <<< 6),
    .carry_in (1'b0),
    .sum      (et_eta_sum)
  );

  bzura_prefix_adder #(.WIDTH(25)) u_add_et_phi (
    .a        (25'(phi_low_2)),
    .b        (25'(phi_high_2) <<< 6),
    .carry_in (1'b0),
    .sum      (et_phi_sum)
  );

  always_ff @(posedge unit_clk) begin
    if (valid[2]) begin
      et_eta_3 <= et_eta_sum;
      et_eta_cross_3 <= et_eta_sum;
      et_phi_3 <= et_phi_sum;
      eta_3 <= eta_2;
      phi_3 <= phi_2;
      phi_cross_3 <= phi_2;
    end
  end

  // STAGE 4: FIRST MOMENTS AND SECOND PARTIAL PRODUCTS
  logic signed [31:0] eta2_low_4;
  logic signed [30:0] eta2_high_4;
  logic signed [31:0] phi2_low_4;
  logic signed [30:0] phi2_high_4;
  logic signed [31:0] etaphi_low_4;
  logic signed [30:0] etaphi_high_4;

  always_ff @(posedge unit_clk) begin
    if (valid[3]) begin
      eta2_low_4 <= et_eta_3 * $signed({1'b0, eta_3[5:0]});
      eta2_high_4 <= et_eta_3 * $signed(eta_3[11:6]);
      phi2_low_4 <= et_phi_3 * $signed({1'b0, phi_3[5:0]});
      phi2_high_4 <= et_phi_3 * $signed(phi_3[11:6]);
      etaphi_low_4 <= et_eta_cross_3 * $signed({1'b0, phi_cross_3[5:0]});
      etaphi_high_4 <= et_eta_cross_3 * $signed(phi_cross_3[11:6]);
      if (first[3]) begin
        sum_eta <= 30'(et_eta_3);
        sum_phi <= 30'(et_phi_3);
      end else begin
        sum_eta <= sum_eta + 30'(et_eta_3);
        sum_phi <= sum_phi + 30'(et_phi_3);
      end
    end
  end

  // STAGE 5: SECOND PRODUCTS
  logic signed [36:0] eta2_5;
  logic signed [36:0] phi2_5;
  logic signed [36:0] etaphi_5;
  logic [36:0]        eta2_sum;
  logic [36:0]        phi2_sum;
  logic [36:0]        etaphi_sum;

  bzura_prefix_adder #(.WIDTH(37)) u_add_eta2 (
    .a        (37'(eta2_low_4)),
    .b        (37'(eta2_high_4) <<< 6),
    .carry_in (1'b0),
    .sum      (eta2_sum)
  );

  bzura_prefix_adder #(.WIDTH(37)) u_add_phi2 (
    .a        (37'(phi2_low_4)),
    .b        (37'(phi2_high_4) <<< 6),
    .carry_in (1'b0),
    .sum      (phi2_sum)
  );

  bzura_prefix_adder #(.WIDTH(37)) u_add_etaphi (
    .a        (37'(etaphi_low_4)),
    .b        (37'(etaphi_high_4) <<< 6),
    .carry_in (1'b0),
    .sum      (etaphi_sum)
  );

  always_ff @(posedge unit_clk) begin
    if (valid[4]) begin
      eta2_5 <= eta2_sum;
      phi2_5 <= phi2_sum;
      etaphi_5 <= etaphi_sum;
    end
  end

  // STAGE 6: SECOND MOMENTS
  always_ff @(posedge unit_clk) begin
    if (valid[5]) begin
      if (first[5]) begin
        sum_eta2 <= 40'(eta2_5);
        sum_phi2 <= 40'(phi2_5);
        sum_etaphi <= 41'(etaphi_5);
      end else begin
        sum_eta2 <= sum_eta2 + 40'(eta2_5);
        sum_phi2 <= sum_phi2 + 40'(phi2_5);
        sum_etaphi <= sum_etaphi + 41'(etaphi_5);
      end
    end
  end

endmodule
