// Register ring stop: one word register on ring_clk and a handshake to core_clk
//
// A word is taken when the register is empty and leaves when the next stop is
// ready, so words keep their order. A request for node 0 is served here and
// any other request loses one from its node; answered words pass unchanged.
// A core register is reached through a four-phase handshake, and a request
// that finds the core domain in reset is answered at once with RING_IN_RESET.
module hmb_ring_stop
  import hmb_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  ring_in_valid,
  output logic                  ring_in_ready,
  input  logic                  ring_in_write,
  input  logic [3:0]            ring_in_node,
  input  logic [7:0]            ring_in_addr,
  input  logic [31:0]           ring_in_data,
  input  logic [1:0]            ring_in_status,

  output logic                  ring_out_valid,
  input  logic                  ring_out_ready,
  output logic                  ring_out_write,
  output logic [3:0]            ring_out_node,
  output logic [7:0]            ring_out_addr,
  output logic [31:0]           ring_out_data,
  output logic [1:0]            ring_out_status,

  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [7:0]            reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [31:0]           reg_rdata,
  input  logic                  reg_known
);

  // Clock crossing. Three single bits cross, each through hmb_sync: request
  // (ring to core), acknowledge (core to ring) and core_rst_n (core to ring).
  // The word's write, addr and data fields are read in the core domain only
  // while request is up, and the core's answer is read in the ring domain
  // only while acknowledge is up; neither changes then. The synchronizers
  // have no reset so that each side still sees the other's level while it
  // is itself in reset.
  //
  // A core reset does not end a handshake. Acknowledge falls only after
  // request has, and the answer is loaded only on the edge that raises
  // acknowledge, so a request acknowledged before the reset still gets the
  // answer it was given, unchanged, while the ring side may still load it.
  //
  // The core side serves a request only after it has seen request low since
  // its own reset. A request that was already up when the core came out of
  // reset belongs to an access from before it, and is acknowledged with
  // RING_IN_RESET without touching a register. This also ends a handshake
  // whose core reset was too short for the ring side to notice.

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic core_running;

  hmb_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  hmb_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  hmb_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // ring word register
  logic        word_valid;
  logic        word_serve;
  logic        word_write;
  logic [3:0]  word_node;
  logic [7:0]  word_addr;
  logic [31:0] word_data;
  logic [1:0]  word_status;

  // core side
  logic        armed;
  logic [31:0] answer_data;
  logic [1:0]  answer_status;

  assign reg_valid = request_seen & ~acknowledge & armed;
  assign reg_write = word_write;
  assign reg_addr = word_addr;
  assign reg_wdata = word_data;

  logic answer_load;

  assign answer_load = core_rst_n & request_seen & ~acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    acknowledge <= request_seen & (acknowledge | core_rst_n);
  end

  always_ff @(posedge core_clk) begin
    if (answer_load) begin
      answer_data <= reg_rdata;
      if (!armed) begin
        answer_status <= RING_IN_RESET;
      end else if (reg_known) begin
        answer_status <= RING_OK;
      end else begin
        answer_status <= RING_NO_REGISTER;
      end
    end
  end

  // ring side handshake
  logic draining;
  logic start;
  logic answered;
  logic in_reset;

  assign answered = request & acknowledge_seen;
  assign in_reset = word_serve & ~core_running & ~answered;
  assign start = word_serve & ~request & ~draining & core_running;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      draining <= 1'b1;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (answered || in_reset) begin
        request <= 1'b0;
      end

      // a new handshake waits until acknowledge of the last one has fallen
      if (answered || (in_reset && request)) begin
        draining <= 1'b1;
      end else if (!acknowledge_seen && !request) begin
        draining <= 1'b0;
      end
    end
  end

  // Word register. While it is empty it takes the ring_in fields on every
  // edge, so the ports go straight into flops, and the word is looked at in
  // the cycle after it arrived. in_ready differs from ~word_valid only in
  // reset, when both are low.
  logic in_ready;
  logic out_valid;
  logic word_checked;
  logic leave;
  logic arriving;
  logic for_this_stop;
  logic passing_request;
  logic word_valid_next;
  logic word_checked_next;
  logic word_serve_next;

  assign leave = out_valid & ring_out_ready;
  assign arriving = word_valid & ~word_checked;
  assign for_this_stop = (word_status == RING_REQUEST) && (word_node == 4'd0);
  assign passing_request = (word_status == RING_REQUEST) && (word_node != 4'd0);

  always_comb begin
    word_valid_next = word_valid;
    word_checked_next = word_checked;
    word_serve_next = word_serve;
    if (in_ready) begin
      word_valid_next = ring_in_valid;
      word_checked_next = 1'b0;
      word_serve_next = 1'b0;
    end else begin
      if (leave) begin
        word_valid_next = 1'b0;
      end
      if (arriving) begin
        word_checked_next = 1'b1;
        word_serve_next = for_this_stop;
      end
      if (answered || in_reset) begin
        word_serve_next = 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_valid <= 1'b0;
      word_checked <= 1'b0;
      word_serve <= 1'b0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      word_checked <= word_checked_next;
      word_serve <= word_serve_next;
      in_ready <= ~word_valid_next;
      out_valid <= word_valid_next & word_checked_next & ~word_serve_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_ready) begin
      word_write <= ring_in_write;
      word_node <= ring_in_node;
      word_addr <= ring_in_addr;
      word_data <= ring_in_data;
      word_status <= ring_in_status;
    end else if (arriving && passing_request) begin
      word_node <= word_node - 4'd1;
    end else if (answered) begin
      word_status <= answer_status;
      if (!word_write) begin
        word_data <= answer_data;
      end
    end else if (in_reset) begin
      word_status <= RING_IN_RESET;
    end
  end

  assign ring_in_ready = in_ready;
  assign ring_out_valid = out_valid;
  assign ring_out_write = word_write;
  assign ring_out_node = word_node;
  assign ring_out_addr = word_addr;
  assign ring_out_data = word_data;
  assign ring_out_status = word_status;

endmodule
