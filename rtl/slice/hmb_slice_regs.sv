// Slice status registers, read and written from the register ring
module hmb_slice_regs
  import hmb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      response_dropped,
  input  logic                      bisnp_error,
  input  logic [ENTRY_BITS-1:0]     occupancy,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [RING_ADDR_BITS-1:0] reg_addr,
  input  logic [RING_DATA_BITS-1:0] reg_wdata,
  output logic [RING_DATA_BITS-1:0] reg_rdata,
  output logic                      reg_known
);

  localparam logic [RING_ADDR_BITS-1:0] ADDR_STATUS = 8'h00;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_DROPPED_RESPONSES = 8'h01;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_BISNP_ERRORS = 8'h02;
  localparam logic [RING_ADDR_BITS-1:0] ADDR_OCCUPANCY = 8'h03;

  // events are registered first to keep the counters off the check paths
  logic dropped_event;
  logic error_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      dropped_event <= response_dropped;
      error_event <= bisnp_error;
    end
  end

  logic [1:0]  status;
  logic [15:0] dropped_responses;
  logic [15:0] bisnp_errors;
  logic        write_status;
  logic        clear_dropped;
  logic        clear_errors;

  assign write_status = reg_valid & reg_write & (reg_addr == ADDR_STATUS);
  assign clear_dropped = reg_valid & reg_write & (reg_addr == ADDR_DROPPED_RESPONSES);
  assign clear_errors = reg_valid & reg_write & (reg_addr == ADDR_BISNP_ERRORS);

  // an event in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
      dropped_responses <= '0;
      bisnp_errors <= '0;
    end else begin
      status <= (status & ~({2{write_status}} & reg_wdata[1:0])) | {error_event, dropped_event};

      if (clear_dropped) begin
        dropped_responses <= {15'd0, dropped_event};
      end else if (dropped_event && dropped_responses != 16'hffff) begin
        dropped_responses <= dropped_responses + 16'd1;
      end

      if (clear_errors) begin
        bisnp_errors <= {15'd0, error_event};
      end else if (error_event && bisnp_errors != 16'hffff) begin
        bisnp_errors <= bisnp_errors + 16'd1;
      end
    end
  end

  always_comb begin
    reg_known = 1'b1;
    case (reg_addr)
      ADDR_STATUS:            reg_rdata = {30'd0, status};
      ADDR_DROPPED_RESPONSES: reg_rdata = {16'd0, dropped_responses};
      ADDR_BISNP_ERRORS:      reg_rdata = {16'd0, bisnp_errors};
      ADDR_OCCUPANCY:         reg_rdata = {{(RING_DATA_BITS - ENTRY_BITS){1'b0}}, occupancy};
      default: begin
        reg_rdata = '0;
        reg_known = 1'b0;
      end
    endcase
  end

endmodule
