-- Erromango-LSU pipeline model

const
  QUEUE: 4;

  -- Free traffic: IDS operations, any of them on either pipe. An operation
  -- with an older mark may be dropped in at most LOSSES pop intervals,
  -- because a generation of older marks forms either from the drops of one
  -- cycle or once the last member of the one before has cleared.
  IDS: 3;
  LOSSES: IDS - 1;

  -- Periodic traffic: a round has PERIOD cycles, each phase has up to two
  -- operations, and each operation reports once a round at its phase, on a
  -- pipe chosen at each report. In jittered traffic it may report up to LATE
  -- cycles after its phase. Once held, the consumer raises err_ready once
  -- every 1 to SLOWEST cycles. With n operations, none may be dropped in
  -- more than max(1, 2 (n - 1)) successive rounds of periodic traffic, or
  -- pop intervals of jittered traffic. The messages of these checks and
  -- their covers spell out the numbers.
  PERIOD: 4;
  LATE: 2;
  PERIODIC_OPS: 5;
  JITTER_OPS: 3;
  SLOWEST: 4;
  STREAK: 2 * (PERIODIC_OPS - 1);

  -- Set PART to explore one part of the model: 1 the lookups, 2 the error
  -- queue under free traffic, 3 under periodic traffic, 4 under jittered
  -- traffic. 0 explores them all.
  PART: 0;

  -- Set FAULT to a non-zero value to check one broken variant. Every
  -- variant must be reported as an error.
  --   1  no replay for C1 = W of a directory command: the RAM half is read
  --      at the edge that writes it and meets the new state in C2
  --   2  no replay for C1 = W - 1 of a directory command: the lookup sees
  --      the old entry but sends its dca access in W + 1, after the entry
  --      has changed
  --   3  TLB hit on the raw valid bit: a single error in the valid bit
  --      hides a valid entry, or makes an invalid one raise TLB_ECC_SINGLE
  --   4  no replay for C1 = W of a TLB command: the lookup uses a read that
  --      the SRAM never made
  --   5  both reports enter the error queue when one entry is free: the
  --      queue overflows
  --   6  the earlier rule: marks of each pipe and id, and a lone
  --      report takes any free entry
  --   7  marks of each pipe and id, with the last free entry kept
  --   8  one mark per id, and the last free entry not kept
  --   9  the reset favors pipe 1
  --  10  marks never become older
  --  11  marks become older in every cycle, even while older marks remain
  --  12  the rank ignores the older generation
  --  13  a report without a mark ranks above a newer mark
  --  14  a report that enters keeps its mark
  --  15  a cleared mark stays in the older generation
  --  16  the last free entry is kept from older reports too
  --  17  a completion leaves the mark set
  --  18  the pop takes the newest entry
  --  19  a report dropped while the other enters is not counted
  --  20  the count misses the pop in a cycle in which both reports enter
  FAULT: 0;

  OPS: 2 * PERIOD;

type
  tway_t: 0..1;
  dway_t: 0..1;
  set_t: 0..1;

  -- Frames as (high bits in the RAM half, low bits in the state entry):
  -- 0 = (0, 0), 1 = (0, 1), 2 = (1, 1)
  frame_t: 0..2;

  cause_t: enum { NONE, NOT_READY, FILL_COLLISION, TLB_ECC_DOUBLE, TLB_ECC_SINGLE,
                  TLB_MULTI, TLB_MISS, STATE_PARITY, DIR_ECC_DOUBLE, DIR_ECC_SINGLE,
                  DIR_MULTI, DIR_MISS };

  command_t: enum { NO_COMMAND, TLB_WRITE, TLB_INVALIDATE, DIR_WRITE, DIR_INVALIDATE,
                    DIR_INVALIDATE_ALL };

  -- One injected error at a time. TAG_VALID_* flip the valid bit of a TLB
  -- tag word (and one more bit for the double), WORD_* flip other bits of
  -- the tag or data word, HALF_* flip bits of a directory half, STATE_BAD
  -- inverts the parity bit of a directory state entry.
  fault_t: enum { NO_FAULT, TAG_VALID_SINGLE, TAG_VALID_DOUBLE, WORD_SINGLE, WORD_DOUBLE,
                  HALF_SINGLE, HALF_DOUBLE, STATE_BAD };

  class_t: enum { CLEAN, SINGLE, DOUBLE };

  choice_t: 0..45;

  command_r: record
    command: command_t;
    way: 0..1;
    set: set_t;
    match: boolean;
    frame: frame_t;
    inject: fault_t;
  end;

  outcome_r: record
    cause: cause_t;
    tway: tway_t;
    dway: dway_t;
    frame: frame_t;
  end;

  read_r: record
    kind: enum { READ_CLEAN, READ_INVALID, READ_COLLIDED };
    high: 0..1;
    class: class_t;
  end;

  pipe_t: 0..1;
  op_t: 0..OPS-1;
  mask_t: 0..(1 << PERIOD) - 1;

  -- Marks by id, and by pipe and id in FAULT 6 and 7
  key_t: 0..2*OPS-1;
  marks_t: array [key_t] of boolean;

  traffic_t: enum { LOOKUPS, FREE, PERIODIC, JITTERED };

  -- What each pipe's C3 gives the queue in one cycle. QUIET stands for an
  -- empty C3 and for a replay that is not reported, both of which leave the
  -- marks alone.
  event_t: enum { QUIET, REPORT, DONE, CROSSING };
  offer_r: record
    event: event_t;
    op: op_t;
  end;
  offers_t: array [pipe_t] of offer_r;
  flags_t: array [pipe_t] of boolean;

  -- Covers reached inside a rule, so that a run of one part can count the
  -- covers of the other parts as reached
  goal_t: enum { DOUBLE_ERROR_MISS, OLDER_DROPPED_EACH_INTERVAL, OLDER_OVER_NEWER,
                 NEWER_OVER_NONE, KEPT_ENTRY, OLDER_BEHIND_OLDER, PIPE0_DROPPED,
                 PIPE1_DROPPED_AT_POP, CROSSING_DROPPED, TIE_TO_PIPE1,
                 SLOW_DROP, PERIODIC_LIMIT1, PERIODIC_LIMIT2, PERIODIC_LIMIT3,
                 PERIODIC_LIMIT4, PERIODIC_LIMIT5, JITTER_LIMIT1, JITTER_LIMIT2,
                 JITTER_LIMIT3 };

