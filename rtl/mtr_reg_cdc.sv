// Register port front end and crossings

module mtr_reg_cdc (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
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
  logic        reset_n_q;
  logic        in_reset_q;
  logic        reg_req_q;
  logic        request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        ack_sync;
  logic        ready_sync;
  logic        idle_sync;
  logic        issue;
  logic        issue_clk;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;

  // Sample the cfg reset and the request at one edge
  // Every register below then sees the reset and the request of the same edge,
  // so a reset that falls between two edges never splits them.
  always_ff @(posedge cfg_clk) begin
    reset_n_q <= cfg_rst_n;
    in_reset_q <= ~reset_n_q;
    reg_req_q <= reg_req;
  end

  // Bring the core's ack, ready and idle flags to cfg_clk
  // The ready flag is low through the core reset and its clear, so it also
  // serves as the synchronized core-in-reset flag.
  mtr_sync u_ack_sync (
    .clk     (cfg_clk),
    .rst_n   (reset_n_q),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  mtr_sync u_ready_sync (
    .clk     (cfg_clk),
    .rst_n   (reset_n_q),
    .async_in(core_ready),
    .sync_out(ready_sync)
  );

  mtr_sync u_idle_sync (
    .clk     (cfg_clk),
    .rst_n   (reset_n_q),
    .async_in(core_idle),
    .sync_out(idle_sync)
  );

  // Issue only to a ready, idle core whose previous ack has fallen
  // The idle flag leaves reset low, so an access that the core still finishes after a cfg reset is never taken for a new one.
  assign issue = (state_q == IDLE) & reg_req_q & ready_sync & idle_sync & ~ack_sync;

  always_ff @(posedge cfg_clk) begin
    // Hold a request that is high at the reset's first edge until it has been low at an edge
    // A request held through the reset is then never issued, and one raised later in the reset is taken at the release.
    if (!reset_n_q) begin
      if (!reg_req_q) begin
        state_q <= IDLE;
      end else if (!in_reset_q) begin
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
          if (!ready_sync) begin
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
          if (!reg_req_q) begin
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

  // Drop the acknowledge at the first edge of a cfg reset
  assign reg_ack = ack_q & reset_n_q;
  assign reg_rdata = rdata_q;
  assign core_write = write_q;
  assign core_address = address_q;
  assign core_wdata = wdata_q;

endmodule
