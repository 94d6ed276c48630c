// Simulation model of fakeram7_128x64

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  integer row;

  always @(posedge clk) begin
    // Corrupt the whole array on an unknown control, as the kit models do
    if (^{ce_in, we_in, addr_in} === 1'bx && ce_in !== 1'b0) begin
      for (row = 0; row < 128; row = row + 1) begin
        mem[row] <= 64'bx;
      end
      rd_out <= 64'bx;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 64'bx;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
