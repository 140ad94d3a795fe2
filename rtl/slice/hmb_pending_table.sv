// Pending table: one entry per request from allocation to retirement
//
// Requests to one line form a chain in arrival order. A new request is compared
// with every live entry; if the line has a tail, the request becomes the new
// tail behind it (blocked), or, for a write behind an unissued write, merges
// into that entry's line instead. Only chain heads are issued, and a response
// retires the head and releases its successor. An entry that holds a deferred
// BITag stays allocated after it retires until its release has been sent.
module hmb_pending_table
  import hmb_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      scan_en,

  // allocation
  input  logic                                      candidate_valid,
  input  logic                                      candidate_write,
  input  logic [FABRIC_ID_BITS-1:0]                 candidate_id,
  input  logic [ADDR_BITS-1:0]                      candidate_addr,
  output logic                                      candidate_take,
  input  logic                                      write_path_free,

  input  logic                                      entry_available,
  input  logic [ENTRY_BITS-1:0]                     entry_head,
  output logic                                      entry_pop,
  output logic                                      entry_push,
  output logic [ENTRY_BITS-1:0]                     entry_push_index,

  input  logic                                      line_available,
  input  logic [MERGE_LINE_BITS-1:0]                line_head,

  // merge buffer writes
  output logic                                      write_start,
  output logic                                      write_merge,
  output logic [MERGE_LINE_BITS-1:0]                write_line,
  output logic [ENTRY_BITS-1:0]                     write_entry,
  input  logic                                      write_done,
  input  logic                                      write_done_merge,
  input  logic [ENTRY_BITS-1:0]                     write_done_entry,

  // S2M responses
  input  logic                                      rsp_valid,
  input  logic                                      rsp_drs,
  input  logic [2:0]                                rsp_opcode,
  input  logic [ENTRY_BITS-1:0]                     rsp_entry,
  output logic                                      rsp_retired,
  output logic                                      rsp_dropped,
  output logic [FABRIC_ID_BITS-1:0]                 rsp_fabric_id,

  // conflict check
  output logic [PENDING_ENTRIES-1:0]                entry_valid,
  output logic [PENDING_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr,
  output logic [PENDING_ENTRIES-1:0]                entry_holds_bitag,
  output logic [PENDING_ENTRIES-1:0]                entry_snoop_target,
  output logic [PENDING_ENTRIES-1:0]                entry_retire,
  input  logic [PENDING_ENTRIES-1:0]                bitag_load,
  input  logic [PENDING_ENTRIES-1:0]                bitag_keep,
  input  logic [BITAG_BITS-1:0]                     snp_bitag,

  // issue
  input  logic                                      req_credit,
  input  logic                                      drain_busy,
  output logic                                      issue_valid,
  output logic                                      issue_write,
  output logic [ENTRY_BITS-1:0]                     issue_entry,
  output logic [ADDR_BITS-1:0]                      issue_addr,
  output logic [MERGE_LINE_BITS-1:0]                issue_line,

  // deferred BIRsp
  input  logic                                      snp_credit,
  output logic                                      release_valid,
  output logic [BITAG_BITS-1:0]                     release_bitag
);

  localparam int E = PENDING_ENTRIES;

  // entry state
  logic [E-1:0]                      valid;
  logic [E-1:0]                      retired;
  logic [E-1:0]                      blocked;
  logic [E-1:0]                      issued;
  logic [E-1:0]                      tail;
  logic [E-1:0]                      younger_write;
  logic [E-1:0]                      filling;
  logic [E-1:0]                      merge_pending;
  logic [E-1:0]                      bitag_valid;
  logic [E-1:0][ENTRY_BITS-1:0]      next;
  logic [E-1:0][BITAG_BITS-1:0]      bitag;

  // entry fields written at allocation
  logic [E-1:0]                      write;
  logic [E-1:0][ADDR_BITS-1:0]       addr;
  logic [E-1:0][FABRIC_ID_BITS-1:0]  fabric_id;
  logic [E-1:0][MERGE_LINE_BITS-1:0] line;

  // Every request that is taken takes the free head entry, so the request
  // queue and the tag pool need no result of the address compare. A write
  // that merges leaves its entry parked, as if retired, and the entry is
  // freed like one. The entry taken on the last edge is seen through the
  // registered allocated and allocated_select until its own flags follow a
  // cycle later, which keeps the compare off all but a few flops.
  logic         allocated;
  logic [E-1:0] allocated_select;
  logic         allocated_blocked;
  logic         allocated_merged;
  logic [E-1:0] new_entry;
  logic [E-1:0] parked_entry;
  logic [E-1:0] valid_now;
  logic [E-1:0] retired_now;
  logic [E-1:0] blocked_now;
  logic [E-1:0] live;

  assign new_entry = allocated_select & {E{allocated}};
  assign parked_entry = new_entry & {E{allocated_merged}};
  assign valid_now = valid | new_entry;
  assign retired_now = retired | parked_entry;
  assign blocked_now = (blocked & ~new_entry) | (new_entry & {E{allocated_blocked}});
  assign live = valid_now & ~retired_now;

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [E-1:0] one_hot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < E; i++) begin
      index = index | ({ENTRY_BITS{one_hot[i]}} & ENTRY_BITS'(i));
    end
    return index;
  endfunction

  // retirement by the response in the input register
  logic [E-1:0]            releasing;
  logic [E-1:0]            release_select;
  logic                    release_go;
  logic [E-1:0]            rsp_select;
  logic [E-1:0]            retire;
  logic                    retire_any;
  logic                    retire_keeps_entry;
  logic                    retire_frees;
  logic [ENTRY_BITS-1:0]   successor;
  logic                    has_successor;
  logic [E-1:0]            released;
  logic                    rsp_known;

  assign rsp_known = rsp_valid & (rsp_opcode == (rsp_drs ? OP_MEM_DATA : OP_CMP));

  always_comb begin
    successor = '0;
    has_successor = 1'b0;
    rsp_fabric_id = '0;
    for (int i = 0; i < E; i++) begin
      rsp_select[i] = (rsp_entry == ENTRY_BITS'(i));
      retire[i] = rsp_known & rsp_select[i] & live[i] & issued[i] & (write[i] ^ rsp_drs);
      successor = successor | ({ENTRY_BITS{rsp_select[i]}} & next[i]);
      has_successor = has_successor | (rsp_select[i] & ~tail[i]);
      rsp_fabric_id = rsp_fabric_id | ({FABRIC_ID_BITS{rsp_select[i]}} & fabric_id[i]);
    end
  end

  assign retire_any = |retire;
  assign retire_keeps_entry = |(retire & bitag_valid);
  assign retire_frees = retire_any & ~retire_keeps_entry & ~release_go;
  assign rsp_retired = retire_any;
  assign rsp_dropped = rsp_valid & ~retire_any;

  always_comb begin
    for (int i = 0; i < E; i++) begin
      released[i] = retire_any & has_successor & (successor == ENTRY_BITS'(i));
    end
  end

  // issue: round-robin among ready reads, one write picked a cycle ahead
  logic [E-1:0]               read_request;
  logic [E-1:0]               read_grant;
  logic [E-1:0]               read_taken;
  logic [E-1:0]               write_request;
  logic [E-1:0]               write_grant;
  logic [E-1:0]               pick;
  logic [MERGE_LINE_BITS-1:0] pick_line;
  logic                       pick_ready;
  logic                       prefer_write;
  logic                       read_any;
  logic                       write_go;
  logic                       read_go;
  logic [E-1:0]               write_selected;
  logic [E-1:0]               issue_select;

  assign read_request = live & ~write & ~blocked_now & ~issued;
  assign write_request = live & write & ~blocked_now & ~issued & ~filling & ~merge_pending;

  assign read_any = |read_request;
  assign pick_ready = |(pick & ~merge_pending);
  assign write_go = req_credit & pick_ready & ~drain_busy & (prefer_write | ~read_any);
  assign read_go = req_credit & read_any & ~write_go;
  assign write_selected = pick & {E{write_go}};
  assign read_taken = read_grant & {E{read_go}};
  assign issue_select = write_selected | read_taken;

  hmb_round_robin #(.WIDTH(E)) u_read_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (read_request),
    .taken   (read_taken),
    .grant   (read_grant)
  );

  hmb_round_robin #(.WIDTH(E)) u_write_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (write_request & ~write_selected),
    .taken   (write_selected),
    .grant   (write_grant)
  );

  // The write pick is registered to keep the arbiter off the merge decision.
  // A pick whose line took a merge since is held back by merge_pending.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick <= '0;
      prefer_write <= 1'b0;
    end else begin
      pick <= write_grant;
      if (write_go) begin
        prefer_write <= 1'b0;
      end else if (read_go && pick_ready && !drain_busy) begin
        prefer_write <= 1'b1;
      end
    end
  end

  logic [MERGE_LINE_BITS-1:0] grant_line;

  always_comb begin
    grant_line = '0;
    for (int i = 0; i < E; i++) begin
      grant_line = grant_line | ({MERGE_LINE_BITS{write_grant[i]}} & line[i]);
    end
  end

  always_ff @(posedge clk) begin
    pick_line <= grant_line;
  end

  always_comb begin
    issue_addr = '0;
    for (int i = 0; i < E; i++) begin
      issue_addr = issue_addr | ({ADDR_BITS{issue_select[i]}} & addr[i]);
    end
  end

  assign issue_valid = write_go | read_go;
  assign issue_write = write_go;
  assign issue_entry = encode(issue_select);
  assign issue_line = pick_line;

  // allocation compare against every live entry
  logic [E-1:0]               free_head;
  logic [E-1:0]               load;
  logic [E-1:0]               line_match;
  logic [E-1:0]               tail_match;
  logic [E-1:0]               mergeable;
  logic                       has_tail;
  logic                       merge_any;
  logic                       candidate_ready;
  logic                       room;
  logic [MERGE_LINE_BITS-1:0] merge_line;

  always_comb begin
    for (int i = 0; i < E; i++) begin
      free_head[i] = entry_available & (entry_head == ENTRY_BITS'(i));
      load[i] = candidate_valid & free_head[i];
      line_match[i] = live[i] & (addr[i] == candidate_addr);
      tail_match[i] = line_match[i] & tail[i] & ~retire[i];
      mergeable[i] = candidate_write & tail_match[i] & write[i] & ~issued[i] & ~merge_pending[i] & ~released[i] & ~write_selected[i];
    end
  end

  assign has_tail = |tail_match;
  assign merge_any = |mergeable;
  assign candidate_ready = candidate_valid & (~candidate_write | write_path_free);
  assign room = entry_available & (~candidate_write | line_available);
  assign candidate_take = candidate_ready & room;
  assign entry_pop = candidate_take;

  always_comb begin
    merge_line = '0;
    for (int i = 0; i < E; i++) begin
      merge_line = merge_line | ({MERGE_LINE_BITS{mergeable[i]}} & line[i]);
    end
  end

  assign write_start = candidate_take & candidate_write;
  assign write_merge = merge_any;
  assign write_line = merge_any ? merge_line : line_head;
  assign write_entry = merge_any ? encode(mergeable) : entry_head;

  // Retired entries that are still allocated leave one per cycle: those that
  // hold a BITag once their release can be sent, and those parked by a merge
  // or by a retire in a cycle in which another entry left. The free list
  // takes one index per cycle, so these go first and a retire in the same
  // cycle is parked.
  assign releasing = valid_now & retired_now & (~bitag_valid | {E{snp_credit}});
  assign release_go = |releasing;
  assign release_valid = |(release_select & bitag_valid);

  hmb_round_robin #(.WIDTH(E)) u_release_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (releasing),
    .taken   (release_select),
    .grant   (release_select)
  );

  always_comb begin
    release_bitag = '0;
    for (int i = 0; i < E; i++) begin
      release_bitag = release_bitag | ({BITAG_BITS{release_select[i]}} & bitag[i]);
    end
  end

  assign entry_push = retire_frees | release_go;
  assign entry_push_index = retire_frees ? rsp_entry : encode(release_select);

  // entry state updates
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= candidate_take;
    end
  end

  always_ff @(posedge clk) begin
    allocated_select <= free_head;
    allocated_blocked <= has_tail;
    allocated_merged <= merge_any;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      retired <= '0;
      blocked <= '0;
      issued <= '0;
      tail <= '0;
      younger_write <= '0;
      filling <= '0;
      merge_pending <= '0;
      bitag_valid <= '0;
    end else begin
      for (int i = 0; i < E; i++) begin
        if ((retire[i] && !bitag_valid[i] && !release_go) || release_select[i]) begin
          valid[i] <= 1'b0;
        end else if (new_entry[i]) begin
          valid[i] <= 1'b1;
        end

        if (load[i]) begin
          retired[i] <= 1'b0;
        end else if (parked_entry[i] || (retire[i] && (bitag_valid[i] || release_go))) begin
          retired[i] <= 1'b1;
        end

        blocked[i] <= blocked_now[i] & ~released[i];

        if (load[i]) begin
          issued[i] <= 1'b0;
        end else if (issue_select[i]) begin
          issued[i] <= 1'b1;
        end

        // the tail is unique, so a match that cannot merge means a new tail
        if (load[i]) begin
          tail[i] <= 1'b1;
        end else if (candidate_take && tail_match[i] && !mergeable[i]) begin
          tail[i] <= 1'b0;
        end

        // Entries older than a merge target already have a younger write, so
        // the flag is set without waiting for the merge decision.
        if (load[i]) begin
          younger_write[i] <= 1'b0;
        end else if (candidate_take && candidate_write && line_match[i] && !mergeable[i]) begin
          younger_write[i] <= 1'b1;
        end

        if (load[i]) begin
          filling[i] <= candidate_write;
        end else if (write_done && !write_done_merge && write_done_entry == ENTRY_BITS'(i)) begin
          filling[i] <= 1'b0;
        end

        if (load[i]) begin
          merge_pending[i] <= 1'b0;
        end else if (candidate_take && mergeable[i]) begin
          merge_pending[i] <= 1'b1;
        end else if (write_done && write_done_merge && write_done_entry == ENTRY_BITS'(i)) begin
          merge_pending[i] <= 1'b0;
        end

        if (load[i]) begin
          bitag_valid[i] <= 1'b0;
        end else if (bitag_keep[i]) begin
          bitag_valid[i] <= 1'b1;
        end
      end
    end
  end

  // A next pointer counts only while its entry is not a tail, so it is
  // written on every tail match and the tail flag decides.
  always_ff @(posedge clk) begin
    for (int i = 0; i < E; i++) begin
      if (candidate_valid && tail_match[i]) begin
        next[i] <= entry_head;
      end
      if (bitag_load[i]) begin
        bitag[i] <= snp_bitag;
      end
    end
  end

  // allocation fields, clock gated per entry; the free head is written
  // whenever a candidate is offered, since no other logic reads a free entry
  genvar entry;

  for (entry = 0; entry < E; entry++) begin : g_entry
    logic                       entry_clk;
    logic                       entry_write;
    logic [ADDR_BITS-1:0]       entry_line_addr;
    logic [FABRIC_ID_BITS-1:0]  entry_fabric_id;
    logic [MERGE_LINE_BITS-1:0] entry_line;

    always_ff @(posedge entry_clk) begin
      entry_write <= candidate_write;
      entry_line_addr <= candidate_addr;
      entry_fabric_id <= candidate_id;
      entry_line <= line_head;
    end

    assign write[entry] = entry_write;
    assign addr[entry] = entry_line_addr;
    assign fabric_id[entry] = entry_fabric_id;
    assign line[entry] = entry_line;

    hmb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
  end

  // conflict check view
  assign entry_valid = valid_now;
  assign entry_addr = addr;
  assign entry_holds_bitag = valid_now & bitag_valid;
  assign entry_snoop_target = live & (write | issued) & ~younger_write;
  assign entry_retire = retire;

endmodule
