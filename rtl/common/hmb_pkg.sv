// Chixoy-HMB sizes, encodings and credit counts
package hmb_pkg;

  // pending entries per slice; the slice is hardened, so set it here only
  localparam int PENDING_ENTRIES = 36;
  localparam int ENTRY_BITS = 6;

  localparam int SLICES = 8;
  localparam int SLICE_BITS = 3;
  localparam int GENERATION_BITS = 7;

  localparam int ADDR_BITS = 46;
  localparam int FABRIC_ID_BITS = 12;
  localparam int LINK_TAG_BITS = 16;
  localparam int BITAG_BITS = 12;
  localparam int LINE_BITS = 512;
  localparam int LINE_BYTES = 64;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;

  // write-merge buffer
  localparam int MERGE_LINES = 32;
  localparam int MERGE_LINE_BITS = 5;

  // slice queues, counted by the top's credits
  localparam int T2S_REQ_SLOTS = 2;
  localparam int T2S_RSP_LINES = 2;

  // top buffers per slice, counted by the slice's credits
  localparam int S2T_REQ_CREDITS = 1;
  localparam int S2T_RSP_CREDITS = 1;
  localparam int S2T_SNP_CREDITS = 1;

  // M2S Req opcodes
  localparam logic [3:0] OP_MEM_RD = 4'b0001;

  // M2S RwD opcodes
  localparam logic [3:0] OP_MEM_WR = 4'b0001;
  localparam logic [3:0] OP_MEM_WR_PTL = 4'b0010;

  // S2M NDR and DRS opcodes
  localparam logic [2:0] OP_CMP = 3'b000;
  localparam logic [2:0] OP_MEM_DATA = 3'b000;

  // opcode given by the top to a response that the slice must drop
  localparam logic [2:0] OP_UNFIT = 3'b111;

  // M2S BIRsp opcodes
  localparam logic [3:0] OP_BIRSP_I = 4'b0000;

  // snoop result from a slice
  localparam logic [1:0] SNP_MISS = 2'd0;
  localparam logic [1:0] SNP_HELD = 2'd1;
  localparam logic [1:0] SNP_ERROR = 2'd2;

  // ring word status
  localparam logic [1:0] RING_REQUEST = 2'd0;
  localparam logic [1:0] RING_OK = 2'd1;
  localparam logic [1:0] RING_IN_RESET = 2'd2;
  localparam logic [1:0] RING_NO_REGISTER = 2'd3;

  localparam int RING_NODE_BITS = 4;
  localparam int RING_ADDR_BITS = 8;
  localparam int RING_DATA_BITS = 32;

endpackage
