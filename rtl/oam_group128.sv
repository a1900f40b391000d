// MTN group OAM partition, 128 paths
module oam_group128 #(
  parameter int PATHS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         rx_valid,
  input  logic [6:0]   rx_path,
  input  logic [527:0] rx_data,
  output logic         tx_valid,
  output logic [6:0]   tx_path,
  output logic [527:0] tx_data,

  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic         reg_req_seq,
  input  logic [11:0]  reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic         reg_rsp_error,
  output logic         reg_rsp_seq,
  output logic [31:0]  reg_rsp_rdata,

  input  logic         rpt_in_valid,
  input  logic [6:0]   rpt_in_path,
  input  logic [3:0]   rpt_in_rei,
  input  logic         rpt_in_rdi,
  output logic         rpt_out_valid,
  input  logic         rpt_out_ready,
  output logic [6:0]   rpt_out_path,
  output logic [3:0]   rpt_out_rei,
  output logic         rpt_out_rdi,

  output logic         alarm,
  input  logic         pm_tick
);

  oam_group #(
    .PATHS(PATHS)
  ) u_group (.*);

endmodule
