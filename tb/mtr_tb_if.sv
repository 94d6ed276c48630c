// Testbench port bundle

interface mtr_tb_if;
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
endinterface
