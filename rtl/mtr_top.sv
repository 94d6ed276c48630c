// Multicast tree repair engine top

module mtr_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [3:0]   lk_req_valid,
  output logic [3:0]   lk_req_ready,
  input  logic [43:0]  lk_req_group,
  output logic [3:0]   lk_rsp_valid,
  output logic [511:0] lk_rsp_links,

  input  logic         reach_valid,
  output logic         reach_ready,
  input  logic [5:0]   reach_dest,
  input  logic [127:0] reach_mask,
  input  logic [127:0] link_up,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic core_reset_n;
  logic cfg_reset_n;
  logic reset_n_q;
  logic init_done_q;

  logic [3:0]       head_valid;
  logic [3:0][10:0] head_group;
  logic [3:0]       pop;

  logic [3:0]        slice_req_valid;
  logic [3:0][8:0]   slice_req_index;
  logic [3:0][1:0]   slice_req_port;
  logic [3:0]        slice_rsp_valid;
  logic [3:0][1:0]   slice_rsp_port;
  logic [3:0][127:0] slice_rsp_links;
  logic [3:0]        slice_hold;
  logic [3:0]        slice_sweep_busy;
  logic [3:0]        slice_init_done;
  logic [3:0][3:0]   slice_scan_in;
  logic [3:0][3:0]   slice_scan_out;

  logic        upd_valid;
  logic [1:0]  upd_kind;
  logic [5:0]  upd_dest;
  logic [6:0]  upd_link;
  logic        upd_reachable;
  logic [63:0] upd_dirty;

  logic [3:0]       acc_valid;
  logic             acc_write;
  logic [11:0]      acc_addr;
  logic [31:0]      acc_wdata;
  logic [3:0]       acc_ready;
  logic [3:0]       acc_rdata_valid;
  logic [3:0][31:0] acc_rdata;

  logic        read_valid;
  logic [5:0]  read_dest;
  logic        read_half;
  logic [63:0] read_data;
  logic        flip;
  logic        clear_done;

  logic        trigger;
  logic        pass_busy;
  logic        pass_done;
  logic        result_valid;
  logic [5:0]  result_dest;
  logic [6:0]  result_pick;
  logic        result_reachable;
  logic        dest_lost;
  logic [63:0] reachable;
  logic [63:0] pick_read_select;
  logic [6:0]  pick_read_pick;
  logic        pick_read_reachable;

  logic        irq_enable_write;
  logic        irq_status_clear;
  logic [1:0]  write_data;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        repair_busy;
  logic [15:0] repair_cycles;

  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_ready;
  logic        core_idle;

  // Synchronize the resets
  mtr_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  mtr_reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_reset_n)
  );

  // Distribute the core reset to the slices and the top's logic through one register
  // The synchronizer output itself gates only the ready outputs, so they still fall
  // in the cycle the pin falls while the heavily loaded reset net gets a full cycle.
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_reset_n;
  end

  // Collect the post-reset clears
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= clear_done & (&slice_init_done);
    end
  end

  // Lookup ingress per port
  for (genvar p = 0; p < 4; p++) begin : g_ingress
    mtr_lookup_ingress u_ingress (
      .clk       (core_clk),
      .rst_n     (reset_n_q),
      .port_rst_n(core_reset_n),
      .init_done (init_done_q),
      .req_valid (lk_req_valid[p]),
      .req_ready (lk_req_ready[p]),
      .req_group (lk_req_group[11*p +: 11]),
      .head_valid(head_valid[p]),
      .head_group(head_group[p]),
      .pop       (pop[p])
    );
  end

  mtr_req_xbar u_req_xbar (
    .clk            (core_clk),
    .rst_n          (reset_n_q),
    .head_valid     (head_valid),
    .head_group     (head_group),
    .pop            (pop),
    .slice_hold     (slice_hold),
    .slice_req_valid(slice_req_valid),
    .slice_req_index(slice_req_index),
    .slice_req_port (slice_req_port)
  );

  mtr_rsp_xbar u_rsp_xbar (
    .clk            (core_clk),
    .rst_n          (reset_n_q),
    .port_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .slice_rsp_valid(slice_rsp_valid),
    .slice_rsp_port (slice_rsp_port),
    .slice_rsp_links(slice_rsp_links),
    .port_rsp_valid (lk_rsp_valid),
    .port_rsp_links (lk_rsp_links)
  );

  // Reachability and link selection
  mtr_reach_intake u_reach_intake (
    .clk        (core_clk),
    .rst_n      (reset_n_q),
    .port_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .init_done  (init_done_q),
    .reach_valid(reach_valid),
    .reach_ready(reach_ready),
    .reach_dest (reach_dest),
    .reach_mask (reach_mask),
    .read_valid (read_valid),
    .read_dest  (read_dest),
    .read_half  (read_half),
    .read_data  (read_data),
    .flip       (flip),
    .clear_done (clear_done)
  );

  mtr_select u_select (
    .clk                (core_clk),
    .rst_n              (reset_n_q),
    .scan_en            (scan_en),
    .init_done          (init_done_q),
    .link_up            (link_up),
    .flip               (flip),
    .read_valid         (read_valid),
    .read_dest          (read_dest),
    .read_half          (read_half),
    .read_data          (read_data),
    .trigger            (trigger),
    .pass_busy          (pass_busy),
    .pass_done          (pass_done),
    .result_valid       (result_valid),
    .result_dest        (result_dest),
    .result_pick        (result_pick),
    .result_reachable   (result_reachable),
    .dest_lost          (dest_lost),
    .reachable          (reachable),
    .pick_read_select   (pick_read_select),
    .pick_read_pick     (pick_read_pick),
    .pick_read_reachable(pick_read_reachable)
  );

  mtr_repair_ctrl u_repair_ctrl (
    .clk             (core_clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .trigger         (trigger),
    .pass_busy       (pass_busy),
    .pass_done       (pass_done),
    .result_valid    (result_valid),
    .result_dest     (result_dest),
    .result_pick     (result_pick),
    .result_reachable(result_reachable),
    .dest_lost       (dest_lost),
    .sweep_busy      (slice_sweep_busy),
    .upd_valid       (upd_valid),
    .upd_kind        (upd_kind),
    .upd_dest        (upd_dest),
    .upd_link        (upd_link),
    .upd_reachable   (upd_reachable),
    .upd_dirty       (upd_dirty),
    .irq_enable_write(irq_enable_write),
    .irq_status_clear(irq_status_clear),
    .write_data      (write_data),
    .irq_status      (irq_status),
    .irq_enable      (irq_enable),
    .repair_busy     (repair_busy),
    .repair_cycles   (repair_cycles),
    .irq             (irq)
  );

  // Register port
  mtr_reg_cdc u_reg_cdc (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_reset_n),
    .core_clk    (core_clk),
    .core_rst_n  (reset_n_q),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .core_request(core_request),
    .core_write  (core_write),
    .core_address(core_address),
    .core_wdata  (core_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_ready  (core_ready),
    .core_idle   (core_idle)
  );

  mtr_regs u_regs (
    .clk                (core_clk),
    .rst_n              (reset_n_q),
    .scan_en            (scan_en),
    .init_done          (init_done_q),
    .request            (core_request),
    .request_write      (core_write),
    .request_address    (core_address),
    .request_wdata      (core_wdata),
    .ack                (core_ack),
    .rdata              (core_rdata),
    .core_ready         (core_ready),
    .core_idle          (core_idle),
    .pass_busy          (pass_busy),
    .repair_busy        (repair_busy),
    .irq_status         (irq_status),
    .irq_enable         (irq_enable),
    .repair_cycles      (repair_cycles),
    .reachable          (reachable),
    .pick_read_select   (pick_read_select),
    .pick_read_pick     (pick_read_pick),
    .pick_read_reachable(pick_read_reachable),
    .irq_enable_write   (irq_enable_write),
    .irq_status_clear   (irq_status_clear),
    .write_data         (write_data),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_ready          (acc_ready),
    .acc_rdata_valid    (acc_rdata_valid),
    .acc_rdata          (acc_rdata)
  );

  // Repair slices, each holding two scan chains of top chains 2s and 2s+1
  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign slice_scan_in[s][0] = scan_in[2*s];
    assign slice_scan_in[s][1] = slice_scan_out[s][0];
    assign slice_scan_in[s][2] = scan_in[2*s+1];
    assign slice_scan_in[s][3] = slice_scan_out[s][2];
    assign scan_out[2*s] = slice_scan_out[s][1];
    assign scan_out[2*s+1] = slice_scan_out[s][3];

    mtr_slice u_slice (
      .core_clk       (core_clk),
      .core_rst_n     (reset_n_q),
      .lk_req_valid   (slice_req_valid[s]),
      .lk_req_index   (slice_req_index[s]),
      .lk_req_port    (slice_req_port[s]),
      .lk_rsp_valid   (slice_rsp_valid[s]),
      .lk_rsp_port    (slice_rsp_port[s]),
      .lk_rsp_links   (slice_rsp_links[s]),
      .lk_hold        (slice_hold[s]),
      .upd_valid      (upd_valid),
      .upd_kind       (upd_kind),
      .upd_dest       (upd_dest),
      .upd_link       (upd_link),
      .upd_reachable  (upd_reachable),
      .upd_dirty      (upd_dirty),
      .sweep_busy     (slice_sweep_busy[s]),
      .init_done      (slice_init_done[s]),
      .acc_valid      (acc_valid[s]),
      .acc_write      (acc_write),
      .acc_addr       (acc_addr),
      .acc_wdata      (acc_wdata),
      .acc_ready      (acc_ready[s]),
      .acc_rdata_valid(acc_rdata_valid[s]),
      .acc_rdata      (acc_rdata[s]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (slice_scan_in[s]),
      .scan_out       (slice_scan_out[s])
    );
  end

  // Leave the cfg_clk chain to scan insertion
  assign scan_out[8] = 1'b0;

endmodule
