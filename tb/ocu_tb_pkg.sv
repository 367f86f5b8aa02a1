package ocu_tb_pkg;
  import ocu_pkg::*;

  localparam int NEVER = 32'h7fff_ffff;
  localparam int READ_ERROR_WINDOW = 4000;   // cycles before acceptance in which an errored read may still answer a check
  localparam logic [31:0] ID_VALUE = 32'h0C40_0100;
  localparam real APB_DRIVE_NS = 0.1;        // after a pclk edge, where the APB master drives and samples

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BASE_LO = 12'h008;
  localparam logic [11:0] REG_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_LIMIT_LO = 12'h010;
  localparam logic [11:0] REG_LIMIT_HI = 12'h014;
  localparam logic [11:0] REG_READ_ERRORS = 12'h018;
  localparam logic [11:0] REG_WRITE_ERRORS = 12'h01C;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h020;
  localparam logic [11:0] REG_HITS0 = 12'h040;
  localparam logic [11:0] REG_MISSES0 = 12'h044;
  localparam logic [11:0] REG_ID = 12'h0FC;

  // RUN STATE
  int cycle;
  int errors;
  bit vectors_mode;
  bit hub_in_reset;
  bit hub_reset_released;  // the first hub reset has ended
  bit trace;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable under any simulator seed.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    repeat (8) begin
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
    end
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int unsigned urange(int unsigned low, int unsigned high);
    return low + rand32() % (high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic logic [31:0] hash32(longint unsigned value);
    longint unsigned mixed;
    mixed = value * 64'h9E37_79B9_7F4A_7C15;
    mixed ^= mixed >> 29;
    mixed *= 64'hBF58_476D_1CE4_E5B9;
    mixed ^= mixed >> 32;
    return mixed[31:0];
  endfunction

  // REGISTER SHADOW
  logic [51:0] table_base;
  logic [39:0] table_limit;
  bit enabled;

  function automatic longint unsigned word_of(logic [39:0] gn);
    return longint'(table_base >> 1) + longint'(gn);
  endfunction

  function automatic longint unsigned line_of(logic [39:0] gn);
    return word_of(gn) >> 5;
  endfunction

  // ENTRIES
  function automatic logic [15:0] entry_of(logic [11:0] owner, logic [2:0] state);
    return make_entry(owner, state);
  endfunction

  // Entries of untouched words follow from the word address. Most have legal states and one
  // of four owners, and a few have bad states or parity errors.
  function automatic logic [15:0] default_word(longint unsigned waddr);
    logic [31:0] h;
    logic [15:0] word;
    if (vectors_mode) begin
      return 16'h0000;
    end
    h = hash32(waddr);
    if (h[4:0] < 26) begin
      word = make_entry({10'd0, h[9:8]}, 3'(h[4:0] % 6));
    end else if (h[4:0] < 29) begin
      word = make_entry({10'd0, h[9:8]}, 3'(6 + h[0]));
    end else begin
      word = make_entry({10'd0, h[9:8]}, 3'(h[12:10] % 6)) ^ 16'h8000;
    end
    return word;
  endfunction

  // MEMORY AND ENTRY VERSIONS
  // Every value that a table word has held is a version, live from the cycle it was written
  // until the sec_ack of the change that replaced it (or a reset or enable, which clear the cache).
  typedef struct {
    logic [15:0] entry;
    int start;
    int stop;
  } version_t;

  logic [15:0] words [longint unsigned];
  version_t versions [longint unsigned][$];
  logic [1:0] line_errors [longint unsigned];  // {write error, read error}
  int read_error_times [longint unsigned][$];
  int errored_reads;
  int errored_writes;

  function automatic logic [15:0] mem_word(longint unsigned waddr);
    if (words.exists(waddr)) begin
      return words[waddr];
    end
    return default_word(waddr);
  endfunction

  function automatic void mem_write(longint unsigned waddr, logic [15:0] value);
    version_t first;
    version_t next;
    if (trace) begin
      $display("trace %0d: table word %h <= %h", cycle, waddr, value);
    end
    if (!versions.exists(waddr)) begin
      first.entry = mem_word(waddr);
      first.start = 0;
      first.stop = NEVER;
      versions[waddr].push_back(first);
    end
    words[waddr] = value;
    next.entry = value;
    next.start = cycle;
    next.stop = NEVER;
    versions[waddr].push_back(next);
  endfunction

  // Only for words that the hub cannot have cached since the last clearing walk.
  function automatic void mem_preset(longint unsigned waddr, logic [15:0] value);
    version_t only;
    words[waddr] = value;
    versions.delete(waddr);
    only.entry = value;
    only.start = 0;
    only.stop = NEVER;
    versions[waddr].push_back(only);
  endfunction

  function automatic void close_old(longint unsigned waddr, int when);
    int count;
    if (!versions.exists(waddr)) begin
      return;
    end
    count = versions[waddr].size();
    for (int i = 0; i < count - 1; i++) begin
      if (versions[waddr][i].stop > when) begin
        versions[waddr][i].stop = when;
      end
    end
  endfunction

  function automatic void close_all(int when);
    foreach (versions[waddr]) begin
      close_old(waddr, when);
    end
  endfunction

  function automatic void mem_clear();
    words.delete();
    versions.delete();
    line_errors.delete();
    read_error_times.delete();
  endfunction

  function automatic void set_line_error(logic [39:0] gn, bit read_error, bit write_error);
    line_errors[line_of(gn)] = {write_error, read_error};
  endfunction

  // PERMISSION TABLE
  function automatic logic [20:0] outcome(logic [15:0] entry, logic [1:0] kind, logic [11:0] ctx);
    logic [11:0] owner;
    logic [2:0] state;
    logic [1:0] verdict;
    logic [3:0] cause;
    owner = entry[11:0];
    state = entry[14:12];
    verdict = VERDICT_DENY;
    cause = CAUSE_STATE;
    if (^entry) begin
      verdict = VERDICT_FAULT;
      cause = CAUSE_PARITY;
    end else if (state > STATE_LOCKED) begin
      verdict = VERDICT_FAULT;
      cause = CAUSE_BAD_STATE;
    end else begin
      case (state)
        STATE_SHARED: begin
          verdict = VERDICT_ALLOW;
          cause = CAUSE_NONE;
        end
        STATE_SHARED_RO: begin
          if (kind == KIND_READ) begin
            verdict = VERDICT_ALLOW;
            cause = CAUSE_NONE;
          end
        end
        STATE_PRIVATE: begin
          if (owner == ctx) begin
            verdict = VERDICT_ALLOW;
            cause = CAUSE_NONE;
          end else begin
            cause = CAUSE_OWNER;
          end
        end
        STATE_PRIVATE_RO: begin
          if (owner != ctx) begin
            cause = CAUSE_OWNER;
          end else if (kind == KIND_READ) begin
            verdict = VERDICT_ALLOW;
            cause = CAUSE_NONE;
          end
        end
        default: begin
        end
      endcase
    end
    return {state, owner, cause, verdict};
  endfunction

  function automatic logic [20:0] fault_only(logic [3:0] cause);
    return {3'd0, 12'd0, cause, VERDICT_FAULT};
  endfunction

  // Faults decided without a table fetch, in the specification's order, else CAUSE_NONE.
  function automatic logic [3:0] early_fault(logic [79:0] req);
    logic [1:0] kind;
    logic [4:0] len;
    logic [39:0] gn;
    kind = req[KIND_LSB +: KIND_W];
    len = req[LEN_LSB +: LEN_W];
    gn = req[51:12];
    if (kind == KIND_RESERVED) begin
      return CAUSE_KIND;
    end
    if (int'(req[11:0]) + 32 * (int'(len) + 1) > 4096) begin
      return CAUSE_CROSSING;
    end
    if (gn >= table_limit) begin
      return CAUSE_LIMIT;
    end
    return CAUSE_NONE;
  endfunction

  function automatic logic [79:0] make_request(logic [39:0] gn, logic [1:0] kind, logic [11:0] ctx,
                                                logic [11:0] offset, logic [4:0] len);
    logic [79:0] req;
    req = '0;
    req[51:0] = {gn, offset};
    req[CTX_LSB +: CTX_W] = ctx;
    req[KIND_LSB +: KIND_W] = kind;
    req[LEN_LSB +: LEN_W] = len;
    return req;
  endfunction

  function automatic logic [39:0] granule(int bank, int set, int ctag);
    return {30'(ctag), 8'(set), 2'(bank)};
  endfunction

  // SCOREBOARD
  typedef struct {
    logic [79:0] req;
    int accepted;
    logic [3:0] early;
    longint unsigned waddr;
  } check_t;

  check_t outstanding [int];
  byte tag_state [4][512];                    // 0 free, 1 queued, 2 outstanding
  logic [39:0] last_response [int];
  int last_response_cycle [int];
  int last_accept_cycle [int];
  int accepted_count [4];
  int answered_count [4];
  int table_checks [4];                       // per bank, checks that reach the cache
  int all_checks [4];
  int parity_answers;
  int old_answers;                            // legal only through an entry that a change replaced
  int max_latency;
  bit measure_latency;

  function automatic int key_of(int port, int tag);
    return port * 512 + tag;
  endfunction

  function automatic void sb_accept(int port, logic [79:0] req);
    check_t entry;
    int tag;
    int bank;
    tag = int'(req[TAG_LSB +: TAG_W]);
    if (outstanding.exists(key_of(port, tag))) begin
      fail($sformatf("port %0d accepted tag %0d while it was outstanding", port, tag));
    end
    entry.req = req;
    entry.accepted = cycle;
    entry.early = early_fault(req);
    entry.waddr = word_of(req[51:12]);
    outstanding[key_of(port, tag)] = entry;
    last_accept_cycle[key_of(port, tag)] = cycle;
    tag_state[port][tag] = 2;
    accepted_count[port]++;
    bank = int'(req[13:12]);
    all_checks[bank]++;
    if (entry.early == CAUSE_NONE) begin
      table_checks[bank]++;
    end
  endfunction

  function automatic bit read_error_legal(longint unsigned waddr, int accepted, int delivered);
    longint unsigned line;
    line = waddr >> 5;
    if (!read_error_times.exists(line)) begin
      return 0;
    end
    foreach (read_error_times[line][i]) begin
      if (read_error_times[line][i] <= delivered && read_error_times[line][i] + READ_ERROR_WINDOW >= accepted) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void sb_response(int port, logic [39:0] rsp);
    int tag;
    int key;
    check_t entry;
    logic [1:0] kind;
    logic [11:0] ctx;
    logic [20:0] got;
    bit legal;
    string seen;
    tag = int'(rsp[8:0]);
    key = key_of(port, tag);
    last_response[key] = rsp;
    last_response_cycle[key] = cycle;
    answered_count[port]++;
    if (vectors_mode) begin
      received.push_back({2'(port), rsp});
    end
    if (rsp[39:30] != 0) begin
      fail($sformatf("port %0d tag %0d: reserved response bits %h", port, tag, rsp[39:30]));
    end
    if (!outstanding.exists(key)) begin
      fail($sformatf("port %0d: response %h for tag %0d, which has no outstanding check", port, rsp, tag));
      return;
    end
    entry = outstanding[key];
    outstanding.delete(key);
    if (tag_state[port][tag] == 2) begin
      tag_state[port][tag] = 0;
    end
    if (measure_latency && cycle - entry.accepted - 1 > max_latency) begin
      max_latency = cycle - entry.accepted - 1;
    end
    got = rsp[29:9];
    if (got[5:2] == CAUSE_PARITY) begin
      parity_answers++;
    end
    if (vectors_mode) begin
      legal = 1;
    end else if (entry.early != CAUSE_NONE) begin
      legal = got == fault_only(entry.early);
      seen = $sformatf("expected fault %0d", entry.early);
    end else begin
      kind = entry.req[KIND_LSB +: KIND_W];
      ctx = entry.req[CTX_LSB +: CTX_W];
      legal = 0;
      seen = "expected one of";
      if (versions.exists(entry.waddr)) begin
        foreach (versions[entry.waddr][i]) begin
          if (versions[entry.waddr][i].start <= cycle && cycle <= versions[entry.waddr][i].stop) begin
            if (!legal && got == outcome(versions[entry.waddr][i].entry, kind, ctx) && i < versions[entry.waddr].size() - 1
                && got != outcome(versions[entry.waddr][versions[entry.waddr].size() - 1].entry, kind, ctx)) begin
              old_answers++;
            end
            legal |= got == outcome(versions[entry.waddr][i].entry, kind, ctx);
            seen = {seen, $sformatf(" %h(entry %h)", outcome(versions[entry.waddr][i].entry, kind, ctx),
                                     versions[entry.waddr][i].entry)};
          end
        end
      end else begin
        legal = got == outcome(mem_word(entry.waddr), kind, ctx);
        seen = {seen, $sformatf(" %h(entry %h)", outcome(mem_word(entry.waddr), kind, ctx), mem_word(entry.waddr))};
      end
      if (!legal && read_error_legal(entry.waddr, entry.accepted, cycle)) begin
        legal = got == fault_only(CAUSE_READ_ERROR);
      end
    end
    if (!legal) begin
      fail($sformatf("port %0d tag %0d gn %h kind %0d ctx %0d accepted at %0d: got %h (verdict %0d cause %0d owner %h state %0d), %s",
                     port, tag, entry.req[51:12], entry.req[KIND_LSB +: KIND_W], entry.req[CTX_LSB +: CTX_W],
                     entry.accepted, got, got[1:0], got[5:2], got[17:6], got[20:18], seen));
    end
  endfunction

  // A hub reset drops every accepted check and the command in flight.
  function automatic void sb_reset();
    foreach (outstanding[key]) begin
      tag_state[key / 512][key % 512] = 0;
    end
    outstanding.delete();
    close_all(cycle);
  endfunction

  function automatic int outstanding_count();
    return outstanding.num();
  endfunction

  function automatic void report_outstanding(string where);
    int shown;
    shown = 0;
    foreach (outstanding[key]) begin
      if (shown < 8) begin
        fail($sformatf("%s: port %0d tag %0d gn %h accepted at %0d has no response", where, key / 512, key % 512,
                       outstanding[key].req[51:12], outstanding[key].accepted));
      end
      shown++;
    end
  endfunction

  // DRIVER CONTROLS
  logic [79:0] port_queue [4][$];
  int gap_percent [4];
  int stall_percent [4];
  bit hold_responses [4];
  bit fixed_tags;
  int stalled_offers [4];
  int next_tag [4];
  logic [41:0] received [$];                  // {port, response}, kept for the vectors run

  function automatic int free_tag(int port);
    int tag;
    for (int i = 0; i < 512; i++) begin
      tag = (next_tag[port] + i) % 512;
      if (tag_state[port][tag] == 0) begin
        next_tag[port] = (tag + 1) % 512;
        return tag;
      end
    end
    return -1;
  endfunction

  // MEMORY CONTROLS
  int read_min;
  int read_max;
  int ar_ready_percent;
  int aw_ready_percent;
  int w_ready_percent;
  int b_min;
  int b_max;
  bit hold_all;
  bit held_lines [longint unsigned];

  // SECURITY CONTROLS
  typedef struct {
    logic [95:0] cmd;
    bit backdoor;                             // write the new entry into memory first, as the writing hub did
  } command_t;

  command_t command_queue [$];
  int ack_stall_percent;
  logic [15:0] ack_log [$];

  // SECURITY COMMAND IN FLIGHT
  bit cmd_active;
  logic [95:0] cmd_data;
  longint unsigned cmd_waddr;
  logic [15:0] cmd_entry;
  bit cmd_bad;
  bit cmd_write_seen;
  bit cmd_b_seen;
  bit cmd_write_error;
  int acks;
  logic [15:0] last_ack;
  int last_ack_cycle;

  // AXI TRAFFIC
  int reads_issued;
  int reads_outstanding;
  int max_reads_outstanding;
  int writes_issued;
  int line_reads [longint unsigned];

endpackage
