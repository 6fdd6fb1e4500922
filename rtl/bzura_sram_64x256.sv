// Single-port SRAM wrapper with a clock gate opened by each access.
module bzura_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0]  write_data,
  output logic [255:0]  read_data
);

  logic gated_clk;

  // The macro's Liberty charges every clock edge, selected or not.
  bzura_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
