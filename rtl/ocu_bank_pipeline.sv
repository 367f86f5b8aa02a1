// Stages B0 to B2 of the check bank around the tag and entry memories.
module ocu_bank_pipeline
  import ocu_pkg::*;
#(
  parameter int PEND_DEPTH = 32,
  localparam int PEND_COUNT_W = $clog2(PEND_DEPTH + 1),
  localparam int WAITER_COUNT_W = $clog2(WAITERS / 2 + 1)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic walk_active,
  input  logic [SET_W-1:0] walk_set,
  input  logic [GN_W-1:0] table_limit,
  // checks
  input  logic head_valid,
  input  logic [CHK_W-1:0] head_data,
  output logic pop,
  // fill
  input  logic fill_held,
  input  logic [PEND_IDX_W-1:0] fill_pend,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic fill_error,
  input  logic [GN_W-1:0] fill_gn,
  output logic fill_take,
  // change operation
  input  logic chg_held,
  input  logic [1:0] chg_op,
  input  logic [GN_W-1:0] chg_gn,
  input  logic [ENTRY_W-1:0] chg_entry,
  output logic chg_take,
  // admission
  input  logic credit_ready,
  input  logic [PEND_COUNT_W-1:0] pend_free,
  input  logic [WAITER_COUNT_W-1:0] waiter_free_low,
  input  logic [WAITER_COUNT_W-1:0] waiter_free_high,
  input  logic drain_want,
  // stage B2
  output logic b2_miss,
  output logic b2_fill,
  output logic b2_block,
  output logic b2_install,
  output logic b2_release,
  output logic [GN_W-1:0] b2_gn,
  output logic [PEND_IDX_W-1:0] b2_pend,
  output logic [ENTRY_W-1:0] b2_entry,
  output logic b2_error,
  output logic [WAITER_PAYLOAD_W-1:0] b2_payload,
  input  logic fill_blocked,
  output logic response_valid,
  output logic [1:0] response_port,
  output logic [RSP_USED_W-1:0] response_data,
  output logic hit_event,
  output logic parity_event,
  output logic busy
);

  localparam int WORD_TAG_W = WAYS * 32;
  localparam int WORD_ENTRY_W = WAYS * ENTRY_W;

  // B0
  logic [PA_W-1:0] head_pa;
  logic [GN_W-1:0] head_gn;
  logic [SET_W-1:0] head_set;
  logic [SET_W-1:0] fill_set;
  logic [SET_W-1:0] chg_set;
  logic [SET_W-1:0] read_set;
  logic b1_modify;
  logic b2_modify;
  logic closed;
  logic fill_clash;
  logic chg_clash;
  logic check_clash;
  logic [1:0] pend_flight;
  logic [1:0] waiter_flight;
  logic pend_room;
  logic [1:0] few_low;                   // free waiters, counted up to three
  logic [1:0] few_high;
  logic drain_quiet;
  logic waiter_room;
  logic chg_needs_entry;
  logic memory_read;
  logic enter;

  // B1
  logic b1_check;
  logic b1_fill;
  logic b1_block;
  logic b1_install;
  logic b1_release;
  logic [GN_W-1:0] b1_gn;
  logic [1:0] b1_port;
  logic [TAG_W-1:0] b1_tag;
  logic [CTX_W-1:0] b1_ctx;
  logic [KIND_W-1:0] b1_kind;
  logic [11:0] b1_offset;
  logic [LEN_W-1:0] b1_length;
  logic [PEND_IDX_W-1:0] b1_pend;
  logic [ENTRY_W-1:0] b1_entry;
  logic b1_error;
  logic [WORD_TAG_W-1:0] tag_read;
  logic [WORD_ENTRY_W-1:0] entry_read;
  logic [WAYS-1:0] lookup_hit;
  logic lookup_parity_error;
  logic [WAYS-1:0] lookup_victim;
  logic lookup_by_pointer;
  logic [3:0] lookup_fault;

  // B2
  logic b2_check;
  logic [1:0] b2_port;
  logic [TAG_W-1:0] b2_tag;
  logic [CTX_W-1:0] b2_ctx;
  logic [KIND_W-1:0] b2_kind;
  logic [3:0] b2_fault_cause;
  logic b2_fault;
  logic [WAYS-1:0] b2_hit;
  logic b2_tag_parity_error;
  logic [WAYS-1:0] b2_victim;
  logic b2_by_pointer;
  logic [WORD_TAG_W-1:0] b2_tag_word;
  logic [WORD_ENTRY_W-1:0] b2_entry_word;
  logic hit_any;
  logic [ENTRY_W-1:0] hit_entry;
  logic [1:0] hit_verdict;
  logic [3:0] hit_cause;
  logic new_entry_good;
  logic caching;
  logic invalidating;
  logic [31:0] new_way;
  logic [WORD_TAG_W-1:0] tag_write_word;
  logic [WORD_ENTRY_W-1:0] entry_write_word;
  logic [1:0] pointer;

  // memory ports
  logic tag_ce;
  logic tag_we;
  logic [SET_W-1:0] tag_addr;
  logic [WORD_TAG_W-1:0] tag_wdata;
  logic entry_ce;
  logic entry_we;
  logic [SET_W-1:0] entry_addr;
  logic [WORD_ENTRY_W-1:0] entry_wdata;

  // B0: ADMISSION
  // The memories make one access a cycle. While an operation that writes back
  // lies in B2 nothing enters, and while one lies in B1 nothing on its set
  // enters.
  assign head_pa = head_data[PA_LSB +: PA_W];
  assign head_gn = head_pa[PA_W-1:12];
  assign head_set = head_gn[2 +: SET_W];
  assign fill_set = fill_gn[2 +: SET_W];
  assign chg_set = chg_gn[2 +: SET_W];

  assign b1_modify = b1_fill | b1_block | b1_install;
  assign b2_modify = b2_fill | b2_block | b2_install;
  assign closed = walk_active | b2_modify;
  assign fill_clash = b1_modify & (b1_gn[2 +: SET_W] == fill_set);
  assign chg_clash = b1_modify & (b1_gn[2 +: SET_W] == chg_set);
  assign check_clash = b1_modify & (b1_gn[2 +: SET_W] == head_set);

  // Checks and blocks in B1 and B2 may still take a pending entry, and checks
  // a waiter.
  assign pend_flight = 2'(b1_check | b1_block) + 2'(b2_check | b2_block);
  assign waiter_flight = 2'(b1_check) + 2'(b2_check);
  assign pend_room = pend_free > PEND_COUNT_W'(pend_flight);

  // A join takes the SRAM that the drain does not read, so while the drain
  // may read before this check joins, each SRAM must cover the checks in
  // flight. It cannot when it has no list and no fill or install is in B1
  // (one in B2 closes B0), and the two SRAMs together then cover them. Counts
  // saturate at three, the most in flight with this check.
  assign few_low = (waiter_free_low > WAITER_COUNT_W'(3)) ? 2'd3 : 2'(waiter_free_low);
  assign few_high = (waiter_free_high > WAITER_COUNT_W'(3)) ? 2'd3 : 2'(waiter_free_high);
  assign drain_quiet = !drain_want & !b1_fill & !b1_install;
  assign waiter_room = ((waiter_free_low > WAITER_COUNT_W'(waiter_flight)) & (waiter_free_high > WAITER_COUNT_W'(waiter_flight)))
                     | (drain_quiet & ((3'(few_low) + 3'(few_high)) > 3'(waiter_flight)));
  assign chg_needs_entry = chg_op == CHG_BLOCK;

  assign chg_take = chg_held & !closed & !chg_clash & (!chg_needs_entry | pend_room);
  assign fill_take = fill_held & !closed & !chg_take & !fill_clash;
  assign pop = head_valid & !closed & !chg_take & !fill_take & !check_clash & credit_ready & pend_room & waiter_room;

  assign memory_read = fill_take | pop | (chg_take & (chg_op != CHG_RELEASE));
  assign enter = fill_take | chg_take | pop;

  always_comb begin
    if (chg_take) begin
      read_set = chg_set;
    end else if (fill_take) begin
      read_set = fill_set;
    end else begin
      read_set = head_set;
    end
  end

  // MEMORIES
  // The walk writes zero tag words, four invalid ways with good parity. Entry
  // words of invalid ways are never used, so the walk leaves them.
  assign tag_ce = walk_active | tag_we | memory_read;
  assign tag_we = walk_active | caching | invalidating;
  assign tag_addr = walk_active ? walk_set : (b2_modify ? b2_gn[2 +: SET_W] : read_set);
  assign tag_wdata = walk_active ? '0 : tag_write_word;
  assign entry_ce = caching | memory_read;
  assign entry_we = caching;
  assign entry_addr = b2_modify ? b2_gn[2 +: SET_W] : read_set;
  assign entry_wdata = entry_write_word;

  ocu_sram_tag u_tag (
    .clk(clk),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_read)
  );

  ocu_sram_entry u_entry (
    .clk(clk),
    .ce(entry_ce),
    .we(entry_we),
    .addr(entry_addr),
    .wdata(entry_wdata),
    .rdata(entry_read)
  );

  // B1 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b1_check <= 1'b0;
      b1_fill <= 1'b0;
      b1_block <= 1'b0;
      b1_install <= 1'b0;
      b1_release <= 1'b0;
    end else begin
      b1_check <= pop;
      b1_fill <= fill_take;
      b1_block <= chg_take & (chg_op == CHG_BLOCK);
      b1_install <= chg_take & (chg_op == CHG_INSTALL);
      b1_release <= chg_take & (chg_op == CHG_RELEASE);
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      if (chg_take) begin
        b1_gn <= chg_gn;
      end else if (fill_take) begin
        b1_gn <= fill_gn;
      end else begin
        b1_gn <= head_gn;
      end
      b1_port <= head_data[CHK_W-1 -: 2];
      b1_tag <= head_data[TAG_LSB +: TAG_W];
      b1_ctx <= head_data[CTX_LSB +: CTX_W];
      b1_kind <= head_data[KIND_LSB +: KIND_W];
      b1_offset <= head_pa[11:0];
      b1_length <= head_data[LEN_LSB +: LEN_W];
      b1_pend <= fill_pend;
      b1_entry <= chg_take ? chg_entry : fill_entry;
      b1_error <= fill_take & fill_error;
    end
  end

  // B1: LOOKUP
  ocu_bank_lookup u_lookup (
    .tag_word(tag_read),
    .gn(b1_gn),
    .pointer(pointer),
    .kind(b1_kind),
    .offset(b1_offset),
    .length(b1_length),
    .table_limit(table_limit),
    .hit(lookup_hit),
    .tag_parity_error(lookup_parity_error),
    .victim(lookup_victim),
    .victim_by_pointer(lookup_by_pointer),
    .fault_cause(lookup_fault)
  );

  // B2 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b2_check <= 1'b0;
      b2_fill <= 1'b0;
      b2_block <= 1'b0;
      b2_install <= 1'b0;
      b2_release <= 1'b0;
    end else begin
      b2_check <= b1_check;
      b2_fill <= b1_fill;
      b2_block <= b1_block;
      b2_install <= b1_install;
      b2_release <= b1_release;
    end
  end

  always_ff @(posedge clk) begin
    if (b1_check | b1_fill | b1_block | b1_install | b1_release) begin
      b2_gn <= b1_gn;
      b2_port <= b1_port;
      b2_tag <= b1_tag;
      b2_ctx <= b1_ctx;
      b2_kind <= b1_kind;
      b2_fault_cause <= lookup_fault;
      b2_fault <= lookup_fault != CAUSE_NONE;
      b2_hit <= lookup_hit;
      b2_tag_parity_error <= lookup_parity_error;
      b2_victim <= lookup_victim;
      b2_by_pointer <= lookup_by_pointer;
      b2_tag_word <= tag_read;
      b2_entry_word <= entry_read;
      b2_pend <= b1_pend;
      b2_entry <= b1_entry;
      b2_error <= b1_error;
    end
  end

  // B2: CHECK
  assign hit_any = |b2_hit;
  assign b2_miss = b2_check & !b2_fault & !hit_any;
  assign hit_event = b2_check & !b2_fault & hit_any;
  assign b2_payload = {b2_port, b2_tag, b2_ctx, b2_kind};

  always_comb begin
    hit_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_entry = hit_entry | (b2_hit[w] ? b2_entry_word[ENTRY_W*w +: ENTRY_W] : '0);
    end
  end

  ocu_bank_verdict u_verdict (
    .entry(hit_entry),
    .kind(b2_kind),
    .ctx(b2_ctx),
    .verdict(hit_verdict),
    .cause(hit_cause)
  );

  assign response_valid = b2_check & (b2_fault | hit_any);
  assign response_port = b2_port;

  always_comb begin
    if (b2_fault) begin
      response_data = {{STATE_W{1'b0}}, {OWNER_W{1'b0}}, b2_fault_cause, VERDICT_FAULT, b2_tag};
    end else begin
      response_data = {hit_entry[STATE_LSB +: STATE_W], hit_entry[OWNER_LSB +: OWNER_W], hit_cause, hit_verdict, b2_tag};
    end
  end

  // A fetched or installed entry with bad parity is answered, counted and not
  // cached.
  assign new_entry_good = !b2_error & ~^b2_entry;
  assign parity_event = (b2_check & !b2_fault & (b2_tag_parity_error | (hit_any & ^hit_entry))) | ((b2_fill | b2_install) & !b2_error & ^b2_entry);

  // B2: WRITE BACK
  assign caching = ((b2_fill & !fill_blocked) | b2_install) & new_entry_good;
  assign invalidating = b2_block & hit_any;
  assign new_way = {^{1'b1, b2_gn[GN_W-1 -: CTAG_W]}, 1'b1, b2_gn[GN_W-1 -: CTAG_W]};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (caching && b2_victim[w]) begin
        tag_write_word[32*w +: 32] = new_way;
        entry_write_word[ENTRY_W*w +: ENTRY_W] = b2_entry;
      end else if (invalidating && b2_hit[w]) begin
        tag_write_word[32*w +: 32] = '0;
        entry_write_word[ENTRY_W*w +: ENTRY_W] = b2_entry_word[ENTRY_W*w +: ENTRY_W];
      end else begin
        tag_write_word[32*w +: 32] = b2_tag_word[32*w +: 32];
        entry_write_word[ENTRY_W*w +: ENTRY_W] = b2_entry_word[ENTRY_W*w +: ENTRY_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (caching && b2_by_pointer) begin
      pointer <= pointer + 2'd1;
    end
  end

  assign busy = b1_check | b1_fill | b1_block | b1_install | b1_release | b2_check | b2_modify | b2_release;

endmodule
