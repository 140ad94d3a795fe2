// One side of the beat token, which lets either fabric write data or DRS data
// go to the slices' t2s_dat ports
//
// The steer and the link ingress each hold one side and pass the token through
// the spine relays, so beats of the two classes never meet at a slice port.
// The holder gives it up when the peer asks and it has nothing it could send,
// or after HOLD_CYCLES of sending while asked.
module hmb_beat_owner #(
  parameter bit INITIAL_OWNER = 1'b0,
  parameter int HOLD_CYCLES = 32
) (
  input  logic clk,
  input  logic rst_n,

  input  logic waiting,
  input  logic launchable,

  input  logic peer_request,
  input  logic peer_token,

  output logic owner_next,
  output logic request,
  output logic token
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES);

  logic                  owner;
  logic [COUNT_BITS-1:0] asked_cycles;
  logic                  release_now;

  assign release_now = owner & peer_request & (~launchable | (asked_cycles == COUNT_BITS'(HOLD_CYCLES - 1)));
  assign owner_next = (owner & ~release_now) | peer_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= INITIAL_OWNER;
      asked_cycles <= '0;
      request <= 1'b0;
      token <= 1'b0;
    end else begin
      owner <= owner_next;
      token <= release_now;
      request <= ~owner_next & waiting;
      if (owner && peer_request && !release_now) begin
        asked_cycles <= asked_cycles + 1'b1;
      end else begin
        asked_cycles <= '0;
      end
    end
  end

endmodule
