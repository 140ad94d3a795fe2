// Fabric response output port
module hmb_fab_egress
  import hmb_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      line_valid,
  output logic                      line_ready,
  input  logic [FABRIC_ID_BITS-1:0] line_id,
  input  logic                      line_write,
  input  logic                      line_error,
  input  logic [LINE_BITS-1:0]      line_data,

  output logic                      fab_rsp_valid,
  input  logic                      fab_rsp_ready,
  output logic [FABRIC_ID_BITS-1:0] fab_rsp_id,
  output logic                      fab_rsp_write,
  output logic                      fab_rsp_error,
  output logic [LINE_BITS-1:0]      fab_rsp_data
);

  localparam int WIDTH = FABRIC_ID_BITS + 2 + LINE_BITS;

  hmb_output_stage #(
    .WIDTH (WIDTH)
  ) u_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (line_valid),
    .in_ready  (line_ready),
    .in_data   ({line_id, line_write, line_error, line_data}),
    .out_valid (fab_rsp_valid),
    .out_ready (fab_rsp_ready),
    .out_data  ({fab_rsp_id, fab_rsp_write, fab_rsp_error, fab_rsp_data})
  );

endmodule
