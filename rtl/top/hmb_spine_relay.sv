// Spine relay between two rows of slices, one register stage on every bus
//
// Going down, the relay registers the request, DRS, NDR and snoop buses and
// splits the lines for its four slices into beats. Two lane registers, one
// per slice column, drive the slices' beat ports, so no logic sits between a
// relay register and a slice pin. Going up, it keeps one M2S item and one
// fabric response per slice, and moves them in round robin into its own
// output registers. A band port empties the line and response registers with
// a ready that the relay registers before use, so the far band's ready
// reaches no clock gate or wide select here in the cycle that it crosses the
// spine.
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

  // Output registers toward the band ports. Bit 0 of "more" says that an
  // item waits here for the register, bit 1 that a line has its first beat
  // in, and bit 2 that there are two or more of these.
  output logic                              header_valid,
  output logic [2:0]                        header_more,
  output logic [SLICE_BITS-1:0]             header_slice,
  output logic [ENTRY_BITS-1:0]             header_entry,
  output logic [ADDR_BITS-1:0]              header_addr,
  input  logic                              header_ready,
  output logic                              line_valid,
  output logic [2:0]                        line_more,
  output logic [SLICE_BITS-1:0]             line_slice,
  output logic [ENTRY_BITS-1:0]             line_entry,
  output logic [ADDR_BITS-1:0]              line_addr,
  output logic [LINE_BITS-1:0]              line_data,
  output logic [LINE_BYTES-1:0]             line_be,
  input  logic                              line_ready,
  output logic                              response_valid,
  output logic [2:0]                        response_more,
  output logic [FABRIC_ID_BITS-1:0]         response_id,
  output logic                              response_write,
  output logic                              response_error,
  output logic [LINE_BITS-1:0]              response_data,
  input  logic                              response_ready,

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

  // The last reset stage is a register of this unit, so that the unit's
  // reset net starts here rather than at the reset controller.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  localparam int LOCAL = 4;

  function automatic logic [LOCAL-1:0] local_hit(input logic valid, input logic [SLICE_BITS-1:0] slice);
    logic [LOCAL-1:0] hit;
    for (int index = 0; index < LOCAL; index++) begin
      hit[index] = valid & (slice == SLICE_BITS'(FIRST_SLICE + index));
    end
    return hit;
  endfunction

  function automatic logic two_or_more(input logic [LOCAL-1:0] bits);
    logic seen;
    logic found;
    seen = 1'b0;
    found = 1'b0;
    for (int index = 0; index < LOCAL; index++) begin
      found = found | (seen & bits[index]);
      seen = seen | bits[index];
    end
    return found;
  endfunction

  localparam int INDEX_BITS = $clog2(LOCAL);

  function automatic logic [INDEX_BITS-1:0] index_of_grant(input logic [LOCAL-1:0] grant);
    logic [INDEX_BITS-1:0] found;
    found = '0;
    for (int index = 0; index < LOCAL; index++) begin
      if (grant[index]) begin
        found = found | INDEX_BITS'(index);
      end
    end
    return found;
  endfunction

  // Bus class. Only the holder of the beat token sends lines with data, and
  // the token passes every relay after the last line of one class and before
  // the first of the other. Following it here gives the shared data register
  // a select from a local register rather than from the other relay's valid.
  // Wide selects here take one copy of their register per 64 bits, so that
  // each copy drives a short net. The keep attribute stops synthesis from
  // merging the copies again.
  localparam int GROUP_BITS = 64;
  localparam int LINE_GROUPS = LINE_BITS / GROUP_BITS;
  localparam int BEAT_GROUPS = BEAT_BITS / GROUP_BITS;

  logic [LINE_GROUPS:0] carry_request;

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      carry_request <= '1;
    end else if (steer_token_in) begin
      carry_request <= '0;
    end else if (link_token_in) begin
      carry_request <= '1;
    end
  end

  // One data register serves the fabric request bus and the DRS bus. The
  // data registers here hold their word inverted, because the scan flops have
  // only a QN output. The buses and the slice pins then take QN directly.
  logic [LINE_BITS-1:0]  incoming_data;
  logic [LINE_BYTES-1:0] incoming_be;
  logic [LINE_BITS-1:0]  carried_data_n;
  logic [LINE_BYTES-1:0] carried_be_n;
  logic [LINE_BITS-1:0]  carried_data;
  logic [LINE_BYTES-1:0] carried_be;

  always_comb begin
    for (int group = 0; group < LINE_GROUPS; group++) begin
      incoming_data[group*GROUP_BITS +: GROUP_BITS] = carry_request[group] ? req_in_data[group*GROUP_BITS +: GROUP_BITS]
                                                                         : drs_in_data[group*GROUP_BITS +: GROUP_BITS];
    end
  end

  assign incoming_be = {LINE_BYTES{carry_request[LINE_GROUPS]}} & req_in_be;

  always_ff @(posedge core_clk) begin
    carried_data_n <= ~incoming_data;
    carried_be_n <= ~incoming_be;
  end

  assign carried_data = ~carried_data_n;
  assign carried_be = ~carried_be_n;

  // fabric request header
  logic [LOCAL-1:0]          req_hit;
  logic                      req_forward;
  logic                      req_write;
  logic [FABRIC_ID_BITS-1:0] req_id;
  logic [ADDR_BITS-1:0]      req_addr;
  logic [SLICE_BITS-1:0]     req_slice;
  logic                      req_delay;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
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
    if (!reset_n) begin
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
    if (!reset_n) begin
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

  // Beats. A line with data for slice i takes lane i % 2, which is the slice
  // column. Its beats use the lane in the line's first two cycles here, or in
  // the next two when its source asked for a delay. The sources keep the
  // lines of one lane apart so that these never overlap.
  logic             arriving_request;
  logic [LOCAL-1:0] arriving_hit;
  logic             arriving_delay;

  assign arriving_request = req_in_valid & req_in_write;
  assign arriving_hit = local_hit(arriving_request, req_in_slice) | local_hit(drs_in_valid, drs_in_slice);
  assign arriving_delay = arriving_request ? req_in_delay : drs_in_delay;

  // the line in the data register, and a delayed line one cycle older
  logic [LOCAL-1:0] line_hit;
  logic             line_delay;
  logic             line_response;
  logic [LOCAL-1:0] late_hit;
  logic             late_response;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      line_hit <= '0;
      late_hit <= '0;
    end else begin
      line_hit <= arriving_hit;
      late_hit <= line_delay ? line_hit : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    line_delay <= arriving_delay;
    line_response <= ~arriving_request;
    late_response <= line_response;
  end

  // the second half of a delayed line waits here one cycle
  logic                  late_clk;
  logic [BEAT_BITS-1:0]  late_data;
  logic [BEAT_BYTES-1:0] late_be;

  hmb_clock_gate u_late_gate (
    .clk         (core_clk),
    .enable      (line_delay & (|line_hit)),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_data <= carried_data[LINE_BITS-1:BEAT_BITS];
    late_be <= carried_be[LINE_BYTES-1:BEAT_BYTES];
  end

  // lane registers
  logic [1:0]                  lane_response;
  logic [1:0][BEAT_BITS-1:0]   lane_data_n;
  logic [1:0][BEAT_BYTES-1:0]  lane_be_n;
  logic [LOCAL-1:0]            beat_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                  arriving_lane;
    logic                  in_line;
    logic                  in_late;
    logic [BEAT_GROUPS:0]  take_high;
    logic [BEAT_GROUPS:0]  take_low;
    logic [BEAT_GROUPS:0]  take_late;
    logic [BEAT_GROUPS:0]  take_new;
    logic [BEAT_BITS-1:0]  lane_data_next;
    logic [BEAT_BYTES-1:0] lane_be_next;

    assign arriving_lane = arriving_hit[lane] | arriving_hit[lane + 2];
    assign in_line = line_hit[lane] | line_hit[lane + 2];
    assign in_late = late_hit[lane] | late_hit[lane + 2];

    // Selects of the lane's next beat, decoded a cycle early, in copies.
    // Each copy has its own block, because Yosys folds equal bits of one
    // register into one flop whatever its keep attribute.
    for (genvar group = 0; group <= BEAT_GROUPS; group++) begin : g_copy
      (* keep *)
      always_ff @(posedge core_clk) begin
        if (!reset_n) begin
          take_high[group] <= 1'b0;
          take_low[group] <= 1'b0;
          take_late[group] <= 1'b0;
          take_new[group] <= 1'b1;
        end else begin
          take_high[group] <= arriving_lane & ~arriving_delay;
          take_low[group] <= arriving_lane & arriving_delay;
          take_late[group] <= take_low[group];
          take_new[group] <= ~arriving_lane & ~take_low[group];
        end
      end
    end

    always_comb begin
      for (int group = 0; group < BEAT_GROUPS; group++) begin
        lane_data_next[group*GROUP_BITS +: GROUP_BITS] =
            ({GROUP_BITS{take_high[group]}} & carried_data[BEAT_BITS + group*GROUP_BITS +: GROUP_BITS])
          | ({GROUP_BITS{take_low[group]}} & carried_data[group*GROUP_BITS +: GROUP_BITS])
          | ({GROUP_BITS{take_late[group]}} & late_data[group*GROUP_BITS +: GROUP_BITS])
          | ({GROUP_BITS{take_new[group]}} & incoming_data[group*GROUP_BITS +: GROUP_BITS]);
      end
      lane_be_next = ({BEAT_BYTES{take_high[BEAT_GROUPS]}} & carried_be[LINE_BYTES-1:BEAT_BYTES])
                   | ({BEAT_BYTES{take_low[BEAT_GROUPS]}} & carried_be[BEAT_BYTES-1:0])
                   | ({BEAT_BYTES{take_late[BEAT_GROUPS]}} & late_be)
                   | ({BEAT_BYTES{take_new[BEAT_GROUPS]}} & incoming_be[BEAT_BYTES-1:0]);
    end

    always_ff @(posedge core_clk) begin
      lane_data_n[lane] <= ~lane_data_next;
      lane_be_n[lane] <= ~lane_be_next;
      if (in_line) begin
        lane_response[lane] <= line_response;
      end else if (in_late) begin
        lane_response[lane] <= late_response;
      end else begin
        lane_response[lane] <= ~arriving_request;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= line_hit | late_hit | (arriving_delay ? '0 : arriving_hit);
    end
  end

  for (genvar index = 0; index < LOCAL; index++) begin : g_beat
    assign t2s_dat_valid[index] = beat_valid[index];
    assign t2s_dat_rsp[index] = lane_response[index % 2];
    assign t2s_dat_data[index] = ~lane_data_n[index % 2];
    assign t2s_dat_be[index] = ~lane_be_n[index % 2];
  end

  // Snoop register. The south relay holds the snoop one cycle more, so that
  // all eight slices see it in the same cycle.
  logic                  snoop_valid;
  logic [BITAG_BITS-1:0] snoop_bitag;
  logic [ADDR_BITS-1:0]  snoop_addr;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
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
      if (!reset_n) begin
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

  // per-slice lanes and credits
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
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
  logic [LOCAL-1:0][ENTRY_BITS-1:0]      item_entry;
  logic [LOCAL-1:0][ADDR_BITS-1:0]       item_addr;
  logic [LOCAL-1:0][1:0]                 item_beats;
  logic [LOCAL-1:0][BEAT_BITS-1:0]       item_low_data;
  logic [LOCAL-1:0][BEAT_BITS-1:0]       item_high_data;
  logic [LOCAL-1:0][BEAT_BYTES-1:0]      item_low_be;
  logic [LOCAL-1:0][BEAT_BYTES-1:0]      item_high_be;

  logic [LOCAL-1:0]                      answer_write;
  logic [LOCAL-1:0][FABRIC_ID_BITS-1:0]  answer_id;
  logic [LOCAL-1:0]                      answer_error;
  logic [LOCAL-1:0][1:0]                 answer_beats;
  logic [LOCAL-1:0][BEAT_BITS-1:0]       answer_low_data;
  logic [LOCAL-1:0][BEAT_BITS-1:0]       answer_high_data;

  logic [LOCAL-1:0] header_grant;
  logic [LOCAL-1:0] line_grant_next;
  logic [LOCAL-1:0] line_started;
  logic [LOCAL-1:0] response_started;
  logic [LOCAL-1:0] response_grant_next;
  logic [LOCAL-1:0] header_sent;
  logic [LOCAL-1:0] request_credit;
  logic [LOCAL-1:0] line_grant;
  logic [LOCAL-1:0] response_grant;
  logic             header_load;
  logic             line_load;
  logic             response_load;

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

    assign item_done = (header_load & header_grant[index]) | (line_load & line_grant[index]);
    assign answer_done = response_load & response_grant[index];
    assign request_credit[index] = header_sent[index] | (line_load & line_grant[index]);

    // headers
    logic                  header_clk;
    logic [ENTRY_BITS-1:0] stored_entry;
    logic [ADDR_BITS-1:0]  stored_addr;

    hmb_clock_gate u_header_gate (
      .clk         (core_clk),
      .enable      (s2t_req_valid[index]),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      stored_entry <= s2t_req_entry[index];
      stored_addr <= s2t_req_addr[index];
    end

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
      if (!reset_n) begin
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
    assign line_started[index] = item_low_load;
    assign response_started[index] = answer_low_load;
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
      if (!reset_n) begin
        t2s_credit_req[index] <= 1'b0;
        t2s_credit_rsp[index] <= 1'b0;
      end else begin
        t2s_credit_req[index] <= request_credit[index];
        t2s_credit_rsp[index] <= answer_done;
      end
    end
  end

  // Waiting items, kept in registers so that the arbiters start from flops.
  // A MemRd header waits from the cycle after it arrives, a write line once
  // its second beat is in, and a fabric response once its header (a write
  // completion) or its second beat (read data) is in.
  logic [LOCAL-1:0] header_pending;
  logic [LOCAL-1:0] line_pending;
  logic [LOCAL-1:0] response_pending;
  logic [LOCAL-1:0] header_new;
  logic [LOCAL-1:0] line_new;
  logic [LOCAL-1:0] response_new;
  logic [LOCAL-1:0] header_hold;
  logic [LOCAL-1:0] line_hold;
  logic [LOCAL-1:0] response_hold;
  logic [LOCAL-1:0] header_advance;
  logic [LOCAL-1:0] line_advance;
  logic [LOCAL-1:0] response_advance;

  // items that start waiting, and the waiting items of the next cycle when
  // the granted one stays or leaves
  always_comb begin
    for (int index = 0; index < LOCAL; index++) begin
      header_new[index] = s2t_req_valid[index] & ~s2t_req_write[index];
      line_new[index] = s2t_dat_valid[index] & ~s2t_dat_rsp[index] & (item_beats[index] == 2'd1);
      response_new[index] = (s2t_rsp_valid[index] & s2t_rsp_write[index])
                          | (s2t_dat_valid[index] & s2t_dat_rsp[index] & (answer_beats[index] == 2'd1));
    end
  end

  assign header_hold = header_new | header_pending;
  assign line_hold = line_new | line_pending;
  assign response_hold = response_new | response_pending;
  assign header_advance = header_new | (header_pending & ~header_grant);
  assign line_advance = line_new | (line_pending & ~line_grant);
  assign response_advance = response_new | (response_pending & ~response_grant);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      header_pending <= '0;
      line_pending <= '0;
      response_pending <= '0;
    end else begin
      header_pending <= header_load ? header_advance : header_hold;
      line_pending <= line_load ? line_advance : line_hold;
      response_pending <= response_load ? response_advance : response_hold;
    end
  end

  // A line whose first beat is in is reported one cycle before it waits
  // here. The band's ready reaches the relay two cycles after the band
  // decides, so the line and its ready can then arrive together.
  logic [LOCAL-1:0] line_coming;
  logic [LOCAL-1:0] response_coming;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      line_coming <= '0;
      response_coming <= '0;
    end else begin
      line_coming <= line_started;
      response_coming <= response_started;
    end
  end

  assign header_more = {2'b00, |header_pending};
  assign line_more = {two_or_more(line_pending | line_coming), |line_coming, |line_pending};
  assign response_more = {two_or_more(response_pending | response_coming), |response_coming, |response_pending};

  hmb_top_round_robin #(
    .WIDTH (LOCAL)
  ) u_header_arbiter (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .request_hold    (header_hold),
    .request_advance (header_advance),
    .advance         (header_load),
    .grant           (header_grant),
    .grant_next      ()
  );

  hmb_top_round_robin #(
    .WIDTH (LOCAL)
  ) u_line_arbiter (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .request_hold    (line_hold),
    .request_advance (line_advance),
    .advance         (line_load),
    .grant           (line_grant),
    .grant_next      (line_grant_next)
  );

  hmb_top_round_robin #(
    .WIDTH (LOCAL)
  ) u_response_arbiter (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .request_hold    (response_hold),
    .request_advance (response_advance),
    .advance         (response_load),
    .grant           (response_grant),
    .grant_next      (response_grant_next)
  );

  // Output registers. Each loads when it is empty or when the band takes its
  // word in this cycle. A line or response is taken in a cycle in which the
  // band's ready, as registered here, is high, and the band port keeps the
  // same delayed ready to know which words it gets. A header is taken with
  // the band's ready as it comes: the extra cycle would put the MemRds of
  // rows 1 and 2 on the link later than a BISnp checked after their issue.
  logic line_seen;
  logic response_seen;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      line_seen <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      line_seen <= line_ready;
      response_seen <= response_ready;
    end
  end

  assign header_load = (~header_valid | header_ready) & (|header_pending);
  assign line_load = (~line_valid | line_seen) & (|line_pending);
  assign response_load = (~response_valid | response_seen) & (|response_pending);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
      line_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      header_valid <= header_load | (header_valid & ~header_ready);
      line_valid <= line_load | (line_valid & ~line_seen);
      response_valid <= response_load | (response_valid & ~response_seen);
    end
  end

  // A slice gets its request credit back for a MemRd only once the band has
  // taken the header. If it came back when the header entered the output
  // register, two MemRds of one slice could reach the link a few cycles
  // apart. Their DRSs would then come faster than the slice's DRS credits
  // return, and a DRS that waits for a credit stalls the whole DRS channel.
  logic [LOCAL-1:0] header_owner;

  always_ff @(posedge core_clk) begin
    if (header_load) begin
      header_owner <= header_grant;
    end
  end

  assign header_sent = header_owner & {LOCAL{header_valid & header_ready}};

  // Copies of the line and response grants for their data selects, one per
  // 64 bits, and one more for the byte enables of a line. A response copy
  // also leaves out a slot that will hold a write completion, which carries
  // zero data, so that no slot register drives the whole data select.
  logic [LINE_GROUPS:0][LOCAL-1:0]   line_select;
  logic [LINE_GROUPS-1:0][LOCAL-1:0] response_select;
  logic [LOCAL-1:0]                  answer_read_next;

  always_comb begin
    for (int index = 0; index < LOCAL; index++) begin
      answer_read_next[index] = s2t_rsp_valid[index] ? ~s2t_rsp_write[index] : ~answer_write[index];
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      line_select <= '0;
      response_select <= '0;
    end else begin
      line_select <= {(LINE_GROUPS + 1){line_grant_next}};
      response_select <= {LINE_GROUPS{response_grant_next & answer_read_next}};
    end
  end

  // selected words; a write completion carries no data
  logic [ENTRY_BITS-1:0]     header_entry_next;
  logic [ADDR_BITS-1:0]      header_addr_next;
  logic [ENTRY_BITS-1:0]     line_entry_next;
  logic [ADDR_BITS-1:0]      line_addr_next;
  logic [LINE_BITS-1:0]      line_data_next;
  logic [LINE_BYTES-1:0]     line_be_next;
  logic [FABRIC_ID_BITS-1:0] response_id_next;
  logic                      response_write_next;
  logic                      response_error_next;
  logic [LINE_BITS-1:0]      response_data_next;
  logic [LOCAL-1:0][LINE_BITS-1:0] line_of_item;
  logic [LOCAL-1:0][LINE_BITS-1:0] line_of_answer;

  always_comb begin
    for (int index = 0; index < LOCAL; index++) begin
      line_of_item[index] = {item_high_data[index], item_low_data[index]};
      line_of_answer[index] = {answer_high_data[index], answer_low_data[index]};
    end
  end

  always_comb begin
    header_entry_next = '0;
    header_addr_next = '0;
    line_entry_next = '0;
    line_addr_next = '0;
    line_data_next = '0;
    line_be_next = '0;
    response_id_next = '0;
    response_write_next = 1'b0;
    response_error_next = 1'b0;
    response_data_next = '0;
    for (int index = 0; index < LOCAL; index++) begin
      header_entry_next = header_entry_next | ({ENTRY_BITS{header_grant[index]}} & item_entry[index]);
      header_addr_next = header_addr_next | ({ADDR_BITS{header_grant[index]}} & item_addr[index]);
      line_entry_next = line_entry_next | ({ENTRY_BITS{line_grant[index]}} & item_entry[index]);
      line_addr_next = line_addr_next | ({ADDR_BITS{line_grant[index]}} & item_addr[index]);
      for (int group = 0; group < LINE_GROUPS; group++) begin
        line_data_next[group*GROUP_BITS +: GROUP_BITS] = line_data_next[group*GROUP_BITS +: GROUP_BITS]
          | ({GROUP_BITS{line_select[group][index]}} & line_of_item[index][group*GROUP_BITS +: GROUP_BITS]);
        response_data_next[group*GROUP_BITS +: GROUP_BITS] = response_data_next[group*GROUP_BITS +: GROUP_BITS]
          | ({GROUP_BITS{response_select[group][index]}} & line_of_answer[index][group*GROUP_BITS +: GROUP_BITS]);
      end
      line_be_next = line_be_next | ({LINE_BYTES{line_select[LINE_GROUPS][index]}} & {item_high_be[index], item_low_be[index]});
      response_id_next = response_id_next | ({FABRIC_ID_BITS{response_grant[index]}} & answer_id[index]);
      response_write_next = response_write_next | (response_grant[index] & answer_write[index]);
      response_error_next = response_error_next | (response_grant[index] & answer_error[index]);
    end
  end

  // Words of the output registers, inverted for the QN-only flops as above.
  // The line and response registers' clocks run only when they load. The
  // header register loads through its enable instead, because its load
  // depends on the far band's ready in the same cycle, and a clock gate would
  // check that against its own early clock.
  localparam int HEADER_BITS = INDEX_BITS + ENTRY_BITS + ADDR_BITS;
  localparam int LINE_WORD_BITS = INDEX_BITS + ENTRY_BITS + ADDR_BITS + LINE_BITS + LINE_BYTES;
  localparam int RESPONSE_BITS = FABRIC_ID_BITS + 2 + LINE_BITS;

  logic                      line_word_clk;
  logic                      response_word_clk;
  logic [HEADER_BITS-1:0]    header_word_n;
  logic [LINE_WORD_BITS-1:0] line_word_n;
  logic [RESPONSE_BITS-1:0]  response_word_n;

  hmb_clock_gate u_line_word_gate (
    .clk         (core_clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_word_clk)
  );

  hmb_clock_gate u_response_word_gate (
    .clk         (core_clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_word_clk)
  );

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (header_load) begin
      header_word_n <= ~{index_of_grant(header_grant), header_entry_next, header_addr_next};
    end
  end

  (* keep *)
  always_ff @(posedge line_word_clk) begin
    line_word_n <= ~{index_of_grant(line_grant), line_entry_next, line_addr_next, line_data_next, line_be_next};
  end

  always_ff @(posedge response_word_clk) begin
    response_word_n <= ~{response_id_next, response_write_next, response_error_next, response_data_next};
  end

  // The words hold the slot within the relay, so that no flop holds a
  // constant slice bit.
  logic [INDEX_BITS-1:0] header_index;
  logic [INDEX_BITS-1:0] line_index;

  assign {header_index, header_entry, header_addr} = ~header_word_n;
  assign {line_index, line_entry, line_addr, line_data, line_be} = ~line_word_n;
  assign header_slice = SLICE_BITS'(FIRST_SLICE + header_index);
  assign line_slice = SLICE_BITS'(FIRST_SLICE + line_index);
  assign {response_id, response_write, response_error, response_data} = ~response_word_n;

endmodule
