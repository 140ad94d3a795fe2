// Slice output registers, the top's credits and sharing of s2t_rsp and s2t_dat
//
// Each s2t_ channel is loaded into its port register only with a credit for
// the top's buffer. A write completion goes out in the cycle its beats are
// written when a s2t_rsp credit is there, and otherwise waits in a register
// of its own; it goes ahead of read response headers. Drained write beats
// have a fixed schedule on s2t_dat and read data fills the gaps.
module hmb_slice_egress
  import hmb_pkg::*;
(
  input  logic                      clk,
  input  logic                      port_reset_n,

  input  logic                      t2s_credit_req,
  input  logic                      t2s_credit_rsp,
  input  logic                      t2s_credit_snp,

  output logic                      req_credit,
  output logic                      snp_credit,
  output logic                      completion_waiting,

  // M2S headers
  input  logic                      issue_valid,
  input  logic                      issue_write,
  input  logic [ENTRY_BITS-1:0]     issue_entry,
  input  logic [ADDR_BITS-1:0]      issue_addr,

  // fabric responses
  input  logic                      completion_valid,
  input  logic [FABRIC_ID_BITS-1:0] completion_id,
  input  logic                      read_header,
  input  logic [FABRIC_ID_BITS-1:0] read_id,
  input  logic                      read_error,
  output logic                      read_header_grant,

  // beats
  input  logic                      drain_beat_valid,
  input  logic [BEAT_BITS-1:0]      drain_beat_data,
  input  logic [BEAT_BYTES-1:0]     drain_beat_be,
  input  logic                      read_beat,
  input  logic [BEAT_BITS-1:0]      read_beat_data,
  output logic                      read_beat_grant,

  // snoop results and releases
  input  logic                      snoop_valid,
  input  logic [1:0]                snoop_result,
  input  logic                      release_valid,
  input  logic [BITAG_BITS-1:0]     release_bitag,

  input  logic                      response_credit_return,

  output logic                      s2t_req_valid,
  output logic                      s2t_req_write,
  output logic [ENTRY_BITS-1:0]     s2t_req_entry,
  output logic [ADDR_BITS-1:0]      s2t_req_addr,

  output logic                      s2t_dat_valid,
  output logic                      s2t_dat_rsp,
  output logic [BEAT_BITS-1:0]      s2t_dat_data,
  output logic [BEAT_BYTES-1:0]     s2t_dat_be,

  output logic                      s2t_rsp_valid,
  output logic                      s2t_rsp_write,
  output logic [FABRIC_ID_BITS-1:0] s2t_rsp_id,
  output logic                      s2t_rsp_error,

  output logic                      s2t_snp_valid,
  output logic [1:0]                s2t_snp_result,
  output logic                      s2t_snp_release,
  output logic [BITAG_BITS-1:0]     s2t_snp_bitag,

  output logic                      s2t_credit_rsp
);

  // credits for the top's buffers
  localparam int REQ_BITS = $clog2(S2T_REQ_CREDITS + 1);
  localparam int RSP_BITS = $clog2(S2T_RSP_CREDITS + 1);
  localparam int SNP_BITS = $clog2(S2T_SNP_CREDITS + 1);

  logic [REQ_BITS-1:0] req_credits;
  logic [RSP_BITS-1:0] rsp_credits;
  logic [SNP_BITS-1:0] snp_credits;

  assign req_credit = (req_credits != '0);
  assign snp_credit = (snp_credits != '0);

  // A write is taken only while no completion waits and none is on its way,
  // so the waiting register never holds more than one.
  logic                      completion_ready;
  logic                      completion_send;
  logic [FABRIC_ID_BITS-1:0] waiting_id;
  logic [FABRIC_ID_BITS-1:0] send_id;

  assign completion_ready = completion_valid | completion_waiting;
  assign completion_send = completion_ready & (rsp_credits != '0);
  assign send_id = completion_waiting ? waiting_id : completion_id;
  assign read_header_grant = read_header & ~completion_ready & (rsp_credits != '0);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      completion_waiting <= 1'b0;
    end else begin
      completion_waiting <= completion_ready & ~completion_send;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_valid) begin
      waiting_id <= completion_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      req_credits <= REQ_BITS'(S2T_REQ_CREDITS);
      rsp_credits <= RSP_BITS'(S2T_RSP_CREDITS);
      snp_credits <= SNP_BITS'(S2T_SNP_CREDITS);
    end else begin
      req_credits <= req_credits + REQ_BITS'(t2s_credit_req) - REQ_BITS'(issue_valid);
      rsp_credits <= rsp_credits + RSP_BITS'(t2s_credit_rsp) - RSP_BITS'(read_header_grant | completion_send);
      snp_credits <= snp_credits + SNP_BITS'(t2s_credit_snp) - SNP_BITS'(release_valid);
    end
  end

  // port registers
  assign read_beat_grant = read_beat & ~drain_beat_valid;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      s2t_req_valid <= 1'b0;
      s2t_dat_valid <= 1'b0;
      s2t_rsp_valid <= 1'b0;
      s2t_snp_valid <= 1'b0;
      s2t_snp_release <= 1'b0;
      s2t_credit_rsp <= 1'b0;
    end else begin
      s2t_req_valid <= issue_valid;
      s2t_dat_valid <= drain_beat_valid | read_beat;
      s2t_rsp_valid <= completion_send | read_header_grant;
      s2t_snp_valid <= snoop_valid;
      s2t_snp_release <= release_valid;
      s2t_credit_rsp <= response_credit_return;
    end
  end

  always_ff @(posedge clk) begin
    s2t_req_write <= issue_write;
    s2t_req_entry <= issue_entry;
    s2t_req_addr <= issue_addr;
    s2t_dat_rsp <= ~drain_beat_valid;
    s2t_dat_data <= drain_beat_valid ? drain_beat_data : read_beat_data;
    s2t_dat_be <= drain_beat_valid ? drain_beat_be : '0;
    s2t_rsp_write <= completion_send;
    s2t_rsp_id <= completion_send ? send_id : read_id;
    s2t_rsp_error <= ~completion_send & read_error;
    s2t_snp_result <= snoop_result;
    s2t_snp_bitag <= release_bitag;
  end

endmodule
