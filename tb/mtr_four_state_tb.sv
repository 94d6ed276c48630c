// Four-state check of the top's control outputs

`timescale 1ns/1ps

module mtr_four_state_tb;
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [3:0]   lk_req_valid;
  logic [3:0]   lk_req_ready;
  logic [43:0]  lk_req_group;
  logic [3:0]   lk_rsp_valid;
  logic [511:0] lk_rsp_links;
  logic         reach_valid;
  logic         reach_ready;
  logic [5:0]   reach_dest;
  logic [127:0] reach_mask;
  logic [127:0] link_up;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  string        undriven;
  int           errors;
  int           checked;
  bit           checking;

  mtr_top dut (.*);

  initial begin
    core_clk = 1'b0;
    forever #0.4445 core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Leave one input floating with +undriven=NAME to see the check fail
  function automatic void float_input();
    if (undriven == "core_rst_n") core_rst_n = 1'bz;
    else if (undriven == "cfg_rst_n") cfg_rst_n = 1'bz;
    else if (undriven == "scan_en") scan_en = 1'bz;
    else if (undriven == "test_mode") test_mode = 1'bz;
    else if (undriven == "link_up") link_up = 'z;
    else if (undriven == "lk_req_valid") lk_req_valid = 'z;
    else if (undriven == "reach_valid") reach_valid = 1'bz;
    else if (undriven == "reg_req") reg_req = 1'bz;
    else if (undriven != "") $display("four_state: unknown input %s", undriven);
  endfunction

  // Check every control output in every core cycle once armed
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ((^{lk_req_ready, lk_rsp_valid, reach_ready, reg_ack, irq, scan_out}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("four_state: unknown output at %0t ns: lk_req_ready %b lk_rsp_valid %b reach_ready %b reg_ack %b irq %b scan_out %b",
                   $realtime, lk_req_ready, lk_rsp_valid, reach_ready, reg_ack, irq, scan_out);
      end
    end
  end

  task automatic register_read(input logic [15:0] address);
    @(negedge cfg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    if (undriven != "reg_req") reg_req = 1'b1;
    repeat (100) begin
      @(negedge cfg_clk);
      if (reg_ack === 1'b1) break;
    end
    $display("four_state: read of %h returned %h, reg_ack %b", address, reg_rdata, reg_ack);
    if (undriven != "reg_req") reg_req = 1'b0;
    repeat (4) @(negedge cfg_clk);
  endtask

  initial begin
    if (!$value$plusargs("undriven=%s", undriven)) undriven = "";
    errors = 0;
    checked = 0;
    checking = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lk_req_valid = '0;
    lk_req_group = '0;
    reach_valid = 1'b0;
    reach_dest = '0;
    reach_mask = '0;
    link_up = '1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    float_input();
    if (undriven != "") $display("four_state: input %s left undriven", undriven);

    // Hold both resets, then release them
    $display("four_state: resets asserted");
    repeat (20) @(posedge core_clk);
    repeat (5) @(posedge cfg_clk);
    #0.2;
    if (undriven != "core_rst_n") core_rst_n = 1'b1;
    if (undriven != "cfg_rst_n") cfg_rst_n = 1'b1;
    $display("four_state: resets released at %0t ns", $realtime);
    repeat (8) @(posedge core_clk);
    checking = 1'b1;

    // Wait for the post-reset clear
    repeat (1000) begin
      @(posedge core_clk);
      if (lk_req_ready === 4'hF) break;
    end
    $display("four_state: lk_req_ready %b at %0t ns", lk_req_ready, $realtime);
    if (lk_req_ready !== 4'hF) begin
      errors++;
      $display("four_state: lookup ports not ready after the post-reset clear");
    end

    // Exercise each port once
    @(negedge core_clk);
    if (undriven != "lk_req_valid") lk_req_valid = 4'hF;
    lk_req_group = {11'd3, 11'd2, 11'd1, 11'd0};
    @(negedge core_clk);
    if (undriven != "lk_req_valid") lk_req_valid = '0;
    @(negedge core_clk);
    if (undriven != "reach_valid") reach_valid = 1'b1;
    reach_dest = 6'd5;
    reach_mask = 128'h1;
    repeat (4) @(negedge core_clk);
    if (undriven != "reach_valid") reach_valid = 1'b0;
    register_read(16'h0000);
    register_read(16'h0001);
    repeat (300) @(posedge core_clk);

    $display("four_state: %0d cycles checked, %0d with an unknown control output", checked, errors);
    if (errors == 0) $display("four_state: PASS");
    else $display("four_state: FAIL");
    $finish;
  end

endmodule
