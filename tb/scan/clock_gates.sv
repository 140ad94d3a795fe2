// Models of the ASAP7 clock gate for the scan simulation, after its Liberty
// function. The Liberty reader leaves clock gates out of the cell models.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// The flow's threshold swaps can leave a clock gate in the other flavours,
// whose function is the same.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);

endmodule

module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);

endmodule
