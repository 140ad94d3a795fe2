// Ring stop answer held from the rise of acknowledge until the ring side takes it
module hmb_tb_answer_monitor
  import hmb_ref_model::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        request,
  input  logic        acknowledge,
  input  logic [31:0] answer_data,
  input  logic [1:0]  answer_status
);

  // The window opens on the core edge that raises acknowledge and closes
  // once request is seen low, which is on or after the ring edge that
  // loaded the answer. Request stays up for at least one ring cycle, so
  // sampling it on core edges closes no window early. Nothing is judged
  // before request has been low once, since a run may start from random
  // flop values.
  logic        started = 1'b0;
  logic        acknowledge_before = 1'b0;
  logic        holding = 1'b0;
  logic        reset_inside = 1'b0;
  logic [31:0] held_data = '0;
  logic [1:0]  held_status = '0;

  always @(posedge core_clk) begin
    if (holding && request &&
        (answer_data !== held_data || answer_status !== held_status)) begin
      bench_error($sformatf("%m: answer changed from %08h status %0d to %08h status %0d while acknowledged, before the ring side took it",
                            held_data, held_status, answer_data, answer_status));
      held_data <= answer_data;
      held_status <= answer_status;
    end

    if (holding && request && !core_rst_n && !reset_inside) begin
      reset_inside <= 1'b1;
      answer_windows_reset++;
    end

    if (!request) begin
      started <= 1'b1;
      holding <= 1'b0;
    end else if (started && !holding && acknowledge && !acknowledge_before) begin
      holding <= 1'b1;
      reset_inside <= 1'b0;
      held_data <= answer_data;
      held_status <= answer_status;
      answer_windows++;
    end
    acknowledge_before <= acknowledge;
  end

endmodule

bind hmb_ring_stop hmb_tb_answer_monitor u_answer_monitor (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .request       (request),
  .acknowledge   (acknowledge),
  .answer_data   (answer_data),
  .answer_status (answer_status)
);
