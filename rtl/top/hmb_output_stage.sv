// Output port register with a skid register, fed by up to two sources
//
// A source hands over its word in a cycle in which its ready, a register of
// this stage, is high. At the band ports the sources are the output registers
// of the two relays. A relay's "more" bit says that another slice waits behind
// its register, so the stage knows which relays will hold a word in the next
// cycle and serves them in turn. A word that arrives while the pins stall
// waits in the skid register.
module hmb_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             near_valid,
  input  logic             near_more,
  input  logic [WIDTH-1:0] near_data,
  output logic             near_ready,

  input  logic             far_valid,
  input  logic             far_more,
  input  logic [WIDTH-1:0] far_data,
  output logic             far_ready,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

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

  assign near_next = (near_valid & ~take_near) | (near_more & (~near_valid | take_near));
  assign far_next = (far_valid & ~take_far) | (far_more & (~far_valid | take_far));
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

  hmb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (park),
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

endmodule
