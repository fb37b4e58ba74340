-- SIZES
const
  LINES : 2;
  LINE_BEATS : 1;               -- halves of a line are in the pipeline model
  ADDRESSES : LINES * LINE_BEATS;
  IDS : 2;
  ENTRIES : 2;
  MAX_LENGTH : 2;
  MAX_READ_LENGTH : 1;
  MAX_WRITES : 3;               -- from AW until its B is applied
  MAX_READS : 2;
  W_LEAD : 2;                   -- AWs with W data outstanding
  W_HEADROOM : 1;               -- late W beats after throttle rises
  AW_HEADROOM : 0;              -- late AWs and ARs multiply the states
  AR_HEADROOM : 0;
  SKID_THRESHOLD : 2;
  SKID_DEPTH : 3;
  QUEUE_THRESHOLD : 3;
  QUEUE_DEPTH : 4;
  READ_THRESHOLD : 2;

-- VARIANTS
  -- Each of these must give a counterexample. Keep them false.
  CONTROLLER_HOLDS_READS : false;   -- a read waits for older W beats not yet sent
  PRIOR_FOR_ANY_READ : false;       -- prior accepted whatever the read's tap time
  STRICT_LEGALITY : false;          -- no exemption for the listed weakness

-- W BURST LENGTH
  -- A run of its own lets the engine send W bursts of another length than
  -- their AW's. The block and the controller take the first len + 1 beats.
  BAD_BURSTS : false;

type
  address_t : 0..ADDRESSES-1;
  line_t : 0..LINES-1;
  half_t : 0..LINE_BEATS-1;
  bit_t : 0..1;
  id_t : scalarset(IDS);
  beat_t : 0..MAX_LENGTH-1;
  length_t : 1..MAX_LENGTH;
  beats_t : 0..MAX_LENGTH;
  span_t : 0..1;                -- first or second line of a burst
  entry_t : scalarset(ENTRIES);
  write_t : 0..MAX_WRITES-1;
  writes_t : 0..MAX_WRITES;
  read_t : 0..MAX_READS-1;
  reads_t : 0..MAX_READS;
  level_t : 0..MAX_WRITES*MAX_LENGTH;
  late_t : 0..1;
  records_t : 0..2;
  channel_t : enum { AW, W, AR };
  phase_t : enum { TAKING, ENDED, DROPPING };   -- W side of the block

  -- One write from AW to applied B, as seen by engine, controller and scoreboard
  write_rec : record
    id : id_t;
    start : address_t;
    length : length_t;
    beats : length_t;                     -- W beats that the engine sends
    sent : beats_t;                       -- W beats on the port
    taken : beats_t;                      -- W beats that the block took
    records : records_t;                  -- PROTOCOL records of the burst
    data : array[beat_t] of bit_t;
    strobe : array[beat_t] of boolean;
    responded : boolean;                  -- B on the port
    before_b : array[read_t] of boolean;  -- reads tapped before the B
    allocated : boolean;
    entry : array[span_t] of entry_t;
    merged : beats_t;                     -- beats out of the skid and merged
    holds : array[read_t] of boolean;     -- reads the controller keeps behind it
  end;

  read_rec : record
    id : id_t;
    start : address_t;
    length : length_t;
    returned : beats_t;
    legal : array[beat_t] of array[bit_t] of boolean;
    exempt : array[beat_t] of boolean;
  end;

  entry_rec : record
    valid : boolean;
    line : line_t;
    closed : boolean;                     -- B applied
    responded : boolean;                  -- B tapped, so S_B is known
    before_b : array[read_t] of boolean;  -- reads covering the line tapped before the B
    merged : array[half_t] of boolean;
    prior : array[half_t] of bit_t;
    strobe : array[half_t] of boolean;
  end;

var
  writes : array[write_t] of write_rec;
  write_count : writes_t;
  reads : array[read_t] of read_rec;
  read_count : reads_t;
  entries : array[entry_t] of entry_rec;
  shadow : array[address_t] of bit_t;
  settled : array[address_t] of bit_t;    -- last write removed from the records
  late : array[channel_t] of late_t;
  quiet : boolean;                        -- engine starts no AW or AR until drained
  w_index : beats_t;                      -- beats of the current burst taken
  w_phase : phase_t;

-- HELPERS
function line_of(a : address_t) : line_t;
begin
  return a / LINE_BEATS;
end;

