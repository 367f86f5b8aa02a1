// Waiter memories with their free lists, one join write and one drain read a cycle.
module ocu_bank_waiters
  import ocu_pkg::*;
#(
  localparam int WAITER_COUNT_W = $clog2(WAITERS / 2 + 1)
) (
  input  logic clk,
  input  logic clear,                                 // start of the clearing walk
  // join in stage B2
  input  logic join_valid,
  input  logic [WAITER_IDX_W-1:0] join_link,
  input  logic [WAITER_PAYLOAD_W-1:0] join_payload,
  output logic [WAITER_IDX_W-1:0] join_index,
  // drain
  input  logic read_valid,
  input  logic [WAITER_IDX_W-1:0] read_index,
  output logic [WAITER_IDX_W-1:0] read_link,          // in the cycle after the read
  output logic [WAITER_PAYLOAD_W-1:0] read_payload,
  // admission
  output logic [WAITER_COUNT_W-1:0] free_low,
  output logic [WAITER_COUNT_W-1:0] free_high
);

  localparam int WORD_W = WAITER_IDX_W + WAITER_PAYLOAD_W;
  localparam int ADDR_W = WAITER_IDX_W - 1;
  localparam int ROWS = WAITERS / 2;

  logic join_high;
  logic read_high;
  logic [WORD_W-1:0] read_word [2];
  logic [ADDR_W-1:0] next_index [2];
  logic [WAITER_COUNT_W-1:0] free_count [2];

  // SIDE OF THE JOIN
  // A join writes the memory that the drain does not read in this cycle, and
  // the one with more free waiters while the drain is idle. Admission leaves a
  // free waiter for the join in either case, so the drain never has to give way.
  assign join_high = read_valid ? !read_index[ADDR_W] : (free_count[1] > free_count[0]);
  assign join_index = {join_high, next_index[join_high]};

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic write;
    logic read;
    logic [ADDR_W-1:0] address;
    logic [ROWS-1:0] release_map;

    assign write = join_valid & (join_high == s[0]);
    assign read = read_valid & (read_index[ADDR_W] == s[0]);
    assign address = write ? next_index[s] : read_index[ADDR_W-1:0];
    assign release_map = read ? (ROWS'(1) << read_index[ADDR_W-1:0]) : '0;

    ocu_sram_waiter u_memory (
      .clk(clk),
      .ce(write | read),
      .we(write),
      .addr(address),
      .wdata({join_link, join_payload}),
      .rdata(read_word[s])
    );

    // A waiter is freed as its read is made. Its index reaches a join two
    // cycles later at the earliest, after the read data has been used.
    ocu_bank_free_list #(
      .ENTRIES(ROWS),
      .INDEX_W(ADDR_W),
      .COUNT_W(WAITER_COUNT_W)
    ) u_free (
      .clk(clk),
      .clear(clear),
      .take(write),
      .release_map(release_map),
      .free_map(),
      .next_valid(),
      .next_index(next_index[s]),
      .free_count(free_count[s])
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_high <= read_index[ADDR_W];
    end
  end

  assign read_link = read_word[read_high][WORD_W-1 -: WAITER_IDX_W];
  assign read_payload = read_word[read_high][WAITER_PAYLOAD_W-1:0];

  assign free_low = free_count[0];
  assign free_high = free_count[1];

endmodule
