// Register port front end and crossings

module mtr_reg_cdc (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_ready,
  input  logic        core_idle
);

  localparam logic [31:0] ABORT_DATA = 32'hFFFF_FFFF;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HOLD
  } state_t;

  state_t      state_q;
  logic        request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        ack_sync;
  logic        ready_sync;
  logic        idle_sync;
  logic        core_up;
  logic        core_usable;
  logic        issue;
  logic        issue_clk;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;

  // Bring the core's ack and ready flag to cfg_clk
  mtr_sync u_ack_sync (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  mtr_sync u_ready_sync (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .async_in(core_ready),
    .sync_out(ready_sync)
  );

  // Take the core reset at once, because the ready flag needs two cfg_clk edges to fall
  mtr_reset_sync u_core_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (core_reset_n),
    .test_mode(test_mode),
    .rst_out_n(core_up)
  );

  mtr_sync u_idle_sync (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .async_in(core_idle),
    .sync_out(idle_sync)
  );

  assign core_usable = core_up & ready_sync;

  // Issue only to a ready, idle core whose previous ack has fallen
  // The idle flag leaves reset low, so an access that the core still finishes after a cfg reset is never taken for a new one.
  assign issue = (state_q == IDLE) & reg_req & core_usable & idle_sync & ~ack_sync;

  always_ff @(posedge cfg_clk) begin
    // Leave reset idle only once reg_req has been low during it, so a request held
    // through the reset is not issued twice, while one raised at the release is taken.
    if (!cfg_rst_n) begin
      if (state_q == IDLE || !reg_req) begin
        state_q <= IDLE;
      end else begin
        state_q <= HOLD;
      end
      request_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (issue) begin
            request_q <= 1'b1;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          // Abort on core reset, never replaying the access
          if (!core_usable) begin
            request_q <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= ABORT_DATA;
            state_q <= HOLD;
          end else if (ack_sync) begin
            request_q <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= core_rdata;
            state_q <= HOLD;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold address and data for the core while the request is out
  mtr_clock_gate u_issue_gate (
    .clk      (cfg_clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    write_q <= reg_write;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Bring the request to core_clk
  mtr_sync u_request_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .async_in(request_q),
    .sync_out(core_request)
  );

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign core_write = write_q;
  assign core_address = address_q;
  assign core_wdata = wdata_q;

endmodule
