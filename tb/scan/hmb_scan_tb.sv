// Scan shift test of a stitched netlist: hmb_slice or hmb_top, chosen by SCAN_DUT
module hmb_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 32768;
  localparam int CHECKED_BITS = 256;

  logic             core_clk;
  logic             ring_clk;
  logic             scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected. Their X never reaches a chain
  // while scan_en is high, so any X at scan_out is a fault of the chains.
  `SCAN_DUT u_dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (1'b0),
    .ring_rst_n (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int longest;
  int cycles;
  logic [CHAINS-1:0] applied [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  // chain lengths from the stitching report, one plusarg a chain
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value) || value <= 0) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", k, k);
        $fatal(1);
      end
      length[k] = value;
      longest = value > longest ? value : longest;
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the pattern store", cycles);
      $fatal(1);
    end
  end

  // Shift at 100 MHz with both clocks in phase, as the tester does. Each
  // cycle takes a new bit on every chain in the low phase and samples the
  // outputs just before the rising edge, so the sample of cycle c follows c
  // rising edges and must equal the bit of cycle c - length, inverted once
  // for each SDFHx1 (QN only) on the way.
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h9e37_79b9 ^ (32'h0101_0101 * (k + 1));
      errors[k] = 0;
      checked[k] = 0;
    end
    #1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        scan_in[k] = lfsr[k][0];
      end
      applied[cycle] = scan_in;
      #4;

      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = applied[cycle - length[k]][k] ^ length[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
      end

      #1;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    // results
    begin
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (errors[k] == 0 && checked[k] >= CHECKED_BITS) begin
          $display("chain %0d length %0d: %0d bits back after %0d cycles", k, length[k], checked[k], length[k]);
        end else begin
          $display("chain %0d length %0d: FAIL, %0d of %0d bits wrong", k, length[k], errors[k], checked[k]);
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
      end else begin
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      end
    end
    $finish;
  end

endmodule
