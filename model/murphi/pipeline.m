const
  CHECKS: 3;
  PORTS: 2;
  GRANULES: 3;
  WAYS: 2;
  PENDING: 2;
  SRAM_WAITERS: 2;
  RSP_CREDITS: 2;
  CHANGES: 1;

  -- The design sets all five. Each one cleared gives a variant that must
  -- fail.
  SEPARATE_DRAIN_LIST: true;
  WRITE_RESERVATION: true;
  SET_INTERLOCK: true;
  JOINT_MARGIN: true;
  JOIN_TO_MORE_FREE: true;

type
  CheckId: 0..CHECKS-1;
  PortId: 0..PORTS-1;
  Granule: scalarset(GRANULES);
  WayId: 0..WAYS-1;
  PendId: scalarset(PENDING);
  Sram: 0..1;
  Slot: scalarset(SRAM_WAITERS);
  Count: 0..2*SRAM_WAITERS;
  Version: 0..CHANGES;
  StageId: 1..2;
  JobId: 0..1;
  QueueIndex: 0..RSP_CREDITS-1;

  CheckState: enum {
    CHECK_FREE,
    CHECK_INPUT,     -- in the bank input buffer
    CHECK_PIPE,      -- in B0, B1 or B2
    CHECK_LIST,      -- held by a waiter
    CHECK_RESPONSE   -- in B3, the response queue or the port
  };

  Check: record
    state: CheckState;
    granule: Granule;
    fault: boolean;
    answer_granule: Granule;
    version: Version;
  end;

  Way: record
    valid: boolean;
    granule: Granule;
    version: Version;
  end;

  WaySet: array[WayId] of Way;

  Link: record
    sram: Sram;
    slot: Slot;
  end;

  Seen: array[Sram] of array[Slot] of boolean;

  Offerable: array[Sram] of array[Slot] of boolean;

  Waiter: record
    used: boolean;
    freed: boolean;   -- freed by the drain in the last cycle
    check: CheckId;
    link: Link;
    last: boolean;    -- end mark, only without a separate drain list
  end;

  PendState: enum { PEND_FREE, PEND_QUEUED, PEND_FETCHING, PEND_DONE };

  Pend: record
    state: PendState;
    granule: Granule;
    blocked: boolean;
    head: Link;
    count: Count;
    drain_head: Link;
    drain_count: Count;
    mark: Link;       -- drain point, only without a separate drain list
    marked: boolean;
  end;

  OpKind: enum { OP_NONE, OP_CHECK, OP_FILL, OP_BLOCK, OP_INSTALL, OP_RELEASE };

  Op: record
    kind: OpKind;
    check: CheckId;
    granule: Granule;
    pend: PendId;
    failed: boolean;
    version: Version;
    hit: boolean;
    hit_version: Version;
    image: WaySet;
  end;

  Job: record
    valid: boolean;
    ptr: Link;
    count: Count;
    stop: Link;       -- only without a separate drain list
    stopping: boolean;
    fault: boolean;
    granule: Granule;
    version: Version;
    fill: boolean;
    fenced: boolean;
  end;

  Queue: record
    count: 0..RSP_CREDITS;
    item: array[QueueIndex] of CheckId;
  end;

  BlockState: enum { BLOCK_IDLE, BLOCK_WAIT, BLOCK_FENCE };

  FetchState: enum { FETCH_NONE, FETCH_ISSUED, FETCH_READ };

  Fetch: record
    state: FetchState;
    granule: Granule;
    failed: boolean;
    version: Version;
  end;

  Command: enum { OP_WRITE_COMMIT, OP_COMMIT_ONLY, OP_INVALIDATE };

  SeqState: enum { SEQ_IDLE, SEQ_BLOCK, SEQ_WRITE, SEQ_FINISH };

var
  -- REQUESTERS
  checks: array[CheckId] of Check;
  queue: array[PortId] of Queue;

  -- BANK
  stage: array[StageId] of Op;
  b3_valid: boolean;
  b3_check: CheckId;
  ways: WaySet;
  victim: WayId;
  pend: array[PendId] of Pend;
  waiters: array[Sram] of array[Slot] of Waiter;
  jobs: array[JobId] of Job;
  rsp_credits: 0..RSP_CREDITS;
  block_state: BlockState;
  block_pend: PendId;
  fence: array[PortId] of 0..RSP_CREDITS;

  -- FETCH-AND-COMMIT, MEMORY AND SECURITY CONTROLLER
  fetch: array[PendId] of Fetch;
  fill_in: Op;
  fill_busy: boolean;
  change_in: Op;
  seq_state: SeqState;
  seq_command: Command;
  seq_granule: Granule;
  seq_version: Version;
  seq_error: boolean;
  write_busy: boolean;
  table: array[Granule] of Version;
  committed: array[Granule] of Version;
  commands: 0..CHANGES;

