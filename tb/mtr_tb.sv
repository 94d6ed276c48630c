// Repair engine top-level testbench

module mtr_tb;
  import mtr_tb_env_pkg::*;

  mtr_tb_if bus ();
  mtr_env   env;
  real      core_period;
  real      cfg_period;
  real      core_high;
  string    test_name;
  int       seed;

  mtr_top dut (
    .core_clk    (bus.core_clk),
    .core_rst_n  (bus.core_rst_n),
    .cfg_clk     (bus.cfg_clk),
    .cfg_rst_n   (bus.cfg_rst_n),
    .lk_req_valid(bus.lk_req_valid),
    .lk_req_ready(bus.lk_req_ready),
    .lk_req_group(bus.lk_req_group),
    .lk_rsp_valid(bus.lk_rsp_valid),
    .lk_rsp_links(bus.lk_rsp_links),
    .reach_valid (bus.reach_valid),
    .reach_ready (bus.reach_ready),
    .reach_dest  (bus.reach_dest),
    .reach_mask  (bus.reach_mask),
    .link_up     (bus.link_up),
    .reg_req     (bus.reg_req),
    .reg_write   (bus.reg_write),
    .reg_addr    (bus.reg_addr),
    .reg_wdata   (bus.reg_wdata),
    .reg_ack     (bus.reg_ack),
    .reg_rdata   (bus.reg_rdata),
    .irq         (bus.irq),
    .scan_en     (bus.scan_en),
    .test_mode   (bus.test_mode),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out)
  );

  // Read the run options before anything else
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.889;
    void'($urandom(seed));
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) cfg_period = 10.0;
    core_high = $floor(core_period * 500.0) / 1000.0;
    env = new(bus, test_name, seed, core_period, cfg_period);
    apply_pins();
  end

  // Generate the two asynchronous clocks
  initial begin
    bus.core_clk = 1'b0;
    #(0.3);
    forever begin
      #(core_period - core_high) bus.core_clk = 1'b1;
      #(core_high) bus.core_clk = 1'b0;
    end
  end

  initial begin
    bus.cfg_clk = 1'b0;
    #(0.05 + 0.01 * (seed % 500));
    forever begin
      #(cfg_period / 2.0) bus.cfg_clk = 1'b1;
      #(cfg_period / 2.0) bus.cfg_clk = 1'b0;
    end
  end

  // Copy the environment's input values to the pins
  function automatic void apply_pins();
    bus.core_rst_n = env.pin_core_rst_n;
    bus.cfg_rst_n = env.pin_cfg_rst_n;
    bus.lk_req_valid = env.pin_lk_req_valid;
    bus.lk_req_group = env.pin_lk_req_group;
    bus.reach_valid = env.pin_reach_valid;
    bus.reach_dest = env.pin_reach_dest;
    bus.reach_mask = env.pin_reach_mask;
    bus.link_up = env.pin_link_up;
    bus.reg_req = env.pin_reg_req;
    bus.reg_write = env.pin_reg_write;
    bus.reg_addr = env.pin_reg_addr;
    bus.reg_wdata = env.pin_reg_wdata;
    bus.scan_en = env.pin_scan_en;
    bus.test_mode = env.pin_test_mode;
    bus.scan_in = env.pin_scan_in;
  endfunction

  // The pins hold both resets low from time 0, so the power-up reset has no
  // falling edge: each synchronizer takes it at its clock's first rising edge
  // and the registers behind it at the second (Interface, Resets). Each side
  // is driven and judged from the falling edge after its clock's second
  // rising edge, and never on a clock's first value at time 0.
  int core_rises;
  int cfg_rises;

  always @(posedge bus.core_clk) if ($realtime > 0 && core_rises < 2) core_rises++;
  always @(posedge bus.cfg_clk) if ($realtime > 0 && cfg_rises < 2) cfg_rises++;

  // Drive and check both sides once per cycle, and resets when they move
  always @(negedge bus.core_clk) begin
    if (env != null && core_rises >= 2) begin
      env.core_step();
      apply_pins();
    end
  end

  always @(negedge bus.cfg_clk) begin
    if (env != null && cfg_rises >= 2) begin
      env.cfg_step();
      apply_pins();
    end
  end

  always @(posedge bus.cfg_clk) if (env != null && $realtime > 0) env.cfg_edge();

  // Count every acknowledge rise, however short
  always @(posedge bus.reg_ack) if (env != null && $realtime > 0) env.ack_rise();

  always begin
    wait (env != null);
    @(env.drive);
    apply_pins();
  end

  // The flow's constraints give paths from scan_en and test_mode eleven
  // core_clk cycles (their multicycle in constraints/mtr_top.sdc and
  // constraints/mtr_slice.sdc), so neither may change again within eleven
  // core_clk edges of its last change.
  logic [1:0] test_controls_last;
  int         test_controls_age = 11;

  always @(posedge bus.core_clk) begin
    if ({bus.scan_en, bus.test_mode} !== test_controls_last) begin
      if (test_controls_age < 11 && env != null) begin
        env.fail($sformatf("scan_en or test_mode changed %0d core_clk cycles after its last change", test_controls_age));
      end
      test_controls_last = {bus.scan_en, bus.test_mode};
      test_controls_age = 0;
    end else if (test_controls_age < 11) begin
      test_controls_age++;
    end
  end

  // A bad input for the check above: +bad_test_controls pulses scan_en for
  // three core_clk cycles, and the run must fail on it
  initial begin
    if ($test$plusargs("bad_test_controls")) begin
      repeat (40) @(posedge bus.core_clk);
      #(0.1) force bus.scan_en = 1'b1;
      repeat (3) @(posedge bus.core_clk);
      #(0.1) release bus.scan_en;
    end
  end

  // Stop a run that hangs
  initial begin : watchdog
    #(300.0 * 1000.0);
    env.fail("watchdog: 300 us of simulated time");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  initial begin : main
    #(0.01);
    env.run();
    $display("FIGURE cycles %0d", env.cycle);
    if (env.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, env.errors);
    $finish;
  end

endmodule
