// Lookup request crossbar

module mtr_req_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][10:0] head_group,
  output logic [3:0]       pop,
  input  logic [3:0]       slice_hold,
  output logic [3:0]       slice_req_valid,
  output logic [3:0][8:0]  slice_req_index,
  output logic [3:0][1:0]  slice_req_port
);

  logic [3:0]  hold_q;
  logic [15:0] grant;

  // Register hold requests from the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 4'b0000;
    end else begin
      hold_q <= slice_hold;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [3:0]  request;
    logic [3:0]  upper;
    logic [3:0]  winner;
    logic [3:0]  upper_winner;
    logic [3:0]  lower_winner;
    logic [3:0]  above_winner;
    logic        granted;
    logic [1:0]  grant_port;
    logic [8:0]  grant_index;
    logic [3:0]  upper_q;
    logic        valid_q;
    logic [8:0]  index_q;
    logic [1:0]  port_q;

    // Collect the heads that target this slice
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign request[p] = head_valid[p] & (head_group[p][1:0] == 2'(s)) & ~hold_q[s];
    end

    // Grant the lowest request at or above the pointer, else the lowest overall
    assign upper = request & upper_q;
    assign upper_winner = upper & ~{upper[2:0], 1'b0} & ~{upper[1:0], 2'b00} & ~{upper[0], 3'b000};
    assign lower_winner = request & ~{request[2:0], 1'b0} & ~{request[1:0], 2'b00} & ~{request[0], 3'b000};
    assign winner = (|upper) ? upper_winner : lower_winner;
    assign granted = |request;
    assign grant[4*s +: 4] = winner;
    assign above_winner = {winner[2] | winner[1] | winner[0], winner[1] | winner[0], winner[0], 1'b0};

    // Encode the winner and select its index
    assign grant_port = {winner[3] | winner[2], winner[3] | winner[1]};
    assign grant_index = ({9{winner[0]}} & head_group[0][10:2]) | ({9{winner[1]}} & head_group[1][10:2]) | ({9{winner[2]}} & head_group[2][10:2]) | ({9{winner[3]}} & head_group[3][10:2]);

    // Load the crossbar register and move the pointer above the winner
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        index_q <= 9'd0;
        port_q <= 2'd0;
        upper_q <= 4'b1111;
      end else begin
        valid_q <= granted;
        if (granted) begin
          index_q <= grant_index;
          port_q <= grant_port;
          upper_q <= above_winner;
        end
      end
    end

    assign slice_req_valid[s] = valid_q;
    assign slice_req_index[s] = index_q;
    assign slice_req_port[s] = port_q;
  end

  // Pop each granted head
  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign pop[p] = grant[p] | grant[4+p] | grant[8+p] | grant[12+p];
  end

endmodule
