// Repair control and update channel

module mtr_repair_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trigger,
  input  logic        pass_busy,
  input  logic        pass_done,
  input  logic        result_valid,
  input  logic [5:0]  result_dest,
  input  logic [6:0]  result_pick,
  input  logic        result_reachable,
  input  logic        dest_lost,
  input  logic [3:0]  sweep_busy,
  output logic        upd_valid,
  output logic [1:0]  upd_kind,
  output logic [5:0]  upd_dest,
  output logic [6:0]  upd_link,
  output logic        upd_reachable,
  output logic [63:0] upd_dirty,
  input  logic        irq_enable_write,
  input  logic        irq_status_clear,
  input  logic [1:0]  write_data,
  output logic [1:0]  irq_status,
  output logic [1:0]  irq_enable,
  output logic        repair_busy,
  output logic [15:0] repair_cycles,
  output logic        irq
);

  localparam logic [1:0] KIND_PICK = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_EXTEND = 2'd2;
  localparam logic [2:0] SWEEP_BLIND = 3'd6;

  logic [63:0] dirty_q;
  logic [63:0] dirty_set;
  logic [3:0]  sweep_busy_q;
  logic [2:0]  blind_q;
  logic        send_sweep;
  logic        sweep_running;
  logic        valid_q;
  logic [1:0]  kind_q;
  logic [5:0]  dest_q;
  logic [6:0]  link_q;
  logic        reachable_q;
  logic        dirty_enable;
  logic        dirty_clk;
  logic [63:0] upd_dirty_q;
  logic        engine_idle;
  logic        repair_done;
  logic        repair_busy_q;
  logic [15:0] cycle_count_q;
  logic [15:0] repair_cycles_q;
  logic [1:0]  irq_status_q;
  logic [1:0]  irq_status_set;
  logic [1:0]  irq_enable_q;
  logic        irq_q;

  // Register slice sweep status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy_q <= 4'b0000;
    end else begin
      sweep_busy_q <= sweep_busy;
    end
  end

  // Mark changed destinations, clearing the marks that a sweep message takes
  assign send_sweep = pass_done & (|dirty_q);
  assign sweep_running = (blind_q != 3'd0) | (|sweep_busy_q);

  always_comb begin
    dirty_set = '0;
    dirty_set[result_dest] = result_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= '0;
    end else if (send_sweep) begin
      dirty_q <= dirty_set;
    end else begin
      dirty_q <= dirty_q | dirty_set;
    end
  end

  // Load the update channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      kind_q <= KIND_PICK;
      dest_q <= 6'd0;
      link_q <= 7'd0;
      reachable_q <= 1'b0;
    end else begin
      valid_q <= send_sweep | result_valid;
      if (send_sweep) begin
        kind_q <= sweep_running ? KIND_EXTEND : KIND_START;
      end else if (result_valid) begin
        kind_q <= KIND_PICK;
        dest_q <= result_dest;
        link_q <= result_pick;
        reachable_q <= result_reachable;
      end
    end
  end

  assign dirty_enable = send_sweep | ~rst_n;

  mtr_clock_gate u_dirty_gate (
    .clk      (clk),
    .enable   (dirty_enable),
    .scan_en  (scan_en),
    .gated_clk(dirty_clk)
  );

  always_ff @(posedge dirty_clk) begin
    if (!rst_n) begin
      upd_dirty_q <= '0;
    end else begin
      upd_dirty_q <= dirty_q;
    end
  end

  // Ignore sweep status until the slices have seen the message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blind_q <= 3'd0;
    end else if (send_sweep) begin
      blind_q <= SWEEP_BLIND;
    end else if (blind_q != 3'd0) begin
      blind_q <= blind_q - 3'd1;
    end
  end

  // End the repair when nothing is left to compute, send or sweep
  assign engine_idle = ~pass_busy & ~trigger & ~(|dirty_q) & ~sweep_running;
  assign repair_done = repair_busy_q & engine_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_busy_q <= 1'b0;
      cycle_count_q <= 16'd0;
      repair_cycles_q <= 16'd0;
    end else begin
      if (trigger && !repair_busy_q) begin
        repair_busy_q <= 1'b1;
        cycle_count_q <= 16'd1;
      end else if (repair_done) begin
        repair_busy_q <= 1'b0;
        repair_cycles_q <= cycle_count_q;
      end else if (repair_busy_q && cycle_count_q != 16'hFFFF) begin
        cycle_count_q <= cycle_count_q + 16'd1;
      end
    end
  end

  // Raise interrupt status, clearing the bits that software writes with 1
  assign irq_status_set = {dest_lost, repair_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= 2'b00;
      irq_enable_q <= 2'b00;
      irq_q <= 1'b0;
    end else begin
      if (irq_status_clear) begin
        irq_status_q <= (irq_status_q & ~write_data) | irq_status_set;
      end else begin
        irq_status_q <= irq_status_q | irq_status_set;
      end
      if (irq_enable_write) begin
        irq_enable_q <= write_data;
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign upd_valid = valid_q;
  assign upd_kind = kind_q;
  assign upd_dest = dest_q;
  assign upd_link = link_q;
  assign upd_reachable = reachable_q;
  assign upd_dirty = upd_dirty_q;
  assign irq_status = irq_status_q;
  assign irq_enable = irq_enable_q;
  assign repair_busy = repair_busy_q;
  assign repair_cycles = repair_cycles_q;
  assign irq = irq_q;

endmodule
