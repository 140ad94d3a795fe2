// PORT LIST FIXED; body to be written
module hmb_top
  import hmb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,

  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic                  fab_req_valid,
  output logic                  fab_req_ready,
  input  logic                  fab_req_write,
  input  logic [11:0]           fab_req_id,
  input  logic [45:0]           fab_req_addr,
  input  logic [511:0]          fab_req_data,
  input  logic [63:0]           fab_req_be,

  output logic                  fab_rsp_valid,
  input  logic                  fab_rsp_ready,
  output logic [11:0]           fab_rsp_id,
  output logic                  fab_rsp_write,
  output logic                  fab_rsp_error,
  output logic [511:0]          fab_rsp_data,

  output logic                  m2s_req_valid,
  input  logic                  m2s_req_ready,
  output logic [3:0]            m2s_req_opcode,
  output logic [15:0]           m2s_req_tag,
  output logic [45:0]           m2s_req_addr,

  output logic                  m2s_rwd_valid,
  input  logic                  m2s_rwd_ready,
  output logic [3:0]            m2s_rwd_opcode,
  output logic [15:0]           m2s_rwd_tag,
  output logic [45:0]           m2s_rwd_addr,
  output logic [511:0]          m2s_rwd_data,
  output logic [63:0]           m2s_rwd_be,

  output logic                  m2s_birsp_valid,
  input  logic                  m2s_birsp_ready,
  output logic [3:0]            m2s_birsp_opcode,
  output logic [11:0]           m2s_birsp_bitag,

  input  logic                  s2m_ndr_valid,
  output logic                  s2m_ndr_ready,
  input  logic [2:0]            s2m_ndr_opcode,
  input  logic [15:0]           s2m_ndr_tag,

  input  logic                  s2m_drs_valid,
  output logic                  s2m_drs_ready,
  input  logic [2:0]            s2m_drs_opcode,
  input  logic [15:0]           s2m_drs_tag,
  input  logic                  s2m_drs_poison,
  input  logic [511:0]          s2m_drs_data,

  input  logic                  s2m_bisnp_valid,
  output logic                  s2m_bisnp_ready,
  input  logic [3:0]            s2m_bisnp_opcode,
  input  logic [11:0]           s2m_bisnp_bitag,
  input  logic [45:0]           s2m_bisnp_addr,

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