function half_of(a : address_t) : half_t;
begin
  return a % LINE_BEATS;
end;

function first_line(w : write_t) : line_t;
begin
  return line_of(writes[w].start);
end;

function line_span(w : write_t) : span_t;
begin
  return line_of(writes[w].start + writes[w].length - 1) - line_of(writes[w].start);
end;

function write_covers(w : write_t; a : address_t) : boolean;
begin
  return writes[w].start <= a & a < writes[w].start + writes[w].length;
end;

function read_covers_line(r : read_t; l : line_t) : boolean;
begin
  return line_of(reads[r].start) <= l & l <= line_of(reads[r].start + reads[r].length - 1);
end;

function overlaps_lines(w : write_t; r : read_t) : boolean;
begin
  return first_line(w) <= line_of(reads[r].start + reads[r].length - 1)
       & line_of(reads[r].start) <= first_line(w) + line_span(w);
end;

function overlaps(w : write_t; r : read_t) : boolean;
begin
  return writes[w].start < reads[r].start + reads[r].length
       & reads[r].start < writes[w].start + writes[w].length;
end;

-- LEVELS AND THROTTLE
function skid_level() : level_t;
var level : level_t;
begin
  level := 0;
  for w : write_t do
    if w < write_count then
      level := level + writes[w].taken - writes[w].merged;
    end;
  end;
  return level;
end;

function queue_level() : writes_t;
var level : writes_t;
begin
  level := 0;
  for w : write_t do
    if w < write_count then
      if !writes[w].allocated | writes[w].sent < writes[w].beats then
        level := level + 1;
      end;
    end;
  end;
  return level;
end;

function w_outstanding() : writes_t;
var count : writes_t;
begin
  count := 0;
  for w : write_t do
    if w < write_count then
      if writes[w].sent < writes[w].beats then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function throttle() : boolean;
begin
  return skid_level() >= SKID_THRESHOLD
       | queue_level() >= QUEUE_THRESHOLD
       | read_count >= READ_THRESHOLD;
end;

-- The engine may still start a few transfers on each channel after
-- throttle rises. The count restarts whenever throttle falls.
function headroom(c : channel_t) : late_t;
begin
  switch c
    case AW: return AW_HEADROOM;
    case W: return W_HEADROOM;
    else return AR_HEADROOM;
  end;
end;

function permitted(c : channel_t) : boolean;
begin
  return !throttle() | late[c] < headroom(c);
end;

procedure count_late(c : channel_t; raised : boolean);
begin
  if raised then
    late[c] := late[c] + 1;
  end;
end;

-- Only equality of data matters, so the bits of one address can all be
-- inverted together. Doing that wherever the shadow holds 1 keeps one
-- state of each such pair.
procedure invert(a : address_t);
var swap : boolean;
begin
  shadow[a] := 1 - shadow[a];
  settled[a] := 1 - settled[a];
  for e : entry_t do
    if entries[e].valid then
      if entries[e].line = line_of(a) & entries[e].merged[half_of(a)] then
        entries[e].prior[half_of(a)] := 1 - entries[e].prior[half_of(a)];
      end;
    end;
  end;
  for w : write_t do
    if w < write_count then
      if write_covers(w, a) then
        if a - writes[w].start < writes[w].taken then
          if writes[w].strobe[a - writes[w].start] then
            writes[w].data[a - writes[w].start] := 1 - writes[w].data[a - writes[w].start];
          end;
        end;
      end;
    end;
  end;
  for r : read_t do
    if r < read_count then
      for b : beat_t do
        if b >= reads[r].returned & b < reads[r].length & reads[r].start + b = a then
          swap := reads[r].legal[b][0];
          reads[r].legal[b][0] := reads[r].legal[b][1];
          reads[r].legal[b][1] := swap;
        end;
      end;
    end;
  end;
end;

procedure normalize();
begin
  for a : address_t do
    if shadow[a] = 1 then
      invert(a);
    end;
  end;
end;

-- TABLE
procedure free_if_done(e : entry_t);
begin
  if entries[e].valid & entries[e].closed then
    if !exists r : read_t do entries[e].before_b[r] end then
      undefine entries[e];
      entries[e].valid := false;
    end;
  end;
end;

procedure mark_response(w : write_t);
var e : entry_t;
begin
  for s : span_t do
    if s <= line_span(w) then
      e := writes[w].entry[s];
      entries[e].responded := true;
      for r : read_t do
        entries[e].before_b[r] := writes[w].before_b[r]
                                & read_covers_line(r, entries[e].line);
      end;
    end;
  end;