var
  -- The error queue is checked from start states of its own, with the
  -- outcome of each pipe's C3 as an input, so that the tables and the queue
  -- do not multiply.
  traffic: traffic_t;

  ready: boolean;
  unswept: boolean;

  -- TLB, one set of two ways. The operation looks up one page, and match
  -- says whether a way holds it. Only set 0 of the directory is modelled;
  -- commands to set 1 are accepted and must not disturb set 0.
  tlb: array [tway_t] of record
    valid: boolean;
    match: boolean;
    frame: frame_t;
  end;
  dir: array [dway_t] of record
    valid: boolean;
    frame: frame_t;
  end;
  fault: record
    kind: fault_t;
    way: 0..1;
  end;

  -- fill register: the command executing in this cycle (W)
  fill: command_r;

  -- one operation at a time, C1 to C6
  c1: record
    valid: boolean;
    early: boolean;
  end;
  c2: record
    valid: boolean;
    early: boolean;
    collided: boolean;
    tlb_lost: boolean;
    tlb: outcome_r;
    half: array [dway_t] of read_r;
    expect: outcome_r;
  end;
  c3: record
    valid: boolean;
    result: outcome_r;
  end;
  late: array [4..6] of boolean;

  -- error queue, each entry as the number of its push
  queue: record
    count: 0..QUEUE;
    slot: array [0..QUEUE-1] of 0..7;
  end;
  favored: pipe_t;
  tied: boolean;
  marked: marks_t;
  older: marks_t;

  -- free traffic only
  pushed: 0..7;
  popped: 0..7;
  dropped: 0..7;
  replays: 0..7;
  losses: array [op_t] of 0..LOSSES;

  -- periodic and jittered traffic only, streak in rounds or pop intervals
  phase: 0..PERIOD-1;
  present: array [op_t] of boolean;
  waiting: array [op_t] of boolean;
  slow: 0..SLOWEST;
  countdown: 0..SLOWEST-1;
  streak: array [op_t] of 0..STREAK;

  -- dropped in the current pop interval, in free and jittered traffic
  counted: array [op_t] of boolean;

-- Frame fields

function high(f: frame_t): 0..1;
begin
  return f = 2 ? 1 : 0;
end;

function low(f: frame_t): 0..1;
begin
  return f = 0 ? 0 : 1;
end;

-- Fill choices, one number per command

function decode(n: choice_t): command_r;
var
  c: command_r;
begin
  c.command := NO_COMMAND;
  c.way := 0;
  c.set := 0;
  c.match := false;
  c.frame := 0;
  c.inject := NO_FAULT;
  if n = 0 then
    return c;
  elsif n < 9 then
    -- TLB_WRITE of another page or of the looked-up page with a frame
    c.command := TLB_WRITE;
    c.way := (n - 1) / 4;
    c.match := (n - 1) % 4 != 0;
    c.frame := ((n - 1) % 4 = 0) ? 0 : (n - 1) % 4 - 1;
  elsif n < 17 then
    -- TLB_WRITE with an injected error
    c.command := TLB_WRITE;
    c.way := (n - 9) / 4;
    c.match := true;
    switch (n - 9) % 4
    case 0: c.inject := TAG_VALID_SINGLE;
    case 1: c.inject := TAG_VALID_DOUBLE;
    case 2: c.inject := WORD_SINGLE;
    else c.inject := WORD_DOUBLE;
    end;
  elsif n < 27 then
    -- TLB_INVALIDATE, plain or with an injected error in the tag word
    c.command := TLB_INVALIDATE;
    c.way := (n - 17) / 5;
    switch (n - 17) % 5
    case 0: c.inject := NO_FAULT;
    case 1: c.inject := TAG_VALID_SINGLE;
    case 2: c.inject := TAG_VALID_DOUBLE;
    case 3: c.inject := WORD_SINGLE;
    else c.inject := WORD_DOUBLE;
    end;
  elsif n < 39 then
    -- DIR_WRITE to set 0, plain or with an injected error
    c.command := DIR_WRITE;
    c.way := (n - 27) / 6;
    switch (n - 27) % 6
    case 0, 1, 2: c.frame := (n - 27) % 6;
    case 3: c.inject := HALF_SINGLE;
    case 4: c.inject := HALF_DOUBLE;
    else c.inject := STATE_BAD;
    end;
  elsif n < 43 then
    -- DIR_INVALIDATE of set 0, plain or inverting the state parity
    c.command := DIR_INVALIDATE;
    c.way := (n - 39) / 2;
    c.inject := ((n - 39) % 2 = 0) ? NO_FAULT : STATE_BAD;
  elsif n = 43 then
    c.command := DIR_WRITE;
    c.set := 1;
  elsif n = 44 then
    c.command := DIR_INVALIDATE;
    c.set := 1;
  else
    c.command := DIR_INVALIDATE_ALL;
  end;
  return c;
end;

function injects(n: choice_t): boolean;
var
  c: command_r;
