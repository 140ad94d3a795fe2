// Reference model of the bridge at its ports, and common testbench functions
package hmb_ref_model;

  import hmb_pkg::*;

  // run status

  int cycle_now = 0;
  int error_count = 0;

  // Answer windows of the ring stops, counted by the answer monitor in the
  // builds that bind it
  int answer_windows = 0;
  int answer_windows_reset = 0;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR cycle %0d: %s", cycle_now, text);
    end
  endfunction

  // random numbers, independent of the simulator's generator

  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [511:0] line();
      logic [511:0] value;
      for (int word = 0; word < 8; word++) begin
        value[word*64 +: 64] = next();
      end
      return value;
    endfunction
  endclass

  // address hash and line functions

  function automatic logic [2:0] slice_of(logic [45:0] addr);
    logic [2:0] folded;
    folded = 3'd0;
    for (int bit_index = 0; bit_index < 45; bit_index += 3) begin
      folded = folded ^ addr[bit_index +: 3];
    end
    folded = folded ^ {2'b00, addr[45]};
    return folded;
  endfunction

  function automatic logic [45:0] line_in_slice(logic [45:0] addr, int slice);
    logic [45:0] base;
    base = {addr[45:3], 3'd0};
    return {addr[45:3], slice_of(base) ^ 3'(slice)};
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] be);
    logic [511:0] mask;
    for (int lane = 0; lane < 64; lane++) begin
      mask[lane*8 +: 8] = {8{be[lane]}};
    end
    return mask;
  endfunction

  function automatic logic [511:0] merge_bytes(logic [511:0] old_value, logic [511:0] data,
                                               logic [63:0] be);
    logic [511:0] mask;
    mask = byte_mask(be);
    return (old_value & ~mask) | (data & mask);
  endfunction

  // Contents of a line that the device has never been written, a fixed
  // function of the address so that the device needs no table for it.
  function automatic logic [511:0] initial_line(logic [45:0] addr);
    logic [63:0] mix;
    logic [511:0] value;
    mix = {18'd0, addr} ^ 64'hA5A5_0F0F_3C3C_9696;
    for (int word = 0; word < 8; word++) begin
      mix = mix * 64'h2545_F491_4F6C_DD1D + 64'h1405_7B7E_F767_814F;
      value[word*64 +: 64] = mix ^ (mix >> 29);
    end
    return value;
  endfunction

  function automatic string first_difference(logic [511:0] seen, logic [511:0] expected);
    for (int lane = 0; lane < 64; lane++) begin
      if (seen[lane*8 +: 8] != expected[lane*8 +: 8]) begin
        return $sformatf("byte %0d is %02h, expected %02h", lane, seen[lane*8 +: 8],
                         expected[lane*8 +: 8]);
      end
    end
    return "no byte differs";
  endfunction

  // tag fields

  function automatic logic [6:0] tag_generation(logic [15:0] tag);
    return tag[15:9];
  endfunction

  function automatic logic [2:0] tag_slice(logic [15:0] tag);
    return tag[8:6];
  endfunction

  function automatic logic [5:0] tag_entry(logic [15:0] tag);
    return tag[5:0];
  endfunction

  function automatic logic [15:0] make_tag(logic [6:0] generation, int slice, int entry);
    return {generation, 3'(slice), 6'(entry)};
  endfunction

  // records

  class request_record;
    int seq = 0;
    bit write = 0;
    logic [11:0] id;
    logic [45:0] addr;
    logic [511:0] data;
    logic [63:0] be;
    logic [511:0] expected;
    int accept_cycle = -1;
    int complete_cycle = -1;
    int sent_cycle = -1;
    int retire_cycle = -1;
    logic [15:0] tag;
    bit poison = 0;
    bit maybe_merged = 0;
  endclass

  class device_operation;
    bit write = 0;
    logic [15:0] tag;
    logic [45:0] addr;
    int sent_cycle = 0;
    int members[$];
  endclass

  class line_state;
    logic [45:0] addr;
    logic [511:0] value;
    int waiting[$];
    int history[$];
    int unanswered_reads[$];
    device_operation active;
  endclass

  class snoop_record;
    logic [11:0] bitag;
    logic [45:0] addr;
    int accept_cycle = 0;
    bit expect_error = 0;
  endclass

  class ring_word;
    bit write = 0;
    logic [3:0] node;
    logic [7:0] addr;
    logic [31:0] data;
    logic [1:0] status;
    logic [1:0] expected_status;
    logic [3:0] expected_node;
    logic [31:0] expected_data;
    logic [31:0] data_mask;
    bit in_reset_allowed = 0;
    logic [31:0] reset_data;
  endclass

  // the model

  class reference_model;
    logic [6:0] generation;
    line_state lines [logic [45:0]];
    request_record requests [int];
    request_record by_id [logic [11:0]];
    device_operation by_tag [logic [15:0]];
    snoop_record snoops [logic [11:0]];
    logic [511:0] device_memory [logic [45:0]];

    // BIRsp bounds in cycles, 0 leaves the bound unchecked
    int snoop_immediate_slack = 0;
    int snoop_release_slack = 0;

    // register contents that follow from the drop and BISnp rules
    int top_drops = 0;
    bit top_drop_seen = 0;
    int slice_drops [8];
    bit slice_drop_seen [8];
    int slice_snoop_errors [8];
    bit slice_snoop_error_seen [8];
    int slice_occupancy [8];

    // requests accepted and not yet retired, writes that may have merged aside
    int open_requests = 0;

    // statistics
    int accepted = 0;
    int responded = 0;
    int reads_sent = 0;
    int writes_sent = 0;
    int merged_writes = 0;
    int snoops_answered = 0;
    int snoops_held = 0;
    int worst_snoop_miss = 0;
    int worst_snoop_release = 0;

    function new();
      generation = 7'd0;
      open_requests = 0;
      snoop_immediate_slack = 0;
      snoop_release_slack = 0;
      clear_registers();
      for (int slice = 0; slice < 8; slice++) begin
        slice_occupancy[slice] = -1;
      end
    endfunction

    function void clear_registers();
      top_drops = 0;
      top_drop_seen = 0;
      for (int slice = 0; slice < 8; slice++) begin
        slice_drops[slice] = 0;
        slice_drop_seen[slice] = 0;
        slice_snoop_errors[slice] = 0;
        slice_snoop_error_seen[slice] = 0;
      end
    endfunction

    // device memory

    function logic [511:0] device_line(logic [45:0] addr);
      if (device_memory.exists(addr)) begin
        return device_memory[addr];
      end
      return initial_line(addr);
    endfunction

    function void device_store(logic [45:0] addr, logic [511:0] data, logic [63:0] be);
      device_memory[addr] = merge_bytes(device_line(addr), data, be);
    endfunction

    function line_state get_line(logic [45:0] addr);
      line_state line;
      if (lines.exists(addr)) begin
        return lines[addr];
      end
      line = new();
      line.addr = addr;
      line.value = device_line(addr);
      lines[addr] = line;
      return line;
    endfunction

    // fabric port

    function void fabric_accept(int seq, bit write, logic [11:0] id, logic [45:0] addr,
                                logic [511:0] data, logic [63:0] be);
      request_record request;
      line_state line;
      if (by_id.exists(id)) begin
        bench_error($sformatf("testbench reused fabric id %03h while it is outstanding", id));
      end
      request = new();
      request.seq = seq;
      request.write = write;
      request.id = id;
      request.addr = addr;
      request.data = data;
      request.be = be;
      request.accept_cycle = cycle_now;
      line = get_line(addr);
      if (write) begin
        line.value = merge_bytes(line.value, data, be);
      end else begin
        request.expected = line.value;
        line.unanswered_reads.push_back(seq);
      end
      line.waiting.push_back(seq);
      line.history.push_back(seq);
      requests[seq] = request;
      by_id[id] = request;
      accepted++;
      open_requests++;
    endfunction

    function void fabric_response(logic [11:0] id, bit write, bit error, logic [511:0] data);
      request_record request;
      line_state line;
      if (!by_id.exists(id)) begin
        bench_error($sformatf("fab_rsp for id %03h, which has no outstanding request", id));
        return;
      end
      request = by_id[id];
      by_id.delete(id);
      responded++;
      request.complete_cycle = cycle_now;
      line = get_line(request.addr);
      if (write != request.write) begin
        bench_error($sformatf("fab_rsp id %03h has write=%0b for a %s", id, write,
                              request.write ? "write" : "read"));
        return;
      end
      if (write) begin
        if (error || data != '0) begin
          bench_error($sformatf("write completion id %03h carries error=%0b or nonzero data",
                                id, error));
        end
        return;
      end
      if (request.retire_cycle < 0 || request.retire_cycle >= cycle_now) begin
        bench_error($sformatf("read id %03h line %h answered before its DRS reached the bridge",
                              id, request.addr));
      end
      if (data != request.expected) begin
        bench_error($sformatf("read id %03h line %h returns wrong data: %s", id, request.addr,
                              first_difference(data, request.expected)));
      end
      if (error != request.poison) begin
        bench_error($sformatf("read id %03h has error=%0b, the device sent poison=%0b", id,
                              error, request.poison));
      end
      if (line.unanswered_reads.size() == 0 || line.unanswered_reads[0] != request.seq) begin
        bench_error($sformatf("reads of line %h answered out of arrival order (id %03h)",
                              request.addr, id));
      end
      foreach (line.unanswered_reads[index]) begin
        if (line.unanswered_reads[index] == request.seq) begin
          line.unanswered_reads.delete(index);
          break;
        end
      end
    endfunction

    // device side

    function void check_tag(logic [15:0] tag, logic [45:0] addr, string channel);
      if (tag_generation(tag) != generation) begin
        bench_error($sformatf("%s tag %04h has generation %0d, expected %0d", channel, tag,
                              tag_generation(tag), generation));
      end
      if (tag_slice(tag) != slice_of(addr)) begin
        bench_error($sformatf("%s tag %04h names slice %0d for line %h of slice %0d", channel,
                              tag, tag_slice(tag), addr, slice_of(addr)));
      end
      if (int'(tag_entry(tag)) >= PENDING_ENTRIES) begin
        bench_error($sformatf("%s tag %04h names entry %0d", channel, tag, tag_entry(tag)));
      end
      if (by_tag.exists(tag)) begin
        bench_error($sformatf("%s tag %04h is already outstanding at the device", channel, tag));
      end
    endfunction

    // Writes that a match has not decided, because they add no byte that
    // differs, were merged if no later RwD carries them.
    function void settle_maybe_merged(line_state line);
      while (line.waiting.size() > 0 && requests[line.waiting[0]].maybe_merged) begin
        void'(line.waiting.pop_front());
      end
    endfunction

    function device_operation new_operation(bit write, logic [15:0] tag, logic [45:0] addr);
      device_operation operation;
      operation = new();
      operation.write = write;
      operation.tag = tag;
      operation.addr = addr;
      operation.sent_cycle = cycle_now;
      by_tag[tag] = operation;
      return operation;
    endfunction

    function void device_read(logic [15:0] tag, logic [45:0] addr, logic [3:0] opcode);
      line_state line;
      request_record head;
      device_operation operation;
      check_tag(tag, addr, "MemRd");
      operation = new_operation(0, tag, addr);
      if (opcode != OP_MEM_RD) begin
        bench_error($sformatf("M2S Req opcode %04b is not MemRd", opcode));
      end
      line = get_line(addr);
      if (line.active != null) begin
        bench_error($sformatf("MemRd of line %h while tag %04h of that line is at the device",
                              addr, line.active.tag));
        return;
      end
      settle_maybe_merged(line);
      if (line.waiting.size() == 0) begin
        bench_error($sformatf("MemRd of line %h, which has no waiting request", addr));
        return;
      end
      head = requests[line.waiting[0]];
      if (head.write) begin
        bench_error($sformatf("MemRd of line %h overtakes the write id %03h accepted before it",
                              addr, head.id));
        return;
      end
      operation.members.push_back(head.seq);
      head.sent_cycle = cycle_now;
      head.tag = tag;
      line.active = operation;
      reads_sent++;
    endfunction

    function void device_write(logic [15:0] tag, logic [45:0] addr, logic [3:0] opcode,
                               logic [511:0] data, logic [63:0] be);
      line_state line;
      device_operation operation;
      logic [63:0] union_be;
      logic [511:0] union_data;
      logic [511:0] mask;
      int count;
      int matched;
      check_tag(tag, addr, "RwD");
      operation = new_operation(1, tag, addr);
      if (be == '1 && opcode != OP_MEM_WR) begin
        bench_error($sformatf("RwD of line %h has all 64 bytes but opcode %04b", addr, opcode));
      end
      if (be != '1 && opcode != OP_MEM_WR_PTL) begin
        bench_error($sformatf("RwD of line %h has a partial mask but opcode %04b", addr, opcode));
      end
      line = get_line(addr);
      if (line.active != null) begin
        bench_error($sformatf("RwD of line %h while tag %04h of that line is at the device",
                              addr, line.active.tag));
        return;
      end
      mask = byte_mask(be);

      // smallest run of waiting writes whose union is what the RwD carries
      for (int attempt = 0; attempt < 2; attempt++) begin
        union_be = '0;
        union_data = '0;
        matched = 0;
        count = 0;
        while (count < line.waiting.size() && requests[line.waiting[count]].write) begin
          union_be = union_be | requests[line.waiting[count]].be;
          union_data = merge_bytes(union_data, requests[line.waiting[count]].data,
                                   requests[line.waiting[count]].be);
          count++;
          if (union_be == be && (union_data & mask) == (data & mask)) begin
            matched = count;
            break;
          end
        end
        if (matched > 0 || attempt == 1) begin
          break;
        end
        if (line.waiting.size() > 0 && requests[line.waiting[0]].maybe_merged) begin
          settle_maybe_merged(line);
        end else begin
          break;
        end
      end
      if (matched == 0) begin
        if (line.waiting.size() == 0 || !requests[line.waiting[0]].write) begin
          bench_error($sformatf("RwD of line %h, whose next waiting request is not a write",
                                addr));
        end else begin
          bench_error($sformatf("RwD of line %h (mask %h) is no union of the waiting writes",
                                addr, be));
        end
        return;
      end

      for (int index = 0; index < matched; index++) begin
        request_record member;
        member = requests[line.waiting[index]];
        member.sent_cycle = cycle_now;
        member.tag = tag;
        if (member.maybe_merged) begin
          member.maybe_merged = 0;
          open_requests++;
        end
        operation.members.push_back(member.seq);
      end
      merged_writes += matched - 1;

      // later writes that add nothing visible may have been merged too
      for (int index = matched; index < line.waiting.size(); index++) begin
        request_record follower;
        follower = requests[line.waiting[index]];
        if (!follower.write) begin
          break;
        end
        if ((follower.be & ~union_be) != '0) begin
          break;
        end
        if ((follower.data & byte_mask(follower.be)) != (union_data & byte_mask(follower.be))) begin
          break;
        end
        follower.maybe_merged = 1;
        open_requests--;
      end
      line.active = operation;
      writes_sent++;
    endfunction

    function void device_response(logic [15:0] tag, bit drs, bit poison);
      device_operation operation;
      line_state line;
      if (!by_tag.exists(tag)) begin
        bench_error($sformatf("testbench answered tag %04h, which it does not hold", tag));
        return;
      end
      operation = by_tag[tag];
      by_tag.delete(tag);
      if (operation.write == drs) begin
        bench_error($sformatf("testbench answered tag %04h on the wrong channel", tag));
      end
      line = get_line(operation.addr);
      foreach (operation.members[index]) begin
        request_record member;
        member = requests[operation.members[index]];
        member.retire_cycle = cycle_now;
        member.poison = poison;
        open_requests--;
        if (line.waiting.size() > 0 && line.waiting[0] == member.seq) begin
          void'(line.waiting.pop_front());
        end else begin
          bench_error($sformatf("model lost the order of line %h", operation.addr));
        end
      end
      foreach (line.waiting[index]) begin
        if (!requests[line.waiting[index]].maybe_merged) begin
          break;
        end
        requests[line.waiting[index]].retire_cycle = cycle_now;
      end
      if (line.active == operation) begin
        line.active = null;
      end
    endfunction

    // Drop rules: another generation is dropped at the top, every other
    // misfit at the slice that the tag names.
    function void unexpected_response(logic [15:0] tag, bit drs, logic [2:0] opcode);
      if (tag_generation(tag) != generation) begin
        top_drops++;
        top_drop_seen = 1;
        return;
      end
      if (int'(tag_entry(tag)) < PENDING_ENTRIES && by_tag.exists(tag) &&
          by_tag[tag].write != drs && opcode == 3'b000) begin
        bench_error($sformatf("testbench forged a response that fits tag %04h", tag));
        return;
      end
      slice_drops[tag_slice(tag)]++;
      slice_drop_seen[tag_slice(tag)] = 1;
    endfunction

    // BISnp

    function void snoop_accept(logic [11:0] bitag, logic [45:0] addr, bit expect_error);
      snoop_record snoop;
      if (snoops.exists(bitag)) begin
        bench_error($sformatf("testbench reused BITag %03h while it is outstanding", bitag));
      end
      snoop = new();
      snoop.bitag = bitag;
      snoop.addr = addr;
      snoop.accept_cycle = cycle_now;
      snoop.expect_error = expect_error;
      snoops[bitag] = snoop;
      if (expect_error) begin
        slice_snoop_errors[slice_of(addr)]++;
        slice_snoop_error_seen[slice_of(addr)] = 1;
      end
    endfunction

    function bit line_has_snoop(logic [45:0] addr);
      foreach (snoops[bitag]) begin
        if (snoops[bitag].addr == addr) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A request must retire before the BIRsp if the fabric saw its write
    // completed, or the device took it, before the snoop was accepted.
    // The upper bound counts every request accepted up to the snoop that
    // could still hold it, so it is loose by design.
    function void snoop_response(logic [11:0] bitag, logic [3:0] opcode);
      snoop_record snoop;
      line_state line;
      int deadline;
      bit open_ended;
      int holders;
      int last_holder_retire;
      if (!snoops.exists(bitag)) begin
        bench_error($sformatf("BIRsp with BITag %03h, which has no outstanding BISnp", bitag));
        return;
      end
      snoop = snoops[bitag];
      snoops.delete(bitag);
      snoops_answered++;
      if (opcode != OP_BIRSP_I) begin
        bench_error($sformatf("BIRsp %03h has opcode %04b, not BIRspI", bitag, opcode));
      end
      line = get_line(snoop.addr);
      deadline = snoop.accept_cycle + snoop_immediate_slack;
      open_ended = 0;
      holders = 0;
      last_holder_retire = -1;
      if (!snoop.expect_error) begin
        foreach (line.history[index]) begin
          request_record request;
          bit holds;
          request = requests[line.history[index]];
          holds = (request.write && request.complete_cycle >= 0 &&
                   request.complete_cycle < snoop.accept_cycle) ||
                  (request.sent_cycle >= 0 && request.sent_cycle < snoop.accept_cycle);
          if (holds && request.retire_cycle >= snoop.accept_cycle) begin
            holders++;
            if (request.retire_cycle > last_holder_retire) begin
              last_holder_retire = request.retire_cycle;
            end
          end
          if (holds && (request.retire_cycle < 0 || request.retire_cycle >= cycle_now)) begin
            bench_error($sformatf("BIRsp %03h of line %h sent before the %s id %03h retired",
                                  bitag, snoop.addr, request.write ? "write" : "read",
                                  request.id));
          end
          if (request.accept_cycle <= snoop.accept_cycle &&
              (request.write || (request.sent_cycle >= 0 &&
                                 request.sent_cycle <= snoop.accept_cycle + 8))) begin
            if (request.retire_cycle < 0) begin
              open_ended = 1;
            end else if (request.retire_cycle + snoop_release_slack > deadline) begin
              deadline = request.retire_cycle + snoop_release_slack;
            end
          end
        end
      end
      if (holders > 0) begin
        snoops_held++;
        if (cycle_now - last_holder_retire > worst_snoop_release) begin
          worst_snoop_release = cycle_now - last_holder_retire;
        end
      end else if (cycle_now - snoop.accept_cycle > worst_snoop_miss) begin
        worst_snoop_miss = cycle_now - snoop.accept_cycle;
      end
      if (snoop_immediate_slack > 0 && !open_ended && cycle_now > deadline) begin
        bench_error($sformatf("BIRsp %03h of line %h is %0d cycles late", bitag, snoop.addr,
                              cycle_now - deadline));
      end
    endfunction

    // resets

    function void core_reset_release(bit ring_running);
      if (ring_running) begin
        generation = generation + 7'd1;
      end
      lines.delete();
      requests.delete();
      by_id.delete();
      by_tag.delete();
      snoops.delete();
      open_requests = 0;
      clear_registers();
    endfunction

    function void both_resets();
      generation = 7'd0;
    endfunction

    // status

    function bit idle();
      return by_id.size() == 0 && by_tag.size() == 0 && snoops.size() == 0 &&
             open_requests == 0;
    endfunction

    function int outstanding_requests();
      return by_id.size();
    endfunction

    function void drain_check();
      int shown;
      shown = 0;
      foreach (by_id[id]) begin
        if (shown < 5) begin
          bench_error($sformatf("%s id %03h line %h never answered on fab_rsp",
                                by_id[id].write ? "write" : "read", id, by_id[id].addr));
        end
        shown++;
      end
      foreach (by_tag[tag]) begin
        if (shown < 10) begin
          bench_error($sformatf("tag %04h still at the device after the drain", tag));
        end
        shown++;
      end
      foreach (snoops[bitag]) begin
        if (shown < 15) begin
          bench_error($sformatf("BISnp %03h of line %h never answered", bitag,
                                snoops[bitag].addr));
        end
        shown++;
      end
      foreach (lines[addr]) begin
        settle_maybe_merged(lines[addr]);
        if (lines[addr].waiting.size() != 0 && shown < 20) begin
          bench_error($sformatf("line %h has %0d requests never sent to the device", addr,
                                lines[addr].waiting.size()));
          shown++;
        end
        if (device_line(addr) != lines[addr].value && shown < 20) begin
          bench_error($sformatf("device line %h differs from the fabric's writes: %s", addr,
                                first_difference(device_line(addr), lines[addr].value)));
          shown++;
        end
      end
    endfunction

    // registers

    function bit register_value(int node, int addr, output logic [31:0] value,
                                output logic [31:0] mask);
      mask = '1;
      value = '0;
      if (node == 0) begin
        case (addr)
          0: value = {31'd0, top_drop_seen};
          1: value = (top_drops > 65535) ? 32'd65535 : 32'(top_drops);
          2: value = {25'd0, generation};
          default: return 0;
        endcase
        return 1;
      end
      case (addr)
        0: value = {30'd0, slice_snoop_error_seen[node-1], slice_drop_seen[node-1]};
        1: value = (slice_drops[node-1] > 65535) ? 32'd65535 : 32'(slice_drops[node-1]);
        2: begin
          value = (slice_snoop_errors[node-1] > 65535) ? 32'd65535 :
                  32'(slice_snoop_errors[node-1]);
        end
        3: begin
          if (slice_occupancy[node-1] < 0) begin
            mask = '0;
          end else begin
            value = 32'(slice_occupancy[node-1]);
          end
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    // returns 1 when the register accepts writes
    function bit register_write(int node, int addr, logic [31:0] data);
      if (node == 0) begin
        case (addr)
          0: begin
            if (data[0]) begin
              top_drop_seen = 0;
            end
            return 1;
          end
          1: begin
            top_drops = 0;
            return 1;
          end
          default: return 0;
        endcase
      end
      case (addr)
        0: begin
          if (data[0]) begin
            slice_drop_seen[node-1] = 0;
          end
          if (data[1]) begin
            slice_snoop_error_seen[node-1] = 0;
          end
          return 1;
        end
        1: begin
          slice_drops[node-1] = 0;
          return 1;
        end
        2: begin
          slice_snoop_errors[node-1] = 0;
          return 1;
        end
        default: return 0;
      endcase
    endfunction
  endclass

  reference_model model;

endpackage
