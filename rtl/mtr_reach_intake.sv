// Reachability intake and mask copies

module mtr_reach_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         init_done,
  input  logic         reach_valid,
  output logic         reach_ready,
  input  logic [5:0]   reach_dest,
  input  logic [127:0] reach_mask,
  input  logic         read_valid,
  input  logic [5:0]   read_dest,
  input  logic         read_half,
  output logic [63:0]  read_data,
  output logic         flip,
  output logic         clear_done
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    SETUP,
    WRITE_LOW,
    WRITE_HIGH,
    FLIP
  } state_t;

  state_t           state_q;
  state_t           state_next;
  logic             ready_q;
  logic [6:0]       clear_row_q;
  logic [63:0]      epoch_q;
  logic [5:0]       dest_q;
  logic [127:0]     mask_q;
  logic             accept;
  logic [7:0]       mask_clk;
  logic             read_copy;
  logic             read_copy_q;
  logic             stage_valid_q;
  logic [5:0]       stage_dest_q;
  logic             stage_half_q;
  logic             stage_copy_q;
  logic             copy_delay_q;
  logic             copy_data_q;
  logic             writing;
  logic             write_copy_q;
  logic             write_go;
  logic             clearing;
  logic [1:0]       enable_next;
  logic [1:0]       write_next;
  logic [1:0][6:0]  address_next;
  logic [1:0]       enable_q;
  logic [1:0]       write_q;
  logic [1:0][6:0]  address_q;
  logic             data_enable;
  logic             data_clk;
  logic [63:0]      write_data_q;
  logic [1:0][63:0] ram_data;

  // Accept one message at a time, none from the cycle the reset arrives
  assign reach_ready = ready_q & port_rst_n;
  assign accept = reach_valid & reach_ready;

  // Pick the copy for each read, holding it for the second half
  assign read_copy = read_half ? read_copy_q : epoch_q[read_dest];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_copy_q <= 1'b0;
      stage_valid_q <= 1'b0;
      stage_dest_q <= 6'd0;
      stage_half_q <= 1'b0;
      stage_copy_q <= 1'b0;
    end else begin
      if (read_valid && !read_half) begin
        read_copy_q <= read_copy;
      end
      stage_valid_q <= read_valid;
      stage_dest_q <= read_dest;
      stage_half_q <= read_half;
      stage_copy_q <= read_copy;
    end
  end

  // Write the copy that is not live, yielding to staged reads of that copy
  assign clearing = (state_q == CLEAR);
  assign writing = (state_q == WRITE_LOW) | (state_q == WRITE_HIGH);
  assign write_go = writing & ~(stage_valid_q & (stage_copy_q == write_copy_q));

  always_comb begin
    state_next = state_q;
    case (state_q)
      CLEAR: begin
        if (clear_row_q == 7'd127) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (accept) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        state_next = WRITE_LOW;
      end
      WRITE_LOW: begin
        if (write_go) begin
          state_next = WRITE_HIGH;
        end
      end
      WRITE_HIGH: begin
        if (write_go) begin
          state_next = FLIP;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Sequence clear, writes and flip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      clear_row_q <= 7'd0;
      ready_q <= 1'b0;
      epoch_q <= '0;
    end else begin
      state_q <= state_next;
      ready_q <= init_done & (state_next == IDLE);
      if (clearing) begin
        clear_row_q <= clear_row_q + 7'd1;
      end
      if (state_q == FLIP) begin
        epoch_q[dest_q] <= ~epoch_q[dest_q];
      end
    end
  end

  // Capture the accepted message and look up its target copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_q <= 6'd0;
      write_copy_q <= 1'b0;
    end else begin
      if (accept) begin
        dest_q <= reach_dest;
      end
      if (state_q == SETUP) begin
        write_copy_q <= ~epoch_q[dest_q];
      end
    end
  end

  // Gate the mask copy in eight groups, open while ready
  // The gates take their clock ahead of the registers, and an enable from
  // reach_valid missed its gating check by up to 115 ps. The registered
  // ready opens them in every idle cycle instead, so the copy holds the
  // accepted mask from the accepting edge until the intake is ready again.
  for (genvar group = 0; group < 8; group++) begin : g_mask
    mtr_clock_gate u_mask_gate (
      .clk      (clk),
      .enable   (ready_q),
      .scan_en  (scan_en),
      .gated_clk(mask_clk[group])
    );

    always_ff @(posedge mask_clk[group]) begin
      mask_q[group*16 +: 16] <= reach_mask[group*16 +: 16];
    end
  end

  // Drive the SRAM pins from registers
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      enable_next[k] = clearing;
      write_next[k] = clearing;
      address_next[k] = clear_row_q;
      if (stage_valid_q && (stage_copy_q == 1'(k))) begin
        enable_next[k] = 1'b1;
        address_next[k] = {stage_dest_q, stage_half_q};
      end else if (write_go && (write_copy_q == 1'(k))) begin
        enable_next[k] = 1'b1;
        write_next[k] = 1'b1;
        address_next[k] = {dest_q, (state_q == WRITE_HIGH)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 2'b00;
      write_q <= 2'b00;
      address_q <= '0;
    end else begin
      enable_q <= enable_next;
      write_q <= write_next;
      address_q <= address_next;
    end
  end

  // Load write data, zero while clearing
  assign data_enable = write_go | clearing;

  mtr_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (data_enable),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (clearing) begin
      write_data_q <= '0;
    end else if (state_q == WRITE_HIGH) begin
      write_data_q <= mask_q[127:64];
    end else begin
      write_data_q <= mask_q[63:0];
    end
  end

  // Track which copy returns data three cycles after each read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_delay_q <= 1'b0;
      copy_data_q <= 1'b0;
    end else begin
      copy_delay_q <= stage_copy_q;
      copy_data_q <= copy_delay_q;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_copy
    mtr_sram_128x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (enable_q[k]),
      .write     (write_q[k]),
      .address   (address_q[k]),
      .write_data(write_data_q),
      .read_data (ram_data[k])
    );
  end

  assign read_data = copy_data_q ? ram_data[1] : ram_data[0];
  assign flip = (state_q == FLIP);
  assign clear_done = ~clearing;

endmodule