begin
  c := decode(n);
  return c.inject != NO_FAULT;
end;

-- TLB words as the lookup reads them

function tlb_class(w: tway_t): class_t;
begin
  if fault.kind = NO_FAULT | fault.way != w then
    return CLEAN;
  end;
  switch fault.kind
  case TAG_VALID_SINGLE, WORD_SINGLE: return SINGLE;
  case TAG_VALID_DOUBLE, WORD_DOUBLE: return DOUBLE;
  else return CLEAN;
  end;
end;

function raw_valid(w: tway_t): boolean;
begin
  if (fault.kind = TAG_VALID_SINGLE | fault.kind = TAG_VALID_DOUBLE) & fault.way = w then
    return !tlb[w].valid;
  end;
  return tlb[w].valid;
end;

-- valid bit after single-bit correction, the raw bit for a double error
function tlb_valid(w: tway_t): boolean;
begin
  if FAULT = 3 | tlb_class(w) = DOUBLE then
    return raw_valid(w);
  end;
  return tlb[w].valid;
end;

function half_class(d: dway_t): class_t;
begin
  if fault.kind = NO_FAULT | fault.way != d then
    return CLEAN;
  end;
  switch fault.kind
  case HALF_SINGLE: return SINGLE;
  case HALF_DOUBLE: return DOUBLE;
  else return CLEAN;
  end;
end;

-- TLB part of a lookup, from the words of both ways

function tlb_lookup(): outcome_r;
var
  r: outcome_r;
  hits: 0..2;
begin
  r.cause := NONE;
  r.tway := 0;
  r.dway := 0;
  r.frame := 0;
  if exists w: tway_t do tlb_valid(w) & tlb_class(w) = DOUBLE end then
    r.cause := TLB_ECC_DOUBLE;
  elsif exists w: tway_t do tlb_valid(w) & tlb_class(w) = SINGLE end then
    r.cause := TLB_ECC_SINGLE;
  else
    hits := 0;
    for w: tway_t do
      -- a used word is clean here, so its raw tag is the written one
      if tlb_valid(w) & tlb[w].match then
        hits := hits + 1;
        r.tway := w;
        r.frame := tlb[w].frame;
      end;
    end;
    if hits = 2 then
      r.cause := TLB_MULTI;
    elsif hits = 0 then
      r.cause := TLB_MISS;
    end;
  end;
  return r;
end;

-- Directory half as the RAM port returns it

function half_read(d: dway_t): read_r;
var
  r: read_r;
begin
  r.class := half_class(d);
  if dir[d].valid then
    r.kind := READ_CLEAN;
    r.high := high(dir[d].frame);
  else
    r.kind := READ_INVALID;
    undefine r.high;
  end;
  return r;
end;

-- Directory part of a lookup: halves read at the end of C1, state in C2

function dir_lookup(t: outcome_r; h0: read_r; h1: read_r): outcome_r;
var
  r: outcome_r;
  h: read_r;
  hits: 0..2;
begin
  r := t;
  if fault.kind = STATE_BAD then
    r.cause := STATE_PARITY;
    return r;
  end;
  if exists d: dway_t do dir[d].valid & (d = 0 ? h0.class : h1.class) = DOUBLE end then
    r.cause := DIR_ECC_DOUBLE;
    return r;
  end;
  if exists d: dway_t do dir[d].valid & (d = 0 ? h0.class : h1.class) = SINGLE end then
    r.cause := DIR_ECC_SINGLE;
    return r;
  end;
  hits := 0;
  for d: dway_t do
    h := d = 0 ? h0 : h1;
    if dir[d].valid & h.kind != READ_INVALID then
      if h.high = high(t.frame) & low(dir[d].frame) = low(t.frame) then
        hits := hits + 1;
        r.dway := d;
      end;
    end;
  end;
  if hits = 2 then
    r.cause := DIR_MULTI;
  elsif hits = 0 then
    r.cause := DIR_MISS;
  end;
  return r;
end;

-- The whole lookup on the tables as they stand

function lookup(): outcome_r;
var
  t: outcome_r;
begin
  t := tlb_lookup();
  if t.cause != NONE then
    -- STATE_PARITY and the directory ECC causes rank below every TLB cause
    return t;
  end;
  return dir_lookup(t, half_read(0), half_read(1));
end;

procedure lookup_without_fault(var r: outcome_r);
var
  saved: fault_t;
begin
  saved := fault.kind;
  fault.kind := NO_FAULT;
  r := lookup();
  fault.kind := saved;
end;

function fault_in_invalid_entry(): boolean;
begin
  switch fault.kind
  case NO_FAULT: return false;
  case HALF_SINGLE, HALF_DOUBLE, STATE_BAD: return !dir[fault.way].valid;
  else return !tlb[fault.way].valid;
  end;
end;

function reported(c: cause_t): boolean;
begin
  return c != NONE & c != NOT_READY & c != FILL_COLLISION;
end;

-- Covers by part

function goal_part(goal: goal_t): 1..4;
begin
  switch goal
  case DOUBLE_ERROR_MISS: return 1;
  case SLOW_DROP, PERIODIC_LIMIT1, PERIODIC_LIMIT2, PERIODIC_LIMIT3, PERIODIC_LIMIT4,
       PERIODIC_LIMIT5: return 3;
  case JITTER_LIMIT1, JITTER_LIMIT2, JITTER_LIMIT3: return 4;
  else return 2;
  end;
end;

