// Self-checking top-level testbench of hmb_top
module hmb_tb;

  import hmb_pkg::*;
  import hmb_ref_model::*;

  // clocks and resets

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period_ns = 1.0;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 1.37;

  logic core_monitor = 1'b0;
  logic ring_monitor = 1'b0;
  logic core_checks;
  logic ring_checks;

  string test_name = "";
  int seed = 1;
  int watchdog_cycles = 15000;
  bit finishing = 0;
  random_stream rng = new(64'd4);
  int next_fresh_line = 0;

  // bridge ports

  logic [7:0] scan_out;

  logic fab_req_valid;
  logic fab_req_ready;
  logic fab_req_write;
  logic [11:0] fab_req_id;
  logic [45:0] fab_req_addr;
  logic [511:0] fab_req_data;
  logic [63:0] fab_req_be;

  logic fab_rsp_valid;
  logic fab_rsp_ready;
  logic [11:0] fab_rsp_id;
  logic fab_rsp_write;
  logic fab_rsp_error;
  logic [511:0] fab_rsp_data;

  logic m2s_req_valid;
  logic m2s_req_ready;
  logic [3:0] m2s_req_opcode;
  logic [15:0] m2s_req_tag;
  logic [45:0] m2s_req_addr;

  logic m2s_rwd_valid;
  logic m2s_rwd_ready;
  logic [3:0] m2s_rwd_opcode;
  logic [15:0] m2s_rwd_tag;
  logic [45:0] m2s_rwd_addr;
  logic [511:0] m2s_rwd_data;
  logic [63:0] m2s_rwd_be;

  logic m2s_birsp_valid;
  logic m2s_birsp_ready;
  logic [3:0] m2s_birsp_opcode;
  logic [11:0] m2s_birsp_bitag;

  logic s2m_ndr_valid;
  logic s2m_ndr_ready;
  logic [2:0] s2m_ndr_opcode;
  logic [15:0] s2m_ndr_tag;

  logic s2m_drs_valid;
  logic s2m_drs_ready;
  logic [2:0] s2m_drs_opcode;
  logic [15:0] s2m_drs_tag;
  logic s2m_drs_poison;
  logic [511:0] s2m_drs_data;

  logic s2m_bisnp_valid;
  logic s2m_bisnp_ready;
  logic [3:0] s2m_bisnp_opcode;
  logic [11:0] s2m_bisnp_bitag;
  logic [45:0] s2m_bisnp_addr;

  logic ring_in_valid;
  logic ring_in_ready;
  logic ring_in_write;
  logic [3:0] ring_in_node;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic [1:0] ring_in_status;

  logic ring_out_valid;
  logic ring_out_ready;
  logic ring_out_write;
  logic [3:0] ring_out_node;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [1:0] ring_out_status;

  hmb_top dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .fab_req_valid    (fab_req_valid),
    .fab_req_ready    (fab_req_ready),
    .fab_req_write    (fab_req_write),
    .fab_req_id       (fab_req_id),
    .fab_req_addr     (fab_req_addr),
    .fab_req_data     (fab_req_data),
    .fab_req_be       (fab_req_be),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_ready    (fab_rsp_ready),
    .fab_rsp_id       (fab_rsp_id),
    .fab_rsp_write    (fab_rsp_write),
    .fab_rsp_error    (fab_rsp_error),
    .fab_rsp_data     (fab_rsp_data),
    .m2s_req_valid    (m2s_req_valid),
    .m2s_req_ready    (m2s_req_ready),
    .m2s_req_opcode   (m2s_req_opcode),
    .m2s_req_tag      (m2s_req_tag),
    .m2s_req_addr     (m2s_req_addr),
    .m2s_rwd_valid    (m2s_rwd_valid),
    .m2s_rwd_ready    (m2s_rwd_ready),
    .m2s_rwd_opcode   (m2s_rwd_opcode),
    .m2s_rwd_tag      (m2s_rwd_tag),
    .m2s_rwd_addr     (m2s_rwd_addr),
    .m2s_rwd_data     (m2s_rwd_data),
    .m2s_rwd_be       (m2s_rwd_be),
    .m2s_birsp_valid  (m2s_birsp_valid),
    .m2s_birsp_ready  (m2s_birsp_ready),
    .m2s_birsp_opcode (m2s_birsp_opcode),
    .m2s_birsp_bitag  (m2s_birsp_bitag),
    .s2m_ndr_valid    (s2m_ndr_valid),
    .s2m_ndr_ready    (s2m_ndr_ready),
    .s2m_ndr_opcode   (s2m_ndr_opcode),
    .s2m_ndr_tag      (s2m_ndr_tag),
    .s2m_drs_valid    (s2m_drs_valid),
    .s2m_drs_ready    (s2m_drs_ready),
    .s2m_drs_opcode   (s2m_drs_opcode),
    .s2m_drs_tag      (s2m_drs_tag),
    .s2m_drs_poison   (s2m_drs_poison),
    .s2m_drs_data     (s2m_drs_data),
    .s2m_bisnp_valid  (s2m_bisnp_valid),
    .s2m_bisnp_ready  (s2m_bisnp_ready),
    .s2m_bisnp_opcode (s2m_bisnp_opcode),
    .s2m_bisnp_bitag  (s2m_bisnp_bitag),
    .s2m_bisnp_addr   (s2m_bisnp_addr),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_write    (ring_in_write),
    .ring_in_node     (ring_in_node),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_in_status   (ring_in_status),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_write   (ring_out_write),
    .ring_out_node    (ring_out_node),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .ring_out_status  (ring_out_status)
  );

  // partners

  hmb_tb_fabric u_fabric (
    .core_clk       (core_clk),
    .monitor_enable (core_monitor),
    .fabric_reset   (!core_rst_n),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_write  (fab_req_write),
    .fab_req_id     (fab_req_id),
    .fab_req_addr   (fab_req_addr),
    .fab_req_data   (fab_req_data),
    .fab_req_be     (fab_req_be),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_id     (fab_rsp_id),
    .fab_rsp_write  (fab_rsp_write),
    .fab_rsp_error  (fab_rsp_error),
    .fab_rsp_data   (fab_rsp_data)
  );

  hmb_tb_device u_device (
    .core_clk         (core_clk),
    .monitor_enable   (core_monitor),
    .link_reset       (!core_rst_n),
    .m2s_req_valid    (m2s_req_valid),
    .m2s_req_ready    (m2s_req_ready),
    .m2s_req_opcode   (m2s_req_opcode),
    .m2s_req_tag      (m2s_req_tag),
    .m2s_req_addr     (m2s_req_addr),
    .m2s_rwd_valid    (m2s_rwd_valid),
    .m2s_rwd_ready    (m2s_rwd_ready),
    .m2s_rwd_opcode   (m2s_rwd_opcode),
    .m2s_rwd_tag      (m2s_rwd_tag),
    .m2s_rwd_addr     (m2s_rwd_addr),
    .m2s_rwd_data     (m2s_rwd_data),
    .m2s_rwd_be       (m2s_rwd_be),
    .m2s_birsp_valid  (m2s_birsp_valid),
    .m2s_birsp_ready  (m2s_birsp_ready),
    .m2s_birsp_opcode (m2s_birsp_opcode),
    .m2s_birsp_bitag  (m2s_birsp_bitag),
    .s2m_ndr_valid    (s2m_ndr_valid),
    .s2m_ndr_ready    (s2m_ndr_ready),
    .s2m_ndr_opcode   (s2m_ndr_opcode),
    .s2m_ndr_tag      (s2m_ndr_tag),
    .s2m_drs_valid    (s2m_drs_valid),
    .s2m_drs_ready    (s2m_drs_ready),
    .s2m_drs_opcode   (s2m_drs_opcode),
    .s2m_drs_tag      (s2m_drs_tag),
    .s2m_drs_poison   (s2m_drs_poison),
    .s2m_drs_data     (s2m_drs_data),
    .s2m_bisnp_valid  (s2m_bisnp_valid),
    .s2m_bisnp_ready  (s2m_bisnp_ready),
    .s2m_bisnp_opcode (s2m_bisnp_opcode),
    .s2m_bisnp_bitag  (s2m_bisnp_bitag),
    .s2m_bisnp_addr   (s2m_bisnp_addr)
  );

  hmb_tb_ring_host u_ring (
    .ring_clk        (ring_clk),
    .monitor_enable  (ring_monitor),
    .ring_reset      (!ring_rst_n),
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
    .ring_out_status (ring_out_status)
  );

  // handshake rules on every output channel

  assign core_checks = core_monitor && core_rst_n;
  assign ring_checks = ring_monitor && ring_rst_n;

  hmb_tb_handshake #(.WIDTH(526), .NAME("fab_rsp")) u_fab_rsp_rule (
    .clk     (core_clk),
    .enable  (core_checks),
    .valid   (fab_rsp_valid),
    .ready   (fab_rsp_ready),
    .payload ({fab_rsp_id, fab_rsp_write, fab_rsp_error, fab_rsp_data})
  );

  hmb_tb_handshake #(.WIDTH(66), .NAME("m2s_req")) u_m2s_req_rule (
    .clk     (core_clk),
    .enable  (core_checks),
    .valid   (m2s_req_valid),
    .ready   (m2s_req_ready),
    .payload ({m2s_req_opcode, m2s_req_tag, m2s_req_addr})
  );

  hmb_tb_handshake #(.WIDTH(642), .NAME("m2s_rwd")) u_m2s_rwd_rule (
    .clk     (core_clk),
    .enable  (core_checks),
    .valid   (m2s_rwd_valid),
    .ready   (m2s_rwd_ready),
    .payload ({m2s_rwd_opcode, m2s_rwd_tag, m2s_rwd_addr, m2s_rwd_data, m2s_rwd_be})
  );

  hmb_tb_handshake #(.WIDTH(16), .NAME("m2s_birsp")) u_m2s_birsp_rule (
    .clk     (core_clk),
    .enable  (core_checks),
    .valid   (m2s_birsp_valid),
    .ready   (m2s_birsp_ready),
    .payload ({m2s_birsp_opcode, m2s_birsp_bitag})
  );

  hmb_tb_handshake #(.WIDTH(47), .NAME("ring_out")) u_ring_out_rule (
    .clk     (ring_clk),
    .enable  (ring_checks),
    .valid   (ring_out_valid),
    .ready   (ring_out_ready),
    .payload ({ring_out_write, ring_out_node, ring_out_addr, ring_out_data, ring_out_status})
  );

  // The cycle count changes on the falling edge, so that every block sees
  // the same number at a rising edge.

  always @(negedge core_clk) begin
    cycle_now++;
  end

  // ports in reset

  int core_reset_age = 0;
  int core_release_cycle = -1;
  bit core_reset_flagged = 0;
  bit [3:0] core_ready_seen = '0;
  int fab_req_ready_rise = -1;
  int s2m_bisnp_ready_rise = -1;
  bit fab_req_waiting_at_rise = 0;
  bit s2m_bisnp_waiting_at_rise = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_age++;
      if (core_reset_age > 16 && !core_reset_flagged &&
          (fab_req_ready || s2m_ndr_ready || s2m_drs_ready || s2m_bisnp_ready ||
           fab_rsp_valid || m2s_req_valid || m2s_rwd_valid || m2s_birsp_valid)) begin
        bench_error("a core-domain ready or valid is high during the core reset");
        core_reset_flagged = 1;
      end
    end else begin
      core_reset_age = 0;
      core_reset_flagged = 0;
    end
    if (core_release_cycle >= 0 && cycle_now > core_release_cycle &&
        cycle_now <= core_release_cycle + 16) begin
      core_ready_seen = core_ready_seen |
                        {fab_req_ready, s2m_ndr_ready, s2m_drs_ready, s2m_bisnp_ready};
      if (fab_req_ready && fab_req_ready_rise < 0) begin
        fab_req_ready_rise = cycle_now;
        fab_req_waiting_at_rise = fab_req_valid;
      end
      if (s2m_bisnp_ready && s2m_bisnp_ready_rise < 0) begin
        s2m_bisnp_ready_rise = cycle_now;
        s2m_bisnp_waiting_at_rise = s2m_bisnp_valid;
      end
      if (cycle_now == core_release_cycle + 16 && core_ready_seen != 4'b1111) begin
        bench_error($sformatf("ready not back 16 cycles after the core reset (fab_req, ndr, drs, bisnp seen: %04b)",
                              core_ready_seen));
      end
    end
  end

  int ring_reset_age = 0;
  int ring_release_cycle = -1;
  bit ring_reset_flagged = 0;
  bit ring_ready_seen = 0;
  bit ring_waiting_at_rise = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_age++;
      if (ring_reset_age > 8 && !ring_reset_flagged && (ring_in_ready || ring_out_valid)) begin
        bench_error("ring_in_ready or ring_out_valid is high during the ring reset");
        ring_reset_flagged = 1;
      end
    end else begin
      ring_reset_age = 0;
      ring_reset_flagged = 0;
    end
    if (ring_release_cycle >= 0 && u_ring.ring_cycle > ring_release_cycle &&
        u_ring.ring_cycle <= ring_release_cycle + 16) begin
      if (ring_in_ready && !ring_ready_seen) begin
        ring_ready_seen = 1;
        ring_waiting_at_rise = ring_in_valid;
      end
      if (u_ring.ring_cycle == ring_release_cycle + 16 && !ring_ready_seen) begin
        bench_error("ring_in_ready not back 16 ring cycles after the ring reset");
      end
    end
  end

  // stop early once the errors pile up, or once no request has moved for
  // 3000 cycles while work is open

  int last_activity = 0;

  always @(posedge core_clk) begin
    if ((fab_req_valid && fab_req_ready) || (fab_rsp_valid && fab_rsp_ready) ||
        (m2s_req_valid && m2s_req_ready) || (m2s_rwd_valid && m2s_rwd_ready) ||
        (s2m_ndr_valid && s2m_ndr_ready) || (s2m_drs_valid && s2m_drs_ready) ||
        (model != null && model.idle() && u_fabric.waiting() == 0)) begin
      last_activity = cycle_now;
    end
    if (core_monitor && core_rst_n && cycle_now > last_activity + 3000) begin
      bench_error($sformatf("no progress for 3000 cycles: %0d requests open, %0d at the device, %0d BISnps open, %0d waiting at the fabric",
                            model.outstanding_requests(), model.by_tag.size(),
                            model.snoops.size(), u_fabric.waiting()));
      finish_run();
    end
    if (error_count >= 25) begin
      finish_run();
    end
  end

  function automatic void finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1;
    $display("run %s seed %0d: %0d cycles, %0d requests accepted, %0d answered, %0d MemRd, %0d RwD, %0d merged writes, %0d BISnps answered (%0d held)",
             test_name, seed, cycle_now, model.accepted, model.responded, model.reads_sent,
             model.writes_sent, model.merged_writes, model.snoops_answered, model.snoops_held);
    if (model.snoops_answered > 0) begin
      $display("worst BIRsp delay: %0d cycles after the BISnp when nothing held it, %0d after the holder's response",
               model.worst_snoop_miss, model.worst_snoop_release);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  // common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle_now < target) begin
      @(posedge core_clk);
    end
  endtask

  // a line that no earlier step of the run has used, in the given slice
  function automatic logic [45:0] fresh_line(int slice);
    logic [45:0] addr;
    addr = 46'h0123_4560_0000 + 46'(next_fresh_line * 8);
    next_fresh_line++;
    return line_in_slice(addr, slice);
  endfunction

  function automatic logic [63:0] random_be();
    int kind;
    int first;
    int last;
    logic [63:0] be;
    kind = rng.below(40);
    if (kind < 10) begin
      return '1;
    end
    if (kind < 26) begin
      return rng.next();
    end
    if (kind < 34) begin
      first = rng.below(64);
      last = rng.range(first, 63);
      be = '0;
      for (int lane = first; lane <= last; lane++) begin
        be[lane] = 1'b1;
      end
      return be;
    end
    if (kind < 39) begin
      return 64'd1 << rng.below(64);
    end
    return '0;
  endfunction

  function automatic int read_line(logic [45:0] addr, int not_before);
    return u_fabric.push(0, addr, '0, '0, not_before);
  endfunction

  function automatic int write_line(logic [45:0] addr, logic [63:0] be, int not_before);
    return u_fabric.push(1, addr, rng.line(), be, not_before);
  endfunction

  function automatic bit request_sent(int seq);
    return model.requests.exists(seq) && model.requests[seq].sent_cycle >= 0;
  endfunction

  function automatic bit request_retired(int seq);
    return model.requests.exists(seq) && model.requests[seq].retire_cycle >= 0;
  endfunction

  function automatic bit request_completed(int seq);
    return model.requests.exists(seq) && model.requests[seq].complete_cycle >= 0;
  endfunction

  task automatic wait_sent(int seq, string what);
    int limit;
    limit = cycle_now + 400;
    while (!request_sent(seq) && cycle_now < limit) begin
      @(posedge core_clk);
    end
    if (!request_sent(seq)) begin
      bench_error($sformatf("%s never reached the device", what));
      finish_run();
    end
  endtask

  task automatic wait_retired(int seq, string what);
    int limit;
    limit = cycle_now + 1000;
    while (!request_retired(seq) && cycle_now < limit) begin
      @(posedge core_clk);
    end
    if (!request_retired(seq)) begin
      bench_error($sformatf("%s never retired", what));
      finish_run();
    end
  endtask

  task automatic wait_completed(int seq, string what);
    int limit;
    limit = cycle_now + 1000;
    while (!request_completed(seq) && cycle_now < limit) begin
      @(posedge core_clk);
    end
    if (!request_completed(seq)) begin
      bench_error($sformatf("%s never completed on the fabric", what));
      finish_run();
    end
  endtask

  task automatic wait_fabric_idle();
    while (u_fabric.waiting() > 0) begin
      @(posedge core_clk);
    end
  endtask

  // Fills an idle slice with reads whose data the device holds, and notes
  // which line and request hold each entry, from the tags seen at m2s_req.
  // Answering some of these reads later frees exactly their entries, so
  // the next requests to the slice are known to take those entries.
  task automatic fill_with_held_reads(int slice, ref logic [45:0] entry_line[PENDING_ENTRIES],
                                      ref int entry_read[PENDING_ENTRIES]);
    logic [45:0] lines[$];
    int reads[$];
    bit [63:0] seen;
    int entry;
    for (int index = 0; index < PENDING_ENTRIES; index++) begin
      lines.push_back(fresh_line(slice));
      u_device.line_hold[lines[index]] = 1;
      reads.push_back(read_line(lines[index], 0));
      @(posedge core_clk);
    end
    seen = '0;
    foreach (reads[index]) begin
      wait_sent(reads[index], "held read that fills a slice");
      if (finishing) begin
        return;
      end
      entry = int'(tag_entry(model.requests[reads[index]].tag));
      if (entry < PENDING_ENTRIES && !seen[entry]) begin
        seen[entry] = 1;
        entry_line[entry] = lines[index];
        entry_read[entry] = reads[index];
      end
    end
    if (seen != {{(64 - PENDING_ENTRIES){1'b0}}, {PENDING_ENTRIES{1'b1}}}) begin
      bench_error($sformatf("%0d held reads in slice %0d do not hold %0d different entries",
                            PENDING_ENTRIES, slice, PENDING_ENTRIES));
      finish_run();
    end
  endtask

  // the device answers the held reads of these entries
  task automatic free_entries(int entries[$], ref logic [45:0] entry_line[PENDING_ENTRIES],
                              ref int entry_read[PENDING_ENTRIES]);
    foreach (entries[index]) begin
      u_device.line_hold.delete(entry_line[entries[index]]);
    end
    foreach (entries[index]) begin
      wait_retired(entry_read[entries[index]], "held read that frees its entry");
    end
  endtask

  // Waits until every request is answered, the device owes nothing and no
  // BISnp is open, then compares the device memory with the fabric's writes.
  task automatic drain(int limit);
    int deadline;
    deadline = cycle_now + limit;
    while (cycle_now < deadline &&
           !(model.idle() && u_fabric.waiting() == 0 && u_device.quiet())) begin
      @(posedge core_clk);
    end
    if (!(model.idle() && u_fabric.waiting() == 0 && u_device.quiet())) begin
      bench_error($sformatf("no drain after %0d cycles: %0d requests open, %0d at the device, %0d BISnps open, %0d responses owed, %0d requests not sent by the fabric",
                            limit, model.outstanding_requests(), model.by_tag.size(),
                            model.snoops.size(), u_device.owed(), u_fabric.waiting()));
      model.drain_check();
      finish_run();
    end
    wait_cycles(4);
    model.drain_check();
  endtask

  // random traffic over a set of lines

  bit traffic_done = 0;

  task automatic random_traffic(logic [45:0] lines[$], int count, int write_percent);
    logic [45:0] addr;
    traffic_done = 0;
    for (int index = 0; index < count; index++) begin
      while (u_fabric.waiting() >= 3 || !core_rst_n) begin
        @(posedge core_clk);
      end
      addr = lines[rng.below(lines.size())];
      if (rng.percent(write_percent)) begin
        void'(write_line(addr, random_be(), 0));
      end else begin
        void'(read_line(addr, 0));
      end
    end
    while (u_fabric.waiting() > 0) begin
      @(posedge core_clk);
    end
    traffic_done = 1;
  endtask

  // BISnps only go to lines without an open one, so none is a protocol error
  task automatic random_snoops(logic [45:0] lines[$], int percent);
    logic [45:0] addr;
    while (!traffic_done) begin
      @(posedge core_clk);
      if (core_rst_n && rng.percent(percent)) begin
        if (rng.percent(80)) begin
          addr = lines[rng.below(lines.size())];
        end else begin
          addr = fresh_line(rng.below(8));
        end
        if (!u_device.snoop_waiting(addr)) begin
          void'(u_device.push_snoop(addr, 4'(rng.below(3)), 0, 0));
        end
      end
    end
  endtask

  function automatic void pick_lines(ref logic [45:0] lines[$], input int per_slice,
                                     input int slices, input int others);
    int first_slice;
    first_slice = rng.below(8);
    for (int slice = 0; slice < slices; slice++) begin
      for (int index = 0; index < per_slice; index++) begin
        lines.push_back(fresh_line((first_slice + slice * 3) % 8));
      end
    end
    for (int index = 0; index < others; index++) begin
      lines.push_back(fresh_line(rng.below(8)));
    end
  endfunction

  // register ring

  function automatic ring_word ring_access(bit write, int node, int addr, logic [31:0] data,
                                           bit core_in_reset);
    ring_word word;
    logic [31:0] value;
    logic [31:0] mask;
    word = new();
    word.write = write;
    word.node = 4'(node);
    word.addr = 8'(addr);
    word.data = data;
    word.status = RING_REQUEST;
    word.expected_node = 4'd0;
    word.expected_data = data;
    word.data_mask = '1;
    if (node > 8) begin
      word.expected_status = RING_REQUEST;
      word.expected_node = 4'(node - 9);
    end else if (core_in_reset) begin
      word.expected_status = RING_IN_RESET;
      word.data_mask = '0;
    end else if (!model.register_value(node, addr, value, mask)) begin
      word.expected_status = RING_NO_REGISTER;
      if (!write) begin
        word.data_mask = '0;
      end
    end else begin
      word.expected_status = RING_OK;
      if (write) begin
        void'(model.register_write(node, addr, data));
      end else begin
        word.expected_data = value;
        word.data_mask = mask;
      end
    end
    u_ring.push(word);
    return word;
  endfunction

  // a word that some stop has answered already passes every stop unchanged
  function automatic void ring_answered(bit write, int node, int addr, logic [31:0] data,
                                        logic [1:0] status);
    ring_word word;
    word = new();
    word.write = write;
    word.node = 4'(node);
    word.addr = 8'(addr);
    word.data = data;
    word.status = status;
    word.expected_status = status;
    word.expected_node = 4'(node);
    word.expected_data = data;
    word.data_mask = '1;
    u_ring.push(word);
  endfunction

  function automatic void ring_read(int node, int addr);
    void'(ring_access(0, node, addr, '0, 0));
  endfunction

  function automatic void ring_write(int node, int addr, logic [31:0] data);
    void'(ring_access(1, node, addr, data, 0));
  endfunction

  function automatic void ring_read_all(bit with_occupancy);
    for (int node = 0; node < 9; node++) begin
      for (int addr = 0; addr < ((node == 0) ? 3 : (with_occupancy ? 4 : 3)); addr++) begin
        ring_read(node, addr);
      end
    end
  endfunction

  task automatic ring_wait(string what);
    int limit;
    limit = cycle_now + 20000;
    while (!u_ring.idle() && cycle_now < limit) begin
      @(posedge core_clk);
    end
    if (!u_ring.idle()) begin
      bench_error($sformatf("ring words of %s never came back", what));
      finish_run();
    end
  endtask

  // core reset, with what the fabric, the link layer and the model do at its end

  task automatic core_reset_begin();
    core_rst_n <= 1'b0;
    @(posedge core_clk);
  endtask

  task automatic core_reset_end();
    core_rst_n <= 1'b1;
    core_release_cycle = cycle_now;
    core_ready_seen = '0;
    fab_req_ready_rise = -1;
    s2m_bisnp_ready_rise = -1;
    model.core_reset_release(ring_rst_n);
    u_device.core_reset_released();
  endtask

  // Known drop counts without forging a tag: every slice in the list
  // answers its writes twice, so slice s drops counts[s] responses, and
  // reads held over a short core reset are answered in the old generation.
  task automatic echo_drops(int counts[8], int stale);
    logic [45:0] addr;
    logic [45:0] held[$];
    int reads[$];
    int writes[$];
    int round;
    for (int index = 0; index < stale; index++) begin
      addr = fresh_line(index % 8);
      held.push_back(addr);
      u_device.line_hold[addr] = 1;
      reads.push_back(read_line(addr, 0));
    end
    foreach (reads[index]) begin
      wait_sent(reads[index], "read held over a core reset");
    end
    if (stale > 0) begin
      core_reset_begin();
      wait_cycles(40);
      core_reset_end();
      wait_cycles(20);
      foreach (held[index]) begin
        u_device.line_hold.delete(held[index]);
      end
      wait_device_quiet(500);
    end

    // The repeats go out one round at a time, and each waits until the
    // device is quiet, so that no entry is reused under a repeated tag.
    round = 0;
    forever begin
      writes.delete();
      for (int slice = 0; slice < 8; slice++) begin
        if (round < counts[slice]) begin
          writes.push_back(write_line(fresh_line(slice), random_be(), 0));
        end
      end
      if (writes.size() == 0) begin
        break;
      end
      foreach (writes[index]) begin
        wait_retired(writes[index], "write before its repeated NDR");
      end
      foreach (writes[index]) begin
        u_device.answer_again(0, model.requests[writes[index]].tag);
      end
      wait_device_quiet(200);
      wait_cycles(20);
      round++;
    end
  endtask

  task automatic wait_device_quiet(int limit);
    int deadline;
    deadline = cycle_now + limit;
    while (!u_device.quiet() && cycle_now < deadline) begin
      @(posedge core_clk);
    end
  endtask

  // a held read with a held BISnp and a second one, which is an error
  task automatic snoop_error_on(logic [45:0] addr, int extra);
    int read;
    u_device.line_hold[addr] = 1;
    read = read_line(addr, 0);
    wait_sent(read, "held read");
    void'(u_device.push_snoop(addr, 4'd2, 0, 0));
    wait_cycles(20);
    for (int index = 0; index < extra; index++) begin
      void'(u_device.push_snoop(addr, 4'd0, 0, 1));
      wait_cycles(20);
    end
  endtask

  // ======================================================================
  // workload

  task automatic stream_phase(bit write, logic [45:0] base, output real figure);
    int window_start;
    int window_end;
    int count_start;
    int count_end;
    int line;
    window_start = cycle_now + 512;
    window_end = window_start + 2048;
    line = 0;
    fork
      begin
        while (cycle_now < window_end) begin
          while (u_fabric.waiting() >= 4) begin
            @(posedge core_clk);
          end
          if (write) begin
            void'(write_line(base + 46'(line), '1, 0));
          end else begin
            void'(read_line(base + 46'(line), 0));
          end
          line++;
        end
      end
      begin
        wait_until_cycle(window_start);
        count_start = write ? u_fabric.write_responses : u_fabric.read_responses;
        wait_until_cycle(window_end);
        count_end = write ? u_fabric.write_responses : u_fabric.read_responses;
      end
    join
    figure = 64.0 * real'(count_end - count_start) / 2048.0;
    drain(4000);
  endtask

  task automatic test_workload();
    real read_figure;
    real write_figure;
    int start;
    u_device.latency_min = 250;
    u_device.latency_max = 250;
    start = cycle_now;
    stream_phase(0, 46'h0000_0040_0000, read_figure);
    stream_phase(1, 46'h0000_0080_0000, write_figure);
    $display("FIGURE read_bytes_per_cycle %.2f", read_figure);
    $display("FIGURE write_bytes_per_cycle %.2f", write_figure);
    $display("FIGURE cycles %0d", cycle_now - start);
    if (read_figure < 63.0) begin
      bench_error($sformatf("read throughput %.2f bytes per cycle, below 63", read_figure));
    end
    if (write_figure < 63.0) begin
      bench_error($sformatf("write throughput %.2f bytes per cycle, below 63", write_figure));
    end
  endtask

  // ======================================================================
  // random traffic with collisions, merges and BISnps

  task automatic test_random();
    logic [45:0] lines[$];
    pick_lines(lines, 3, 3, 3);
    u_fabric.gap_percent = 30;
    u_fabric.ready_percent = 85;
    u_device.latency_min = 1;
    u_device.latency_max = 80;
    u_device.reorder = 1;
    u_device.poison_percent = 10;
    u_device.req_ready_percent = 85;
    u_device.rwd_ready_percent = 85;
    u_device.birsp_ready_percent = 90;
    u_device.response_gap_percent = 20;
    model.snoop_immediate_slack = 48;
    model.snoop_release_slack = 48;
    fork
      random_traffic(lines, 1500, 50);
      random_snoops(lines, 4);
    join
    drain(3000);
    ring_read_all(0);
    ring_wait("the status check");
  endtask

  // ======================================================================
  // same-line cases

  int sweep_first[64];
  int sweep_second[64];
  int points_done = 0;

  // A request to a line whose only entry retires around its arrival. The
  // points are 90 cycles apart, so that each one runs alone.
  task automatic retire_point(int point, int kind, int offset, int start);
    logic [45:0] addr;
    int first;
    int due;
    addr = fresh_line(point % 8);
    u_device.line_latency[addr] = 30;
    wait_until_cycle(start);
    if (kind == 2) begin
      first = write_line(addr, random_be(), 0);
    end else begin
      first = read_line(addr, 0);
    end
    sweep_first[point] = first;
    wait_sent(first, "first request of a retire point");
    due = model.requests[first].sent_cycle + 30;
    if (kind == 1) begin
      sweep_second[point] = write_line(addr, random_be(), due + offset);
    end else begin
      sweep_second[point] = read_line(addr, due + offset);
    end
    points_done++;
  endtask

  task automatic test_collide();
    logic [45:0] addr;
    logic [45:0] others[$];
    int first;
    int points;
    int start;
    int first_latency [2];
    int chain_latency [2];
    u_device.latency_min = 30;
    u_device.latency_max = 30;

    // read and read, read and write, write and read, write and write
    addr = fresh_line(1);
    void'(read_line(addr, 0));
    void'(read_line(addr, 0));
    addr = fresh_line(2);
    void'(read_line(addr, 0));
    void'(write_line(addr, random_be(), 0));
    addr = fresh_line(3);
    void'(write_line(addr, random_be(), 0));
    void'(read_line(addr, 0));
    addr = fresh_line(4);
    void'(write_line(addr, 64'h0000_0000_FFFF_FFFF, 0));
    void'(write_line(addr, 64'h0000_FFFF_FFFF_0000, 0));
    void'(write_line(addr, 64'h00FF_00FF_00FF_00FF, 0));
    void'(read_line(addr, 0));
    drain(1000);

    // writes that queue behind a read in flight, and two halves that merge
    // into a full line
    addr = fresh_line(5);
    u_device.line_latency[addr] = 80;
    void'(read_line(addr, 0));
    void'(write_line(addr, random_be(), 0));
    void'(write_line(addr, random_be(), 0));
    void'(write_line(addr, random_be(), 0));
    void'(read_line(addr, 0));
    addr = fresh_line(6);
    u_device.line_latency[addr] = 60;
    void'(read_line(addr, 0));
    void'(write_line(addr, 64'h0000_0000_FFFF_FFFF, 0));
    void'(write_line(addr, 64'hFFFF_FFFF_0000_0000, 0));
    void'(read_line(addr, 0));

    // a write with no byte enabled
    addr = fresh_line(7);
    void'(write_line(addr, '0, 0));
    void'(read_line(addr, 0));
    drain(1000);

    // a second write arriving while the first is selected for issue
    start = cycle_now + 4;
    for (int offset = 0; offset <= 12; offset++) begin
      addr = fresh_line(offset % 8);
      void'(write_line(addr, random_be(), start + offset * 24));
      void'(write_line(addr, random_be(), start + offset * 24 + offset));
    end
    drain(1500);

    // Back-to-back merges while M2S RwD is stalled. W0 is posted but stays
    // in the slice, because writes to other lines hold its RwD credits.
    u_device.rwd_ready_percent = 0;
    for (int index = 0; index < 4; index++) begin
      others.push_back(fresh_line(4));
      void'(write_line(others[index], '1, 0));
    end
    wait_cycles(30);
    addr = fresh_line(4);
    first = write_line(addr, 64'h0000_0000_0000_FFFF, 0);
    wait_cycles(40);
    if (!request_completed(first)) begin
      bench_error("a write was not completed on the fabric while M2S RwD was stalled");
    end
    start = cycle_now + 2;
    void'(write_line(addr, 64'h0000_0000_FFFF_FF00, start));
    void'(write_line(addr, 64'h0000_FFFF_F000_0000, start + 1));
    void'(write_line(addr, 64'hFF00_0000_000F_F000, start + 2));
    wait_cycles(60);
    u_device.rwd_ready_percent = 100;
    void'(read_line(addr, 0));
    drain(1000);

    // the same while a read of the line is in flight
    addr = fresh_line(0);
    u_device.line_latency[addr] = 70;
    void'(read_line(addr, 0));
    start = cycle_now + 10;
    void'(write_line(addr, random_be(), start));
    void'(write_line(addr, random_be(), start + 1));
    void'(write_line(addr, random_be(), start + 2));
    void'(write_line(addr, random_be(), start + 3));
    void'(read_line(addr, 0));
    drain(1000);

    // a request arriving around the cycle its line's only entry retires
    points = 0;
    points_done = 0;
    start = cycle_now + 2;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -6; offset <= 8; offset++) begin
        automatic int point_copy = points;
        automatic int kind_copy = kind;
        automatic int offset_copy = offset;
        automatic int start_copy = start + points * 90;
        fork
          retire_point(point_copy, kind_copy, offset_copy, start_copy);
        join_none
        points++;
      end
    end
    while (points_done < points) begin
      @(posedge core_clk);
    end
    drain(2000);

    // The first request of each point went to an idle line, and the second
    // is chained for certain when it came four or more cycles before the
    // retiring response. Every other second request must reach the device
    // no later than either of these would, with two cycles of margin.
    for (int kind = 0; kind < 2; kind++) begin
      first_latency[kind] = 0;
      chain_latency[kind] = 0;
    end
    for (int point = 0; point < points; point++) begin
      request_record earlier;
      request_record later;
      earlier = model.requests[sweep_first[point]];
      later = model.requests[sweep_second[point]];
      if (earlier.sent_cycle - earlier.accept_cycle > first_latency[earlier.write]) begin
        first_latency[earlier.write] = earlier.sent_cycle - earlier.accept_cycle;
      end
      if (later.accept_cycle - earlier.retire_cycle <= -4 &&
          later.sent_cycle - earlier.retire_cycle > chain_latency[later.write]) begin
        chain_latency[later.write] = later.sent_cycle - earlier.retire_cycle;
      end
    end
    for (int point = 0; point < points; point++) begin
      request_record earlier;
      request_record later;
      int deadline;
      earlier = model.requests[sweep_first[point]];
      later = model.requests[sweep_second[point]];
      deadline = later.accept_cycle + first_latency[later.write];
      if (earlier.retire_cycle + chain_latency[later.write] > deadline) begin
        deadline = earlier.retire_cycle + chain_latency[later.write];
      end
      if (later.sent_cycle > deadline + 2) begin
        bench_error($sformatf("%s accepted %0d cycles after the response that retired its line reached the device %0d cycles after it was accepted, %0d cycles late",
                              later.write ? "write" : "read",
                              later.accept_cycle - earlier.retire_cycle,
                              later.sent_cycle - later.accept_cycle,
                              later.sent_cycle - deadline));
      end
    end
    $display("first request of a line to the device: read %0d, write %0d cycles, chained request after the response: read %0d, write %0d cycles",
             first_latency[0], first_latency[1], chain_latency[0], chain_latency[1]);

    for (int slice = 0; slice < 8; slice++) begin
      retire_chain(slice);
    end
  endtask

  // Reads of one line in a chain, each accepted in the cycle in which the
  // DRS of the one before reaches the slice, so that it meets a tail that
  // retires in that cycle. The offset from the DRS is measured first on the
  // slice, and a step counts only when the DRS and the read were transferred
  // in their planned cycles. The free list hands out every entry in turn.
  task automatic retire_chain(int slice);
    int latency;
    logic [45:0] addr;
    int first;
    int second;
    int offset;
    int previous;
    int next;
    int due;
    int steps;
    bit [63:0] covered;
    int reached;
    latency = 6;

    addr = fresh_line(slice);
    u_device.line_latency[addr] = latency;
    first = read_line(addr, 0);
    wait_retired(first, "read that measures the idle latency");
    if (finishing) begin
      return;
    end
    offset = -(model.requests[first].sent_cycle - model.requests[first].accept_cycle);
    addr = fresh_line(slice);
    u_device.line_hold[addr] = 1;
    first = read_line(addr, 0);
    second = read_line(addr, 0);
    wait_sent(first, "read held ahead of another");
    wait_cycles(20);
    u_device.line_hold.delete(addr);
    wait_sent(second, "read released by the DRS ahead of it");
    if (finishing) begin
      return;
    end
    offset += model.requests[second].sent_cycle - model.requests[first].retire_cycle;
    drain(200);

    addr = fresh_line(slice);
    u_device.line_latency[addr] = latency;
    previous = read_line(addr, 0);
    wait_sent(previous, "first read of a retire chain");
    if (finishing) begin
      return;
    end
    covered = '0;
    steps = 0;
    while (covered != {{(64 - PENDING_ENTRIES){1'b0}}, {PENDING_ENTRIES{1'b1}}} &&
           steps < 2 * PENDING_ENTRIES) begin
      due = model.requests[previous].sent_cycle + latency;
      next = read_line(addr, due + offset);
      wait_sent(next, "read accepted as its line's only entry retires");
      if (finishing) begin
        return;
      end
      if (model.requests[previous].retire_cycle == due &&
          model.requests[next].accept_cycle == due + offset) begin
        covered[tag_entry(model.requests[previous].tag)] = 1'b1;
      end
      previous = next;
      steps++;
    end
    drain(200);
    reached = $countones(covered);
    if (reached != PENDING_ENTRIES) begin
      bench_error($sformatf("retire chain of slice %0d met a retiring tail in only %0d of %0d entries in %0d steps",
                            slice, reached, PENDING_ENTRIES, steps));
    end
    $display("retire chain of slice %0d: read %0d cycles after the DRS, %0d steps",
             slice, offset, steps);
  endtask

  // ======================================================================
  // BISnp

  task automatic snoop_point(int point, bit write_holder, int offset, int start);
    logic [45:0] addr;
    int first;
    int due;
    addr = fresh_line(point % 8);
    u_device.line_latency[addr] = 30;
    wait_until_cycle(start);
    if (write_holder) begin
      first = write_line(addr, random_be(), 0);
    end else begin
      first = read_line(addr, 0);
    end
    wait_sent(first, "holder of a BISnp point");
    due = model.requests[first].sent_cycle + 30;
    void'(u_device.push_snoop(addr, 4'(point % 3), due + offset, 0));
    points_done++;
  endtask

  task automatic test_bisnp();
    logic [45:0] addr;
    int first;
    int points;
    int start;
    u_device.latency_min = 40;
    u_device.latency_max = 40;
    model.snoop_immediate_slack = 12;
    model.snoop_release_slack = 24;

    // against a read in flight
    addr = fresh_line(0);
    first = read_line(addr, 0);
    wait_sent(first, "read under BISnp");
    void'(u_device.push_snoop(addr, 4'd0, 0, 0));
    drain(500);

    // against a posted write that is not yet sent
    u_device.rwd_ready_percent = 0;
    addr = fresh_line(3);
    first = write_line(addr, random_be(), 0);
    wait_cycles(30);
    if (!request_completed(first)) begin
      bench_error("a write was not completed on the fabric while M2S RwD was stalled");
    end
    void'(u_device.push_snoop(addr, 4'd1, 0, 0));
    wait_cycles(40);
    u_device.rwd_ready_percent = 100;
    drain(500);

    // against a write waiting behind a read, with a read behind both that
    // must not hold the BIRsp
    addr = fresh_line(6);
    u_device.line_latency[addr] = 80;
    void'(read_line(addr, 0));
    first = write_line(addr, random_be(), 0);
    void'(read_line(addr, 0));
    wait_cycles(30);
    if (!request_completed(first)) begin
      bench_error("a write behind a read was not completed on the fabric");
    end
    void'(u_device.push_snoop(addr, 4'd2, 0, 0));
    drain(800);

    // with nothing pending, the line idle and a line touched long ago
    void'(u_device.push_snoop(fresh_line(2), 4'd0, 0, 0));
    wait_cycles(20);
    void'(u_device.push_snoop(addr, 4'd1, 0, 0));
    drain(200);

    // a second BISnp to a line that already holds one
    addr = fresh_line(5);
    snoop_error_on(addr, 1);
    u_device.line_hold.delete(addr);
    drain(500);
    ring_read_all(0);
    ring_wait("the BISnp error count");

    // the snoop against the response that retires its holder
    points = 0;
    points_done = 0;
    start = cycle_now + 2;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        automatic int point_copy = points;
        automatic bit kind_copy = kind[0];
        automatic int offset_copy = offset;
        automatic int start_copy = start + points * 30;
        fork
          snoop_point(point_copy, kind_copy, offset_copy, start_copy);
        join_none
        points++;
      end
    end
    while (points_done < points) begin
      @(posedge core_clk);
    end
    drain(1500);

    snoops_over_address_bits();
  endtask

  // Three lines in each slice set every address bit both ways between them:
  // a random pattern, its complement, and the pattern with bits 4 and 5
  // flipped, which flips bits 1 and 2 of the hashed line. Each line is
  // written, then read with its DRS held. A BISnp of a line that differs
  // from a held one in a single bit must be answered at once, and a BISnp
  // of a held line must wait for its DRS.
  task automatic snoops_over_address_bits();
    logic [45:0] pattern;
    logic [45:0] lines[$];
    int reads[$];
    int limit;
    for (int slice = 0; slice < 8; slice++) begin
      pattern = 46'(rng.next());
      lines.push_back(line_in_slice(pattern, slice));
      lines.push_back(line_in_slice(~pattern, slice));
      lines.push_back(line_in_slice(pattern ^ 46'h30, slice));
    end
    foreach (lines[index]) begin
      void'(write_line(lines[index], random_be(), 0));
    end
    drain(1000);

    foreach (lines[index]) begin
      u_device.line_hold[lines[index]] = 1;
      reads.push_back(read_line(lines[index], 0));
    end
    foreach (reads[index]) begin
      wait_sent(reads[index], "held read of a full-width address");
    end

    // one-bit neighbours of the first line of each slice
    for (int index = 0; index < lines.size(); index += 3) begin
      for (int bit_index = 0; bit_index < 46; bit_index++) begin
        void'(u_device.push_snoop(lines[index] ^ (46'd1 << bit_index), 4'(bit_index % 3), 0, 0));
      end
    end
    limit = cycle_now + 2000;
    while ((u_device.snoop_queue.size() > 0 || u_device.snoop_current != null ||
            model.snoops.size() > 0) && cycle_now < limit) begin
      @(posedge core_clk);
    end

    // The BIRsps of the held lines leave together, so their delay is not bounded.
    model.snoop_immediate_slack = 0;
    model.snoop_release_slack = 0;
    foreach (lines[index]) begin
      void'(u_device.push_snoop(lines[index], 4'(index % 3), 0, 0));
    end
    wait_cycles(60);
    if (model.snoops.size() != lines.size()) begin
      bench_error($sformatf("%0d BISnps open, expected one for each of the %0d lines with a read held",
                            model.snoops.size(), lines.size()));
    end
    foreach (lines[index]) begin
      u_device.line_hold.delete(lines[index]);
    end
    drain(1000);
  endtask

  // ======================================================================
  // back-pressure on every output at once

  task automatic test_backpressure();
    logic [45:0] lines[$];
    pick_lines(lines, 4, 4, 8);
    u_fabric.gap_percent = 40;
    u_fabric.ready_percent = 50;
    u_device.latency_min = 1;
    u_device.latency_max = 60;
    u_device.reorder = 1;
    u_device.poison_percent = 10;
    u_device.req_ready_percent = 50;
    u_device.rwd_ready_percent = 50;
    u_device.birsp_ready_percent = 50;
    u_device.response_gap_percent = 40;
    fork
      random_traffic(lines, 1200, 50);
      random_snoops(lines, 3);
    join
    drain(4000);
    drs_stall();
    completion_stall();
    birsp_stall();
  endtask

  // Writes at the device get their NDRs, and BISnps their BIRsps, while
  // read data backs up from a stalled fab_rsp into S2M DRS.
  int drs_stall_cycles = 0;
  int longest_drs_stall = 0;

  always @(posedge core_clk) begin
    if (s2m_drs_valid && !s2m_drs_ready && core_rst_n) begin
      drs_stall_cycles++;
      if (drs_stall_cycles > longest_drs_stall) begin
        longest_drs_stall = drs_stall_cycles;
      end
    end else begin
      drs_stall_cycles = 0;
    end
  end

  task automatic drs_stall();
    int writes[$];
    logic [45:0] addr;
    int stall_end;
    u_fabric.gap_percent = 0;
    u_fabric.ready_percent = 100;
    u_device.req_ready_percent = 100;
    u_device.rwd_ready_percent = 100;
    u_device.birsp_ready_percent = 100;
    u_device.response_gap_percent = 0;
    model.snoop_immediate_slack = 16;
    model.snoop_release_slack = 16;
    for (int index = 0; index < 16; index++) begin
      addr = fresh_line(index % 8);
      u_device.line_latency[addr] = 150;
      writes.push_back(write_line(addr, random_be(), 0));
    end
    foreach (writes[index]) begin
      wait_sent(writes[index], "write ahead of the DRS stall");
    end
    u_fabric.ready_percent = 0;
    longest_drs_stall = 0;
    for (int index = 0; index < 64; index++) begin
      addr = fresh_line(index % 8);
      u_device.line_latency[addr] = 10;
      void'(read_line(addr, 0));
    end
    stall_end = cycle_now + 300;
    wait_cycles(100);
    for (int index = 0; index < 8; index++) begin
      void'(u_device.push_snoop(fresh_line(index), 4'd2, cycle_now + index * 10, 0));
    end
    wait_until_cycle(stall_end);
    foreach (writes[index]) begin
      if (!request_retired(writes[index])) begin
        bench_error("an NDR was held up while fab_rsp and S2M DRS were stalled");
        break;
      end
    end
    if (model.snoops.size() != 0) begin
      bench_error("a BISnp was not answered while fab_rsp and S2M DRS were stalled");
    end
    $display("longest S2M DRS stall: %0d cycles", longest_drs_stall);
    u_fabric.ready_percent = 100;
    drain(2000);
  endtask

  // Writes to every slice and a read while fab_rsp is stalled, so that each
  // slice holds a write completion that cannot leave while more writes arrive
  task automatic completion_stall();
    u_fabric.ready_percent = 0;
    for (int index = 0; index < 40; index++) begin
      void'(write_line(fresh_line(index % 8), random_be(), 0));
    end
    void'(read_line(fresh_line(0), 0));
    wait_cycles(200);
    u_fabric.ready_percent = 100;
    drain(2000);
  endtask

  // BIRsps pile up behind a stalled m2s_birsp, then leave under random
  // ready. The latency bounds assume a ready partner, so they are off here.
  task automatic birsp_stall();
    model.snoop_immediate_slack = 0;
    model.snoop_release_slack = 0;
    u_device.birsp_ready_percent = 0;
    for (int index = 0; index < 20; index++) begin
      void'(u_device.push_snoop(fresh_line(index % 8), 4'(index % 3), 0, 0));
    end
    wait_cycles(80);
    u_device.birsp_ready_percent = 30;
    drain(1000);
    u_device.birsp_ready_percent = 100;
  endtask

  // ======================================================================
  // full pending table

  task automatic test_full();
    logic [45:0] addr;
    int start;

    // reads fill slice 3, then writes wait for entries behind them while
    // the reads' data keeps coming back
    for (int index = 0; index < 42; index++) begin
      addr = fresh_line(3);
      u_device.line_latency[addr] = 400;
      void'(read_line(addr, 0));
    end
    for (int index = 0; index < 12; index++) begin
      addr = fresh_line(3);
      u_device.line_latency[addr] = 40;
      void'(write_line(addr, random_be(), 0));
    end
    for (int index = 0; index < 10; index++) begin
      addr = fresh_line(3);
      u_device.line_latency[addr] = 40;
      void'(read_line(addr, 0));
    end
    void'(read_line(fresh_line(0), 0));
    start = cycle_now;
    wait_cycles(120);
    model.slice_occupancy[3] = PENDING_ENTRIES;
    ring_read(4, 3);
    ring_wait("the occupancy of a full slice");
    model.slice_occupancy[3] = -1;
    wait_until_cycle(start + 350);
    if (u_fabric.longest_stall < 200) begin
      bench_error($sformatf("fab_req_ready fell for only %0d cycles with slice 3 full",
                            u_fabric.longest_stall));
    end
    drain(3000);

    // more writes in flight in one slice than the write-merge buffer has lines
    for (int index = 0; index < 44; index++) begin
      addr = fresh_line(5);
      u_device.line_latency[addr] = 300;
      void'(write_line(addr, random_be(), 0));
    end
    drain(2000);
    if (u_device.most_writes_in_slice[5] <= MERGE_LINES) begin
      bench_error($sformatf("at most %0d writes of slice 5 were at the device at once",
                            u_device.most_writes_in_slice[5]));
    end
    $display("most writes of one slice at the device: %0d", u_device.most_writes_in_slice[5]);

    merge_line_held();
    reads_pile_up();
    merge_into_every_entry();
    read_arbiter_wrap();
  endtask

  // A write in every slice keeps its merge-buffer line behind a held read,
  // while more writes than the buffer has lines pass through the slice.
  task automatic merge_line_held();
    logic [45:0] addr;
    logic [45:0] held[$];
    int writes[$];
    for (int slice = 0; slice < 8; slice++) begin
      addr = fresh_line(slice);
      held.push_back(addr);
      u_device.line_hold[addr] = 1;
      void'(read_line(addr, 0));
      writes.push_back(write_line(addr, random_be(), 0));
    end
    for (int index = 0; index < 8 * (MERGE_LINES + 8); index++) begin
      addr = fresh_line(index % 8);
      u_device.line_latency[addr] = 10;
      void'(write_line(addr, random_be(), 0));
    end
    while (u_fabric.waiting() > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(100);
    foreach (writes[index]) begin
      if (!request_completed(writes[index])) begin
        bench_error("a write behind a held read was not completed on the fabric");
      end
    end
    foreach (held[index]) begin
      u_device.line_hold.delete(held[index]);
      void'(read_line(held[index], 0));
    end
    drain(2000);
  endtask

  // Every slice fills with reads while M2S Req is stalled, and they leave
  // under random ready.
  task automatic reads_pile_up();
    u_device.req_ready_percent = 0;
    for (int index = 0; index < 8 * PENDING_ENTRIES; index++) begin
      void'(read_line(fresh_line(index % 8), 0));
    end
    while (u_fabric.waiting() > 0 && u_fabric.stall_cycles < 100) begin
      @(posedge core_clk);
    end
    wait_cycles(20);
    u_device.req_ready_percent = 25;
    drain(5000);
    u_device.req_ready_percent = 100;
  endtask

  // A write whose line ends in an unissued write, blocked behind a read that
  // the device holds, must merge into it by the merge rule of the
  // specification. Each phase puts the blocked writes into chosen entries of
  // a full slice and the merging writes into spare ones, so that over the
  // phases every entry of every slice takes a merge.
  int merge_phases_done = 0;

  task automatic merge_phase(int slice, int first, int count);
    logic [45:0] entry_line[PENDING_ENTRIES];
    int entry_read[PENDING_ENTRIES];
    int targets[$];
    int anchors[$];
    int spares[$];
    int blocked[$];
    int merging[$];
    fill_with_held_reads(slice, entry_line, entry_read);
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (entry >= first && entry < first + count) begin
        targets.push_back(entry);
      end else if (anchors.size() < count) begin
        anchors.push_back(entry);
      end else begin
        spares.push_back(entry);
      end
    end

    // the blocked writes find only the target entries free
    free_entries(targets, entry_line, entry_read);
    foreach (anchors[index]) begin
      blocked.push_back(write_line(entry_line[anchors[index]], 64'h0000_0000_FFFF_FFFF, 0));
    end
    foreach (blocked[index]) begin
      wait_completed(blocked[index], "write behind a held read");
    end

    free_entries(spares, entry_line, entry_read);
    foreach (anchors[index]) begin
      merging.push_back(write_line(entry_line[anchors[index]], 64'hFFFF_FFFF_0000_0000, 0));
    end
    foreach (merging[index]) begin
      wait_completed(merging[index], "write that merges into a blocked write");
    end

    free_entries(anchors, entry_line, entry_read);
    foreach (merging[index]) begin
      wait_retired(merging[index], "merged write");
      if (finishing) begin
        return;
      end
      if (model.requests[merging[index]].tag != model.requests[blocked[index]].tag) begin
        bench_error($sformatf("write to line %h went out on its own, not merged into the blocked write before it (tag %04h)",
                              entry_line[anchors[index]], model.requests[blocked[index]].tag));
      end
    end
    merge_phases_done++;
  endtask

  task automatic merge_into_every_entry();
    int count;
    int phases;
    count = (PENDING_ENTRIES - 1) / 2;
    for (int first = 0; first < PENDING_ENTRIES; first += count) begin
      merge_phases_done = 0;
      phases = 0;
      for (int slice = 0; slice < 8; slice++) begin
        automatic int slice_copy = slice;
        automatic int first_copy = first;
        automatic int count_copy = (PENDING_ENTRIES - first < count) ? PENDING_ENTRIES - first : count;
        fork
          merge_phase(slice_copy, first_copy, count_copy);
        join_none
        phases++;
      end
      while (merge_phases_done < phases) begin
        @(posedge core_clk);
      end
      drain(2000);
    end
  endtask

  // The read arbiter wraps round from the last entries to reads that wait
  // only in the middle of the table. M2S Req is stalled while new reads take
  // the last eight entries and then the middle ones, so that they wait
  // together, and the first third of the table stays busy with held reads.
  task automatic read_arbiter_wrap();
    logic [45:0] entry_line[PENDING_ENTRIES];
    int entry_read[PENDING_ENTRIES];
    int lower[$];
    int middle[$];
    int upper[$];
    fill_with_held_reads(0, entry_line, entry_read);
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (entry < PENDING_ENTRIES / 3) begin
        lower.push_back(entry);
      end else if (entry < PENDING_ENTRIES - 8) begin
        middle.push_back(entry);
      end else begin
        upper.push_back(entry);
      end
    end
    u_device.req_ready_percent = 0;
    free_entries(upper, entry_line, entry_read);
    foreach (upper[index]) begin
      void'(read_line(fresh_line(0), 0));
    end
    wait_fabric_idle();
    wait_cycles(40);
    free_entries(middle, entry_line, entry_read);
    foreach (middle[index]) begin
      void'(read_line(fresh_line(0), 0));
    end
    wait_fabric_idle();
    wait_cycles(40);
    u_device.req_ready_percent = 100;
    free_entries(lower, entry_line, entry_read);
    drain(2000);
  endtask

  // ======================================================================
  // core reset in mid-traffic

  task automatic test_core_reset();
    logic [45:0] lines[$];
    logic [45:0] addr;
    logic [6:0] old_generation;
    int held;
    pick_lines(lines, 4, 8, 0);
    u_device.latency_min = 40;
    u_device.latency_max = 120;
    u_device.reorder = 1;
    model.snoop_immediate_slack = 48;
    model.snoop_release_slack = 48;

    fork
      random_traffic(lines, 700, 50);
      random_snoops(lines, 2);
      begin
        wait_cycles(300);
        old_generation = model.generation;
        core_reset_begin();
        wait_cycles(20);
        for (int node = 0; node < 9; node++) begin
          for (int reg_addr = 0; reg_addr < 3; reg_addr++) begin
            void'(ring_access(0, node, reg_addr, '0, 1));
          end
        end
        void'(ring_access(1, 0, 1, 32'h1234_5678, 1));
        void'(ring_access(1, 4, 0, 32'hFFFF_FFFF, 1));
        ring_wait("ring accesses during the core reset");
        wait_cycles(20);

        // A read waits for fab_req_ready and a BISnp for s2m_bisnp_ready,
        // to go in on the first cycle each is high.
        void'(read_line(fresh_line(2), 0));
        core_reset_end();
        void'(u_device.push_snoop(fresh_line(6), 4'd0, 0, 0));
        wait_cycles(20);
        if (!fab_req_waiting_at_rise || !s2m_bisnp_waiting_at_rise) begin
          bench_error("testbench had no request or BISnp waiting when ready rose");
        end
      end
    join

    // a response of the old generation that names the entry of a new request
    addr = fresh_line(4);
    u_device.line_hold[addr] = 1;
    held = read_line(addr, 0);
    wait_sent(held, "read after the core reset");
    u_device.forge(1, {old_generation, model.requests[held].tag[8:0]}, OP_MEM_DATA, rng.line(),
                   0);
    wait_cycles(20);
    u_device.line_hold.delete(addr);
    drain(3000);
    $display("responses of the old generation: %0d", u_device.stale_answered);
    for (int slice = 0; slice < 8; slice++) begin
      model.slice_occupancy[slice] = 0;
    end
    ring_read_all(1);
    ring_wait("the registers after the core reset");
  endtask

  // ======================================================================
  // core resets while a ring stop's answer waits for the ring side

  // A read enters the ring, and the core reset pin is held low for four
  // cycles from the given number of core cycles later. The read returns
  // RING_IN_RESET or RING_OK with the register's value from before or after
  // the reset, and a read sent as the reset ends has the same choice. A
  // third read must find the stop working again.
  function automatic ring_word read_around_reset(int node, int addr);
    ring_word word;
    word = ring_access(0, node, addr, '0, 0);
    word.in_reset_allowed = 1;
    word.reset_data = word.expected_data;
    return word;
  endfunction

  task automatic ring_read_across_reset(int node, int addr, int offset);
    ring_word word;
    logic [31:0] value;
    logic [31:0] mask;
    int sent_before;
    sent_before = u_ring.sent;
    word = read_around_reset(node, addr);
    while (u_ring.sent == sent_before) begin
      @(posedge core_clk);
    end
    wait_cycles(offset);
    core_reset_begin();
    wait_cycles(3);
    core_reset_end();
    void'(model.register_value(node, addr, value, mask));
    word.reset_data = value;
    void'(read_around_reset(node, addr));
    ring_wait("a register read across a core reset");
    ring_read(node, addr);
    ring_wait("a register read after a core reset");
  endtask

  // A word takes two ring cycles, ten core cycles, to pass a stop, so the
  // stop of node n raises acknowledge about 10 * (n + 1) core cycles after
  // the word entered the ring. The offsets cover the twelve cycles from
  // there, in which the answer waits for the ring side. The top's
  // GENERATION changes with every reset, and the slices' DROPPED_RESPONSES
  // are set to one to three beforehand.
  task automatic test_ring_core_reset();
    int nodes[4] = '{0, 1, 4, 8};
    int first;
    int trials;
    trials = 0;
    foreach (nodes[index]) begin
      first = 10 * (nodes[index] + 1) - 1;
      for (int offset = first; offset < first + 12; offset++) begin
        if (nodes[index] == 0) begin
          ring_read_across_reset(0, 2, offset);
        end else begin
          for (int count = 0; count <= offset % 3; count++) begin
            u_device.forge(0, make_tag(model.generation, nodes[index] - 1,
                                       PENDING_ENTRIES + count), OP_CMP, '0, 0);
          end
          wait_device_quiet(100);
          wait_cycles(10);
          ring_read_across_reset(nodes[index], 1, offset);
        end
        trials++;
      end
    end
    $display("core resets timed against ring reads: %0d, reads answered in reset: %0d",
             trials, u_ring.in_reset_answers);

    // only where the answer monitor is bound
    if (answer_windows > 0) begin
      $display("ring stop answer windows: %0d, with a core reset inside: %0d", answer_windows,
               answer_windows_reset);
      if (answer_windows_reset == 0) begin
        bench_error("no timed core reset reached a ring stop while its answer waited");
      end
    end
  endtask

  // ======================================================================
  // ring reset in mid-traffic and mid-access

  task automatic set_up_registers();
    logic [45:0] addr;
    echo_drops('{0, 0, 3, 0, 0, 0, 0, 0}, 2);
    addr = fresh_line(5);
    snoop_error_on(addr, 1);
    u_device.line_hold.delete(addr);
    drain(500);
  endtask

  task automatic test_ring_reset();
    logic [45:0] lines[$];
    int sent_before;
    set_up_registers();
    ring_read_all(1);
    ring_wait("the registers before the ring reset");

    pick_lines(lines, 3, 8, 0);
    u_device.latency_min = 10;
    u_device.latency_max = 60;
    u_device.reorder = 1;
    fork
      random_traffic(lines, 500, 50);
      random_snoops(lines, 2);
      begin
        wait_cycles(100);
        for (int round = 0; round < 3; round++) begin
          ring_read_all(0);
        end
        sent_before = u_ring.sent;
        while (u_ring.sent < sent_before + 10) begin
          @(posedge core_clk);
        end
        @(posedge ring_clk);
        ring_rst_n <= 1'b0;
        repeat (12) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        ring_release_cycle = u_ring.ring_cycle;
        ring_ready_seen = 0;
        u_ring.ring_reset_released();
        ring_wait("ring accesses after the ring reset");
        if (!ring_waiting_at_rise) begin
          bench_error("testbench had no ring word waiting when ring_in_ready rose");
        end
        $display("ring words lost in the ring reset: %0d", u_ring.lost);
      end
    join
    drain(2000);
    for (int slice = 0; slice < 8; slice++) begin
      model.slice_occupancy[slice] = 0;
    end
    ring_read_all(1);
    ring_wait("the registers after the ring reset");
  endtask

  // ======================================================================
  // every register of every stop

  task automatic test_ring();
    logic [45:0] addr;
    logic [45:0] held[$];
    u_ring.ready_percent = 40;

    // slice s drops s+1 responses and the top drops three
    echo_drops('{1, 2, 3, 4, 5, 6, 7, 8}, 3);

    // BISnp errors on slices 1 and 6, with their reads held
    addr = fresh_line(1);
    held.push_back(addr);
    snoop_error_on(addr, 1);
    addr = fresh_line(6);
    held.push_back(addr);
    snoop_error_on(addr, 2);
    for (int index = 0; index < 3; index++) begin
      addr = fresh_line(2);
      held.push_back(addr);
      u_device.line_hold[addr] = 1;
      void'(read_line(addr, 0));
    end
    wait_cycles(40);
    for (int slice = 0; slice < 8; slice++) begin
      model.slice_occupancy[slice] = (slice == 1 || slice == 6) ? 1 : (slice == 2) ? 3 : 0;
    end
    ring_read_all(1);
    ring_wait("the first register read");
    foreach (held[index]) begin
      u_device.line_hold.delete(held[index]);
    end
    drain(500);
    for (int slice = 0; slice < 8; slice++) begin
      model.slice_occupancy[slice] = 0;
    end

    // writes, which read-only registers ignore
    ring_write(0, 2, 32'h0000_007F);
    ring_write(0, 0, 32'h0000_0000);
    ring_read(0, 0);
    ring_write(0, 0, 32'h0000_0001);
    ring_read(0, 0);
    ring_write(0, 1, 32'h0000_1234);
    ring_read_all(1);
    for (int node = 1; node < 9; node++) begin
      ring_write(node, 3, 32'h0000_0011);
      ring_write(node, 0, 32'h0000_0000);
      ring_read(node, 0);
      ring_write(node, 0, 32'h0000_0002);
      ring_read(node, 0);
      ring_write(node, 2, 32'hFFFF_FFFF);
      ring_read(node, 2);
      ring_write(node, 0, 32'h0000_0001);
      ring_write(node, 1, 32'h8000_0000);
    end
    ring_read_all(1);
    ring_wait("the register writes");

    // unknown addresses, and nodes beyond the last stop
    ring_read(0, 'h03);
    ring_write(0, 'h10, 32'hCAFE_0001);
    ring_read(0, 'hFF);
    for (int node = 1; node < 9; node++) begin
      ring_read(node, 'h04);
      ring_write(node, 'h7F, 32'hCAFE_0000 + 32'(node));
      ring_read(node, 'hFF);
    end
    for (int node = 9; node < 16; node++) begin
      ring_read(node, 'h01);
      ring_write(node, 'h00, 32'hBEEF_0000 + 32'(node));
    end
    for (int node = 0; node < 16; node += 5) begin
      ring_answered(node[0], node, node % 4, 32'h5A5A_0000 + 32'(node), 2'(1 + node % 3));
    end
    ring_wait("unknown registers, nodes and answered words");

    // a long burst in order, with ring_out stalled at random
    for (int index = 0; index < 40; index++) begin
      int node;
      node = rng.below(11);
      if (rng.percent(30)) begin
        ring_write(node, rng.below(5), 32'(rng.next()));
      end else begin
        ring_read(node, rng.below(5));
      end
    end
    ring_wait("the burst");
    ring_read_all(1);
    ring_wait("the final register read");
  endtask

  // ======================================================================
  // misfit S2M responses

  task automatic test_bad_tags();
    logic [45:0] addr;
    logic [45:0] lines[$];
    logic [15:0] tag;
    int read;
    int write;
    logic [6:0] generation;
    generation = model.generation;
    u_device.latency_min = 30;
    u_device.latency_max = 30;

    // another generation, a wrong opcode and an NDR, all for a read in flight
    addr = fresh_line(2);
    u_device.line_hold[addr] = 1;
    read = read_line(addr, 0);
    wait_sent(read, "read with forged responses");
    tag = model.requests[read].tag;
    u_device.forge(1, {generation + 7'd1, tag[8:0]}, OP_MEM_DATA, rng.line(), 0);
    u_device.forge(0, {generation + 7'd3, tag[8:0]}, OP_CMP, '0, 0);
    u_device.forge(1, tag, 3'b001, rng.line(), 0);
    u_device.forge(0, tag, OP_CMP, '0, 0);
    wait_device_quiet(100);
    wait_cycles(20);
    u_device.line_hold.delete(addr);
    wait_retired(read, "read after forged responses");

    // a DRS and a wrong opcode for a write in flight
    addr = fresh_line(1);
    u_device.line_hold[addr] = 1;
    write = write_line(addr, random_be(), 0);
    wait_sent(write, "write with forged responses");
    tag = model.requests[write].tag;
    u_device.forge(1, tag, OP_MEM_DATA, rng.line(), 0);
    u_device.forge(0, tag, 3'b101, '0, 0);
    wait_device_quiet(100);
    wait_cycles(20);
    u_device.line_hold.delete(addr);
    void'(read_line(addr, 0));

    // entry indices beyond the table, and an entry that holds nothing
    u_device.forge(1, make_tag(generation, 3, PENDING_ENTRIES), OP_MEM_DATA, rng.line(), 0);
    u_device.forge(0, make_tag(generation, 4, 63), OP_CMP, '0, 0);
    u_device.forge(1, make_tag(generation, 0, 50), OP_MEM_DATA, rng.line(), 0);
    u_device.forge(0, make_tag(generation, 5, 7), OP_CMP, '0, 0);
    drain(500);

    // every entry of slice 6 but the one at the device, which includes a
    // read that is allocated and waits behind it
    addr = fresh_line(6);
    u_device.line_hold[addr] = 1;
    read = read_line(addr, 0);
    void'(read_line(addr, 0));
    wait_sent(read, "read ahead of a blocked read");
    wait_cycles(20);
    tag = model.requests[read].tag;
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (entry != int'(tag[5:0])) begin
        u_device.forge(1, make_tag(generation, 6, entry), OP_MEM_DATA, rng.line(), 0);
      end
    end
    wait_device_quiet(200);
    wait_cycles(20);
    u_device.line_hold.delete(addr);
    drain(500);

    // duplicates of a response that has already retired its entry
    addr = fresh_line(4);
    write = write_line(addr, random_be(), 0);
    wait_retired(write, "write before its duplicate NDR");
    u_device.forge(0, model.requests[write].tag, OP_CMP, '0, 0);
    addr = fresh_line(0);
    read = read_line(addr, 0);
    wait_retired(read, "read before its duplicate DRS");
    u_device.forge(1, model.requests[read].tag, OP_MEM_DATA, rng.line(), 0);
    drain(500);

    // the bridge keeps working, the forged slices included
    pick_lines(lines, 2, 8, 0);
    u_device.latency_min = 5;
    u_device.latency_max = 50;
    u_device.reorder = 1;
    random_traffic(lines, 300, 50);
    drain(2000);
    ring_read_all(1);
    ring_wait("the drop counters");

    saturate_counters(generation);
  endtask

  // Drives the 16-bit counters of the top and of two slices past 65,535:
  // NDRs for entries beyond the table to slice 6, DRS of another generation
  // to the top, and second BISnps to a line of slice 1 that holds one. The
  // three streams run side by side.
  task automatic saturate_counters(logic [6:0] generation);
    logic [45:0] addr;
    int read;
    int entry;
    addr = fresh_line(1);
    u_device.line_hold[addr] = 1;
    read = read_line(addr, 0);
    wait_sent(read, "read under a held BISnp");
    void'(u_device.push_snoop(addr, 4'd2, 0, 0));
    wait_cycles(20);
    for (int index = 0; index < 65540; index++) begin
      while (u_device.owed() >= 16 || u_device.snoop_queue.size() >= 8) begin
        @(posedge core_clk);
      end
      entry = PENDING_ENTRIES + index % (64 - PENDING_ENTRIES);
      u_device.forge(0, make_tag(generation, 6, entry), OP_CMP, '0, 0);
      u_device.forge(1, make_tag(generation + 7'd1, index % 8, index % 64), OP_MEM_DATA, '0, 0);
      void'(u_device.push_snoop(addr, 4'(index % 3), 0, 1));
    end
    wait_device_quiet(200);
    u_device.line_hold.delete(addr);
    drain(500);
    ring_read_all(0);
    ring_wait("the saturated counters");
  endtask

  // ======================================================================
  // responses for entries that have no request at the device

  task automatic test_stray();
    u_device.latency_min = 20;
    u_device.latency_max = 20;
    drs_for_write();
    drs_before_memrd();
    ndr_before_rwd();
    duplicate_after_reuse(3, 0);
    duplicate_after_reuse(2, 1);
    other_generation_at_device();
    for (int slice = 0; slice < 8; slice++) begin
      model.slice_occupancy[slice] = 0;
    end
    ring_read_all(1);
    ring_wait("the drop counters after the stray responses");
  endtask

  task automatic wait_accepted(int seq, string what);
    int limit;
    limit = cycle_now + 400;
    while (!model.requests.exists(seq) && cycle_now < limit) begin
      @(posedge core_clk);
    end
    if (!model.requests.exists(seq)) begin
      bench_error($sformatf("%s was never accepted", what));
      finish_run();
    end
  endtask

  // Slice 7 is full with 35 held reads and a write, and more reads wait
  // for an entry. The device sends a DRS with the write's tag two cycles
  // ahead of the write's own NDR. The NDR frees the entry for the next
  // read while the DRS may still be on its way behind the beat token, and
  // that read must not take the DRS as its own.
  task automatic drs_for_write();
    logic [45:0] held[$];
    int reads[$];
    int waiting[$];
    logic [45:0] addr;
    int write;
    logic [15:0] tag;
    for (int index = 0; index < PENDING_ENTRIES - 1; index++) begin
      held.push_back(fresh_line(7));
      u_device.line_hold[held[index]] = 1;
      reads.push_back(read_line(held[index], 0));
    end
    foreach (reads[index]) begin
      wait_sent(reads[index], "held read in slice 7");
    end
    addr = fresh_line(7);
    u_device.line_latency[addr] = 40;
    write = write_line(addr, random_be(), 0);
    wait_sent(write, "write that gets a DRS");
    if (finishing) begin
      return;
    end
    tag = model.requests[write].tag;
    u_device.forge(1, tag, OP_MEM_DATA, rng.line(), model.requests[write].sent_cycle + 38);
    for (int index = 0; index < 4; index++) begin
      waiting.push_back(read_line(fresh_line(7), 0));
    end
    wait_sent(waiting[0], "read that takes the write's entry");
    if (finishing) begin
      return;
    end
    if (tag_entry(model.requests[waiting[0]].tag) != tag_entry(tag)) begin
      bench_error($sformatf("read after the write's NDR took entry %0d, not the write's entry %0d",
                            tag_entry(model.requests[waiting[0]].tag), tag_entry(tag)));
    end
    foreach (held[index]) begin
      u_device.line_hold.delete(held[index]);
    end
    drain(2000);
  endtask

  // A read's MemRd waits at a stalled m2s_req while DRS of the current
  // generation come for every entry of its slice, its own included.
  task automatic drs_before_memrd();
    int read;
    u_device.req_ready_percent = 0;
    read = read_line(fresh_line(7), 0);
    wait_accepted(read, "read held at m2s_req");
    wait_cycles(30);
    if (!m2s_req_valid || request_sent(read)) begin
      bench_error("the read's MemRd is not waiting at m2s_req");
    end
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      u_device.forge(1, make_tag(model.generation, 7, entry), OP_MEM_DATA, rng.line(), 0);
    end
    wait_device_quiet(300);
    wait_cycles(30);
    u_device.req_ready_percent = 100;
    wait_retired(read, "read whose MemRd waited");
    drain(500);
  endtask

  // The same for NDRs, with a write's RwD waiting at a stalled m2s_rwd and
  // a read of its line behind it, which must return the write's data.
  task automatic ndr_before_rwd();
    logic [45:0] addr;
    int write;
    int read;
    u_device.rwd_ready_percent = 0;
    addr = fresh_line(5);
    write = write_line(addr, random_be(), 0);
    read = read_line(addr, 0);
    wait_accepted(read, "read behind a write held at m2s_rwd");
    wait_cycles(40);
    if (!m2s_rwd_valid || request_sent(write)) begin
      bench_error("the write's RwD is not waiting at m2s_rwd");
    end
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      u_device.forge(0, make_tag(model.generation, 5, entry), OP_CMP, '0, 0);
    end
    wait_device_quiet(300);
    wait_cycles(30);
    u_device.rwd_ready_percent = 100;
    wait_retired(read, "read behind the write");
    drain(500);
  endtask

  // A duplicate of the response that retired an entry's last request, sent
  // while the entry holds a new request of the same kind that waits at a
  // stalled M2S port. Held reads fill the rest of the slice, so the new
  // request must take that entry. A write gets a read of its line behind
  // it, which can only be allocated once the write has retired.
  task automatic duplicate_after_reuse(int slice, bit write);
    logic [45:0] entry_line[PENDING_ENTRIES];
    int entry_read[PENDING_ENTRIES];
    int entries[$];
    logic [45:0] addr;
    int entry;
    int later;
    entry = PENDING_ENTRIES / 2;
    fill_with_held_reads(slice, entry_line, entry_read);
    entries.push_back(entry);
    free_entries(entries, entry_line, entry_read);
    if (write) begin
      later = write_line(fresh_line(slice), random_be(), 0);
      wait_retired(later, "write before its entry is reused");
    end

    addr = fresh_line(slice);
    if (write) begin
      u_device.rwd_ready_percent = 0;
      later = write_line(addr, random_be(), 0);
      void'(read_line(addr, 0));
      wait_completed(later, "write held at m2s_rwd");
    end else begin
      u_device.req_ready_percent = 0;
      later = read_line(addr, 0);
      wait_accepted(later, "read held at m2s_req");
    end
    wait_cycles(40);
    if (write ? !m2s_rwd_valid : !m2s_req_valid) begin
      bench_error($sformatf("the reused entry's %s is not waiting at the M2S port",
                            write ? "RwD" : "MemRd"));
    end
    u_device.forge(!write, make_tag(model.generation, slice, entry), write ? OP_CMP : OP_MEM_DATA,
                   write ? '0 : rng.line(), 0);
    wait_device_quiet(100);
    wait_cycles(30);
    u_device.req_ready_percent = 100;
    u_device.rwd_ready_percent = 100;
    wait_retired(later, "request in the reused entry");
    if (finishing) begin
      return;
    end
    if (tag_entry(model.requests[later].tag) != entry) begin
      bench_error($sformatf("request after entry %0d was freed took entry %0d", entry,
                            tag_entry(model.requests[later].tag)));
    end
    for (int index = 0; index < PENDING_ENTRIES; index++) begin
      u_device.line_hold.delete(entry_line[index]);
    end
    drain(1000);
  endtask

  // An NDR and a DRS of other generations whose slice and entry name a
  // write and a read at the device. The top drops both, and must not take
  // either as the answer of the request in that entry.
  task automatic other_generation_at_device();
    logic [45:0] write_addr;
    logic [45:0] read_addr;
    int write;
    int read;
    write_addr = fresh_line(6);
    read_addr = fresh_line(6);
    u_device.line_hold[write_addr] = 1;
    u_device.line_hold[read_addr] = 1;
    write = write_line(write_addr, random_be(), 0);
    read = read_line(read_addr, 0);
    wait_sent(write, "held write");
    wait_sent(read, "held read");
    if (finishing) begin
      return;
    end
    u_device.forge(0, {model.generation + 7'd1, model.requests[write].tag[8:0]}, OP_CMP, '0, 0);
    u_device.forge(1, {model.generation + 7'd5, model.requests[read].tag[8:0]}, OP_MEM_DATA,
                   rng.line(), 0);
    wait_device_quiet(100);
    wait_cycles(20);
    u_device.line_hold.delete(write_addr);
    u_device.line_hold.delete(read_addr);
    wait_retired(write, "write after an NDR of another generation");
    wait_retired(read, "read after a DRS of another generation");
    drain(500);
  endtask

  // ======================================================================
  // unloaded latency to the nearest and farthest slices, then a mixed load

  task automatic test_latency();
    int worst_read;
    int worst_snoop;
    int read;
    int latency;
    int decision;
    u_device.latency_min = 20;
    u_device.latency_max = 20;
    model.snoop_immediate_slack = 9;
    model.snoop_release_slack = 16;
    worst_read = 0;
    worst_snoop = 0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 3; index++) begin
        read = read_line(fresh_line(slice), 0);
        drain(200);
        latency = model.requests[read].sent_cycle - model.requests[read].accept_cycle;
        if (latency > 10) begin
          bench_error($sformatf("read to slice %0d reached m2s_req %0d cycles after fab_req",
                                slice, latency));
        end
        if (latency > worst_read) begin
          worst_read = latency;
        end
      end
    end

    // The output port register takes the BIRsp on the edge after the
    // decision, so the decision cycle is one less than the distance between
    // the two transfers.
    for (int slice = 0; slice < 8; slice++) begin
      void'(u_device.push_snoop(fresh_line(slice), 4'(slice % 3), 0, 0));
      drain(200);
      latency = u_device.last_birsp_cycle - u_device.last_snoop_cycle;
      decision = latency - 1;
      if (decision > 8) begin
        bench_error($sformatf("BISnp of a line in slice %0d decided in cycle %0d, after cycle 8",
                              slice, decision));
      end
      if (latency > worst_snoop) begin
        worst_snoop = latency;
      end
    end
    $display("worst fab_req to m2s_req: %0d cycles (bound 10)", worst_read);
    $display("worst s2m_bisnp to m2s_birsp: %0d cycles (bound 9)", worst_snoop);
    $display("FIGURE bisnp_decision_cycles %0d", worst_snoop - 1);

    // Two DRS back to back into one slice, and nothing after them. The
    // device holds both reads' data until both are due, and then returns
    // them together.
    for (int slice = 0; slice < 8; slice++) begin
      logic [45:0] pair[2];
      int reads[2];
      foreach (pair[index]) begin
        pair[index] = fresh_line(slice);
        u_device.line_hold[pair[index]] = 1;
        reads[index] = read_line(pair[index], 0);
      end
      foreach (reads[index]) begin
        wait_sent(reads[index], "read of a DRS pair");
      end
      wait_cycles(30);
      foreach (pair[index]) begin
        u_device.line_hold.delete(pair[index]);
      end
      drain(200);
    end

    mixed_load();
  endtask

  // Reads and writes alternate one to one, each kind streaming over its own
  // lines, against the 250-cycle device with every ready high. With a slice
  // given, both streams keep to the lines of that slice. The rate takes about
  // 11,000 cycles to settle, so the load prints every 1,024-cycle window and
  // the figure counts from count_from to the end of the load.
  function automatic logic [45:0] mixed_line(logic [45:0] base, int index, int slice);
    if (slice < 0) begin
      return base + 46'(index);
    end
    return line_in_slice(base + 46'(8 * index), slice);
  endfunction

  task automatic mixed_phase(string name, logic [45:0] read_base, logic [45:0] write_base,
                             int slice, int load_cycles, int count_from, output real figure);
    int load_start;
    int load_end;
    int window_count;
    int count_start;
    int count_end;
    int line;
    int stalls;
    u_device.latency_min = 250;
    u_device.latency_max = 250;
    load_start = cycle_now;
    load_end = load_start + load_cycles;
    line = 0;
    stalls = 0;
    fork
      begin
        while (cycle_now < load_end) begin
          while (u_fabric.waiting() >= 4) begin
            @(posedge core_clk);
          end
          if (line % 2 == 0) begin
            void'(read_line(mixed_line(read_base, line / 2, slice), 0));
          end else begin
            void'(write_line(mixed_line(write_base, line / 2, slice), '1, 0));
          end
          line++;
        end
      end
      begin
        for (int window = 0; window < load_cycles; window += 1024) begin
          wait_until_cycle(load_start + window);
          window_count = u_fabric.read_responses + u_fabric.write_responses;
          if (window == count_from) begin
            count_start = window_count;
          end
          while (cycle_now < load_start + window + 1024) begin
            @(posedge core_clk);
            if (window >= count_from) begin
              stalls += int'(fab_req_valid && !fab_req_ready);
            end
          end
          window_count = u_fabric.read_responses + u_fabric.write_responses - window_count;
          $display("%s: cycles %0d to %0d, %.2f bytes per cycle", name, window, window + 1024,
                   64.0 * real'(window_count) / 1024.0);
        end
        count_end = u_fabric.read_responses + u_fabric.write_responses;
      end
    join
    figure = 64.0 * real'(count_end - count_start) / real'(load_cycles - count_from);
    $display("%s: %.2f bytes per cycle over cycles %0d to %0d of the load, fab_req held off in %0d of them",
             name, figure, count_from, load_cycles, stalls);
    if (count_end == count_start) begin
      bench_error($sformatf("no request completed in the counted cycles of the %s", name));
    end
    drain(4000);
  endtask

  // The read base folds to slice 2 and the write base to slice 4, so a read
  // and the write after it never share a slice and every slice takes both.
  // The one-slice load then keeps both streams in slice 2, where the 36
  // pending entries bound the rate. Neither figure has a bound, because the
  // throughput limit covers streams of one kind only.
  task automatic mixed_load();
    real figure;
    real slice_figure;
    $display("mixed load: reads from line %h (slice %0d) and writes from line %h (slice %0d) alternating, sequential lines, 250-cycle device, every ready high",
             46'h0000_0040_0000, slice_of(46'h0000_0040_0000),
             46'h0000_0080_0000, slice_of(46'h0000_0080_0000));
    mixed_phase("mixed load", 46'h0000_0040_0000, 46'h0000_0080_0000, -1, 16384, 12288, figure);
    $display("FIGURE mixed_bytes_per_cycle %.2f", figure);

    $display("one-slice load: reads and writes alternating over lines of slice 2 only, each kind on its own lines, 250-cycle device, every ready high");
    mixed_phase("one-slice load", 46'h0000_0040_0000, 46'h0000_0080_0000, 2, 6144, 2048,
                slice_figure);
  endtask

  // ======================================================================
  // run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    if (test_name == "ring" || test_name == "ring_reset") begin
      ring_period_ns = 5.013;
    end
    model = new();
    rng = new(longint'(seed) * 4 + 4);
    u_fabric.reseed(longint'(seed) * 4 + 1);
    u_device.reseed(longint'(seed) * 4 + 2);
    u_ring.reseed(longint'(seed) * 4 + 3);

    fork
      forever begin
        #(core_period_ns * 0.5 * 1ns);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase_ns * 1ns);
        forever begin
          #(ring_period_ns * 0.5 * 1ns);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    case (test_name)
      "workload": watchdog_cycles = 12000;
      "random", "backpressure", "ring", "collide", "full", "latency": watchdog_cycles = 30000;
      "bad_tags": watchdog_cycles = 100000;
      "core_reset", "ring_core_reset": watchdog_cycles = 30000;
      default: watchdog_cycles = 15000;
    endcase
    fork
      begin
        while (cycle_now < watchdog_cycles) begin
          @(posedge core_clk);
        end
        bench_error($sformatf("watchdog: run %s still going after %0d cycles", test_name,
                              watchdog_cycles));
        finish_run();
      end
    join_none

    // Both resets low together clear the generation. The ring leaves reset
    // first, so the end of the core reset advances the generation to 1.
    model.both_resets();
    fork
      begin
        repeat (16) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        ring_monitor <= 1'b1;
        ring_release_cycle = u_ring.ring_cycle;
      end
      begin
        repeat (150) @(posedge core_clk);
      end
    join
    core_rst_n <= 1'b1;
    core_monitor <= 1'b1;
    core_release_cycle = cycle_now;
    model.core_reset_release(1'b1);
    wait_cycles(20);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "collide": test_collide();
      "bisnp": test_bisnp();
      "backpressure": test_backpressure();
      "full": test_full();
      "core_reset": begin
        test_core_reset();
        test_ring_core_reset();
      end
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "bad_tags": begin
        test_bad_tags();
        test_stray();
      end
      "latency": test_latency();
      "stray": test_stray();
      "ring_core_reset": test_ring_core_reset();
      default: bench_error($sformatf("no run named %s", test_name));
    endcase
    drain(4000);
    ring_wait("the end of the run");
    finish_run();
  end

endmodule
