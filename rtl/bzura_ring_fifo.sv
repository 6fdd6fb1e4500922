// Four-entry asynchronous FIFO from the ring to the core.
module bzura_ring_fifo (
  input  logic         ring_clk,
  input  logic         ring_ready,
  input  logic         ring_clear,
  input  logic         frame_done,
  input  logic [1:0]   frame_target,
  input  logic [6:0]   frame_address,
  input  logic [255:0] frame_data,
  input  logic         clk,
  input  logic         core_ready,
  output logic         entry_valid,
  output logic [1:0]   entry_target,
  output logic [6:0]   entry_address,
  output logic [255:0] entry_data,
  input  logic         entry_pop
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 265;

  logic [2:0]            write_pointer;
  logic [2:0]            write_next;
  logic [2:0]            write_gray;
  logic [2:0]            write_gray_core;
  logic [2:0]            read_pointer;
  logic [2:0]            read_next;
  logic [2:0]            read_gray;
  logic [2:0]            read_gray_ring;
  logic [ENTRY_BITS-1:0] storage [DEPTH];
  logic                  full;
  logic                  push;
  logic                  pop;

  // WRITE SIDE
  bzura_sync #(.WIDTH(3)) u_read_sync (
    .clk (ring_clk),
    .d   (read_gray),
    .q   (read_gray_ring)
  );

  assign full = write_gray == {~read_gray_ring[2:1], read_gray_ring[0]};
  assign push = frame_done && ring_ready && !full;
  assign write_next = write_pointer + 3'd1;

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      write_pointer <= 3'd0;
      write_gray <= 3'd0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // ENTRY STORAGE
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    always_ff @(posedge ring_clk) begin
      if (push && write_pointer[1:0] == 2'(k))
        storage[k] <= {frame_target, frame_address, frame_data};
    end
  end

  // READ SIDE
  // An entry is read straight from the ring-side storage. It was written at
  // least two core cycles before the write pointer that exposes it arrives.
  bzura_sync #(.WIDTH(3)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign entry_valid = core_ready && read_gray != write_gray_core;
  assign pop = entry_pop && entry_valid;
  assign read_next = read_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (!core_ready) begin
      read_pointer <= 3'd0;
      read_gray <= 3'd0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign {entry_target, entry_address, entry_data} = storage[read_pointer[1:0]];

endmodule
