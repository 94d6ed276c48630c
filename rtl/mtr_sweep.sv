// Sweep sequencer, write slots and register access

module mtr_sweep (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              sweep_message,
  input  logic [63:0]       sweep_dirty,
  output logic              sweep_busy,
  output logic              init_done,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [11:0]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic              access_ready,
  output logic              access_done,
  output logic [31:0]       access_rdata,

  output logic [1:0]        member_ce,
  output logic              member_we,
  output logic [7:0]        member_addr,
  output logic [63:0]       member_wdata,
  input  logic [1:0][63:0]  member_rdata,

  output logic [63:0]       fold_members,
  output logic              fold_active,
  output logic              fold_accept,
  input  logic              fold_last,
  input  logic [127:0]      fold_result,

  output logic [8:0]        version_index,
  input  logic              version,
  output logic [1:0]        flip_valid,
  output logic [1:0][7:0]   flip_row,

  output logic [1:0]        slot_request,
  output logic [1:0]        slot_bank,
  output logic [1:0][7:0]   slot_row,
  input  logic [1:0]        slot_grant,
  output logic [1:0][127:0] slot_data,

  output logic              readback_request,
  output logic              readback_bank,
  output logic [8:0]        readback_index,
  output logic [1:0]        readback_word,
  input  logic              readback_grant,
  input  logic              readback_valid,
  input  logic [31:0]       readback_data,

  output logic              clear_request,
  output logic [7:0]        clear_row,
  input  logic              clear_grant
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_START,
    ACCESS_REFOLD,
    ACCESS_FLIP,
    ACCESS_MEMBER_READ,
    ACCESS_LINK_VERSION,
    ACCESS_LINK_REQUEST,
    ACCESS_LINK_READ
  } access_state_t;

  logic                clearing;

  access_state_t       access_state;
  access_state_t       access_state_next;
  logic                access_version;
  logic                access_clk;
  logic                access_accept;
  logic                access_taken;
  logic                access_free;
  logic                access_write_q;
  logic [11:0]         access_addr_q;
  logic [31:0]         access_wdata_q;
  logic                access_complete;
  logic                op_write;
  logic                op_link;
  logic [8:0]          op_index;
  logic [1:0]          op_word;
  logic [31:0]         op_wdata;
  logic                op_start;
  logic                stage_write;
  logic                commit_write;
  logic                member_read;
  logic                link_read;
  logic                ignored_write;
  logic                refold_issue;
  logic                refold_flip;
  logic                member_read_capture;
  logic                link_read_capture;
  logic                staging_clk;
  logic [31:0]         staged;
  logic                member_wdata_clk;
  logic                readback_version;
  logic                readback_pending;

  logic                message;
  logic [9:0]          lap_left;
  logic [9:0]          lap_left_next;
  logic [1:0]          sweep_inflight;
  logic [8:0]          position;
  logic                sweep_pending;
  logic                sweep_issue;
  logic                sweep_commit;
  logic                busy_next;
  logic                vector_clk;
  logic [63:0]         sweep_vector;

  logic [1:0]          credit_used;
  logic                credit_ok;
  logic                member_op;
  logic [8:0]          op_address;

  logic                read_valid;
  logic                read_access;
  logic                read_refold;
  logic [8:0]          read_index;
  logic                read_version;
  logic                data_valid;
  logic                data_access;
  logic                data_refold;
  logic [8:0]          data_index;
  logic                data_version;
  logic [63:0]         member_line;

  logic [2:0]          entry_valid;
  logic [2:0][8:0]     entry_index;
  logic [2:0]          entry_refold;
  logic [2:0]          entry_version;
  logic [2:0]          entry_version_next;
  logic [2:0]          shifted_version;
  logic                incoming_version;
  logic                head_bank;
  logic [63:0]         head_members;
  logic [2:1][63:0]    spare_members;
  logic [2:0]          shifted_valid;
  logic [2:0][8:0]     shifted_index;
  logic [2:0]          shifted_refold;
  logic [2:0][63:0]    shifted_members;
  logic [2:0]          enqueue_slot;
  logic [2:0][63:0]    next_members;
  logic                enqueue;
  logic                dequeue;
  logic                skip;
  logic                head_parity;
  logic                fold_ready;
  logic                queue_clk;

  logic [1:0]          enter_slot;
  logic [1:0]          slot_hold;
  logic [1:0]          slot_issued;
  logic [1:0]          slot_refold;
  logic [1:0]          slot_target_bank;
  logic [1:0][7:0]     slot_target_row;
  logic [1:0]          slot_sweep_next;

  // Match a group against the flips of this edge
  function automatic logic flip_match(input logic [8:0] index);
    return flip_valid[index[0]] & (flip_row[index[0]] == index[8:1]);
  endfunction

  // Clear bank A and the member bitmaps after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (clearing && clear_grant) begin
      clear_row <= clear_row + 8'd1;
      clearing  <= clear_row != 8'hff;
      init_done <= clear_row == 8'hff;
    end
  end

  assign clear_request = clearing;

  // Register the access at the port
  // The request is held until acc_ready, so the fields are taken every cycle
  // and access_taken marks the cycle that holds an accepted one.
  assign access_accept = access_valid & access_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_taken <= 1'b0;
    end else begin
      access_taken <= access_accept;
    end
  end

  always_ff @(posedge clk) begin
    access_write_q <= access_write;
    access_addr_q  <= access_addr;
    access_wdata_q <= access_wdata;
  end

  // Capture the accepted access for its whole run
  mtr_clock_gate u_access_gate (
    .clk      (clk),
    .enable   (access_taken),
    .scan_en  (scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    op_write <= access_write_q;
    op_link  <= access_addr_q[11];
    op_index <= access_addr_q[10:2];
    op_word  <= access_addr_q[1:0];
    op_wdata <= access_wdata_q;
  end

  // Decode the access
  assign op_start      = access_state == ACCESS_START;
  assign stage_write   = op_start & ~op_link & op_write & ~op_word[0];
  assign commit_write  = op_start & ~op_link & op_write & op_word[0];
  assign member_read   = op_start & ~op_link & ~op_write;
  assign link_read     = op_start & op_link & ~op_write;
  assign ignored_write = op_start & op_link & op_write;

  assign refold_issue        = (access_state == ACCESS_REFOLD) & credit_ok;
  assign refold_flip         = (access_state == ACCESS_FLIP) & |(slot_issued & slot_refold);
  assign member_read_capture = data_valid & data_access;
  assign link_read_capture   = (access_state == ACCESS_LINK_READ) & readback_valid;
  assign access_complete     = stage_write | ignored_write | refold_flip | member_read_capture | link_read_capture;

  // Step the access
  always_comb begin
    access_state_next = access_state;
    case (access_state)
      ACCESS_IDLE: begin
        if (access_taken) begin
          access_state_next = ACCESS_START;
        end
      end
      ACCESS_START: begin
        if (commit_write) begin
          access_state_next = ACCESS_REFOLD;
        end else if (member_read) begin
          access_state_next = ACCESS_MEMBER_READ;
        end else if (link_read) begin
          access_state_next = ACCESS_LINK_VERSION;
        end else begin
          access_state_next = ACCESS_IDLE;
        end
      end
      ACCESS_REFOLD: begin
        if (refold_issue) begin
          access_state_next = ACCESS_FLIP;
        end
      end
      ACCESS_FLIP: begin
        if (refold_flip) begin
          access_state_next = ACCESS_IDLE;
        end
      end
      ACCESS_MEMBER_READ: begin
        if (member_read_capture) begin
          access_state_next = ACCESS_IDLE;
        end
      end
      ACCESS_LINK_VERSION: begin
        access_state_next = ACCESS_LINK_REQUEST;
      end
      ACCESS_LINK_REQUEST: begin
        if (readback_grant) begin
          access_state_next = ACCESS_LINK_READ;
        end
      end
      ACCESS_LINK_READ: begin
        if (link_read_capture) begin
          access_state_next = ACCESS_IDLE;
        end
      end
      default: begin
        access_state_next = ACCESS_IDLE;
      end
    endcase
  end

  // Give the sweep version port to the access from a register, to keep its select fast
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_state   <= ACCESS_IDLE;
      access_version <= 1'b0;
    end else begin
      access_state   <= access_state_next;
      access_version <= (access_state_next == ACCESS_REFOLD) | (access_state_next == ACCESS_LINK_VERSION);
    end
  end

  // Report completion, ready again in the same cycle
  // Only the last gate of acc_ready sees the port: it falls on acceptance.
  assign access_free = init_done & (access_state == ACCESS_IDLE) & ~access_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_ready <= 1'b0;
      access_done  <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_ready <= (access_free & ~access_valid) | (access_free & ~access_ready) |
                      (init_done & access_complete);
      access_done  <= access_complete;
      if (member_read_capture) begin
        access_rdata <= op_word[0] ? member_line[63:32] : member_line[31:0];
      end else if (link_read_capture) begin
        access_rdata <= readback_data;
      end else if (access_complete) begin
        access_rdata <= '0;
      end
    end
  end

  // Stage the low half of a member write
  mtr_clock_gate u_staging_gate (
    .clk      (clk),
    .enable   (stage_write | ~reset_n),
    .scan_en  (scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!reset_n) begin
      staged <= '0;
    end else begin
      staged <= op_wdata;
    end
  end

  // Resolve the read-back bank once, then follow the flips of its group
  assign readback_pending = flip_match(op_index);
  assign readback_request = access_state == ACCESS_LINK_REQUEST;
  assign readback_bank    = readback_version ^ readback_pending;
  assign readback_index   = op_index;
  assign readback_word    = op_word;

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_LINK_VERSION) begin
      readback_version <= version;
    end else if (readback_request) begin
      readback_version <= readback_bank;
    end
  end

  // Restart a full lap on every sweep message
  assign message       = sweep_message & init_done;
  assign sweep_commit  = dequeue & ~entry_refold[0];
  assign sweep_pending = lap_left > {8'd0, sweep_inflight};
  assign lap_left_next = message ? 10'd512 : lap_left - {9'd0, sweep_commit};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lap_left       <= '0;
      sweep_inflight <= '0;
      position       <= '0;
    end else begin
      lap_left       <= lap_left_next;
      sweep_inflight <= sweep_inflight + {1'b0, sweep_issue} - {1'b0, sweep_commit};
      position       <= position + {8'd0, sweep_issue};
    end
  end

  // The assertions below hold once a reset has reached the sweep. From a
  // random power-up state, reset_n may read high at the first edges, before
  // the reset reaches this register through the top's synchronizer and the
  // slice's reset register. This flag has no load outside the assertions, so
  // synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  // A lap never has more groups in flight than it has left
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) {8'd0, sweep_inflight} <= lap_left);

  // Hold busy until the lap is done and its writes have flipped
  assign slot_sweep_next[0] = slot_request[0] & ~(enter_slot[0] ? entry_refold[0] : slot_refold[0]);
  assign slot_sweep_next[1] = slot_request[1] & ~(enter_slot[1] ? entry_refold[0] : slot_refold[1]);
  assign busy_next          = (lap_left_next != '0) | |slot_sweep_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_busy <= 1'b0;
    end else begin
      sweep_busy <= busy_next;
    end
  end

  // Merge dirty destinations, clear the vector when the sweep ends
  // The gate runs while the sweep is busy and the registers hold until its
  // last cycle. Its enable comes from registers only: the gate's clock pin
  // sits near the root of the tree, a whole insertion delay ahead of the
  // registers that compute busy_next.
  mtr_clock_gate u_vector_gate (
    .clk      (clk),
    .enable   (message | sweep_busy | ~reset_n),
    .scan_en  (scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (!reset_n) begin
      sweep_vector <= '0;
    end else if (message) begin
      sweep_vector <= sweep_vector | sweep_dirty;
    end else if (!busy_next) begin
      sweep_vector <= '0;
    end
  end

  // Choose the member SRAM user: clear, access, refold, then sweep
  assign credit_ok   = (credit_used != 2'd3) | dequeue;
  assign sweep_issue = sweep_pending & credit_ok & ~clearing & ~commit_write & ~member_read & ~access_version;
  assign member_op   = commit_write | member_read | refold_issue | sweep_issue;
  assign op_address  = sweep_issue ? position : op_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_used <= '0;
    end else begin
      credit_used <= credit_used + {1'b0, refold_issue | sweep_issue} - {1'b0, dequeue};
    end
  end

  // Load the member SRAM port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      member_ce <= '0;
      member_we <= 1'b0;
    end else begin
      member_ce[0] <= clearing | (member_op & ~op_address[0]);
      member_ce[1] <= clearing | (member_op & op_address[0]);
      member_we    <= clearing | commit_write;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      member_addr <= clear_row;
    end else if (member_op) begin
      member_addr <= op_address[8:1];
    end
  end

  // Zero write data during the clear, then the committed bitmap
  mtr_clock_gate u_member_wdata_gate (
    .clk      (clk),
    .enable   (commit_write | ~reset_n),
    .scan_en  (scan_en),
    .gated_clk(member_wdata_clk)
  );

  always_ff @(posedge member_wdata_clk) begin
    if (!reset_n) begin
      member_wdata <= '0;
    end else begin
      member_wdata <= {op_wdata, staged};
    end
  end

  // Track member reads through the SRAM
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid  <= 1'b0;
      read_access <= 1'b0;
      read_refold <= 1'b0;
      data_valid  <= 1'b0;
      data_access <= 1'b0;
      data_refold <= 1'b0;
    end else begin
      read_valid  <= member_read | refold_issue | sweep_issue;
      read_access <= member_read;
      read_refold <= refold_issue;
      data_valid  <= read_valid;
      data_access <= read_access;
      data_refold <= read_refold;
    end
  end

  // Read the version of a group as its member read issues, then follow its flips
  assign version_index = access_version ? op_index : position;

  always_ff @(posedge clk) begin
    read_index   <= op_address;
    read_version <= version;
    data_index   <= read_index;
    data_version <= read_version ^ flip_match(read_index);
  end

  assign member_line = member_rdata[data_index[0]];

  // Test the head group against the sweep vector
  assign head_parity  = entry_index[0][0];
  assign skip         = ~entry_refold[0] & ~|(head_members & sweep_vector);
  assign fold_ready   = fold_last & ~slot_hold[head_parity];
  assign dequeue      = entry_valid[0] & (skip | fold_ready);
  assign fold_members = head_members;
  assign fold_active  = entry_valid[0] & ~skip;
  assign fold_accept  = fold_active & fold_ready;
  assign enter_slot   = {2{fold_accept}} & {head_parity, ~head_parity};

  // Queue member data that arrives while the head waits
  assign enqueue = data_valid & ~data_access;

  always_comb begin
    if (dequeue) begin
      shifted_valid   = {1'b0, entry_valid[2:1]};
      shifted_index   = {entry_index[2], entry_index[2:1]};
      shifted_refold  = {1'b0, entry_refold[2:1]};
      shifted_version = {1'b0, entry_version_next[2:1]};
      shifted_members = {spare_members[2], spare_members[2:1]};
    end else begin
      shifted_valid   = entry_valid;
      shifted_index   = entry_index;
      shifted_refold  = entry_refold;
      shifted_version = entry_version_next;
      shifted_members = {spare_members[2:1], head_members};
    end
  end

  assign enqueue_slot[0] = enqueue & ~shifted_valid[0];
  assign enqueue_slot[1] = enqueue & shifted_valid[0] & ~shifted_valid[1];
  assign enqueue_slot[2] = enqueue & shifted_valid[1] & ~shifted_valid[2];

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      next_members[entry] = enqueue_slot[entry] ? member_line : shifted_members[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid  <= '0;
      entry_refold <= '0;
    end else begin
      entry_valid  <= shifted_valid | enqueue_slot;
      for (int entry = 0; entry < 3; entry++) begin
        entry_refold[entry] <= enqueue_slot[entry] ? data_refold : shifted_refold[entry];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      entry_version_next[entry] = entry_version[entry] ^ flip_match(entry_index[entry]);
    end
  end

  assign incoming_version = data_version ^ flip_match(data_index);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      entry_index[entry]   <= enqueue_slot[entry] ? data_index : shifted_index[entry];
      entry_version[entry] <= enqueue_slot[entry] ? incoming_version : shifted_version[entry];
    end
  end

  // Credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !(enqueue & shifted_valid[2]));

  // The head resets to zero so that the fold gives zero data for the clear
  mtr_clock_gate u_queue_gate (
    .clk      (clk),
    .enable   (enqueue | dequeue | ~reset_n),
    .scan_en  (scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      head_members <= '0;
    end else begin
      head_members <= next_members[0];
    end
  end

  always_ff @(posedge queue_clk) begin
    spare_members <= next_members[2:1];
  end

  // Resolve the bank as the fold enters its slot, since only that slot flips the group
  assign head_bank = ~(entry_version[0] ^ flip_match(entry_index[0]));

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         data_clk;
    logic [127:0] data;

    assign slot_request[slot] = enter_slot[slot] | slot_hold[slot];
    assign slot_bank[slot]    = slot_hold[slot] ? slot_target_bank[slot] : head_bank;
    assign slot_row[slot]     = slot_hold[slot] ? slot_target_row[slot] : entry_index[0][8:1];
    assign flip_valid[slot]   = slot_issued[slot];
    assign flip_row[slot]     = slot_target_row[slot];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_hold[slot]   <= 1'b0;
        slot_issued[slot] <= 1'b0;
        slot_refold[slot] <= 1'b0;
      end else begin
        slot_hold[slot]   <= slot_request[slot] & ~slot_grant[slot];
        slot_issued[slot] <= slot_request[slot] & slot_grant[slot];
        if (enter_slot[slot]) begin
          slot_refold[slot] <= entry_refold[0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (enter_slot[slot]) begin
        slot_target_bank[slot] <= head_bank;
        slot_target_row[slot]  <= entry_index[0][8:1];
      end
    end

    // Slot data drives the SRAM write data, and is zero while clearing
    mtr_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (enter_slot[slot] | clearing),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= fold_result;
    end

    assign slot_data[slot] = data;
  end

endmodule
