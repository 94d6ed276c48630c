// Core-side register block

module mtr_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            init_done,
  input  logic            request,
  input  logic            request_write,
  input  logic [15:0]     request_address,
  input  logic [31:0]     request_wdata,
  output logic            ack,
  output logic [31:0]     rdata,
  output logic            core_ready,
  output logic            core_idle,
  input  logic            pass_busy,
  input  logic            repair_busy,
  input  logic [1:0]      irq_status,
  input  logic [1:0]      irq_enable,
  input  logic [15:0]     repair_cycles,
  input  logic [63:0]     reachable,
  output logic [63:0]     pick_read_select,
  input  logic [6:0]      pick_read_pick,
  input  logic            pick_read_reachable,
  output logic            irq_enable_write,
  output logic            irq_status_clear,
  output logic [1:0]      write_data,
  output logic [3:0]      acc_valid,
  output logic            acc_write,
  output logic [11:0]     acc_addr,
  output logic [31:0]     acc_wdata,
  input  logic [3:0]      acc_ready,
  input  logic [3:0]      acc_rdata_valid,
  input  logic [3:0][31:0] acc_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D54_5201;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LOCAL,
    ACCESS,
    WAIT,
    ACK
  } state_t;

  state_t      state_q;
  logic        ready_q;
  logic        idle_q;
  logic        seen_low_q;
  logic        accept;
  logic        capture_clk;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;
  logic        member;
  logic        linkset;
  logic        forward;
  logic [1:0]  slice;
  logic [11:0] slice_address;
  logic [1:0]  slice_q;
  logic [3:0]  acc_valid_q;
  logic [11:0] acc_addr_q;
  logic [7:0]  local_select;
  logic [7:0]  local_select_q;
  logic [63:0] pick_select_q;
  logic [31:0] local_data;
  logic        local_write;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        reset_seen_q;

  // Take a request only after seeing it low since reset, and once the clear is done
  assign accept = (state_q == IDLE) & request & seen_low_q & init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
      ready_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      ready_q <= init_done;
      idle_q <= (state_q == IDLE);
      if (!request) begin
        seen_low_q <= 1'b1;
      end
    end
  end

  // Capture address and data, stable on the cfg side while requested
  mtr_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= request_write;
    address_q <= request_address;
    wdata_q <= request_wdata;
  end

  // Decode the slice spaces
  assign member = (address_q[15:12] == 4'h1);
  assign linkset = (address_q[15:13] == 3'b010);
  assign forward = member | (linkset & ~write_q);
  assign slice = member ? address_q[2:1] : address_q[3:2];
  assign slice_address = member ? {1'b0, address_q[11:3], 1'b0, address_q[0]} : {1'b1, address_q[12:4], address_q[1:0]};

  // Decode the local register in the decode cycle
  assign local_select[0] = (address_q == 16'h0000);
  assign local_select[1] = (address_q == 16'h0001);
  assign local_select[2] = (address_q == 16'h0002);
  assign local_select[3] = (address_q == 16'h0003);
  assign local_select[4] = (address_q == 16'h0004);
  assign local_select[5] = (address_q == 16'h0005);
  assign local_select[6] = (address_q == 16'h0006);
  assign local_select[7] = (address_q[15:6] == 10'h004);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_select_q <= 8'd0;
      pick_select_q <= '0;
    end else if (state_q == DECODE) begin
      local_select_q <= write_q ? 8'd0 : local_select;
      pick_select_q <= 64'd1 << address_q[5:0];
    end
  end

  assign pick_read_select = pick_select_q;

  // Read the selected local register
  always_comb begin
    local_data = 32'd0;
    if (local_select_q[0]) begin
      local_data = ID_VALUE;
    end
    if (local_select_q[1]) begin
      local_data = {28'd0, reset_seen_q, repair_busy, pass_busy, init_done};
    end
    if (local_select_q[2]) begin
      local_data = {30'd0, irq_status};
    end
    if (local_select_q[3]) begin
      local_data = {30'd0, irq_enable};
    end
    if (local_select_q[4]) begin
      local_data = {16'd0, repair_cycles};
    end
    if (local_select_q[5]) begin
      local_data = ~reachable[31:0];
    end
    if (local_select_q[6]) begin
      local_data = ~reachable[63:32];
    end
    if (local_select_q[7]) begin
      local_data = {23'd0, pick_read_reachable, 1'b0, pick_read_pick};
    end
  end

  // Write local registers in the decode cycle
  assign local_write = (state_q == DECODE) & write_q & ~forward;
  assign irq_status_clear = local_write & (address_q == 16'h0002);
  assign irq_enable_write = local_write & (address_q == 16'h0003);
  assign write_data = wdata_q[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else if (local_write && address_q == 16'h0001 && wdata_q[3]) begin
      reset_seen_q <= 1'b0;
    end
  end

  // Sequence the access, forwarding member and link-set accesses to the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      acc_valid_q <= 4'b0000;
      acc_addr_q <= 12'd0;
      slice_q <= 2'd0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (forward) begin
            acc_valid_q[slice] <= 1'b1;
            acc_addr_q <= slice_address;
            slice_q <= slice;
            state_q <= ACCESS;
          end else begin
            state_q <= LOCAL;
          end
        end
        LOCAL: begin
          ack_q <= 1'b1;
          state_q <= ACK;
        end
        ACCESS: begin
          if (acc_ready[slice_q]) begin
            acc_valid_q <= 4'b0000;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (acc_rdata_valid[slice_q]) begin
            ack_q <= 1'b1;
            state_q <= ACK;
          end
        end
        default: begin
          if (!request) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold read data across a core reset so that an ack in flight returns it intact
  always_ff @(posedge clk) begin
    if (state_q == LOCAL) begin
      rdata_q <= local_data;
    end else if (state_q == WAIT && acc_rdata_valid[slice_q]) begin
      rdata_q <= acc_rdata[slice_q];
    end
  end

  assign ack = ack_q;
  assign rdata = rdata_q;
  assign core_ready = ready_q;
  assign core_idle = idle_q;
  assign acc_valid = acc_valid_q;
  assign acc_write = write_q;
  assign acc_addr = acc_addr_q;
  assign acc_wdata = wdata_q;

endmodule
