// Link selection pass

module mtr_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic [127:0] link_up,
  input  logic         flip,
  output logic         read_valid,
  output logic [5:0]   read_dest,
  output logic         read_half,
  input  logic [63:0]  read_data,
  output logic         trigger,
  output logic         pass_busy,
  output logic         pass_done,
  output logic         result_valid,
  output logic [5:0]   result_dest,
  output logic [6:0]   result_pick,
  output logic         result_reachable,
  output logic         dest_lost,
  output logic [63:0]  reachable,
  input  logic [63:0]  pick_read_select,
  output logic [6:0]   pick_read_pick,
  output logic         pick_read_reachable
);

  // Lowest set bit of a 16-bit group
  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    first_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_16 = 4'(i);
      end
    end
  endfunction

  // Lowest set bit of eight group flags
  function automatic logic [2:0] first_of_8(input logic [7:0] bits);
    first_of_8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_8 = 3'(i);
      end
    end
  endfunction

  logic [127:0]     link_q;
  logic [127:0]     link_prev_q;
  logic             link_change_q;
  logic             init_seen_q;
  logic             start;
  logic             pass_active_q;
  logic             pending_q;
  logic             issuing_q;
  logic [6:0]       read_count_q;
  logic             request1_valid_q;
  logic [6:0]       request1_count_q;
  logic             request2_valid_q;
  logic [6:0]       request2_count_q;
  logic [63:0]      request2_select_q;
  logic             request3_valid_q;
  logic [6:0]       request3_count_q;
  logic             low_enable;
  logic             high_enable;
  logic             low_clk;
  logic             high_clk;
  logic [63:0]      mask_low_q;
  logic [63:0]      mask_high_q;
  logic [6:0]       fetch_pick;
  logic             fetch_reachable;
  logic [6:0]       fetch_start;
  logic [6:0]       fetch_pick_q;
  logic             fetch_reachable_q;
  logic [6:0]       fetch_start_q;
  logic             s0_valid_q;
  logic [5:0]       s0_dest_q;
  logic [6:0]       s0_pick_q;
  logic             s0_reachable_q;
  logic [6:0]       s0_start_q;
  logic [127:0]     surviving;
  logic [127:0]     at_or_after;
  logic [127:0]     surviving_after;
  logic [7:0]       after_any;
  logic [7:0][3:0]  after_index;
  logic [7:0]       all_any;
  logic [7:0][3:0]  all_index;
  logic             s1_valid_q;
  logic [5:0]       s1_dest_q;
  logic [6:0]       s1_pick_q;
  logic             s1_reachable_q;
  logic [6:0]       s1_start_q;
  logic             s1_keep_q;
  logic [7:0]       s1_after_any_q;
  logic [7:0][3:0]  s1_after_index_q;
  logic [7:0]       s1_all_any_q;
  logic [7:0][3:0]  s1_all_index_q;
  logic [2:0]       after_group;
  logic [2:0]       all_group;
  logic [6:0]       after_pick;
  logic [6:0]       all_pick;
  logic [6:0]       new_pick;
  logic             new_reachable;
  logic [6:0]       new_start;
  logic             s2_valid_q;
  logic [5:0]       s2_dest_q;
  logic [6:0]       s2_pick_q;
  logic             s2_reachable_q;
  logic [6:0]       s2_start_q;
  logic             s2_changed_q;
  logic [63:0]      s2_write_q;
  logic             changed;
  logic             s2_lost_q;
  logic             last_result;
  logic             pass_done_q;
  logic [63:0][6:0] pick_q;
  logic [63:0]      reachable_q;
  logic [63:0][6:0] start_q;

  // Register link state and detect a change
  always_ff @(posedge clk) begin
    link_q <= link_up;
    link_prev_q <= link_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_change_q <= 1'b0;
      init_seen_q <= 1'b0;
    end else begin
      link_change_q <= |(link_q ^ link_prev_q);
      init_seen_q <= init_done;
    end
  end

  // Trigger on a change, a flip or the end of the post-reset clear
  assign trigger = init_done & (link_change_q | flip | ~init_seen_q);
  assign start = ~pass_active_q & (trigger | pending_q);
  assign last_result = s2_valid_q & (s2_dest_q == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active_q <= 1'b0;
      pending_q <= 1'b0;
      issuing_q <= 1'b0;
      read_count_q <= 7'd0;
      pass_done_q <= 1'b0;
    end else begin
      pass_done_q <= last_result;
      if (start) begin
        pass_active_q <= 1'b1;
      end else if (last_result) begin
        pass_active_q <= 1'b0;
      end
      if (start) begin
        pending_q <= 1'b0;
      end else if (trigger) begin
        pending_q <= 1'b1;
      end
      if (start) begin
        issuing_q <= 1'b1;
      end else if (read_count_q == 7'd127) begin
        issuing_q <= 1'b0;
      end
      if (issuing_q) begin
        read_count_q <= read_count_q + 7'd1;
      end
    end
  end

  // Read both halves of each destination in turn
  assign read_valid = issuing_q;
  assign read_dest = read_count_q[6:1];
  assign read_half = read_count_q[0];

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request1_valid_q <= 1'b0;
      request1_count_q <= 7'd0;
      request2_valid_q <= 1'b0;
      request2_count_q <= 7'd0;
      request2_select_q <= '0;
      request3_valid_q <= 1'b0;
      request3_count_q <= 7'd0;
    end else begin
      request1_valid_q <= issuing_q;
      request1_count_q <= read_count_q;
      request2_valid_q <= request1_valid_q;
      request2_count_q <= request1_count_q;
      request2_select_q <= 64'd1 << request1_count_q[6:1];
      request3_valid_q <= request2_valid_q;
      request3_count_q <= request2_count_q;
    end
  end

  // Capture the mask halves
  assign low_enable = request3_valid_q & ~request3_count_q[0];
  assign high_enable = request3_valid_q & request3_count_q[0];

  mtr_clock_gate u_low_gate (
    .clk      (clk),
    .enable   (low_enable),
    .scan_en  (scan_en),
    .gated_clk(low_clk)
  );

  mtr_clock_gate u_high_gate (
    .clk      (clk),
    .enable   (high_enable),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    mask_low_q <= read_data;
  end

  always_ff @(posedge high_clk) begin
    mask_high_q <= read_data;
  end

  // Fetch the destination's table entry a cycle ahead of its second half, by one-hot select
  always_comb begin
    fetch_pick = 7'd0;
    fetch_reachable = 1'b0;
    fetch_start = 7'd0;
    for (int d = 0; d < 64; d++) begin
      fetch_pick = fetch_pick | ({7{request2_select_q[d]}} & pick_q[d]);
      fetch_reachable = fetch_reachable | (request2_select_q[d] & reachable_q[d]);
      fetch_start = fetch_start | ({7{request2_select_q[d]}} & start_q[d]);
    end
  end

  always_ff @(posedge clk) begin
    fetch_pick_q <= fetch_pick;
    fetch_reachable_q <= fetch_reachable;
    fetch_start_q <= fetch_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
      s0_dest_q <= 6'd0;
      s0_pick_q <= 7'd0;
      s0_reachable_q <= 1'b0;
      s0_start_q <= 7'd0;
    end else begin
      s0_valid_q <= high_enable;
      if (high_enable) begin
        s0_dest_q <= request3_count_q[6:1];
        s0_pick_q <= fetch_pick_q;
        s0_reachable_q <= fetch_reachable_q;
        s0_start_q <= fetch_start_q;
      end
    end
  end

  // Find the first surviving link per group of 16, from the start and from 0
  assign surviving = {mask_high_q, mask_low_q} & link_q;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      at_or_after[i] = (7'(i) >= s0_start_q);
    end
  end

  assign surviving_after = surviving & at_or_after;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      after_any[g] = |surviving_after[16*g +: 16];
      after_index[g] = first_of_16(surviving_after[16*g +: 16]);
      all_any[g] = |surviving[16*g +: 16];
      all_index[g] = first_of_16(surviving[16*g +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_dest_q <= 6'd0;
      s1_pick_q <= 7'd0;
      s1_reachable_q <= 1'b0;
      s1_start_q <= 7'd0;
      s1_keep_q <= 1'b0;
      s1_after_any_q <= 8'd0;
      s1_after_index_q <= '0;
      s1_all_any_q <= 8'd0;
      s1_all_index_q <= '0;
    end else begin
      s1_valid_q <= s0_valid_q;
      s1_dest_q <= s0_dest_q;
      s1_pick_q <= s0_pick_q;
      s1_reachable_q <= s0_reachable_q;
      s1_start_q <= s0_start_q;
      s1_keep_q <= s0_reachable_q & surviving[s0_pick_q];
      s1_after_any_q <= after_any;
      s1_after_index_q <= after_index;
      s1_all_any_q <= all_any;
      s1_all_index_q <= all_index;
    end
  end

  // Keep a surviving pick, else take the first link from the start with wrap
  assign after_group = first_of_8(s1_after_any_q);
  assign all_group = first_of_8(s1_all_any_q);
  assign after_pick = {after_group, s1_after_index_q[after_group]};
  assign all_pick = {all_group, s1_all_index_q[all_group]};

  always_comb begin
    new_pick = s1_pick_q;
    new_reachable = 1'b0;
    new_start = s1_start_q;
    if (s1_keep_q) begin
      new_reachable = 1'b1;
    end else if (|s1_after_any_q) begin
      new_pick = after_pick;
      new_reachable = 1'b1;
      new_start = after_pick + 7'd1;
    end else if (|s1_all_any_q) begin
      new_pick = all_pick;
      new_reachable = 1'b1;
      new_start = all_pick + 7'd1;
    end
  end

  // Flag a change without comparing picks, because a pick that is not kept never equals the old one
  assign changed = s1_valid_q & ~s1_keep_q & ((|s1_all_any_q) | s1_reachable_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_dest_q <= 6'd0;
      s2_pick_q <= 7'd0;
      s2_reachable_q <= 1'b0;
      s2_start_q <= 7'd0;
      s2_changed_q <= 1'b0;
      s2_write_q <= '0;
      s2_lost_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_dest_q <= s1_dest_q;
      s2_pick_q <= new_pick;
      s2_reachable_q <= new_reachable;
      s2_start_q <= new_start;
      s2_changed_q <= changed;
      s2_write_q <= {63'd0, changed} << s1_dest_q;
      s2_lost_q <= s1_valid_q & s1_reachable_q & ~new_reachable;
    end
  end

  // Write changed entries of the pick table, one clock gate per destination
  for (genvar d = 0; d < 64; d++) begin : g_entry
    logic       entry_enable;
    logic       entry_clk;
    logic [6:0] entry_pick_q;
    logic       entry_reachable_q;
    logic [6:0] entry_start_q;

    assign entry_enable = s2_write_q[d] | ~rst_n;

    mtr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_enable),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_pick_q <= 7'd0;
        entry_reachable_q <= 1'b0;
        entry_start_q <= 7'(2 * d);
      end else begin
        entry_pick_q <= s2_pick_q;
        entry_reachable_q <= s2_reachable_q;
        entry_start_q <= s2_start_q;
      end
    end

    assign pick_q[d] = entry_pick_q;
    assign reachable_q[d] = entry_reachable_q;
    assign start_q[d] = entry_start_q;
  end

  // Read the table for the register port by one-hot select
  always_comb begin
    pick_read_pick = 7'd0;
    pick_read_reachable = 1'b0;
    for (int d = 0; d < 64; d++) begin
      pick_read_pick = pick_read_pick | ({7{pick_read_select[d]}} & pick_q[d]);
      pick_read_reachable = pick_read_reachable | (pick_read_select[d] & reachable_q[d]);
    end
  end

  assign pass_busy = pass_active_q | pending_q;
  assign pass_done = pass_done_q;
  assign result_valid = s2_changed_q;
  assign result_dest = s2_dest_q;
  assign result_pick = s2_pick_q;
  assign result_reachable = s2_reachable_q;
  assign dest_lost = s2_lost_q;
  assign reachable = reachable_q;

endmodule
