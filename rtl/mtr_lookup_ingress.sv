// Lookup ingress skid buffer

module mtr_lookup_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        init_done,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [10:0] req_group,
  output logic        head_valid,
  output logic [10:0] head_group,
  input  logic        pop
);

  logic        ready_q;
  logic        head_valid_q;
  logic        tail_valid_q;
  logic [10:0] head_group_q;
  logic [10:0] tail_group_q;
  logic        push;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic        load_head_from_tail;
  logic        load_head_from_input;
  logic        load_tail;

  // Drop ready in the cycle the reset reaches the buffer
  assign req_ready = ready_q & port_rst_n;
  assign push = req_valid & req_ready;

  // Steer the incoming request and the tail
  assign load_head_from_tail = pop & tail_valid_q;
  assign load_head_from_input = push & ~tail_valid_q & (pop | ~head_valid_q);
  assign load_tail = push & ~load_head_from_input;

  always_comb begin
    head_valid_next = head_valid_q;
    tail_valid_next = tail_valid_q;
    if (pop) begin
      head_valid_next = tail_valid_q | push;
      tail_valid_next = tail_valid_q & push;
    end else if (push) begin
      head_valid_next = 1'b1;
      tail_valid_next = head_valid_q;
    end
  end

  // Update entry state and registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      ready_q <= init_done & ~tail_valid_next;
    end
  end

  // Move group numbers
  always_ff @(posedge clk) begin
    if (load_head_from_tail) begin
      head_group_q <= tail_group_q;
    end else if (load_head_from_input) begin
      head_group_q <= req_group;
    end
    if (load_tail) begin
      tail_group_q <= req_group;
    end
  end

  assign head_valid = head_valid_q;
  assign head_group = head_group_q;

endmodule
