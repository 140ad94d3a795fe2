// Top registers behind ring node 0 (STATUS, DROPPED_RESPONSES, GENERATION)
module hmb_top_regs
  import hmb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,
  output logic                       reg_known,

  input  logic                       ndr_dropped,
  input  logic                       drs_dropped,
  input  logic [GENERATION_BITS-1:0] generation
);

  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_DROPPED = 8'h01;
  localparam logic [7:0] ADDR_GENERATION = 8'h02;

  logic        stale_seen;
  logic [15:0] dropped_count;
  logic [1:0]  drops;
  logic        status_write;
  logic        count_write;
  logic [16:0] count_sum;

  assign drops = {1'b0, ndr_dropped} + {1'b0, drs_dropped};
  assign status_write = reg_valid & reg_write & (reg_addr == ADDR_STATUS);
  assign count_write = reg_valid & reg_write & (reg_addr == ADDR_DROPPED);

  // a write clears the count first, so a drop in the same cycle is kept
  always_comb begin
    if (count_write) begin
      count_sum = {15'd0, drops};
    end else begin
      count_sum = {1'b0, dropped_count} + {15'd0, drops};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stale_seen <= 1'b0;
      dropped_count <= '0;
    end else begin
      if (drops != 2'd0) begin
        stale_seen <= 1'b1;
      end else if (status_write && reg_wdata[0]) begin
        stale_seen <= 1'b0;
      end
      if (count_sum[16]) begin
        dropped_count <= 16'hffff;
      end else begin
        dropped_count <= count_sum[15:0];
      end
    end
  end

  // read side
  always_comb begin
    reg_known = 1'b1;
    reg_rdata = '0;
    case (reg_addr)
      ADDR_STATUS: reg_rdata = {31'd0, stale_seen};
      ADDR_DROPPED: reg_rdata = {16'd0, dropped_count};
      ADDR_GENERATION: reg_rdata = {{(32 - GENERATION_BITS){1'b0}}, generation};
      default: reg_known = 1'b0;
    endcase
  end

endmodule