procedure reach(goal: goal_t);
begin
  switch goal
  case DOUBLE_ERROR_MISS:
    cover "double error clears the valid bit of a valid entry, lookup misses" true;
  case OLDER_DROPPED_EACH_INTERVAL:
    cover "operation with an older mark dropped in 2 pop intervals" true;
  case OLDER_OVER_NEWER:
    cover "older mark enters while a newer mark is dropped" true;
  case NEWER_OVER_NONE:
    cover "newer mark enters while a report without a mark is dropped" true;
  case KEPT_ENTRY:
    cover "last free entry kept from a report without an older mark" true;
  case OLDER_BEHIND_OLDER:
    cover "older mark dropped with a free entry while another older mark enters" true;
  case PIPE0_DROPPED:
    cover "pipe 0 dropped while pipe 1 enters" true;
  case PIPE1_DROPPED_AT_POP:
    cover "pipe 1 dropped while the pop frees an entry" true;
  case CROSSING_DROPPED:
    cover "CROSSING report dropped" true;
  case TIE_TO_PIPE1:
    cover "equal ranks decided for pipe 1" true;
  case SLOW_DROP:
    cover "operation dropped while err_ready is high once every 4 cycles" true;
  case PERIODIC_LIMIT1:
    cover "lone operation dropped in 1 round of periodic traffic" true;
  case PERIODIC_LIMIT2:
    cover "one of 2 operations dropped in 2 successive rounds of periodic traffic" true;
  case PERIODIC_LIMIT3:
    cover "one of 3 operations dropped in 4 successive rounds of periodic traffic" true;
  case PERIODIC_LIMIT4:
    cover "one of 4 operations dropped in 6 successive rounds of periodic traffic" true;
  case PERIODIC_LIMIT5:
    cover "one of 5 operations dropped in 8 successive rounds of periodic traffic" true;
  case JITTER_LIMIT1:
    cover "lone operation dropped in 1 pop interval of jittered traffic" true;
  case JITTER_LIMIT2:
    cover "one of 2 operations dropped in 2 pop intervals of jittered traffic" true;
  case JITTER_LIMIT3:
    cover "one of 3 operations dropped in 4 pop intervals of jittered traffic" true;
  end;
end;

-- Checks of the lookup rules on the tables at the start of C1

function tlb_level(c: cause_t): boolean;
begin
  return c = TLB_ECC_DOUBLE | c = TLB_ECC_SINGLE | c = TLB_MULTI | c = TLB_MISS;
end;

procedure check_rules(r: outcome_r);
var
  clean: outcome_r;
  hidden: outcome_r;
  w: 0..1;
  was: boolean;
begin
  lookup_without_fault(clean);
  if fault.kind = NO_FAULT then
    return;
  end;
  w := fault.way;

  if fault_in_invalid_entry() then
    -- ignored, except a double error that sets the valid bit and a state
    -- parity error, which is checked on every entry
    switch fault.kind
    case TAG_VALID_DOUBLE:
      assert r.cause = TLB_ECC_DOUBLE "double error in an invalid TLB entry is not reported";
    case STATE_BAD:
      assert r.cause = STATE_PARITY | tlb_level(clean.cause)
        "state parity error is not reported";
    else
      assert r = clean "error in an invalid entry changes the lookup";
    end;
    return;
  end;

  switch fault.kind
  case TAG_VALID_DOUBLE:
    -- the valid bit reads as 0, so the entry is taken as invalid
    was := tlb[w].valid;
    tlb[w].valid := false;
    lookup_without_fault(hidden);
    tlb[w].valid := was;
    assert r = hidden "double error in the valid bit is not read as an invalid entry";
    if r.cause = TLB_MISS then
      reach(DOUBLE_ERROR_MISS);
    end;
  case TAG_VALID_SINGLE, WORD_SINGLE:
    assert r.cause = TLB_ECC_SINGLE "single error in a used TLB word is not reported";
  case WORD_DOUBLE:
    assert r.cause = TLB_ECC_DOUBLE "double error in a used TLB word is not reported";
  case HALF_SINGLE:
    assert r.cause = DIR_ECC_SINGLE | tlb_level(clean.cause)
      "single error in a used directory half is not reported";
  case HALF_DOUBLE:
    assert r.cause = DIR_ECC_DOUBLE | tlb_level(clean.cause)
      "double error in a used directory half is not reported";
  case STATE_BAD:
    assert r.cause = STATE_PARITY | tlb_level(clean.cause)
      "state parity error is not reported";
  end;
end;
function bit(mask: mask_t; k: 0..PERIOD-1): boolean;
begin
  return ((mask >> k) & 1) = 1;
end;

function members(mask: mask_t): 0..PERIOD;
var
  n: 0..PERIOD;
begin
  n := 0;
  for k: 0..PERIOD-1 do
    if bit(mask, k) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Start after the core reset: TLB not yet swept, directory state cleared

