// Fabric response output port, fed by both relays
module hmb_fab_egress
  import hmb_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // relay 1-2, next to this band
  input  logic                      near_valid,
  input  logic [2:0]                near_more,
  input  logic [FABRIC_ID_BITS-1:0] near_id,
  input  logic                      near_write,
  input  logic                      near_error,
  input  logic [LINE_BITS-1:0]      near_data,
  output logic                      near_ready,

  // relay 3-4
  input  logic                      far_valid,
  input  logic [2:0]                far_more,
  input  logic [FABRIC_ID_BITS-1:0] far_id,
  input  logic                      far_write,
  input  logic                      far_error,
  input  logic [LINE_BITS-1:0]      far_data,
  output logic                      far_ready,

  output logic                      fab_rsp_valid,
  input  logic                      fab_rsp_ready,
  output logic [FABRIC_ID_BITS-1:0] fab_rsp_id,
  output logic                      fab_rsp_write,
  output logic                      fab_rsp_error,
  output logic [LINE_BITS-1:0]      fab_rsp_data
);

  // The last reset stage is a register of this unit, so that the unit's
  // reset net starts here rather than at the reset controller.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  localparam int WIDTH = FABRIC_ID_BITS + 2 + LINE_BITS;

  hmb_output_stage #(
    .WIDTH      (WIDTH),
    .LATE_READY (1'b1)
  ) u_port (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .near_valid (near_valid),
    .near_more  (near_more),
    .near_data  ({near_id, near_write, near_error, near_data}),
    .near_ready (near_ready),
    .far_valid  (far_valid),
    .far_more   (far_more),
    .far_data   ({far_id, far_write, far_error, far_data}),
    .far_ready  (far_ready),
    .out_valid  (fab_rsp_valid),
    .out_ready  (fab_rsp_ready),
    .out_data   ({fab_rsp_id, fab_rsp_write, fab_rsp_error, fab_rsp_data})
  );

endmodule
