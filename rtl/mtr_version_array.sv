// Group version bits

module mtr_version_array (
  input  logic           clk,
  input  logic           reset_n,

  input  logic [1:0]     flip_valid,
  input  logic [1:0][7:0] flip_row,

  input  logic [8:0]     lookup_index,
  output logic           lookup_version,

  input  logic [8:0]     sweep_index,
  output logic           sweep_version
);

  logic [255:0]      even_bits;
  logic [255:0]      odd_bits;
  logic [255:0]      even_flip;
  logic [255:0]      odd_flip;
  logic              lookup_stored;
  logic              lookup_pending;
  logic              sweep_stored;
  logic              sweep_pending;
  logic              lookup_flip_valid;
  logic [7:0]        lookup_flip_row;
  logic              sweep_flip_valid;
  logic [7:0]        sweep_flip_row;

  // Decode one flip per half
  always_comb begin
    even_flip = '0;
    even_flip[flip_row[0]] = flip_valid[0];
  end

  always_comb begin
    odd_flip = '0;
    odd_flip[flip_row[1]] = flip_valid[1];
  end

  // Apply flips, bank A active after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      even_bits <= '0;
      odd_bits  <= '0;
    end else begin
      even_bits <= even_bits ^ even_flip;
      odd_bits  <= odd_bits ^ odd_flip;
    end
  end

  // Read the lookup port with the flip of this edge bypassed
  assign lookup_stored  = lookup_index[0] ? odd_bits[lookup_index[8:1]] : even_bits[lookup_index[8:1]];
  assign lookup_flip_valid = lookup_index[0] ? flip_valid[1] : flip_valid[0];
  assign lookup_flip_row   = lookup_index[0] ? flip_row[1] : flip_row[0];
  assign lookup_pending    = lookup_flip_valid & (lookup_flip_row == lookup_index[8:1]);
  assign lookup_version = lookup_stored ^ lookup_pending;

  // Read the sweep port the same way
  assign sweep_stored  = sweep_index[0] ? odd_bits[sweep_index[8:1]] : even_bits[sweep_index[8:1]];
  assign sweep_flip_valid = sweep_index[0] ? flip_valid[1] : flip_valid[0];
  assign sweep_flip_row   = sweep_index[0] ? flip_row[1] : flip_row[0];
  assign sweep_pending    = sweep_flip_valid & (sweep_flip_row == sweep_index[8:1]);
  assign sweep_version = sweep_stored ^ sweep_pending;

endmodule