ruleset kind: traffic_t; arrangement0: mask_t; arrangement1: mask_t do
startstate "reset"
begin
  -- a run of one part ignores the traffic named by the ruleset
  switch PART
  case 1: traffic := LOOKUPS;
  case 2: traffic := FREE;
  case 3: traffic := PERIODIC;
  case 4: traffic := JITTERED;
  else traffic := kind;
  end;
  ready := false;
  unswept := true;
  for w: tway_t do
    tlb[w].valid := false;
    undefine tlb[w].match;
    undefine tlb[w].frame;
  end;
  for d: dway_t do
    dir[d].valid := false;
    undefine dir[d].frame;
  end;
  fault.kind := NO_FAULT;
  undefine fault.way;
  fill := decode(0);
  c1.valid := false;
  undefine c1.early;
  c2.valid := false;
  undefine c2.early;
  undefine c2.collided;
  undefine c2.tlb_lost;
  undefine c2.tlb;
  undefine c2.half;
  undefine c2.expect;
  c3.valid := false;
  undefine c3.result;
  for k: 4..6 do
    late[k] := false;
  end;

  queue.count := 0;
  undefine queue.slot;
  favored := (FAULT = 9) ? 1 : 0;
  tied := false;
  for k: key_t do
    marked[k] := false;
    older[k] := false;
  end;
  pushed := 0;
  popped := 0;
  dropped := 0;
  replays := 0;
  for o: op_t do
    losses[o] := 0;
    counted[o] := false;
    streak[o] := 0;
  end;

  -- place the operations of periodic traffic, operations 2k and 2k + 1 at
  -- phase k
  phase := 0;
  slow := 0;
  countdown := 0;
  for o: op_t do
    present[o] := (traffic = PERIODIC | traffic = JITTERED)
                  & bit(o % 2 = 0 ? arrangement0 : arrangement1, o / 2);
  end;

  -- fold arrangements that are too large, or name a second operation at a
  -- phase without a first, into the idle one
  if (traffic = PERIODIC | traffic = JITTERED)
     & ((exists k: 0..PERIOD-1 do bit(arrangement1, k) & !bit(arrangement0, k) end)
        | members(arrangement0) + members(arrangement1)
          > (traffic = JITTERED ? JITTER_OPS : PERIODIC_OPS)) then
    for o: op_t do
      present[o] := false;
    end;
  end;
  for o: op_t do
    waiting[o] := present[o] & o / 2 = 0;
  end;

  -- count the covers of the parts that this run leaves out as reached
  for goal: goal_t do
    if PART != 0 & PART != goal_part(goal) then
      reach(goal);
    end;
  end;
end;
end;

-- One clock cycle of the pipe and the fill port

ruleset choice: choice_t; issue: boolean do
rule "cycle"
  traffic = LOOKUPS
  & (choice != 0 -> ready)
  & (injects(choice) -> fault.kind = NO_FAULT & fill.inject = NO_FAULT)
  & (issue -> !(c1.valid | c2.valid | c3.valid | late[4] | late[5] | late[6]))
==>
var
  a: command_r;
  dir_here: boolean;
  r: outcome_r;
  t: outcome_r;
  h: read_r;
begin
  a := decode(choice);

  -- commands that write set 0 of the directory state in this cycle
  dir_here := (fill.command = DIR_WRITE | fill.command = DIR_INVALIDATE) & fill.set = 0
              | fill.command = DIR_INVALIDATE_ALL;

  -- C4 to C6
  late[6] := late[5];
  late[5] := late[4];
  late[4] := c3.valid;

  -- C3: replay decision and dca access
  if c3.valid & c3.result.cause = NONE then
    assert dir[c3.result.dway].valid & dir[c3.result.dway].frame = c3.result.frame
      "dca access names a directory entry that has changed";
  end;
  c3.valid := false;
  undefine c3.result;

  -- C2: compare with the state as it stands, then decide
  if c2.valid then
    if c2.early then
      r.cause := NOT_READY;
    elsif c2.collided | (dir_here & FAULT != 2) then
      r.cause := FILL_COLLISION;
    elsif c2.tlb.cause != NONE then
      r := c2.tlb;
    else
      r := dir_lookup(c2.tlb, c2.half[0], c2.half[1]);
    end;

    if r.cause != NOT_READY & r.cause != FILL_COLLISION then
      assert !c2.tlb_lost "lookup uses a TLB read that did not happen";
      assert !exists d: dway_t do dir[d].valid & c2.half[d].kind = READ_COLLIDED end
        "lookup compares a directory half read at the edge that wrote it";
      assert r = c2.expect "lookup mixes old and new contents";
    end;

    c3.valid := true;
    c3.result := r;
  end;
  c2.valid := false;
  undefine c2.early;
  undefine c2.collided;
  undefine c2.tlb_lost;
  undefine c2.tlb;
  undefine c2.half;
  undefine c2.expect;

  -- C1: read the SRAMs at the end of the cycle
  if c1.valid then
    c2.valid := true;
    c2.early := c1.early;
    if !c1.early then
      c2.expect := lookup();
      check_rules(c2.expect);
      assert !unswept "lookup before the sweep";

      c2.collided := ((fill.command = TLB_WRITE | fill.command = TLB_INVALIDATE) & FAULT != 4)
                     | (dir_here & FAULT != 1);
      c2.tlb_lost := fill.command = TLB_WRITE | fill.command = TLB_INVALIDATE;
      if c2.tlb_lost then
        -- the port is taken by the write, so the output is not this lookup's
        t.cause := TLB_MISS;
        t.tway := 0;
        t.dway := 0;
        t.frame := 0;
      else
        t := tlb_lookup();
      end;
      c2.tlb := t;
      for d: dway_t do
        h := half_read(d);
        if fill.command = DIR_WRITE & fill.set = 0 & fill.way = d then
          h.kind := READ_COLLIDED;
          if !dir[d].valid then
            h.high := 0;
          end;
        end;
        c2.half[d] := h;
      end;
    end;
  end;
  c1.valid := false;
  undefine c1.early;

  -- C0: operands captured at the end of the cycle
  if issue then
    c1.valid := true;
    c1.early := !ready;
  end;

  -- W: the fill register writes the tables at the end of the cycle
  switch fill.command
  case TLB_WRITE:
    tlb[fill.way].valid := true;
    tlb[fill.way].match := fill.match;
    if fill.match then
      tlb[fill.way].frame := fill.frame;
    else
      undefine tlb[fill.way].frame;
    end;
  case TLB_INVALIDATE:
    tlb[fill.way].valid := false;
    undefine tlb[fill.way].match;
    undefine tlb[fill.way].frame;
  case DIR_WRITE:
    if fill.set = 0 then
      dir[fill.way].valid := true;
      dir[fill.way].frame := fill.frame;
    end;
  case DIR_INVALIDATE:
    if fill.set = 0 then
      dir[fill.way].valid := false;
      undefine dir[fill.way].frame;
    end;
  case DIR_INVALIDATE_ALL:
    for d: dway_t do
      dir[d].valid := false;
      undefine dir[d].frame;
    end;
  end;

  -- a rewrite clears the error of the word it writes
  if fault.kind != NO_FAULT & fill.command != NO_COMMAND then
    switch fault.kind
    case TAG_VALID_SINGLE, TAG_VALID_DOUBLE, WORD_SINGLE, WORD_DOUBLE:
      if fill.command = TLB_WRITE & fill.way = fault.way
         | fill.command = TLB_INVALIDATE & fill.way = fault.way
           & (fault.kind = TAG_VALID_SINGLE | fault.kind = TAG_VALID_DOUBLE) then
        fault.kind := NO_FAULT;
        undefine fault.way;
      end;
    case HALF_SINGLE, HALF_DOUBLE:
      if fill.command = DIR_WRITE & fill.set = 0 & fill.way = fault.way then
        fault.kind := NO_FAULT;
        undefine fault.way;
      end;
    case STATE_BAD:
      if (fill.command = DIR_WRITE | fill.command = DIR_INVALIDATE)
         & fill.set = 0 & fill.way = fault.way
         | fill.command = DIR_INVALIDATE_ALL then
        fault.kind := NO_FAULT;
        undefine fault.way;
      end;
    end;
  end;
  if fill.inject != NO_FAULT then
    fault.kind := fill.inject;
    fault.way := fill.way;
  end;

  -- A: accept the next command, and end the sweep
  fill := a;
  if unswept then
    unswept := false;
    ready := true;
  end;
