// BISnp port, broadcast to the slices, gather of their results and BIRsp port
//
// A snoop goes up the spine the cycle after the port takes it, and its BITag
// follows down a delay line to the gather, which sees all eight results six
// cycles later. Unless a slice holds the snoop, the BITag goes into the answer
// queue at once. The port takes a snoop only when that queue has room for it,
// counting every snoop still on its way, so results never wait.
module hmb_bisnp
  import hmb_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            s2m_bisnp_valid,
  output logic                            s2m_bisnp_ready,
  input  logic [BITAG_BITS-1:0]           s2m_bisnp_bitag,
  input  logic [ADDR_BITS-1:0]            s2m_bisnp_addr,

  output logic                            snoop_valid,
  output logic [BITAG_BITS-1:0]           snoop_bitag,
  output logic [ADDR_BITS-1:0]            snoop_addr,

  input  logic [SLICES-1:0]               held,
  input  logic [SLICES-1:0]               release_valid,
  input  logic [SLICES-1:0][BITAG_BITS-1:0] release_bitag,
  output logic [SLICES-1:0]               release_credit,

  output logic                            m2s_birsp_valid,
  input  logic                            m2s_birsp_ready,
  output logic [3:0]                      m2s_birsp_opcode,
  output logic [BITAG_BITS-1:0]           m2s_birsp_bitag
);

  // The last reset stage is a register of this unit, so that the unit's
  // reset net starts here rather than at the reset controller.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  localparam int ANSWER_DEPTH = 8;
  localparam int ANSWER_BITS = $clog2(ANSWER_DEPTH);
  localparam int FLIGHT_STAGES = 6;
  localparam int RELEASE_DEPTH = S2T_SNP_CREDITS;
  localparam int RELEASE_BITS = (RELEASE_DEPTH > 1) ? $clog2(RELEASE_DEPTH) : 1;

  // port register, which also drives the snoop bus
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= s2m_bisnp_valid & s2m_bisnp_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s2m_bisnp_ready) begin
      snoop_bitag <= s2m_bisnp_bitag;
      snoop_addr <= s2m_bisnp_addr;
    end
  end

  // BITags on their way to the gather
  logic [FLIGHT_STAGES:1]                 flight_valid;
  logic [FLIGHT_STAGES:1][BITAG_BITS-1:0] flight_bitag;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT_STAGES-1:1], snoop_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    flight_bitag <= {flight_bitag[FLIGHT_STAGES-1:1], snoop_bitag};
  end

  // rows 3 and 4 report one cycle before rows 1 and 2
  logic [3:0] held_south;
  logic       decided;
  logic       answer_now;
  logic       answer_later;

  always_ff @(posedge core_clk) begin
    held_south <= held[7:4];
  end

  assign decided = flight_valid[FLIGHT_STAGES];
  assign answer_now = decided & ~(|held[3:0]) & ~(|held_south);
  assign answer_later = decided & ~answer_now;

  // answer queue
  logic [ANSWER_DEPTH-1:0][BITAG_BITS-1:0] answer_entry;
  logic [ANSWER_BITS-1:0]                  answer_write;
  logic [ANSWER_BITS-1:0]                  answer_read;
  logic [ANSWER_BITS:0]                    answer_count;
  logic                                    answer_pop;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      answer_write <= '0;
      answer_read <= '0;
      answer_count <= '0;
    end else begin
      if (answer_now) begin
        answer_write <= answer_write + 1'b1;
      end
      if (answer_pop) begin
        answer_read <= answer_read + 1'b1;
      end
      answer_count <= answer_count + (ANSWER_BITS + 1)'(answer_now) - (ANSWER_BITS + 1)'(answer_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer_now) begin
      answer_entry[answer_write] <= flight_bitag[FLIGHT_STAGES];
    end
  end

  // Room for answers, counting snoops still in flight. A snoop taken on the
  // coming edge is not counted yet, so the current ready stands in for it.
  logic [ANSWER_BITS:0] reserved;
  logic [ANSWER_BITS:0] reserved_next;

  assign reserved_next = reserved + (ANSWER_BITS + 1)'(snoop_valid) - (ANSWER_BITS + 1)'(answer_later) - (ANSWER_BITS + 1)'(answer_pop);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reserved <= '0;
      s2m_bisnp_ready <= 1'b0;
    end else begin
      reserved <= reserved_next;
      s2m_bisnp_ready <= (reserved_next + (ANSWER_BITS + 1)'(s2m_bisnp_ready)) < (ANSWER_BITS + 1)'(ANSWER_DEPTH);
    end
  end

  // deferred releases, one queue per slice
  logic [SLICES-1:0][RELEASE_DEPTH-1:0][BITAG_BITS-1:0] release_entry;
  logic [SLICES-1:0][RELEASE_BITS-1:0]                  release_write;
  logic [SLICES-1:0][RELEASE_BITS-1:0]                  release_read;
  logic [SLICES-1:0][RELEASE_BITS:0]                    release_count;
  logic [SLICES-1:0]                                    release_pop;

  function automatic logic [RELEASE_BITS-1:0] release_step(input logic [RELEASE_BITS-1:0] pointer);
    if (pointer == RELEASE_BITS'(RELEASE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      release_write <= '0;
      release_read <= '0;
      release_count <= '0;
      release_credit <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (release_valid[slice]) begin
          release_write[slice] <= release_step(release_write[slice]);
        end
        if (release_pop[slice]) begin
          release_read[slice] <= release_step(release_read[slice]);
        end
        release_count[slice] <= release_count[slice] + (RELEASE_BITS + 1)'(release_valid[slice]) - (RELEASE_BITS + 1)'(release_pop[slice]);
      end
      release_credit <= release_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (release_valid[slice]) begin
        release_entry[slice][release_write[slice]] <= release_bitag[slice];
      end
    end
  end

  // BIRsp arbiter: eight release queues and the answer queue
  logic [SLICES:0] source_ready;
  logic [SLICES:0] source_hold;
  logic [SLICES:0] source_advance;
  logic [SLICES:0] grant;
  logic            send;
  logic            port_ready;
  logic [BITAG_BITS-1:0] send_bitag;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      source_ready[slice] = release_count[slice] != '0;
    end
    source_ready[SLICES] = answer_count != '0;
  end

  // sources of the next cycle when the granted one sends or not
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      source_hold[slice] = (release_count[slice] + (RELEASE_BITS + 1)'(release_valid[slice])) != '0;
      source_advance[slice] = (release_count[slice] + (RELEASE_BITS + 1)'(release_valid[slice]) - (RELEASE_BITS + 1)'(grant[slice])) != '0;
    end
    source_hold[SLICES] = (answer_count + (ANSWER_BITS + 1)'(answer_now)) != '0;
    source_advance[SLICES] = (answer_count + (ANSWER_BITS + 1)'(answer_now) - (ANSWER_BITS + 1)'(grant[SLICES])) != '0;
  end

  hmb_top_round_robin #(
    .WIDTH (SLICES + 1)
  ) u_arbiter (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .request_hold    (source_hold),
    .request_advance (source_advance),
    .advance         (send),
    .grant           (grant),
    .grant_next      ()
  );

  assign send = (|source_ready) & port_ready;
  assign answer_pop = send & grant[SLICES];
  assign release_pop = {SLICES{send}} & grant[SLICES-1:0];

  always_comb begin
    send_bitag = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (grant[slice]) begin
        send_bitag = send_bitag | release_entry[slice][release_read[slice]];
      end
    end
    if (grant[SLICES]) begin
      send_bitag = send_bitag | answer_entry[answer_read];
    end
  end

  // one source, which sees a ready whenever the skid register is empty
  hmb_output_stage #(
    .WIDTH (BITAG_BITS)
  ) u_port (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .near_valid (|source_ready),
    .near_more  (3'b001),
    .near_data  (send_bitag),
    .near_ready (port_ready),
    .far_valid  (1'b0),
    .far_more   (3'b000),
    .far_data   ('0),
    .far_ready  (),
    .out_valid  (m2s_birsp_valid),
    .out_ready  (m2s_birsp_ready),
    .out_data   (m2s_birsp_bitag)
  );

  assign m2s_birsp_opcode = OP_BIRSP_I;

endmodule