end;

function prior_allowed(e : entry_t; r : read_t) : boolean;
begin
  if PRIOR_FOR_ANY_READ then
    return true;
  else
    return !entries[e].responded | entries[e].before_b[r];
  end;
end;

-- Rules 1 to 3 of the checking rules for one returned beat
function accepted(r : read_t; a : address_t; v : bit_t) : boolean;
begin
  if shadow[a] = v then
    return true;
  end;
  for e : entry_t do
    if entries[e].valid then
      if entries[e].line = line_of(a) & entries[e].merged[half_of(a)] then
        if entries[e].strobe[half_of(a)] & entries[e].prior[half_of(a)] = v
           & prior_allowed(e, r) then
          return true;
        end;
      end;
    end;
  end;
  for w : write_t do
    if w < write_count then
      for b : beat_t do
        if writes[w].merged <= b & b < writes[w].taken then
          if writes[w].start + b = a & writes[w].strobe[b] & writes[w].data[b] = v then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- LEGAL VALUES
-- The controller applies writes to one address in W order, and a write is
-- in memory by its B. A read may see the last write answered before it was
-- tapped, or any later write whose beat is on the port before the read's data.
-- Nothing else is legal.
function current_values(a : address_t) : array[bit_t] of boolean;
var values : array[bit_t] of boolean;
    start : writes_t;
begin
  start := 0;
  for w : write_t do
    if w < write_count then
      if writes[w].responded & write_covers(w, a) then
        if a - writes[w].start < writes[w].taken then
          if writes[w].strobe[a - writes[w].start] then
            start := w + 1;
          end;
        end;
      end;
    end;
  end;
  for v : bit_t do
    values[v] := false;
  end;
  if start = 0 then
    values[settled[a]] := true;
  else
    values[writes[start - 1].data[a - writes[start - 1].start]] := true;
  end;
  for w : write_t do
    if w >= start & w < write_count then
      if write_covers(w, a) then
        if a - writes[w].start < writes[w].taken then
          if writes[w].strobe[a - writes[w].start] then
            values[writes[w].data[a - writes[w].start]] := true;
          end;
        end;
      end;
    end;
  end;
  return values;
end;

-- The listed weakness: a read tapped after a B whose beats still wait in the
-- skid passes with the old bytes.
function weak(a : address_t) : boolean;
begin
  return exists w : write_t do
    w < write_count & writes[w].responded & write_covers(w, a)
    & writes[w].merged <= a - writes[w].start & a - writes[w].start < writes[w].taken
    & writes[w].strobe[a - writes[w].start]
  end;
end;

-- READ END
procedure end_read(r : read_t);
begin
  for e : entry_t do
    if entries[e].valid then
      for i : read_t do
        if i >= r & i + 1 < read_count then
          entries[e].before_b[i] := entries[e].before_b[i + 1];
        end;
      end;
      entries[e].before_b[read_count - 1] := false;
      free_if_done(e);
    end;
  end;
  for w : write_t do
    if w < write_count then
      for i : read_t do
        if i >= r & i + 1 < read_count then
          writes[w].before_b[i] := writes[w].before_b[i + 1];
          writes[w].holds[i] := writes[w].holds[i + 1];
        end;
      end;
      writes[w].before_b[read_count - 1] := false;
      writes[w].holds[read_count - 1] := false;
    end;
  end;
  for i : read_t do
    if i >= r & i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  undefine reads[read_count - 1];
  read_count := read_count - 1;
end;

-- ALLOCATION AND B
function oldest_unallocated() : write_t;
var w : write_t;
begin
  w := 0;
  while writes[w].allocated do
    w := w + 1;
  end;
  return w;
end;

-- An AW waits while a line of it has an entry or too few entries are free
function can_allocate(w : write_t) : boolean;
var free : 0..ENTRIES;
begin
  for s : span_t do
    if s <= line_span(w) then
      for e : entry_t do
        if entries[e].valid & entries[e].line = first_line(w) + s then
          return false;
        end;
      end;
    end;
  end;
  free := 0;
  for e : entry_t do
    if !entries[e].valid then
      free := free + 1;
    end;
  end;
  return free > line_span(w);
end;

function oldest_in_skid() : write_t;
var w : write_t;
begin
  w := 0;
  while writes[w].merged = writes[w].taken do
    w := w + 1;
  end;
  return w;
