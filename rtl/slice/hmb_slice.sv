// PORT LIST FIXED; body to be written
module hmb_slice
  import hmb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,

  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic                  t2s_req_valid,
  input  logic                  t2s_req_write,
  input  logic [11:0]           t2s_req_id,
  input  logic [45:0]           t2s_req_addr,

  input  logic                  t2s_dat_valid,
  input  logic                  t2s_dat_rsp,
  input  logic [255:0]          t2s_dat_data,
  input  logic [31:0]           t2s_dat_be,

  input  logic                  t2s_rsp_valid,
  input  logic                  t2s_rsp_drs,
  input  logic [2:0]            t2s_rsp_opcode,
  input  logic [5:0]            t2s_rsp_entry,
  input  logic                  t2s_rsp_poison,

  input  logic                  t2s_snp_valid,
  input  logic [11:0]           t2s_snp_bitag,
  input  logic [45:0]           t2s_snp_addr,

  input  logic                  t2s_credit_req,
  input  logic                  t2s_credit_rsp,
  input  logic                  t2s_credit_snp,

  output logic                  s2t_req_valid,
  output logic                  s2t_req_write,
  output logic [5:0]            s2t_req_entry,
  output logic [45:0]           s2t_req_addr,

  output logic                  s2t_dat_valid,
  output logic                  s2t_dat_rsp,
  output logic [255:0]          s2t_dat_data,
  output logic [31:0]           s2t_dat_be,

  output logic                  s2t_rsp_valid,
  output logic                  s2t_rsp_write,
  output logic [11:0]           s2t_rsp_id,
  output logic                  s2t_rsp_error,

  output logic                  s2t_snp_valid,
  output logic [1:0]            s2t_snp_result,
  output logic                  s2t_snp_release,
  output logic [11:0]           s2t_snp_bitag,

  output logic                  s2t_credit_req,
  output logic                  s2t_credit_rsp,

  input  logic                  ring_in_valid,
  output logic                  ring_in_ready,
  input  logic                  ring_in_write,
  input  logic [3:0]            ring_in_node,
  input  logic [7:0]            ring_in_addr,
  input  logic [31:0]           ring_in_data,
  input  logic [1:0]            ring_in_status,

  output logic                  ring_out_valid,
  input  logic                  ring_out_ready,
  output logic                  ring_out_write,
  output logic [3:0]            ring_out_node,
  output logic [7:0]            ring_out_addr,
  output logic [31:0]           ring_out_data,
  output logic [1:0]            ring_out_status
);

endmodule
