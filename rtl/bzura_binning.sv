// Rotates a jet's constituents into its frame and accumulates the 8x8 image.
module bzura_binning (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               flush,
  input  logic               start,
  input  logic [1:0]         jet,
  input  logic               bank,
  input  logic [5:0]         count,
  input  logic signed [11:0] centre_eta,
  input  logic signed [11:0] centre_phi,
  input  logic signed [11:0] angle,
  output logic               cr_read,
  output logic               cr_bank,
  output logic [6:0]         cr_address,
  input  logic [63:0]        cr_data,
  output logic [1023:0]      image,
  output logic               done
);

  typedef struct packed {
    logic signed [14:0] x;
    logic signed [14:0] y;
  } point_t;

  // Sum of two 15-bit words through a Kogge-Stone carry network, because two
  // rotation iterations in a row do not fit the cycle with ripple carries.
  function automatic logic [14:0] prefix_add(input logic [14:0] a, input logic [14:0] b, input logic carry_in);
    logic [14:0] half_sum;
    logic [14:0] carry_generate;
    logic [14:0] carry_propagate;
    logic [14:0] generate_next;
    logic [14:0] propagate_next;
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_generate[0] = carry_generate[0] | (half_sum[0] & carry_in);
    carry_propagate = half_sum;
    for (int span = 1; span < 15; span = span * 2) begin
      generate_next = carry_generate;
      propagate_next = carry_propagate;
      for (int i = span; i < 15; i++) begin
        generate_next[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        propagate_next[i] = carry_propagate[i] & carry_propagate[i - span];
      end
      carry_generate = generate_next;
      carry_propagate = propagate_next;
    end
    return half_sum ^ {carry_generate[13:0], carry_in};
  endfunction

  // One rotation iteration. Direction 1 is the branch taken when z >= 0.
  function automatic point_t rotate(point_t value, int shift, logic direction);
    point_t result;
    result.x = prefix_add(value.x, 15'(value.y >>> shift) ^ {15{direction}}, direction);
    result.y = prefix_add(value.y, 15'(value.x >>> shift) ^ {15{!direction}}, !direction);
    return result;
  endfunction

  // UNIT CLOCK
  // The gate is open for a start or a flush and while any stage, the image port or done is busy.
  // The valids, the direction step, the image port enables, write_back and done return to zero
  // before it closes, so they load on the unit clock alone.
  logic        unit_clk;
  logic        reading;
  logic [5:0]  direction_step;
  logic [11:0] valid;
  logic [3:0]  sram_enable;
  logic        write_back;

  bzura_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset || flush || start || reading || cr_read || direction_step != '0 || valid != '0
                  || sram_enable != '0 || write_back || done),
    .test_enable (scan_enable),
    .gated_clk   (unit_clk)
  );

  // JET REGISTERS
  logic [1:0] jet_index;

  always_ff @(posedge unit_clk) begin
    if (start)
      jet_index <= jet;
  end

  // CONSTITUENT READS
  // One read every second cycle, so the image port can alternate between read and write.
  logic [5:0] remaining;
  logic       read_last;

  always_ff @(posedge unit_clk) begin
    if (reset || flush) begin
      reading <= 1'b0;
      cr_read <= 1'b0;
      read_last <= 1'b0;
    end else if (start) begin
      reading <= count > 6'd1;
      cr_read <= count != 6'd0;
      read_last <= count == 6'd1;
      remaining <= count - 6'd2;
      cr_bank <= bank;
      cr_address <= {jet, 5'd0};
    end else if (reading || cr_read) begin
      cr_read <= !cr_read && reading;
      if (!cr_read) begin
        reading <= remaining != 6'd0;
        read_last <= remaining == 6'd0;
        remaining <= remaining - 6'd1;
        cr_address[4:0] <= cr_address[4:0] + 5'd1;
      end
    end
  end

  // ROTATION DIRECTIONS
  // Every constituent of a jet turns by the same angle, so the twelve directions are found once.
  logic signed [13:0] direction_angle;
  logic [11:0]        direction;
  logic signed [13:0] direction_first;
  logic signed [13:0] direction_second;
  logic [13:0]        step_first;
  logic [13:0]        step_second;

  always_comb begin
    case (direction_step)
      6'b000001: {step_first, step_second} = {14'd1024, 14'd605};
      6'b000010: {step_first, step_second} = {14'd319, 14'd162};
      6'b000100: {step_first, step_second} = {14'd81, 14'd41};
      6'b001000: {step_first, step_second} = {14'd20, 14'd10};
      6'b010000: {step_first, step_second} = {14'd5, 14'd3};
      default: {step_first, step_second} = {14'd1, 14'd1};
    endcase
    direction_first = 14'(prefix_add(15'(direction_angle), 15'(step_first ^ {14{!direction_angle[13]}}), !direction_angle[13]));
    direction_second = 14'(prefix_add(15'(direction_first), 15'(step_second ^ {14{!direction_first[13]}}), !direction_first[13]));
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      direction_step <= '0;
    end else begin
      direction_step <= start ? 6'b000001 : {direction_step[4:0], 1'b0};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start) begin
      direction_angle <= -14'(angle);
    end else if (direction_step != '0) begin
      direction_angle <= direction_second;
      for (int k = 0; k < 6; k++) begin
        if (direction_step[k]) begin
          direction[2 * k] <= !direction_angle[13];
          direction[2 * k + 1] <= !direction_first[13];
        end
      end
    end
  end

  // PIPELINE VALIDS
  // Bit k marks the stage a constituent occupies k cycles after its store read: data on cr_data, capture,
  // centring, five rotation stages, binning, image read, read data, saturating add and buffer write.
  logic [11:0] last;

  always_ff @(posedge unit_clk) begin
    if (reset || flush || start) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[10:0], cr_read};
      last <= {last[10:0], cr_read && read_last};
    end
  end

  // CAPTURE
  logic               unused_fields;            // jet index and crossing number
  logic [11:0]        capture_em;
  logic [11:0]        capture_had;
  logic signed [11:0] capture_eta;
  logic signed [11:0] capture_phi;

  assign unused_fields = ^cr_data[63:48];

  always_ff @(posedge unit_clk) begin
    if (valid[0]) begin
      capture_em <= cr_data[11:0];
      capture_had <= cr_data[23:12];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (valid[0]) begin
      capture_eta <= cr_data[35:24];
      capture_phi <= cr_data[47:36];
    end
  end

  // CENTRING AND ROTATION
  // The first iteration shifts by nothing, so it joins the centring as one sum of four terms.
  point_t      centred;
  point_t      point [1:6];
  logic [23:0] energy [1:6];

  assign centred.x = prefix_add(15'(capture_eta), ~15'(centre_eta), 1'b1);
  assign centred.y = prefix_add(15'(capture_phi), ~15'(centre_phi), 1'b1);

  always_ff @(posedge unit_clk) begin
    if (valid[1]) begin
      point[1] <= rotate(centred, 0, direction[0]);
      energy[1] <= {capture_had, capture_em};
    end
  end

  for (genvar stage = 2; stage <= 6; stage++) begin : g_rotate
    always_ff @(posedge unit_clk) begin
      if (valid[stage]) begin
        point[stage] <= rotate(rotate(point[stage - 1], 2 * stage - 3, direction[2 * stage - 3]), 2 * stage - 2, direction[2 * stage - 2]);
        energy[stage] <= energy[stage - 1];
      end
    end
  end

  // BINNING
  // The pixel index is ((v + 64) >> 7) + 4, which is (v + 576) >> 7, and it is on the grid when v + 576 lies in 0 to 1023.
  point_t       final_point;
  logic [8:0]   column;
  logic [8:0]   row;
  logic         bin_hit;
  logic [5:0]   bin_address;

  assign final_point = rotate(point[6], 11, direction[11]);
  assign column = 9'((16'(final_point.x) + 16'd576) >> 7);
  assign row = 9'((16'(final_point.y) + 16'd576) >> 7);
  assign bin_hit = column[8:3] == '0 && row[8:3] == '0;
  assign bin_address = {row[2:0], column[2:0]};

  logic        request_hit;
  logic [5:0]  request_address;
  logic [23:0] request_energy;

  always_ff @(posedge unit_clk) begin
    if (valid[7]) begin
      request_hit <= bin_hit;
      request_address <= bin_address;
      request_energy <= energy[6];
    end
  end

  // IMAGE SRAM READ
  // A pixel that this jet has not written yet reads as zero, whatever the SRAM holds.
  logic [63:0] written [4];
  logic        read_hit;
  logic        read_written;
  logic [5:0]  read_address;
  logic [23:0] read_energy;

  always_ff @(posedge unit_clk) begin
    if (valid[8]) begin
      read_hit <= request_hit;
      read_written <= written[jet_index][request_address];
      read_address <= request_address;
      read_energy <= request_energy;
    end
  end

  // READ DATA
  logic [27:0] read_data [4];
  logic [27:0] image_word;
  logic        add_hit;
  logic [5:0]  add_address;
  logic [23:0] add_energy;

  always_ff @(posedge unit_clk) begin
    if (valid[9]) begin
      image_word <= read_written ? read_data[jet_index] : '0;
      add_hit <= read_hit;
      add_address <= read_address;
      add_energy <= read_energy;
    end
  end

  // SATURATING ADD
  // The constituent before this one writes its pixel only after this one was read, so its sum is forwarded.
  logic        sum_hit;
  logic [5:0]  sum_address;
  logic [13:0] sum_em;
  logic [13:0] sum_had;
  logic        forward;
  logic [13:0] base_em;
  logic [13:0] base_had;
  logic [14:0] total_em;
  logic [14:0] total_had;

  assign forward = sum_hit && sum_address == add_address;
  assign base_em = forward ? sum_em : image_word[13:0];
  assign base_had = forward ? sum_had : image_word[27:14];
  assign total_em = {1'b0, base_em} + {3'd0, add_energy[11:0]};
  assign total_had = {1'b0, base_had} + {3'd0, add_energy[23:12]};

  always_ff @(posedge unit_clk) begin
    if (reset || start) begin
      sum_hit <= 1'b0;
    end else if (valid[10]) begin
      sum_hit <= add_hit;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (valid[10]) begin
      sum_address <= add_address;
      sum_em <= total_em[14] ? 14'h3fff : total_em[13:0];
      sum_had <= total_had[14] ? 14'h3fff : total_had[13:0];
    end
  end

  // IMAGE SRAM PORT
  // Reads are requested when a constituent leaves the last rotation stage, writes two cycles after
  // its read, so the two never fall in one cycle.
  logic       sram_write;
  logic [5:0] sram_address;
  logic       write_request;
  logic       read_request;

  assign write_request = valid[10] && add_hit;
  assign read_request = valid[7] && bin_hit;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      sram_enable <= '0;
    end else begin
      sram_enable <= '0;
      if (write_request || read_request)
        sram_enable[jet_index] <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (write_request || read_request) begin
      sram_write <= write_request;
      sram_address <= write_request ? add_address : bin_address;
    end
  end

  bzura_sram_64x28 u_img0 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (sram_enable[0] && !flush),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  ({sum_had, sum_em}),
    .read_data   (read_data[0])
  );

  bzura_sram_64x28 u_img1 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (sram_enable[1] && !flush),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  ({sum_had, sum_em}),
    .read_data   (read_data[1])
  );

  bzura_sram_64x28 u_img2 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (sram_enable[2] && !flush),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  ({sum_had, sum_em}),
    .read_data   (read_data[2])
  );

  bzura_sram_64x28 u_img3 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (sram_enable[3] && !flush),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  ({sum_had, sum_em}),
    .read_data   (read_data[3])
  );

  // WRITTEN-PIXEL MASKS
  always_ff @(posedge unit_clk) begin
    if (reset || flush || start) begin
      write_back <= 1'b0;
    end else begin
      write_back <= write_request;
    end
  end

  // Each mask loads whole under one enable, clear or mark, so that synthesis gates it.
  logic [63:0] written_pixel;

  assign written_pixel = 64'd1 << sum_address;

  for (genvar index = 0; index < 4; index++) begin : g_written
    logic clear;
    logic mark;

    assign clear = reset || (start && jet == 2'(index));
    assign mark = write_back && !flush && jet_index == 2'(index);

    always_ff @(posedge unit_clk) begin
      if (clear || mark)
        written[index] <= clear ? '0 : written[index] | written_pixel;
    end
  end

  // CONV1 IMAGE BUFFER
  logic [7:0]  convert_em;
  logic [7:0]  convert_had;
  logic [8:0]  rounded_em;
  logic [8:0]  rounded_had;
  logic [15:0] pixel [64];
  logic [63:0] pixel_written;

  assign rounded_em = 9'(({1'b0, sum_em} + 15'd32) >> 6);
  assign rounded_had = 9'(({1'b0, sum_had} + 15'd32) >> 6);
  assign convert_em = rounded_em[8] ? 8'hff : rounded_em[7:0];
  assign convert_had = rounded_had[8] ? 8'hff : rounded_had[7:0];

  for (genvar address = 0; address < 64; address++) begin : g_pixel
    always_ff @(posedge unit_clk) begin
      if (write_back && !flush && sum_address == address)
        pixel[address] <= {convert_had, convert_em};
    end

    assign image[16 * address +: 16] = pixel_written[address] ? pixel[address] : 16'd0;
  end

  always_ff @(posedge unit_clk) begin
    if (reset || start || (write_back && !flush))
      pixel_written <= (reset || start) ? '0 : pixel_written | written_pixel;
  end

  // DONE
  always_ff @(posedge unit_clk) begin
    if (reset || flush || start) begin
      done <= 1'b0;
    end else begin
      done <= valid[11] && last[11];
    end
  end

endmodule
