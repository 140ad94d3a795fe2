// Spine relay between two rows of slices, one register stage on every bus
//
// Going down, the relay registers the request, DRS, NDR and snoop buses, takes
// off the lines for its four slices and splits them into beats, which leave in
// the line's first two cycles there or one cycle later when its source asked
// for a delay. The request and DRS buses share one data register, because the
// beat token lets only one of them carry data at a time. Going up, it keeps
// one M2S item and one fabric response per slice and offers them in round
// robin, merged with the other relay's offer where this relay is nearer the port.
module hmb_spine_relay
  import hmb_pkg::*;
#(
  parameter int FIRST_SLICE = 0,
  parameter bit NORTH = 1'b1
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // fabric request bus, southward
  input  logic                              req_in_valid,
  input  logic                              req_in_write,
  input  logic [FABRIC_ID_BITS-1:0]         req_in_id,
  input  logic [ADDR_BITS-1:0]              req_in_addr,
  input  logic [LINE_BITS-1:0]              req_in_data,
  input  logic [LINE_BYTES-1:0]             req_in_be,
  input  logic [SLICE_BITS-1:0]             req_in_slice,
  input  logic                              req_in_delay,
  output logic                              req_out_valid,
  output logic                              req_out_write,
  output logic [FABRIC_ID_BITS-1:0]         req_out_id,
  output logic [ADDR_BITS-1:0]              req_out_addr,
  output logic [LINE_BITS-1:0]              req_out_data,
  output logic [LINE_BYTES-1:0]             req_out_be,
  output logic [SLICE_BITS-1:0]             req_out_slice,
  output logic                              req_out_delay,

  // DRS bus, northward
  input  logic                              drs_in_valid,
  input  logic [SLICE_BITS-1:0]             drs_in_slice,
  input  logic [ENTRY_BITS-1:0]             drs_in_entry,
  input  logic [2:0]                        drs_in_opcode,
  input  logic                              drs_in_poison,
  input  logic                              drs_in_delay,
  input  logic [LINE_BITS-1:0]              drs_in_data,
  output logic                              drs_out_valid,
  output logic [SLICE_BITS-1:0]             drs_out_slice,
  output logic [ENTRY_BITS-1:0]             drs_out_entry,
  output logic [2:0]                        drs_out_opcode,
  output logic                              drs_out_poison,
  output logic                              drs_out_delay,
  output logic [LINE_BITS-1:0]              drs_out_data,

  // NDR bus, northward
  input  logic                              ndr_in_valid,
  input  logic [SLICE_BITS-1:0]             ndr_in_slice,
  input  logic [ENTRY_BITS-1:0]             ndr_in_entry,
  input  logic [2:0]                        ndr_in_opcode,
  output logic                              ndr_out_valid,
  output logic [SLICE_BITS-1:0]             ndr_out_slice,
  output logic [ENTRY_BITS-1:0]             ndr_out_entry,
  output logic [2:0]                        ndr_out_opcode,

  // snoop, northward
  input  logic                              snoop_in_valid,
  input  logic [BITAG_BITS-1:0]             snoop_in_bitag,
  input  logic [ADDR_BITS-1:0]              snoop_in_addr,
  output logic                              snoop_out_valid,
  output logic [BITAG_BITS-1:0]             snoop_out_bitag,
  output logic [ADDR_BITS-1:0]              snoop_out_addr,

  // per-slice lanes, each bit or field for the slice of its index
  input  logic [SLICES-1:0]                 held_in,
  output logic [SLICES-1:0]                 held_out,
  input  logic [SLICES-1:0]                 release_in_valid,
  input  logic [SLICES-1:0][BITAG_BITS-1:0] release_in_bitag,
  output logic [SLICES-1:0]                 release_out_valid,
  output logic [SLICES-1:0][BITAG_BITS-1:0] release_out_bitag,
  input  logic [SLICES-1:0]                 request_credit_in,
  output logic [SLICES-1:0]                 request_credit_out,
  input  logic [SLICES-1:0]                 response_credit_in,
  output logic [SLICES-1:0]                 response_credit_out,
  input  logic [SLICES-1:0]                 release_credit_in,
  output logic [SLICES-1:0]                 release_credit_out,

  // beat token between the steer and the link ingress
  input  logic                              steer_request_in,
  input  logic                              steer_token_in,
  output logic                              steer_request_out,
  output logic                              steer_token_out,
  input  logic                              link_request_in,
  input  logic                              link_token_in,
  output logic                              link_request_out,
  output logic                              link_token_out,

  // M2S items and fabric responses toward the output ports. The south relay
  // also takes the north relay's M2S offers, and the north relay takes the
  // south relay's fabric responses.
  output logic                              header_valid,
  output logic [SLICE_BITS-1:0]             header_slice,
  output logic [ENTRY_BITS-1:0]             header_entry,
  output logic [ADDR_BITS-1:0]              header_addr,
  input  logic                              header_ready,
  output logic                              line_valid,
  output logic [SLICE_BITS-1:0]             line_slice,
  output logic [ENTRY_BITS-1:0]             line_entry,
  output logic [ADDR_BITS-1:0]              line_addr,
  output logic [LINE_BITS-1:0]              line_data,
  output logic [LINE_BYTES-1:0]             line_be,
  input  logic                              line_ready,
  output logic                              response_valid,
  output logic [FABRIC_ID_BITS-1:0]         response_id,
  output logic                              response_write,
  output logic                              response_error,
  output logic [LINE_BITS-1:0]              response_data,
  input  logic                              response_ready,

  // the other relay's offers, used only where they are merged
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              header_far_valid,
  input  logic [SLICE_BITS-1:0]             header_far_slice,
  input  logic [ENTRY_BITS-1:0]             header_far_entry,
  input  logic [ADDR_BITS-1:0]              header_far_addr,
  input  logic                              line_far_valid,
  input  logic [SLICE_BITS-1:0]             line_far_slice,
  input  logic [ENTRY_BITS-1:0]             line_far_entry,
  input  logic [ADDR_BITS-1:0]              line_far_addr,
  input  logic [LINE_BITS-1:0]              line_far_data,
  input  logic [LINE_BYTES-1:0]             line_far_be,
  input  logic                              response_far_valid,
  input  logic [FABRIC_ID_BITS-1:0]         response_far_id,
  input  logic                              response_far_write,
  input  logic                              response_far_error,
  input  logic [LINE_BITS-1:0]              response_far_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              header_far_ready,
  output logic                              line_far_ready,
  output logic                              response_far_ready,

  // the four slices
  output logic [3:0]                        t2s_req_valid,
  output logic                              t2s_req_write,
  output logic [FABRIC_ID_BITS-1:0]         t2s_req_id,
  output logic [ADDR_BITS-1:0]              t2s_req_addr,
  output logic [3:0]                        t2s_dat_valid,
  output logic [3:0]                        t2s_dat_rsp,
  output logic [3:0][BEAT_BITS-1:0]         t2s_dat_data,
  output logic [3:0][BEAT_BYTES-1:0]        t2s_dat_be,
  output logic [3:0]                        t2s_rsp_valid,
  output logic [3:0]                        t2s_rsp_drs,
  output logic [3:0][2:0]                   t2s_rsp_opcode,
  output logic [3:0][ENTRY_BITS-1:0]        t2s_rsp_entry,
  output logic [3:0]                        t2s_rsp_poison,
  output logic                              t2s_snp_valid,
  output logic [BITAG_BITS-1:0]             t2s_snp_bitag,
  output logic [ADDR_BITS-1:0]              t2s_snp_addr,
  output logic [3:0]                        t2s_credit_req,
  output logic [3:0]                        t2s_credit_rsp,
  output logic [3:0]                        t2s_credit_snp,

  input  logic [3:0]                        s2t_req_valid,
  input  logic [3:0]                        s2t_req_write,
  input  logic [3:0][ENTRY_BITS-1:0]        s2t_req_entry,
  input  logic [3:0][ADDR_BITS-1:0]         s2t_req_addr,
  input  logic [3:0]                        s2t_dat_valid,
  input  logic [3:0]                        s2t_dat_rsp,
  input  logic [3:0][BEAT_BITS-1:0]         s2t_dat_data,
  input  logic [3:0][BEAT_BYTES-1:0]        s2t_dat_be,
  input  logic [3:0]                        s2t_rsp_valid,
  input  logic [3:0]                        s2t_rsp_write,
  input  logic [3:0][FABRIC_ID_BITS-1:0]    s2t_rsp_id,
  input  logic [3:0]                        s2t_rsp_error,
  input  logic [3:0]                        s2t_snp_valid,
  input  logic [3:0][1:0]                   s2t_snp_result,
  input  logic [3:0]                        s2t_snp_release,
  input  logic [3:0][BITAG_BITS-1:0]        s2t_snp_bitag,
  input  logic [3:0]                        s2t_credit_req,
  input  logic [3:0]                        s2t_credit_rsp
);

  localparam int LOCAL = 4;

  function automatic logic [LOCAL-1:0] local_hit(input logic valid, input logic [SLICE_BITS-1:0] slice);
    logic [LOCAL-1:0] hit;
    for (int index = 0; index < LOCAL; index++) begin
      hit[index] = valid & (slice == SLICE_BITS'(FIRST_SLICE + index));
    end
    return hit;
  endfunction

  function automatic logic [SLICE_BITS-1:0] slice_of_grant(input logic [LOCAL-1:0] grant);
    logic [SLICE_BITS-1:0] slice;
    slice = '0;
    for (int index = 0; index < LOCAL; index++) begin
      if (grant[index]) begin
        slice = slice | SLICE_BITS'(FIRST_SLICE + index);
      end
    end
    return slice;
  endfunction

  // One data register serves both the fabric request bus and the DRS bus.
  // Only the holder of the beat token sends lines with data, so in any cycle
  // at most one of the two buses carries data through a relay.
  logic                  carry_request;
  logic [LINE_BITS-1:0]  carried_data;
  logic [LINE_BYTES-1:0] carried_be;

  assign carry_request = req_in_valid & req_in_write;

  always_ff @(posedge core_clk) begin
    carried_data <= ({LINE_BITS{carry_request}} & req_in_data) | ({LINE_BITS{~carry_request}} & drs_in_data);
    carried_be <= {LINE_BYTES{carry_request}} & req_in_be;
  end

  // fabric request header
  logic [LOCAL-1:0]          req_hit;
  logic                      req_forward;
  logic                      req_write;
  logic [FABRIC_ID_BITS-1:0] req_id;
  logic [ADDR_BITS-1:0]      req_addr;
  logic [SLICE_BITS-1:0]     req_slice;
  logic                      req_delay;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_hit <= '0;
      req_forward <= 1'b0;
    end else begin
      req_hit <= local_hit(req_in_valid, req_in_slice);
      req_forward <= req_in_valid & ~(|local_hit(1'b1, req_in_slice));
    end
  end

  always_ff @(posedge core_clk) begin
    req_write <= req_in_write;
    req_id <= req_in_id;
    req_addr <= req_in_addr;
    req_slice <= req_in_slice;
    req_delay <= req_in_delay;
  end

  assign req_out_valid = req_forward;
  assign req_out_write = req_write;
  assign req_out_id = req_id;
  assign req_out_addr = req_addr;
  assign req_out_data = carried_data;
  assign req_out_be = carried_be;
  assign req_out_slice = req_slice;
  assign req_out_delay = req_delay;

  assign t2s_req_valid = req_hit;
  assign t2s_req_write = req_write;
  assign t2s_req_id = req_id;
  assign t2s_req_addr = req_addr;

  // DRS header
  logic [LOCAL-1:0]      drs_hit;
  logic                  drs_forward;
  logic [SLICE_BITS-1:0] drs_slice;
  logic [ENTRY_BITS-1:0] drs_entry;
  logic [2:0]            drs_opcode;
  logic                  drs_poison;
  logic                  drs_delay;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drs_hit <= '0;
      drs_forward <= 1'b0;
    end else begin
      drs_hit <= local_hit(drs_in_valid, drs_in_slice);
      drs_forward <= drs_in_valid & ~(|local_hit(1'b1, drs_in_slice));
    end
  end

  always_ff @(posedge core_clk) begin
    drs_slice <= drs_in_slice;
    drs_entry <= drs_in_entry;
    drs_opcode <= drs_in_opcode;
    drs_poison <= drs_in_poison;
    drs_delay <= drs_in_delay;
  end

  assign drs_out_valid = drs_forward;
  assign drs_out_slice = drs_slice;
  assign drs_out_entry = drs_entry;
  assign drs_out_opcode = drs_opcode;
  assign drs_out_poison = drs_poison;
  assign drs_out_delay = drs_delay;
  assign drs_out_data = carried_data;

  // NDR register
  logic [LOCAL-1:0]      ndr_hit;
  logic                  ndr_forward;
  logic [SLICE_BITS-1:0] ndr_slice;
  logic [ENTRY_BITS-1:0] ndr_entry;
  logic [2:0]            ndr_opcode;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ndr_hit <= '0;
      ndr_forward <= 1'b0;
    end else begin
      ndr_hit <= local_hit(ndr_in_valid, ndr_in_slice);
      ndr_forward <= ndr_in_valid & ~(|local_hit(1'b1, ndr_in_slice));
    end
  end

  always_ff @(posedge core_clk) begin
    ndr_slice <= ndr_in_slice;
    ndr_entry <= ndr_in_entry;
    ndr_opcode <= ndr_in_opcode;
  end

  assign ndr_out_valid = ndr_forward;
  assign ndr_out_slice = ndr_slice;
  assign ndr_out_entry = ndr_entry;
  assign ndr_out_opcode = ndr_opcode;

  // Response headers. The link ingress never sends an NDR and a DRS to one
  // slice in the same cycle.
  always_comb begin
    for (int index = 0; index < LOCAL; index++) begin
      t2s_rsp_valid[index] = drs_hit[index] | ndr_hit[index];
      t2s_rsp_drs[index] = drs_hit[index];
      t2s_rsp_poison[index] = drs_hit[index] & drs_poison;
      if (drs_hit[index]) begin
        t2s_rsp_opcode[index] = drs_opcode;
        t2s_rsp_entry[index] = drs_entry;
      end else begin
        t2s_rsp_opcode[index] = ndr_opcode;
        t2s_rsp_entry[index] = ndr_entry;
      end
    end
  end

  // Beats. Each source keeps its lines to one slice two beats apart, so at
  // every edge a slice is offered at most one of three shared slots: the
  // first beat of the line that just arrived, a beat of the line one cycle
  // old, or the delayed second beat of the line two cycles old.
  logic                  request_line;
  logic [LOCAL-1:0]      first_hit;

  assign request_line = (|req_hit) & req_write;
  assign first_hit = (req_write && !req_delay ? req_hit : '0) | (drs_delay ? '0 : drs_hit);

  // one cycle old
  logic [LOCAL-1:0]      older_hit;
  logic                  older_delay;
  logic                  older_response;
  logic [LINE_BITS-1:0]  older_data;
  logic [LINE_BYTES-1:0] older_be;
  logic [BEAT_BITS-1:0]  middle_data;
  logic [BEAT_BYTES-1:0] middle_be;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      older_hit <= '0;
    end else if (request_line) begin
      older_hit <= req_hit;
    end else begin
      older_hit <= drs_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    older_response <= ~request_line;
    older_delay <= request_line ? req_delay : drs_delay;
    older_data <= carried_data;
    older_be <= carried_be;
  end

  assign middle_data = ({BEAT_BITS{older_delay}} & older_data[BEAT_BITS-1:0]) | ({BEAT_BITS{~older_delay}} & older_data[LINE_BITS-1:BEAT_BITS]);
  assign middle_be = ({BEAT_BYTES{older_delay}} & older_be[BEAT_BYTES-1:0]) | ({BEAT_BYTES{~older_delay}} & older_be[LINE_BYTES-1:BEAT_BYTES]);

  // two cycles old, delayed lines only
  logic [LOCAL-1:0]      oldest_hit;
  logic                  oldest_response;
  logic [BEAT_BITS-1:0]  oldest_data;
  logic [BEAT_BYTES-1:0] oldest_be;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      oldest_hit <= '0;
    end else begin
      oldest_hit <= older_delay ? older_hit : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    oldest_response <= older_response;
    oldest_data <= older_data[LINE_BITS-1:BEAT_BITS];
    oldest_be <= older_be[LINE_BYTES-1:BEAT_BYTES];
  end

  always_comb begin
    for (int index = 0; index < LOCAL; index++) begin
      t2s_dat_valid[index] = first_hit[index] | older_hit[index] | oldest_hit[index];
      t2s_dat_rsp[index] = (first_hit[index] & ~request_line)
                         | (older_hit[index] & older_response)
                         | (oldest_hit[index] & oldest_response);
      t2s_dat_data[index] = ({BEAT_BITS{first_hit[index]}} & carried_data[BEAT_BITS-1:0])
                          | ({BEAT_BITS{older_hit[index]}} & middle_data)
                          | ({BEAT_BITS{oldest_hit[index]}} & oldest_data);
      t2s_dat_be[index] = ({BEAT_BYTES{first_hit[index]}} & carried_be[BEAT_BYTES-1:0])
                        | ({BEAT_BYTES{older_hit[index]}} & middle_be)
                        | ({BEAT_BYTES{oldest_hit[index]}} & oldest_be);
    end
  end

  // Snoop register. The south relay holds the snoop one cycle more, so that
  // all eight slices see it in the same cycle.
  logic                  snoop_valid;
  logic [BITAG_BITS-1:0] snoop_bitag;
  logic [ADDR_BITS-1:0]  snoop_addr;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= snoop_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    snoop_bitag <= snoop_in_bitag;
    snoop_addr <= snoop_in_addr;
  end

  assign snoop_out_valid = snoop_valid;
  assign snoop_out_bitag = snoop_bitag;
  assign snoop_out_addr = snoop_addr;

  if (NORTH) begin : snoop_direct
    assign t2s_snp_valid = snoop_valid;
    assign t2s_snp_bitag = snoop_bitag;
    assign t2s_snp_addr = snoop_addr;
  end else begin : snoop_held
    logic                  held_valid;
    logic [BITAG_BITS-1:0] held_bitag;
    logic [ADDR_BITS-1:0]  held_addr;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= snoop_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      held_bitag <= snoop_bitag;
      held_addr <= snoop_addr;
    end

    assign t2s_snp_valid = held_valid;
    assign t2s_snp_bitag = held_bitag;
    assign t2s_snp_addr = held_addr;
  end

  // lanes and credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_out <= '0;
      release_out_valid <= '0;
      request_credit_out <= '0;
      response_credit_out <= '0;
      release_credit_out <= '0;
      steer_request_out <= 1'b0;
      steer_token_out <= 1'b0;
      link_request_out <= 1'b0;
      link_token_out <= 1'b0;
    end else begin
      held_out <= held_in;
      release_out_valid <= release_in_valid;
      request_credit_out <= request_credit_in;
      response_credit_out <= response_credit_in;
      for (int index = 0; index < LOCAL; index++) begin
        held_out[FIRST_SLICE + index] <= s2t_snp_valid[index] & (s2t_snp_result[index] == SNP_HELD);
        release_out_valid[FIRST_SLICE + index] <= s2t_snp_release[index];
        request_credit_out[FIRST_SLICE + index] <= s2t_credit_req[index];
        response_credit_out[FIRST_SLICE + index] <= s2t_credit_rsp[index];
      end
      release_credit_out <= release_credit_in;
      steer_request_out <= steer_request_in;
      steer_token_out <= steer_token_in;
      link_request_out <= link_request_in;
      link_token_out <= link_token_in;
    end
  end

  always_ff @(posedge core_clk) begin
    release_out_bitag <= release_in_bitag;
    for (int index = 0; index < LOCAL; index++) begin
      release_out_bitag[FIRST_SLICE + index] <= s2t_snp_bitag[index];
    end
  end

  assign t2s_credit_snp = release_credit_out[FIRST_SLICE +: LOCAL];

  // one M2S item and one fabric response per slice
  logic [LOCAL-1:0]                      item_valid;
  logic [LOCAL-1:0]                      item_write;
  logic [LOCAL-1:0][ENTRY_BITS-1:0]      item_entry;
  logic [LOCAL-1:0][ADDR_BITS-1:0]       item_addr;
  logic [LOCAL-1:0][1:0]                 item_beats;
  logic [LOCAL-1:0][BEAT_BITS-1:0]       item_low_data;
  logic [LOCAL-1:0][BEAT_BITS-1:0]       item_high_data;
  logic [LOCAL-1:0][BEAT_BYTES-1:0]      item_low_be;
  logic [LOCAL-1:0][BEAT_BYTES-1:0]      item_high_be;

  logic [LOCAL-1:0]                      answer_valid;
  logic [LOCAL-1:0]                      answer_write;
  logic [LOCAL-1:0][FABRIC_ID_BITS-1:0]  answer_id;
  logic [LOCAL-1:0]                      answer_error;
  logic [LOCAL-1:0][1:0]                 answer_beats;
  logic [LOCAL-1:0][BEAT_BITS-1:0]       answer_low_data;
  logic [LOCAL-1:0][BEAT_BITS-1:0]       answer_high_data;

  logic [LOCAL-1:0] header_grant;
  logic [LOCAL-1:0] line_grant;
  logic [LOCAL-1:0] response_grant;
  logic             header_taken;
  logic             line_taken;
  logic             response_taken;

  for (genvar index = 0; index < LOCAL; index++) begin : slot
    logic item_done;
    logic answer_done;
    logic item_low_load;
    logic item_high_load;
    logic answer_low_load;
    logic answer_high_load;
    logic item_low_clk;
    logic item_high_clk;
    logic answer_low_clk;
    logic answer_high_clk;

    assign item_done = (header_taken & header_grant[index]) | (line_taken & line_grant[index]);
    assign answer_done = response_taken & response_grant[index];

    // headers
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        item_valid[index] <= 1'b0;
        answer_valid[index] <= 1'b0;
      end else begin
        if (s2t_req_valid[index]) begin
          item_valid[index] <= 1'b1;
        end else if (item_done) begin
          item_valid[index] <= 1'b0;
        end
        if (s2t_rsp_valid[index]) begin
          answer_valid[index] <= 1'b1;
        end else if (answer_done) begin
          answer_valid[index] <= 1'b0;
        end
      end
    end

    logic                  header_clk;
    logic                  stored_write;
    logic [ENTRY_BITS-1:0] stored_entry;
    logic [ADDR_BITS-1:0]  stored_addr;

    hmb_clock_gate u_header_gate (
      .clk         (core_clk),
      .enable      (s2t_req_valid[index]),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      stored_write <= s2t_req_write[index];
      stored_entry <= s2t_req_entry[index];
      stored_addr <= s2t_req_addr[index];
    end

    assign item_write[index] = stored_write;
    assign item_entry[index] = stored_entry;
    assign item_addr[index] = stored_addr;

    always_ff @(posedge core_clk) begin
      if (s2t_rsp_valid[index]) begin
        answer_write[index] <= s2t_rsp_write[index];
        answer_id[index] <= s2t_rsp_id[index];
        answer_error[index] <= s2t_rsp_error[index];
      end
    end

    // beat counts
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        item_beats[index] <= 2'd0;
        answer_beats[index] <= 2'd0;
      end else begin
        if (item_done) begin
          item_beats[index] <= 2'd0;
        end else if (s2t_dat_valid[index] && !s2t_dat_rsp[index]) begin
          item_beats[index] <= item_beats[index] + 2'd1;
        end
        if (answer_done) begin
          answer_beats[index] <= 2'd0;
        end else if (s2t_dat_valid[index] && s2t_dat_rsp[index]) begin
          answer_beats[index] <= answer_beats[index] + 2'd1;
        end
      end
    end

    // line halves, each loaded once per line
    assign item_low_load = s2t_dat_valid[index] & ~s2t_dat_rsp[index] & (item_beats[index] == 2'd0);
    assign item_high_load = s2t_dat_valid[index] & ~s2t_dat_rsp[index] & (item_beats[index] == 2'd1);
    assign answer_low_load = s2t_dat_valid[index] & s2t_dat_rsp[index] & (answer_beats[index] == 2'd0);
    assign answer_high_load = s2t_dat_valid[index] & s2t_dat_rsp[index] & (answer_beats[index] == 2'd1);

    hmb_clock_gate u_item_low_gate (
      .clk         (core_clk),
      .enable      (item_low_load),
      .test_enable (scan_en),
      .gated_clk   (item_low_clk)
    );

    hmb_clock_gate u_item_high_gate (
      .clk         (core_clk),
      .enable      (item_high_load),
      .test_enable (scan_en),
      .gated_clk   (item_high_clk)
    );

    hmb_clock_gate u_answer_low_gate (
      .clk         (core_clk),
      .enable      (answer_low_load),
      .test_enable (scan_en),
      .gated_clk   (answer_low_clk)
    );

    hmb_clock_gate u_answer_high_gate (
      .clk         (core_clk),
      .enable      (answer_high_load),
      .test_enable (scan_en),
      .gated_clk   (answer_high_clk)
    );

    logic [BEAT_BITS-1:0]  item_low;
    logic [BEAT_BITS-1:0]  item_high;
    logic [BEAT_BYTES-1:0] item_low_valid;
    logic [BEAT_BYTES-1:0] item_high_valid;
    logic [BEAT_BITS-1:0]  answer_low;
    logic [BEAT_BITS-1:0]  answer_high;

    always_ff @(posedge item_low_clk) begin
      item_low <= s2t_dat_data[index];
      item_low_valid <= s2t_dat_be[index];
    end

    always_ff @(posedge item_high_clk) begin
      item_high <= s2t_dat_data[index];
      item_high_valid <= s2t_dat_be[index];
    end

    always_ff @(posedge answer_low_clk) begin
      answer_low <= s2t_dat_data[index];
    end

    always_ff @(posedge answer_high_clk) begin
      answer_high <= s2t_dat_data[index];
    end

    assign item_low_data[index] = item_low;
    assign item_high_data[index] = item_high;
    assign item_low_be[index] = item_low_valid;
    assign item_high_be[index] = item_high_valid;
    assign answer_low_data[index] = answer_low;
    assign answer_high_data[index] = answer_high;

    // credits back to the slice once its item has left
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        t2s_credit_req[index] <= 1'b0;
        t2s_credit_rsp[index] <= 1'b0;
      end else begin
        t2s_credit_req[index] <= item_done;
        t2s_credit_rsp[index] <= answer_done;
      end
    end
  end

  // ready items
  logic [LOCAL-1:0] header_pending;
  logic [LOCAL-1:0] line_pending;
  logic [LOCAL-1:0] response_pending;

  always_comb begin
    for (int index = 0; index < LOCAL; index++) begin
      header_pending[index] = item_valid[index] & ~item_write[index];
      line_pending[index] = item_valid[index] & item_write[index] & (item_beats[index] == 2'd2);
      response_pending[index] = answer_valid[index] & (answer_write[index] | (answer_beats[index] == 2'd2));
    end
  end

  hmb_top_round_robin #(
    .WIDTH (LOCAL)
  ) u_header_arbiter (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .request (header_pending),
    .advance (header_taken),
    .grant   (header_grant)
  );

  hmb_top_round_robin #(
    .WIDTH (LOCAL)
  ) u_line_arbiter (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .request (line_pending),
    .advance (line_taken),
    .grant   (line_grant)
  );

  hmb_top_round_robin #(
    .WIDTH (LOCAL)
  ) u_response_arbiter (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .request (response_pending),
    .advance (response_taken),
    .grant   (response_grant)
  );

  // Offers. Where this relay merges, the other relay's offer and its own
  // slices alternate when both wait, and both go through one AND-OR level.
  logic                  header_far;
  logic                  line_far;
  logic                  response_far;
  logic [LOCAL-1:0]      header_select;
  logic [LOCAL-1:0]      line_select;
  logic [LOCAL-1:0]      response_select;

  if (NORTH) begin : north_offers
    logic prefer_far;

    assign header_far = 1'b0;
    assign line_far = 1'b0;
    assign response_far = response_far_valid & (~(|response_pending) | prefer_far);
    assign header_far_ready = 1'b0;
    assign line_far_ready = 1'b0;
    assign response_far_ready = response_ready & response_far;
    assign header_valid = |header_pending;
    assign line_valid = |line_pending;
    assign response_valid = response_far_valid | (|response_pending);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        prefer_far <= 1'b0;
      end else if (response_ready && response_far_valid && (|response_pending)) begin
        prefer_far <= ~response_far;
      end
    end
  end else begin : south_offers
    logic prefer_far_header;
    logic prefer_far_line;

    assign header_far = header_far_valid & (~(|header_pending) | prefer_far_header);
    assign line_far = line_far_valid & (~(|line_pending) | prefer_far_line);
    assign response_far = 1'b0;
    assign header_far_ready = header_ready & header_far;
    assign line_far_ready = line_ready & line_far;
    assign response_far_ready = 1'b0;
    assign header_valid = header_far_valid | (|header_pending);
    assign line_valid = line_far_valid | (|line_pending);
    assign response_valid = |response_pending;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        prefer_far_header <= 1'b0;
        prefer_far_line <= 1'b0;
      end else begin
        if (header_ready && header_far_valid && (|header_pending)) begin
          prefer_far_header <= ~header_far;
        end
        if (line_ready && line_far_valid && (|line_pending)) begin
          prefer_far_line <= ~line_far;
        end
      end
    end
  end

  assign header_select = header_grant & {LOCAL{~header_far}};
  assign line_select = line_grant & {LOCAL{~line_far}};
  assign response_select = response_grant & {LOCAL{~response_far}};
  assign header_taken = header_ready & (|header_pending) & ~header_far;
  assign line_taken = line_ready & (|line_pending) & ~line_far;
  assign response_taken = response_ready & (|response_pending) & ~response_far;

  always_comb begin
    header_slice = header_far ? header_far_slice : slice_of_grant(header_grant);
    header_entry = {ENTRY_BITS{header_far}} & header_far_entry;
    header_addr = {ADDR_BITS{header_far}} & header_far_addr;
    line_slice = line_far ? line_far_slice : slice_of_grant(line_grant);
    line_entry = {ENTRY_BITS{line_far}} & line_far_entry;
    line_addr = {ADDR_BITS{line_far}} & line_far_addr;
    line_data = {LINE_BITS{line_far}} & line_far_data;
    line_be = {LINE_BYTES{line_far}} & line_far_be;
    response_id = {FABRIC_ID_BITS{response_far}} & response_far_id;
    response_write = response_far & response_far_write;
    response_error = response_far & response_far_error;
    response_data = {LINE_BITS{response_far}} & response_far_data;
    for (int index = 0; index < LOCAL; index++) begin
      header_entry = header_entry | ({ENTRY_BITS{header_select[index]}} & item_entry[index]);
      header_addr = header_addr | ({ADDR_BITS{header_select[index]}} & item_addr[index]);
      line_entry = line_entry | ({ENTRY_BITS{line_select[index]}} & item_entry[index]);
      line_addr = line_addr | ({ADDR_BITS{line_select[index]}} & item_addr[index]);
      line_data = line_data | ({LINE_BITS{line_select[index]}} & {item_high_data[index], item_low_data[index]});
      line_be = line_be | ({LINE_BYTES{line_select[index]}} & {item_high_be[index], item_low_be[index]});
      response_id = response_id | ({FABRIC_ID_BITS{response_select[index]}} & answer_id[index]);
      response_write = response_write | (response_select[index] & answer_write[index]);
      response_error = response_error | (response_select[index] & answer_error[index]);
      // a write completion carries no data
      response_data = response_data | ({LINE_BITS{response_select[index] & ~answer_write[index]}} & {answer_high_data[index], answer_low_data[index]});
    end
  end

endmodule