end;

procedure allocate(w : write_t);
var e : entry_t;
    found : boolean;
begin
  for s : span_t do
    if s <= line_span(w) then
      found := false;
      for f : entry_t do
        if !found & !entries[f].valid then
          e := f;
          found := true;
        end;
      end;
      entries[e].valid := true;
      entries[e].line := first_line(w) + s;
      entries[e].closed := false;
      entries[e].responded := false;
      for r : read_t do
        entries[e].before_b[r] := false;
      end;
      for h : half_t do
        entries[e].merged[h] := false;
      end;
      writes[w].entry[s] := e;
    end;
  end;
  writes[w].allocated := true;
  if writes[w].responded then
    mark_response(w);
  end;
end;

-- A tapped B waits in its ID's pool until its burst has merged
function ready_b(w : write_t) : boolean;
begin
  return writes[w].responded & writes[w].merged = writes[w].taken
       & !exists v : write_t do v < w & writes[v].id = writes[w].id end;
end;

procedure apply_b(w : write_t);
var e : entry_t;
begin
  assert writes[w].allocated "B applied to an unallocated write";
  for s : span_t do
    if s <= line_span(w) then
      e := writes[w].entry[s];
      entries[e].closed := true;
      free_if_done(e);
    end;
  end;
  for b : beat_t do
    if b < writes[w].taken then
      if writes[w].strobe[b] then
        settled[writes[w].start + b] := writes[w].data[b];
      end;
    end;
  end;
  for v : write_t do
    if v >= w & v + 1 < write_count then
      writes[v] := writes[v + 1];
    end;
  end;
  undefine writes[write_count - 1];
  write_count := write_count - 1;
end;

-- Every rule ends here. Allocation and B application are taken as soon as
-- they can be, since no compare can tell when they happened. Merges stay
-- free.
procedure settle();
var busy : boolean;
begin
  busy := true;
  while busy do
    busy := false;
    if exists w : write_t do w < write_count & !writes[w].allocated end then
      if can_allocate(oldest_unallocated()) then
        allocate(oldest_unallocated());
        busy := true;
      end;
    end;
    for w : write_t do
      if !busy & w < write_count then
        if ready_b(w) then
          apply_b(w);
          busy := true;
        end;
      end;
    end;
  end;
  if !throttle() then
    for c : channel_t do
      late[c] := 0;
    end;
  end;
  normalize();
end;

-- START
startstate "idle"
begin
  undefine writes;
  write_count := 0;
  undefine reads;
  read_count := 0;
  for e : entry_t do
    undefine entries[e];
    entries[e].valid := false;
  end;
  for a : address_t do
    shadow[a] := 0;
    settled[a] := 0;
  end;
  for c : channel_t do
    late[c] := 0;
  end;
  quiet := false;
  w_index := 0;
  w_phase := TAKING;
end;

-- ENGINE
ruleset i : id_t; a : address_t; n : length_t; k : length_t do
  rule "engine sends AW"
    !quiet & write_count < MAX_WRITES & a + n <= ADDRESSES
    & w_outstanding() < W_LEAD & permitted(AW) & (BAD_BURSTS | k = n)
  ==>
  var w : write_t;
  begin
    assert queue_level() < QUEUE_DEPTH "AW queue overflow";
    count_late(AW, throttle());
    w := write_count;
    undefine writes[w];
    writes[w].id := i;
    writes[w].start := a;
    writes[w].length := n;
    writes[w].beats := k;
    writes[w].sent := 0;
    writes[w].taken := 0;
    writes[w].records := 0;
    writes[w].responded := false;
    writes[w].allocated := false;
    writes[w].merged := 0;
    for r : read_t do
      writes[w].before_b[r] := false;
      writes[w].holds[r] := false;
    end;
    write_count := write_count + 1;
    settle();
  end;
end;

