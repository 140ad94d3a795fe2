// Round-robin grant for the top's arbiters, pointer moved past each taken grant
module hmb_top_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // one-hot position with the highest priority
  logic [WIDTH-1:0] pointer;
  logic [WIDTH-1:0] at_or_above;
  logic [WIDTH-1:0] upper;

  assign at_or_above = ~(pointer - 1'b1);
  assign upper = request & at_or_above;

  always_comb begin
    if (|upper) begin
      grant = upper & (~upper + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= WIDTH'(1);
    end else if (advance) begin
      pointer <= {grant[WIDTH-2:0], grant[WIDTH-1]};
    end
  end

endmodule
