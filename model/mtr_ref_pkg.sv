// Repair engine reference model

package mtr_ref_pkg;

  // Sizes
  localparam int GROUPS = 2048;
  localparam int DESTS  = 64;
  localparam int LINKS  = 128;
  localparam int SLICES = 4;
  localparam int PORTS  = 4;

  // Timing and bounds
  localparam int LOOKUP_LATENCY       = 7;
  localparam int VERSION_READ_OFFSET  = 3;
  localparam int CORE_RESET_MIN       = 16;
  localparam int CFG_RESET_MIN        = 4;
  localparam int ACCESS_CORE_BOUND    = 64;
  localparam int REPAIR_LIMIT         = 1400;

  // Register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_STATUS       = 16'h0001;
  localparam logic [15:0] REG_IRQ_STATUS   = 16'h0002;
  localparam logic [15:0] REG_IRQ_ENABLE   = 16'h0003;
  localparam logic [15:0] REG_REPAIR_CYCLES = 16'h0004;
  localparam logic [15:0] REG_LOST_LO      = 16'h0005;
  localparam logic [15:0] REG_LOST_HI      = 16'h0006;
  localparam logic [15:0] REG_PICK         = 16'h0100;
  localparam logic [15:0] REG_MEMBER       = 16'h1000;
  localparam logic [15:0] REG_LINKSET      = 16'h4000;

  localparam logic [31:0] ID_VALUE      = 32'h4D54_5201;
  localparam logic [31:0] ABORTED_RDATA = 32'hFFFF_FFFF;

  localparam int STATUS_INIT_DONE   = 0;
  localparam int STATUS_PASS_BUSY   = 1;
  localparam int STATUS_REPAIR_BUSY = 2;
  localparam int STATUS_RESET_SEEN  = 3;
  localparam int IRQ_REPAIR_DONE    = 0;
  localparam int IRQ_DEST_LOST      = 1;

  // Requests that can meet on one address or resource
  typedef enum int {
    PORTS_ON_ONE_SLICE,
    LOOKUP_AGAINST_SWEEP_WRITE,
    FLIP_AND_LOOKUP_SAME_CYCLE,
    COMMIT_DURING_SWEEP,
    INTAKE_AGAINST_RECOMPUTE,
    READBACK_AGAINST_LOOKUPS,
    MEMBER_ACCESS_AGAINST_SWEEP,
    REACH_AND_LINK_CHANGE,
    SECOND_LINK_CHANGE,
    CORE_RESET_DURING_ACCESS,
    CFG_RESET_DURING_ACCESS
  } contention_e;

  // Address helpers
  function automatic int slice_of(int group);
    return group & 3;
  endfunction

  function automatic int group_at(int slice, int index);
    return (index << 2) | slice;
  endfunction

  function automatic logic [15:0] member_addr(int group, int half);
    return REG_MEMBER + 16'(2 * group + half);
  endfunction

  function automatic logic [15:0] linkset_addr(int group, int word);
    return REG_LINKSET + 16'(4 * group + word);
  endfunction

  function automatic logic [15:0] pick_addr(int dest);
    return REG_PICK + 16'(dest);
  endfunction

  function automatic logic [127:0] onehot(logic [6:0] link);
    logic [127:0] value;
    value = '0;
    value[link] = 1'b1;
    return value;
  endfunction

  // First surviving link at or after start, wrapping at 127
  function automatic logic [6:0] first_surviving(logic [127:0] surviving, logic [6:0] start);
    logic [6:0] link;
    for (int step = 0; step < LINKS; step++) begin
      link = start + 7'(step);
      if (surviving[link]) return link;
    end
    return start;
  endfunction

  // A lookup sees a flip written in its version-read cycle or before
  function automatic bit lookup_sees_flip(longint accept_cycle, longint flip_cycle);
    return flip_cycle <= accept_cycle + VERSION_READ_OFFSET;
  endfunction

  // Read data that a core reset may leave for an access in flight
  function automatic bit read_allowed_after_core_reset(logic [31:0] seen, logic [31:0] before_reset);
    return seen == ABORTED_RDATA || seen == before_reset;
  endfunction

  // Outcome of each case, as the testbench reports it
  function automatic string outcome(contention_e kind);
    case (kind)
      PORTS_ON_ONE_SLICE:          return "one grant per slice and cycle, round-robin, nothing lost, order kept";
      LOOKUP_AGAINST_SWEEP_WRITE:  return "lookup reads, write and flip wait, lookup returns the active set";
      FLIP_AND_LOOKUP_SAME_CYCLE:  return "lookup with its version read in the flip's write cycle returns the new set";
      COMMIT_DURING_SWEEP:         return "refold lands last, set is the new bitmap folded with current picks";
      INTAKE_AGAINST_RECOMPUTE:    return "recompute read wins, flip after both halves, flip triggers a pass";
      READBACK_AGAINST_LOOKUPS:    return "lookups win, read-back bounded by the starvation guard";
      MEMBER_ACCESS_AGAINST_SWEEP: return "register access takes the member SRAM, sweep waits one cycle";
      REACH_AND_LINK_CHANGE:       return "picks after the last pass reflect both changes";
      SECOND_LINK_CHANGE:          return "new full lap, every group folded with the newest picks";
      CORE_RESET_DURING_ACCESS:    return "access acknowledged with 0xFFFFFFFF or its data, never replayed";
      CFG_RESET_DURING_ACCESS:     return "each access returns its own data, a write lands once or not at all";
      default:                     return "unknown";
    endcase
  endfunction

  class mtr_ref;
    logic [63:0]  member     [GROUPS];
    logic [127:0] mask       [DESTS];
    logic [127:0] link_up;
    logic [6:0]   pick       [DESTS];
    logic         reachable  [DESTS];
    logic [6:0]   start      [DESTS];
    logic         start_known[DESTS];
    logic [31:0]  staged_low [SLICES];

    function new();
      link_up = '1;
      reset();
    endfunction

    // Apply the core reset and its post-reset clear
    function void reset();
      for (int g = 0; g < GROUPS; g++) member[g] = '0;
      for (int d = 0; d < DESTS; d++) begin
        mask[d] = '0;
        pick[d] = '0;
        reachable[d] = 1'b0;
        start[d] = 7'((2 * d) % LINKS);
        start_known[d] = 1'b1;
      end
      for (int s = 0; s < SLICES; s++) staged_low[s] = '0;
    endfunction

    function void set_link_up(logic [127:0] value);
      link_up = value;
    endfunction

    function void set_mask(int dest, logic [127:0] value);
      mask[dest] = value;
    endfunction

    function logic [127:0] surviving(int dest);
      return mask[dest] & link_up;
    endfunction

    // Member writes: half 0 stages, half 1 commits
    function void write_member(int group, int half, logic [31:0] value);
      if (half == 0)
        staged_low[slice_of(group)] = value;
      else
        member[group] = {value, staged_low[slice_of(group)]};
    endfunction

    // Recompute pass over every destination
    function void run_pass(output logic [63:0] changed, output logic [63:0] lost_now,
                           output logic [63:0] unsure);
      logic [127:0] alive;
      logic [6:0]   old_pick;
      logic         old_reachable;
      changed = '0;
      lost_now = '0;
      unsure = '0;
      for (int d = 0; d < DESTS; d++) begin
        alive = surviving(d);
        old_pick = pick[d];
        old_reachable = reachable[d];
        if (alive == '0) begin
          reachable[d] = 1'b0;
        end else if (!(reachable[d] && alive[pick[d]])) begin
          // An unreachable destination has no current pick, so it picks again from its start
          if (!start_known[d]) unsure[d] = 1'b1;
          pick[d] = first_surviving(alive, start[d]);
          start[d] = pick[d] + 7'd1;
          start_known[d] = 1'b1;
          reachable[d] = 1'b1;
        end
        if (pick[d] != old_pick || reachable[d] != old_reachable) changed[d] = 1'b1;
        if (old_reachable && !reachable[d]) lost_now[d] = 1'b1;
      end
    endfunction

    // Take a pick read from the design where the pass order left it open
    function void adopt_pick(int dest, logic [6:0] seen_pick, logic seen_reachable, bit may_have_moved);
      if (seen_reachable) begin
        if (!(reachable[dest] && seen_pick == pick[dest])) begin
          start[dest] = seen_pick + 7'd1;
          start_known[dest] = 1'b1;
        end else if (may_have_moved) begin
          start_known[dest] = 1'b0;
        end
        pick[dest] = seen_pick;
      end
      reachable[dest] = seen_reachable;
    endfunction

    // A pick is legal when it survives, and reachable means some link survives
    function bit pick_legal(int dest, logic [6:0] seen_pick, logic seen_reachable);
      logic [127:0] alive;
      alive = surviving(dest);
      if (seen_reachable) return alive[seen_pick];
      return alive == '0;
    endfunction

    function logic [127:0] fold(logic [63:0] members);
      logic [127:0] links;
      links = '0;
      for (int d = 0; d < DESTS; d++)
        if (members[d] && reachable[d]) links[pick[d]] = 1'b1;
      return links;
    endfunction

    function logic [127:0] link_set(int group);
      return fold(member[group]);
    endfunction

    function logic [63:0] lost();
      logic [63:0] value;
      for (int d = 0; d < DESTS; d++) value[d] = !reachable[d];
      return value;
    endfunction

    // Register read values
    function logic [31:0] pick_word(int dest);
      return {23'd0, reachable[dest], 1'b0, pick[dest]};
    endfunction

    function logic [31:0] member_word(int group, int half);
      return half == 0 ? member[group][31:0] : member[group][63:32];
    endfunction

    function logic [31:0] linkset_word(int group, int word);
      logic [127:0] links;
      links = link_set(group);
      return links[32*word +: 32];
    endfunction

    // Final set of a group whose commit meets a sweep of it
    function logic [127:0] commit_outcome(int group);
      return link_set(group);
    endfunction
  endclass

endpackage
