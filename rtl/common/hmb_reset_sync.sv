// Reset synchronizer for an asynchronous active-low pin.
// No ASAP7 scan flop has an asynchronous reset, so both assertion and
// release are taken on clk edges; the clock must run during reset.
module hmb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    rst_n <= first_stage;
  end

endmodule
