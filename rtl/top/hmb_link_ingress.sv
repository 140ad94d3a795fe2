// S2M NDR and DRS ports, generation check and routing onto the northward buses
//
// NDR and DRS each have a port register and a route register on their own
// path, so a DRS that waits for a response credit or the beat token never
// holds up an NDR. A response with another generation is dropped and
// reported. Every other response is judged in the cycle after its transfer
// against a table of the requests at the device, and one that fits no
// request there goes on with OP_UNFIT for its slice to drop and count. An NDR
// waits a cycle when a DRS goes to its slice, because both use the slice's
// t2s_rsp port.
module hmb_link_ingress
  import hmb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       s2m_ndr_valid,
  output logic                       s2m_ndr_ready,
  input  logic [2:0]                 s2m_ndr_opcode,
  input  logic [LINK_TAG_BITS-1:0]   s2m_ndr_tag,

  input  logic                       s2m_drs_valid,
  output logic                       s2m_drs_ready,
  input  logic [2:0]                 s2m_drs_opcode,
  input  logic [LINK_TAG_BITS-1:0]   s2m_drs_tag,
  input  logic                       s2m_drs_poison,
  input  logic [LINE_BITS-1:0]       s2m_drs_data,

  input  logic                       m2s_req_valid,
  input  logic                       m2s_req_ready,
  input  logic [LINK_TAG_BITS-1:0]   m2s_req_tag,
  input  logic                       m2s_rwd_valid,
  input  logic                       m2s_rwd_ready,
  input  logic [LINK_TAG_BITS-1:0]   m2s_rwd_tag,

  input  logic [GENERATION_BITS-1:0] generation,
  input  logic [SLICES-1:0]          credit_return,

  input  logic                       peer_request,
  input  logic                       peer_token,
  output logic                       owner_request,
  output logic                       owner_token,

  output logic                       ndr_valid,
  output logic [SLICE_BITS-1:0]      ndr_slice,
  output logic [ENTRY_BITS-1:0]      ndr_entry,
  output logic [2:0]                 ndr_opcode,

  output logic                       drs_valid,
  output logic [SLICE_BITS-1:0]      drs_slice,
  output logic [ENTRY_BITS-1:0]      drs_entry,
  output logic [2:0]                 drs_opcode,
  output logic                       drs_poison,
  output logic                       drs_delay,
  output logic [LINE_BITS-1:0]       drs_data,

  output logic                       ndr_dropped,
  output logic                       drs_dropped
);

  // The last reset stage is a register of this unit, so that the unit's
  // reset net starts here rather than at the reset controller.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  localparam int CREDIT_BITS = $clog2(T2S_RSP_LINES + 1);

  // port registers
  logic                     ndr_port_valid;
  logic [2:0]               ndr_port_opcode;
  logic [LINK_TAG_BITS-1:0] ndr_port_tag;
  logic                     drs_port_valid;
  logic [2:0]               drs_port_opcode;
  logic [LINK_TAG_BITS-1:0] drs_port_tag;
  logic                     drs_port_poison;
  logic [LINE_BITS-1:0]     drs_port_data;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ndr_port_valid <= 1'b0;
      drs_port_valid <= 1'b0;
    end else begin
      if (s2m_ndr_ready) begin
        ndr_port_valid <= s2m_ndr_valid;
      end
      if (s2m_drs_ready) begin
        drs_port_valid <= s2m_drs_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s2m_ndr_ready) begin
      ndr_port_opcode <= s2m_ndr_opcode;
      ndr_port_tag <= s2m_ndr_tag;
    end
    if (s2m_drs_ready) begin
      drs_port_opcode <= s2m_drs_opcode;
      drs_port_tag <= s2m_drs_tag;
      drs_port_poison <= s2m_drs_poison;
    end
  end

  // The DRS data registers of the port and route stages load through one
  // clock gate. The route register holds the line inverted, because the scan
  // flops have only a QN output. The port register's QN then feeds it
  // directly, and its own QN drives the bus.
  logic                 drs_load_clk;
  logic [LINE_BITS-1:0] drs_route_data_n;

  hmb_clock_gate u_drs_load_gate (
    .clk         (core_clk),
    .enable      (s2m_drs_ready),
    .test_enable (scan_en),
    .gated_clk   (drs_load_clk)
  );

  always_ff @(posedge drs_load_clk) begin
    drs_port_data <= s2m_drs_data;
    drs_route_data_n <= ~drs_port_data;
  end

  assign drs_data = ~drs_route_data_n;

  // route registers
  logic                  ndr_route_valid;
  logic                  ndr_route_stale;
  logic                  ndr_route_go;
  logic                  drs_route_valid;
  logic                  drs_route_stale;
  logic                  drs_route_go;
  logic                  drs_route_delay;

  // Requests at the device, one read bit and one write bit per link tag, kept
  // low-true as free bits to save the flops' output inverters. A bit goes low
  // on the edge after the M2S port transferred the request, and high again
  // when a response that fits it is judged. A response therefore fits only a
  // request transferred on an earlier edge and not yet answered.
  logic                                    req_sent;
  logic [LINK_TAG_BITS-1:0]                req_sent_tag;
  logic                                    rwd_sent;
  logic [LINK_TAG_BITS-1:0]                rwd_sent_tag;
  logic [SLICES-1:0][PENDING_ENTRIES-1:0]  read_free;
  logic [SLICES-1:0][PENDING_ENTRIES-1:0]  write_free;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      req_sent <= 1'b0;
      rwd_sent <= 1'b0;
    end else begin
      req_sent <= m2s_req_valid & m2s_req_ready;
      rwd_sent <= m2s_rwd_valid & m2s_rwd_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    req_sent_tag <= m2s_req_tag;
    rwd_sent_tag <= m2s_rwd_tag;
  end

  // The port register holds a response first judged in the cycle after it
  // was loaded, and that verdict is kept while the response waits there.
  logic                  ndr_port_fresh;
  logic                  ndr_port_fit;
  logic                  ndr_fit_now;
  logic                  ndr_fit;
  logic                  ndr_clears;
  logic [SLICE_BITS-1:0] ndr_port_slice;
  logic [ENTRY_BITS-1:0] ndr_port_entry;
  logic                  drs_port_fresh;
  logic                  drs_port_fit;
  logic                  drs_fit_now;
  logic                  drs_fit;
  logic                  drs_clears;
  logic [SLICE_BITS-1:0] drs_port_slice;
  logic [ENTRY_BITS-1:0] drs_port_entry;

  assign ndr_port_slice = ndr_port_tag[ENTRY_BITS +: SLICE_BITS];
  assign ndr_port_entry = ndr_port_tag[ENTRY_BITS-1:0];
  assign drs_port_slice = drs_port_tag[ENTRY_BITS +: SLICE_BITS];
  assign drs_port_entry = drs_port_tag[ENTRY_BITS-1:0];

  // tags decoded to one slice and one entry
  logic [SLICES-1:0]          ndr_slice_hit;
  logic [SLICES-1:0]          drs_slice_hit;
  logic [SLICES-1:0]          req_slice_hit;
  logic [SLICES-1:0]          rwd_slice_hit;
  logic [PENDING_ENTRIES-1:0] ndr_entry_hit;
  logic [PENDING_ENTRIES-1:0] drs_entry_hit;
  logic [PENDING_ENTRIES-1:0] req_entry_hit;
  logic [PENDING_ENTRIES-1:0] rwd_entry_hit;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      ndr_slice_hit[slice] = ndr_port_slice == SLICE_BITS'(slice);
      drs_slice_hit[slice] = drs_port_slice == SLICE_BITS'(slice);
      req_slice_hit[slice] = req_sent & (req_sent_tag[ENTRY_BITS +: SLICE_BITS] == SLICE_BITS'(slice));
      rwd_slice_hit[slice] = rwd_sent & (rwd_sent_tag[ENTRY_BITS +: SLICE_BITS] == SLICE_BITS'(slice));
    end
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      ndr_entry_hit[entry] = ndr_port_entry == ENTRY_BITS'(entry);
      drs_entry_hit[entry] = drs_port_entry == ENTRY_BITS'(entry);
      req_entry_hit[entry] = req_sent_tag[ENTRY_BITS-1:0] == ENTRY_BITS'(entry);
      rwd_entry_hit[entry] = rwd_sent_tag[ENTRY_BITS-1:0] == ENTRY_BITS'(entry);
    end
  end

  // judging
  always_comb begin
    ndr_fit_now = 1'b0;
    drs_fit_now = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
        ndr_fit_now = ndr_fit_now | (ndr_slice_hit[slice] & ndr_entry_hit[entry] & ~write_free[slice][entry]);
        drs_fit_now = drs_fit_now | (drs_slice_hit[slice] & drs_entry_hit[entry] & ~read_free[slice][entry]);
      end
    end
    ndr_fit_now = ndr_fit_now & (ndr_port_opcode == OP_CMP) & (ndr_port_tag[LINK_TAG_BITS-1 -: GENERATION_BITS] == generation);
    drs_fit_now = drs_fit_now & (drs_port_opcode == OP_MEM_DATA) & (drs_port_tag[LINK_TAG_BITS-1 -: GENERATION_BITS] == generation);
  end

  assign ndr_fit = ndr_port_fresh ? ndr_fit_now : ndr_port_fit;
  assign drs_fit = drs_port_fresh ? drs_fit_now : drs_port_fit;
  assign ndr_clears = ndr_port_fresh & ndr_port_valid & ndr_fit_now;
  assign drs_clears = drs_port_fresh & drs_port_valid & drs_fit_now;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ndr_port_fresh <= 1'b0;
      drs_port_fresh <= 1'b0;
    end else begin
      ndr_port_fresh <= s2m_ndr_ready;
      drs_port_fresh <= s2m_drs_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    ndr_port_fit <= ndr_fit;
    drs_port_fit <= drs_fit;
  end

  // A tag is sent again only after its slice has taken the response that
  // fitted, so a set never meets a clear of the same bit. Reset frees all.
  logic [SLICES-1:0]          ndr_clear_slice;
  logic [SLICES-1:0]          drs_clear_slice;
  logic [PENDING_ENTRIES-1:0] ndr_clear_entry;
  logic [PENDING_ENTRIES-1:0] drs_clear_entry;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      ndr_clear_slice[slice] = (ndr_clears & ndr_slice_hit[slice]) | ~reset_n;
      drs_clear_slice[slice] = (drs_clears & drs_slice_hit[slice]) | ~reset_n;
    end
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      ndr_clear_entry[entry] = ndr_entry_hit[entry] | ~reset_n;
      drs_clear_entry[entry] = drs_entry_hit[entry] | ~reset_n;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
        read_free[slice][entry] <= (read_free[slice][entry] & ~(req_slice_hit[slice] & req_entry_hit[entry]))
          | (drs_clear_slice[slice] & drs_clear_entry[entry]);
        write_free[slice][entry] <= (write_free[slice][entry] & ~(rwd_slice_hit[slice] & rwd_entry_hit[entry]))
          | (ndr_clear_slice[slice] & ndr_clear_entry[entry]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s2m_ndr_ready) begin
      ndr_slice <= ndr_port_slice;
      ndr_entry <= ndr_port_entry;
      ndr_opcode <= ndr_fit ? ndr_port_opcode : OP_UNFIT;
    end
    if (s2m_drs_ready) begin
      drs_slice <= drs_port_slice;
      drs_entry <= drs_port_entry;
      drs_opcode <= drs_fit ? drs_port_opcode : OP_UNFIT;
      drs_poison <= drs_port_poison;
    end
  end

  // Response credits per slice, and beat slots per lane. A relay puts the
  // beats of slices in one column on one lane register, so lines for the two
  // slices of a lane are kept apart like lines for one slice.
  localparam int LANES = 4;

  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_next;
  logic [LANES-1:0][1:0]              wait_cycles;
  logic [LANES-1:0][1:0]              wait_next;
  logic [SLICES-1:0]                  take;
  logic [1:0]                         bus_lane;

  assign bus_lane = {drs_slice[2], drs_slice[0]};

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      take[slice] = drs_valid & (drs_slice == SLICE_BITS'(slice));
      credit_next[slice] = credit[slice] + CREDIT_BITS'(credit_return[slice]) - CREDIT_BITS'(take[slice]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (drs_valid && bus_lane == 2'(lane)) begin
        wait_next[lane] = wait_cycles[lane] + 2'd1;
      end else if (wait_cycles[lane] != 2'd0) begin
        wait_next[lane] = wait_cycles[lane] - 2'd1;
      end else begin
        wait_next[lane] = 2'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit[slice] <= CREDIT_BITS'(T2S_RSP_LINES);
      end
      wait_cycles <= '0;
    end else begin
      credit <= credit_next;
      wait_cycles <= wait_next;
    end
  end

  // beat token
  logic owner_next;
  logic drs_waiting;
  logic launchable;

  assign drs_waiting = drs_route_valid & ~drs_route_stale;
  assign launchable = drs_waiting & (credit[drs_slice] != '0) & ~wait_cycles[bus_lane][1];

  hmb_beat_owner #(
    .INITIAL_OWNER (1'b0),
    .HOLD_CYCLES   (256)
  ) u_owner (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .waiting      (drs_waiting),
    .launchable   (launchable),
    .peer_request (peer_request),
    .peer_token   (peer_token),
    .owner_next   (owner_next),
    .request      (owner_request),
    .token        (owner_token)
  );

  // decide a cycle ahead which route registers move on the next edge
  logic                  drs_valid_next;
  logic                  drs_stale_next;
  logic [SLICE_BITS-1:0] drs_slice_next;
  logic [1:0]            slot_wait_next;
  logic                  drs_go_next;
  logic                  drs_sends_next;
  logic                  ndr_valid_next;
  logic                  ndr_stale_next;
  logic [SLICE_BITS-1:0] ndr_slice_next;
  logic                  ndr_go_next;

  always_comb begin
    if (s2m_drs_ready) begin
      drs_valid_next = drs_port_valid;
      drs_stale_next = drs_port_tag[LINK_TAG_BITS-1 -: GENERATION_BITS] != generation;
      drs_slice_next = drs_port_tag[ENTRY_BITS +: SLICE_BITS];
    end else begin
      drs_valid_next = drs_route_valid;
      drs_stale_next = drs_route_stale;
      drs_slice_next = drs_slice;
    end
    slot_wait_next = wait_next[{drs_slice_next[2], drs_slice_next[0]}];
    drs_sends_next = drs_valid_next & ~drs_stale_next & (credit_next[drs_slice_next] != '0) & owner_next & ~slot_wait_next[1];
    drs_go_next = (drs_valid_next & drs_stale_next) | drs_sends_next;

    if (s2m_ndr_ready) begin
      ndr_valid_next = ndr_port_valid;
      ndr_stale_next = ndr_port_tag[LINK_TAG_BITS-1 -: GENERATION_BITS] != generation;
      ndr_slice_next = ndr_port_tag[ENTRY_BITS +: SLICE_BITS];
    end else begin
      ndr_valid_next = ndr_route_valid;
      ndr_stale_next = ndr_route_stale;
      ndr_slice_next = ndr_slice;
    end
    ndr_go_next = ndr_valid_next & (ndr_stale_next | ~drs_sends_next | (drs_slice_next != ndr_slice_next));
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ndr_route_valid <= 1'b0;
      ndr_route_go <= 1'b0;
      drs_route_valid <= 1'b0;
      drs_route_go <= 1'b0;
      s2m_ndr_ready <= 1'b0;
      s2m_drs_ready <= 1'b0;
    end else begin
      ndr_route_valid <= ndr_valid_next;
      ndr_route_go <= ndr_go_next;
      drs_route_valid <= drs_valid_next;
      drs_route_go <= drs_go_next;
      s2m_ndr_ready <= ~ndr_valid_next | ndr_go_next;
      s2m_drs_ready <= ~drs_valid_next | drs_go_next;
    end
  end

  always_ff @(posedge core_clk) begin
    ndr_route_stale <= ndr_stale_next;
    drs_route_stale <= drs_stale_next;
    drs_route_delay <= slot_wait_next[0];
  end

  assign ndr_valid = ndr_route_valid & ndr_route_go & ~ndr_route_stale;
  assign drs_valid = drs_route_valid & drs_route_go & ~drs_route_stale;
  assign drs_delay = drs_route_delay;
  assign ndr_dropped = ndr_route_valid & ndr_route_go & ndr_route_stale;
  assign drs_dropped = drs_route_valid & drs_route_go & drs_route_stale;

endmodule