end;
end;
-- Error queue of both pipes, one clock cycle

function key(p: pipe_t; o: op_t): key_t;
begin
  return (FAULT = 6 | FAULT = 7) ? p * OPS + o : o;
end;

function mark_rank(k: key_t): 0..2;
begin
  return older[k] ? 2 : (marked[k] ? 1 : 0);
end;

function any_older(): boolean;
begin
  return exists k: key_t do older[k] end;
end;

procedure queue_cycle(offer: offers_t; err_ready: boolean; var enter: flags_t; var popping: boolean);
var
  free: 0..QUEUE;
  n: 0..QUEUE;
  kept: boolean;
  reporting: flags_t;
  drop: flags_t;
  rank: array [pipe_t] of 0..2;
  order: array [pipe_t] of 0..2;
  first: pipe_t;
  p: pipe_t;
  q: pipe_t;
  k: key_t;
  taken: 0..2;
  plain: 0..2;
  decided: boolean;
  was_favored: pipe_t;
  was_marked: marks_t;
  was_older: marks_t;
  remain: boolean;
  left: boolean;
  others: 0..2;
begin
  free := QUEUE - queue.count;
  n := queue.count;
  was_marked := marked;
  was_older := older;
  was_favored := favored;

  -- keep the last free entry while an older mark is left
  left := any_older();
  kept := left & FAULT != 6 & FAULT != 8;

  -- rank each report by the mark of its id
  for i: pipe_t do
    reporting[i] := offer[i].event = REPORT | offer[i].event = CROSSING;
    rank[i] := mark_rank(key(i, offer[i].op));
    order[i] := rank[i];
    if FAULT = 12 & order[i] = 2 then
      order[i] := 1;
    elsif FAULT = 13 & order[i] < 2 then
      order[i] := 1 - order[i];
    end;
  end;

  -- take the reports in rank order, the favored pipe first between equal ranks
  if order[0] = order[1] then
    first := favored;
  elsif order[0] > order[1] then
    first := 0;
  else
    first := 1;
  end;
  taken := 0;
  plain := 0;
  for turn: pipe_t do
    p := (turn = 0) ? first : 1 - first;
    enter[p] := false;
    if reporting[p] & (taken < free | FAULT = 5 & free > 0) then
      if rank[p] = 2 & FAULT != 16 then
        enter[p] := true;
      elsif plain < free - (kept ? 1 : 0) then
        enter[p] := true;
        plain := plain + 1;
      end;
    end;
    if enter[p] then
      taken := taken + 1;
    end;
  end;
  for i: pipe_t do
    drop[i] := reporting[i] & !enter[i];
  end;

  -- favor the other pipe when equal ranks decide which report enters
  decided := reporting[0] & reporting[1] & order[0] = order[1] & enter[0] != enter[1];
  if decided then
    favored := 1 - favored;
  end;

  -- check the rule on free traffic
  if traffic = FREE then
    if reporting[0] & reporting[1] & rank[0] = rank[1] & enter[0] != enter[1] & !tied then
      assert enter[0] "first tie after the reset does not favor pipe 0";
      tied := true;
    end;
    assert (favored != was_favored)
           = (reporting[0] & reporting[1] & rank[0] = rank[1] & enter[0] != enter[1])
      "favored pipe changes other than when equal ranks decide";

    for i: pipe_t do
      q := 1 - i;
      assert !(enter[i] & drop[q] & rank[i] < rank[q])
        "report of lower rank enters while one of higher rank is dropped";
      if drop[i] & rank[i] = 2 then
        assert free = 0 | enter[q] & rank[q] = 2
          "operation with an older mark is dropped while the queue has room for it";
      end;
    end;
    others := 0;
    for i: pipe_t do
      if enter[i] & rank[i] < 2 then
        others := others + 1;
      end;
    end;
    assert !left | others = 0 | others < free
      "report without an older mark takes the last free entry while an older mark is left";

    -- count the pop intervals in which each operation with an older mark is dropped
    for i: pipe_t do
      if drop[i] & rank[i] = 2 & !counted[offer[i].op] then
        assert losses[offer[i].op] < LOSSES
          "operation with an older mark is dropped in 3 pop intervals";
        losses[offer[i].op] := losses[offer[i].op] + 1;
        counted[offer[i].op] := true;
        if losses[offer[i].op] = LOSSES then
          reach(OLDER_DROPPED_EACH_INTERVAL);
        end;
      end;
    end;

    for i: pipe_t do
      q := 1 - i;
      if enter[i] & drop[q] then
        if rank[i] = 2 & rank[q] = 1 then
          reach(OLDER_OVER_NEWER);
        elsif rank[i] = 1 & rank[q] = 0 then
          reach(NEWER_OVER_NONE);
        end;
        if rank[i] = 2 & rank[q] = 2 & free > 0 then
          reach(OLDER_BEHIND_OLDER);
        end;
      end;
      if drop[i] & rank[i] < 2 & free > 0 & kept then
        reach(KEPT_ENTRY);
      end;
    end;
    if drop[0] & enter[1] then
      reach(PIPE0_DROPPED);
    end;
    if drop[1] & err_ready & n > 0 then
      reach(PIPE1_DROPPED_AT_POP);
    end;
    if decided & enter[1] then
      reach(TIE_TO_PIPE1);
    end;
  end;

  -- pop the head
  popping := err_ready & n > 0;
  if popping then
    if traffic = FREE then
      assert queue.slot[FAULT = 18 ? n - 1 : 0] = popped "report leaves out of order";
      popped := (popped + 1) % 8;
      if FAULT != 18 then
        for i: 0..QUEUE-2 do
          if i + 1 < n then
            queue.slot[i] := queue.slot[i + 1];
          end;
        end;
      end;
      undefine queue.slot[n - 1];
    end;
    n := n - 1;
  end;

  -- append pipe 0's report ahead of pipe 1's
  for i: pipe_t do
    if enter[i] then
      assert n < QUEUE "queue overflows";
      if traffic = FREE then
        queue.slot[n] := pushed;
        pushed := (pushed + 1) % 8;
      end;
      n := n + 1;
    end;
  end;
  queue.count := n;
  if FAULT = 20 & popping & enter[0] & enter[1] then
    queue.count := n + 1;
  end;
  if traffic = FREE then
    for i: pipe_t do
      if drop[i] & !(FAULT = 19 & enter[1 - i]) then
        dropped := (dropped + 1) % 8;
      end;
    end;
    replays := (replays + (reporting[0] ? 1 : 0) + (reporting[1] ? 1 : 0)) % 8;
  end;

  -- set the marks, then clear them
  for i: pipe_t do
    if drop[i] & offer[i].event = REPORT then
      marked[key(i, offer[i].op)] := true;
    end;
    if drop[i] & offer[i].event = CROSSING then
      reach(CROSSING_DROPPED);
    end;
  end;
  for i: pipe_t do
    if enter[i] & FAULT != 14 | offer[i].event = DONE & FAULT != 17 | offer[i].event = CROSSING then
      marked[key(i, offer[i].op)] := false;
    end;
  end;

  -- check each mark against the events of the cycle. The clear on entry is
  -- left to the count of pop intervals, which fails without it.
  if traffic = FREE then
    for o: op_t do
      k := key(0, o);
      if exists i: pipe_t do offer[i].event != QUIET & offer[i].op = o end then
        for i: pipe_t do
          if offer[i].event != QUIET & offer[i].op = o then
            assert (drop[i] & offer[i].event = REPORT -> marked[k])
                   & (offer[i].event = DONE | offer[i].event = CROSSING -> !marked[k])
                   & (marked[k] & !was_marked[k] -> drop[i] & offer[i].event = REPORT)
              "mark does not follow the events of its operation";
          end;
        end;
      else
        assert marked[k] = was_marked[k] "mark does not follow the events of its operation";
      end;
    end;
  end;

  -- promote every mark once no older mark is left
  remain := false;
  for j: key_t do
    older[j] := older[j] & (marked[j] | FAULT = 15);
    remain := remain | older[j];
  end;
  if !remain & FAULT != 10 | FAULT = 11 then
    older := marked;
  end;
  if remain then
    assert forall j: key_t do older[j] -> was_older[j] end
      "older generation gains a member while older marks remain";
  end;

  -- start the count again when the older mark is gone, and each pop interval
  if traffic = FREE then
    for o: op_t do
      if !older[key(0, o)] then
        losses[o] := 0;
        counted[o] := false;
      elsif popping then
        counted[o] := false;
      end;
    end;
  end;
