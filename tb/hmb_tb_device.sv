// Link partner and CXL.mem device model for the bridge testbench
module hmb_tb_device
  import hmb_pkg::*;
  import hmb_ref_model::*;
(
  input  logic          core_clk,
  input  logic          monitor_enable,
  input  logic          link_reset,

  input  logic          m2s_req_valid,
  output logic          m2s_req_ready,
  input  logic [3:0]    m2s_req_opcode,
  input  logic [15:0]   m2s_req_tag,
  input  logic [45:0]   m2s_req_addr,

  input  logic          m2s_rwd_valid,
  output logic          m2s_rwd_ready,
  input  logic [3:0]    m2s_rwd_opcode,
  input  logic [15:0]   m2s_rwd_tag,
  input  logic [45:0]   m2s_rwd_addr,
  input  logic [511:0]  m2s_rwd_data,
  input  logic [63:0]   m2s_rwd_be,

  input  logic          m2s_birsp_valid,
  output logic          m2s_birsp_ready,
  input  logic [3:0]    m2s_birsp_opcode,
  input  logic [11:0]   m2s_birsp_bitag,

  output logic          s2m_ndr_valid,
  input  logic          s2m_ndr_ready,
  output logic [2:0]    s2m_ndr_opcode,
  output logic [15:0]   s2m_ndr_tag,

  output logic          s2m_drs_valid,
  input  logic          s2m_drs_ready,
  output logic [2:0]    s2m_drs_opcode,
  output logic [15:0]   s2m_drs_tag,
  output logic          s2m_drs_poison,
  output logic [511:0]  s2m_drs_data,

  output logic          s2m_bisnp_valid,
  input  logic          s2m_bisnp_ready,
  output logic [3:0]    s2m_bisnp_opcode,
  output logic [11:0]   s2m_bisnp_bitag,
  output logic [45:0]   s2m_bisnp_addr
);

  class link_response;
    bit drs;
    logic [15:0] tag;
    logic [2:0] opcode;
    bit poison;
    logic [511:0] data;
    logic [45:0] addr;
    int due;
    bit stale;
    bit forged;
  endclass

  class snoop_item;
    logic [11:0] bitag;
    logic [45:0] addr;
    logic [3:0] opcode;
    int not_before;
    bit expect_error;
  endclass

  // settings, changed by the tests
  int req_ready_percent = 100;
  int rwd_ready_percent = 100;
  int birsp_ready_percent = 100;
  int response_gap_percent = 0;
  int latency_min = 20;
  int latency_max = 20;
  bit reorder = 0;
  int poison_percent = 0;
  int line_latency [logic [45:0]];
  bit line_hold [logic [45:0]];

  // state
  random_stream rng = new(64'd2);
  link_response drs_pending[$];
  link_response ndr_pending[$];
  link_response drs_forged[$];
  link_response ndr_forged[$];
  link_response drs_current = null;
  link_response ndr_current = null;
  snoop_item snoop_queue[$];
  snoop_item snoop_current = null;
  logic [11:0] next_bitag = 12'd0;

  // figures for the tests
  int stale_answered = 0;
  int writes_in_slice [8] = '{default: 0};
  int most_writes_in_slice [8] = '{default: 0};
  int last_birsp_cycle = -1;
  int last_snoop_cycle = -1;

  function automatic void reseed(longint unsigned seed);
    rng = new(seed);
  endfunction

  function automatic int latency_for(logic [45:0] addr);
    if (line_latency.exists(addr)) begin
      return line_latency[addr];
    end
    return rng.range(latency_min, latency_max);
  endfunction

  function automatic void forge(bit drs, logic [15:0] tag, logic [2:0] opcode,
                                logic [511:0] data, int not_before);
    link_response response;
    response = new();
    response.drs = drs;
    response.tag = tag;
    response.opcode = opcode;
    response.poison = 0;
    response.data = data;
    response.addr = '0;
    response.due = not_before;
    response.stale = 0;
    response.forged = 1;
    if (drs) begin
      drs_forged.push_back(response);
    end else begin
      ndr_forged.push_back(response);
    end
  endfunction

  // answers a tag that it has already answered once
  function automatic void answer_again(bit drs, logic [15:0] tag);
    forge(drs, tag, drs ? OP_MEM_DATA : OP_CMP, drs ? rng.line() : '0, 0);
  endfunction

  function automatic logic [11:0] push_snoop(logic [45:0] addr, logic [3:0] opcode,
                                             int not_before, bit expect_error);
    snoop_item snoop;
    while (model.snoops.exists(next_bitag)) begin
      next_bitag = next_bitag + 12'd1;
    end
    snoop = new();
    snoop.bitag = next_bitag;
    snoop.addr = addr;
    snoop.opcode = opcode;
    snoop.not_before = not_before;
    snoop.expect_error = expect_error;
    snoop_queue.push_back(snoop);
    next_bitag = next_bitag + 12'd1;
    return snoop.bitag;
  endfunction

  function automatic bit snoop_waiting(logic [45:0] addr);
    if (snoop_current != null && snoop_current.addr == addr) begin
      return 1;
    end
    foreach (snoop_queue[index]) begin
      if (snoop_queue[index].addr == addr) begin
        return 1;
      end
    end
    return model.line_has_snoop(addr);
  endfunction

  // Responses that the device owes, the ones from before a core reset too
  function automatic int owed();
    return drs_pending.size() + ndr_pending.size() + drs_forged.size() + ndr_forged.size() +
           (drs_current != null) + (ndr_current != null);
  endfunction

  function automatic bit quiet();
    return owed() == 0 && snoop_queue.size() == 0 && snoop_current == null;
  endfunction

  // Marks every response still owed as belonging to the old generation
  function automatic void core_reset_released();
    foreach (drs_pending[index]) begin
      drs_pending[index].stale = !drs_pending[index].forged;
    end
    foreach (ndr_pending[index]) begin
      ndr_pending[index].stale = !ndr_pending[index].forged;
    end
    if (drs_current != null && !drs_current.forged) begin
      drs_current.stale = 1;
    end
    if (ndr_current != null && !ndr_current.forged) begin
      ndr_current.stale = 1;
    end
    snoop_queue.delete();
    snoop_current = null;
  endfunction

  function automatic link_response pick(ref link_response forged[$],
                                        ref link_response pending[$]);
    link_response chosen;
    int choice;
    int eligible[$];
    if (forged.size() > 0 && forged[0].due <= cycle_now + 1) begin
      chosen = forged.pop_front();
      return chosen;
    end
    if (response_gap_percent > 0 && rng.percent(response_gap_percent)) begin
      return null;
    end
    foreach (pending[index]) begin
      if (pending[index].due <= cycle_now + 1 &&
          !(line_hold.exists(pending[index].addr) && !pending[index].stale)) begin
        eligible.push_back(index);
        if (!reorder) begin
          break;
        end
      end
    end
    if (eligible.size() == 0) begin
      return null;
    end
    choice = reorder ? eligible[rng.below(eligible.size())] : eligible[0];
    chosen = pending[choice];
    pending.delete(choice);
    return chosen;
  endfunction

  function automatic void insert_by_due(ref link_response pending[$], input link_response item);
    int position;
    position = pending.size();
    while (position > 0 && pending[position-1].due > item.due) begin
      position--;
    end
    pending.insert(position, item);
  endfunction

  function automatic void taken(link_response response);
    if (response.forged) begin
      model.unexpected_response(response.tag, response.drs, response.opcode);
    end else if (response.stale) begin
      stale_answered++;
      model.unexpected_response(response.tag, response.drs, response.opcode);
    end else begin
      model.device_response(response.tag, response.drs, response.poison);
    end
    if (!response.drs && !response.forged) begin
      writes_in_slice[slice_of(response.addr)]--;
    end
  endfunction

  initial begin
    m2s_req_ready = 1'b0;
    m2s_rwd_ready = 1'b0;
    m2s_birsp_ready = 1'b0;
    s2m_ndr_valid = 1'b0;
    s2m_ndr_opcode = 3'd0;
    s2m_ndr_tag = 16'd0;
    s2m_drs_valid = 1'b0;
    s2m_drs_opcode = 3'd0;
    s2m_drs_tag = 16'd0;
    s2m_drs_poison = 1'b0;
    s2m_drs_data = '0;
    s2m_bisnp_valid = 1'b0;
    s2m_bisnp_opcode = 4'd0;
    s2m_bisnp_bitag = 12'd0;
    s2m_bisnp_addr = '0;
  end

  always @(posedge core_clk) begin
    // requests from the bridge, ahead of the responses of this edge
    if (monitor_enable && m2s_req_valid && m2s_req_ready) begin
      link_response response;
      model.device_read(m2s_req_tag, m2s_req_addr, m2s_req_opcode);
      response = new();
      response.drs = 1;
      response.tag = m2s_req_tag;
      response.opcode = OP_MEM_DATA;
      response.poison = (poison_percent > 0) && rng.percent(poison_percent);
      response.data = model.device_line(m2s_req_addr);
      response.addr = m2s_req_addr;
      response.due = cycle_now + latency_for(m2s_req_addr);
      response.stale = 0;
      response.forged = 0;
      insert_by_due(drs_pending, response);
    end
    if (monitor_enable && m2s_rwd_valid && m2s_rwd_ready) begin
      link_response response;
      logic [2:0] slice;
      model.device_write(m2s_rwd_tag, m2s_rwd_addr, m2s_rwd_opcode, m2s_rwd_data, m2s_rwd_be);
      model.device_store(m2s_rwd_addr, m2s_rwd_data, m2s_rwd_be);
      response = new();
      response.drs = 0;
      response.tag = m2s_rwd_tag;
      response.opcode = OP_CMP;
      response.poison = 0;
      response.data = '0;
      response.addr = m2s_rwd_addr;
      response.due = cycle_now + latency_for(m2s_rwd_addr);
      response.stale = 0;
      response.forged = 0;
      insert_by_due(ndr_pending, response);
      slice = slice_of(m2s_rwd_addr);
      writes_in_slice[slice]++;
      if (writes_in_slice[slice] > most_writes_in_slice[slice]) begin
        most_writes_in_slice[slice] = writes_in_slice[slice];
      end
    end

    // responses taken by the bridge
    if (monitor_enable && s2m_ndr_valid && s2m_ndr_ready) begin
      taken(ndr_current);
      ndr_current = null;
    end
    if (monitor_enable && s2m_drs_valid && s2m_drs_ready) begin
      taken(drs_current);
      drs_current = null;
    end

    // snoops
    if (monitor_enable && m2s_birsp_valid && m2s_birsp_ready) begin
      model.snoop_response(m2s_birsp_bitag, m2s_birsp_opcode);
      last_birsp_cycle = cycle_now;
    end
    if (monitor_enable && s2m_bisnp_valid && s2m_bisnp_ready) begin
      model.snoop_accept(snoop_current.bitag, snoop_current.addr, snoop_current.expect_error);
      snoop_current = null;
      last_snoop_cycle = cycle_now;
    end

    // what the next cycle presents
    if (!link_reset) begin
      if (ndr_current == null) begin
        ndr_current = pick(ndr_forged, ndr_pending);
      end
      if (drs_current == null) begin
        drs_current = pick(drs_forged, drs_pending);
      end
      if (snoop_current == null) begin
        foreach (snoop_queue[index]) begin
          if (snoop_queue[index].not_before <= cycle_now + 1) begin
            snoop_current = snoop_queue[index];
            snoop_queue.delete(index);
            break;
          end
        end
      end
    end

    s2m_ndr_valid <= !link_reset && ndr_current != null;
    if (ndr_current != null) begin
      s2m_ndr_opcode <= ndr_current.opcode;
      s2m_ndr_tag <= ndr_current.tag;
    end
    s2m_drs_valid <= !link_reset && drs_current != null;
    if (drs_current != null) begin
      s2m_drs_opcode <= drs_current.opcode;
      s2m_drs_tag <= drs_current.tag;
      s2m_drs_poison <= drs_current.poison;
      s2m_drs_data <= drs_current.data;
    end
    s2m_bisnp_valid <= !link_reset && snoop_current != null;
    if (snoop_current != null) begin
      s2m_bisnp_opcode <= snoop_current.opcode;
      s2m_bisnp_bitag <= snoop_current.bitag;
      s2m_bisnp_addr <= snoop_current.addr;
    end

    m2s_req_ready <= monitor_enable && rng.percent(req_ready_percent);
    m2s_rwd_ready <= monitor_enable && rng.percent(rwd_ready_percent);
    m2s_birsp_ready <= monitor_enable && rng.percent(birsp_ready_percent);
  end

endmodule
