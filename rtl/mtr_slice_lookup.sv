// Lookup pipeline and link-set SRAM ports

module mtr_slice_lookup (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              request_valid_in,
  input  logic [8:0]        request_index_in,
  input  logic [1:0]        request_port_in,

  output logic [8:0]        version_index,
  input  logic              version,

  input  logic [1:0]        slot_request,
  input  logic [1:0]        slot_bank,
  input  logic [1:0][7:0]   slot_row,
  output logic [1:0]        slot_grant,

  input  logic              readback_request,
  input  logic              readback_bank,
  input  logic [8:0]        readback_index,
  input  logic [1:0]        readback_word,
  output logic              readback_grant,
  output logic              readback_valid,
  output logic [31:0]       readback_data,

  input  logic              clear_request,
  input  logic [7:0]        clear_row,
  output logic              clear_grant,

  output logic [3:0]        ram_ce,
  output logic [3:0]        ram_we,
  output logic [3:0][7:0]   ram_addr,
  input  logic [3:0][127:0] ram_rdata,

  output logic              response_valid,
  output logic [1:0]        response_port,
  output logic [127:0]      response_links,
  output logic              hold
);

  // SRAM number {bank, parity}: 0 = A0, 1 = A1, 2 = B0, 3 = B1

  logic             request_valid;
  logic [8:0]       request_index;
  logic [1:0]       request_port;
  logic [1:0]       lookup_ram;
  logic [1:0]       readback_ram;
  logic [3:0]       lookup_select;
  logic [3:0]       readback_select;
  logic [3:0]       readback_hit;
  logic [3:0]       slot_hit;
  logic [3:0]       clear_hit;
  logic [3:0]       slot_select;
  logic [3:0]       other_write;
  logic [3:0][7:0]  other_row;
  logic [3:0]       ram_load;
  logic             read_valid;
  logic [1:0]       read_ram;
  logic [1:0]       read_port;
  logic             data_valid;
  logic [1:0]       data_ram;
  logic [1:0]       data_port;
  logic             readback_read;
  logic [1:0]       readback_read_ram;
  logic [1:0]       readback_read_word;
  logic [1:0]       readback_data_ram;
  logic [1:0]       readback_data_word;
  logic [1:0][127:0] pair_links;
  logic [1:0][127:0] pair_line;
  logic [1:0][31:0]  pair_word;
  logic             response_clk;
  logic [2:0]       loss;
  logic [2:0][3:0]  loss_count;
  logic [2:0]       loss_limit;

  // Register the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= request_index_in;
    request_port  <= request_port_in;
  end

  // Select the active bank of the pair
  assign version_index = request_index;
  assign lookup_ram    = {version, request_index[0]};
  assign readback_ram  = {readback_bank, readback_index[0]};

  // Find the SRAM of every other requester before the lookup is known
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      lookup_select[ram] = request_valid & (lookup_ram == 2'(ram));
      readback_hit[ram]  = readback_request & (readback_ram == 2'(ram));
      slot_hit[ram]      = slot_request[ram % 2] & (slot_bank[ram % 2] == 1'(ram / 2));
      other_row[ram]     = readback_hit[ram] ? readback_index[8:1] : slot_hit[ram] ? slot_row[ram % 2] : clear_row;
    end
  end

  assign clear_hit = {2'b00, {2{clear_request}}};

  // Give each SRAM to the lookup, then read-back, slot write and clear
  assign readback_select = readback_hit & ~lookup_select;
  assign slot_select     = slot_hit & ~lookup_select & ~readback_hit;
  assign other_write     = ~readback_hit & (slot_hit | clear_hit);
  assign ram_load        = lookup_select | readback_hit | slot_hit | clear_hit;

  assign slot_grant[0]  = slot_select[0] | slot_select[2];
  assign slot_grant[1]  = slot_select[1] | slot_select[3];
  assign readback_grant = |readback_select;
  // Let the clear wait for any lookup, which keeps the version read off its counter
  assign clear_grant    = clear_request & ~request_valid;

  // Load the SRAM port registers, with the late lookup select last
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      ram_ce <= ram_load;
      ram_we <= other_write & ~lookup_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 4; ram++) begin
      if (ram_load[ram]) begin
        ram_addr[ram] <= lookup_select[ram] ? request_index[8:1] : other_row[ram];
      end
    end
  end

  // Track the lookup through the SRAM read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_ram  <= lookup_ram;
    read_port <= request_port;
    data_ram  <= read_ram;
    data_port <= read_port;
  end

  // Capture the response
  mtr_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (data_valid),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  // Choose the bank within each parity pair first, then the pair. Each
  // pair's SRAMs face one pin channel, so its two read buses meet there and
  // one bus of each pair, not two, crosses the macro row to the response
  // register. The read-back line is narrowed to its word inside each pair,
  // for the same reason.
  for (genvar parity = 0; parity < 2; parity++) begin : g_pair
    assign pair_links[parity] = data_ram[1] ? ram_rdata[2 + parity] : ram_rdata[parity];
    assign pair_line[parity]  = readback_data_ram[1] ? ram_rdata[2 + parity] : ram_rdata[parity];
    assign pair_word[parity]  = pair_line[parity][32*readback_data_word +: 32];
  end

  always_ff @(posedge response_clk) begin
    response_links <= pair_links[data_ram[0]];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_port  <= '0;
    end else begin
      response_valid <= data_valid;
      if (data_valid) begin
        response_port <= data_port;
      end
    end
  end

  // Track the read-back through the SRAM read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readback_read  <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      readback_read  <= readback_grant;
      readback_valid <= readback_read;
    end
  end

  always_ff @(posedge clk) begin
    readback_read_ram  <= readback_ram;
    readback_read_word <= readback_word;
    readback_data_ram  <= readback_read_ram;
    readback_data_word <= readback_read_word;
  end

  assign readback_data = pair_word[readback_data_ram[0]];

  // Count SRAM cycles lost to lookups
  assign loss[0] = slot_request[0] & lookup_select[{slot_bank[0], 1'b0}];
  assign loss[1] = slot_request[1] & lookup_select[{slot_bank[1], 1'b1}];
  assign loss[2] = readback_request & lookup_select[readback_ram];

  always_ff @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      if (!reset_n || !loss[source]) begin
        loss_count[source] <= '0;
      end else begin
        loss_count[source] <= loss_count[source] + 4'd1;
      end
    end
  end

  // Ask for a free cycle after every 16 losses in a row
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      loss_limit[source] = loss[source] & (loss_count[source] == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
    end else begin
      hold <= |loss_limit;
    end
  end

endmodule
