// Miss queue of pending entries and the fetch request towards fetch-and-commit.
module ocu_bank_miss
  import ocu_pkg::*;
#(
  parameter int PEND_DEPTH = 32
) (
  input  logic clk,
  input  logic reset_n,
  input  logic push_valid,
  input  logic [PEND_IDX_W-1:0] push_pend,
  input  logic credit,
  input  logic read_busy,               // the granule read port serves a fill
  output logic issue,
  output logic [PEND_IDX_W-1:0] issue_pend,
  input  logic [GN_W-1:0] issue_gn,
  output logic miss_valid,
  output logic [PEND_IDX_W-1:0] miss_pend,
  output logic [GN_W-1:0] miss_gn
);

  localparam int INDEX_W = (PEND_DEPTH > 1) ? $clog2(PEND_DEPTH) : 1;
  localparam int LEVEL_W = $clog2(PEND_DEPTH + 1);
  localparam int CREDIT_W = $clog2(MISS_CREDITS + 1);

  logic [PEND_IDX_W-1:0] queue [PEND_DEPTH];
  logic [INDEX_W-1:0] read_slot;
  logic [INDEX_W-1:0] write_slot;
  logic [LEVEL_W-1:0] level;
  logic [CREDIT_W-1:0] credits;
  logic [INDEX_W-1:0] read_next;
  logic [PEND_IDX_W-1:0] head_pend;

  function automatic logic [INDEX_W-1:0] step(input logic [INDEX_W-1:0] slot);
    step = (slot == INDEX_W'(PEND_DEPTH - 1)) ? '0 : slot + INDEX_W'(1);
  endfunction

  // QUEUE
  // An entry is queued at most once at a time, so the queue never overflows.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PEND_DEPTH; i++) begin
      if (push_valid && write_slot == INDEX_W'(i)) begin
        queue[i] <= push_pend;
      end
    end
  end

  assign issue = (level != '0) & (credits != '0) & !read_busy;

  // HEAD OF THE QUEUE
  // The head entry is kept in a register, equal to queue[read_slot] whenever
  // the queue holds an entry. The granule read behind it then starts from a
  // flop, not from a select across the whole queue.
  assign read_next = step(read_slot);

  always_ff @(posedge clk) begin
    if (issue) begin
      head_pend <= (push_valid && write_slot == read_next) ? push_pend : queue[read_next];
    end else if (push_valid && write_slot == read_slot) begin
      head_pend <= push_pend;
    end
  end

  assign issue_pend = head_pend;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot <= '0;
      write_slot <= '0;
      level <= '0;
      credits <= '0;
    end else begin
      if (issue) begin
        read_slot <= step(read_slot);
      end
      if (push_valid) begin
        write_slot <= step(write_slot);
      end
      level <= level + LEVEL_W'(push_valid) - LEVEL_W'(issue);
      credits <= credits + CREDIT_W'(credit) - CREDIT_W'(issue);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      miss_pend <= issue_pend;
      miss_gn <= issue_gn;
    end
  end

endmodule
