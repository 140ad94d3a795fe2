// M2S Req and M2S RwD output ports, with the link tag and the write opcode
module hmb_link_egress
  import hmb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [GENERATION_BITS-1:0] generation,

  input  logic                       header_valid,
  output logic                       header_ready,
  input  logic [SLICE_BITS-1:0]      header_slice,
  input  logic [ENTRY_BITS-1:0]      header_entry,
  input  logic [ADDR_BITS-1:0]       header_addr,

  input  logic                       line_valid,
  output logic                       line_ready,
  input  logic [SLICE_BITS-1:0]      line_slice,
  input  logic [ENTRY_BITS-1:0]      line_entry,
  input  logic [ADDR_BITS-1:0]       line_addr,
  input  logic [LINE_BITS-1:0]       line_data,
  input  logic [LINE_BYTES-1:0]      line_be,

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

  localparam int REQ_WIDTH = LINK_TAG_BITS + ADDR_BITS;
  localparam int RWD_WIDTH = 4 + LINK_TAG_BITS + ADDR_BITS + LINE_BITS + LINE_BYTES;

  // M2S Req
  logic [REQ_WIDTH-1:0] req_in;

  assign req_in = {generation, header_slice, header_entry, header_addr};

  hmb_output_stage #(
    .WIDTH (REQ_WIDTH)
  ) u_req_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (header_valid),
    .in_ready  (header_ready),
    .in_data   (req_in),
    .out_valid (m2s_req_valid),
    .out_ready (m2s_req_ready),
    .out_data  ({m2s_req_tag, m2s_req_addr})
  );

  assign m2s_req_opcode = OP_MEM_RD;

  // M2S RwD: MemWr only when every byte of the line is valid
  logic [3:0]           rwd_opcode;
  logic [RWD_WIDTH-1:0] rwd_in;

  assign rwd_opcode = (&line_be) ? OP_MEM_WR : OP_MEM_WR_PTL;
  assign rwd_in = {rwd_opcode, generation, line_slice, line_entry, line_addr, line_data, line_be};

  hmb_output_stage #(
    .WIDTH (RWD_WIDTH)
  ) u_rwd_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (line_valid),
    .in_ready  (line_ready),
    .in_data   (rwd_in),
    .out_valid (m2s_rwd_valid),
    .out_ready (m2s_rwd_ready),
    .out_data  ({m2s_rwd_opcode, m2s_rwd_tag, m2s_rwd_addr, m2s_rwd_data, m2s_rwd_be})
  );

endmodule
