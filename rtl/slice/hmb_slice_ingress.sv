// Slice input registers, request queue and request credit return
//
// Every t2s_ channel is captured in a port register. Request headers then wait
// in a queue of two slots, each with room for the two beats of a write, until
// the pending table takes them. A read that finds the queue empty is offered
// straight from its port register, so it is allocated on the next edge. A taken
// read frees its slot at once; a taken write keeps its slot until the merge
// buffer has copied both beats, and the credit goes back when the slot is free.
module hmb_slice_ingress
  import hmb_pkg::*;
(
  input  logic                         clk,
  input  logic                         port_reset_n,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         t2s_req_valid,
  input  logic                         t2s_req_write,
  input  logic [FABRIC_ID_BITS-1:0]    t2s_req_id,
  input  logic [ADDR_BITS-1:0]         t2s_req_addr,

  input  logic                         t2s_dat_valid,
  input  logic                         t2s_dat_rsp,
  input  logic [BEAT_BITS-1:0]         t2s_dat_data,
  input  logic [BEAT_BYTES-1:0]        t2s_dat_be,

  input  logic                         t2s_rsp_valid,
  input  logic                         t2s_rsp_drs,
  input  logic [2:0]                   t2s_rsp_opcode,
  input  logic [ENTRY_BITS-1:0]        t2s_rsp_entry,
  input  logic                         t2s_rsp_poison,

  input  logic                         t2s_snp_valid,
  input  logic [BITAG_BITS-1:0]        t2s_snp_bitag,
  input  logic [ADDR_BITS-1:0]         t2s_snp_addr,

  output logic                         s2t_credit_req,

  output logic                         candidate_valid,
  output logic                         candidate_write,
  output logic [FABRIC_ID_BITS-1:0]    candidate_id,
  output logic [ADDR_BITS-1:0]         candidate_addr,
  output logic                         candidate_slot,
  input  logic                         candidate_take,

  input  logic                         beat_slot,
  input  logic                         beat_index,
  output logic [BEAT_BITS-1:0]         beat_data,
  output logic [BEAT_BYTES-1:0]        beat_be,
  output logic [LINE_BYTES-1:0]        slot_be,
  output logic [FABRIC_ID_BITS-1:0]    slot_id,
  input  logic                         slot_release,
  input  logic                         release_slot,

  output logic                         response_beat_valid,
  output logic [BEAT_BITS-1:0]         response_beat_data,

  output logic                         rsp_valid,
  output logic                         rsp_drs,
  output logic [2:0]                   rsp_opcode,
  output logic [ENTRY_BITS-1:0]        rsp_entry,
  output logic                         rsp_poison,

  output logic                         snp_valid,
  output logic [BITAG_BITS-1:0]        snp_bitag,
  output logic [ADDR_BITS-1:0]         snp_addr
);

  // port registers
  logic                      req_in_valid;
  logic                      req_in_write;
  logic [FABRIC_ID_BITS-1:0] req_in_id;
  logic [ADDR_BITS-1:0]      req_in_addr;
  logic                      dat_in_valid;
  logic                      dat_in_rsp;
  logic [BEAT_BITS-1:0]      dat_in_data;
  logic [BEAT_BYTES-1:0]     dat_in_be;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      req_in_valid <= 1'b0;
      dat_in_valid <= 1'b0;
      rsp_valid <= 1'b0;
      snp_valid <= 1'b0;
    end else begin
      req_in_valid <= t2s_req_valid;
      dat_in_valid <= t2s_dat_valid;
      rsp_valid <= t2s_rsp_valid;
      snp_valid <= t2s_snp_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_in_write <= t2s_req_write;
    req_in_id <= t2s_req_id;
    req_in_addr <= t2s_req_addr;
    dat_in_rsp <= t2s_dat_rsp;
    dat_in_data <= t2s_dat_data;
    dat_in_be <= t2s_dat_be;
    rsp_drs <= t2s_rsp_drs;
    rsp_opcode <= t2s_rsp_opcode;
    rsp_entry <= t2s_rsp_entry;
    rsp_poison <= t2s_rsp_poison;
    snp_bitag <= t2s_snp_bitag;
    snp_addr <= t2s_snp_addr;
  end

  assign response_beat_valid = dat_in_valid & dat_in_rsp;
  assign response_beat_data = dat_in_data;

  // request queue state
  logic [1:0]                      slot_queued;
  logic [1:0]                      slot_writing;
  logic [1:0]                      slot_write;
  logic [1:0][1:0]                 slot_beats;
  logic                            older_slot;
  logic [1:0][FABRIC_ID_BITS-1:0]  slot_fabric_id;
  logic [1:0][ADDR_BITS-1:0]       slot_addr;
  logic [1:0][1:0][BEAT_BITS-1:0]  slot_data;
  logic [1:0][1:0][BEAT_BYTES-1:0] slot_byte_enable;

  // Allocation candidate. The source of the candidate is held in one-hot
  // flops, so that the address reaching the 36 comparators passes a single
  // and-or level.
  logic       select_input;
  logic [1:0] select_slot;
  logic       head_slot;
  logic       head_ready;
  logic       bypass;
  logic       take_slot;
  logic       take_bypass;

  assign head_slot = select_slot[1];
  assign bypass = req_in_valid & ~req_in_write;

  assign candidate_valid = select_input ? bypass : head_ready;
  assign candidate_write = ~select_input & slot_write[head_slot];
  assign candidate_id = ({FABRIC_ID_BITS{select_input}} & req_in_id)
                      | ({FABRIC_ID_BITS{select_slot[0]}} & slot_fabric_id[0])
                      | ({FABRIC_ID_BITS{select_slot[1]}} & slot_fabric_id[1]);
  assign candidate_addr = ({ADDR_BITS{select_input}} & req_in_addr)
                        | ({ADDR_BITS{select_slot[0]}} & slot_addr[0])
                        | ({ADDR_BITS{select_slot[1]}} & slot_addr[1]);
  assign candidate_slot = head_slot;

  assign take_slot = candidate_take & ~select_input;
  assign take_bypass = candidate_take & select_input;

  // a new header goes to the free slot; the top's credits guarantee one
  logic [1:0] slot_busy;
  logic       enter_slot;
  logic       enter;

  assign slot_busy = slot_queued | slot_writing;
  assign enter_slot = slot_busy[0];
  assign enter = req_in_valid & ~take_bypass;

  // The check waits for the first reset. In gate-level runs of the top this
  // module is the slice's model, and its flops start at random values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && reset_n && req_in_valid) begin
      assert (!(&slot_busy));
    end
  end

  // write beats go to the oldest header that still lacks one
  logic [1:0] needs_beat;
  logic       write_beat;
  logic       write_beat_slot;
  logic       write_beat_index;

  assign write_beat = dat_in_valid & ~dat_in_rsp;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      needs_beat[k] = slot_queued[k] & slot_write[k] & (slot_beats[k] != 2'd2);
    end
  end

  always_comb begin
    if (&needs_beat) begin
      write_beat_slot = older_slot;
    end else if (needs_beat[0]) begin
      write_beat_slot = 1'b0;
    end else if (needs_beat[1]) begin
      write_beat_slot = 1'b1;
    end else begin
      write_beat_slot = enter_slot;
    end
  end

  assign write_beat_index = (|needs_beat) & (write_beat_slot ? slot_beats[1][0] : slot_beats[0][0]);

  // A write is ready once its second beat is in the beat port register; the
  // beat reaches the slot on the same edge, ahead of the merge buffer's need.
  logic last_beat_arriving;

  assign last_beat_arriving = write_beat & (write_beat_slot == head_slot) & write_beat_index;
  assign head_ready = ~slot_write[head_slot] | (slot_beats[head_slot] == 2'd2) | last_beat_arriving;

  // slot state
  logic [1:0] queued_next;
  logic [1:0] writing_next;
  logic       older_next;
  logic       head_next;

  always_comb begin
    queued_next = slot_queued;
    writing_next = slot_writing;
    for (int k = 0; k < 2; k++) begin
      if (take_slot && head_slot == 1'(k)) begin
        queued_next[k] = 1'b0;
        writing_next[k] = slot_write[k];
      end else if (slot_release && release_slot == 1'(k)) begin
        writing_next[k] = 1'b0;
      end
      if (enter && enter_slot == 1'(k)) begin
        queued_next[k] = 1'b1;
      end
    end
    older_next = enter ? ~enter_slot : older_slot;
    head_next = (&queued_next) ? older_next : queued_next[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_queued <= '0;
      slot_writing <= '0;
      older_slot <= 1'b0;
      select_input <= 1'b1;
      select_slot <= '0;
    end else begin
      slot_queued <= queued_next;
      slot_writing <= writing_next;
      older_slot <= older_next;
      select_input <= ~|queued_next;
      select_slot <= {(|queued_next) & head_next, (|queued_next) & ~head_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_beats <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (req_in_valid && enter_slot == 1'(k)) begin
          slot_beats[k] <= {1'b0, write_beat & (write_beat_slot == 1'(k))};
        end else if (write_beat && write_beat_slot == 1'(k)) begin
          slot_beats[k] <= slot_beats[k] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_write <= '0;
    end else if (req_in_valid) begin
      slot_write[enter_slot] <= req_in_write;
    end
  end

  // slot headers and beats, clock gated per slot and beat
  genvar slot;

  for (slot = 0; slot < 2; slot++) begin : g_slot
    logic                      header_clk;
    logic [FABRIC_ID_BITS-1:0] fabric_id;
    logic [ADDR_BITS-1:0]      addr;

    always_ff @(posedge header_clk) begin
      fabric_id <= req_in_id;
      addr <= req_in_addr;
    end

    assign slot_fabric_id[slot] = fabric_id;
    assign slot_addr[slot] = addr;

    genvar beat;

    for (beat = 0; beat < 2; beat++) begin : g_beat
      logic                  beat_clk;
      logic [BEAT_BITS-1:0]  data;
      logic [BEAT_BYTES-1:0] byte_enable;

      always_ff @(posedge beat_clk) begin
        data <= dat_in_data;
        byte_enable <= dat_in_be;
      end

      assign slot_data[slot][beat] = data;
      assign slot_byte_enable[slot][beat] = byte_enable;

      hmb_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (write_beat && write_beat_slot == slot && write_beat_index == beat),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );
    end

    hmb_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (req_in_valid && enter_slot == slot),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );
  end

  // beat read port for the merge buffer
  logic [1:0][BEAT_BITS-1:0]  port_data;
  logic [1:0][BEAT_BYTES-1:0] port_byte_enable;

  assign port_data = slot_data[beat_slot];
  assign port_byte_enable = slot_byte_enable[beat_slot];
  assign beat_data = port_data[beat_index];
  assign beat_be = port_byte_enable[beat_index];
  assign slot_be = port_byte_enable;
  assign slot_id = slot_fabric_id[beat_slot];

  // request credit return, at most two slots free in one cycle
  logic [1:0] credits_owed;
  logic [1:0] credits_due;
  logic       read_taken;

  assign read_taken = candidate_take & ~candidate_write;
  assign credits_due = credits_owed + {1'b0, read_taken} + {1'b0, slot_release};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= '0;
    end else begin
      credits_owed <= credits_due - {1'b0, credits_due != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      s2t_credit_req <= 1'b0;
    end else begin
      s2t_credit_req <= (credits_due != 2'd0);
    end
  end

endmodule
