// Output port register with a skid register behind a registered ready
//
// The port register drives the pins and is the only register that looks at
// the partner's ready. Upstream sees a registered ready, so a word that comes
// while the port register is stalled is parked in the skid register. That
// happens only under back-pressure, so the skid register is clock-gated.
module hmb_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_clk;
  logic             accept;
  logic             port_free;
  logic             park;

  assign in_ready = ~skid_valid;
  assign accept = in_valid & ~skid_valid;
  assign port_free = ~out_valid | out_ready;
  assign park = accept & ~port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free) begin
        out_valid <= skid_valid | accept;
      end
      if (skid_valid) begin
        skid_valid <= ~port_free;
      end else begin
        skid_valid <= park;
      end
    end
  end

  // one-hot selects keep the port register's input to one AND-OR level
  logic hold;
  logic take_skid;
  logic take_in;

  assign hold = ~port_free;
  assign take_skid = port_free & skid_valid;
  assign take_in = port_free & ~skid_valid;

  always_ff @(posedge clk) begin
    out_data <= ({WIDTH{hold}} & out_data) | ({WIDTH{take_skid}} & skid_data) | ({WIDTH{take_in}} & in_data);
  end

  hmb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (park),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
