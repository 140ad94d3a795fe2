// Output port register with skid registers, fed by up to two sources
//
// A source hands over its word in a cycle in which it sees its ready high. A
// nearby source sees the ready, a register of this stage, in the same cycle,
// and one skid register covers a stall of the pins. A source across the spine
// (LATE_READY) sees the ready from a register of its own one cycle later, so
// the stage grants two cycles ahead and keeps two skid registers for the
// words already granted when the pins stall.
module hmb_output_stage #(
  parameter int WIDTH = 8,
  parameter bit LATE_READY = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             near_valid,
  input  logic [2:0]       near_more,
  input  logic [WIDTH-1:0] near_data,
  output logic             near_ready,

  input  logic             far_valid,
  input  logic [2:0]       far_more,
  input  logic [WIDTH-1:0] far_data,
  output logic             far_ready,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  if (LATE_READY) begin : g_late

    // readies as the relays see them in this cycle
    logic near_granted;
    logic far_granted;
    logic granted;
    logic take_near;
    logic take_far;
    logic arriving;

    assign granted = near_granted | far_granted;
    assign take_near = near_granted & near_valid;
    assign take_far = far_granted & far_valid;
    assign arriving = take_near | take_far;

    // Skid registers, a queue of two. An arriving word goes to the port
    // register when that is free and no older word waits, else to the tail
    // of the queue.
    logic [1:0] skid_count;
    logic       skid_head;
    logic       skid_tail;
    logic       port_free;
    logic       port_held;
    logic       skid_empty;
    logic       push;
    logic       pop;

    assign port_free = ~out_valid | out_ready;
    assign port_held = ~port_free;
    assign skid_empty = skid_count == 2'd0;
    assign pop = port_free & ~skid_empty;
    assign push = arriving & ~(port_free & skid_empty);

    // Room for one more grant: the words held after this cycle, plus the one
    // granted for the next cycle, must leave a register free if the pins stall.
    logic [2:0] committed;
    logic       room;

    assign committed = 3'(skid_count) + 3'(port_held) + 3'(near_ready | far_ready);
    assign room = (committed < 3'd2) | ((committed == 3'd2) & ~arriving);

    // Relays that will hold a word when the new grant comes due. Bit 0 of
    // "more" says that an item waits behind the relay's register, bit 1 that
    // a line has its first beat in, bit 2 that there are two or more of
    // these. A relay is sure to have a word if it counts one beyond what it
    // sends before then. It may have one if only an item not yet seen can
    // fill the gap, and it then gets the ready only when the other relay is
    // not sure of one.
    logic near_stays;
    logic far_stays;
    logic near_sure;
    logic far_sure;
    logic near_maybe;
    logic far_maybe;
    logic prefer_far;
    logic pick_far;
    logic pick_near;

    assign near_stays = near_valid & ~take_near;
    assign far_stays = far_valid & ~take_far;
    assign near_maybe = near_stays | near_more[0] | near_more[1];
    assign far_maybe = far_stays | far_more[0] | far_more[1];
    assign near_sure = (near_ready & ~near_stays & near_more[0]) ? near_more[2] : near_maybe;
    assign far_sure = (far_ready & ~far_stays & far_more[0]) ? far_more[2] : far_maybe;

    // The near relay keeps the ready while no relay is known to have a word,
    // so that its words pass without delay.
    assign pick_far = room & (far_sure ? (~near_sure | prefer_far) : (~near_sure & ~near_maybe & far_maybe));
    assign pick_near = room & ~pick_far;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        skid_count <= 2'd0;
        skid_head <= 1'b0;
        skid_tail <= 1'b0;
        near_ready <= 1'b0;
        far_ready <= 1'b0;
        near_granted <= 1'b0;
        prefer_far <= 1'b0;
      end else begin
        if (port_free) begin
          out_valid <= ~skid_empty | arriving;
        end
        skid_count <= skid_count + 2'(push) - 2'(pop);
        skid_head <= skid_head ^ pop;
        skid_tail <= skid_tail ^ push;
        near_ready <= pick_near;
        far_ready <= pick_far;
        near_granted <= near_ready;
        if (room && near_sure && far_sure) begin
          prefer_far <= ~pick_far;
        end
      end
    end

    // Word registers, each loaded through a clock gate. Only the port
    // register's enable sees the pins. A skid register loads whenever a word
    // may arrive and it is the tail, and the queue state above says whether
    // the word was kept, so no relay and no pin reaches its clock gate. The
    // scan flops have only a QN output, so the skid registers hold their word
    // as it comes and the port register holds it inverted: the port
    // register's input then takes the skid registers' QN directly, and its
    // own QN drives the pins.
    logic                  out_clk;
    logic [WIDTH-1:0]      incoming;
    logic [WIDTH-1:0]      out_word_n;
    logic [1:0][WIDTH-1:0] skid_word;

    // The word select reaches every bit of the word. It takes one copy of
    // its register per 64 bits, so that each copy drives a short net: a
    // single register for the RwD port's 630 bits missed setup by 27.0 ps at
    // the slow corner in sign-off behind its buffer tree (eleventh top
    // build). Each copy is a pair of registers, one for each source, so that
    // each bit of the word is one AND-OR of the two sources. The grant
    // register and each copy have a block of their own with the keep
    // attribute, because Yosys merges equal registers otherwise.
    localparam int GROUP_BITS = 64;
    localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

    logic [GROUPS-1:0] far_select;
    logic [GROUPS-1:0] near_select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        far_granted <= 1'b0;
      end else begin
        far_granted <= far_ready;
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_select
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          far_select[group] <= 1'b0;
          near_select[group] <= 1'b1;
        end else begin
          far_select[group] <= far_ready;
          near_select[group] <= ~far_ready;
        end
      end
    end

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_incoming
      assign incoming[bit_index] = (far_select[bit_index / GROUP_BITS] & far_data[bit_index]) |
                                   (near_select[bit_index / GROUP_BITS] & near_data[bit_index]);
    end

    hmb_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (port_free),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    // the port register's source: the arriving word when the queue is empty,
    // else the queue's head
    logic take_incoming;
    logic take_first;
    logic take_second;

    assign take_incoming = skid_empty;
    assign take_first = ~skid_empty & ~skid_head;
    assign take_second = ~skid_empty & skid_head;

    always_ff @(posedge out_clk) begin
      out_word_n <= ({WIDTH{take_incoming}} & ~incoming)
                  | ({WIDTH{take_first}} & ~skid_word[0])
                  | ({WIDTH{take_second}} & ~skid_word[1]);
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_skid
      logic             skid_clk;
      logic [WIDTH-1:0] word;

      hmb_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (granted & (skid_tail == 1'(entry))),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        word <= incoming;
      end

      assign skid_word[entry] = word;
    end

    assign out_data = ~out_word_n;

  end else begin : g_near

    // transfer from a source
    logic             take_near;
    logic             take_far;
    logic             arriving;
    logic [WIDTH-1:0] incoming;

    assign take_near = near_ready & near_valid;
    assign take_far = far_ready & far_valid;
    assign arriving = take_near | take_far;
    assign incoming = ({WIDTH{far_ready}} & far_data) | ({WIDTH{~far_ready}} & near_data);

    // port and skid state
    logic skid_valid;
    logic port_free;
    logic park;
    logic skid_valid_next;

    assign port_free = ~out_valid | out_ready;
    assign park = arriving & ~port_free;
    assign skid_valid_next = skid_valid ? ~port_free : park;

    // sources that will hold a word in the next cycle
    logic near_next;
    logic far_next;
    logic prefer_far;
    logic pick_far;
    logic pick_near;

    assign near_next = (near_valid & ~take_near) | (near_more[0] & (~near_valid | take_near));
    assign far_next = (far_valid & ~take_far) | (far_more[0] & (~far_valid | take_far));
    assign pick_far = far_next & (~near_next | prefer_far) & ~skid_valid_next;
    assign pick_near = near_next & ~pick_far & ~skid_valid_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
        near_ready <= 1'b0;
        far_ready <= 1'b0;
        prefer_far <= 1'b0;
      end else begin
        if (port_free) begin
          out_valid <= skid_valid | arriving;
        end
        skid_valid <= skid_valid_next;
        near_ready <= pick_near;
        far_ready <= pick_far;
        if (near_next && far_next && !skid_valid_next) begin
          prefer_far <= ~pick_far;
        end
      end
    end

    // Word registers, loaded through clock gates. Both hold their word
    // inverted, because the scan flops have only a QN output. The pins and the
    // port register's input then take QN directly.
    logic             out_clk;
    logic             skid_clk;
    logic             take_skid;
    logic             pass_far;
    logic             pass_near;
    logic [WIDTH-1:0] out_word_n;
    logic [WIDTH-1:0] skid_word_n;

    hmb_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (port_free),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    // The skid register loads whenever a word may arrive while the port is
    // held, so that its clock gate sees only this stage's registers and the
    // pins.
    logic skid_load;

    assign skid_load = (near_ready | far_ready) & ~port_free;

    hmb_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    assign take_skid = skid_valid;
    assign pass_far = ~skid_valid & far_ready;
    assign pass_near = ~skid_valid & ~far_ready;

    always_ff @(posedge out_clk) begin
      out_word_n <= ~(({WIDTH{take_skid}} & ~skid_word_n) | ({WIDTH{pass_far}} & far_data) | ({WIDTH{pass_near}} & near_data));
    end

    always_ff @(posedge skid_clk) begin
      skid_word_n <= ~incoming;
    end

    assign out_data = ~out_word_n;

  end

endmodule