end;

-- Free traffic: any event of IDS operations on either pipe in every cycle,
-- one pipe for each operation in a cycle

ruleset event0: event_t; id0: 0..IDS-1; event1: event_t; id1: 0..IDS-1; err_ready: boolean do
rule "free queue cycle"
  traffic = FREE
  & (event0 = QUIET -> id0 = 0)
  & (event1 = QUIET -> id1 = 0)
  & (event0 != QUIET & event1 != QUIET -> id0 != id1)
==>
var
  offer: offers_t;
  enter: flags_t;
  popping: boolean;
begin
  offer[0].event := event0;
  offer[0].op := id0;
  offer[1].event := event1;
  offer[1].op := id1;
  queue_cycle(offer, err_ready, enter, popping);
end;
end;

-- Periodic traffic: every operation reports once a round, on either pipe

function last_chance(): 0..LATE;
begin
  return traffic = JITTERED ? LATE : 0;
end;

-- choice OPS reports nothing
function may_report(choice: 0..OPS): boolean;
begin
  return choice = OPS | waiting[choice];
end;

-- operations at their last chance must report
function covered(choice0: 0..OPS; choice1: 0..OPS): boolean;
var
  o: op_t;
begin
  for slot: 0..1 do
    o := 2 * ((phase + PERIOD - last_chance()) % PERIOD) + slot;
    if waiting[o] & choice0 != o & choice1 != o then
      return false;
    end;
  end;
  return true;
