// Destination pick table

module mtr_pick_shadow (
  input  logic           clk,
  input  logic           reset_n,

  input  logic           write_valid,
  input  logic [5:0]     write_dest,
  input  logic [6:0]     write_link,
  input  logic           write_reachable,

  output logic [63:0]    reachable,
  output logic [63:0][6:0] links
);

  // Start with every destination unreachable
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reachable <= '0;
    end else if (write_valid) begin
      reachable[write_dest] <= write_reachable;
    end
  end

  // Links of unreachable destinations are never folded, so they need no reset
  always_ff @(posedge clk) begin
    if (write_valid) begin
      links[write_dest] <= write_link;
    end
  end

endmodule
