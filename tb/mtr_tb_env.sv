// Testbench environment

package mtr_tb_env_pkg;
  import mtr_ref_pkg::*;

  // An acknowledge needs the edge that takes the request and two synchronizer edges
  localparam int ACK_EDGES_MIN = 3;

  // Cycles in which reg_ack is watched after a request held through a reset falls
  localparam int HELD_WATCH_CYCLES = 24;

  class mtr_env;
    virtual mtr_tb_if vif;
    event   drive;

    // Values for the design inputs, copied to the pins by the bench module
    logic         pin_core_rst_n;
    logic         pin_cfg_rst_n;
    logic [3:0]   pin_lk_req_valid;
    logic [43:0]  pin_lk_req_group;
    logic         pin_reach_valid;
    logic [5:0]   pin_reach_dest;
    logic [127:0] pin_reach_mask;
    logic [127:0] pin_link_up;
    logic         pin_reg_req;
    logic         pin_reg_write;
    logic [15:0]  pin_reg_addr;
    logic [31:0]  pin_reg_wdata;
    logic         pin_scan_en;
    logic         pin_test_mode;
    logic [8:0]   pin_scan_in;

    real    core_period;
    real    cfg_period;
    mtr_ref model;
    string  test_name;
    int     seed;
    int     errors;
    longint cycle;
    longint cfg_cycle;

    //--------------------------------------------------------------------------
    // Reporting
    //--------------------------------------------------------------------------

    function automatic void fail(string what);
      errors++;
      if (errors > 25) return;
      $display("ERROR %s cycle %0d: %s", test_name, cycle, what);
      if (errors == 25) begin
        $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
        $finish;
      end
    endfunction

    function automatic void note(string what);
      $display("[%0d] %s: %s", cycle, test_name, what);
    endfunction

    function automatic bit chance(int percent);
      return ($urandom % 100) < percent;
    endfunction

    function automatic int pick_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    //--------------------------------------------------------------------------
    // Expectations for lookups
    //--------------------------------------------------------------------------

    // Per destination, what a pick may have been since the model last settled
    logic [127:0] hist       [DESTS];
    bit           touched    [DESTS];
    logic [6:0]   base_pick  [DESTS];
    bit           base_reach [DESTS];
    // Per group, every bitmap and the bits common to all since then
    logic [63:0]  member_hist  [GROUPS];
    logic [63:0]  member_common[GROUPS];
    bit           pin_valid    [GROUPS];
    logic [127:0] pin_value    [GROUPS];
    bit           picks_known;

    // Align every expectation with the model after convergence
    function automatic void settle_all();
      for (int d = 0; d < DESTS; d++) begin
        base_pick[d] = model.pick[d];
        base_reach[d] = model.reachable[d];
        touched[d] = 1'b0;
        hist[d] = model.reachable[d] ? onehot(model.pick[d]) : '0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        member_hist[g] = model.member[g];
        member_common[g] = model.member[g];
        pin_valid[g] = 1'b0;
      end
    endfunction

    // Record a new link or mask state that passes may read
    function automatic void note_state();
      logic [127:0] alive;
      for (int d = 0; d < DESTS; d++) begin
        alive = model.surviving(d);
        if (base_reach[d] ? !alive[base_pick[d]] : alive != '0) touched[d] = 1'b1;
        if (touched[d]) hist[d] |= alive;
      end
      for (int g = 0; g < GROUPS; g++) pin_valid[g] = 1'b0;
      picks_known = 1'b0;
    endfunction

    function automatic void note_member(int group, logic [63:0] bitmap);
      member_hist[group] |= bitmap;
      member_common[group] &= bitmap;
      pin_valid[group] = 1'b0;
    endfunction

    // A commit is acknowledged after its flip, so later lookups see it
    function automatic void settle_group(int group);
      bit picks_final;
      member_hist[group] = model.member[group];
      member_common[group] = model.member[group];
      picks_final = 1'b1;
      for (int d = 0; d < DESTS; d++)
        if (model.member[group][d] && touched[d]) picks_final = 1'b0;
      if (!picks_final && picks_known) begin
        pin_valid[group] = 1'b1;
        pin_value[group] = model.link_set(group);
      end
    endfunction

    function automatic void expectation(int group, output logic [127:0] required,
                                        output logic [127:0] allowed);
      if (pin_valid[group]) begin
        required = pin_value[group];
        allowed = pin_value[group];
        return;
      end
      required = '0;
      allowed = '0;
      for (int d = 0; d < DESTS; d++) begin
        if (member_hist[group][d]) allowed |= hist[d];
        if (member_common[group][d] && !touched[d] && base_reach[d]) required[base_pick[d]] = 1'b1;
      end
    endfunction

    //--------------------------------------------------------------------------
    // Lookup traffic
    //--------------------------------------------------------------------------

    typedef enum int {LK_OFF, LK_SPREAD, LK_RANDOM, LK_SLICE, LK_GROUPS, LK_SCAN} lookup_mode_e;

    typedef struct {
      int           group;
      longint       accepted;
      logic [127:0] required;
      logic [127:0] allowed;
      bit           exact;
    } lookup_t;

    typedef struct {
      int           group;
      longint       accepted;
      logic [127:0] links;
    } trace_t;

    lookup_mode_e lk_mode;
    logic [3:0]   lk_ports;
    int           lk_rate;
    int           lk_slice;
    int           lk_every;
    bit           lk_by_port;
    int           lk_groups[$];
    int           populated[$];
    int           populated_in[SLICES][$];
    int           scan_next[PORTS];
    int           scan_index[PORTS][$];
    int           scan_round;
    bit           exact_latency;
    int           latency_bound;

    bit           req_pending[PORTS];
    int           req_group[PORTS];
    lookup_t      outstanding[PORTS][$];
    logic [127:0] last_links[PORTS];
    bit           hold_armed[PORTS];
    longint       accepted_count[PORTS];
    int           worst_exact_latency;

    bit           trace_on[GROUPS];
    trace_t       trace_log[$];

    // Throughput window
    bit           window_count_on;
    longint       window_cycles;
    longint       window_accepted;
    bit           window_bad;

    // Per-slice response order
    bit           slice_order_on;
    int           slice_order[SLICES][$];
    longint       slice_responses[SLICES];

    // Draw lookup traffic from a generator of its own
    // The test process and the per-cycle driver would otherwise share one
    // stream, and the test's stimulus would move with the design's timing.
    int unsigned traffic_state;

    function automatic int unsigned traffic_next();
      traffic_state ^= traffic_state << 13;
      traffic_state ^= traffic_state >> 17;
      traffic_state ^= traffic_state << 5;
      return traffic_state;
    endfunction

    function automatic int random_group_in(int slice);
      if (populated_in[slice].size() > 0 && (traffic_next() % 100) < 80)
        return populated_in[slice][traffic_next() % populated_in[slice].size()];
      return group_at(slice, int'(traffic_next() % 512));
    endfunction

    function automatic int random_group();
      return random_group_in(int'(traffic_next() % SLICES));
    endfunction

    function automatic bit choose_request(int port, output int group);
      group = 0;
      if (!lk_ports[port]) return 1'b0;
      if (lk_every > 1 && ((cycle + port) % lk_every) != 0) return 1'b0;
      case (lk_mode)
        LK_SPREAD: group = group_at(int'((port + cycle) % SLICES), int'(traffic_next() % 512));
        LK_RANDOM: begin
          if ((traffic_next() % 100) >= lk_rate) return 1'b0;
          group = random_group();
        end
        LK_SLICE: group = random_group_in(lk_slice);
        LK_GROUPS: begin
          if (lk_groups.size() == 0) return 1'b0;
          if (lk_by_port) group = lk_groups[port % lk_groups.size()];
          else group = lk_groups[traffic_next() % lk_groups.size()];
        end
        LK_SCAN: begin
          if (scan_next[port] >= scan_index[port].size()) return 1'b0;
          group = group_at(port, scan_index[port][scan_next[port]]);
          scan_next[port]++;
        end
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    function automatic void accept_lookup(int port, int group);
      lookup_t entry;
      entry.group = group;
      entry.accepted = cycle;
      entry.exact = exact_latency;
      expectation(group, entry.required, entry.allowed);
      outstanding[port].push_back(entry);
      accepted_count[port]++;
    endfunction

    function automatic void check_response(int port, logic [127:0] links);
      lookup_t entry;
      int latency;
      trace_t record;
      if (outstanding[port].size() == 0) begin
        fail($sformatf("port %0d response without an accepted request", port));
        return;
      end
      entry = outstanding[port].pop_front();
      latency = int'(cycle - entry.accepted);
      if (slice_order_on) slice_order[slice_of(entry.group)].push_back(port);
      slice_responses[slice_of(entry.group)]++;
      if (entry.exact && latency > worst_exact_latency) worst_exact_latency = latency;
      if (latency < LOOKUP_LATENCY)
        fail($sformatf("port %0d group %0d latency %0d, below %0d", port, entry.group, latency, LOOKUP_LATENCY));
      else if (entry.exact && latency != LOOKUP_LATENCY)
        fail($sformatf("port %0d group %0d accepted at %0d: latency %0d, expected %0d without contention",
                       port, entry.group, entry.accepted, latency, LOOKUP_LATENCY));
      else if (latency > latency_bound)
        fail($sformatf("port %0d group %0d latency %0d over %0d", port, entry.group, latency, latency_bound));
      if ((links & ~entry.allowed) != '0 || (entry.required & ~links) != '0) begin
        if (entry.required == entry.allowed)
          fail($sformatf("port %0d group %0d accepted at %0d: links %h, expected %h",
                         port, entry.group, entry.accepted, links, entry.required));
        else
          fail($sformatf("port %0d group %0d accepted at %0d: links %h outside [%h .. %h]",
                         port, entry.group, entry.accepted, links, entry.required, entry.allowed));
      end
      if (trace_on[entry.group]) begin
        record.group = entry.group;
        record.accepted = entry.accepted;
        record.links = links;
        trace_log.push_back(record);
      end
    endfunction

    //--------------------------------------------------------------------------
    // Reachability messages and link state
    //--------------------------------------------------------------------------

    typedef struct {
      int           dest;
      logic [127:0] mask;
    } reach_t;

    reach_t       reach_queue[$];
    bit           reach_pending;
    longint       reach_accept_cycle;
    bit           reach_flipped = 1'b1;
    longint       reach_flip_cycle;
    logic [127:0] link_up_cmd;
    longint       link_change_cycle;

    //--------------------------------------------------------------------------
    // Core-side driver and monitor, once per cycle at the falling edge
    //--------------------------------------------------------------------------

    bit     core_low_prev;
    longint reset_entry_cycle;
    longint release_cycle;
    bit     ready_wait;
    longint ready_rise_cycle;
    bit     irq_prev;
    longint irq_rise_cycle;
    bit     irq_level;

    realtime core_step_time;

    task automatic core_step();
      logic [3:0]   ready_now;
      logic [3:0]   rsp_now;
      logic         reach_ready_now;
      logic         core_low;
      logic [127:0] links;
      int           group;
      int           slices_seen;
      bit           all_offered;

      cycle++;
      core_step_time = $realtime;
      ready_now = vif.lk_req_ready;
      rsp_now = vif.lk_rsp_valid;
      reach_ready_now = vif.reach_ready;
      core_low = !pin_core_rst_n;

      // Check nothing is accepted or answered in reset
      if (core_low && !core_low_prev) reset_entry_cycle = cycle;
      if (core_low) begin
        if (ready_now != '0)
          fail($sformatf("lk_req_ready %b while core_rst_n is low", ready_now));
        if (reach_ready_now)
          fail("reach_ready high while core_rst_n is low");
        if (rsp_now != '0 && cycle != reset_entry_cycle)
          fail($sformatf("lk_rsp_valid %b for a dropped lookup in reset", rsp_now));
        if (vif.irq && cycle > reset_entry_cycle + 1)
          fail("irq high while core_rst_n is low");
      end

      // Check responses and held link sets
      for (int p = 0; p < PORTS; p++) begin
        links = vif.lk_rsp_links[128*p +: 128];
        if (rsp_now[p] === 1'b1) begin
          check_response(p, links);
          last_links[p] = links;
          hold_armed[p] = 1'b1;
        end else if (rsp_now[p] !== 1'b0) begin
          fail($sformatf("lk_rsp_valid[%0d] is %b", p, rsp_now[p]));
        end else if (hold_armed[p] && !core_low && links !== last_links[p]) begin
          fail($sformatf("port %0d links changed to %h while lk_rsp_valid is low", p, links));
          last_links[p] = links;
        end
      end

      // Drop lookups in flight when the core reset is seen
      if (core_low) begin
        for (int p = 0; p < PORTS; p++) begin
          outstanding[p].delete();
          hold_armed[p] = 1'b0;
        end
        ready_wait = 1'b1;
      end
      if (!core_low && core_low_prev) release_cycle = cycle;
      if (ready_wait && !core_low && ready_now == 4'hF) begin
        ready_wait = 1'b0;
        ready_rise_cycle = cycle;
      end

      // Apply link state
      if (pin_link_up !== link_up_cmd) begin
        pin_link_up = link_up_cmd;
        link_change_cycle = cycle;
      end

      // Offer lookups and take acceptances
      slices_seen = 0;
      all_offered = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (!req_pending[p] && choose_request(p, group)) begin
          req_pending[p] = 1'b1;
          req_group[p] = group;
        end
        pin_lk_req_valid[p] = req_pending[p];
        pin_lk_req_group[11*p +: 11] = 11'(req_group[p]);
        if (req_pending[p]) slices_seen |= 1 << slice_of(req_group[p]);
        else all_offered = 1'b0;
        if (req_pending[p] && ready_now[p] === 1'b1) begin
          accept_lookup(p, req_group[p]);
          req_pending[p] = 1'b0;
          if (window_count_on) window_accepted++;
        end
      end
      if (window_count_on) begin
        window_cycles++;
        if (!all_offered || slices_seen != 4'hF) window_bad = 1'b1;
      end

      // Offer reachability messages
      if (reach_accept_cycle == cycle - 1 && reach_ready_now)
        fail("reach_ready high in the cycle after an acceptance");
      if (!reach_flipped && (reach_ready_now === 1'b1 || core_low)) begin
        reach_flipped = 1'b1;
        reach_flip_cycle = cycle;
      end
      if (!reach_pending && reach_queue.size() > 0) begin
        reach_pending = 1'b1;
        pin_reach_dest = 6'(reach_queue[0].dest);
        pin_reach_mask = reach_queue[0].mask;
      end
      pin_reach_valid = reach_pending;
      if (reach_pending && reach_ready_now === 1'b1) begin
        model.set_mask(reach_queue[0].dest, reach_queue[0].mask);
        note_state();
        void'(reach_queue.pop_front());
        reach_pending = 1'b0;
        reach_accept_cycle = cycle;
        reach_flipped = 1'b0;
      end

      // Track the interrupt
      if (vif.irq !== 1'b0 && vif.irq !== 1'b1 && !core_low) fail($sformatf("irq is %b", vif.irq));
      if (vif.irq === 1'b1 && !irq_prev) irq_rise_cycle = cycle;
      irq_prev = (vif.irq === 1'b1);
      irq_level = (vif.irq === 1'b1);
      core_low_prev = core_low;
    endtask

    //--------------------------------------------------------------------------
    // Register port, driven and checked at the falling edge of cfg_clk
    //--------------------------------------------------------------------------

    typedef enum int {REG_IDLE, REG_WAIT_ACK, REG_WAIT_LOW} reg_state_e;
    typedef enum int {ACCESS_DONE, ACCESS_CUT} access_end_e;

    reg_state_e  reg_state;
    bit          reg_cmd_valid;
    bit          reg_cmd_write;
    logic [15:0] reg_cmd_addr;
    logic [31:0] reg_cmd_wdata;
    bit          reg_done;
    logic [31:0] reg_result;
    access_end_e reg_end;
    longint      reg_rise_cycle;
    longint      reg_ack_cycle;
    longint      reg_start_cfg;
    int          reg_timeout;
    bit          ack_prev;
    int          cfg_edges_in_reset;
    int          worst_access_cfg;
    realtime     cfg_step_time;
    longint      cfg_edge_count;
    longint      reg_rise_edges;

    // Acknowledge rises, counted by the bench module at the pin
    int          ack_rises;
    longint      ack_rise_edges;
    realtime     ack_rise_time;

    // Leave the register port to the test, which drives it at times of its own
    bit          reg_direct;

    function automatic void cfg_edge();
      cfg_edge_count++;
      if (!pin_cfg_rst_n) cfg_edges_in_reset++;
      else cfg_edges_in_reset = 0;
    endfunction

    // In direct mode the test may lower reg_req at the falling edge that cfg_step samples, so the
    // check that an acknowledge answers a request is made here, at the rise itself.
    function automatic void ack_rise();
      if (reg_direct && pin_cfg_rst_n && pin_reg_req !== 1'b1) fail("reg_ack rose without a request");
      ack_rises++;
      ack_rise_edges = cfg_edge_count;
      ack_rise_time = $realtime;
    endfunction

    task automatic cfg_step();
      logic ack_now;
      cfg_cycle++;
      cfg_step_time = $realtime;
      ack_now = vif.reg_ack;

      // Check the acknowledge in and out of reset
      if (!pin_cfg_rst_n) begin
        if (cfg_edges_in_reset >= 1 && ack_now !== 1'b0)
          fail($sformatf("reg_ack %b during cfg_rst_n", ack_now));
        if (reg_state != REG_IDLE) begin
          reg_end = ACCESS_CUT;
          reg_done = 1'b1;
          reg_state = REG_IDLE;
        end
        if (!reg_direct) pin_reg_req = 1'b0;
        ack_prev = 1'b0;
        return;
      end
      if (ack_now !== 1'b0 && ack_now !== 1'b1) fail($sformatf("reg_ack is %b", ack_now));
      if (reg_direct) begin
        ack_prev = (ack_now === 1'b1);
        return;
      end
      if (ack_now === 1'b1 && !ack_prev && pin_reg_req !== 1'b1)
        fail("reg_ack rose without a request");

      case (reg_state)
        REG_IDLE: begin
          if (reg_cmd_valid) issue_access();
        end
        REG_WAIT_ACK: begin
          if (ack_now === 1'b1) begin
            reg_result = vif.reg_rdata;
            reg_ack_cycle = cycle;
            pin_reg_req = 1'b0;
            reg_state = REG_WAIT_LOW;
            if (cfg_cycle - reg_start_cfg > worst_access_cfg) worst_access_cfg = int'(cfg_cycle - reg_start_cfg);
          end else if (cfg_cycle - reg_start_cfg > reg_timeout) begin
            fail($sformatf("no reg_ack for %s of %h within %0d cfg cycles",
                           pin_reg_write ? "write" : "read", pin_reg_addr, reg_timeout));
            pin_reg_req = 1'b0;
            reg_end = ACCESS_CUT;
            reg_done = 1'b1;
            reg_state = REG_IDLE;
          end
        end
        REG_WAIT_LOW: begin
          if (ack_now === 1'b0) begin
            reg_end = ACCESS_DONE;
            reg_done = 1'b1;
            reg_state = REG_IDLE;
          end else if (cfg_cycle - reg_start_cfg > reg_timeout) begin
            fail($sformatf("reg_ack stays high after reg_req fell, address %h", pin_reg_addr));
            reg_end = ACCESS_CUT;
            reg_done = 1'b1;
            reg_state = REG_IDLE;
          end
        end
        default: reg_state = REG_IDLE;
      endcase
      ack_prev = (ack_now === 1'b1);
    endtask

    function automatic void issue_access();
      pin_reg_write = reg_cmd_write;
      pin_reg_addr = reg_cmd_addr;
      pin_reg_wdata = reg_cmd_wdata;
      pin_reg_req = 1'b1;
      reg_cmd_valid = 1'b0;
      reg_rise_cycle = cycle;
      reg_rise_edges = cfg_edge_count;
      reg_start_cfg = cfg_cycle;
      reg_state = REG_WAIT_ACK;
    endfunction

    task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output access_end_e how);
      wait (reg_state == REG_IDLE && !reg_cmd_valid);
      reg_done = 1'b0;
      reg_cmd_write = write;
      reg_cmd_addr = addr;
      reg_cmd_wdata = wdata;
      reg_cmd_valid = 1'b1;

      // Raise the request at once when the acknowledge was just seen low at this falling edge
      if ($realtime == cfg_step_time && pin_cfg_rst_n && reg_state == REG_IDLE) begin
        issue_access();
        ->drive;
      end
      wait (reg_done);
      rdata = reg_result;
      how = reg_end;
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
      access_end_e how;
      reg_access(1'b0, addr, '0, rdata, how);
      if (how != ACCESS_DONE) fail($sformatf("read of %h did not complete", addr));
    endtask

    task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
      logic [31:0] rdata;
      access_end_e how;
      reg_access(1'b1, addr, wdata, rdata, how);
      if (how != ACCESS_DONE) fail($sformatf("write of %h did not complete", addr));
    endtask

    task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask,
                              input logic [31:0] value, input string what);
      logic [31:0] rdata;
      reg_read(addr, rdata);
      if ((rdata & mask) !== (value & mask))
        fail($sformatf("%s (address %h): read %h, expected %h under mask %h", what, addr, rdata, value, mask));
    endtask

    //--------------------------------------------------------------------------
    // Waiting
    //--------------------------------------------------------------------------

    task automatic core_wait(input int cycles);
      repeat (cycles) @(posedge vif.core_clk);
    endtask

    task automatic cfg_wait(input int cycles);
      repeat (cycles) @(posedge vif.cfg_clk);
    endtask

    task automatic drain_lookups(input int limit);
      longint deadline;
      bit busy;
      deadline = cycle + limit;
      forever begin
        busy = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (req_pending[p] || outstanding[p].size() > 0) busy = 1'b1;
        if (!busy) break;
        if (cycle > deadline) begin
          fail("lookups did not drain");
          break;
        end
        @(posedge vif.core_clk);
      end
    endtask

    task automatic lookups_off();
      lk_mode = LK_OFF;
      exact_latency = 1'b0;
      lk_every = 1;
      lk_by_port = 1'b0;
      drain_lookups(2000);
    endtask

    task automatic wait_ready(input int limit);
      longint deadline;
      deadline = cycle + limit;
      while (ready_wait || !pin_core_rst_n) begin
        if (cycle > deadline) begin
          fail($sformatf("lk_req_ready not all high within %0d cycles of the reset release", limit));
          break;
        end
        @(posedge vif.core_clk);
      end
    endtask

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    function automatic void model_core_reset();
      model.reset();
      settle_all();
      picks_known = 1'b1;
      lost_checked = 'x;
    endfunction

    task automatic core_reset_pulse(input int cycles);
      @(posedge vif.core_clk);
      #(core_period * (0.05 + 0.3 * ($urandom % 100) / 100.0));
      pin_core_rst_n = 1'b0;
      ->drive;
      model_core_reset();
      repeat (cycles) @(posedge vif.core_clk);
      #(core_period * (0.05 + 0.3 * ($urandom % 100) / 100.0));
      pin_core_rst_n = 1'b1;
      ->drive;
    endtask

    task automatic cfg_reset_pulse(input int cycles);
      @(posedge vif.cfg_clk);
      #(cfg_period * (0.05 + 0.3 * ($urandom % 100) / 100.0));
      pin_cfg_rst_n = 1'b0;
      ->drive;
      repeat (cycles) @(posedge vif.cfg_clk);
      #(cfg_period * (0.05 + 0.3 * ($urandom % 100) / 100.0));
      pin_cfg_rst_n = 1'b1;
      ->drive;
    endtask

    // Assert both pins at one instant, release each at its own minimum
    task automatic both_reset_pulse();
      @(posedge vif.core_clk);
      #(core_period * (0.05 + 0.3 * ($urandom % 100) / 100.0));
      pin_core_rst_n = 1'b0;
      pin_cfg_rst_n = 1'b0;
      ->drive;
      model_core_reset();
      fork
        begin
          repeat (CORE_RESET_MIN) @(posedge vif.core_clk);
          #(core_period * (0.05 + 0.3 * ($urandom % 100) / 100.0));
          pin_core_rst_n = 1'b1;
          ->drive;
        end
        begin
          repeat (CFG_RESET_MIN) @(posedge vif.cfg_clk);
          #(cfg_period * (0.05 + 0.3 * ($urandom % 100) / 100.0));
          pin_cfg_rst_n = 1'b1;
          ->drive;
        end
      join
    endtask

    //--------------------------------------------------------------------------
    // Engine control
    //--------------------------------------------------------------------------

    int          pick_round;
    int          pick_sample = 1;
    bit          register_map_check;
    logic [63:0] expected_lost_events;
    bit          lost_may_flicker;
    int          mask_chain;
    int          triggers;
  logic [63:0] chain_dests = '1;
    logic [63:0] members_pool = '1;

    function automatic void set_links(logic [127:0] value);
      if (value != link_up_cmd) triggers++;
      link_up_cmd = value;
      model.set_link_up(value);
      note_state();
    endfunction

    // Run the model's pass where a single pass over the final state is exact
    function automatic void model_pass();
      logic [63:0] changed;
      logic [63:0] lost_now;
      logic [63:0] unsure;
      model.run_pass(changed, lost_now, unsure);
      expected_lost_events |= lost_now;
      picks_known = (unsure == '0);
    endfunction

    task automatic send_reach(input int dest, input logic [127:0] mask);
      reach_t message;
      message.dest = dest;
      message.mask = mask;
      reach_queue.push_back(message);
      triggers++;
    endtask

    task automatic wait_reach_drained(input int limit);
      longint deadline;
      deadline = cycle + limit;
      while (reach_queue.size() > 0) begin
        if (cycle > deadline) begin
          fail("reachability messages not accepted in time");
          break;
        end
        @(posedge vif.core_clk);
      end
    endtask

    // Wait for repair_done with nothing busy, clearing status as it comes
    task automatic wait_repair(input int limit, output bit lost_seen, output bit done_seen);
      logic [31:0] status;
      logic [31:0] engine;
      longint deadline;
      lost_seen = 1'b0;
      done_seen = 1'b0;
      deadline = cycle + limit;
      // Let the last message flip its epoch and the last link change reach the pass
      while ((!reach_flipped || cycle < reach_flip_cycle + 8 || cycle < link_change_cycle + 8) && cycle <= deadline)
        @(posedge vif.core_clk);
      forever begin
        while (!irq_level && cycle <= deadline) @(posedge vif.core_clk);
        if (!irq_level) begin
          fail($sformatf("repair_done not seen within %0d cycles", limit));
          reg_read(REG_STATUS, engine);
          reg_read(REG_IRQ_STATUS, status);
          note($sformatf("STATUS %h, IRQ_STATUS %h after the wait", engine, status));
          return;
        end
        reg_read(REG_IRQ_STATUS, status);
        if (status[1:0] == 2'b00) fail("irq high with IRQ_STATUS clear");
        reg_write_word(REG_IRQ_STATUS, status);
        if (status[IRQ_DEST_LOST]) lost_seen = 1'b1;
        if (status[IRQ_REPAIR_DONE]) begin
          done_seen = 1'b1;
          reg_read(REG_STATUS, engine);
          if (!engine[STATUS_PASS_BUSY] && !engine[STATUS_REPAIR_BUSY]) break;
        end
      end
    endtask

    // Read every pick, check it survives, and take it where the model was unsure
    // Untouched destinations kept their picks, so a rotating few of them are enough
    task automatic read_picks(input bit adopt);
      logic [31:0] word;
      bit may_move;
      pick_round++;
      for (int d = 0; d < DESTS; d++) begin
        if (!touched[d] && (d + pick_round) % 16 != 0) continue;
        if (!adopt && (d + pick_round) % pick_sample != 0) continue;
        reg_read(pick_addr(d), word);
        if (!model.pick_legal(d, word[6:0], word[8]))
          fail($sformatf("PICK[%0d] = %h: pick %0d reachable %0d does not fit mask %h and link_up %h",
                         d, word, word[6:0], word[8], model.mask[d], model.link_up));
        if (adopt) begin
          may_move = touched[d];
          model.adopt_pick(d, word[6:0], word[8], may_move);
        end else if (word[8] !== model.reachable[d] || (word[8] && word[6:0] !== model.pick[d])) begin
          fail($sformatf("PICK[%0d] = %h, expected pick %0d reachable %0d", d, word,
                         model.pick[d], model.reachable[d]));
          model.adopt_pick(d, word[6:0], word[8], 1'b1);
        end
      end
      picks_known = 1'b1;
    endtask

    // Read the lost destinations when they changed, and every fourth time in any case
    logic [63:0] lost_checked;
    int          lost_round;

    task automatic check_lost();
      logic [63:0] lost;
      lost = model.lost();
      lost_round++;
      if (lost === lost_checked && lost_round % 4 != 0) return;
      lost_checked = lost;
      reg_expect(REG_LOST_LO, '1, lost[31:0], "LOST_LO");
      reg_expect(REG_LOST_HI, '1, lost[63:32], "LOST_HI");
    endtask

    // Finish a repair: picks, lost marks, interrupt, then exact lookups again
    task automatic converge(input bit certain, input bit pick_check, input int limit);
      logic [31:0] word;
      bit lost_seen;
      bit done_seen;
      wait_repair(limit, lost_seen, done_seen);
      if (!certain) begin
        model_pass();
        read_picks(1'b1);
      end else if (pick_check || !picks_known) begin
        read_picks(!picks_known);
      end
      if (certain && !lost_may_flicker && lost_seen != (expected_lost_events != '0))
        fail($sformatf("dest_lost %0d, expected %0d (destinations lost %h)", lost_seen,
                       expected_lost_events != '0, expected_lost_events));
      if (!certain && expected_lost_events != '0 && !lost_seen)
        fail($sformatf("dest_lost not set, destinations %h were lost", expected_lost_events));
      expected_lost_events = '0;
      lost_may_flicker = 1'b0;
      check_lost();
      core_wait(4);
      if (irq_level) begin
        // A trailing repair can end after the status was cleared
        reg_read(REG_IRQ_STATUS, word);
        if (word[1:0] == 2'b00) fail("irq high with IRQ_STATUS clear");
        reg_write_word(REG_IRQ_STATUS, word);
        core_wait(4);
        if (irq_level) fail($sformatf("irq stays high after IRQ_STATUS %h was cleared", word));
      end
      settle_all();
    endtask

    //--------------------------------------------------------------------------
    // Setup helpers
    //--------------------------------------------------------------------------

    task automatic write_member(input int group, input logic [63:0] bitmap);
      reg_write_word(member_addr(group, 0), bitmap[31:0]);
      model.write_member(group, 0, bitmap[31:0]);
      note_member(group, bitmap);
      reg_write_word(member_addr(group, 1), bitmap[63:32]);
      model.write_member(group, 1, bitmap[63:32]);
      settle_group(group);
    endtask

    function automatic void add_populated(int group);
      foreach (populated[i]) if (populated[i] == group) return;
      populated.push_back(group);
      populated_in[slice_of(group)].push_back(group);
    endfunction

    // Split the groups in two halves in a fixed pseudo-random order, an 11-bit LFSR sequence
    // The workload loads the first half and the random test the second, so that every version bit
    // steers a stored set in some run.
    function automatic void add_half(bit second);
      logic [10:0] state;
      int group;
      state = 11'd1;
      for (int step = 0; step < GROUPS; step++) begin
        group = step < GROUPS - 1 ? int'(state) : 0;
        if ((step >= GROUPS / 2) == second && !in_partition(group)) add_populated(group);
        state = {state[9:0], state[10] ^ state[8]};
      end
    endfunction

    function automatic bit in_partition(int group);
      return partition_base >= 0 && (group >> 2) >= partition_base && (group >> 2) < partition_base + 8;
    endfunction

    function automatic logic [63:0] random_members(int count, logic [63:0] allowed);
      logic [63:0] bitmap;
      int d;
      bitmap = '0;
      for (int i = 0; i < count; i++) begin
        d = int'($urandom % DESTS);
        if (allowed[d]) bitmap[d] = 1'b1;
      end
      if (bitmap == '0) begin
        for (int k = 0; k < DESTS; k++) if (allowed[k]) begin bitmap[k] = 1'b1; break; end
      end
      return bitmap;
    endfunction

    function automatic logic [127:0] random_mask(int count);
      logic [127:0] mask;
      mask = '0;
      for (int i = 0; i < count; i++) mask[$urandom % LINKS] = 1'b1;
      return mask;
    endfunction

    // Masks whose first survivors from most starts are links 120, 121 and on
    function automatic logic [127:0] chain_mask(int dest, int chain);
      logic [127:0] mask;
      int limit;
      mask = '0;
      for (int l = 120; l < 128; l++) if (l < 120 + chain || chance(40)) mask[l] = 1'b1;
      limit = model.start[dest] < 120 ? model.start[dest] : 0;
      for (int l = 0; l < limit - 1; l++) if (chance(12)) mask[l] = 1'b1;
      if (model.reachable[dest] && model.pick[dest] < 120) mask[model.pick[dest]] = 1'b0;
      return mask;
    endfunction

    function automatic int common_pick(output int users);
      int count[LINKS];
      int best;
      for (int l = 0; l < LINKS; l++) count[l] = 0;
      for (int d = 0; d < DESTS; d++) if (model.reachable[d]) count[model.pick[d]]++;
      best = 0;
      for (int l = 1; l < LINKS; l++) if (count[l] > count[best]) best = l;
      users = count[best];
      return best;
    endfunction

    task automatic clear_irq_status();
      reg_write_word(REG_IRQ_STATUS, 32'h3);
    endtask

    // Check the register map as it stands after a core reset
    task automatic check_fresh_registers();
      logic [31:0] word;
      reg_expect(REG_ID, '1, ID_VALUE, "ID");
      reg_expect(REG_STATUS, 32'h9, 32'h9, "STATUS after reset");
      reg_write_word(REG_STATUS, 32'h8);
      if (!register_map_check) begin
        reg_write_word(REG_IRQ_ENABLE, 32'h3);
        return;
      end
      reg_expect(REG_STATUS, 32'h8, 32'h0, "STATUS.reset_seen after write 1 to clear");
      reg_expect(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after reset");
      reg_expect(REG_LOST_LO, '1, '1, "LOST_LO after reset");
      reg_expect(REG_LOST_HI, '1, '1, "LOST_HI after reset");
      clear_irq_status();
      reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after write 1 to clear");
      reg_write_word(16'h0007, 32'hA5A5_5A5A);
      reg_expect(16'h0007, '1, '0, "unlisted address 0x0007");
      reg_expect(16'h0200, '1, '0, "unlisted address 0x0200");
      reg_expect(16'h2000, '1, '0, "unlisted address 0x2000");
      reg_expect(16'h6000, '1, '0, "unlisted address 0x6000");
      reg_write_word(REG_ID, 32'h0);
      reg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
      reg_write_word(REG_IRQ_ENABLE, 32'h3);
      reg_expect(REG_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE");
      reg_read(REG_REPAIR_CYCLES, word);
    endtask

    // Give every destination one group of eight in each slice, no two members of a group on one pick
    // Bring-up stages one low half per slice, so only these groups hold each low destination alone.
    int partition_base = -1;

    // Links 2d and 2d + 1 alone reach destination d, so no two destinations ever share a pick
    bit private_masks;

    // Every link reaches every destination, so the picks start at link 2d after bring-up
    bit full_masks;

    task automatic load_partition();
      int order[DESTS];
      logic [63:0] bitmap[8];
      logic [127:0] used[8];
      int count[8];
      int dest;
      int k;
      int other;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int i = 0; i < DESTS; i++) order[i] = i;
        for (int i = DESTS - 1; i > 0; i--) begin
          k = int'($urandom % (i + 1));
          other = order[i];
          order[i] = order[k];
          order[k] = other;
        end
        for (k = 0; k < 8; k++) begin
          bitmap[k] = '0;
          used[k] = '0;
          count[k] = 0;
        end
        foreach (order[i]) begin
          dest = order[i];
          k = 0;
          while (k < 8 && (count[k] == 8 || (model.reachable[dest] && used[k][model.pick[dest]]))) k++;
          if (k == 8) begin
            k = 0;
            while (count[k] == 8) k++;
          end
          bitmap[k][dest] = 1'b1;
          count[k]++;
          if (model.reachable[dest]) used[k][model.pick[dest]] = 1'b1;
        end
        for (k = 0; k < 8; k++) write_member(group_at(slice, partition_base + k), bitmap[k]);
      end
    endtask

    // Commit random members to a group, staging one low half per slice for all its commits
    bit load_staged[SLICES];

    task automatic load_group(input int group, input int members_per_group);
      logic [63:0] bitmap;
      bitmap = random_members(members_per_group, members_pool);
      if (!load_staged[slice_of(group)]) begin
        if ((bitmap[31:0] & chain_dests[31:0]) == '0) bitmap[pick_range(0, 31)] = 1'b1;
        reg_write_word(member_addr(group, 0), bitmap[31:0]);
        model.write_member(group, 0, bitmap[31:0]);
        load_staged[slice_of(group)] = 1'b1;
      end
      bitmap[31:0] = model.staged_low[slice_of(group)];
      if (bitmap == '0) bitmap[pick_range(32, 59)] = 1'b1;
      commit_high(group, bitmap);
    endtask

    // Reset everything, load masks and members, check every group
    task automatic bring_up(input int groups, input int members_per_group);
      int group;
      note($sformatf("bring-up with %0d groups", groups));
      pin_core_rst_n = 1'b0;
      pin_cfg_rst_n = 1'b0;
      ->drive;
      model_core_reset();
      repeat (CORE_RESET_MIN + 4) @(posedge vif.core_clk);
      repeat (CFG_RESET_MIN + 1) @(posedge vif.cfg_clk);
      #(core_period * 0.2);
      pin_core_rst_n = 1'b1;
      ->drive;
      cfg_wait(1);
      #(cfg_period * 0.25);
      pin_cfg_rst_n = 1'b1;
      ->drive;
      wait_ready(1200);
      note($sformatf("ready %0d cycles after the core reset release", ready_rise_cycle - release_cycle));
      check_fresh_registers();

      // Load reachability for every destination
      for (int d = 0; d < DESTS; d++)
        if (private_masks) send_reach(d, onehot(7'(2 * d)) | onehot(7'(2 * d + 1)));
        else if (full_masks) send_reach(d, '1);
        else send_reach(d, mask_chain > 0 && chain_dests[d] ? chain_mask(d, mask_chain)
                                                             : random_mask(12) | onehot(7'(pick_range(0, 127))));
      wait_reach_drained(4000);
      model_pass();
      pick_sample = 8;
      converge(1'b1, 1'b1, 6000);
      pick_sample = 1;

      // Load the partition groups with both halves, then the others
      if (partition_base >= 0) load_partition();
      for (int slice = 0; slice < SLICES; slice++) load_staged[slice] = 1'b0;
      for (int i = 0; i < groups; i++) begin
        if (populated.size() > i) group = populated[i];
        else begin
          group = int'($urandom % GROUPS);
          while (model.member[group] != '0) group = (group + 1) % GROUPS;
          add_populated(group);
        end
        load_group(group, members_per_group);
      end
      if (partition_base >= 0)
        for (int s = 0; s < SLICES; s++)
          for (int k = 0; k < 8; k++) add_populated(group_at(s, partition_base + k));
      settle_all();
      note("masks and members loaded");
      scan_all();
    endtask

    // Look up every group once, four slices per cycle
    // Between steps only the loaded groups and a rotating eighth of the others are looked up.
    task automatic scan_all(input bit full = 1'b1);
      bit listed[512];
      lookups_off();
      scan_round++;
      for (int p = 0; p < PORTS; p++) begin
        scan_next[p] = 0;
        scan_index[p].delete();
        for (int i = 0; i < 512; i++) listed[i] = full || (i + scan_round) % 8 == 0;
        foreach (populated_in[p][k]) listed[populated_in[p][k] >> 2] = 1'b1;
        for (int i = 0; i < 512; i++) if (listed[i]) scan_index[p].push_back(i);
      end
      lk_ports = 4'hF;
      exact_latency = 1'b1;
      lk_mode = LK_SCAN;
      while (scan_next[0] < scan_index[0].size() || scan_next[1] < scan_index[1].size() ||
             scan_next[2] < scan_index[2].size() || scan_next[3] < scan_index[3].size())
        @(posedge vif.core_clk);
      lookups_off();
    endtask

    //--------------------------------------------------------------------------
    // Shared test steps
    //--------------------------------------------------------------------------

    // Send one mask per destination and wait for the repair that follows
    task automatic send_chain_masks(input int chain, input logic [63:0] dests);
      for (int d = 0; d < DESTS; d++)
        if (dests[d]) send_reach(d, chain_mask(d, chain));
      wait_reach_drained(8000);
      model_pass();
      converge(1'b1, 1'b0, 12000);
    endtask

    task automatic restore_links();
      if (link_up_cmd != '1) begin
        set_links('1);
        model_pass();
        converge(1'b1, 1'b0, 8000);
      end
    endtask

    // Count the cycles in which a slice answered nothing during a window
    function automatic longint slice_gaps(int slice, longint responses_before, longint cycles);
      return cycles - (slice_responses[slice] - responses_before);
    endfunction

    function automatic logic [63:0] dests_below(int count);
      logic [63:0] value;
      value = '0;
      for (int d = 0; d < count; d++) value[d] = 1'b1;
      return value;
    endfunction

    //--------------------------------------------------------------------------
    // Sustained workload: throughput, latency, repair time, second link-downs
    //--------------------------------------------------------------------------

    task automatic test_workload();
      int users;
      int first;
      int second;
      longint first_down;
      longint second_down;
      longint window_start;
      longint pin_to_irq;
      logic [31:0] word;
      int delays[4] = '{1, 100, 400, 700};
      realtime activity_start;

      mask_chain = 1;
      add_half(1'b0);
      bring_up(GROUPS / 2, 12);

      // Measure the sustained rate with every port busy on four slices
      note("throughput window");
      activity_start = $realtime;
      lk_ports = 4'hF;
      lk_mode = LK_SPREAD;
      exact_latency = 1'b1;
      core_wait(8);
      window_cycles = 0;
      window_accepted = 0;
      window_bad = 1'b0;
      window_count_on = 1'b1;
      core_wait(1200);
      window_count_on = 1'b0;
      if (window_bad) fail("throughput window had a cycle without four requests to four slices");
      $display("FIGURE lookups_per_cycle %0.2f", real'(window_accepted) / real'(window_cycles));
      if (window_accepted != 4 * window_cycles)
        fail($sformatf("%0d lookups accepted in %0d cycles, expected four per cycle", window_accepted, window_cycles));

      // Take down the link that most destinations use, traffic running
      first = common_pick(users);
      note($sformatf("link %0d down, used by %0d destinations", first, users));
      set_links(link_up_cmd & ~onehot(7'(first)));
      model_pass();
      core_wait(3);
      first_down = link_change_cycle;
      reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.repair_busy during a repair");
      converge(1'b1, 1'b1, 6000);
      pin_to_irq = irq_rise_cycle - first_down;
      reg_read(REG_REPAIR_CYCLES, word);
      note($sformatf("repair: link_up change to irq %0d cycles, REPAIR_CYCLES %0d", pin_to_irq, word[15:0]));
      if (word[15:0] == 0 || pin_to_irq <= longint'(word[15:0]) || pin_to_irq > longint'(word[15:0]) + 16)
        fail($sformatf("REPAIR_CYCLES %0d does not fit the %0d cycles seen at the pins", word[15:0], pin_to_irq));
      if (pin_to_irq > REPAIR_LIMIT)
        fail($sformatf("repair took %0d cycles from the link-down, limit %0d", pin_to_irq, REPAIR_LIMIT));
      $display("FIGURE repair_cycles %0d", pin_to_irq);
      $display("FIGURE activity_end_ns %0.1f", $realtime);
      $display("FIGURE activity_start_ns %0.1f", activity_start);
      lookups_off();
      scan_all(1'b0);

      // Second link-down at several points of a repair
      foreach (delays[i]) begin
        restore_links();
        send_chain_masks(8, '1);
        first = common_pick(users);
        second = (first + 1) % LINKS;
        note($sformatf("second link-down %0d cycles into a repair: links %0d then %0d, %0d users",
                       delays[i], first, second, users));
        lk_mode = LK_SPREAD;
        exact_latency = 1'b1;
        core_wait(20);
        set_links(link_up_cmd & ~onehot(7'(first)));
        core_wait(2);
        first_down = link_change_cycle;
        while (cycle < first_down + delays[i] - 1) @(posedge vif.core_clk);
        set_links(link_up_cmd & ~onehot(7'(second)));
        model_pass();
        core_wait(2);
        second_down = link_change_cycle;
        if (second_down - first_down != delays[i])
          note($sformatf("second link-down landed %0d cycles after the first", second_down - first_down));
        converge(1'b1, 1'b0, 8000);
        pin_to_irq = irq_rise_cycle - second_down;
        note($sformatf("repair_cycles %0d from the second link-down, %0d from the first",
                       pin_to_irq, irq_rise_cycle - first_down));
        if (pin_to_irq > REPAIR_LIMIT)
          fail($sformatf("repair took %0d cycles from the second link-down at +%0d, limit %0d",
                         pin_to_irq, delays[i], REPAIR_LIMIT));
        lookups_off();
        scan_all(i == $size(delays) - 1);
      end

      $display("FIGURE lookup_latency_cycles %0d", worst_exact_latency);
    endtask
    //--------------------------------------------------------------------------
    // Core reset alone: mid-traffic, held valids, transfers in flight
    //--------------------------------------------------------------------------

    // Rebuild a little state after a core reset
    task automatic rebuild(input int groups);
      reg_write_word(REG_IRQ_ENABLE, 32'h3);
      for (int d = 0; d < DESTS; d++) send_reach(d, random_mask(10) | onehot(7'(pick_range(0, 127))));
      wait_reach_drained(4000);
      model_pass();
      converge(1'b1, 1'b0, 6000);
      for (int i = 0; i < groups; i++) begin
        add_populated(int'($urandom % GROUPS));
        write_member(populated[populated.size() - 1], random_members(6, '1));
      end
      settle_all();
    endtask

    function automatic void forget_populated();
      populated.delete();
      for (int s = 0; s < SLICES; s++) populated_in[s].delete();
    endfunction

    // Offer the first lookups after a reset from two pairs of ports, each pair on one slice
    // The arbiters leave reset with no port granted yet, so each pairing is rotated over the resets.
    int first_pairing;

    task automatic first_grants();
      int pairs[3][4] = '{'{0, 1, 2, 3}, '{0, 2, 1, 3}, '{0, 3, 1, 2}};
      int partition;
      int slice_a;
      longint accepted_before[PORTS];
      partition = first_pairing % 3;
      slice_a = (first_pairing / 3) % SLICES;
      first_pairing++;
      lk_groups.delete();
      for (int p = 0; p < PORTS; p++) lk_groups.push_back(0);
      for (int k = 0; k < PORTS; k++)
        lk_groups[pairs[partition][k]] = group_at(k < 2 ? slice_a : (slice_a + 2) % SLICES, int'($urandom % 512));
      note($sformatf("first lookups: ports %0d and %0d on slice %0d, ports %0d and %0d on slice %0d",
                     pairs[partition][0], pairs[partition][1], slice_a, pairs[partition][2], pairs[partition][3],
                     (slice_a + 2) % SLICES));
      for (int p = 0; p < PORTS; p++) accepted_before[p] = accepted_count[p];
      lk_ports = 4'hF;
      lk_by_port = 1'b1;
      lk_mode = LK_GROUPS;
      for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
        @(posedge vif.core_clk);
        if (accepted_count[0] != accepted_before[0] && accepted_count[1] != accepted_before[1] &&
            accepted_count[2] != accepted_before[2] && accepted_count[3] != accepted_before[3]) break;
      end
      lk_mode = LK_OFF;
      lookups_off();
    endtask

    // Checks after a core reset: ready rise, empty link sets, fresh registers
    task automatic check_after_core_reset(input bit first_access_done, input bit scan = 1'b1);
      logic [31:0] word;
      wait_ready(1200);
      note($sformatf("ports ready %0d cycles after the release", ready_rise_cycle - release_cycle));
      if (lk_mode == LK_OFF) first_grants();
      if (!first_access_done) reg_expect(REG_STATUS, 32'h9, 32'h9, "STATUS after a core reset");
      reg_write_word(REG_STATUS, 32'h8);
      reg_expect(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after a core reset");
      if (populated.size() > 0) begin
        reg_expect(member_addr(populated[0], 0), '1, '0, "MEMBER low half after the clear");
        reg_expect(member_addr(populated[0], 1), '1, '0, "MEMBER high half after the clear");
      end
      forget_populated();
      if (scan) scan_all();
    endtask

    task automatic test_reset_core();
      logic [31:0] rdata;
      access_end_e how;
      longint ref_read;
      longint ref_write;
      longint offset;
      longint span;
      bit is_write;
      bit must_abort;
      int group;
      int hammer;
      logic [31:0] seen;

      bring_up(24, 6);

      // Reset in mid-traffic with every valid held
      for (int trial = 0; trial < 3; trial++) begin
        note($sformatf("core reset in mid-traffic, trial %0d", trial));
        lk_mode = LK_RANDOM;
        lk_rate = 100;
        lk_ports = 4'hF;
        send_reach(int'($urandom % DESTS), random_mask(8) | 128'h1);
        send_reach(int'($urandom % DESTS), random_mask(8) | 128'h2);
        if (trial >= 1) begin
          set_links(link_up_cmd & ~onehot(7'(common_pick(span))));
          model_pass();
        end
        core_wait(pick_range(20, 400));
        core_reset_pulse(CORE_RESET_MIN);
        reg_read(REG_STATUS, rdata);
        if (rdata == ABORTED_RDATA)
          fail("STATUS read raised in the first cycle after the core reset was aborted");
        else if (rdata[STATUS_INIT_DONE] !== 1'b1 || rdata[STATUS_RESET_SEEN] !== 1'b1)
          fail($sformatf("STATUS %h in the first access after the core reset, init_done and reset_seen expected", rdata));
        set_links('1);
        check_after_core_reset(1'b1);
        wait_reach_drained(2000);
        rebuild(4);
        lookups_off();
        scan_all(1'b0);
      end

      // Reference access times with the slice SRAMs hammered, from a fresh reset
      lookups_off();
      core_reset_pulse(CORE_RESET_MIN);
      check_after_core_reset(1'b0);
      group = group_at(1, 8);
      hammer = group_at(1, 10);
      lk_ports = 4'hF;
      lk_mode = LK_GROUPS;
      lk_groups.delete();
      lk_groups.push_back(hammer);
      write_member(group, 64'h0000_0001_0000_0001);

      // Time the commit from an idle front end, as the trials below raise it
      reg_write_word(member_addr(group, 0), 32'h0000_0001);
      model.write_member(group, 0, 32'h0000_0001);
      cfg_wait(1);
      reg_write_word(member_addr(group, 1), 32'h0000_0001);
      model.write_member(group, 1, 32'h0000_0001);
      settle_group(group);
      ref_write = reg_ack_cycle - reg_rise_cycle;
      lk_groups[0] = group;
      core_wait(20);
      reg_read(linkset_addr(group, 0), rdata);
      ref_read = reg_ack_cycle - reg_rise_cycle;
      note($sformatf("reference access times under lookups: link-set read %0d, member commit %0d core cycles",
                     ref_read, ref_write));

      // Core reset in each cycle of a read and of a member commit
      // Each trial starts from the core reset that ended the one before.
      note(outcome(CORE_RESET_DURING_ACCESS));
      for (int trial = 0; trial < 20; trial++) begin
        is_write = trial % 2;
        span = is_write ? ref_write : ref_read;
        offset = (trial / 2) * (span + 20) / 10 + pick_range(0, 2);
        must_abort = offset >= 7 && offset + 45 <= span;
        write_member(group, 64'h0000_0001_0000_0001);
        lk_groups.delete();
        lk_groups.push_back(is_write ? hammer : group);
        lk_ports = 4'hF;
        lk_mode = LK_GROUPS;
        core_wait(20);
        if (is_write) begin
          reg_write_word(member_addr(group, 0), 32'h0000_0F0F);
          model.write_member(group, 0, 32'h0000_0F0F);
          note_member(group, {32'h00F0_0000, 32'h0000_0F0F});
        end
        cfg_wait(1);
        fork
          reg_access(is_write, is_write ? member_addr(group, 1) : linkset_addr(group, 0), 32'h00F0_0000, rdata, how);
          begin
            wait (reg_state == REG_WAIT_ACK);
            repeat (offset) @(posedge vif.core_clk);
            core_reset_pulse(CORE_RESET_MIN);
          end
        join
        note($sformatf("%s with core_rst_n falling %0d cycles after reg_req (access %0d cycles): reg_rdata %h",
                       is_write ? "member commit" : "link-set read", offset, span, rdata));
        if (how != ACCESS_DONE)
          fail($sformatf("%s with a core reset %0d cycles in never completed", is_write ? "commit" : "read", offset));
        else if (must_abort && rdata !== ABORTED_RDATA)
          fail($sformatf("%s with a core reset %0d cycles in (of %0d): reg_rdata %h, expected %h",
                         is_write ? "member commit" : "link-set read", offset, span, rdata, ABORTED_RDATA));
        else if (!is_write && !read_allowed_after_core_reset(rdata, 32'h0000_0000))
          fail($sformatf("link-set read with a core reset %0d cycles in returned %h", offset, rdata));
        reg_expect(REG_ID, '1, ID_VALUE, "first access after the reset");
        reg_expect(member_addr(group, 0), '1, '0, "member low half after the clear");

        // A commit raised before the front end could see the reset may wait and land after the clear
        reg_read(member_addr(group, 1), seen);
        if (seen !== '0 && !(offset < 7 && rdata !== ABORTED_RDATA && seen === 32'h00F0_0000))
          fail($sformatf("member high half %h after the clear, commit cut %0d cycles in with reg_rdata %h (replayed)",
                         seen, offset, rdata));
        wait_ready(1200);
        if (trial % 4 == 3) scan_all();
      end

      // Request in the first cfg cycle after a minimum core reset, at every phase
      for (int trial = 0; trial < 12; trial++) begin
        lookups_off();
        cfg_wait(1);
        #(cfg_period * trial / 12.0);
        core_reset_pulse(CORE_RESET_MIN);
        reg_read(REG_STATUS, rdata);
        note($sformatf("STATUS read raised in the first cfg cycle after a core reset, phase %0d/12: %h", trial, rdata));
        if (rdata == ABORTED_RDATA)
          fail($sformatf("request raised after the core reset ended was aborted (phase %0d/12)", trial));
        else if (rdata[STATUS_INIT_DONE] !== 1'b1)
          fail($sformatf("STATUS %h: access served before the post-reset clear finished", rdata));
        wait_ready(1200);
        first_grants();
      end
      lookups_off();
      check_reset_forgets();
    endtask

    // Poll STATUS until no pass and no repair runs
    task automatic wait_engine_idle(input int limit);
      logic [31:0] word;
      longint deadline;
      deadline = cycle + limit;
      forever begin
        reg_read(REG_STATUS, word);
        if (!word[STATUS_PASS_BUSY] && !word[STATUS_REPAIR_BUSY]) break;
        if (cycle > deadline) begin
          fail($sformatf("STATUS %h: pass or repair still busy after %0d cycles", word, limit));
          break;
        end
      end
    endtask

    // A core reset forgets every pick, and its pass finds nothing to sweep
    task automatic check_reset_forgets();
      logic [31:0] word;
      longint after_reset;
      longint quiet_pass;
      int dest;
      int link;
      int groups[SLICES];

      // Send a pick message that makes a destination reachable just before the reset
      note("picks and sweeps after a core reset");
      reg_write_word(REG_IRQ_ENABLE, 32'h3);
      dest = pick_range(0, DESTS - 1);
      send_reach(dest, random_mask(6) | onehot(7'(pick_range(0, 127))));
      wait_reach_drained(2000);
      model_pass();
      converge(1'b1, 1'b0, 6000);
      note($sformatf("destination %0d reachable on link %0d before the reset", dest, model.pick[dest]));
      core_reset_pulse(CORE_RESET_MIN);
      wait_ready(1200);

      // Time the repair that the post-reset pass opened
      wait_engine_idle(2000);
      reg_read(REG_REPAIR_CYCLES, word);
      after_reset = longint'(word[15:0]);

      // Fold every destination in one group of each slice: none is reachable yet
      for (int s = 0; s < SLICES; s++) begin
        groups[s] = group_at(s, pick_range(0, 511));
        write_member(groups[s], '1);
      end
      lk_groups.delete();
      for (int s = 0; s < SLICES; s++) lk_groups.push_back(groups[s]);
      lk_by_port = 1'b1;
      lk_ports = 4'hF;
      lk_mode = LK_GROUPS;
      core_wait(24);
      lookups_off();

      // Time a pass that changes no pick, and compare
      link = pick_range(0, 127);
      set_links(link_up_cmd ^ onehot(7'(link)));
      model_pass();
      core_wait(8);
      wait_engine_idle(2000);
      reg_read(REG_REPAIR_CYCLES, word);
      quiet_pass = longint'(word[15:0]);
      note($sformatf("REPAIR_CYCLES %0d after the reset, %0d for a pass that changes nothing", after_reset, quiet_pass));
      if (quiet_pass == 0)
        fail("REPAIR_CYCLES is 0 after a link change");
      else if (after_reset > quiet_pass + 4)
        fail($sformatf("the repair after a core reset took %0d cycles, but with nothing reachable it is one pass of %0d",
                       after_reset, quiet_pass));
      set_links(link_up_cmd ^ onehot(7'(link)));
      model_pass();
      core_wait(8);
      wait_engine_idle(2000);
    endtask

    //--------------------------------------------------------------------------
    // Configuration reset alone in each cycle of a transfer
    //--------------------------------------------------------------------------

    task automatic test_reset_cfg();
      logic [31:0] rdata;
      logic [31:0] seen;
      access_end_e how;
      int group;
      int other;
      int kind;
      logic [63:0] earlier;
      logic [63:0] later;
      logic [63:0] final_bitmap;
      bit landed;

      register_map_check = 1'b1;
      bring_up(24, 6);
      lk_mode = LK_RANDOM;
      lk_rate = 60;
      lk_ports = 4'hF;
      reg_read(member_addr(populated[0], 0), rdata);
      note($sformatf("reference member read %0d cfg cycles", worst_access_cfg));
      note(outcome(CFG_RESET_DURING_ACCESS));

      for (int trial = 0; trial < 36; trial++) begin
        kind = trial % 4;
        group = populated[trial % populated.size()];
        other = populated[(trial + 5) % populated.size()];
        earlier = model.member[group];
        later = earlier ^ (64'h1 << (trial % 64)) ^ 64'h8000_0000_0000_0000;
        if (kind == 2) begin
          lk_mode = LK_SLICE;
          lk_slice = slice_of(group);
        end else begin
          lk_mode = LK_RANDOM;
        end
        if (kind == 1) begin
          reg_write_word(member_addr(group, 0), later[31:0]);
          model.write_member(group, 0, later[31:0]);
          note_member(group, later);
        end
        fork
          case (kind)
            0: reg_access(1'b0, member_addr(group, trial % 2), '0, rdata, how);
            1: reg_access(1'b1, member_addr(group, 1), later[63:32], rdata, how);
            2: reg_access(1'b0, linkset_addr(group, trial % 4), '0, rdata, how);
            default: reg_access(1'b1, member_addr(group, 0), later[31:0], rdata, how);
          endcase
          begin
            wait (reg_state == REG_WAIT_ACK);
            repeat (trial / 4) @(negedge vif.cfg_clk);
            cfg_reset_pulse(CFG_RESET_MIN);
          end
        join

        // A completed read returns its own data
        if (how == ACCESS_DONE && kind == 0 && rdata !== model.member_word(group, trial % 2))
          fail($sformatf("member read before a cfg reset returned %h, expected %h", rdata, model.member_word(group, trial % 2)));
        if (how == ACCESS_DONE && kind == 2 && rdata !== model.linkset_word(group, trial % 4))
          fail($sformatf("link-set read before a cfg reset returned %h, expected %h", rdata, model.linkset_word(group, trial % 4)));

        // The first access after the release returns its own data
        reg_read(member_addr(other, 1), seen);
        if (seen !== model.member_word(other, 1))
          fail($sformatf("first read after a cfg reset %0d cycles into a %s returned %h, expected %h",
                         trial / 4, kind == 1 || kind == 3 ? "write" : "read", seen, model.member_word(other, 1)));

        // A commit lands once or not at all
        if (kind == 1) begin
          reg_read(member_addr(group, 1), seen);
          landed = (seen === later[63:32]);
          if (!landed && seen !== earlier[63:32])
            fail($sformatf("member high half %h after a cut commit, expected %h or %h", seen, earlier[63:32], later[63:32]));
          if (landed) model.write_member(group, 1, later[63:32]);
          else model.member[group] = earlier;
          note_member(group, model.member[group]);
        end

        // Write again and check that nothing older lands after it
        final_bitmap = random_members(6, '1);
        write_member(group, final_bitmap);
        reg_expect(member_addr(group, 0), '1, final_bitmap[31:0], "member low half after a rewrite");
        reg_expect(member_addr(group, 1), '1, final_bitmap[63:32], "member high half after a rewrite");
        settle_all();
      end
      lookups_off();
      scan_all();
    endtask

    //--------------------------------------------------------------------------
    // Both resets together from a random point of a transfer
    //--------------------------------------------------------------------------

    task automatic test_reset_both();
      logic [31:0] rdata;
      access_end_e how;
      int group;

      bring_up(16, 6);
      for (int trial = 0; trial < 9; trial++) begin
        note($sformatf("both resets, trial %0d", trial));
        lk_mode = LK_RANDOM;
        lk_rate = 100;
        lk_ports = 4'hF;
        send_reach(int'($urandom % DESTS), random_mask(8) | 128'h4);
        group = populated.size() > 0 ? populated[$urandom % populated.size()] : 4 * trial + 1;
        fork
          reg_access(trial % 2, trial % 2 ? member_addr(group, 0) : member_addr(group, 1),
                     32'h1234_5678, rdata, how);
          begin
            wait (reg_state == REG_WAIT_ACK);
            repeat (trial) @(posedge vif.cfg_clk);
            #(cfg_period * 0.01 * ($urandom % 90));
            both_reset_pulse();
          end
        join
        reg_read(REG_STATUS, rdata);
        if (rdata == ABORTED_RDATA)
          fail("access raised in the first cycle after both resets was aborted");
        else if (rdata[STATUS_INIT_DONE] !== 1'b1 || rdata[STATUS_RESET_SEEN] !== 1'b1)
          fail($sformatf("STATUS %h in the first access after both resets", rdata));
        reg_expect(REG_ID, '1, ID_VALUE, "ID after both resets");
        check_after_core_reset(1'b1, trial % 3 == 0);
        wait_reach_drained(2000);
        if (trial % 3 == 2) begin
          rebuild(4);
        end else begin
          reg_write_word(REG_IRQ_ENABLE, 32'h3);
          model_pass();
          converge(1'b1, 1'b0, 6000);
        end
      end
      lookups_off();
    endtask

    //--------------------------------------------------------------------------
    // Register port requests around a configuration reset
    //--------------------------------------------------------------------------

    longint      port_rise_edges;
    int          port_rises_before;
    longint      port_ack_cycle;
    logic [31:0] irq_enable_value;

    function automatic string access_name(bit write);
      string name;
      name = write ? "write" : "read";
      return name;
    endfunction

    // Drive the register port from the test
    task automatic port_raise(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
      if (vif.reg_ack !== 1'b0) fail($sformatf("reg_ack %b when the request to %h is raised", vif.reg_ack, addr));
      pin_reg_write = write;
      pin_reg_addr = addr;
      pin_reg_wdata = wdata;
      pin_reg_req = 1'b1;
      port_rise_edges = cfg_edge_count;
      port_rises_before = ack_rises;
      ->drive;
    endtask

    task automatic port_lower();
      pin_reg_req = 1'b0;
      ->drive;
    endtask

    // Wait a bounded time for the acknowledge, then finish the handshake
    task automatic port_finish(input int limit, output logic [31:0] rdata, output bit done);
      done = 1'b0;
      rdata = 'x;
      for (int i = 0; i < limit && !done; i++) begin
        @(negedge vif.cfg_clk);
        if (vif.reg_ack === 1'b1) begin
          done = 1'b1;
          rdata = vif.reg_rdata;
          port_ack_cycle = cycle;
        end
      end
      port_lower();
      if (!done) begin
        fail($sformatf("no reg_ack for the %s of %h within %0d cfg cycles", access_name(pin_reg_write),
                       pin_reg_addr, limit));
        return;
      end
      for (int i = 0; i < limit; i++) begin
        @(negedge vif.cfg_clk);
        if (vif.reg_ack === 1'b0) return;
      end
      fail($sformatf("reg_ack stays high after reg_req fell, address %h", pin_reg_addr));
    endtask

    // Check that exactly one acknowledge rose, late enough to answer the request
    function automatic void check_own_ack(string what, int rises_before, longint rise_edges);
      if (ack_rises != rises_before + 1)
        fail($sformatf("%s: reg_ack rose %0d times for one request", what, ack_rises - rises_before));
      else if (ack_rise_edges - rise_edges < ACK_EDGES_MIN)
        fail($sformatf("%s: reg_ack rose %0d cfg_clk edges after the request, too early to be its own",
                       what, ack_rise_edges - rise_edges));
    endfunction

    // Read with the handshake, and check that every acknowledge since rises_before is the read's
    task automatic read_counted(input logic [15:0] addr, input string what, input int rises_before,
                                output logic [31:0] rdata);
      reg_read(addr, rdata);
      check_own_ack(what, rises_before, reg_rise_edges);
    endtask

    task automatic read_own(input logic [15:0] addr, input string what, output logic [31:0] rdata);
      read_counted(addr, what, ack_rises, rdata);
    endtask

    task automatic expect_own(input logic [15:0] addr, input logic [31:0] value, input string what);
      logic [31:0] rdata;
      read_own(addr, what, rdata);
      if (rdata !== value) fail($sformatf("%s (address %h): read %h, expected %h", what, addr, rdata, value));
    endtask

    // Time plain reads of ID from reg_req rise to reg_ack rise
    // Take each figure after the last call of the loop body, because the Life pass of Verilator 5.046
    // drops a store that a call follows in the same loop body and reads the value from before the loop.
    task automatic time_plain_reads(input int count);
      int fastest;
      int slowest;
      int edges;
      fastest = 1000;
      slowest = 0;
      for (int i = 0; i < count; i++) begin
        cfg_wait(pick_range(0, 3));
        expect_own(REG_ID, ID_VALUE, "plain ID read");
        edges = int'(ack_rise_edges - reg_rise_edges);
        if (edges < fastest) fastest = edges;
        if (edges > slowest) slowest = edges;
      end
      plain_read_edges = slowest;
      note($sformatf("plain register read %0d to %0d cfg cycles from reg_req rise to reg_ack rise", fastest, slowest));
    endtask

    int plain_read_edges;

    function automatic int unused_link();
      bit used[LINKS];
      for (int l = 0; l < LINKS; l++) used[l] = 1'b0;
      for (int d = 0; d < DESTS; d++) if (model.reachable[d]) used[model.pick[d]] = 1'b1;
      for (int l = 0; l < LINKS; l++) if (!used[l] && link_up_cmd[l]) return l;
      for (int l = 0; l < LINKS; l++) if (!used[l]) return l;
      return 0;
    endfunction

    // Leave repair_done set and dest_lost clear with only dest_lost enabled, so irq is low
    // A write of 1 to IRQ_ENABLE then raises irq, which shows at the pin that the write was made.
    task automatic arm_irq();
      logic [31:0] status;
      int link;
      reg_write_word(REG_IRQ_ENABLE, 32'h2);
      irq_enable_value = 32'h2;
      reg_read(REG_IRQ_STATUS, status);
      if (!status[IRQ_REPAIR_DONE]) begin
        // Toggle a link that no pick uses, so the repair changes nothing
        link = unused_link();
        set_links(link_up_cmd ^ onehot(7'(link)));
        model_pass();
        for (int poll = 0; poll < 40 && !status[IRQ_REPAIR_DONE]; poll++) reg_read(REG_IRQ_STATUS, status);
        if (!status[IRQ_REPAIR_DONE]) fail($sformatf("IRQ_STATUS %h: repair_done not set after link %0d changed", status, link));
      end
      if (status[IRQ_DEST_LOST]) reg_write_word(REG_IRQ_STATUS, 32'h2);
      core_wait(8);
      if (irq_level) fail("irq high with only dest_lost enabled and clear");
    endtask

    // Hold a write of IRQ_ENABLE through a cfg reset that falls before the request's first edge
    // With read_at_once the read back is raised as soon as the request falls, so that a late
    // acknowledge of the held write would answer it. Otherwise reg_ack is watched first.
    task automatic held_write_trial(input real offset, input int hold, input bit read_at_once, input int group);
      logic [31:0] rdata;
      int rises_before;
      int high_samples;
      int samples;
      int remaining;
      longint irq_mark;
      longint lowered_edges;
      bit watching;
      string what;

      what = $sformatf("write of 1 held through a cfg reset %0.2f ns after reg_req and %0d cycles after the release",
                       offset, hold);
      irq_mark = irq_rise_cycle;
      if (irq_level) fail("irq high before a held write");
      rises_before = ack_rises;
      high_samples = 0;
      samples = 0;
      watching = 1'b1;
      reg_direct = 1'b1;

      // Raise the write just after an edge and lower cfg_rst_n before the next one
      @(posedge vif.cfg_clk);
      #(0.1);
      port_raise(1'b1, REG_IRQ_ENABLE, 32'h1);
      #(offset);
      pin_cfg_rst_n = 1'b0;
      ->drive;

      fork
        begin
          repeat (CFG_RESET_MIN) @(posedge vif.cfg_clk);
          #(cfg_period * (0.1 + 0.8 * ($urandom % 100) / 100.0));
          pin_cfg_rst_n = 1'b1;
          ->drive;

          // Keep the request for a few edges after the release
          repeat (hold) @(posedge vif.cfg_clk);
          @(negedge vif.cfg_clk);
          port_lower();
          lowered_edges = cfg_edge_count;
          if (!read_at_once) repeat (HELD_WATCH_CYCLES) @(negedge vif.cfg_clk);
          watching = 1'b0;
        end
        while (watching) begin
          @(negedge vif.cfg_clk);
          samples++;
          if (vif.reg_ack !== 1'b0) high_samples++;
        end
      join
      reg_direct = 1'b0;
      if (high_samples != 0)
        fail($sformatf("%s: reg_ack high in %0d of %0d cycles", what, high_samples, samples));

      // Read back, then read two known values so that a late answer shows
      if (read_at_once) begin
        read_counted(REG_IRQ_ENABLE, $sformatf("IRQ_ENABLE read at once after the %s", what), rises_before, rdata);
        remaining = int'(lowered_edges + HELD_WATCH_CYCLES - cfg_edge_count);
        if (remaining > 0) repeat (remaining) @(negedge vif.cfg_clk);
        if (ack_rises != rises_before + 1)
          fail($sformatf("%s: reg_ack rose %0d times by %0d cycles after the request fell, with one read",
                         what, ack_rises - rises_before, HELD_WATCH_CYCLES));
      end else begin
        if (ack_rises != rises_before)
          fail($sformatf("%s: reg_ack rose %0d times", what, ack_rises - rises_before));
        read_own(REG_IRQ_ENABLE, $sformatf("IRQ_ENABLE after the %s", what), rdata);
      end
      if (rdata !== 32'h2) fail($sformatf("IRQ_ENABLE %h after the %s, expected 00000002", rdata, what));
      expect_own(member_addr(group, 1), model.member_word(group, 1), $sformatf("member high half after the %s", what));
      expect_own(REG_ID, ID_VALUE, $sformatf("ID after the %s", what));
      core_wait(4);
      if (irq_rise_cycle != irq_mark || irq_level)
        fail($sformatf("irq rose at cycle %0d after the %s", irq_rise_cycle, what));

      // Restore the enable after a miss, so that each trial starts alike
      if (rdata !== 32'h2 || irq_level) begin
        reg_write_word(REG_IRQ_ENABLE, 32'h2);
        core_wait(8);
      end
    endtask

    // Raise a request with reg_req low through a cfg reset: in the first cycle after the release
    // (low_edges 0), or during the reset after low_edges edges with reg_req low
    task automatic late_request_trial(input int trial, input int low_edges, input int group);
      real fall_phase;
      real release_phase;
      real delay;
      realtime release_time;
      bit write;
      bit done;
      logic [15:0] addr;
      logic [31:0] wdata;
      logic [31:0] expected;
      logic [31:0] rdata;
      string when;
      string what;

      // Choose the access
      write = 1'b0;
      wdata = '0;
      case (trial % 4)
        0: begin
          addr = REG_IRQ_ENABLE;
          expected = irq_enable_value;
        end
        1: begin
          write = 1'b1;
          addr = REG_IRQ_ENABLE;
          wdata = 32'((trial / 4) % 4);
          if (wdata == irq_enable_value) wdata = wdata ^ 32'h1;
        end
        2: begin
          addr = member_addr(group, 1);
          expected = model.member_word(group, 1);
        end
        default: begin
          addr = REG_ID;
          expected = ID_VALUE;
        end
      endcase
      if (low_edges > 0) when = $sformatf("after %0d cfg reset edges with reg_req low", low_edges);
      else when = "in the first cycle after a cfg reset";
      what = $sformatf("%s of %h raised %s", access_name(write), addr, when);

      // Reset with the port idle, and raise the request in the reset if asked
      fall_phase = cfg_period * (0.1 + 0.8 * ($urandom % 100) / 100.0);
      release_phase = cfg_period * (0.2 + 0.7 * ($urandom % 100) / 100.0);
      reg_direct = 1'b1;
      @(posedge vif.cfg_clk);
      #(fall_phase);
      pin_cfg_rst_n = 1'b0;
      ->drive;
      fork
        begin
          repeat (CFG_RESET_MIN) @(posedge vif.cfg_clk);
          #(release_phase);
          pin_cfg_rst_n = 1'b1;
          ->drive;
          release_time = $realtime;
        end
        if (low_edges > 0) begin
          repeat (low_edges) @(posedge vif.cfg_clk);
          delay = (low_edges < CFG_RESET_MIN ? cfg_period : release_phase) * (0.05 + 0.85 * ($urandom % 100) / 100.0);
          #(delay);
          port_raise(write, addr, wdata);
        end
      join

      // Otherwise raise it between the release and the second edge after it
      if (low_edges <= 0) begin
        delay = 0.05 + (2.0 * cfg_period - release_phase - 0.1) * ((trial % 12) + ($urandom % 100) / 100.0) / 12.0;
        #(delay);
        port_raise(write, addr, wdata);
      end
      port_finish(reg_timeout, rdata, done);
      reg_direct = 1'b0;
      if (!done) return;
      check_own_ack(what, port_rises_before, port_rise_edges);
      if (ack_rise_time < release_time) fail($sformatf("%s: reg_ack rose in the cfg reset", what));
      if (rdata === ABORTED_RDATA && !write) fail($sformatf("%s: answered with %h", what, rdata));

      // Check the data, then read a known value so that a late answer shows
      if (write) begin
        irq_enable_value = wdata;
        expect_own(REG_IRQ_ENABLE, wdata, $sformatf("IRQ_ENABLE after the %s", what));
      end else if (rdata !== expected) begin
        fail($sformatf("%s: read %h, expected %h", what, rdata, expected));
      end
      expect_own(member_addr(group, 1), model.member_word(group, 1), $sformatf("member read after the %s", what));
    endtask

    task automatic test_reset_cfg_held();
      real offsets[$];
      int holds[$];
      int group;
      logic [63:0] bitmap;
      bit at_once;
      string how;

      bring_up(12, 6);
      lk_mode = LK_RANDOM;
      lk_rate = 60;
      lk_ports = 4'hF;
      time_plain_reads(8);

      // Give one group a high half that no other register here can return
      group = populated[0];
      bitmap = model.member[group] | 64'h0000_0300_0000_0000;
      write_member(group, bitmap);
      arm_irq();

      // Write held through a cfg reset: the reset spread over the cycle, every hold length, both reads
      offsets = '{0.05, 0.05, 0.85, 0.85, 0.05, 0.05, 0.85, 0.85};
      holds = '{2, 11, 2, 11, 2, 11, 2, 11};
      for (int k = 0; k < 20; k++) begin
        offsets.push_back(0.05 + 0.8 * (k + ($urandom % 100) / 100.0) / 20.0);
        holds.push_back(2 + (k * 7) % 10);
      end
      foreach (offsets[i]) begin
        at_once = (i % 2) == (i < 4 ? 0 : 1);
        how = at_once ? "read at once" : "watched";
        note($sformatf("write of IRQ_ENABLE held through a cfg reset %0.2f ns after reg_req, %0d cycles after the release, %s",
                       offsets[i] * cfg_period, holds[i], how));
        held_write_trial(offsets[i] * cfg_period, holds[i], at_once, group);
      end

      // Requests raised after the reset began, with reg_req low at a reset edge
      note("requests raised in the first cycle after a cfg reset");
      for (int trial = 0; trial < 12; trial++) late_request_trial(trial, 0, group);
      note("requests raised during a cfg reset after reg_req was low at an edge");
      for (int trial = 0; trial < 12; trial++) late_request_trial(trial, 1 + trial % CFG_RESET_MIN, group);
      lookups_off();
      scan_all(1'b0);
    endtask

    //--------------------------------------------------------------------------
    // Core reset at every phase of a cfg_clk cycle, seen at the register port
    //--------------------------------------------------------------------------

    longint core_fall_edges;
    longint core_fall_cycle;

    // Pulse core_rst_n for its minimum from now
    // A fall on a falling edge of core_clk is moved 20 ps, so that core_step never samples the
    // ready outputs in the same time step as the pin.
    task automatic core_reset_now();
      if ($realtime - core_step_time < 0.01 || core_step_time + core_period - $realtime < 0.01) #(0.02);
      pin_core_rst_n = 1'b0;
      ->drive;
      model_core_reset();
      core_fall_edges = cfg_edge_count;
      core_fall_cycle = cycle;
      repeat (CORE_RESET_MIN) @(posedge vif.core_clk);
      #(core_period * (0.05 + 0.3 * ($urandom % 100) / 100.0));
      pin_core_rst_n = 1'b1;
      ->drive;
    endtask

    // Judge one access against the last core reset
    // A read returns pre when the core served it before the reset and post when it served it after the clear.
    function automatic void judge_core_access(string what, bit write, logic [31:0] rdata, access_end_e how,
                                              longint rise_edges, longint ack_cycle,
                                              logic [31:0] pre, logic [31:0] post);
      bit raised_late;
      bit served_after;
      raised_late = rise_edges >= core_fall_edges + 2;
      served_after = ack_cycle > ready_rise_cycle;
      if (how != ACCESS_DONE) begin
        fail($sformatf("%s never ended", what));
        return;
      end
      if (rdata === ABORTED_RDATA) begin
        if (raised_late)
          fail($sformatf("%s raised %0d cfg cycles after the one in which core_rst_n fell was aborted",
                         what, rise_edges - core_fall_edges));
        else if (ack_cycle < core_fall_cycle)
          fail($sformatf("%s answered %h before core_rst_n fell", what, rdata));
        return;
      end
      if (raised_late && !served_after)
        fail($sformatf("%s raised in cfg cycle %0d after the fall was answered before the ports were ready",
                       what, rise_edges - core_fall_edges));
      // A request raised before the fall may be served after the clear, because the front end
      // holds one that it has not yet issued, for instance while the previous acknowledge falls.
      if (!write && rdata !== (served_after || raised_late ? post : pre))
        fail($sformatf("%s raised %0d cfg cycles from the fall: read %h, expected %h", what,
                       rise_edges - core_fall_edges, rdata, served_after || raised_late ? post : pre));
    endfunction

    // Access outstanding at a core reset that falls phase ns after a cfg_clk edge, edges after reg_req
    task automatic core_phase_trial(input bit write, input real phase, input int edges);
      logic [31:0] first_data;
      logic [31:0] second_data;
      logic [31:0] final_value;
      access_end_e first_how;
      access_end_e second_how;
      longint first_rise;
      longint second_rise;
      longint first_ack;
      longint second_ack;
      longint irq_mark;
      bit made_before;
      bit first_after;
      string when;
      string what;

      what = $sformatf("%s of IRQ_ENABLE with core_rst_n %0.2f ns after cfg edge %0d of the access", access_name(write),
                       edges == 0 ? cfg_period / 2.0 + phase / 2.0 : phase, edges);
      arm_irq();
      irq_mark = cycle;

      // Issue the access and a read after it, and reset the core under them
      fork
        begin
          reg_access(write, REG_IRQ_ENABLE, 32'h1, first_data, first_how);
          first_rise = reg_rise_edges;
          first_ack = reg_ack_cycle;
          reg_access(1'b0, REG_IRQ_ENABLE, '0, second_data, second_how);
          second_rise = reg_rise_edges;
          second_ack = reg_ack_cycle;
        end
        begin
          // Edge 0 is the cycle of reg_req itself, which rises at the falling edge
          wait (reg_state == REG_WAIT_ACK);
          repeat (edges) @(posedge vif.cfg_clk);
          if (edges == 0) #(phase / 2.0);
          else #(phase);
          core_reset_now();
        end
      join
      wait_ready(1200);

      // Read what stands after the clear, then a known value
      read_own(REG_IRQ_ENABLE, $sformatf("IRQ_ENABLE after the %s", what), final_value);
      expect_own(REG_ID, ID_VALUE, $sformatf("ID after the %s", what));
      made_before = irq_rise_cycle >= irq_mark && irq_rise_cycle <= reset_entry_cycle + 1;
      first_after = first_how == ACCESS_DONE && first_data !== ABORTED_RDATA && first_ack > ready_rise_cycle;
      when = first_after ? "after the clear" : "before the clear";
      if (made_before) when = {when, ", irq rose before the reset"};
      note($sformatf("%s: %h %s, then %h, finally %h", what, first_data, when, second_data, final_value));

      // A write lands after the clear only when it was answered after the clear, and never twice
      if (write) begin
        if (final_value !== 32'h0 && final_value !== 32'h1)
          fail($sformatf("IRQ_ENABLE %h after the %s, expected 0 or 1", final_value, what));
        else if (final_value === 32'h1 && made_before)
          fail($sformatf("%s made twice: irq rose before the reset and IRQ_ENABLE is 1 after the clear", what));
        else if (final_value === 32'h1 && !first_after)
          fail($sformatf("%s answered %h before the clear, but IRQ_ENABLE is 1 after it (replayed)", what, first_data));
        else if (final_value === 32'h0 && first_after)
          fail($sformatf("%s answered after the clear, but IRQ_ENABLE is 0", what));
        if (first_how == ACCESS_DONE && first_data !== ABORTED_RDATA && first_ack < core_fall_cycle &&
            irq_rise_cycle < irq_mark)
          fail($sformatf("%s answered before the reset, but irq never rose", what));
      end else if (final_value !== 32'h0) begin
        fail($sformatf("IRQ_ENABLE %h after a core reset, expected 0", final_value));
      end
      judge_core_access(what, write, first_data, first_how, first_rise, first_ack, 32'h2, 32'h0);
      judge_core_access($sformatf("read after the %s", what), 1'b0, second_data, second_how, second_rise, second_ack,
                        write ? 32'h1 : 32'h2, final_value);
    endtask

    // Raise a request in the second cfg cycle after the one in which core_rst_n falls, or later
    task automatic core_late_trial(input int kind, input real phase, input int after, input real delay);
      logic [31:0] rdata;
      bit done;
      logic [15:0] addr;
      logic [31:0] expected;
      string what;

      addr = kind == 2 ? REG_ID : REG_IRQ_ENABLE;
      expected = kind == 2 ? ID_VALUE : 32'h0;
      what = $sformatf("%s of %h raised %0.2f ns into cfg cycle %0d after the one in which core_rst_n fell %0.2f ns after an edge",
                       access_name(kind == 1), addr, delay, 2 + after, phase);
      reg_direct = 1'b1;
      @(posedge vif.cfg_clk);
      #(phase);
      fork
        core_reset_now();
        begin
          repeat (2 + after) @(posedge vif.cfg_clk);
          #(delay);
          port_raise(kind == 1, addr, 32'h1);
        end
      join
      port_finish(reg_timeout, rdata, done);
      reg_direct = 1'b0;
      wait_ready(1200);
      if (!done) return;
      check_own_ack(what, port_rises_before, port_rise_edges);
      judge_core_access(what, kind == 1, rdata, ACCESS_DONE, port_rise_edges, port_ack_cycle, expected, expected);
      if (kind == 1) expect_own(REG_IRQ_ENABLE, 32'h1, $sformatf("IRQ_ENABLE after the %s", what));
      else expect_own(REG_ID, ID_VALUE, $sformatf("ID after the %s", what));
    endtask

    task automatic test_reset_core_phase();
      bring_up(8, 4);
      lk_mode = LK_RANDOM;
      lk_rate = 40;
      lk_ports = 4'hF;
      time_plain_reads(8);

      // Reset the core under a read and a write, the fall swept over the cfg cycle
      note(outcome(CORE_RESET_DURING_ACCESS));
      for (int step = 0; step < 25; step++) begin
        for (int write = 0; write < 2; write++) begin
          core_phase_trial(write[0], cfg_period * (0.005 + 0.99 * (step + ($urandom % 100) / 100.0) / 25.0),
                           (step + 3 * write) % (plain_read_edges + 5));
        end
      end

      // Requests raised from the second cfg cycle after the fall, in the reset and in the clear
      note("requests raised from the second cfg cycle after core_rst_n fell");
      for (int step = 0; step < 25; step++)
        core_late_trial(step % 3, cfg_period * (0.005 + 0.99 * (step + ($urandom % 100) / 100.0) / 25.0), 0,
                        0.05 + 0.01 * ($urandom % 100));
      for (int step = 0; step < 12; step++)
        core_late_trial(step % 3, cfg_period * (0.05 + 0.9 * ($urandom % 100) / 100.0), 1 + (step * 7) % 26,
                        cfg_period * (0.005 + 0.99 * ($urandom % 100) / 100.0));
      lookups_off();
    endtask

    //--------------------------------------------------------------------------
    // Contention: ports on one slice, read-back against lookups, sweep writes
    //--------------------------------------------------------------------------

    // Time one register read in core cycles
    task automatic timed_read(input logic [15:0] addr, output logic [31:0] rdata, output longint cycles);
      reg_read(addr, rdata);
      cycles = reg_ack_cycle - reg_rise_cycle;
    endtask

    longint last_withheld[SLICES];

    // Count the grants withheld from each hammered slice, and how close they come
    // Only one write slot of a slice loses its SRAM here. Its write is served 20 cycles after its first
    // loss (16 losses, lk_hold, the withheld grant and three more cycles), and the slot's next write
    // must lose 16 cycles of its own, so two withheld grants are at least 20 cycles apart.
    task automatic watch_withheld(input int cycles, input int spacing);
      longint answered[SLICES];
      longint last[SLICES];
      longint closest[SLICES];
      int withheld[SLICES];
      for (int s = 0; s < SLICES; s++) begin
        answered[s] = slice_responses[s];
        last[s] = -1;
        closest[s] = cycles;
        withheld[s] = 0;
      end
      core_wait(12);
      for (int s = 0; s < SLICES; s++) answered[s] = slice_responses[s];
      repeat (cycles) begin
        @(posedge vif.core_clk);
        for (int s = 0; s < SLICES; s++) begin
          if (slice_responses[s] == answered[s]) begin
            withheld[s]++;
            if (last[s] >= 0 && cycle - last[s] < closest[s]) closest[s] = cycle - last[s];
            last[s] = cycle;
            last_withheld[s] = cycle;
          end
          answered[s] = slice_responses[s];
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        note($sformatf("slice %0d withheld %0d grants, %0d cycles apart at the closest", s, withheld[s], closest[s]));
        if (closest[s] < spacing)
          fail($sformatf("slice %0d withheld grants %0d cycles apart, but a held write slot needs %0d",
                         s, closest[s], spacing));
      end
    endtask

    task automatic test_contention();
      logic [31:0] rdata;
      longint quiet;
      longint loaded;
      longint quiet_sum;
      longint loaded_sum;
      real delay;
      longint earlier;
      int target;
      int readback;
      int group;
      int counts[PORTS];
      int low;
      int high;
      int users;
      logic [63:0] bitmap;
      logic [127:0] picked;
      bit seen[PORTS];
      int sram_group[SLICES][4];
      longint start;
      longint gaps;

      for (int i = 0; i < 32; i++) add_populated(group_at(0, i));
      partition_base = 64;
      private_masks = 1'b1;
      bring_up(32 + 24, 8);

      // Find a group on each SRAM of every slice, numbered {bank, index bit 0}
      // Right after bring-up a loaded group has flipped once and an empty one never.
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int sram = 0; sram < 4; sram++) sram_group[slice][sram] = -1;
        for (int index = 300; index < 512; index++) begin
          group = group_at(slice, index);
          if (model.member[group] == '0 && sram_group[slice][index % 2] < 0) sram_group[slice][index % 2] = group;
        end
        for (int index = 64; index < 72; index++) sram_group[slice][2 + index % 2] = group_at(slice, index);
        if (sram_group[slice][0] < 0 || sram_group[slice][1] < 0) fail($sformatf("slice %0d has no empty group", slice));
      end

      // Four ports on one slice: round-robin, order and rate
      note(outcome(PORTS_ON_ONE_SLICE));
      for (int p = 0; p < PORTS; p++) counts[p] = int'(accepted_count[p]);
      earlier = slice_responses[0];
      for (int s = 0; s < SLICES; s++) slice_order[s].delete();
      slice_order_on = 1'b1;
      lk_mode = LK_SLICE;
      lk_slice = 0;
      lk_ports = 4'hF;
      core_wait(600);
      slice_order_on = 1'b0;
      lookups_off();
      low = 1 << 30;
      high = 0;
      for (int p = 0; p < PORTS; p++) begin
        counts[p] = int'(accepted_count[p]) - counts[p];
        if (counts[p] < low) low = counts[p];
        if (counts[p] > high) high = counts[p];
      end
      note($sformatf("grants per port %0d %0d %0d %0d, slice 0 answered %0d", counts[0], counts[1],
                     counts[2], counts[3], slice_responses[0] - earlier));
      if (high - low > 2) fail($sformatf("round-robin unfair: grants per port from %0d to %0d", low, high));
      if (slice_responses[0] - earlier < 580) fail("slice 0 answered fewer than one lookup per cycle");
      for (int i = 8; i + 4 <= slice_order[0].size() - 8; i += 4) begin
        for (int p = 0; p < PORTS; p++) seen[p] = 1'b0;
        for (int k = 0; k < 4; k++) seen[slice_order[0][i + k]] = 1'b1;
        if (!(seen[0] && seen[1] && seen[2] && seen[3])) begin
          fail($sformatf("four consecutive grants on slice 0 from response %0d miss a port", i));
          break;
        end
      end

      // Read back a row of the SRAM that every port hammers
      target = group_at(0, 10);
      readback = group_at(0, 12);
      note(outcome(READBACK_AGAINST_LOOKUPS));
      quiet_sum = 0;
      for (int k = 0; k < 8; k++) begin
        timed_read(linkset_addr(readback, k % 4), rdata, quiet);
        quiet_sum += quiet;
        if (rdata !== model.linkset_word(readback, k % 4)) fail("LINKSET read-back in a quiet engine");
      end
      lk_groups.delete();
      lk_groups.push_back(target);
      lk_mode = LK_GROUPS;
      core_wait(20);
      loaded_sum = 0;
      for (int k = 0; k < 8; k++) begin
        timed_read(linkset_addr(readback, k % 4), rdata, loaded);
        loaded_sum += loaded;
        if (rdata !== model.linkset_word(readback, k % 4))
          fail($sformatf("LINKSET word %0d of group %0d read %h, expected %h", k % 4, readback, rdata,
                         model.linkset_word(readback, k % 4)));
        if (loaded > quiet_sum / 8 + ACCESS_CORE_BOUND)
          fail($sformatf("read-back against lookups took %0d core cycles, bound %0d", loaded,
                         quiet_sum / 8 + ACCESS_CORE_BOUND));
      end

      // Check the delay of a read-back that loses its SRAM
      // It is served after 16 lost cycles, the lk_hold cycle, the withheld grant and the three cycles
      // after it, so 20 cycles later than in a quiet engine. The mean over eight reads each way
      // evens out the phase of cfg_clk.
      delay = real'(loaded_sum - quiet_sum) / 8.0;
      note($sformatf("LINKSET read-back: %0.1f core cycles quiet, %0.1f under a hammered SRAM, %0.1f later",
                     real'(quiet_sum) / 8.0, real'(loaded_sum) / 8.0, delay));
      if (delay < 17.0 || delay > 23.0)
        fail($sformatf("a read-back against lookups is served %0.1f cycles late, expected 20", delay));
      for (int w = 0; w < 4; w++) begin
        timed_read(member_addr(readback, w % 2), rdata, loaded);
        if (rdata !== model.member_word(readback, w % 2)) fail("member read under a hammered slice");
      end
      lookups_off();

      // Read back the SRAMs next to a hammered one in bank and in index bit 0
      note("read-back beside a hammered SRAM: no lost cycle, so no grant withheld");
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int hammered = 0; hammered < 4; hammered++) begin
          lk_groups.delete();
          lk_groups.push_back(sram_group[slice][hammered]);
          lk_mode = LK_GROUPS;
          lk_ports = 4'hF;
          core_wait(12);
          for (int other = 0; other < 4; other++) begin
            if (other == hammered || other == (hammered ^ 3)) continue;
            group = sram_group[slice][other];
            earlier = slice_responses[slice];
            start = cycle;
            timed_read(linkset_addr(group, other), rdata, loaded);
            gaps = slice_gaps(slice, earlier, cycle - start);
            if (rdata !== model.linkset_word(group, other))
              fail($sformatf("LINKSET word %0d of group %0d read %h beside hammered SRAM %0d, expected %h",
                             other, group, rdata, hammered, model.linkset_word(group, other)));
            if (gaps != 0)
              fail($sformatf("slice %0d withheld %0d grants while SRAM %0d was read back beside hammered SRAM %0d",
                             slice, gaps, other, hammered));
          end
          lookups_off();
        end
      end

      // Hold back the bank A writes of every slice in a repair that moves every pick, with commits behind them
      note("sweep writes held back in every slice, commits queued behind them");
      hammer_bank_a(sram_group);
      picked = '0;
      for (int d = 0; d < DESTS; d++) if (model.reachable[d]) picked |= onehot(model.pick[d]);
      set_links(link_up_cmd & ~picked);
      model_pass();
      watch_withheld(400, 20);
      for (int slice = 0; slice < SLICES; slice++) lk_groups[slice] = sram_group[slice][1];
      for (int slice = 0; slice < SLICES; slice++) begin
        group = group_at(slice, 64 + 2 * slice);
        write_member(group, changed_bitmap(group));
      end
      converge(1'b1, 1'b0, 12000);
      lookups_off();
      scan_all(1'b0);
      restore_links();

      // Member reads and commits against a running sweep
      note(outcome(MEMBER_ACCESS_AGAINST_SWEEP));
      lk_mode = LK_RANDOM;
      lk_rate = 70;
      set_links(link_up_cmd & ~onehot(7'(common_pick(users))));
      model_pass();
      core_wait(150);
      for (int i = 0; i < 6; i++) begin
        group = populated[$urandom % populated.size()];
        reg_expect(member_addr(group, i % 2), '1, model.member_word(group, i % 2), "member read during a sweep");
        bitmap = random_members(8, '1);
        write_member(group, bitmap);
      end
      converge(1'b1, 1'b0, 6000);
      lookups_off();
      scan_all(1'b0);

      // Two pending writes on one edge: lookups on both SRAMs of the written bank
      note(outcome(LOOKUP_AGAINST_SWEEP_WRITE));
      write_member(group_at(0, 20), model.member[group_at(0, 20)]);
      write_member(group_at(0, 21), model.member[group_at(0, 21)]);
      for (int round = 0; round < 4; round++) begin
        restore_links();
        send_chain_masks(8, '1);
        lk_groups.delete();
        lk_groups.push_back(group_at(0, 20));
        lk_groups.push_back(group_at(0, 21));
        if (round >= 2) lk_groups.push_back(group_at(0, 30 + round));
        lk_mode = LK_GROUPS;
        lk_ports = round == 1 ? 4'b0011 : 4'hF;
        set_links(link_up_cmd & ~onehot(7'(common_pick(users))));
        model_pass();
        converge(1'b1, 1'b0, 20000);
        lookups_off();
        lk_ports = 4'hF;
        scan_all(round == 3);
      end
      sweep_against_access(sram_group);
    endtask

    // Look up bank A of one group in every slice on all four ports
    task automatic hammer_bank_a(input int sram_group[SLICES][4]);
      lk_groups.delete();
      for (int slice = 0; slice < SLICES; slice++) lk_groups.push_back(sram_group[slice][0]);
      lk_by_port = 1'b1;
      lk_mode = LK_GROUPS;
      lk_ports = 4'hF;
      core_wait(10);
    endtask

    // Commit a group's high half over the low half staged in its slice
    task automatic commit_high(input int group, input logic [63:0] bitmap);
      note_member(group, bitmap);
      reg_write_word(member_addr(group, 1), bitmap[63:32]);
      model.write_member(group, 1, bitmap[63:32]);
      settle_group(group);
    endtask

    // Move a destination to the next link that is up, by message
    task automatic move_by_message(input int dest, input int offset);
      int link;
      link = (model.pick[dest] + 1 + offset) % LINKS;
      while (!link_up_cmd[link]) link = (link + 1) % LINKS;
      send_reach(dest, onehot(7'(link)));
      wait_reach_drained(500);
      model_pass();
    endtask

    // Commit a group of each slice while its sweep waits on a held write, then read it back and commit
    // it again while the sweep rewrites the other index parity beside it
    task automatic sweep_against_access(input int sram_group[SLICES][4]);
      int dest;
      int fewest;
      int count;
      int index;
      int group;
      int steady[2];
      int probe[SLICES];
      bit committed[SLICES];
      logic [63:0] bitmap;
      longint moved;

      // Choose the moving destination with the fewest odd groups, and two steady ones
      dest = -1;
      fewest = GROUPS;
      for (int d = 32; d < DESTS; d++) begin
        if (!model.reachable[d]) continue;
        count = 0;
        for (int g = 0; g < GROUPS; g++) if (model.member[g][d] && (g >> 2) % 2 == 1) count++;
        if (count < fewest) begin
          fewest = count;
          dest = d;
        end
      end
      steady[0] = -1;
      steady[1] = -1;
      for (int d = 32; d < DESTS && steady[1] < 0; d++) begin
        if (d == dest || !model.reachable[d]) continue;
        if (steady[0] < 0) steady[0] = d;
        else if (model.pick[d] != model.pick[steady[0]]) steady[1] = d;
      end
      if (dest < 0 || steady[1] < 0) begin
        fail("no destinations for the sweep against register access");
        return;
      end
      note($sformatf("sweep against register access: destination %0d moves, %0d odd groups lose it", dest, fewest));

      // Remove the moving destination from every odd group
      for (int g = 0; g < GROUPS; g++)
        if (model.member[g][dest] && (g >> 2) % 2 == 1) write_member(g, model.member[g] & ~(64'h1 << dest));

      // Load it alone into every free even row from index 384, and find an odd probe group
      for (int slice = 0; slice < SLICES; slice++) begin
        reg_write_word(member_addr(group_at(slice, 256), 0), 32'h0);
        model.write_member(group_at(slice, 256), 0, 32'h0);
        for (index = 384; index < 512; index += 2) begin
          group = group_at(slice, index);
          if (model.member[group] != '0 || group == sram_group[slice][0]) continue;
          commit_high(group, 64'h1 << dest);
          add_populated(group);
        end
        probe[slice] = -1;
        for (index = 257; index < 512 && probe[slice] < 0; index += 2)
          if (model.member[group_at(slice, index)] == '0 && group_at(slice, index) != sram_group[slice][1])
            probe[slice] = group_at(slice, index);
      end

      // Leave one steady destination's set in each bank of every probe group
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int k = 0; k < 2; k++) commit_high(probe[slice], 64'h1 << steady[k]);
        add_populated(probe[slice]);
      end

      // Hammer bank A of the even rows in every slice, and move the destination
      note("commits behind sweep writes held back by lookups");
      hammer_bank_a(sram_group);
      move_by_message(dest, 0);
      moved = cycle;
      for (int slice = 0; slice < SLICES; slice++) committed[slice] = 1'b0;

      // Commit each probe group as soon as its slice withholds a grant
      fork
        watch_withheld(1200, 20);
        for (int step = 0; step < 1100; step++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            if (committed[slice] || last_withheld[slice] < moved) continue;
            committed[slice] = 1'b1;
            commit_high(probe[slice], model.member[probe[slice]][steady[0]] ? 64'h1 << steady[1] : 64'h1 << steady[0]);
          end
          @(posedge vif.core_clk);
        end
      join
      for (int slice = 0; slice < SLICES; slice++)
        if (!committed[slice]) note($sformatf("slice %0d withheld no grant after the move", slice));
      lookups_off();
      converge(1'b1, 1'b0, 20000);

      // Read back and commit each probe group while the sweep rewrites the even rows
      note("read-back and commits beside a sweep of the other index parity");
      lk_groups.delete();
      for (int slice = 0; slice < SLICES; slice++) lk_groups.push_back(probe[slice]);
      lk_mode = LK_GROUPS;
      for (int round = 0; round < 5; round++) begin
        move_by_message(dest, round);
        core_wait(140);
        for (int slice = 0; slice < SLICES; slice++) begin
          group = probe[slice];
          index = model.member[group][steady[0]] ? 0 : 1;
          reg_expect(linkset_addr(group, model.pick[steady[index]] / 32), '1,
                     model.linkset_word(group, model.pick[steady[index]] / 32), "LINKSET beside a sweep");
          commit_high(group, 64'h1 << steady[1 - index]);
        end
      end
      lk_by_port = 1'b0;
      converge(1'b1, 1'b0, 20000);
      lookups_off();
      scan_all(1'b0);
    endtask

    //--------------------------------------------------------------------------
    // Link changes during repairs: extend to a finished slice, flapping
    //--------------------------------------------------------------------------

    task automatic test_relink();
      int hammer;
      int users;
      int first;
      longint first_down;
      longint earlier;
      longint gaps;
      logic [127:0] flaps;
      int link;
      int flap_lengths[3] = '{1, 50, 200};

      // Slice 0 holds groups of heavy destinations at even indices, others few
      mask_chain = 8;
      members_pool = dests_below(60);
      for (int i = 0; i < 64; i++) add_populated(group_at(0, 2 * i));
      bring_up(64 + 24, 8);
      for (int d = 60; d < DESTS; d++) send_reach(d, random_mask(10) & ~{8'hFF, 120'h0} | 128'h1);
      wait_reach_drained(2000);
      model_pass();
      converge(1'b1, 1'b0, 6000);
      settle_all();

      // Give the hammered group a version opposite to every other group
      hammer = group_at(0, 200);
      write_member(hammer, 64'hF000_0000_0000_0000);
      write_member(hammer, 64'hF000_0000_0000_0000);
      scan_all(1'b0);

      // Sweep message to slices that finished their lap while slice 0 still sweeps
      note(outcome(SECOND_LINK_CHANGE));
      lk_groups.delete();
      lk_groups.push_back(hammer);
      lk_mode = LK_GROUPS;
      lk_ports = 4'hF;
      core_wait(10);
      first = common_pick(users);
      set_links(link_up_cmd & ~onehot(7'(first)));
      core_wait(2);
      first_down = link_change_cycle;
      while (cycle < first_down + 900) @(posedge vif.core_clk);
      earlier = slice_responses[0];
      set_links(link_up_cmd & ~onehot(7'((first + 1) % LINKS)));
      model_pass();
      core_wait(300);
      gaps = slice_gaps(0, earlier, 300);
      note($sformatf("slice 0 withheld %0d grants in the 300 cycles after the second link-down", gaps));
      if (gaps == 0) note("slice 0 showed no sweep contention after the second link-down");
      converge(1'b1, 1'b1, 40000);
      note($sformatf("repair done %0d cycles after the first link-down", irq_rise_cycle - first_down));
      lookups_off();
      scan_all(1'b0);

      // Flapping links during repairs, picks read back where the pass order decides
      restore_links();
      lk_mode = LK_SPREAD;
      exact_latency = 1'b1;
      foreach (flap_lengths[i]) begin
        link = common_pick(users);
        note($sformatf("link %0d flaps down for %0d cycles", link, flap_lengths[i]));
        set_links(link_up_cmd & ~onehot(7'(link)));
        core_wait(flap_lengths[i]);
        set_links(link_up_cmd | onehot(7'(link)));
        lost_may_flicker = 1'b1;
        converge(1'b0, 1'b1, 8000);
        core_wait(20);
      end
      note("three links toggling for 600 cycles");
      flaps = '0;
      first = common_pick(users);
      for (int k = 0; k < 3; k++) flaps[(first + 3 * k) % LINKS] = 1'b1;
      for (int elapsed = 0; elapsed < 600; elapsed += link) begin
        link = pick_range(7, 40);
        core_wait(link);
        set_links(link_up_cmd ^ onehot(7'((first + 3 * pick_range(0, 2)) % LINKS)));
      end
      set_links(link_up_cmd | flaps);
      lost_may_flicker = 1'b1;
      converge(1'b0, 1'b1, 8000);
      for (int k = 0; k < 2; k++) begin
        note($sformatf("random second link-down %0d", k));
        set_links(link_up_cmd & ~onehot(7'(common_pick(users))));
        core_wait(pick_range(1, 900));
        set_links(link_up_cmd & ~onehot(7'(pick_range(0, 127))));
        model_pass();
        converge(1'b1, 1'b0, 8000);
        restore_links();
      end
      lookups_off();
      scan_all();
    endtask
    //--------------------------------------------------------------------------
    // Reachability: lost destinations, messages during passes
    //--------------------------------------------------------------------------

    task automatic test_reach();
      logic [31:0] rdata;
      int dest;
      int link;
      int users;
      int other;

      bring_up(48, 8);
      lk_mode = LK_RANDOM;
      lk_rate = 60;
      lk_ports = 4'hF;

      // A destination with no link left raises dest_lost
      dest = 5;
      note("destination 5 loses every link by message");
      send_reach(dest, '0);
      wait_reach_drained(500);
      model_pass();
      converge(1'b1, 1'b1, 6000);

      // Only dest_lost enabled: repair_done alone keeps irq low
      reg_write_word(REG_IRQ_ENABLE, 32'h2);
      link = pick_range(0, 127);
      send_reach(dest, onehot(7'(link)));
      wait_reach_drained(500);
      model_pass();
      core_wait(600);
      if (irq_level) fail("irq high with only dest_lost enabled and no destination lost");
      set_links(link_up_cmd & ~onehot(7'(link)));
      model_pass();
      core_wait(400);
      if (!irq_level) fail("irq low after a destination lost its last link with dest_lost enabled");
      reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.dest_lost");
      reg_write_word(REG_IRQ_ENABLE, 32'h3);
      lost_may_flicker = 1'b1;
      converge(1'b1, 1'b1, 6000);
      set_links(link_up_cmd | onehot(7'(link)));
      model_pass();
      converge(1'b1, 1'b1, 6000);

      // A message accepted just after a pass started
      note(outcome(INTAKE_AGAINST_RECOMPUTE));
      for (int k = 0; k < 36; k += 3) begin
        dest = (k < 24) ? 5 : 40 + k / 4;
        link = pick_range(0, 127);
        while (link == model.pick[dest] || (model.mask[dest] & onehot(7'(link))) != '0) link = pick_range(0, 127);
        set_links(link_up_cmd ^ onehot(7'(pick_range(0, 127)) & ~model.mask[dest]));
        core_wait(k);
        send_reach(dest, (model.mask[dest] & ~onehot(model.pick[dest])) | onehot(7'(link)));
        wait_reach_drained(500);
        model_pass();
        converge(1'b1, 1'b0, 6000);
        reg_expect(pick_addr(dest), model.reachable[dest] ? 32'h17F : 32'h100, model.pick_word(dest),
                   $sformatf("PICK[%0d] after a message %0d cycles into a pass", dest, k));
      end
      lookups_off();
      scan_all(1'b0);

      // Random messages and link changes during passes
      note(outcome(REACH_AND_LINK_CHANGE));
      lk_mode = LK_RANDOM;
      for (int burst = 0; burst < 2; burst++) begin
        note($sformatf("random reachability burst %0d", burst));
        for (int i = 0; i < 24; i++) begin
          core_wait(pick_range(0, 60));
          if (chance(25)) set_links(link_up_cmd ^ onehot(7'(pick_range(0, 127))));
          case ($urandom % 6)
            0: send_reach(int'($urandom % DESTS), '0);
            1: send_reach(int'($urandom % DESTS), onehot(7'(pick_range(0, 127))));
            default: send_reach(int'($urandom % DESTS), random_mask(pick_range(1, 20)));
          endcase
          if (i == 12) begin
            set_links(link_up_cmd ^ onehot(7'(pick_range(0, 127))));
            send_reach(int'($urandom % DESTS), random_mask(6));
          end
        end
        wait_reach_drained(2000);
        lost_may_flicker = 1'b1;
        converge(1'b0, 1'b1, 8000);
        lookups_off();
        scan_all(burst == 1);
        lk_mode = LK_RANDOM;
        set_links('1);
        model_pass();
        lost_may_flicker = 1'b1;
        converge(1'b0, 1'b0, 6000);
      end
      lookups_off();
    endtask

    //--------------------------------------------------------------------------
    // Member writes: after convergence, during a sweep, against the sweep order
    //--------------------------------------------------------------------------

    // First traced response of a group that differs from a given set
    function automatic longint first_change(int group, logic [127:0] old_links, longint later);
      foreach (trace_log[i])
        if (trace_log[i].group == group && trace_log[i].accepted >= later && trace_log[i].links !== old_links)
          return trace_log[i].accepted;
      return -1;
    endfunction

    // Once a traced group shows a set, it never shows an older one again
    task automatic check_monotonic(int group, logic [127:0] newest, longint later);
      bit reached;
      reached = 1'b0;
      foreach (trace_log[i]) begin
        if (trace_log[i].group != group || trace_log[i].accepted < later) continue;
        if (trace_log[i].links === newest) reached = 1'b1;
        else if (reached)
          fail($sformatf("group %0d returned %h after the newest set %h (accepted %0d)", group,
                         trace_log[i].links, newest, trace_log[i].accepted));
      end
    endtask

    // Every lookup whose version read follows the acknowledge returns one set
    task automatic check_from(int group, logic [127:0] links, longint from);
      foreach (trace_log[i])
        if (trace_log[i].group == group && lookup_sees_flip(trace_log[i].accepted, from) && trace_log[i].links !== links)
          fail($sformatf("group %0d lookup accepted at %0d, after reg_ack at %0d, returned %h, expected %h",
                         group, trace_log[i].accepted, from, trace_log[i].links, links));
    endtask

    // The last traced lookup of a group returns the final set
    task automatic check_last(int group, logic [127:0] links);
      for (int i = trace_log.size() - 1; i >= 0; i--) begin
        if (trace_log[i].group != group) continue;
        if (trace_log[i].links !== links)
          fail($sformatf("group %0d ended with %h, expected %h", group, trace_log[i].links, links));
        return;
      end
      fail($sformatf("group %0d was never traced", group));
    endtask

    task automatic commit_traced(input int group, input logic [63:0] bitmap, output longint rise, output longint ack);
      reg_write_word(member_addr(group, 0), bitmap[31:0]);
      rise = reg_rise_cycle;
      model.write_member(group, 0, bitmap[31:0]);
      note_member(group, bitmap);
      reg_write_word(member_addr(group, 1), bitmap[63:32]);
      model.write_member(group, 1, bitmap[63:32]);
      ack = reg_ack_cycle;
      settle_group(group);
    endtask

    function automatic bit seen_set(int group, logic [127:0] links, longint later);
      foreach (trace_log[i])
        if (trace_log[i].group == group && trace_log[i].accepted >= later && trace_log[i].links === links)
          return 1'b1;
      return 1'b0;
    endfunction

    // A bitmap whose fold differs from the current one
    function automatic logic [63:0] changed_bitmap(int group);
      logic [63:0] bitmap;
      logic [127:0] now;
      now = model.link_set(group);
      for (int tries = 0; tries < 200; tries++) begin
        bitmap = model.member[group] ^ (64'h1 << ($urandom % DESTS));
        if (bitmap != '0 && model.fold(bitmap) != now) return bitmap;
      end
      return model.member[group] ^ 64'h1;
    endfunction

    task automatic test_member();
      longint rise;
      longint ack;
      longint shown;
      longint down;
      longint probe_low;
      longint probe_high;
      longint commit_flip;
      real slope;
      int group;
      int index;
      int users;
      int delta;
      int used[int];
      int before_first;
      int sweep_first;
      int unclear;
      int probe;
      logic [127:0] probe_links;
      logic [127:0] pending_old [192];
      logic [63:0] bitmap;
      logic [63:0] old_bitmap;
      logic [127:0] old_links;
      logic [127:0] sweep_links;
      longint predicted;
      longint now_cycle;
      logic [31:0] rdata;

      mask_chain = 8;
      chain_dests = dests_below(32);
      for (int i = 32; i < 192; i++) add_populated(group_at(1, i));
      bring_up(160 + 8, 8);

      // Add, remove and clear members of group 100 after convergence
      note(outcome(FLIP_AND_LOOKUP_SAME_CYCLE));
      group = 100;
      add_populated(group);
      trace_log.delete();
      trace_on[group] = 1'b1;
      lk_groups.delete();
      lk_groups.push_back(group);
      lk_groups.push_back(group_at(2, 7));
      lk_mode = LK_GROUPS;
      lk_ports = 4'hF;
      for (int step = 0; step < 6; step++) begin
        old_links = model.link_set(group);
        bitmap = step == 4 ? 64'h0 : changed_bitmap(group);
        commit_traced(group, bitmap, rise, ack);
        core_wait(30);
        check_monotonic(group, model.link_set(group), rise);
        check_from(group, model.link_set(group), ack);
        if (model.link_set(group) != old_links && first_change(group, old_links, rise) < 0)
          fail($sformatf("group %0d never showed its new set after the commit", group));
      end

      // Staged low half: reads return the stored bitmap, staging is per slice
      old_bitmap = model.member[group];
      reg_write_word(member_addr(group, 0), 32'hDEAD_BEEF);
      model.write_member(group, 0, 32'hDEAD_BEEF);
      reg_expect(member_addr(group, 0), '1, old_bitmap[31:0], "MEMBER low half while a new one is staged");
      reg_write_word(member_addr(group_at(1, 3), 0), 32'h0000_00F0);
      model.write_member(group_at(1, 3), 0, 32'h0000_00F0);
      reg_write_word(member_addr(group_at(1, 3), 1), 32'h0);
      model.write_member(group_at(1, 3), 1, 32'h0);
      settle_group(group_at(1, 3));
      note_member(group, {32'h0000_0003, 32'hDEAD_BEEF});
      reg_write_word(member_addr(group, 1), 32'h0000_0003);
      model.write_member(group, 1, 32'h0000_0003);
      settle_group(group);
      reg_expect(member_addr(group, 0), '1, 32'hDEAD_BEEF, "MEMBER low half committed from its own slice");
      trace_on[group] = 1'b0;
      lookups_off();

      // Commits during a sweep and a torn pair across it
      note("member commits during a sweep");
      lk_mode = LK_RANDOM;
      lk_rate = 50;
      set_links(link_up_cmd & ~onehot(7'(common_pick(users))));
      model_pass();
      core_wait(200);
      group = group_at(1, 150);
      old_bitmap = model.member[group];
      bitmap = changed_bitmap(group);
      reg_write_word(member_addr(group, 0), bitmap[31:0]);
      model.write_member(group, 0, bitmap[31:0]);
      reg_expect(member_addr(group, 0), '1, old_bitmap[31:0], "stored low half during a sweep");
      for (int i = 0; i < 3; i++) begin
        index = 190 - i;
        write_member(group_at(1, index), changed_bitmap(group_at(1, index)));
      end
      reg_write_word(member_addr(group, 0), bitmap[31:0]);
      note_member(group, bitmap);
      reg_write_word(member_addr(group, 1), bitmap[63:32]);
      model.write_member(group, 1, bitmap[63:32]);
      settle_group(group);
      converge(1'b1, 1'b0, 6000);
      lookups_off();
      scan_all(1'b0);

      // Calibrate the commit time and the sweep order in slice 1
      note("calibrating commit and sweep timing");
      group = group_at(1, 100);
      trace_log.delete();
      trace_on[group] = 1'b1;
      lk_groups.delete();
      lk_groups.push_back(group);
      lk_mode = LK_GROUPS;
      lk_ports = 4'b0001;
      old_links = model.link_set(group);
      commit_traced(group, changed_bitmap(group), rise, ack);
      core_wait(20);
      shown = first_change(group, old_links, rise);
      commit_flip = shown + VERSION_READ_OFFSET - rise;
      trace_on[group] = 1'b0;
      lookups_off();
      note($sformatf("commit flip about %0d cycles after the low-half request rises", commit_flip));

      trace_log.delete();
      trace_on[group_at(1, 40)] = 1'b1;
      trace_on[group_at(1, 140)] = 1'b1;
      lk_groups.delete();
      lk_groups.push_back(group_at(1, 40));
      lk_groups.push_back(group_at(1, 140));
      lk_by_port = 1'b1;
      lk_every = 4;
      lk_ports = 4'b0011;
      lk_mode = LK_GROUPS;
      old_links = model.link_set(group_at(1, 40));
      sweep_links = model.link_set(group_at(1, 140));
      set_links(link_up_cmd & ~onehot(7'(common_pick(users))));
      model_pass();
      core_wait(2);
      down = link_change_cycle;
      converge(1'b1, 1'b0, 6000);
      probe_low = first_change(group_at(1, 40), old_links, down) + VERSION_READ_OFFSET - down;
      probe_high = first_change(group_at(1, 140), sweep_links, down) + VERSION_READ_OFFSET - down;
      trace_on[group_at(1, 40)] = 1'b0;
      trace_on[group_at(1, 140)] = 1'b0;
      lookups_off();
      slope = real'(probe_high - probe_low) / 100.0;
      note($sformatf("sweep reaches index 40 at +%0d and index 140 at +%0d after the link-down", probe_low, probe_high));
      if (slope < 0.9 || slope > 1.3) begin
        note("sweep order is not ascending between the probes, index 40 alone sets the timing");
        slope = 1.0;
      end

      // Commit right behind and right ahead of the sweep of the same group
      note(outcome(COMMIT_DURING_SWEEP));
      probe = group_at(1, 40);
      for (int trial = 0; trial < 12; trial++) begin
        delta = -16 + 3 * trial;
        void'(common_pick(users));
        if (users < 12) begin
          restore_links();
          send_chain_masks(8, chain_dests);
        end
        probe_links = model.link_set(probe);
        trace_log.delete();
        trace_on[probe] = 1'b1;
        lk_groups.delete();
        lk_groups.push_back(probe);
        lk_groups.push_back(probe);
        lk_by_port = 1'b1;
        lk_every = 2;
        lk_ports = 4'b0010;
        lk_mode = LK_GROUPS;
        pending_old = '{default: '0};
        for (int i = 0; i < 192; i++) pending_old[i] = model.link_set(group_at(1, i));
        set_links(link_up_cmd & ~onehot(7'(common_pick(users))));
        model_pass();
        core_wait(2);
        down = link_change_cycle;

        // Find this lap's timing from the probe, then aim a commit at a later group
        shown = -1;
        while (shown < 0 && cycle < down + 3000) begin
          @(posedge vif.core_clk);
          shown = first_change(probe, probe_links, down);
        end
        if (shown < 0) begin
          fail($sformatf("group %0d never showed its repaired set", probe));
          converge(1'b1, 1'b0, 6000);
          continue;
        end
        @(posedge vif.cfg_clk);
        predicted = cycle + longint'(cfg_period / core_period / 2.0) + commit_flip;
        index = 40 + int'(real'(predicted - delta - (shown + 2)) / slope);
        if (index <= 40 || index > 191) begin
          note($sformatf("commit offset %0d falls outside the populated groups", delta));
          converge(1'b1, 1'b0, 6000);
          continue;
        end
        group = group_at(1, index);
        old_bitmap = model.member[group];
        old_links = pending_old[index];
        sweep_links = model.fold(old_bitmap);
        trace_on[group] = 1'b1;
        lk_groups[0] = group;
        lk_ports = 4'b0011;
        commit_traced(group, changed_bitmap(group), rise, ack);
        if (sweep_links == old_links || sweep_links == model.link_set(group))
          unclear++;
        else if (seen_set(group, sweep_links, down))
          sweep_first++;
        else
          before_first++;
        note($sformatf("commit of group %0d aimed %0d cycles after its sweep fold, acknowledged at +%0d",
                       group, delta, ack - down));
        converge(1'b1, 1'b0, 6000);
        check_monotonic(group, model.link_set(group), ack);
        check_from(group, model.link_set(group), ack);
        check_last(group, model.commit_outcome(group));
        trace_on[group] = 1'b0;
        trace_on[probe] = 1'b0;
        lookups_off();
      end
      note($sformatf("commits seen after the sweep fold %0d, ahead of it %0d, not told apart %0d",
                     sweep_first, before_first, unclear));
      check_test_mode_holds();
      scan_all();
    endtask

    // Keep every SRAM as it stands while test_mode is high
    // The checks allow either bank of a group afterwards, since only the SRAM enables are specified
    // for test mode. Each round's commit aims at the other bank, so both SRAMs of every pair are tried.
    task automatic check_test_mode_holds();
      int groups[2 * SLICES];
      int first;
      int second;
      int word;
      logic [127:0] sets[2];
      logic [63:0] during;
      logic [31:0] rdata;

      // Find two reachable destinations whose picks differ within one word
      first = -1;
      second = -1;
      for (int a = 0; a < DESTS && second < 0; a++)
        for (int b = a + 1; b < DESTS && second < 0; b++)
          if (model.reachable[a] && model.reachable[b] && model.pick[a] != model.pick[b] &&
              model.pick[a] / 32 == model.pick[b] / 32) begin
            first = a;
            second = b;
          end
      if (second < 0) begin
        fail("no two reachable destinations with picks in one word");
        return;
      end
      word = model.pick[first] / 32;
      sets[0] = model.fold(64'h1 << first);
      sets[1] = model.fold(64'h1 << second);
      during = (64'h1 << first) | (64'h1 << second);
      note($sformatf("member commits with test_mode high: destinations %0d and %0d on links %0d and %0d",
                     first, second, model.pick[first], model.pick[second]));

      // Leave one set in each bank of a group on every SRAM pair
      for (int i = 0; i < 2 * SLICES; i++) begin
        groups[i] = group_at(i / 2, 500 + i % 2);
        write_member(groups[i], 64'h1 << first);
        write_member(groups[i], 64'h1 << second);
      end

      for (int round = 0; round < 2; round++) begin
        // Commit a third bitmap to every group in test mode
        core_wait(12);
        pin_test_mode = 1'b1;
        ->drive;
        core_wait(12);
        for (int i = 0; i < 2 * SLICES; i++) begin
          reg_write_word(member_addr(groups[i], 0), during[31:0]);
          model.write_member(groups[i], 0, during[31:0]);
          reg_write_word(member_addr(groups[i], 1), during[63:32]);
        end
        core_wait(12);
        pin_test_mode = 1'b0;
        ->drive;
        core_wait(12);

        // Check that neither the link sets nor the bitmaps moved
        for (int i = 0; i < 2 * SLICES; i++) begin
          reg_read(linkset_addr(groups[i], word), rdata);
          if (rdata !== sets[0][32*word +: 32] && rdata !== sets[1][32*word +: 32])
            fail($sformatf("LINKSET word %0d of group %0d is %h after test mode, the banks held %h and %h",
                           word, groups[i], rdata, sets[0][32*word +: 32], sets[1][32*word +: 32]));
          reg_expect(member_addr(groups[i], 1), '1, model.member_word(groups[i], 1), "MEMBER high half after test mode");
        end
      end

      // Commit a known set again before any lookup
      for (int i = 0; i < 2 * SLICES; i++) write_member(groups[i], 64'h1 << second);
    endtask

    //--------------------------------------------------------------------------
    // Random mix of every stimulus
    //--------------------------------------------------------------------------

    // Walk every pick over all 128 links, with every destination in one group of each slice
    // Every mask holds every link and the picks start at distinct links of one parity, so raising
    // only the links of the other parity moves each pick to the next link and keeps them distinct.
    task automatic walk_picks();
      int walk_group[SLICES];
      logic [31:0] word;
      logic [127:0] even_links;
      for (int l = 0; l < LINKS; l += 2) even_links[l] = 1'b1;
      for (int l = 1; l < LINKS; l += 2) even_links[l] = 1'b0;
      note("pick walk over every link");
      for (int slice = 0; slice < SLICES; slice++) begin
        walk_group[slice] = group_at(slice, 511);
        write_member(walk_group[slice], '1);
      end
      lk_groups.delete();
      for (int slice = 0; slice < SLICES; slice++) lk_groups.push_back(walk_group[slice]);
      lk_by_port = 1'b1;
      lk_every = 8;
      lk_mode = LK_GROUPS;
      lk_ports = 4'hF;
      for (int step = 1; step < LINKS; step++) begin
        set_links(model.pick[0][0] ? even_links : ~even_links);
        model_pass();
        core_wait(100);
        for (int poll = 0; poll < 64; poll++) begin
          reg_read(REG_STATUS, word);
          if (!word[STATUS_PASS_BUSY]) break;
        end
        if (word[STATUS_PASS_BUSY]) fail($sformatf("pass of pick walk step %0d does not end", step));

        // Refold each group after the pass, so that its set is the fold of this step's picks
        for (int slice = 0; slice < SLICES; slice++) begin
          reg_write_word(member_addr(walk_group[slice], 1), '1);
          model.write_member(walk_group[slice], 1, '1);
          settle_group(walk_group[slice]);
        end
        core_wait(12);
      end
      lookups_off();
      set_links('1);
      model_pass();
      converge(1'b1, 1'b0, 12000);
    endtask

    task automatic test_random();
      logic [31:0] rdata;
      int group;
      int dest;
      int users;
      int link;
      int round_triggers;

      full_masks = 1'b1;
      add_half(1'b1);
      bring_up(populated.size(), 8);
      walk_picks();
      for (int round = 0; round < 4; round++) begin
        note($sformatf("random round %0d", round));
        lk_mode = chance(50) ? LK_RANDOM : LK_SPREAD;
        lk_rate = pick_range(20, 100);
        exact_latency = 1'b0;
        round_triggers = triggers;
        for (int action = 0; action < 14; action++) begin
          case ($urandom % 8)
            0: set_links(link_up_cmd & ~onehot(7'(common_pick(users))));
            1: set_links(link_up_cmd | onehot(7'(pick_range(0, 127))) | random_mask(4));
            2: send_reach(int'($urandom % DESTS), random_mask(pick_range(0, 16)));
            3: begin
              group = populated[$urandom % populated.size()];
              write_member(group, chance(10) ? 64'h0 : random_members(8, '1));
            end
            4: begin
              group = populated[$urandom % populated.size()];
              reg_expect(member_addr(group, 1), '1, model.member_word(group, 1), "member read");
            end
            5: begin
              dest = int'($urandom % DESTS);
              reg_read(pick_addr(dest), rdata);
            end
            6: begin
              reg_read(REG_STATUS, rdata);
              if (rdata[STATUS_INIT_DONE] !== 1'b1) fail("STATUS.init_done low in operation");
            end
            default: core_wait(pick_range(1, 300));
          endcase
          core_wait(pick_range(0, 80));
        end

        // Toggle a link when the round changed nothing, so that a repair runs
        if (triggers == round_triggers) begin
          link = common_pick(users);
          if (users == 0) link = pick_range(0, 127);
          note($sformatf("round made no change, link %0d toggled", link));
          set_links(link_up_cmd ^ onehot(7'(link)));
        end
        wait_reach_drained(3000);
        lost_may_flicker = 1'b1;
        converge(1'b0, 1'b1, 12000);
        group = populated[$urandom % populated.size()];
        reg_expect(linkset_addr(group, round % 4), '1, model.linkset_word(group, round % 4), "LINKSET after convergence");
        lookups_off();
        scan_all(round == 3);
      end
    endtask

    //------------------------------------------------------------------------
    // Run
    //------------------------------------------------------------------------

    function new(virtual mtr_tb_if vif, string test_name, int seed, real core_period, real cfg_period);
      this.vif = vif;
      this.test_name = test_name;
      this.seed = seed;
      this.core_period = core_period;
      this.cfg_period = cfg_period;
      model = new();
      traffic_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
      if (traffic_state == 0) traffic_state = 32'h1;
      pin_core_rst_n = 1'b0;
      pin_cfg_rst_n = 1'b0;
      pin_lk_req_valid = '0;
      pin_lk_req_group = '0;
      pin_reach_valid = 1'b0;
      pin_reach_dest = '0;
      pin_reach_mask = '0;
      pin_link_up = '1;
      pin_reg_req = 1'b0;
      pin_reg_write = 1'b0;
      pin_reg_addr = '0;
      pin_reg_wdata = '0;
      pin_scan_en = 1'b0;
      pin_test_mode = 1'b0;
      pin_scan_in = '0;
      link_up_cmd = '1;
      lk_mode = LK_OFF;
      lk_ports = 4'hF;
      lk_every = 1;
      lk_rate = 50;
      latency_bound = 64;
      reg_timeout = int'($ceil(800.0 / cfg_period));
      reg_state = REG_IDLE;
      picks_known = 1'b1;
      expected_lost_events = '0;
      lost_may_flicker = 1'b0;
      settle_all();
    endfunction

    task automatic run();
      note($sformatf("seed %0d, core period %0.3f ns, cfg period %0.1f ns", seed, core_period, cfg_period));
      case (test_name)
        "workload":         test_workload();
        "reset_core":       test_reset_core();
        "reset_cfg":        test_reset_cfg();
        "reset_both":       test_reset_both();
        "reset_cfg_held":   test_reset_cfg_held();
        "reset_core_phase": test_reset_core_phase();
        "contention":       test_contention();
        "relink":           test_relink();
        "reach":            test_reach();
        "member":           test_member();
        "random":           test_random();
        default:            fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

endpackage
