// BISnp conflict check against every pending entry, in one cycle
//
// The snoop's line address is compared with the address of every allocated
// entry. A match that already holds a BITag makes the snoop an error. Otherwise
// the BITag goes to the line's youngest posted write or entry at the device,
// which the pending table marks as a snoop target, and the snoop is held; an
// entry that the response in the input register retires this cycle is no
// longer a target. With no target the snoop is a miss.
module hmb_conflict_check
  import hmb_pkg::*;
(
  input  logic                                      snp_valid,
  input  logic [ADDR_BITS-1:0]                      snp_addr,

  input  logic [PENDING_ENTRIES-1:0]                entry_valid,
  input  logic [PENDING_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr,
  input  logic [PENDING_ENTRIES-1:0]                entry_holds_bitag,
  input  logic [PENDING_ENTRIES-1:0]                entry_snoop_target,
  input  logic [PENDING_ENTRIES-1:0]                entry_retire,

  output logic                                      result_valid,
  output logic [1:0]                                result,
  output logic                                      error,
  output logic [PENDING_ENTRIES-1:0]                bitag_load,
  output logic [PENDING_ENTRIES-1:0]                bitag_keep
);

  logic [PENDING_ENTRIES-1:0] line_match;
  logic [PENDING_ENTRIES-1:0] target;
  logic                       held;

  always_comb begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      line_match[i] = snp_valid & entry_valid[i] & (entry_addr[i] == snp_addr);
      target[i] = line_match[i] & entry_snoop_target[i] & ~entry_retire[i];
    end
  end

  assign error = |(line_match & entry_holds_bitag);
  assign held = |target;

  // The BITag field is written on every target without a BITag, error or
  // not, to keep the error term off its enable; only the valid bit waits.
  assign bitag_load = target & ~entry_holds_bitag;
  assign bitag_keep = target & {PENDING_ENTRIES{~error}};

  assign result_valid = snp_valid;

  always_comb begin
    if (error) begin
      result = SNP_ERROR;
    end else if (held) begin
      result = SNP_HELD;
    end else begin
      result = SNP_MISS;
    end
  end

endmodule