ruleset d : bit_t; s : boolean do
  rule "engine sends W beat"
    w_outstanding() > 0 & permitted(W) & (s | d = 0)
  ==>
  var w : write_t;
      b : beat_t;
      a : address_t;
      last : boolean;
      final : boolean;
      over : boolean;
  begin
    assert skid_level() < SKID_DEPTH "W skid overflow";
    count_late(W, throttle());
    w := 0;
    while writes[w].sent = writes[w].beats do
      w := w + 1;
    end;
    writes[w].sent := writes[w].sent + 1;

    -- The block's W side sees only wlast and its own count. Beat len + 1
    -- ends the burst, later beats are dropped, and one record is given at
    -- the first of them or at a wlast that comes early.
    last := writes[w].sent = writes[w].beats;
    over := w_phase != TAKING;
    final := !over & w_index + 1 = writes[w].length;
    if w_phase = ENDED | (last & !over & !final) then
      writes[w].records := writes[w].records + 1;
    end;
    if last then
      w_index := 0;
      w_phase := TAKING;
    elsif over then
      w_phase := DROPPING;
    elsif final then
      w_phase := ENDED;
    else
      w_index := w_index + 1;
    end;

    if !over then
      b := writes[w].taken;
      a := writes[w].start + b;
      writes[w].data[b] := d;
      writes[w].strobe[b] := s;
      writes[w].taken := b + 1;
    end;

    -- data that a read still waiting for this address may now see
    if s & !over then
      for r : read_t do
        if r < read_count then
          for j : beat_t do
            if j >= reads[r].returned & j < reads[r].length & reads[r].start + j = a then
              reads[r].legal[j][d] := true;
            end;
          end;
        end;
      end;
    end;

    if writes[w].sent = writes[w].beats then
      for r : read_t do
        writes[w].holds[r] := false;
      end;
    end;
    settle();
  end;
end;

ruleset i : id_t; a : address_t; n : length_t do
  rule "engine sends AR"
    !quiet & read_count < MAX_READS & a + n <= ADDRESSES & n <= MAX_READ_LENGTH
    & permitted(AR)
  ==>
  var r : read_t;
      values : array[bit_t] of boolean;
  begin
    count_late(AR, throttle());
    r := read_count;
    undefine reads[r];
    reads[r].id := i;
    reads[r].start := a;
    reads[r].length := n;
    reads[r].returned := 0;
    for b : beat_t do
      if b < n then
        values := current_values(a + b);
        reads[r].legal[b] := values;
        reads[r].exempt[b] := !STRICT_LEGALITY & weak(a + b);
      end;
    end;
    read_count := read_count + 1;

    if CONTROLLER_HOLDS_READS then
      for w : write_t do
        if w < write_count then
          if writes[w].sent < writes[w].beats & overlaps(w, r) then
            writes[w].holds[r] := true;
          end;
        end;
      end;
    end;
    settle();
  end;
end;

-- Once the engine stops starting AWs and ARs, everything in flight must
-- finish. A state from which nothing can move is then reported as a deadlock.
rule "engine goes quiet"
  !quiet & (write_count > 0 | read_count > 0)
==>
begin
  quiet := true;
end;

rule "engine resumes"
  quiet & write_count = 0 & read_count = 0
==>
begin
  quiet := false;
end;

-- CONTROLLER
-- The B is tapped as it leaves. The scoreboard knows only its ID, so it
-- pairs it with the oldest unanswered AW of that ID.
ruleset w : write_t do
  rule "controller sends B"
    w < write_count
    & writes[w].sent = writes[w].beats & !writes[w].responded
    & !exists v : write_t do
        v < w & writes[v].id = writes[w].id & !writes[v].responded
      end
  ==>
  var paired : write_t;
  begin
    paired := 0;
    while writes[paired].id != writes[w].id | writes[paired].responded do
      paired := paired + 1;
    end;
    assert paired = w "B paired with the wrong AW";
    writes[w].responded := true;
    for r : read_t do
      writes[w].before_b[r] := r < read_count & overlaps_lines(w, r);
    end;
    if writes[w].allocated then
      mark_response(w);
    end;
    settle();
  end;
end;

-- R is in order per ID and may carry any value of the byte's legal set.
-- Every other value must fail, except under the listed weakness.
ruleset r : read_t do
  rule "controller returns R beat"
    r < read_count
    & !exists q : read_t do q < r & reads[q].id = reads[r].id end
    & !exists w : write_t do w < write_count & writes[w].holds[r] end
  ==>
  var b : beat_t;
      a : address_t;
  begin
    b := reads[r].returned;
    a := reads[r].start + b;
    for v : bit_t do
      if reads[r].legal[b][v] then
        assert accepted(r, a, v) "false fail";
      elsif !reads[r].exempt[b] then
        assert !accepted(r, a, v) "missed fail";
      end;
    end;

    undefine reads[r].legal[b];
    undefine reads[r].exempt[b];
    reads[r].returned := b + 1;
    if reads[r].returned = reads[r].length then
      end_read(r);
    end;
    settle();
  end;
