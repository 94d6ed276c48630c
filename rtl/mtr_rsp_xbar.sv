// Lookup response crossbar

module mtr_rsp_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic [3:0]        slice_rsp_valid,
  input  logic [3:0][1:0]   slice_rsp_port,
  input  logic [3:0][127:0] slice_rsp_links,
  output logic [3:0]        port_rsp_valid,
  output logic [3:0][127:0] port_rsp_links
);

  logic [3:0] port_hit;
  logic [3:0] valid_q;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [3:0]   hit;
    logic [127:0] links;
    logic         links_enable;
    logic         links_clk;
    logic [127:0] links_q;

    // Match each slice response to this port
    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign hit[s] = slice_rsp_valid[s] & (slice_rsp_port[s] == 2'(p));
    end

    assign port_hit[p] = |hit;

    // Select the matching slice's link set
    assign links = ({128{hit[0]}} & slice_rsp_links[0]) | ({128{hit[1]}} & slice_rsp_links[1]) | ({128{hit[2]}} & slice_rsp_links[2]) | ({128{hit[3]}} & slice_rsp_links[3]);

    // Load the link set through the port's clock gate, clearing it in reset once the slices are idle
    assign links_enable = port_hit[p] | ~rst_n;

    mtr_clock_gate u_links_gate (
      .clk      (clk),
      .enable   (links_enable),
      .scan_en  (scan_en),
      .gated_clk(links_clk)
    );

    always_ff @(posedge links_clk) begin
      links_q <= links;
    end

    assign port_rsp_links[p] = links_q;
  end

  // Register valid per port, cleared from the first edge of a reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      valid_q <= 4'b0000;
    end else begin
      valid_q <= port_hit;
    end
  end

  assign port_rsp_valid = valid_q;

endmodule
