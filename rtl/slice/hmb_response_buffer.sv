// Read data lines between S2M DRS and the fabric response, in arrival order
//
// Each DRS header takes the next of the T2S_RSP_LINES lines, with the fabric id
// of the entry it retired, and its two response beats fill the same line in
// order. A complete line leaves as a read response header and then its two
// beats. A line whose DRS was dropped is emptied once its beats are in, so the
// credit that the top spent on it comes back as well.
module hmb_response_buffer
  import hmb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      header_valid,
  input  logic                      header_drop,
  input  logic [FABRIC_ID_BITS-1:0] header_id,
  input  logic                      header_poison,

  input  logic                      beat_valid,
  input  logic [BEAT_BITS-1:0]      beat_data,

  output logic                      send_header,
  output logic [FABRIC_ID_BITS-1:0] send_id,
  output logic                      send_error,
  input  logic                      send_header_grant,

  output logic                      send_beat,
  output logic [BEAT_BITS-1:0]      send_data,
  input  logic                      send_beat_grant,

  output logic                      credit_return
);

  localparam int LINES = T2S_RSP_LINES;
  localparam int LINE_INDEX_BITS = $clog2(LINES);

  logic [LINES-1:0]                      busy;
  logic [LINES-1:0]                      drop;
  logic [LINES-1:0][FABRIC_ID_BITS-1:0]  fabric_id;
  logic [LINES-1:0]                      poison;
  logic [LINES-1:0][1:0]                 beats;
  logic [LINES-1:0][1:0][BEAT_BITS-1:0]  data;

  logic [LINE_INDEX_BITS-1:0] header_line;
  logic [LINE_INDEX_BITS-1:0] fill_line;
  logic [LINE_INDEX_BITS-1:0] out_line;
  logic                       header_sent;
  logic                       beat_sent;

  function automatic logic [LINE_INDEX_BITS-1:0] following(input logic [LINE_INDEX_BITS-1:0] line);
    return (line == LINE_INDEX_BITS'(LINES - 1)) ? '0 : line + 1'b1;
  endfunction

  // head line
  logic                      out_complete;
  logic                      out_discard;
  logic                      out_leaves;
  logic [1:0][BEAT_BITS-1:0] out_data;

  assign out_complete = busy[out_line] & (beats[out_line] == 2'd2);
  assign out_discard = out_complete & drop[out_line];
  assign out_leaves = out_discard | (send_beat_grant & beat_sent);

  assign send_header = out_complete & ~drop[out_line] & ~header_sent;
  assign send_id = fabric_id[out_line];
  assign send_error = poison[out_line];
  assign send_beat = out_complete & ~drop[out_line] & header_sent;
  assign out_data = data[out_line];
  assign send_data = out_data[beat_sent];

  assign credit_return = out_leaves;

  // line state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      beats <= '0;
      header_line <= '0;
      fill_line <= '0;
      out_line <= '0;
      header_sent <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      if (header_valid) begin
        busy[header_line] <= 1'b1;
        header_line <= following(header_line);
      end

      if (beat_valid) begin
        beats[fill_line] <= beats[fill_line] + 2'd1;
        if (beats[fill_line] == 2'd1) begin
          fill_line <= following(fill_line);
        end
      end

      if (send_header_grant) begin
        header_sent <= 1'b1;
      end

      if (send_beat_grant) begin
        beat_sent <= ~beat_sent;
      end

      if (out_leaves) begin
        busy[out_line] <= 1'b0;
        beats[out_line] <= 2'd0;
        out_line <= following(out_line);
        header_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      drop[header_line] <= header_drop;
      fabric_id[header_line] <= header_id;
      poison[header_line] <= header_poison;
    end
  end

  // line data, clock gated per beat
  genvar line_index;

  for (line_index = 0; line_index < LINES; line_index++) begin : g_line
    genvar beat_index;

    for (beat_index = 0; beat_index < 2; beat_index++) begin : g_beat
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] beat;

      always_ff @(posedge beat_clk) begin
        beat <= beat_data;
      end

      assign data[line_index][beat_index] = beat;

      hmb_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid && fill_line == line_index && beats[line_index] == beat_index),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );
    end
  end

endmodule
