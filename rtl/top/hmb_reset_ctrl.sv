// Reset synchronizers, reset pipelines to the top and the slices, and the
// link tag generation
//
// Each pin reset is synchronized in its own clock and goes through one more
// stage before it reaches the logic, so that all of it releases on the same
// edge. For the core reset that stage is here for the slices, the ring stop
// and the top registers, and inside each band unit and relay, which take the
// synchronizer's output. The generation counts core resets that end while the
// ring is running. It is not cleared by a core reset, because a response to a
// request from before that reset must carry a stale generation.
module hmb_reset_ctrl
  import hmb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,

  output logic                       core_synced_n,
  output logic                       core_reset_n,
  output logic                       ring_reset_n,
  output logic [GENERATION_BITS-1:0] generation
);

  logic ring_synced_n;
  logic ring_running;

  hmb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_synced_n)
  );

  hmb_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .rst_n     (ring_synced_n)
  );

  // Ring reset seen in core_clk. The synchronizer has no reset of its own,
  // because it must keep working during a core reset.
  hmb_sync u_ring_state_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_synced_n),
    .q     (ring_running)
  );

  // reset pipelines
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_synced_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_synced_n;
  end

  // generation
  always_ff @(posedge core_clk) begin
    if (!core_synced_n && !ring_running) begin
      generation <= '0;
    end else if (core_synced_n && !core_reset_n && ring_running) begin
      generation <= generation + 1'b1;
    end
  end

endmodule
