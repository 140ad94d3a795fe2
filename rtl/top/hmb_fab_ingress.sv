// Fabric request port, address hash and steering onto the southward bus
//
// A request moves from the port register into the steer register, which goes
// onto the bus once its slice has a request credit and, for a write, the beat
// token and a free beat slot. Whether it goes on the next edge is decided a
// cycle ahead, so fab_req_ready is a plain register output.
module hmb_fab_ingress
  import hmb_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     fab_req_valid,
  output logic                     fab_req_ready,
  input  logic                     fab_req_write,
  input  logic [FABRIC_ID_BITS-1:0] fab_req_id,
  input  logic [ADDR_BITS-1:0]     fab_req_addr,
  input  logic [LINE_BITS-1:0]     fab_req_data,
  input  logic [LINE_BYTES-1:0]    fab_req_be,

  input  logic [SLICES-1:0]        credit_return,

  input  logic                     peer_request,
  input  logic                     peer_token,
  output logic                     owner_request,
  output logic                     owner_token,

  output logic                     bus_valid,
  output logic                     bus_write,
  output logic [FABRIC_ID_BITS-1:0] bus_id,
  output logic [ADDR_BITS-1:0]     bus_addr,
  output logic [LINE_BITS-1:0]     bus_data,
  output logic [LINE_BYTES-1:0]    bus_be,
  output logic [SLICE_BITS-1:0]    bus_slice,
  output logic                     bus_delay
);

  // The last reset stage is a register of this unit, so that the unit's
  // reset net starts here rather than at the reset controller.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  localparam int CREDIT_BITS = $clog2(T2S_REQ_SLOTS + 1);

  function automatic logic [SLICE_BITS-1:0] slice_of(input logic [ADDR_BITS-1:0] addr);
    logic [SLICE_BITS-1:0] folded;
    folded = {2'b00, addr[45]};
    for (int group = 0; group < 15; group++) begin
      folded = folded ^ addr[3*group +: 3];
    end
    return folded;
  endfunction

  // Port and steer registers, both loaded through one clock gate while
  // fab_req_ready is high. The steer register holds the request inverted,
  // because the scan flops have only a QN output. The port register's QN
  // then feeds it directly, and its own QN drives the bus.
  localparam int FIELDS = 1 + FABRIC_ID_BITS + ADDR_BITS + LINE_BITS + LINE_BYTES;

  logic                  port_valid;
  logic [FIELDS-1:0]     port_fields;
  logic                  port_write;
  logic [ADDR_BITS-1:0]  port_addr;
  logic                  steer_valid;
  logic [FIELDS-1:0]     steer_fields_n;
  logic                  steer_write;
  logic [SLICE_BITS-1:0] steer_slice;
  logic                  steer_go;
  logic                  steer_delay;
  logic                  load_clk;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else if (fab_req_ready) begin
      port_valid <= fab_req_valid;
    end
  end

  hmb_clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (fab_req_ready),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    port_fields <= {fab_req_write, fab_req_id, fab_req_addr, fab_req_data, fab_req_be};
    steer_fields_n <= ~port_fields;
  end

  assign port_write = port_fields[FIELDS-1];
  assign port_addr = port_fields[LINE_BITS + LINE_BYTES +: ADDR_BITS];
  assign steer_write = ~steer_fields_n[FIELDS-1];

  // Request credits per slice, and beat slots per lane. A relay puts the
  // beats of slices in one column on one lane register, so lines with data
  // for the two slices of a lane are kept apart like lines for one slice.
  localparam int LANES = 4;

  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_next;
  logic [LANES-1:0][1:0]              wait_cycles;
  logic [LANES-1:0][1:0]              wait_next;
  logic [SLICES-1:0]                  take;
  logic [1:0]                         bus_lane;

  assign bus_lane = {steer_slice[2], steer_slice[0]};

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      take[slice] = bus_valid & (steer_slice == SLICE_BITS'(slice));
      credit_next[slice] = credit[slice] + CREDIT_BITS'(credit_return[slice]) - CREDIT_BITS'(take[slice]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (bus_valid && steer_write && bus_lane == 2'(lane)) begin
        wait_next[lane] = wait_cycles[lane] + 2'd1;
      end else if (wait_cycles[lane] != 2'd0) begin
        wait_next[lane] = wait_cycles[lane] - 2'd1;
      end else begin
        wait_next[lane] = 2'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit[slice] <= CREDIT_BITS'(T2S_REQ_SLOTS);
      end
      wait_cycles <= '0;
    end else begin
      credit <= credit_next;
      wait_cycles <= wait_next;
    end
  end

  // beat token
  logic owner_next;
  logic launchable;

  assign launchable = steer_valid & steer_write & (credit[steer_slice] != '0) & ~wait_cycles[bus_lane][1];

  hmb_beat_owner #(
    .INITIAL_OWNER (1'b1),
    .HOLD_CYCLES   (32)
  ) u_owner (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .waiting      (steer_valid & steer_write),
    .launchable   (launchable),
    .peer_request (peer_request),
    .peer_token   (peer_token),
    .owner_next   (owner_next),
    .request      (owner_request),
    .token        (owner_token)
  );

  // decide a cycle ahead whether the steer register goes on the next edge
  logic                  steer_valid_next;
  logic                  steer_write_next;
  logic [SLICE_BITS-1:0] steer_slice_next;
  logic                  credit_ok_next;
  logic [1:0]            slot_wait_next;
  logic                  go_next;

  always_comb begin
    if (fab_req_ready) begin
      steer_valid_next = port_valid;
      steer_write_next = port_write;
      steer_slice_next = slice_of(port_addr);
    end else begin
      steer_valid_next = steer_valid;
      steer_write_next = steer_write;
      steer_slice_next = steer_slice;
    end
    credit_ok_next = credit_next[steer_slice_next] != '0;
    slot_wait_next = wait_next[{steer_slice_next[2], steer_slice_next[0]}];
    go_next = steer_valid_next & credit_ok_next & (~steer_write_next | (owner_next & ~slot_wait_next[1]));
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      steer_valid <= 1'b0;
      steer_go <= 1'b0;
      fab_req_ready <= 1'b0;
    end else begin
      steer_valid <= steer_valid_next;
      steer_go <= go_next;
      fab_req_ready <= ~steer_valid_next | go_next;
    end
  end

  always_ff @(posedge core_clk) begin
    steer_slice <= steer_slice_next;
    steer_delay <= slot_wait_next[0];
  end

  assign bus_valid = steer_valid & steer_go;
  assign {bus_write, bus_id, bus_addr, bus_data, bus_be} = ~steer_fields_n;
  assign bus_slice = steer_slice;
  assign bus_delay = steer_delay;

endmodule
