// M2S Req and M2S RwD output ports, fed by both relays, with the link tag and
// the write opcode
module hmb_link_egress
  import hmb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [GENERATION_BITS-1:0] generation,

  // relay 3-4, next to this band
  input  logic                       near_header_valid,
  input  logic [2:0]                 near_header_more,
  input  logic [SLICE_BITS-1:0]      near_header_slice,
  input  logic [ENTRY_BITS-1:0]      near_header_entry,
  input  logic [ADDR_BITS-1:0]       near_header_addr,
  output logic                       near_header_ready,

  input  logic                       near_line_valid,
  input  logic [2:0]                 near_line_more,
  input  logic [SLICE_BITS-1:0]      near_line_slice,
  input  logic [ENTRY_BITS-1:0]      near_line_entry,
  input  logic [ADDR_BITS-1:0]       near_line_addr,
  input  logic [LINE_BITS-1:0]       near_line_data,
  input  logic [LINE_BYTES-1:0]      near_line_be,
  output logic                       near_line_ready,

  // relay 1-2
  input  logic                       far_header_valid,
  input  logic [2:0]                 far_header_more,
  input  logic [SLICE_BITS-1:0]      far_header_slice,
  input  logic [ENTRY_BITS-1:0]      far_header_entry,
  input  logic [ADDR_BITS-1:0]       far_header_addr,
  output logic                       far_header_ready,

  input  logic                       far_line_valid,
  input  logic [2:0]                 far_line_more,
  input  logic [SLICE_BITS-1:0]      far_line_slice,
  input  logic [ENTRY_BITS-1:0]      far_line_entry,
  input  logic [ADDR_BITS-1:0]       far_line_addr,
  input  logic [LINE_BITS-1:0]       far_line_data,
  input  logic [LINE_BYTES-1:0]      far_line_be,
  output logic                       far_line_ready,

  output logic                       m2s_req_valid,
  input  logic                       m2s_req_ready,
  output logic [3:0]                 m2s_req_opcode,
  output logic [LINK_TAG_BITS-1:0]   m2s_req_tag,
  output logic [ADDR_BITS-1:0]       m2s_req_addr,

  output logic                       m2s_rwd_valid,
  input  logic                       m2s_rwd_ready,
  output logic [3:0]                 m2s_rwd_opcode,
  output logic [LINK_TAG_BITS-1:0]   m2s_rwd_tag,
  output logic [ADDR_BITS-1:0]       m2s_rwd_addr,
  output logic [LINE_BITS-1:0]       m2s_rwd_data,
  output logic [LINE_BYTES-1:0]      m2s_rwd_be
);

  // The last reset stage is a register of this unit, so that the unit's
  // reset net starts here rather than at the reset controller.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // The generation changes only when a core reset ends, while both ports are
  // empty, so the tags take it straight from its register.
  localparam int REQ_WIDTH = SLICE_BITS + ENTRY_BITS + ADDR_BITS;
  localparam int RWD_WIDTH = 1 + SLICE_BITS + ENTRY_BITS + ADDR_BITS + LINE_BITS + LINE_BYTES;

  // M2S Req
  logic [SLICE_BITS + ENTRY_BITS-1:0] req_index;

  hmb_output_stage #(
    .WIDTH (REQ_WIDTH)
  ) u_req_port (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .near_valid (near_header_valid),
    .near_more  (near_header_more),
    .near_data  ({near_header_slice, near_header_entry, near_header_addr}),
    .near_ready (near_header_ready),
    .far_valid  (far_header_valid),
    .far_more   (far_header_more),
    .far_data   ({far_header_slice, far_header_entry, far_header_addr}),
    .far_ready  (far_header_ready),
    .out_valid  (m2s_req_valid),
    .out_ready  (m2s_req_ready),
    .out_data   ({req_index, m2s_req_addr})
  );

  assign m2s_req_opcode = OP_MEM_RD;
  assign m2s_req_tag = {generation, req_index};

  // M2S RwD: MemWr only when every byte of the line is valid
  logic                               rwd_full;
  logic [SLICE_BITS + ENTRY_BITS-1:0] rwd_index;

  hmb_output_stage #(
    .WIDTH      (RWD_WIDTH),
    .LATE_READY (1'b1)
  ) u_rwd_port (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .near_valid (near_line_valid),
    .near_more  (near_line_more),
    .near_data  ({&near_line_be, near_line_slice, near_line_entry, near_line_addr, near_line_data, near_line_be}),
    .near_ready (near_line_ready),
    .far_valid  (far_line_valid),
    .far_more   (far_line_more),
    .far_data   ({&far_line_be, far_line_slice, far_line_entry, far_line_addr, far_line_data, far_line_be}),
    .far_ready  (far_line_ready),
    .out_valid  (m2s_rwd_valid),
    .out_ready  (m2s_rwd_ready),
    .out_data   ({rwd_full, rwd_index, m2s_rwd_addr, m2s_rwd_data, m2s_rwd_be})
  );

  assign m2s_rwd_opcode = rwd_full ? OP_MEM_WR : OP_MEM_WR_PTL;
  assign m2s_rwd_tag = {generation, rwd_index};

endmodule
