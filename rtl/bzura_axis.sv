// Centroid and principal angle of a jet from its moment sums.
module bzura_axis (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               start,
  input  logic [17:0]        sum_et,
  input  logic signed [29:0] sum_eta,
  input  logic signed [29:0] sum_phi,
  input  logic [39:0]        sum_eta2,
  input  logic [39:0]        sum_phi2,
  input  logic signed [40:0] sum_etaphi,
  output logic signed [11:0] centre_eta,
  output logic signed [11:0] centre_phi,
  output logic signed [11:0] angle,
  output logic               done
);

  typedef struct packed {
    logic signed [27:0] x;
    logic signed [27:0] y;
    logic [11:0]        z;
  } vector_t;

  // SEQUENCE
  logic       dividing;
  logic [3:0] divide_count;
  logic       centre_ready;
  logic       product_ready;
  logic       square_ready;
  logic       difference_ready;
  logic       quotient_ready;
  logic       rotating;
  logic [3:0] rotate_count;
  logic       busy;                       // any register above set

  // UNIT CLOCK
  // The gate is open from the start until done has fallen again, so the sequence registers need no
  // enable of their own. Busy is set whenever a sequence register is, and is a flop of its own because
  // quotient_ready drives the whole CORDIC input select and was too slow for the gate's early clock.
  logic unit_clk;

  bzura_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset || start || busy),
    .test_enable (scan_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      dividing <= 1'b0;
      divide_count <= '0;
      centre_ready <= 1'b0;
      product_ready <= 1'b0;
      square_ready <= 1'b0;
      difference_ready <= 1'b0;
      quotient_ready <= 1'b0;
      rotating <= 1'b0;
      rotate_count <= '0;
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      busy <= start || dividing || centre_ready || product_ready || square_ready || quotient_ready
              || rotating;
      centre_ready <= dividing && divide_count == 4'd5;
      product_ready <= centre_ready;
      square_ready <= product_ready;
      difference_ready <= square_ready;
      quotient_ready <= dividing && divide_count == 4'd11;
      done <= rotating && rotate_count == 4'd9;
      if (start) begin
        dividing <= 1'b1;
        divide_count <= '0;
      end else if (dividing) begin
        dividing <= divide_count != 4'd11;
        divide_count <= divide_count + 4'd1;
      end
      if (quotient_ready) begin
        rotating <= 1'b1;
        rotate_count <= '0;
      end else if (rotating) begin
        rotating <= rotate_count != 4'd9;
        rotate_count <= rotate_count + 4'd1;
      end
    end
  end

  // DIVISOR AND SIGNS
  // A zero ET sum is replaced by one and its dividends by zero, so every quotient is zero.
  logic        divisor_zero;
  logic [17:0] divisor;
  logic [19:0] divisor_3;
  logic [17:0] centre_divisor;           // copy for the centroid divides
  logic [19:0] centre_divisor_3;
  logic        negative_x;
  logic        negative_y;
  logic        negative_xy;

  always_ff @(posedge unit_clk) begin
    if (start) begin
      divisor <= divisor_zero ? 18'd1 : sum_et;
      divisor_3 <= divisor_zero ? 20'd3 : {2'b0, sum_et} + {1'b0, sum_et, 1'b0};
      centre_divisor <= divisor_zero ? 18'd1 : sum_et;
      centre_divisor_3 <= divisor_zero ? 20'd3 : {2'b0, sum_et} + {1'b0, sum_et, 1'b0};
      negative_x <= sum_eta[29];
      negative_y <= sum_phi[29];
      negative_xy <= sum_etaphi[40];
    end
  end

  assign divisor_zero = sum_et == '0;

  // DIVIDES
  logic [29:0] magnitude_x;
  logic [29:0] magnitude_y;
  logic [39:0] dividend_xx;
  logic [39:0] dividend_yy;
  logic [40:0] magnitude_xy;
  logic [11:0] quotient_x;
  logic [11:0] quotient_y;
  logic [23:0] quotient_xx;
  logic [23:0] quotient_yy;
  logic [23:0] quotient_xy;

  // The centroid quotients have 12 bits and finish after six steps.
  logic dividing_centre;

  assign dividing_centre = dividing && divide_count < 4'd6;
  assign magnitude_x = divisor_zero ? '0 : (sum_eta[29] ? 30'(-sum_eta) : 30'(sum_eta));
  assign magnitude_y = divisor_zero ? '0 : (sum_phi[29] ? 30'(-sum_phi) : 30'(sum_phi));
  assign dividend_xx = divisor_zero ? '0 : sum_eta2;
  assign dividend_yy = divisor_zero ? '0 : sum_phi2;
  assign magnitude_xy = divisor_zero ? '0 : (sum_etaphi[40] ? 41'(-sum_etaphi) : 41'(sum_etaphi));

  bzura_divide #(.DIVIDEND_WIDTH(30), .QUOTIENT_WIDTH(12)) u_divide_x (
    .clk       (unit_clk),
    .load      (start),
    .step      (dividing_centre),
    .dividend  (magnitude_x),
    .divisor   (centre_divisor),
    .divisor_3 (centre_divisor_3),
    .quotient  (quotient_x)
  );

  bzura_divide #(.DIVIDEND_WIDTH(30), .QUOTIENT_WIDTH(12)) u_divide_y (
    .clk       (unit_clk),
    .load      (start),
    .step      (dividing_centre),
    .dividend  (magnitude_y),
    .divisor   (centre_divisor),
    .divisor_3 (centre_divisor_3),
    .quotient  (quotient_y)
  );

  bzura_divide #(.DIVIDEND_WIDTH(40), .QUOTIENT_WIDTH(24)) u_divide_xx (
    .clk       (unit_clk),
    .load      (start),
    .step      (dividing),
    .dividend  (dividend_xx),
    .divisor   (divisor),
    .divisor_3 (divisor_3),
    .quotient  (quotient_xx)
  );

  bzura_divide #(.DIVIDEND_WIDTH(40), .QUOTIENT_WIDTH(24)) u_divide_yy (
    .clk       (unit_clk),
    .load      (start),
    .step      (dividing),
    .dividend  (dividend_yy),
    .divisor   (divisor),
    .divisor_3 (divisor_3),
    .quotient  (quotient_yy)
  );

  bzura_divide #(.DIVIDEND_WIDTH(41), .QUOTIENT_WIDTH(24)) u_divide_xy (
    .clk       (unit_clk),
    .load      (start),
    .step      (dividing),
    .dividend  (magnitude_xy),
    .divisor   (divisor),
    .divisor_3 (divisor_3),
    .quotient  (quotient_xy)
  );

  // CENTROID
  // The centroid magnitudes are held for the square products, which are not needed before the other
  // quotients and so can take a cycle more, away from the divider fan-out.
  logic [11:0] magnitude_eta;
  logic [11:0] magnitude_phi;
  logic        cross_negative;

  always_ff @(posedge unit_clk) begin
    if (centre_ready) begin
      centre_eta <= negative_x ? -quotient_x : quotient_x;
      centre_phi <= negative_y ? -quotient_y : quotient_y;
      magnitude_eta <= quotient_x;
      magnitude_phi <= quotient_y;
      cross_negative <= negative_x ^ negative_y;
    end
  end

  // SQUARE PARTIAL PRODUCTS
  logic [17:0] square_x_low;
  logic [17:0] square_x_high;
  logic [17:0] square_y_low;
  logic [17:0] square_y_high;
  logic [17:0] cross_low;
  logic [17:0] cross_high;

  always_ff @(posedge unit_clk) begin
    if (product_ready) begin
      square_x_low <= magnitude_eta * {12'd0, magnitude_eta[5:0]};
      square_x_high <= magnitude_eta * {12'd0, magnitude_eta[11:6]};
      square_y_low <= magnitude_phi * {12'd0, magnitude_phi[5:0]};
      square_y_high <= magnitude_phi * {12'd0, magnitude_phi[11:6]};
      cross_low <= magnitude_eta * {12'd0, magnitude_phi[5:0]};
      cross_high <= magnitude_eta * {12'd0, magnitude_phi[11:6]};
    end
  end

  // SQUARES
  logic [23:0] square_x;
  logic [23:0] square_y;
  logic [23:0] cross_product;

  always_ff @(posedge unit_clk) begin
    if (square_ready) begin
      square_x <= {6'd0, square_x_low} + {square_x_high, 6'd0};
      square_y <= {6'd0, square_y_low} + {square_y_high, 6'd0};
      cross_product <= {6'd0, cross_low} + {cross_high, 6'd0};
    end
  end

  logic signed [25:0] square_difference;

  always_ff @(posedge unit_clk) begin
    if (difference_ready)
      square_difference <= {2'd0, square_x} - {2'd0, square_y};
  end

  // CENTRAL MOMENTS AND QUADRANT
  // Both signs of X0 and Y0 are formed in parallel so that the quadrant fold fits in the same cycle.
  logic signed [25:0] vector_x0;
  logic signed [25:0] vector_y0;
  logic signed [25:0] negated_x0;
  logic signed [25:0] negated_y0;
  logic signed [24:0] central_xy;
  logic signed [24:0] negated_xy;
  logic [24:0]        mean_xy;
  logic [24:0]        cross_term;

  assign mean_xy = {1'b0, quotient_xy};
  assign cross_term = {1'b0, cross_product};
  assign vector_x0 = {3'd0, quotient_xx[22:0]} - {3'd0, quotient_yy[22:0]} - square_difference;
  assign negated_x0 = square_difference - {3'd0, quotient_xx[22:0]} + {3'd0, quotient_yy[22:0]};

  always_comb begin
    case ({negative_xy, cross_negative})
      2'b00: central_xy = mean_xy - cross_term;
      2'b01: central_xy = mean_xy + cross_term;
      2'b10: central_xy = -mean_xy - cross_term;
      default: central_xy = cross_term - mean_xy;
    endcase
    case ({negative_xy, cross_negative})
      2'b00: negated_xy = cross_term - mean_xy;
      2'b01: negated_xy = -mean_xy - cross_term;
      2'b10: negated_xy = mean_xy + cross_term;
      default: negated_xy = mean_xy - cross_term;
    endcase
  end

  assign vector_y0 = {central_xy, 1'b0};
  assign negated_y0 = {negated_xy, 1'b0};

  // VECTORING CORDIC
  // One iteration a cycle, as two do not fit the period at 28 bits. The twelfth angle step is zero, so
  // the eleventh iteration gives the result and needs only the sign after the tenth.
  localparam logic [11:0] ANGLE [12] = '{12'd512, 12'd302, 12'd160, 12'd81, 12'd41, 12'd20,
                                         12'd10, 12'd5, 12'd3, 12'd1, 12'd1, 12'd0};

  // The shift is a one-hot register for each of X and Y, and the direction is held twice beside Y, so
  // that the selects of an iteration come from flops with a small load.
  vector_t     vector;
  vector_t     vector_load;
  vector_t     vector_next;
  vector_t     vector_in;
  logic [8:0]  shift_x;                  // one-hot, selects Y >>> i for X
  logic [8:0]  shift_y;                  // one-hot, selects X >>> i for Y
  logic        negative_x_step;          // Y below zero, for X and z
  logic        negative_y_step;          // Y below zero, for Y
  logic [27:0] shifted_x;
  logic [27:0] shifted_y;
  logic [11:0] step_angle;

  always_comb begin
    if (vector_x0[25] && !vector_y0[25]) begin
      vector_load.x = 28'(vector_y0);
      vector_load.y = 28'(negated_x0);
      vector_load.z = 12'd1024;
    end else if (vector_x0[25]) begin
      vector_load.x = 28'(negated_y0);
      vector_load.y = 28'(vector_x0);
      vector_load.z = 12'd3072;
    end else begin
      vector_load.x = 28'(vector_x0);
      vector_load.y = 28'(vector_y0);
      vector_load.z = 12'd0;
    end
  end

  always_comb begin
    shifted_x = '0;
    shifted_y = '0;
    step_angle = '0;
    for (int i = 0; i < 9; i++) begin
      if (shift_x[i]) begin
        shifted_x = shifted_x | 28'(vector.y >>> i);
        step_angle = step_angle | ANGLE[i];
      end
      if (shift_y[i])
        shifted_y = shifted_y | 28'(vector.x >>> i);
    end
  end

  // X moves by +(Y >>> i) when Y is not negative and Y by -(X >>> i), both as an add of the inverted
  // term and a carry.
  bzura_prefix_adder #(.WIDTH(28)) u_step_x (
    .a        (vector.x),
    .b        (shifted_x ^ {28{negative_x_step}}),
    .carry_in (negative_x_step),
    .sum      (vector_next.x)
  );

  bzura_prefix_adder #(.WIDTH(28)) u_step_y (
    .a        (vector.y),
    .b        (shifted_y ^ {28{!negative_y_step}}),
    .carry_in (!negative_y_step),
    .sum      (vector_next.y)
  );

  assign vector_next.z = negative_x_step ? vector.z - step_angle : vector.z + step_angle;
  assign vector_in = quotient_ready ? vector_load : vector_next;

  always_ff @(posedge unit_clk) begin
    if (quotient_ready && !reset) begin
      assert (!quotient_xx[23] && !quotient_yy[23]) else $error("second moment quotient above 23 bits");
    end
  end

  always_ff @(posedge unit_clk) begin
    if (quotient_ready || (rotating && rotate_count != 4'd9)) begin
      vector <= vector_in;
      negative_x_step <= vector_in.y[27];
      negative_y_step <= vector_in.y[27];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (quotient_ready) begin
      shift_x <= 9'd1;
      shift_y <= 9'd1;
    end else if (rotating) begin
      shift_x <= shift_x << 1;
      shift_y <= shift_y << 1;
    end
  end

  logic signed [27:0] last_y;
  logic [11:0]        last_z;

  assign last_y = vector.y[27] ? vector.y + (vector.x >>> 9) : vector.y - (vector.x >>> 9);
  assign last_z = vector.y[27] ? vector.z - ANGLE[9] : vector.z + ANGLE[9];

  always_ff @(posedge unit_clk) begin
    if (rotating && rotate_count == 4'd9)
      angle <= last_y < 0 ? last_z - ANGLE[10] : last_z + ANGLE[10];
  end

endmodule
