// Behavioural model of the kit's fakeram7_64x28 macro.
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]   addr_in,
  input            we_in,
  input      [27:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [27:0] memory [0:63];

  // A write leaves the read port unchanged
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
