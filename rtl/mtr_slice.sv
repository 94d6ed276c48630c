// Repair slice

module mtr_slice #(
  parameter int FOLD_WIDTH = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lk_req_valid,
  input  logic [8:0]   lk_req_index,
  input  logic [1:0]   lk_req_port,
  output logic         lk_rsp_valid,
  output logic [1:0]   lk_rsp_port,
  output logic [127:0] lk_rsp_links,
  output logic         lk_hold,

  input  logic         upd_valid,
  input  logic [1:0]   upd_kind,
  input  logic [5:0]   upd_dest,
  input  logic [6:0]   upd_link,
  input  logic         upd_reachable,
  input  logic [63:0]  upd_dirty,

  output logic         sweep_busy,
  output logic         init_done,

  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [11:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_ready,
  output logic         acc_rdata_valid,
  output logic [31:0]  acc_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                reset_n;

  logic                update_valid;
  logic                update_clk;
  logic [1:0]          update_kind;
  logic [5:0]          update_dest;
  logic [6:0]          update_link;
  logic                update_reachable;
  logic [63:0]         update_dirty;
  logic                pick_write;
  logic                sweep_message;

  logic [63:0]         pick_reachable;
  logic [63:0][6:0]    pick_links;

  logic [8:0]          lookup_version_index;
  logic                lookup_version;
  logic [8:0]          sweep_version_index;
  logic                sweep_version;
  logic [1:0]          flip_valid;
  logic [1:0][7:0]     flip_row;

  logic [1:0]          slot_request;
  logic [1:0]          slot_bank;
  logic [1:0][7:0]     slot_row;
  logic [1:0]          slot_grant;
  logic [1:0][127:0]   slot_data;
  logic                readback_request;
  logic                readback_bank;
  logic [8:0]          readback_index;
  logic [1:0]          readback_word;
  logic                readback_grant;
  logic                readback_valid;
  logic [31:0]         readback_data;
  logic                clear_request;
  logic [7:0]          clear_row;
  logic                clear_grant;

  logic [3:0]          link_ce;
  logic [3:0]          link_we;
  logic [3:0][7:0]     link_addr;
  logic [3:0][127:0]   link_rdata;

  logic [1:0]          member_ce;
  logic                member_we;
  logic [7:0]          member_addr;
  logic [63:0]         member_wdata;
  logic [1:0][63:0]    member_rdata;

  logic [63:0]         fold_members;
  logic                fold_active;
  logic                fold_accept;
  logic                fold_last;
  logic [127:0]        fold_result;

  // Chains are stitched by the scan flow
  assign scan_out = '0;

  // Retime the synchronized reset into the slice
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Register the update channel
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= upd_valid;
    end
  end

  mtr_clock_gate u_update_gate (
    .clk      (core_clk),
    .enable   (upd_valid),
    .scan_en  (scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_kind      <= upd_kind;
    update_dest      <= upd_dest;
    update_link      <= upd_link;
    update_reachable <= upd_reachable;
    update_dirty     <= upd_dirty;
  end

  // Split picks from sweep messages, kind 3 is ignored
  assign pick_write    = update_valid & (update_kind == 2'd0);
  assign sweep_message = update_valid & ((update_kind == 2'd1) | (update_kind == 2'd2));

  mtr_pick_shadow u_pick_shadow (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .write_valid    (pick_write),
    .write_dest     (update_dest),
    .write_link     (update_link),
    .write_reachable(update_reachable),
    .reachable      (pick_reachable),
    .links          (pick_links)
  );

  mtr_version_array u_version_array (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .flip_valid    (flip_valid),
    .flip_row      (flip_row),
    .lookup_index  (lookup_version_index),
    .lookup_version(lookup_version),
    .sweep_index   (sweep_version_index),
    .sweep_version (sweep_version)
  );

  mtr_slice_lookup u_lookup (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request_valid_in(lk_req_valid),
    .request_index_in(lk_req_index),
    .request_port_in (lk_req_port),
    .version_index   (lookup_version_index),
    .version         (lookup_version),
    .slot_request    (slot_request),
    .slot_bank       (slot_bank),
    .slot_row        (slot_row),
    .slot_grant      (slot_grant),
    .readback_request(readback_request),
    .readback_bank   (readback_bank),
    .readback_index  (readback_index),
    .readback_word   (readback_word),
    .readback_grant  (readback_grant),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data),
    .clear_request   (clear_request),
    .clear_row       (clear_row),
    .clear_grant     (clear_grant),
    .ram_ce          (link_ce),
    .ram_we          (link_we),
    .ram_addr        (link_addr),
    .ram_rdata       (link_rdata),
    .response_valid  (lk_rsp_valid),
    .response_port   (lk_rsp_port),
    .response_links  (lk_rsp_links),
    .hold            (lk_hold)
  );

  mtr_sweep u_sweep (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .sweep_message   (sweep_message),
    .sweep_dirty     (update_dirty),
    .sweep_busy      (sweep_busy),
    .init_done       (init_done),
    .access_valid    (acc_valid),
    .access_write    (acc_write),
    .access_addr     (acc_addr),
    .access_wdata    (acc_wdata),
    .access_ready    (acc_ready),
    .access_done     (acc_rdata_valid),
    .access_rdata    (acc_rdata),
    .member_ce       (member_ce),
    .member_we       (member_we),
    .member_addr     (member_addr),
    .member_wdata    (member_wdata),
    .member_rdata    (member_rdata),
    .fold_members    (fold_members),
    .fold_active     (fold_active),
    .fold_accept     (fold_accept),
    .fold_last       (fold_last),
    .fold_result     (fold_result),
    .version_index   (sweep_version_index),
    .version         (sweep_version),
    .flip_valid      (flip_valid),
    .flip_row        (flip_row),
    .slot_request    (slot_request),
    .slot_bank       (slot_bank),
    .slot_row        (slot_row),
    .slot_grant      (slot_grant),
    .slot_data       (slot_data),
    .readback_request(readback_request),
    .readback_bank   (readback_bank),
    .readback_index  (readback_index),
    .readback_word   (readback_word),
    .readback_grant  (readback_grant),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data),
    .clear_request   (clear_request),
    .clear_row       (clear_row),
    .clear_grant     (clear_grant)
  );

  mtr_fold #(
    .FOLD_WIDTH(FOLD_WIDTH)
  ) u_fold (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .members    (fold_members),
    .reachable  (pick_reachable),
    .links      (pick_links),
    .fold_active(fold_active),
    .fold_accept(fold_accept),
    .fold_last  (fold_last),
    .result     (fold_result)
  );

  // Link-set banks, SRAM k of a pair holds the groups with index bit 0 = k
  mtr_sram_256x128 u_link_a0 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .ce       (link_ce[0]),
    .we       (link_we[0]),
    .addr     (link_addr[0]),
    .wdata    (slot_data[0]),
    .rdata    (link_rdata[0])
  );

  mtr_sram_256x128 u_link_a1 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .ce       (link_ce[1]),
    .we       (link_we[1]),
    .addr     (link_addr[1]),
    .wdata    (slot_data[1]),
    .rdata    (link_rdata[1])
  );

  mtr_sram_256x128 u_link_b0 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .ce       (link_ce[2]),
    .we       (link_we[2]),
    .addr     (link_addr[2]),
    .wdata    (slot_data[0]),
    .rdata    (link_rdata[2])
  );

  mtr_sram_256x128 u_link_b1 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .ce       (link_ce[3]),
    .we       (link_we[3]),
    .addr     (link_addr[3]),
    .wdata    (slot_data[1]),
    .rdata    (link_rdata[3])
  );

  // Member bitmaps by index bit 0
  mtr_sram_256x64 u_member0 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .ce       (member_ce[0]),
    .we       (member_we),
    .addr     (member_addr),
    .wdata    (member_wdata),
    .rdata    (member_rdata[0])
  );

  mtr_sram_256x64 u_member1 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .ce       (member_ce[1]),
    .we       (member_we),
    .addr     (member_addr),
    .wdata    (member_wdata),
    .rdata    (member_rdata[1])
  );

endmodule
