// Weight store for both weight sets, with the entry write port and the active set.
module bzura_cnn_weight_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         config_reset,          // the ring reset in the core domain
  input  logic         scan_enable,
  input  logic         write_window,          // entries may be applied this cycle
  input  logic         sample_set,            // CNN cycle 2
  input  logic         cw_read,               // reads for the next cycle
  input  logic [5:0]   cw_word,
  input  logic         dw_read,
  input  logic [3:0]   dw_step,
  input  logic         entry_valid,
  input  logic [1:0]   entry_target,
  input  logic [6:0]   entry_address,
  input  logic [255:0] entry_data,
  output logic         entry_pop,
  output logic [63:0]  cw_data,
  output logic [511:0] dw_data
);

  localparam logic [1:0] TARGET_CW = 2'd0;
  localparam logic [1:0] TARGET_DW0 = 2'd1;
  localparam logic [1:0] TARGET_DW1 = 2'd2;
  localparam logic [1:0] TARGET_COMMIT = 2'd3;

  logic pop;
  logic pop_cw;
  logic pop_dw0;
  logic pop_dw1;
  logic pop_commit;

  // Entries are applied in core resets too, so that a core reset alone keeps
  // every frame that the ring took. The entry port, the active set and the
  // SRAM input registers are reset by the ring reset alone.
  assign pop = entry_valid & write_window;
  assign entry_pop = pop;
  assign pop_cw = pop & (entry_target == TARGET_CW);
  assign pop_dw0 = pop & (entry_target == TARGET_DW0);
  assign pop_dw1 = pop & (entry_target == TARGET_DW1);
  assign pop_commit = pop & (entry_target == TARGET_COMMIT);

  // ACTIVE SET
  logic active_set;
  logic jet_set;
  logic set_now;

  always_ff @(posedge clk) begin
    if (config_reset)
      active_set <= 1'b0;
    else if (pop_commit)
      active_set <= entry_data[0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      jet_set <= 1'b0;
    else if (sample_set)
      jet_set <= active_set;
  end

  assign set_now = sample_set ? active_set : jet_set;

  // SRAM INPUT REGISTERS
  logic         cw_enable;
  logic         cw_write;
  logic [6:0]   cw_address;
  logic         dw0_enable;
  logic         dw1_enable;
  logic         dw_write;
  logic [5:0]   dw_address;
  logic [255:0] write_data;

  // Synthesis puts no clock gate on an enable that passes the crossing, so
  // the enables below use the pop alone and the entry target selects the
  // data. A register loaded for another target holds a word that no SRAM
  // takes.
  //
  // Neither reset clears the enables, because they also carry the reads of a
  // running jet and the writes of entries applied in a core reset. Each reset
  // loads them from the pop and the reads instead, and no entry is popped in a
  // ring reset and no CNN reads in a core reset.
  always_ff @(posedge clk) begin
    if (pop | cw_read | dw_read | cw_enable | dw0_enable | dw1_enable | reset | config_reset) begin
      cw_enable <= pop_cw | cw_read;
      cw_write <= pop_cw;
      dw0_enable <= pop_dw0 | dw_read;
      dw1_enable <= pop_dw1 | dw_read;
      dw_write <= pop_dw0 | pop_dw1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop | cw_read)
      cw_address <= pop_cw ? entry_address : {set_now, cw_word};
  end

  always_ff @(posedge clk) begin
    if (pop | dw_read)
      dw_address <= (pop_dw0 | pop_dw1) ? entry_address[5:0] : {set_now, 1'b0, dw_step};
  end

  always_ff @(posedge clk) begin
    if (pop)
      write_data <= entry_data;
  end

  // WEIGHT SRAMS
  bzura_sram_128x64 u_cw (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (cw_enable),
    .write       (cw_write),
    .address     (cw_address),
    .write_data  (write_data[63:0]),
    .read_data   (cw_data)
  );

  bzura_sram_64x256 u_dw0 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (dw0_enable),
    .write       (dw_write),
    .address     (dw_address),
    .write_data  (write_data),
    .read_data   (dw_data[255:0])
  );

  bzura_sram_64x256 u_dw1 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (dw1_enable),
    .write       (dw_write),
    .address     (dw_address),
    .write_data  (write_data),
    .read_data   (dw_data[511:256])
  );

endmodule