end;

function population(): 0..OPS;
var
  n: 0..OPS;
begin
  n := 0;
  for o: op_t do
    if present[o] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A lone operation can still meet a queue filled before the consumer was held.
function streak_limit(): 1..STREAK;
begin
  return population() < 2 ? 1 : 2 * (population() - 1);
end;

procedure reach_limit();
begin
  if traffic = PERIODIC then
    switch population()
    case 1: reach(PERIODIC_LIMIT1);
    case 2: reach(PERIODIC_LIMIT2);
    case 3: reach(PERIODIC_LIMIT3);
    case 4: reach(PERIODIC_LIMIT4);
    case 5: reach(PERIODIC_LIMIT5);
    end;
  else
    switch population()
    case 1: reach(JITTER_LIMIT1);
    case 2: reach(JITTER_LIMIT2);
    case 3: reach(JITTER_LIMIT3);
    end;
  end;
end;

-- Consumer 0 holds err_ready low and 1 raises it. A consumer c of 2 or more
-- raises it in this cycle and then once every c - 1 cycles for the rest of
-- the run. While held, the consumer is given as 0.
ruleset consumer: 0..SLOWEST+1; choice0: 0..OPS; choice1: 0..OPS do
rule "periodic queue cycle"
  (traffic = PERIODIC | traffic = JITTERED)
  & (slow != 0 -> consumer = 0)
  & (choice0 = choice1 -> choice0 = OPS)
  & may_report(choice0) & may_report(choice1)
  & covered(choice0, choice1)
==>
var
  offer: offers_t;
  enter: flags_t;
  popping: boolean;
  err_ready: boolean;
  o: op_t;
begin
  for p: pipe_t do
    offer[p].event := QUIET;
    offer[p].op := 0;
  end;
  if choice0 < OPS then
    offer[0].event := REPORT;
    offer[0].op := choice0;
    waiting[choice0] := false;
  end;
  if choice1 < OPS then
    offer[1].event := REPORT;
    offer[1].op := choice1;
    waiting[choice1] := false;
  end;
  if consumer > 1 then
    slow := consumer - 1;
    countdown := 0;
  end;
  err_ready := (slow = 0) ? consumer = 1 : countdown = 0;

  queue_cycle(offer, err_ready, enter, popping);

  -- count the successive rounds, or in jittered traffic the pop intervals,
  -- in which each operation is dropped
  if slow != 0 then
    for p: pipe_t do
      o := offer[p].op;
      if offer[p].event = REPORT & enter[p] then
        streak[o] := 0;
        counted[o] := false;
      elsif offer[p].event = REPORT & traffic = PERIODIC then
        assert streak[o] < streak_limit()
          "operation dropped in more than max(1, 2 (n - 1)) successive rounds of periodic traffic";
        streak[o] := streak[o] + 1;
        if streak[o] = streak_limit() then
          reach_limit();
        end;
      elsif offer[p].event = REPORT & !counted[o] then
        assert streak[o] < streak_limit()
          "operation dropped in more than max(1, 2 (n - 1)) pop intervals of jittered traffic";
        streak[o] := streak[o] + 1;
        counted[o] := true;
        if streak[o] = streak_limit() then
          reach_limit();
        end;
      end;
      if offer[p].event = REPORT & !enter[p] & slow = SLOWEST then
        reach(SLOW_DROP);
      end;
    end;
    if popping then
      for j: op_t do
        counted[j] := false;
      end;
    end;
    countdown := (countdown = 0) ? slow - 1 : countdown - 1;
  end;

  -- start the next phase
  phase := (phase + 1) % PERIOD;
  for j: op_t do
    if present[j] & j / 2 = phase then
      waiting[j] := true;
    end;
  end;
end;
end;

-- Queue invariants. Each tests the traffic first, because the lookups run
-- evaluates every invariant in every state.

invariant "every reported replay is queued or counted as dropped"
  traffic != FREE | (pushed + dropped) % 8 = replays;

invariant "queue holds what was pushed and not popped"
  traffic != FREE | (popped + queue.count) % 8 = pushed;

invariant "every older mark is also a mark"
  traffic = LOOKUPS | forall k: key_t do older[k] -> marked[k] end;

invariant "marks become older once no older mark is left"
  traffic = LOOKUPS
  | (exists k: key_t do older[k] end)
  | !(exists k: key_t do marked[k] end);

cover "lookup with C1 = W of a TLB command"
  PART > 1 | c2.valid & !c2.early & c2.tlb_lost;

cover "hit with C1 = W - 2 of a directory command sends its access in W"
  PART > 1 | c3.valid & c3.result.cause = NONE
  & ((fill.command = DIR_WRITE | fill.command = DIR_INVALIDATE) & fill.set = 0
     | fill.command = DIR_INVALIDATE_ALL);

cover "hit whose TLB entry changes before its dca access"
  PART > 1 | c3.valid & c3.result.cause = NONE
  & !(tlb[c3.result.tway].valid & tlb[c3.result.tway].match
      & tlb[c3.result.tway].frame = c3.result.frame);

cover "fill to the other directory set beside a lookup"
  PART > 1 | c2.valid & !c2.early & fill.set = 1 & fill.command != NO_COMMAND;