-- FUNCTIONS

function port_of(c: CheckId): PortId;
begin
  return c % PORTS;
end;

function rmw(x: Op): boolean;
begin
  return x.kind = OP_FILL | x.kind = OP_BLOCK | x.kind = OP_INSTALL;
end;

function checks_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: StageId do
    if stage[s].kind = OP_CHECK then
      n := n + 1;
    end;
  end;
  return n;
end;

function claims_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: StageId do
    if stage[s].kind = OP_CHECK | stage[s].kind = OP_BLOCK then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_pending(): 0..PENDING;
var n: 0..PENDING;
begin
  n := 0;
  for p: PendId do
    if pend[p].state = PEND_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_waiters(m: Sram): 0..SRAM_WAITERS;
var n: 0..SRAM_WAITERS;
begin
  n := 0;
  for s: Slot do
    if !waiters[m][s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function pending(g: Granule): boolean;
begin
  return exists p: PendId do pend[p].state != PEND_FREE & pend[p].granule = g endexists;
end;

function pending_index(g: Granule): PendId;
begin
  for p: PendId do
    if pend[p].state != PEND_FREE & pend[p].granule = g then
      return p;
    end;
  end;
  error "pending_index of a granule not pending";
end;

procedure clear_op(var x: Op);
begin
  undefine x;
  x.kind := OP_NONE;
end;

procedure free_pend(p: PendId);
begin
  undefine pend[p];
  pend[p].state := PEND_FREE;
end;

procedure free_check(c: CheckId);
begin
  undefine checks[c];
  checks[c].state := CHECK_FREE;
end;

procedure answer(c: CheckId; g: Granule; v: Version);
begin
  if g != checks[c].granule then
    error "check answered with another granule's entry";
  end;
  checks[c].state := CHECK_RESPONSE;
  checks[c].fault := false;
  checks[c].answer_granule := g;
  checks[c].version := v;
end;

procedure answer_fault(c: CheckId);
begin
  checks[c].state := CHECK_RESPONSE;
  checks[c].fault := true;
end;

procedure push_response(c: CheckId);
var p: PortId;
begin
  p := port_of(c);
  if queue[p].count = RSP_CREDITS then
    error "response queue overflow";
  end;
  queue[p].item[queue[p].count] := c;
  queue[p].count := queue[p].count + 1;
end;

-- ENVIRONMENT SIDE OF THE BANK OUTPUTS

procedure fill_done();
begin
  if !fill_busy then
    error "fill_done without a fill";
  end;
  fill_busy := false;
end;

procedure change_ack();
begin
  if change_in.kind != OP_NONE then
    error "change ack while a change operation is unread";
  end;
  switch seq_state
  case SEQ_BLOCK:
    switch seq_command
    case OP_WRITE_COMMIT:
      write_busy := true;
      seq_state := SEQ_WRITE;
    case OP_COMMIT_ONLY:
      change_in.kind := OP_INSTALL;
      change_in.granule := seq_granule;
      change_in.version := seq_version;
      seq_state := SEQ_FINISH;
    case OP_INVALIDATE:
      change_in.kind := OP_RELEASE;
      change_in.granule := seq_granule;
      seq_state := SEQ_FINISH;
    end;
  case SEQ_FINISH:
    -- sec_ack leaves with this acknowledgment
    if !seq_error then
      committed[seq_granule] := seq_version;
    end;
    seq_state := SEQ_IDLE;
    undefine seq_command;
    undefine seq_granule;
    undefine seq_version;
    undefine seq_error;
  else
    error "change ack with no change operation open";
  end;
end;

-- DRAIN

procedure pop_job();
begin
  if jobs[0].fill then
    fill_done();
  end;
  jobs[0] := jobs[1];
  undefine jobs[1];
  jobs[1].valid := false;
end;

procedure enqueue_job(j: Job);
begin
  if !jobs[0].valid then
    jobs[0] := j;
  elsif !jobs[1].valid then
    jobs[1] := j;
  else
    error "drain job queue overflow";
  end;
end;

procedure start_job(var j: Job);
begin
  if j.fault then
    undefine j.version;
  end;
  j.valid := true;
  j.fenced := false;
  enqueue_job(j);
end;

-- Hand one list of entry p to the drain: its drain list (drain_part) or its
-- waiter list. The answer is the entry of x, or a fault.
procedure drain_entry(p: PendId; drain_part: boolean; fault: boolean; x: Op; fill: boolean);
var j: Job;
var empty: boolean;
begin
  undefine j;
  j.fault := fault;
  j.granule := x.granule;
  if !fault then
    j.version := x.version;
  end;
  j.fill := fill;

  if SEPARATE_DRAIN_LIST then
    if drain_part then
      j.count := pend[p].drain_count;
      if j.count > 0 then
        j.ptr := pend[p].drain_head;
      end;
    else
      j.count := pend[p].count;
      if j.count > 0 then
        j.ptr := pend[p].head;
      end;
    end;
    empty := j.count = 0;
  elsif drain_part then
    empty := !pend[p].marked;
    if !empty then
      j.ptr := pend[p].mark;
      j.stopping := false;
    end;
  else
    empty := pend[p].count = 0;
    if !empty then
      j.ptr := pend[p].head;
      j.stopping := pend[p].marked;
      if pend[p].marked then
        j.stop := pend[p].mark;
        empty := j.ptr = j.stop;
      end;
    end;
  end;

  if empty then
    if fill then
      fill_done();
    end;
  else
    start_job(j);
  end;
end;

procedure drain_step();
var w: Link;
var c: CheckId;
var done: boolean;
begin
  w := jobs[0].ptr;
  if !waiters[w.sram][w.slot].used then
    error "drain reads a free waiter";
  end;
  c := waiters[w.sram][w.slot].check;
  if checks[c].state != CHECK_LIST then
    error "drain answers a check that is not waiting";
  end;
  if jobs[0].fault then
    answer_fault(c);
  else
    answer(c, jobs[0].granule, jobs[0].version);
  end;
  push_response(c);
  rsp_credits := rsp_credits - 1;

  if SEPARATE_DRAIN_LIST then
    if jobs[0].count > 1 then
      cover "drain walks a list of several waiters" true;
    end;
    jobs[0].count := jobs[0].count - 1;
    done := jobs[0].count = 0;
    if !done then
      jobs[0].ptr := waiters[w.sram][w.slot].link;
    end;
  else
    done := waiters[w.sram][w.slot].last;
    if !done then
      jobs[0].ptr := waiters[w.sram][w.slot].link;
      done := jobs[0].stopping & jobs[0].ptr = jobs[0].stop;
    end;
  end;

  undefine waiters[w.sram][w.slot];
  waiters[w.sram][w.slot].used := false;
  waiters[w.sram][w.slot].freed := true;
  if done then
    pop_job();
  end;
end;

-- CACHE SET

-- A fill or an install reuses the way that holds its granule, else an
-- invalid way, else the round-robin victim.
procedure image_write(var image: WaySet; g: Granule; v: Version);
var target: WayId;
var chosen: boolean;
begin
  chosen := false;
  for w: WayId do
    if !chosen & image[w].valid & image[w].granule = g then
      target := w;
      chosen := true;
    end;
  end;
  for w: WayId do
    if !chosen & !image[w].valid then
      target := w;
      chosen := true;
    end;
  end;
  if !chosen then
    cover "a way is evicted" true;
    target := victim;
    if victim = WAYS - 1 then
      victim := 0;
    else
      victim := victim + 1;
    end;
  end;
  image[target].valid := true;
  image[target].granule := g;
  image[target].version := v;
end;

procedure image_invalidate(var image: WaySet; g: Granule);
begin
  for w: WayId do
    if image[w].valid & image[w].granule = g then
      undefine image[w];
      image[w].valid := false;
    end;
  end;
end;

function same_set(image: WaySet): boolean;
begin
  for w: WayId do
    if image[w].valid != ways[w].valid then
      return false;
    end;
    if ways[w].valid then
      if image[w].granule != ways[w].granule | image[w].version != ways[w].version then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure write_set(image: WaySet);
begin
  ways := image;
end;

-- B2

-- A join writes the memory that the drain is not reading, else the one with
-- more free waiters, the low one on a tie. It takes the index that the free
-- list of that memory offers in this cycle.
procedure join(p: PendId; c: CheckId; drain_reads: boolean; drain_sram: Sram; offerable: Offerable);
var m: Sram;
var w: Link;
var found: boolean;
begin
  if drain_reads then
    cover "join beside a running drain" true;
    m := 1 - drain_sram;
  elsif JOIN_TO_MORE_FREE then
    if free_waiters(1) > free_waiters(0) then
      m := 1;
    else
      m := 0;
    end;
  else
    if free_waiters(1) < free_waiters(0) then
      m := 1;
    else
      m := 0;
    end;
  end;
  found := false;
  for s: Slot do
    if !found & offerable[m][s] then
      w.sram := m;
      w.slot := s;
      found := true;
    end;
  end;
  if !found then
    error "join finds no free waiter offered";
  end;
  if free_waiters(0) + free_waiters(1) = 1 then
    cover "join takes the last free waiter" true;
  end;

  waiters[w.sram][w.slot].used := true;
  waiters[w.sram][w.slot].check := c;
  if SEPARATE_DRAIN_LIST then
    if pend[p].count > 0 then
      waiters[w.sram][w.slot].link := pend[p].head;
    end;
    pend[p].head := w;
    pend[p].count := pend[p].count + 1;
  else
    if pend[p].count > 0 then
      waiters[w.sram][w.slot].link := pend[p].head;
      waiters[w.sram][w.slot].last := false;
    else
      waiters[w.sram][w.slot].last := true;
    end;
    pend[p].head := w;
    pend[p].count := 1;
  end;
  checks[c].state := CHECK_LIST;
end;

procedure allocate(g: Granule; state: PendState; var p: PendId);
var found: boolean;
begin
  found := false;
  for q: PendId do
    if !found & pend[q].state = PEND_FREE then
      p := q;
      found := true;
    end;
  end;
  if !found then
    error "no free pending entry at B2";
  end;
  pend[p].state := state;
  pend[p].granule := g;
  pend[p].blocked := false;
  pend[p].count := 0;
  if SEPARATE_DRAIN_LIST then
    pend[p].drain_count := 0;
  else
    pend[p].marked := false;
  end;
end;

procedure b2_check(x: Op; drain_reads: boolean; drain_sram: Sram; offerable: Offerable);
var p: PendId;
var c: CheckId;
begin
  c := x.check;
  if x.hit then
    answer(c, x.granule, x.hit_version);
    b3_valid := true;
    b3_check := c;
    return;
  end;

  -- a miss gives its response credit back; the drain takes one later
  rsp_credits := rsp_credits + 1;
  if pending(x.granule) then
    p := pending_index(x.granule);
    if pend[p].blocked then
      cover "miss joins a blocked entry" true;
    end;
  else
    allocate(x.granule, PEND_QUEUED, p);
  end;
  join(p, c, drain_reads, drain_sram, offerable);
end;

procedure b2_fill(x: Op);
var p: PendId;
var image: WaySet;
begin
  p := x.pend;
  if pend[p].state != PEND_FETCHING | pend[p].granule != x.granule then
    error "fill for a pending entry that is not fetching it";
  end;

  if pend[p].blocked then
    cover "fill meets a blocked entry" true;
    if SEPARATE_DRAIN_LIST then
      drain_entry(p, true, x.failed, x, true);
      undefine pend[p].drain_head;
      pend[p].drain_count := 0;
    else
      drain_entry(p, true, x.failed, x, true);
    end;
    pend[p].state := PEND_DONE;
    return;
  end;

  if x.failed then
    cover "read error answers waiters" true;
  else
    image := x.image;
    image_write(image, x.granule, x.version);
    write_set(image);
  end;
  drain_entry(p, false, x.failed, x, true);
  free_pend(p);
end;

procedure b2_block(x: Op);
var p: PendId;
var image: WaySet;
begin
  if block_state != BLOCK_IDLE then
    error "block while another block is open";
  end;
  image := x.image;
  image_invalidate(image, x.granule);
  write_set(image);

  if pending(x.granule) then
    p := pending_index(x.granule);
    if pend[p].state = PEND_FETCHING | pend[p].state = PEND_QUEUED then
      cover "block meets a fetch" true;
    end;
  else
    allocate(x.granule, PEND_DONE, p);
  end;
  if pend[p].blocked then
    error "block of a granule that is already blocked";
  end;
  pend[p].blocked := true;
  if SEPARATE_DRAIN_LIST then
    if pend[p].drain_count != 0 then
      error "block over an unanswered drain list";
    end;
    if pend[p].count > 0 then
      pend[p].drain_head := pend[p].head;
    end;
    pend[p].drain_count := pend[p].count;
    undefine pend[p].head;
    pend[p].count := 0;
  else
    pend[p].marked := pend[p].count > 0;
    if pend[p].marked then
      pend[p].mark := pend[p].head;
    else
      undefine pend[p].mark;
    end;
  end;

  for j: JobId do
    if jobs[j].valid then
      cover "block waits for a running drain" true;
      jobs[j].fenced := true;
    end;
  end;
  block_state := BLOCK_WAIT;
  block_pend := p;
end;

procedure b2_install(x: Op);
var p: PendId;
var image: WaySet;
begin
  if !pending(x.granule) then
    error "install for a granule without a pending entry";
  end;
  p := pending_index(x.granule);
  if !pend[p].blocked | block_state != BLOCK_IDLE | pend[p].state != PEND_DONE then
    error "install for a granule that is not blocked and settled";
  end;
  if SEPARATE_DRAIN_LIST & pend[p].drain_count != 0 then
    error "install with a waiter from before the block unanswered";
  end;
  image := x.image;
  for w: WayId do
    if image[w].valid & image[w].granule = x.granule then
      error "install for a granule that is still cached";
    end;
  end;
  image_write(image, x.granule, x.version);
  write_set(image);

  if pend[p].count > 0 then
    cover "install answers waiters" true;
  end;
  drain_entry(p, false, false, x, false);
  free_pend(p);
  change_ack();
end;

procedure b2_release(x: Op);
var p: PendId;
var waiting: boolean;
begin
  if !pending(x.granule) then
    error "release for a granule without a pending entry";
  end;
  p := pending_index(x.granule);
  if !pend[p].blocked | block_state != BLOCK_IDLE | pend[p].state != PEND_DONE then
    error "release for a granule that is not blocked and settled";
  end;
  pend[p].blocked := false;
  if SEPARATE_DRAIN_LIST then
    if pend[p].drain_count != 0 then
      error "release with a waiter from before the block unanswered";
    end;
    waiting := pend[p].count > 0;
  else
    waiting := pend[p].count > 0;
    if waiting & pend[p].marked then
      waiting := pend[p].head != pend[p].mark;
    end;
  end;
  if waiting then
    cover "release fetches again" true;
    pend[p].state := PEND_QUEUED;
  else
    free_pend(p);
  end;
  change_ack();
end;

-- BLOCK ACKNOWLEDGMENT

-- A fetch of the blocked granule is over only once the drain of its fill
-- has answered the last waiter.
function block_settled(): boolean;
var g: Granule;
begin
  g := pend[block_pend].granule;
  if pend[block_pend].state = PEND_QUEUED | pend[block_pend].state = PEND_FETCHING then
    return false;
  end;
  for j: JobId do
    if jobs[j].valid then
      if jobs[j].fenced | (jobs[j].fill & jobs[j].granule = g) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure fence_step();
var open: boolean;
begin
  if block_state = BLOCK_WAIT & block_settled() then
    for p: PortId do
      fence[p] := queue[p].count;
      if b3_valid then
        if port_of(b3_check) = p then
          fence[p] := fence[p] + 1;
        end;
      end;
      if fence[p] > 0 then
        cover "block waits for a response" true;
      end;
    end;
    block_state := BLOCK_FENCE;
  end;
  if block_state = BLOCK_FENCE then
    open := false;
    for p: PortId do
      if fence[p] > 0 then
        open := true;
      end;
    end;
    if !open then
      block_state := BLOCK_IDLE;
      undefine block_pend;
      change_ack();
    end;
  end;
end;

-- ADMISSION

-- A read-modify-write in B1 or B2 keeps every operation out of B0. The one
-- in B2 writes the set in this cycle, and with a single set the one in B1
-- always writes the set that the new operation would read.
function sram_free(): boolean;
begin
  if SET_INTERLOCK & rmw(stage[1]) then
    return false;
  end;
  if WRITE_RESERVATION & rmw(stage[2]) then
    return false;
  end;
  return true;
end;

function drain_takes(): 0..1;
begin
  if jobs[0].valid & rsp_credits > 0 then
    return 1;
  end;
  return 0;
end;

function pending_room(): boolean;
begin
  return free_pending() > claims_in_flight();
end;

function waiter_room_each(): boolean;
begin
  return free_waiters(0) > checks_in_flight() & free_waiters(1) > checks_in_flight();
end;

-- The bank compares free counts saturated at three, which is the most checks
-- that can be in flight with a new one.
function saturated(n: 0..SRAM_WAITERS): 0..3;
begin
  if n > 3 then
    return 3;
  end;
  return n;
end;

-- Once the drain has no list and no fill or install is in B1, the drain reads
-- nothing until the new check has joined, so every join in flight takes the
-- memory with more free waiters and the two memories count together.
function waiter_room_joint(): boolean;
var quiet: boolean;
var total: 0..6;
begin
  quiet := !jobs[0].valid & stage[1].kind != OP_FILL & stage[1].kind != OP_INSTALL;
  total := saturated(free_waiters(0)) + saturated(free_waiters(1));
  if JOINT_MARGIN then
    return quiet & total > checks_in_flight();
  end;
  return quiet & total >= checks_in_flight();
end;

function check_admissible(): boolean;
begin
  return sram_free()
       & fill_in.kind = OP_NONE
       & change_in.kind = OP_NONE
       & rsp_credits - drain_takes() > 0
       & pending_room()
       & (waiter_room_each() | waiter_room_joint());
end;

function change_admissible(): boolean;
begin
  if change_in.kind = OP_BLOCK then
    return pending_room();
  end;
  return true;
end;

-- CLOCK

procedure take_read(var x: Op; image: WaySet);
begin
  if x.kind = OP_CHECK then
    x.hit := false;
    for w: WayId do
      if image[w].valid & image[w].granule = x.granule then
        x.hit := true;
        x.hit_version := image[w].version;
      end;
    end;
  elsif rmw(x) then
    x.image := image;
  end;
end;

procedure clock(admit: boolean; c: CheckId);
var drain_reads: boolean;
var drain_sram: Sram;
var entering: Op;
var image: WaySet;
var x: Op;
var offerable: Offerable;
begin
  -- decisions on this cycle's registers
  drain_reads := jobs[0].valid & rsp_credits > 0;
  if drain_reads then
    drain_sram := jobs[0].ptr.sram;
  else
    drain_sram := 0;
  end;
  image := ways;

  -- The next free index of a free list is a register that searches the
  -- waiters free in the last cycle, so a join can take none that the drain
  -- freed in the last cycle or frees in this one.
  for m: Sram do
    for s: Slot do
      offerable[m][s] := !waiters[m][s].used & !waiters[m][s].freed;
      waiters[m][s].freed := false;
    end;
  end;

  -- B0, a change operation ahead of a fill ahead of a check
  clear_op(entering);
  if change_in.kind != OP_NONE & sram_free() & change_admissible() then
    entering := change_in;
    clear_op(change_in);
  elsif fill_in.kind != OP_NONE & sram_free() then
    entering := fill_in;
    clear_op(fill_in);
  elsif admit then
    if !waiter_room_each() then
      cover "check admitted on the joint waiter rule" true;
    end;
    entering.kind := OP_CHECK;
    entering.check := c;
    entering.granule := checks[c].granule;
    checks[c].state := CHECK_PIPE;
    rsp_credits := rsp_credits - 1;
  end;

  fence_step();

  -- B3 to the response queue
  if b3_valid then
    push_response(b3_check);
    b3_valid := false;
    undefine b3_check;
  end;

  -- drain
  if drain_reads then
    drain_step();
  end;

  -- B2
  x := stage[2];
  if SET_INTERLOCK & WRITE_RESERVATION & rmw(x) then
    if !same_set(x.image) then
      error "set changed between the read and the write of a read-modify-write";
    end;
  end;
  switch x.kind
  case OP_CHECK:
    b2_check(x, drain_reads, drain_sram, offerable);
  case OP_FILL:
    b2_fill(x);
  case OP_BLOCK:
    b2_block(x);
  case OP_INSTALL:
    b2_install(x);
  case OP_RELEASE:
    b2_release(x);
  else
  end;

  -- B1 to B2, B0 to B1 with the set read in B0
  stage[2] := stage[1];
  stage[1] := entering;
  take_read(stage[1], image);
end;

-- START

startstate
begin
  for c: CheckId do
    free_check(c);
  end;
  for p: PortId do
    undefine queue[p];
    queue[p].count := 0;
    undefine fence[p];
  end;

  for s: StageId do
    clear_op(stage[s]);
  end;
  b3_valid := false;
  undefine b3_check;
  for w: WayId do
    undefine ways[w];
    ways[w].valid := false;
  end;
  victim := 0;
  for p: PendId do
    free_pend(p);
    undefine fetch[p];
    fetch[p].state := FETCH_NONE;
  end;
  for m: Sram do
    for s: Slot do
      undefine waiters[m][s];
      waiters[m][s].used := false;
      waiters[m][s].freed := false;
    end;
  end;
  for j: JobId do
    undefine jobs[j];
    jobs[j].valid := false;
  end;
  rsp_credits := RSP_CREDITS;
  block_state := BLOCK_IDLE;
  undefine block_pend;

  clear_op(fill_in);
  fill_busy := false;
  clear_op(change_in);
  seq_state := SEQ_IDLE;
  undefine seq_command;
  undefine seq_granule;
  undefine seq_version;
  undefine seq_error;
  write_busy := false;
  for g: Granule do
    table[g] := 0;
    committed[g] := 0;
  end;
  commands := 0;
end;

-- BANK CLOCK

ruleset c: CheckId do
  rule "clock, a check enters B0"
    checks[c].state = CHECK_INPUT & check_admissible()
  ==>
  begin
    clock(true, c);
  end;
end;

rule "clock, no check enters B0"
  !exists c: CheckId do checks[c].state = CHECK_INPUT endexists | !check_admissible()
==>
begin
  if exists c: CheckId do checks[c].state = CHECK_INPUT endexists
     & sram_free() & fill_in.kind = OP_NONE & change_in.kind = OP_NONE then
    if rsp_credits - drain_takes() = 0 then
      cover "admission waits for a response credit" true;
    elsif !pending_room() then
      cover "admission waits for a pending entry" true;
    else
      cover "admission waits for a waiter" true;
    end;
  end;
  clock(false, 0);
end;

-- REQUESTERS

ruleset c: CheckId; g: Granule do
  rule "requester sends a check"
    checks[c].state = CHECK_FREE
  ==>
  begin
    checks[c].state := CHECK_INPUT;
    checks[c].granule := g;
  end;
end;

ruleset p: PortId do
  rule "requester accepts a response"
    queue[p].count > 0
  ==>
  var c: CheckId;
  var g: Granule;
  begin
    c := queue[p].item[0];
    g := checks[c].granule;
    if !checks[c].fault then
      assert checks[c].answer_granule = g "answer taken from another granule's entry";
      assert checks[c].version >= committed[g] "answer older than a committed change";
      assert checks[c].version <= table[g] "answer from an entry that the table never held";
    end;
    free_check(c);
    for i: QueueIndex do
      if i + 1 < queue[p].count then
        queue[p].item[i] := queue[p].item[i + 1];
      end;
    end;
    queue[p].count := queue[p].count - 1;
    undefine queue[p].item[queue[p].count];

    -- rsp_ack
    rsp_credits := rsp_credits + 1;
    if block_state = BLOCK_FENCE & fence[p] > 0 then
      fence[p] := fence[p] - 1;
    end;
  end;
end;

-- FETCH-AND-COMMIT AND MEMORY

ruleset p: PendId do
  rule "fetch-and-commit takes a miss"
    pend[p].state = PEND_QUEUED
  ==>
  begin
    if fetch[p].state != FETCH_NONE then
      error "second fetch for one pending entry";
    end;
    pend[p].state := PEND_FETCHING;
    fetch[p].state := FETCH_ISSUED;
    fetch[p].granule := pend[p].granule;
  end;
end;

ruleset p: PendId; failed: boolean do
  rule "memory returns a read"
    fetch[p].state = FETCH_ISSUED
  ==>
  begin
    fetch[p].state := FETCH_READ;
    fetch[p].failed := failed;
    if !failed then
      fetch[p].version := table[fetch[p].granule];
    end;
  end;
end;

ruleset p: PendId do
  rule "fetch-and-commit sends a fill"
    fetch[p].state = FETCH_READ & fill_in.kind = OP_NONE & !fill_busy
  ==>
  begin
    fill_in.kind := OP_FILL;
    fill_in.pend := p;
    fill_in.granule := fetch[p].granule;
    fill_in.failed := fetch[p].failed;
    if !fetch[p].failed then
      fill_in.version := fetch[p].version;
    end;
    fill_busy := true;
    undefine fetch[p];
    fetch[p].state := FETCH_NONE;
  end;
end;

ruleset failed: boolean do
  rule "memory completes the table write"
    write_busy
  ==>
  begin
    write_busy := false;
    change_in.granule := seq_granule;
    if failed then
      cover "table write error" true;
      change_in.kind := OP_RELEASE;
      seq_error := true;
    else
      table[seq_granule] := seq_version;
      change_in.kind := OP_INSTALL;
      change_in.version := seq_version;
    end;
    seq_state := SEQ_FINISH;
  end;
end;

-- SECURITY CONTROLLER

-- Commit-only and invalidate follow a table write made elsewhere, which has
-- completed before the command is sent.
ruleset g: Granule; command: Command do
  rule "controller sends a command"
    seq_state = SEQ_IDLE & commands < CHANGES
  ==>
  begin
    seq_command := command;
    seq_granule := g;
    seq_version := table[g] + 1;
    seq_error := false;
    if command != OP_WRITE_COMMIT then
      table[g] := table[g] + 1;
    end;
    commands := commands + 1;
    change_in.kind := OP_BLOCK;
    change_in.granule := g;
    seq_state := SEQ_BLOCK;
  end;
end;

-- PROPERTIES

-- Walk one list and mark its waiters. It must not meet a free waiter, a
-- waiter already marked, or a check of another granule. A list is bounded by
-- its count, or without a separate drain list by the end mark or the drain
-- point.
function walk(start: Link; by_count: boolean; count: Count; stopping: boolean; stop: Link;
              g: Granule; var seen: Seen): boolean;
var w: Link;
var n: Count;
var more: boolean;
begin
  w := start;
  n := count;
  more := true;
  while more do
    if !by_count & stopping then
      if w = stop then
        return true;
      end;
    end;
    if !waiters[w.sram][w.slot].used | seen[w.sram][w.slot] then
      return false;
    end;
    if checks[waiters[w.sram][w.slot].check].granule != g then
      return false;
    end;
    seen[w.sram][w.slot] := true;
    if by_count then
      n := n - 1;
      more := n > 0;
    else
      more := !waiters[w.sram][w.slot].last;
    end;
    if more then
      w := waiters[w.sram][w.slot].link;
    end;
  end;
  return true;
end;

function lists_sound(): boolean;
var seen: Seen;
var refs: array[CheckId] of 0..2*SRAM_WAITERS;
var none: Link;
begin
  undefine none;
  for m: Sram do
    for s: Slot do
      seen[m][s] := false;
    end;
  end;
  for c: CheckId do
    refs[c] := 0;
  end;

  -- lists held by the pending entries
  for p: PendId do
    if pend[p].state != PEND_FREE then
      if SEPARATE_DRAIN_LIST then
        if pend[p].count > 0 then
          if !walk(pend[p].head, true, pend[p].count, false, none, pend[p].granule, seen) then
            return false;
          end;
        end;
        if pend[p].drain_count > 0 then
          if !walk(pend[p].drain_head, true, pend[p].drain_count, false, none, pend[p].granule, seen) then
            return false;
          end;
        end;
      else
        if pend[p].count > 0 then
          if pend[p].marked then
            if !walk(pend[p].head, false, 0, true, pend[p].mark, pend[p].granule, seen) then
              return false;
            end;
            -- the part below the drain point until its fill has taken it
            if pend[p].blocked & pend[p].state != PEND_DONE then
              if !walk(pend[p].mark, false, 0, false, none, pend[p].granule, seen) then
                return false;
              end;
            end;
          else
            if !walk(pend[p].head, false, 0, false, none, pend[p].granule, seen) then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- lists taken by the drain
  for j: JobId do
    if jobs[j].valid then
      if SEPARATE_DRAIN_LIST then
        if !walk(jobs[j].ptr, true, jobs[j].count, false, none, jobs[j].granule, seen) then
          return false;
        end;
      elsif jobs[j].stopping then
        if !walk(jobs[j].ptr, false, 0, true, jobs[j].stop, jobs[j].granule, seen) then
          return false;
        end;
      else
        if !walk(jobs[j].ptr, false, 0, false, none, jobs[j].granule, seen) then
          return false;
        end;
      end;
    end;
  end;

  -- every waiter in use is on a list, every waiting check has one waiter
  for m: Sram do
    for s: Slot do
      if waiters[m][s].used then
        if !seen[m][s] then
          return false;
        end;
        refs[waiters[m][s].check] := refs[waiters[m][s].check] + 1;
      end;
    end;
  end;
  for c: CheckId do
    if refs[c] > 1 then
      return false;
    end;
    if (checks[c].state = CHECK_LIST) != (refs[c] = 1) then
      return false;
    end;
  end;
  return true;
end;

function checks_held(): boolean;
var n: 0..CHECKS;
begin
  for c: CheckId do
    n := 0;
    for s: StageId do
      if stage[s].kind = OP_CHECK then
        if stage[s].check = c then
          n := n + 1;
        end;
      end;
    end;
    if (checks[c].state = CHECK_PIPE) != (n = 1) | n > 1 then
      return false;
    end;
    n := 0;
    if b3_valid then
      if b3_check = c then
        n := n + 1;
      end;
    end;
    for p: PortId do
      for i: QueueIndex do
        if i < queue[p].count then
          if queue[p].item[i] = c then
            n := n + 1;
          end;
        end;
      end;
    end;
    if (checks[c].state = CHECK_RESPONSE) != (n = 1) | n > 1 then
      return false;
    end;
  end;
  return true;
end;

function credits_balanced(): boolean;
var n: 0..CHECKS;
begin
  n := 0;
  for c: CheckId do
    if checks[c].state = CHECK_PIPE | checks[c].state = CHECK_RESPONSE then
      n := n + 1;
    end;
  end;
  return rsp_credits + n = RSP_CREDITS;
end;

invariant "every accepted check is held in one place"
  checks_held();

invariant "no waiter leaks and no list loops"
  lists_sound();

invariant "a granule in one way at most"
  forall v: WayId do
    forall w: WayId do
      (v != w & ways[v].valid & ways[w].valid) -> ways[v].granule != ways[w].granule
    endforall
  endforall;

invariant "one pending entry per granule"
  forall p: PendId do
    forall q: PendId do
      (p != q & pend[p].state != PEND_FREE & pend[q].state != PEND_FREE) -> pend[p].granule != pend[q].granule
    endforall
  endforall;

invariant "response credits balance"
  credits_balanced();

liveness "every accepted check is answered and every command acknowledged"
  (forall c: CheckId do checks[c].state = CHECK_FREE endforall) & seq_state = SEQ_IDLE;
