// Round-robin choice of one request, starting after the last one taken
module hmb_round_robin #(
  parameter int WIDTH = hmb_pkg::PENDING_ENTRIES
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] taken,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  // bit i of the result is set when any bit below i is set (parallel prefix)
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] span;
    span = bits;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      span = span | (span << distance);
    end
    return span << 1;
  endfunction

  // lowest request at or after the pointer, else the lowest of all
  assign upper_request = request & after_last;
  assign upper_grant = upper_request & ~any_below(upper_request);
  assign lower_grant = request & ~any_below(request);
  assign grant = (|upper_request) ? upper_grant : lower_grant;

  // the pointer moves past the request that was taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last <= '0;
    end else if (|taken) begin
      after_last <= any_below(taken);
    end
  end

endmodule
