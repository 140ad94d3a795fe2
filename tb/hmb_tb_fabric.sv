// Fabric request driver and response monitor for the bridge testbench
module hmb_tb_fabric
  import hmb_ref_model::*;
(
  input  logic          core_clk,
  input  logic          monitor_enable,
  input  logic          fabric_reset,

  output logic          fab_req_valid,
  input  logic          fab_req_ready,
  output logic          fab_req_write,
  output logic [11:0]   fab_req_id,
  output logic [45:0]   fab_req_addr,
  output logic [511:0]  fab_req_data,
  output logic [63:0]   fab_req_be,

  input  logic          fab_rsp_valid,
  output logic          fab_rsp_ready,
  input  logic [11:0]   fab_rsp_id,
  input  logic          fab_rsp_write,
  input  logic          fab_rsp_error,
  input  logic [511:0]  fab_rsp_data
);

  class fabric_request;
    int seq;
    bit write;
    logic [11:0] id;
    logic [45:0] addr;
    logic [511:0] data;
    logic [63:0] be;
    int not_before;
  endclass

  // settings, changed by the tests
  int gap_percent = 0;
  int ready_percent = 100;

  // state
  random_stream rng = new(64'd1);
  fabric_request queue[$];
  fabric_request current = null;
  int next_seq = 0;
  bit reset_seen = 0;

  // figures for the tests
  int read_responses = 0;
  int write_responses = 0;
  int stall_cycles = 0;
  int longest_stall = 0;

  function automatic void reseed(longint unsigned seed);
    rng = new(seed);
  endfunction

  function automatic int push(bit write, logic [45:0] addr, logic [511:0] data,
                              logic [63:0] be, int not_before);
    fabric_request request;
    request = new();
    request.seq = next_seq;
    request.write = write;
    request.id = 12'(next_seq);
    request.addr = addr;
    request.data = data;
    request.be = be;
    request.not_before = not_before;
    queue.push_back(request);
    next_seq++;
    return request.seq;
  endfunction

  function automatic int waiting();
    return queue.size() + (current != null);
  endfunction

  initial begin
    fab_req_valid = 1'b0;
    fab_req_write = 1'b0;
    fab_req_id = 12'd0;
    fab_req_addr = '0;
    fab_req_data = '0;
    fab_req_be = '0;
    fab_rsp_ready = 1'b0;
  end

  always @(posedge core_clk) begin
    if (monitor_enable && fab_req_valid && fab_req_ready) begin
      model.fabric_accept(current.seq, current.write, current.id, current.addr, current.data,
                          current.be);
      current = null;
    end
    if (fab_req_valid && !fab_req_ready) begin
      stall_cycles++;
      if (stall_cycles > longest_stall) begin
        longest_stall = stall_cycles;
      end
    end else begin
      stall_cycles = 0;
    end
    if (monitor_enable && fab_rsp_valid && fab_rsp_ready) begin
      model.fabric_response(fab_rsp_id, fab_rsp_write, fab_rsp_error, fab_rsp_data);
      if (fab_rsp_write) begin
        write_responses++;
      end else begin
        read_responses++;
      end
    end

    // The fabric shares the core reset and drops what it has not handed
    // over when the reset begins. Requests queued during the reset wait for
    // its end, so that one can go in on the first cycle of fab_req_ready.
    if (fabric_reset) begin
      if (!reset_seen) begin
        queue.delete();
        current = null;
      end
      reset_seen = 1;
    end else begin
      reset_seen = 0;
      if (current == null && (gap_percent == 0 || !rng.percent(gap_percent))) begin
        foreach (queue[index]) begin
          if (queue[index].not_before <= cycle_now + 1) begin
            current = queue[index];
            queue.delete(index);
            break;
          end
        end
      end
    end

    fab_req_valid <= !fabric_reset && current != null;
    if (current != null) begin
      fab_req_write <= current.write;
      fab_req_id <= current.id;
      fab_req_addr <= current.addr;
      fab_req_data <= current.data;
      fab_req_be <= current.be;
    end
    fab_rsp_ready <= monitor_enable && !fabric_reset && rng.percent(ready_percent);
  end

endmodule
