// Checks that an output channel holds valid and its payload until the transfer
module hmb_tb_handshake
  import hmb_ref_model::*;
#(
  parameter int WIDTH = 1,
  parameter string NAME = "channel"
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              valid,
  input  logic              ready,
  input  logic [WIDTH-1:0]  payload
);

  logic waiting = 1'b0;
  logic [WIDTH-1:0] held = '0;

  always @(posedge clk) begin
    if (enable && waiting) begin
      if (!valid) begin
        bench_error($sformatf("%s valid fell before the transfer", NAME));
      end else if (payload != held) begin
        bench_error($sformatf("%s payload changed while valid waited for ready", NAME));
      end
    end
    waiting <= enable && valid && !ready;
    held <= payload;
  end

endmodule
