// Simulation model of fakeregfile_64x64, written from its Liberty view.
// The kit's own Verilog model has other port names, so it cannot be used.
// Read data appear after the read clock edge and hold while ren_in is low.
// A read of the row written on the same edge returns the old contents.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] rows [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

endmodule
