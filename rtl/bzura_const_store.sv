// Constituent store of two banks, ping-pong by event.
module bzura_const_store (
  input  logic        clk,
  input  logic        scan_enable,

  // Write port from the input stage
  input  logic        write,
  input  logic        write_bank,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  // Read port from the binning unit
  input  logic        read,
  input  logic        read_bank,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // BANK SELECT

  logic       cr0_write;
  logic       cr1_write;
  logic       cr0_enable;
  logic       cr1_enable;
  logic [6:0] cr0_address;
  logic [6:0] cr1_address;
  logic       data_bank;      // bank of the last read

  // A write wins over a read of the same bank.
  assign cr0_write = write & ~write_bank;
  assign cr1_write = write & write_bank;
  assign cr0_enable = cr0_write | (read & ~read_bank);
  assign cr1_enable = cr1_write | (read & read_bank);
  assign cr0_address = cr0_write ? write_address : read_address;
  assign cr1_address = cr1_write ? write_address : read_address;

  always_ff @(posedge clk)
    if (read)
      data_bank <= read_bank;

  always_ff @(posedge clk)
    if (write & read)
      assert (write_bank != read_bank) else $error("constituent write and read meet on one bank");

  // BANKS

  logic [63:0] cr0_data;
  logic [63:0] cr1_data;

  bzura_sram_128x64 u_cr0 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (cr0_enable),
    .write       (cr0_write),
    .address     (cr0_address),
    .write_data  (write_data),
    .read_data   (cr0_data)
  );

  bzura_sram_128x64 u_cr1 (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (cr1_enable),
    .write       (cr1_write),
    .address     (cr1_address),
    .write_data  (write_data),
    .read_data   (cr1_data)
  );

  assign read_data = data_bank ? cr1_data : cr0_data;

endmodule
