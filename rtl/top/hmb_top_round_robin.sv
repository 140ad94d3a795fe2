// Round-robin grant held in a register, decided a cycle early from the next cycle's requests
module hmb_top_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request_hold,
  input  logic [WIDTH-1:0] request_advance,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] grant_next
);

  // first request at or above the pointer, else the first request
  function automatic logic [WIDTH-1:0] first_from(input logic [WIDTH-1:0] pointer, input logic [WIDTH-1:0] request);
    logic [WIDTH-1:0] upper_first;
    logic [WIDTH-1:0] request_first;
    logic             at_or_above;
    logic             upper_seen;
    logic             request_seen;
    at_or_above = 1'b0;
    upper_seen = 1'b0;
    request_seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      at_or_above = at_or_above | pointer[index];
      upper_first[index] = request[index] & at_or_above & ~upper_seen;
      request_first[index] = request[index] & ~request_seen;
      upper_seen = upper_seen | (request[index] & at_or_above);
      request_seen = request_seen | request[index];
    end
    return upper_seen ? upper_first : request_first;
  endfunction

  // The grant comes straight from a flop, because in the relays it selects
  // words of up to 640 bits. Both candidates for the next grant are formed
  // before it is known whether this one is taken, so that the late advance
  // only picks one of them. The next grant is an output as well, for the
  // relays' copies of the grant beside their wide selects.
  logic [WIDTH-1:0] pointer;
  logic [WIDTH-1:0] pointer_advanced;

  assign pointer_advanced = {grant[WIDTH-2:0], grant[WIDTH-1]};
  assign grant_next = advance ? first_from(pointer_advanced, request_advance) : first_from(pointer, request_hold);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= WIDTH'(1);
      grant <= '0;
    end else begin
      if (advance) begin
        pointer <= pointer_advanced;
      end
      grant <= grant_next;
    end
  end

endmodule
