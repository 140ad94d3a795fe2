// Write-merge buffer: 32 lines of write data with byte valids in five macros
//
// Line L is rows 2L and 2L+1 of the four data macros, one beat each, and row L
// of the valid macro. A write copies its two beats from its queue slot in two
// cycles under the byte enables; its second cycle also writes the valid row,
// whole for a new line and as a masked write of ones for a merge. A drain reads
// the two data rows, the valid row together with the second, and sends the
// line as two request beats whose byte enables are the valid bits.
module hmb_write_merge
  import hmb_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  output logic                       line_available,
  output logic [MERGE_LINE_BITS-1:0] line_head,

  // writes from the request queue
  input  logic                       write_start,
  input  logic                       write_merge,
  input  logic [MERGE_LINE_BITS-1:0] write_line,
  input  logic [ENTRY_BITS-1:0]      write_entry,
  input  logic                       write_slot,
  output logic                       write_busy,

  output logic                       beat_slot,
  output logic                       beat_index,
  input  logic [BEAT_BITS-1:0]       beat_data,
  input  logic [BEAT_BYTES-1:0]      beat_be,
  input  logic [LINE_BYTES-1:0]      slot_be,

  output logic                       write_done,
  output logic                       write_done_merge,
  output logic [ENTRY_BITS-1:0]      write_done_entry,
  output logic                       write_done_slot,

  // drains
  input  logic                       drain_start,
  input  logic [MERGE_LINE_BITS-1:0] drain_line,
  output logic                       drain_busy,

  output logic                       drain_beat_valid,
  output logic [BEAT_BITS-1:0]       drain_beat_data,
  output logic [BEAT_BYTES-1:0]      drain_beat_be
);

  localparam int DATA_MACROS = 4;
  localparam int MACRO_BITS = 64;

  // write pipeline: first beat, then second beat with the valid row
  logic                       first_valid;
  logic                       first_merge;
  logic [MERGE_LINE_BITS-1:0] first_line;
  logic [ENTRY_BITS-1:0]      first_entry;
  logic                       first_slot;
  logic                       second_valid;
  logic                       second_merge;
  logic [MERGE_LINE_BITS-1:0] second_line;
  logic [ENTRY_BITS-1:0]      second_entry;
  logic                       second_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= write_start;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_merge <= write_merge;
    first_line <= write_line;
    first_entry <= write_entry;
    first_slot <= write_slot;
    second_merge <= first_merge;
    second_line <= first_line;
    second_entry <= first_entry;
    second_slot <= first_slot;
  end

  // Both stages use the data macros' write port, so no write starts while
  // one is in either stage; that also keeps its completion from meeting one
  // that still waits for a credit.
  assign write_busy = first_valid | second_valid;

  assign beat_slot = second_valid ? second_slot : first_slot;
  assign beat_index = second_valid;

  assign write_done = second_valid;
  assign write_done_merge = second_merge;
  assign write_done_entry = second_entry;
  assign write_done_slot = second_slot;

  logic                  data_write;
  logic [5:0]            data_write_row;
  logic [BEAT_BITS-1:0]  data_write_mask;
  logic [LINE_BYTES-1:0] valid_write_data;
  logic [LINE_BYTES-1:0] valid_write_mask;

  assign data_write = first_valid | second_valid;
  assign data_write_row = second_valid ? {second_line, 1'b1} : {first_line, 1'b0};

  always_comb begin
    for (int b = 0; b < BEAT_BYTES; b++) begin
      data_write_mask[8*b +: 8] = {8{beat_be[b]}};
    end
  end

  // a new line takes its valid row whole, a merge only sets bits
  assign valid_write_data = second_merge ? {LINE_BYTES{1'b1}} : slot_be;
  assign valid_write_mask = second_merge ? slot_be : {LINE_BYTES{1'b1}};

  // Drain pipeline. The first data row is read in the cycle of the issue,
  // the second with the valid row a cycle later, and the beats follow.
  logic                       drain_first;
  logic [MERGE_LINE_BITS-1:0] drain_first_line;
  logic                       send_first;
  logic                       send_second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_first <= 1'b0;
      send_first <= 1'b0;
      send_second <= 1'b0;
    end else begin
      drain_first <= drain_start;
      send_first <= drain_first;
      send_second <= send_first;
    end
  end

  always_ff @(posedge clk) begin
    drain_first_line <= drain_line;
  end

  // The second beat is sent straight from the macro outputs, which hold while
  // the read port idles, so the next drain may start three cycles later.
  assign drain_busy = drain_first | send_first;

  logic                  data_read;
  logic [5:0]            data_read_row;
  logic [BEAT_BITS-1:0]  data_out;
  logic [LINE_BYTES-1:0] valid_out;
  logic [BEAT_BITS-1:0]  first_beat;

  assign data_read = drain_start | drain_first;
  assign data_read_row = drain_first ? {drain_first_line, 1'b1} : {drain_line, 1'b0};

  // macros
  genvar macro;

  for (macro = 0; macro < DATA_MACROS; macro++) begin : g_data
    hmb_sram_64x64 u_data (
      .clk          (clk),
      .write_enable (data_write),
      .write_addr   (data_write_row),
      .write_data   (beat_data[MACRO_BITS*macro +: MACRO_BITS]),
      .write_mask   (data_write_mask[MACRO_BITS*macro +: MACRO_BITS]),
      .read_enable  (data_read),
      .read_addr    (data_read_row),
      .read_data    (data_out[MACRO_BITS*macro +: MACRO_BITS])
    );
  end

  // the valid row is read with the last data row, never before it
  hmb_sram_64x64 u_valid (
    .clk          (clk),
    .write_enable (second_valid),
    .write_addr   ({1'b0, second_line}),
    .write_data   (valid_write_data),
    .write_mask   (valid_write_mask),
    .read_enable  (drain_first),
    .read_addr    ({1'b0, drain_first_line}),
    .read_data    (valid_out)
  );

  // first beat waits here for the valid row
  logic first_beat_clk;

  hmb_clock_gate u_first_beat_gate (
    .clk         (clk),
    .enable      (drain_first),
    .test_enable (scan_en),
    .gated_clk   (first_beat_clk)
  );

  always_ff @(posedge first_beat_clk) begin
    first_beat <= data_out;
  end

  assign drain_beat_valid = send_first | send_second;
  assign drain_beat_data = send_first ? first_beat : data_out;
  assign drain_beat_be = send_first ? valid_out[BEAT_BYTES-1:0] : valid_out[LINE_BYTES-1:BEAT_BYTES];

  // Line free list; a line is free again once its valid row has been read.
  // The line is taken off the list a cycle after the write was accepted, to
  // keep the list off the allocation path; no write can start in that cycle.
  hmb_tag_pool #(
    .ENTRIES    (MERGE_LINES),
    .INDEX_BITS (MERGE_LINE_BITS)
  ) u_line_pool (
    .clk        (clk),
    .reset_n    (reset_n),
    .pop        (first_valid & ~first_merge),
    .push       (drain_first),
    .push_index (drain_first_line),
    .available  (line_available),
    .head_index (line_head),
    .free_count ()
  );

endmodule
