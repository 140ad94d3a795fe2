// Chixoy-HMB slice: pending table, conflict check and write-merge buffer for one eighth of the lines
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

  // The port registers take core_rst_n as it comes, so no transfer is taken
  // while it is low. The rest of the slice runs on a registered copy, one
  // cycle later, which keeps the reset tree off the port timing.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ingress
  logic                       candidate_valid;
  logic                       candidate_write;
  logic [FABRIC_ID_BITS-1:0]  candidate_id;
  logic [ADDR_BITS-1:0]       candidate_addr;
  logic                       candidate_slot;
  logic                       candidate_take;
  logic                       beat_slot;
  logic                       beat_index;
  logic [BEAT_BITS-1:0]       beat_data;
  logic [BEAT_BYTES-1:0]      beat_be;
  logic [LINE_BYTES-1:0]      slot_be;
  logic [FABRIC_ID_BITS-1:0]  slot_id;
  logic                       response_beat_valid;
  logic [BEAT_BITS-1:0]       response_beat_data;
  logic                       rsp_valid;
  logic                       rsp_drs;
  logic [2:0]                 rsp_opcode;
  logic [ENTRY_BITS-1:0]      rsp_entry;
  logic                       rsp_poison;
  logic                       snp_valid;
  logic [BITAG_BITS-1:0]      snp_bitag;
  logic [ADDR_BITS-1:0]       snp_addr;

  // merge buffer
  logic                       line_available;
  logic [MERGE_LINE_BITS-1:0] line_head;
  logic                       write_start;
  logic                       write_merge;
  logic [MERGE_LINE_BITS-1:0] write_line;
  logic [ENTRY_BITS-1:0]      write_entry;
  logic                       write_busy;
  logic                       write_done;
  logic                       write_done_merge;
  logic [ENTRY_BITS-1:0]      write_done_entry;
  logic                       write_done_slot;
  logic                       drain_busy;
  logic                       drain_beat_valid;
  logic [BEAT_BITS-1:0]       drain_beat_data;
  logic [BEAT_BYTES-1:0]      drain_beat_be;

  // pending table
  logic                       entry_available;
  logic [ENTRY_BITS-1:0]      entry_head;
  logic                       entry_pop;
  logic                       entry_push;
  logic [ENTRY_BITS-1:0]      entry_push_index;
  logic [ENTRY_BITS-1:0]      free_entries;
  logic                       rsp_retired;
  logic                       rsp_dropped;
  logic [FABRIC_ID_BITS-1:0]  rsp_fabric_id;
  logic                       issue_valid;
  logic                       issue_write;
  logic [ENTRY_BITS-1:0]      issue_entry;
  logic [ADDR_BITS-1:0]       issue_addr;
  logic [MERGE_LINE_BITS-1:0] issue_line;
  logic                       release_valid;
  logic [BITAG_BITS-1:0]      release_bitag;

  logic [PENDING_ENTRIES-1:0]                entry_valid;
  logic [PENDING_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr;
  logic [PENDING_ENTRIES-1:0]                entry_holds_bitag;
  logic [PENDING_ENTRIES-1:0]                entry_snoop_target;
  logic [PENDING_ENTRIES-1:0]                entry_retire;
  logic [PENDING_ENTRIES-1:0]                bitag_load;
  logic [PENDING_ENTRIES-1:0]                bitag_keep;

  // conflict check
  logic                       snoop_valid;
  logic [1:0]                 snoop_result;
  logic                       snoop_error;

  // egress and response buffer
  logic                       req_credit;
  logic                       snp_credit;
  logic                       completion_waiting;
  logic                       read_header;
  logic [FABRIC_ID_BITS-1:0]  read_id;
  logic                       read_error;
  logic                       read_header_grant;
  logic                       read_beat;
  logic [BEAT_BITS-1:0]       read_beat_data;
  logic                       read_beat_grant;
  logic                       response_credit_return;

  // register ring
  logic                       reg_valid;
  logic                       reg_write;
  logic [RING_ADDR_BITS-1:0]  reg_addr;
  logic [RING_DATA_BITS-1:0]  reg_wdata;
  logic [RING_DATA_BITS-1:0]  reg_rdata;
  logic                       reg_known;
  logic [ENTRY_BITS-1:0]      occupancy;

  hmb_slice_ingress u_ingress (
    .clk                 (core_clk),
    .port_reset_n        (core_rst_n),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .t2s_req_valid       (t2s_req_valid),
    .t2s_req_write       (t2s_req_write),
    .t2s_req_id          (t2s_req_id),
    .t2s_req_addr        (t2s_req_addr),
    .t2s_dat_valid       (t2s_dat_valid),
    .t2s_dat_rsp         (t2s_dat_rsp),
    .t2s_dat_data        (t2s_dat_data),
    .t2s_dat_be          (t2s_dat_be),
    .t2s_rsp_valid       (t2s_rsp_valid),
    .t2s_rsp_drs         (t2s_rsp_drs),
    .t2s_rsp_opcode      (t2s_rsp_opcode),
    .t2s_rsp_entry       (t2s_rsp_entry),
    .t2s_rsp_poison      (t2s_rsp_poison),
    .t2s_snp_valid       (t2s_snp_valid),
    .t2s_snp_bitag       (t2s_snp_bitag),
    .t2s_snp_addr        (t2s_snp_addr),
    .s2t_credit_req      (s2t_credit_req),
    .candidate_valid     (candidate_valid),
    .candidate_write     (candidate_write),
    .candidate_id        (candidate_id),
    .candidate_addr      (candidate_addr),
    .candidate_slot      (candidate_slot),
    .candidate_take      (candidate_take),
    .beat_slot           (beat_slot),
    .beat_index          (beat_index),
    .beat_data           (beat_data),
    .beat_be             (beat_be),
    .slot_be             (slot_be),
    .slot_id             (slot_id),
    .slot_release        (write_done),
    .release_slot        (write_done_slot),
    .response_beat_valid (response_beat_valid),
    .response_beat_data  (response_beat_data),
    .rsp_valid           (rsp_valid),
    .rsp_drs             (rsp_drs),
    .rsp_opcode          (rsp_opcode),
    .rsp_entry           (rsp_entry),
    .rsp_poison          (rsp_poison),
    .snp_valid           (snp_valid),
    .snp_bitag           (snp_bitag),
    .snp_addr            (snp_addr)
  );

  hmb_tag_pool u_tag_pool (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .pop        (entry_pop),
    .push       (entry_push),
    .push_index (entry_push_index),
    .available  (entry_available),
    .head_index (entry_head),
    .free_count (free_entries)
  );

  hmb_pending_table u_pending_table (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .candidate_valid    (candidate_valid),
    .candidate_write    (candidate_write),
    .candidate_id       (candidate_id),
    .candidate_addr     (candidate_addr),
    .candidate_take     (candidate_take),
    .write_path_free    (~write_busy & ~completion_waiting),
    .entry_available    (entry_available),
    .entry_head         (entry_head),
    .entry_pop          (entry_pop),
    .entry_push         (entry_push),
    .entry_push_index   (entry_push_index),
    .line_available     (line_available),
    .line_head          (line_head),
    .write_start        (write_start),
    .write_merge        (write_merge),
    .write_line         (write_line),
    .write_entry        (write_entry),
    .write_done         (write_done),
    .write_done_merge   (write_done_merge),
    .write_done_entry   (write_done_entry),
    .rsp_valid          (rsp_valid),
    .rsp_drs            (rsp_drs),
    .rsp_opcode         (rsp_opcode),
    .rsp_entry          (rsp_entry),
    .rsp_retired        (rsp_retired),
    .rsp_dropped        (rsp_dropped),
    .rsp_fabric_id      (rsp_fabric_id),
    .entry_valid        (entry_valid),
    .entry_addr         (entry_addr),
    .entry_holds_bitag  (entry_holds_bitag),
    .entry_snoop_target (entry_snoop_target),
    .entry_retire       (entry_retire),
    .bitag_load         (bitag_load),
    .bitag_keep         (bitag_keep),
    .snp_bitag          (snp_bitag),
    .req_credit         (req_credit),
    .drain_busy         (drain_busy),
    .issue_valid        (issue_valid),
    .issue_write        (issue_write),
    .issue_entry        (issue_entry),
    .issue_addr         (issue_addr),
    .issue_line         (issue_line),
    .snp_credit         (snp_credit),
    .release_valid      (release_valid),
    .release_bitag      (release_bitag)
  );

  hmb_conflict_check u_conflict_check (
    .snp_valid          (snp_valid),
    .snp_addr           (snp_addr),
    .entry_valid        (entry_valid),
    .entry_addr         (entry_addr),
    .entry_holds_bitag  (entry_holds_bitag),
    .entry_snoop_target (entry_snoop_target),
    .entry_retire       (entry_retire),
    .result_valid       (snoop_valid),
    .result             (snoop_result),
    .error              (snoop_error),
    .bitag_load         (bitag_load),
    .bitag_keep         (bitag_keep)
  );

  hmb_write_merge u_write_merge (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .line_available   (line_available),
    .line_head        (line_head),
    .write_start      (write_start),
    .write_merge      (write_merge),
    .write_line       (write_line),
    .write_entry      (write_entry),
    .write_slot       (candidate_slot),
    .write_busy       (write_busy),
    .beat_slot        (beat_slot),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .beat_be          (beat_be),
    .slot_be          (slot_be),
    .write_done       (write_done),
    .write_done_merge (write_done_merge),
    .write_done_entry (write_done_entry),
    .write_done_slot  (write_done_slot),
    .drain_start      (issue_valid & issue_write),
    .drain_line       (issue_line),
    .drain_busy       (drain_busy),
    .drain_beat_valid (drain_beat_valid),
    .drain_beat_data  (drain_beat_data),
    .drain_beat_be    (drain_beat_be)
  );

  hmb_response_buffer u_response_buffer (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .header_valid      (rsp_valid & rsp_drs),
    .header_drop       (~rsp_retired),
    .header_id         (rsp_fabric_id),
    .header_poison     (rsp_poison),
    .beat_valid        (response_beat_valid),
    .beat_data         (response_beat_data),
    .send_header       (read_header),
    .send_id           (read_id),
    .send_error        (read_error),
    .send_header_grant (read_header_grant),
    .send_beat         (read_beat),
    .send_data         (read_beat_data),
    .send_beat_grant   (read_beat_grant),
    .credit_return     (response_credit_return)
  );

  hmb_slice_egress u_egress (
    .clk                    (core_clk),
    .port_reset_n           (core_rst_n),
    .t2s_credit_req         (t2s_credit_req),
    .t2s_credit_rsp         (t2s_credit_rsp),
    .t2s_credit_snp         (t2s_credit_snp),
    .req_credit             (req_credit),
    .snp_credit             (snp_credit),
    .completion_waiting     (completion_waiting),
    .issue_valid            (issue_valid),
    .issue_write            (issue_write),
    .issue_entry            (issue_entry),
    .issue_addr             (issue_addr),
    .completion_valid       (write_done),
    .completion_id          (slot_id),
    .read_header            (read_header),
    .read_id                (read_id),
    .read_error             (read_error),
    .read_header_grant      (read_header_grant),
    .drain_beat_valid       (drain_beat_valid),
    .drain_beat_data        (drain_beat_data),
    .drain_beat_be          (drain_beat_be),
    .read_beat              (read_beat),
    .read_beat_data         (read_beat_data),
    .read_beat_grant        (read_beat_grant),
    .snoop_valid            (snoop_valid),
    .snoop_result           (snoop_result),
    .release_valid          (release_valid),
    .release_bitag          (release_bitag),
    .response_credit_return (response_credit_return),
    .s2t_req_valid          (s2t_req_valid),
    .s2t_req_write          (s2t_req_write),
    .s2t_req_entry          (s2t_req_entry),
    .s2t_req_addr           (s2t_req_addr),
    .s2t_dat_valid          (s2t_dat_valid),
    .s2t_dat_rsp            (s2t_dat_rsp),
    .s2t_dat_data           (s2t_dat_data),
    .s2t_dat_be             (s2t_dat_be),
    .s2t_rsp_valid          (s2t_rsp_valid),
    .s2t_rsp_write          (s2t_rsp_write),
    .s2t_rsp_id             (s2t_rsp_id),
    .s2t_rsp_error          (s2t_rsp_error),
    .s2t_snp_valid          (s2t_snp_valid),
    .s2t_snp_result         (s2t_snp_result),
    .s2t_snp_release        (s2t_snp_release),
    .s2t_snp_bitag          (s2t_snp_bitag),
    .s2t_credit_rsp         (s2t_credit_rsp)
  );

  // registers
  assign occupancy = ENTRY_BITS'(PENDING_ENTRIES) - free_entries;

  hmb_slice_regs u_regs (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .response_dropped (rsp_dropped),
    .bisnp_error      (snoop_error),
    .occupancy        (occupancy),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_known        (reg_known)
  );

  hmb_ring_stop u_ring_stop (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_write   (ring_in_write),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_in_status  (ring_in_status),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_write  (ring_out_write),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_out_status (ring_out_status),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_known       (reg_known)
  );

endmodule
