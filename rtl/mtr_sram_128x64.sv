// Mask SRAM wrapper

module mtr_sram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;

  // Keep the macro idle during test
  assign macro_enable = enable & ~test_mode;

  fakeram7_128x64 u_ram (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (macro_enable)
  );

endmodule
