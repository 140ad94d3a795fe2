// Four-state check of hmb_top: no control output is unknown after reset
`timescale 1ns / 1ps

module hmb_xcheck_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 400;
  localparam int DEVICE_DELAY = 20;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  logic         fab_req_valid = 1'b0;
  wire          fab_req_ready;
  logic         fab_req_write = 1'b0;
  logic [11:0]  fab_req_id = '0;
  logic [45:0]  fab_req_addr = '0;
  logic [511:0] fab_req_data = '0;
  logic [63:0]  fab_req_be = '0;

  wire          fab_rsp_valid;
  logic         fab_rsp_ready = 1'b1;
  wire  [11:0]  fab_rsp_id;
  wire          fab_rsp_write;
  wire          fab_rsp_error;
  wire  [511:0] fab_rsp_data;

  wire          m2s_req_valid;
  logic         m2s_req_ready = 1'b1;
  wire  [3:0]   m2s_req_opcode;
  wire  [15:0]  m2s_req_tag;
  wire  [45:0]  m2s_req_addr;

  wire          m2s_rwd_valid;
  logic         m2s_rwd_ready = 1'b1;
  wire  [3:0]   m2s_rwd_opcode;
  wire  [15:0]  m2s_rwd_tag;
  wire  [45:0]  m2s_rwd_addr;
  wire  [511:0] m2s_rwd_data;
  wire  [63:0]  m2s_rwd_be;

  wire          m2s_birsp_valid;
  logic         m2s_birsp_ready = 1'b1;
  wire  [3:0]   m2s_birsp_opcode;
  wire  [11:0]  m2s_birsp_bitag;

  logic         s2m_ndr_valid = 1'b0;
  wire          s2m_ndr_ready;
  logic [2:0]   s2m_ndr_opcode = '0;
  logic [15:0]  s2m_ndr_tag = '0;

  logic         s2m_drs_valid = 1'b0;
  wire          s2m_drs_ready;
  logic [2:0]   s2m_drs_opcode = '0;
  logic [15:0]  s2m_drs_tag = '0;
  logic         s2m_drs_poison = 1'b0;
  logic [511:0] s2m_drs_data = '0;

  logic         s2m_bisnp_valid = 1'b0;
  wire          s2m_bisnp_ready;
  logic [3:0]   s2m_bisnp_opcode = '0;
  logic [11:0]  s2m_bisnp_bitag = '0;
  logic [45:0]  s2m_bisnp_addr = '0;

  logic         ring_in_valid = 1'b0;
  wire          ring_in_ready;
  logic         ring_in_write = 1'b0;
  logic [3:0]   ring_in_node = '0;
  logic [7:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic [1:0]   ring_in_status = '0;

  wire          ring_out_valid;
  logic         ring_out_ready = 1'b1;
  wire          ring_out_write;
  wire  [3:0]   ring_out_node;
  wire  [7:0]   ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire  [1:0]   ring_out_status;

  hmb_top dut (.*);

  // clocks
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // Inputs change 100 ps after the core edge, and a handshake is taken from
  // the ready seen at the edge, before any register behind it moves.
  task automatic core_step();
    @(posedge core_clk);
    #0.1;
  endtask

  localparam int FABRIC = 0;
  localparam int SNOOP = 1;

  task automatic wait_ready(int port);
    bit taken;
    do begin
      @(posedge core_clk);
      taken = port == FABRIC ? fab_req_ready === 1'b1 : s2m_bisnp_ready === 1'b1;
      #0.1;
    end while (!taken);
  endtask

  // control outputs, and headers while their valid is set
  int unsigned cycle = 0;
  int unsigned unknown = 0;
  bit checking = 1'b0;
  string first_unknown = "";

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s unknown at cycle %0d", name, cycle);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    #0.4;
    if (checking) begin
      expect_known("fab_req_ready", fab_req_ready);
      expect_known("fab_rsp_valid", fab_rsp_valid);
      expect_known("m2s_req_valid", m2s_req_valid);
      expect_known("m2s_rwd_valid", m2s_rwd_valid);
      expect_known("m2s_birsp_valid", m2s_birsp_valid);
      expect_known("s2m_ndr_ready", s2m_ndr_ready);
      expect_known("s2m_drs_ready", s2m_drs_ready);
      expect_known("s2m_bisnp_ready", s2m_bisnp_ready);
      expect_known("ring_in_ready", ring_in_ready);
      expect_known("ring_out_valid", ring_out_valid);
      if (fab_rsp_valid === 1'b1) begin
        expect_known("fab_rsp_id", fab_rsp_id);
        expect_known("fab_rsp_write", fab_rsp_write);
        expect_known("fab_rsp_error", fab_rsp_error);
      end
      if (m2s_req_valid === 1'b1) begin
        expect_known("m2s_req_opcode", m2s_req_opcode);
        expect_known("m2s_req_tag", m2s_req_tag);
        expect_known("m2s_req_addr", m2s_req_addr);
      end
      if (m2s_rwd_valid === 1'b1) begin
        expect_known("m2s_rwd_opcode", m2s_rwd_opcode);
        expect_known("m2s_rwd_tag", m2s_rwd_tag);
        expect_known("m2s_rwd_addr", m2s_rwd_addr);
        expect_known("m2s_rwd_be", m2s_rwd_be);
      end
      if (m2s_birsp_valid === 1'b1) begin
        expect_known("m2s_birsp_opcode", m2s_birsp_opcode);
        expect_known("m2s_birsp_bitag", m2s_birsp_bitag);
      end
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_write", ring_out_write);
        expect_known("ring_out_node", ring_out_node);
        expect_known("ring_out_addr", ring_out_addr);
        expect_known("ring_out_status", ring_out_status);
      end
    end
  end

  // Link partner: every accepted request is answered DEVICE_DELAY cycles
  // later, reads with DRS and writes with NDR Cmp, one of each per cycle.
  int unsigned read_tags [$];
  int unsigned read_times [$];
  int unsigned write_tags [$];
  int unsigned write_times [$];
  int unsigned requests = 0;
  int unsigned writes = 0;
  int unsigned responses = 0;
  int unsigned snoop_answers = 0;
  int unsigned ring_words = 0;

  always @(posedge core_clk) begin
    if (checking && m2s_req_valid === 1'b1 && m2s_req_ready) begin
      read_tags.push_back(m2s_req_tag);
      read_times.push_back(cycle + DEVICE_DELAY);
      requests++;
    end
    if (checking && m2s_rwd_valid === 1'b1 && m2s_rwd_ready) begin
      write_tags.push_back(m2s_rwd_tag);
      write_times.push_back(cycle + DEVICE_DELAY);
      writes++;
    end
    if (checking && fab_rsp_valid === 1'b1 && fab_rsp_ready) begin
      responses++;
    end
    if (checking && m2s_birsp_valid === 1'b1 && m2s_birsp_ready) begin
      snoop_answers++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1 && ring_out_ready) begin
      ring_words++;
    end
  end

  bit drs_taken;
  bit ndr_taken;

  always @(posedge core_clk) begin
    drs_taken = s2m_drs_valid && s2m_drs_ready === 1'b1;
    ndr_taken = s2m_ndr_valid && s2m_ndr_ready === 1'b1;
    #0.1;
    if (drs_taken) begin
      s2m_drs_valid = 1'b0;
    end
    if (!s2m_drs_valid && read_times.size() > 0 && read_times[0] <= cycle) begin
      s2m_drs_valid = 1'b1;
      s2m_drs_tag = 16'(read_tags.pop_front());
      void'(read_times.pop_front());
      s2m_drs_data = {16{s2m_drs_tag, 16'h5a5a}};
    end
    if (ndr_taken) begin
      s2m_ndr_valid = 1'b0;
    end
    if (!s2m_ndr_valid && write_times.size() > 0 && write_times[0] <= cycle) begin
      s2m_ndr_valid = 1'b1;
      s2m_ndr_tag = 16'(write_tags.pop_front());
      void'(write_times.pop_front());
    end
  end

  // link back-pressure, from a fixed LFSR
  logic [15:0] lfsr = 16'hace1;
  always @(posedge core_clk) begin
    #0.1;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (checking) begin
      m2s_req_ready = lfsr[0] | lfsr[3];
      m2s_rwd_ready = lfsr[1] | lfsr[4];
      fab_rsp_ready = lfsr[2] | lfsr[5];
    end
  end

  // fabric traffic: reads and writes over 24 lines, some lines hit twice
  task automatic fabric_request(bit write, int unsigned line, int unsigned id);
    fab_req_valid = 1'b1;
    fab_req_write = write;
    fab_req_id = 12'(id);
    fab_req_addr = 46'(line);
    fab_req_data = {16{32'(line), 32'(id)}};
    fab_req_be = write ? {32'hffff_ffff, 32'(32'h0f0f_0f0f << (id % 4))} : '0;
    wait_ready(FABRIC);
    fab_req_valid = 1'b0;
  endtask

  bit ring_taken;

  initial begin
    repeat (RESET_CYCLES) core_step();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    repeat (20) core_step();
    for (int unsigned request = 0; request < 48; request++) begin
      fabric_request(request % 3 == 1, (request * 5) % 24, request);
    end

    // one snoop of a line with a write pending, one of an idle line
    s2m_bisnp_valid = 1'b1;
    s2m_bisnp_opcode = 4'b0010;
    s2m_bisnp_bitag = 12'h123;
    s2m_bisnp_addr = 46'd5;
    wait_ready(SNOOP);
    s2m_bisnp_bitag = 12'h124;
    s2m_bisnp_addr = 46'h3f_0000;
    wait_ready(SNOOP);
    s2m_bisnp_valid = 1'b0;

    // a ring read of a register of the top and one of slice 3
    for (int node = 0; node < 5; node += 4) begin
      @(posedge ring_clk);
      #0.1;
      ring_in_valid = 1'b1;
      ring_in_write = 1'b0;
      ring_in_node = 4'(node);
      ring_in_addr = 8'h00;
      do begin
        @(posedge ring_clk);
        ring_taken = ring_in_ready === 1'b1;
        #0.1;
      end while (!ring_taken);
      ring_in_valid = 1'b0;
    end

    while (cycle < RESET_CYCLES + RUN_CYCLES) begin
      core_step();
    end

    if (unknown != 0) begin
      $display("FAIL xcheck: %0d unknown control outputs after reset (limit 0), first %s", unknown, first_unknown);
    end else if (responses < 48 || requests == 0 || writes == 0 || snoop_answers < 2 || ring_words < 2) begin
      $display("FAIL xcheck: traffic did not complete in %0d cycles (%0d of 48 fabric responses, %0d MemRd, %0d RwD, %0d of 2 BIRsp, %0d of 2 ring words)",
               RUN_CYCLES, responses, requests, writes, snoop_answers, ring_words);
    end else begin
      $display("PASS xcheck: 0 unknown control outputs in %0d cycles after reset (limit 0), %0d fabric responses, %0d MemRd, %0d RwD, %0d BIRsp, %0d ring words",
               RUN_CYCLES, responses, requests, writes, snoop_answers, ring_words);
    end
    $finish;
  end

endmodule
