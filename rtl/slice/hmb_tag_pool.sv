// Free list of indices, handed out in the order they were returned
module hmb_tag_pool #(
  parameter int ENTRIES = hmb_pkg::PENDING_ENTRIES,
  parameter int INDEX_BITS = hmb_pkg::ENTRY_BITS,
  parameter int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pop,
  input  logic                  push,
  input  logic [INDEX_BITS-1:0] push_index,
  output logic                  available,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [COUNT_BITS-1:0] free_count
);

  logic [ENTRIES-1:0][INDEX_BITS-1:0] list;
  logic [INDEX_BITS-1:0]              head;
  logic [INDEX_BITS-1:0]              tail;

  assign available = (free_count != '0);
  assign head_index = list[head];

  // A returned index goes to the back of the list, so the index of a request
  // that just retired is the last to be reused. A late or duplicated response
  // then finds its entry free rather than holding a new request.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        list[i] <= INDEX_BITS'(i);
      end
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        list[tail] <= push_index;
        tail <= (tail == INDEX_BITS'(ENTRIES - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == INDEX_BITS'(ENTRIES - 1)) ? '0 : head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_count <= COUNT_BITS'(ENTRIES);
    end else begin
      case ({push, pop})
        2'b10:   free_count <= free_count + 1'b1;
        2'b01:   free_count <= free_count - 1'b1;
        default: free_count <= free_count;
      endcase
    end
  end

endmodule
