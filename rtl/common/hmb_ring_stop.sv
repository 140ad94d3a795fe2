// PORT LIST FIXED; body to be written
module hmb_ring_stop
  import hmb_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,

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
  output logic [1:0]            ring_out_status,

  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [7:0]            reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [31:0]           reg_rdata,
  input  logic                  reg_known
);

endmodule