end;

-- SCOREBOARD
-- The oldest beat in the skid merges once its AW is allocated
rule "merge"
  (exists w : write_t do w < write_count & writes[w].merged < writes[w].taken end)
  & writes[oldest_in_skid()].allocated
==>
var w : write_t;
    b : beat_t;
    a : address_t;
    e : entry_t;
    h : half_t;
begin
  w := oldest_in_skid();
  b := writes[w].merged;
  a := writes[w].start + b;
  h := half_of(a);
  e := writes[w].entry[line_of(a) - first_line(w)];
  assert entries[e].valid & entries[e].line = line_of(a) & !entries[e].closed
    "merge into an entry the write does not own";
  assert !entries[e].merged[h] "half merged twice";
  entries[e].merged[h] := true;
  entries[e].prior[h] := shadow[a];
  entries[e].strobe[h] := writes[w].strobe[b];
  if writes[w].strobe[b] then
    shadow[a] := writes[w].data[b];
  end;
  writes[w].merged := b + 1;
  settle();
end;

-- OWNERSHIP
invariant "one entry per line"
  forall e : entry_t do forall f : entry_t do
    (e != f & entries[e].valid & entries[f].valid) -> entries[e].line != entries[f].line
  end end;

invariant "closed entry is held"
  forall e : entry_t do
    (entries[e].valid & entries[e].closed) -> exists r : read_t do entries[e].before_b[r] end
  end;

invariant "open entry has its write"
  forall e : entry_t do
    (entries[e].valid & !entries[e].closed) ->
      exists w : write_t do
        w < write_count & writes[w].allocated
        & exists s : span_t do s <= line_span(w) & writes[w].entry[s] = e end
      end
  end;

invariant "write owns its lines"
  forall w : write_t do
    (w < write_count & writes[w].allocated) ->
      forall s : span_t do
        s <= line_span(w) ->
          (entries[writes[w].entry[s]].valid & !entries[writes[w].entry[s]].closed
           & entries[writes[w].entry[s]].line = first_line(w) + s)
      end
  end;

invariant "held only by covering reads"
  forall e : entry_t do forall r : read_t do
    (entries[e].valid & entries[e].before_b[r]) -> (r < read_count & read_covers_line(r, entries[e].line))
  end end;

-- DATA
invariant "shadow holds the last write"
  forall a : address_t do
    (!exists w : write_t do w < write_count & write_covers(w, a) end)
      -> shadow[a] = settled[a]
  end;

-- W BURST LENGTH
invariant "burst takes its first len + 1 beats"
  forall w : write_t do
    w < write_count ->
      writes[w].taken = (writes[w].sent < writes[w].length ? writes[w].sent : writes[w].length)
  end;

invariant "one record for each bad burst"
  forall w : write_t do
    w < write_count ->
      (writes[w].records <= 1
       & (writes[w].beats = writes[w].length -> writes[w].records = 0)
       & (writes[w].sent = writes[w].beats & writes[w].beats != writes[w].length
          -> writes[w].records = 1))
  end;

-- REACHED
cover "entry held after its B"
  exists e : entry_t do entries[e].valid & entries[e].closed end;

cover "second write waits for its line"
  exists w : write_t do
    w < write_count & !writes[w].allocated
    & exists e : entry_t do
        entries[e].valid & first_line(w) <= entries[e].line
        & entries[e].line <= first_line(w) + line_span(w)
      end
  end;

cover "B waits for its burst to merge"
  exists w : write_t do w < write_count & writes[w].responded & writes[w].merged < writes[w].taken end;

cover "W skid full"
  skid_level() = SKID_DEPTH;

cover "AW queue at its threshold"
  QUEUE_THRESHOLD > MAX_WRITES | queue_level() >= QUEUE_THRESHOLD;

cover "long burst drops a beat"
  !BAD_BURSTS | w_phase = ENDED;

cover "short burst answered"
  !BAD_BURSTS
  | exists w : write_t do
      w < write_count & writes[w].beats < writes[w].length & writes[w].responded
    end;

cover "read tapped after a B while its beats wait"
  exists r : read_t do r < read_count & exists b : beat_t do
    b >= reads[r].returned & b < reads[r].length & reads[r].exempt[b]
  end end;
