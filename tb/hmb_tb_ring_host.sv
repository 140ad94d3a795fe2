// Register ring host that sends words and checks each one as it leaves the ring
module hmb_tb_ring_host
  import hmb_pkg::*;
  import hmb_ref_model::*;
(
  input  logic          ring_clk,
  input  logic          monitor_enable,
  input  logic          ring_reset,

  output logic          ring_in_valid,
  input  logic          ring_in_ready,
  output logic          ring_in_write,
  output logic [3:0]    ring_in_node,
  output logic [7:0]    ring_in_addr,
  output logic [31:0]   ring_in_data,
  output logic [1:0]    ring_in_status,

  input  logic          ring_out_valid,
  output logic          ring_out_ready,
  input  logic          ring_out_write,
  input  logic [3:0]    ring_out_node,
  input  logic [7:0]    ring_out_addr,
  input  logic [31:0]   ring_out_data,
  input  logic [1:0]    ring_out_status
);

  // settings, changed by the tests
  int ready_percent = 100;
  int gap_percent = 0;

  // state
  random_stream rng = new(64'd3);
  ring_word queue[$];
  ring_word in_flight[$];
  ring_word current = null;
  int ring_cycle = 0;

  // figures for the tests
  int sent = 0;
  int lost = 0;
  int in_reset_answers = 0;

  function automatic void reseed(longint unsigned seed);
    rng = new(seed);
  endfunction

  function automatic void push(ring_word word);
    queue.push_back(word);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && current == null && in_flight.size() == 0;
  endfunction

  // A ring reset clears every stop, so words still on the ring are lost.
  function automatic void ring_reset_released();
    lost += in_flight.size();
    in_flight.delete();
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_node = 4'd0;
    ring_in_addr = 8'd0;
    ring_in_data = 32'd0;
    ring_in_status = 2'd0;
    ring_out_ready = 1'b0;
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
  end

  always @(posedge ring_clk) begin
    if (monitor_enable && ring_in_valid && ring_in_ready) begin
      in_flight.push_back(current);
      current = null;
      sent++;
    end
    if (monitor_enable && ring_out_valid && ring_out_ready) begin
      if (in_flight.size() == 0) begin
        bench_error($sformatf("ring word node %0d addr %02h leaves the ring, none was sent",
                              ring_out_node, ring_out_addr));
      end else begin
        ring_word word;
        word = in_flight.pop_front();
        // a read across a core reset may find the register before or after
        // the reset, or the stop in reset
        if (word.in_reset_allowed && ring_out_status == RING_IN_RESET) begin
          word.expected_status = RING_IN_RESET;
          word.data_mask = '0;
          in_reset_answers++;
        end else if (word.in_reset_allowed && ring_out_data == word.reset_data) begin
          word.expected_data = word.reset_data;
        end
        if (ring_out_write != word.write || ring_out_addr != word.addr) begin
          bench_error($sformatf("ring word out of order: left as %s %02h, sent as %s %02h",
                                ring_out_write ? "write" : "read", ring_out_addr,
                                word.write ? "write" : "read", word.addr));
        end else if (ring_out_status != word.expected_status) begin
          bench_error($sformatf("ring %s node %0d addr %02h: status %0d, expected %0d",
                                word.write ? "write" : "read", word.node, word.addr,
                                ring_out_status, word.expected_status));
        end else if (ring_out_node != word.expected_node) begin
          bench_error($sformatf("ring word node %0d addr %02h leaves with node %0d, expected %0d",
                                word.node, word.addr, ring_out_node, word.expected_node));
        end else if ((ring_out_data & word.data_mask) != (word.expected_data & word.data_mask)) begin
          bench_error($sformatf("ring %s node %0d addr %02h: data %08h, expected %08h",
                                word.write ? "write" : "read", word.node, word.addr,
                                ring_out_data, word.expected_data));
        end
      end
    end

    // The host keeps a word on ring_in through a ring reset, so that it
    // goes in on the first cycle that ring_in_ready is high again.
    if (current == null && queue.size() > 0) begin
      if (gap_percent == 0 || !rng.percent(gap_percent)) begin
        current = queue.pop_front();
      end
    end
    ring_in_valid <= monitor_enable && current != null;
    if (current != null) begin
      ring_in_write <= current.write;
      ring_in_node <= current.node;
      ring_in_addr <= current.addr;
      ring_in_data <= current.data;
      ring_in_status <= current.status;
    end
    ring_out_ready <= monitor_enable && !ring_reset && rng.percent(ready_percent);
  end

endmodule
