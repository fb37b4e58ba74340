-- SIZES
const
  LINES : 2;
  HALVES : 2;                   -- one bank for each half of a line
  ADDRESSES : LINES * HALVES;
  ENTRIES : 2;
  MAX_WRITES : 2;               -- from AW until its B is applied
  MAX_READS : 1;
  MAX_LENGTH : 2;
  MAX_WRITE_LENGTH : 1;
  MAX_READ_LENGTH : 2;
  SKID_DEPTH : MAX_WRITES * MAX_WRITE_LENGTH;
  BURSTS : 7;                   -- four single beats and three pairs

-- VARIANTS
  -- The first must give a counterexample. With the second, reads are off
  -- and only the data checks apply. Keep both at their design values.
  MERGED_FLAG_AT_LOOKUP : false;    -- half-merged flag sampled in c3, not c4
  SECOND_WRITE_WAITS : true;        -- false lets two writes to a line overlap

-- W BURST LENGTH
  -- A run of its own lets an AW of one beat have two and an AW of two beats
  -- have one. Its variant lets the last beat of a short burst issue before
  -- every line of its AW has an entry, and must end on an error.
  BAD_BURSTS : false;
  SHORT_LAST_WAITS : true;

type
  address_t : 0..ADDRESSES-1;
  line_t : 0..LINES-1;
  half_t : 0..HALVES-1;
  bit_t : 0..1;
  entry_t : scalarset(ENTRIES);
  write_t : 0..MAX_WRITES-1;
  writes_t : 0..MAX_WRITES;
  read_t : 0..MAX_READS-1;
  reads_t : 0..MAX_READS;
  beat_t : 0..MAX_LENGTH-1;
  beats_t : 0..MAX_LENGTH;
  length_t : 1..MAX_LENGTH;
  slot_t : 0..SKID_DEPTH-1;
  slots_t : 0..SKID_DEPTH;
  span_t : 0..1;
  burst_t : 0..BURSTS;          -- 0 for none
  event_t : 0..3*BURSTS+1;      -- none, an AW, an AR, a B or an AW of a bad burst
  wbeat_t : 0..3;               -- none, strobe off, data 0, data 1
  stage_t : 1..4;               -- c1 to c4 of the read path
  b_t : enum { NO_B, B_TAPPED, B_POOLED };
  records_t : 0..2;
  phase_t : enum { TAKING, ENDED, DROPPING };   -- W side of the block

  write_rec : record
    start : address_t;
    length : length_t;
    beats : length_t;                     -- W beats that the engine sends
    sent : beats_t;                       -- W beats on the pins
    taken : beats_t;                      -- W beats that the block took
    records : records_t;                  -- PROTOCOL records of the burst
    committed : beats_t;
    lines : beats_t;                      -- lines with an entry, one a cycle
    allocated : boolean;                  -- every line
    entry : array[span_t] of entry_t;
    b : b_t;
    before_b : array[read_t] of boolean;  -- reads tapped in or before the B's cycle
    data : array[beat_t] of bit_t;        -- kept for the legal values only
    strobe : array[beat_t] of boolean;
  end;

  -- A W beat in the tap register or the skid
  beat_rec : record
    valid : boolean;
    write : write_t;
    beat : beat_t;
    data : bit_t;
    strobe : boolean;
    short : boolean;                      -- wlast before beat len + 1
    issued : boolean;
  end;

  -- A write beat between its bank read and its commit
  flight_rec : record
    valid : boolean;
    slot : slot_t;
    row : bit_t;
  end;

  merge_rec : record
    valid : boolean;
    address : address_t;
    value : bit_t;
  end;

  read_rec : record
    start : address_t;
    length : length_t;
    sent : beats_t;                       -- R beats on the pins
    legal : array[beat_t] of array[bit_t] of boolean;
  end;

  -- An R beat in the check path, with the lookup taken in c3, the values
  -- that a memory could have returned, and those that the checking rules
  -- allow at some cycle between the pins and c4
  check_rec : record
    valid : boolean;
    read : read_t;
    beat : beat_t;
    hit : boolean;
    entry : entry_t;
    merged : boolean;
    allowed : boolean;
    seen : array[bit_t] of boolean;
    legal : array[bit_t] of boolean;
    may : array[bit_t] of boolean;
  end;

  entry_rec : record
    valid : boolean;
    line : line_t;
    closed : boolean;                     -- B applied
    responded : boolean;                  -- B on the pins
    before_b : array[read_t] of boolean;
    merged : array[half_t] of boolean;
  end;

  state_t : record
    writes : array[write_t] of write_rec;
    write_count : writes_t;
    tap : beat_rec;
    skid : array[slot_t] of beat_rec;
    skid_count : slots_t;
    flight : array[1..2] of flight_rec;   -- read last cycle, committing now
    merge : merge_rec;
    shadow : array[address_t] of bit_t;
    settled : array[address_t] of bit_t;  -- last write whose B was applied
    prior : array[entry_t] of array[half_t] of bit_t;
    strobe : array[entry_t] of array[half_t] of boolean;
    entries : array[entry_t] of entry_rec;
    reads : array[read_t] of read_rec;
    read_count : reads_t;
    check : array[stage_t] of check_rec;
    quiet : boolean;                      -- engine starts no AW or AR until drained
    bypassed : boolean;                   -- the last commit took the merge register
    w_index : beats_t;                    -- beats of the current burst taken
    w_phase : phase_t;
  end;

var
  s : state_t;

-- HELPERS
function line_of(a : address_t) : line_t;
begin
  return a / HALVES;
end;

function half_of(a : address_t) : half_t;
begin
  return a % HALVES;
end;

function burst_start(k : burst_t) : address_t;
begin
  if k <= ADDRESSES then
    return k - 1;
  else
    return k - ADDRESSES - 1;
  end;
end;

function burst_length(k : burst_t) : length_t;
begin
  if k <= ADDRESSES then
    return 1;
  else
    return 2;
  end;
end;

function first_line(var t : state_t; w : write_t) : line_t;
begin
  return line_of(t.writes[w].start);
end;

function line_span(var t : state_t; w : write_t) : span_t;
begin
  return line_of(t.writes[w].start + t.writes[w].length - 1) - line_of(t.writes[w].start);
end;

function beat_address(var t : state_t; b : beat_rec) : address_t;
begin
  return t.writes[b.write].start + b.beat;
end;

function beat_entry(var t : state_t; b : beat_rec) : entry_t;
begin
  return t.writes[b.write].entry[line_of(beat_address(t, b)) - first_line(t, b.write)];
end;

function read_address(var t : state_t; c : check_rec) : address_t;
begin
  return t.reads[c.read].start + c.beat;
end;

function read_covers_line(var t : state_t; r : read_t; l : line_t) : boolean;
begin
  return line_of(t.reads[r].start) <= l & l <= line_of(t.reads[r].start + t.reads[r].length - 1);
end;

function empty_beat() : beat_rec;
var b : beat_rec;
begin
  undefine b;
  b.valid := false;
  return b;
end;

function empty_flight() : flight_rec;
var f : flight_rec;
begin
  undefine f;
  f.valid := false;
  return f;
end;

function empty_check() : check_rec;
var c : check_rec;
begin
  undefine c;
  c.valid := false;
  return c;
end;

function empty_entry() : entry_rec;
var e : entry_rec;
begin
  undefine e;
  e.valid := false;
  return e;
end;

-- CHECKING RULES
-- Rules 1 to 3 applied to the registers between two cycles. W beats count
-- from the tap register on, and the prior is allowed for reads tapped no
-- later than the B.
function rules_accept(var t : state_t; r : read_t; a : address_t; v : bit_t) : boolean;
var b : beat_rec;
begin
  if t.shadow[a] = v then
    return true;
  end;
  for e : entry_t do
    if t.entries[e].valid then
      if t.entries[e].line = line_of(a) & t.entries[e].merged[half_of(a)] then
        if t.strobe[e][half_of(a)] & t.prior[e][half_of(a)] = v
           & (!t.entries[e].responded | t.entries[e].before_b[r]) then
          return true;
        end;
      end;
    end;
  end;
  for i : slot_t do
    if i < t.skid_count then
      b := t.skid[i];
      if beat_address(t, b) = a & b.strobe & b.data = v then
        return true;
      end;
    end;
  end;
  if t.tap.valid then
    if beat_address(t, t.tap) = a & t.tap.strobe & t.tap.data = v then
      return true;
    end;
  end;
  return false;
end;

procedure widen(var t : state_t; var c : check_rec);
begin
  for v : bit_t do
    if rules_accept(t, c.read, read_address(t, c), v) then
      c.may[v] := true;
    end;
  end;
end;

-- LEGAL VALUES
-- Writes to one address reach memory in W order, and a write is in memory
-- by its B. A read may return the last write whose B came before its AR, or
-- any later write whose beat came before its R beat.
function current_values(var t : state_t; a : address_t) : array[bit_t] of boolean;
var values : array[bit_t] of boolean;
    start : writes_t;
begin
  start := 0;
  for w : write_t do
    if w < t.write_count then
      if t.writes[w].b != NO_B & t.writes[w].start <= a
         & a < t.writes[w].start + t.writes[w].taken then
        if t.writes[w].strobe[a - t.writes[w].start] then
          start := w + 1;
        end;
      end;
    end;
  end;
  for v : bit_t do
    values[v] := false;
  end;
  if start = 0 then
    values[t.settled[a]] := true;
  else
    values[t.writes[start - 1].data[a - t.writes[start - 1].start]] := true;
  end;
  for w : write_t do
    if w >= start & w < t.write_count then
      if t.writes[w].start <= a & a < t.writes[w].start + t.writes[w].taken then
        if t.writes[w].strobe[a - t.writes[w].start] then
          values[t.writes[w].data[a - t.writes[w].start]] := true;
        end;
      end;
    end;
  end;
  return values;
end;

-- DATA NORMALIZATION
-- Only equality of data matters, so the bits of one address can all be
-- inverted together. Doing that wherever the shadow holds 1 keeps one
-- state of each such pair.
procedure invert_beat(var b : beat_rec; a : address_t);
begin
  if b.valid then
    if beat_address(s, b) = a & b.strobe then
      b.data := 1 - b.data;
    end;
  end;
end;

procedure swap(var pair : array[bit_t] of boolean);
var keep : boolean;
begin
  keep := pair[0];
  pair[0] := pair[1];
  pair[1] := keep;
end;

procedure invert(a : address_t);
var slot : slot_t;
begin
  s.shadow[a] := 1 - s.shadow[a];
  s.settled[a] := 1 - s.settled[a];
  for w : write_t do
    if w < s.write_count then
      if s.writes[w].start <= a & a < s.writes[w].start + s.writes[w].taken then
        if s.writes[w].strobe[a - s.writes[w].start] then
          s.writes[w].data[a - s.writes[w].start] := 1 - s.writes[w].data[a - s.writes[w].start];
        end;
      end;
    end;
  end;
  for r : read_t do
    if r < s.read_count then
      for b : beat_t do
        if b >= s.reads[r].sent & b < s.reads[r].length & s.reads[r].start + b = a then
          swap(s.reads[r].legal[b]);
        end;
      end;
    end;
  end;
  for e : entry_t do
    if s.entries[e].valid then
      if s.entries[e].line = line_of(a) & s.entries[e].merged[half_of(a)] then
        s.prior[e][half_of(a)] := 1 - s.prior[e][half_of(a)];
      end;
    end;
  end;
  invert_beat(s.tap, a);
  for i : slot_t do
    if i < s.skid_count then
      invert_beat(s.skid[i], a);
    end;
  end;
  for f : 1..2 do
    if s.flight[f].valid then
      slot := s.flight[f].slot;
      if beat_address(s, s.skid[slot]) = a then
        s.flight[f].row := 1 - s.flight[f].row;
      end;
    end;
  end;
  if s.merge.valid then
    if s.merge.address = a then
      s.merge.value := 1 - s.merge.value;
    end;
  end;
  for k : stage_t do
    if s.check[k].valid then
      if read_address(s, s.check[k]) = a then
        swap(s.check[k].legal);
        swap(s.check[k].may);
        if k = 4 then
          swap(s.check[k].seen);
        end;
      end;
    end;
  end;
end;

procedure normalize();
begin
  for a : address_t do
    if s.shadow[a] = 1 then
      invert(a);
    end;
  end;
end;

-- TABLE
procedure free_if_done(var t : state_t; e : entry_t);
begin
  if t.entries[e].valid & t.entries[e].closed then
    if !exists r : read_t do t.entries[e].before_b[r] end then
      t.entries[e] := empty_entry();
      undefine t.prior[e];
      undefine t.strobe[e];
    end;
  end;
end;

procedure mark_response(var t : state_t; w : write_t);
var e : entry_t;
begin
  for k : span_t do
    if k < t.writes[w].lines then
      e := t.writes[w].entry[k];
      t.entries[e].responded := true;
      for r : read_t do
        t.entries[e].before_b[r] := t.writes[w].before_b[r]
                                  & read_covers_line(t, r, t.entries[e].line);
      end;
    end;
  end;
end;

-- The next line of the write waits while its address has an entry or no
-- entry is free
function can_allocate(var t : state_t; w : write_t) : boolean;
begin
  if SECOND_WRITE_WAITS then
    for e : entry_t do
      if t.entries[e].valid & t.entries[e].line = first_line(t, w) + t.writes[w].lines then
        return false;
      end;
    end;
  end;
  return exists e : entry_t do !t.entries[e].valid end;
end;

procedure allocate(var t : state_t; w : write_t);
var e : entry_t;
    k : span_t;
    found : boolean;
begin
  k := t.writes[w].lines;
  found := false;
  for f : entry_t do
    if !found & !t.entries[f].valid then
      e := f;
      found := true;
    end;
  end;
  t.entries[e].valid := true;
  t.entries[e].line := first_line(t, w) + k;
  t.entries[e].closed := false;
  t.entries[e].responded := false;
  for r : read_t do
    t.entries[e].before_b[r] := false;
  end;
  for h : half_t do
    t.entries[e].merged[h] := false;
  end;
  t.writes[w].entry[k] := e;
  t.writes[w].lines := k + 1;
  t.writes[w].allocated := k = line_span(t, w);
  if t.writes[w].b != NO_B then
    mark_response(t, w);
  end;
end;

-- Closes the entries of the oldest write and drops its record
procedure apply_b(var t : state_t);
var e : entry_t;
begin
  assert t.writes[0].allocated "B applied before every line of its AW has an entry";
  for b : beat_t do
    if b < t.writes[0].taken then
      if t.writes[0].strobe[b] then
        t.settled[t.writes[0].start + b] := t.writes[0].data[b];
      end;
    end;
  end;
  for k : span_t do
    if k <= line_span(t, 0) then
      e := t.writes[0].entry[k];
      t.entries[e].closed := true;
      free_if_done(t, e);
    end;
  end;
  for w : write_t do
    if w + 1 < t.write_count then
      t.writes[w] := t.writes[w + 1];
    end;
  end;
  undefine t.writes[t.write_count - 1];
  t.write_count := t.write_count - 1;
  if t.tap.valid then
    t.tap.write := t.tap.write - 1;
  end;
  for i : slot_t do
    if i < t.skid_count then
      t.skid[i].write := t.skid[i].write - 1;
    end;
  end;
end;

procedure end_read(var t : state_t; r : read_t);
begin
  for e : entry_t do
    if t.entries[e].valid then
      for i : read_t do
        if i >= r & i + 1 < t.read_count then
          t.entries[e].before_b[i] := t.entries[e].before_b[i + 1];
        end;
      end;
      t.entries[e].before_b[t.read_count - 1] := false;
      free_if_done(t, e);
    end;
  end;
  for w : write_t do
    if w < t.write_count then
      for i : read_t do
        if i >= r & i + 1 < t.read_count then
          t.writes[w].before_b[i] := t.writes[w].before_b[i + 1];
        end;
      end;
      t.writes[w].before_b[t.read_count - 1] := false;
    end;
  end;
  for i : read_t do
    if i >= r & i + 1 < t.read_count then
      t.reads[i] := t.reads[i + 1];
    end;
  end;
  undefine t.reads[t.read_count - 1];
  t.read_count := t.read_count - 1;
  for k : stage_t do
    if t.check[k].valid then
      if t.check[k].read > r then
        t.check[k].read := t.check[k].read - 1;
      end;
    end;
  end;
end;

function beats_accounted(w : write_t) : boolean;
var count : 0..2 * SKID_DEPTH + 1;
begin
  count := s.writes[w].committed;
  if s.tap.valid then
    if s.tap.write = w then
      count := count + 1;
    end;
  end;
  for i : slot_t do
    if i < s.skid_count then
      if s.skid[i].write = w then
        count := count + 1;
      end;
    end;
  end;
  return count = s.writes[w].taken;
end;

-- ENGINE AND CONTROLLER
function w_pending(var t : state_t) : boolean;
begin
  return exists w : write_t do w < t.write_count & t.writes[w].sent < t.writes[w].beats end;
end;

function b_ready(var t : state_t) : boolean;
begin
  return exists w : write_t do
    w < t.write_count & t.writes[w].b = NO_B & t.writes[w].sent = t.writes[w].beats
    & !exists v : write_t do v < w & t.writes[v].b = NO_B end
  end;
end;

function r_pending(var t : state_t) : boolean;
begin
  return exists r : read_t do r < t.read_count & t.reads[r].sent < t.reads[r].length end;
end;

-- START
startstate "idle"
begin
  undefine s;
  undefine s.writes;
  s.write_count := 0;
  s.tap := empty_beat();
  for i : slot_t do
    s.skid[i] := empty_beat();
  end;
  s.skid_count := 0;
  for f : 1..2 do
    s.flight[f] := empty_flight();
  end;
  undefine s.merge;
  s.merge.valid := false;
  for a : address_t do
    s.shadow[a] := 0;
    s.settled[a] := 0;
  end;
  for e : entry_t do
    s.entries[e] := empty_entry();
  end;
  undefine s.reads;
  s.read_count := 0;
  for k : stage_t do
    s.check[k] := empty_check();
  end;
  s.quiet := false;
  s.bypassed := false;
  s.w_index := 0;
  s.w_phase := TAKING;
end;

-- CLOCK
-- One rule firing is one core clock cycle. The rule's parameters are what
-- the engine and controller put on the pins in that cycle: a W beat, an R
-- beat, and at most one of AW, AR and B.
function event_legal(k : event_t) : boolean;
begin
  if k = 0 then
    return true;
  elsif k <= BURSTS then
    return !s.quiet & s.write_count < MAX_WRITES & burst_length(k) <= MAX_WRITE_LENGTH;
  elsif k <= 2 * BURSTS then
    return !s.quiet & s.read_count < MAX_READS & SECOND_WRITE_WAITS
         & burst_length(k - BURSTS) <= MAX_READ_LENGTH;
  elsif k = 2 * BURSTS + 1 then
    return b_ready(s);
  else
    return BAD_BURSTS & !s.quiet & s.write_count < MAX_WRITES
         & burst_length(k - 2 * BURSTS - 1) <= MAX_WRITE_LENGTH;
  end;
end;

function event_aw(k : event_t) : boolean;
begin
  return (k != 0 & k <= BURSTS) | k > 2 * BURSTS + 1;
end;

ruleset event : event_t; wbeat : wbeat_t; rvalid : boolean do
  rule "cycle"
    event_legal(event)
    & (wbeat = 0 | w_pending(s) | event_aw(event))
    & (!rvalid | r_pending(s))
  ==>
  var n : state_t;
      aw : burst_t;
      ar : burst_t;
      bvalid : boolean;
      c : check_rec;
      a : address_t;
      h : half_t;
      e : entry_t;
      w : write_t;
      r : read_t;
      checked : boolean;
      checked_bank : half_t;
      read_done : boolean;
      done_read : read_t;
      committed : boolean;
      displaced : boolean;
      input : bit_t;
      value : bit_t;
      found : boolean;
      slot : slot_t;
      accept : boolean;
      pushed : slots_t;
      bad : boolean;
      last : boolean;
      final : boolean;
      over : boolean;
  begin
    n := s;
    aw := 0;
    ar := 0;
    bvalid := false;
    bad := false;
    if event > 2 * BURSTS + 1 then
      aw := event - 2 * BURSTS - 1;
      bad := true;
    elsif event = 2 * BURSTS + 1 then
      bvalid := true;
    elsif event > BURSTS then
      ar := event - BURSTS;
    else
      aw := event;
    end;

    -- CHECK READ, C4
    -- Bank, prior store and strobe store are read now. The beat passes a
    -- value seen in the skid at c3, the bank row, or the prior where the
    -- entry was hit and its half has merged. An entry freed since c3 gives
    -- no prior, so its flags must clear when it is freed.
    checked := false;
    read_done := false;
    n.check[4] := empty_check();
    if s.check[4].valid then
      c := s.check[4];
      widen(s, c);
      a := read_address(s, c);
      h := half_of(a);
      checked := true;
      checked_bank := h;
      if c.hit then
        if !s.entries[c.entry].valid then
          c.hit := false;
        elsif !MERGED_FLAG_AT_LOOKUP then
          c.merged := s.entries[c.entry].merged[h];
        end;
      end;
      for v : bit_t do
        accept := s.shadow[a] = v | c.seen[v];
        if c.hit & c.merged & c.allowed then
          if s.strobe[c.entry][h] & s.prior[c.entry][h] = v then
            accept := true;
          end;
        end;
        if c.legal[v] then
          assert accept "false fail";
        end;
        if accept then
          assert c.may[v] "check passes a value that the rules reject";
        end;
      end;
      if c.beat + 1 = s.reads[c.read].length then
        read_done := true;
        done_read := c.read;
      end;
    end;

    -- COMMIT
    -- A check read of the same bank or prior store displaces the commit,
    -- which is then replayed from the skid with every younger beat.
    committed := false;
    displaced := false;
    n.bypassed := false;
    n.merge.valid := false;
    undefine n.merge.address;
    undefine n.merge.value;
    if s.flight[2].valid then
      slot := s.flight[2].slot;
      assert slot = 0 & s.skid[0].issued "commit out of W order";
      a := beat_address(s, s.skid[0]);
      h := half_of(a);
      if checked & checked_bank = h then
        displaced := true;
      else
        if s.merge.valid & s.merge.address = a then
          assert !SECOND_WRITE_WAITS "one-cycle bypass reached";
          input := s.merge.value;
          n.bypassed := true;
        else
          input := s.flight[2].row;
        end;
        assert input = s.shadow[a] "merge lost or doubled";
        if s.skid[0].strobe then
          value := s.skid[0].data;
        else
          value := input;
        end;
        e := beat_entry(s, s.skid[0]);
        assert s.entries[e].valid & s.entries[e].line = line_of(a) & !s.entries[e].merged[h]
          "commit into an entry that is not the beat's";
        n.shadow[a] := value;
        n.prior[e][h] := input;
        n.strobe[e][h] := s.skid[0].strobe;
        n.entries[e].merged[h] := true;
        w := s.skid[0].write;
        n.writes[w].committed := n.writes[w].committed + 1;
        n.merge.valid := true;
        n.merge.address := a;
        n.merge.value := value;
        committed := true;
      end;
    end;

    -- BANK READ AND ISSUE
    -- A write beat reads its bank unless the check reads it in this cycle
    -- or a commit writes it back.
    n.flight[1] := empty_flight();
    n.flight[2] := empty_flight();
    if displaced then
      for i : slot_t do
        if i < s.skid_count then
          n.skid[i].issued := false;
        end;
      end;
    else
      n.flight[2] := s.flight[1];
      found := false;
      for i : slot_t do
        if !found & i < s.skid_count then
          if !s.skid[i].issued then
            found := true;
            slot := i;
          end;
        end;
      end;
      -- A beat issues once its own line has an entry. The last beat of a
      -- short burst waits for every line of its AW, so that its B closes
      -- them all.
      if found then
        w := s.skid[slot].write;
        if line_of(beat_address(s, s.skid[slot])) - first_line(s, w) < s.writes[w].lines
           & (s.writes[w].allocated | !s.skid[slot].short | !SHORT_LAST_WAITS) then
          a := beat_address(s, s.skid[slot]);
          h := half_of(a);
          if !(checked & checked_bank = h)
             & !(s.flight[2].valid & half_of(beat_address(s, s.skid[0])) = h) then
            n.flight[1].valid := true;
            n.flight[1].slot := slot;
            n.flight[1].row := s.shadow[a];
            n.skid[slot].issued := true;
          end;
        end;
      end;
    end;

    -- CHECK READ, C1 TO C3
    -- The line lookup and the W skid compare happen in c3.
    if s.check[3].valid then
      c := s.check[3];
      widen(s, c);
      a := read_address(s, c);
      h := half_of(a);
      c.hit := false;
      for f : entry_t do
        if s.entries[f].valid then
          if s.entries[f].line = line_of(a) then
            c.hit := true;
            c.entry := f;
            c.merged := s.entries[f].merged[h];
            c.allowed := !s.entries[f].closed | s.entries[f].before_b[c.read];
          end;
        end;
      end;
      if !c.hit | !MERGED_FLAG_AT_LOOKUP then
        undefine c.merged;
      end;
      if !c.hit then
        undefine c.entry;
        undefine c.allowed;
      end;
      for v : bit_t do
        c.seen[v] := false;
      end;
      for i : slot_t do
        if i < s.skid_count then
          if beat_address(s, s.skid[i]) = a & s.skid[i].strobe then
            c.seen[s.skid[i].data] := true;
          end;
        end;
      end;
      n.check[4] := c;
    end;
    for k : 1..2 do
      c := s.check[k];
      if c.valid then
        widen(s, c);
      end;
      n.check[k + 1] := c;
    end;

    -- R PINS
    n.check[1] := empty_check();
    if rvalid then
      r := 0;
      while s.reads[r].sent = s.reads[r].length do
        r := r + 1;
      end;
      c := empty_check();
      c.valid := true;
      c.read := r;
      c.beat := s.reads[r].sent;
      c.legal := s.reads[r].legal[c.beat];
      for v : bit_t do
        c.may[v] := false;
      end;
      widen(s, c);
      n.check[1] := c;
      undefine n.reads[r].legal[c.beat];
      n.reads[r].sent := s.reads[r].sent + 1;
    end;

    -- W SKID
    pushed := s.skid_count;
    if s.tap.valid then
      n.skid[pushed] := s.tap;
      n.skid[pushed].issued := false;
      pushed := pushed + 1;
    end;
    n.skid_count := pushed;

    -- AW PINS
    if aw != 0 then
      w := s.write_count;
      undefine n.writes[w];
      n.writes[w].start := burst_start(aw);
      n.writes[w].length := burst_length(aw);
      if bad then
        n.writes[w].beats := 3 - burst_length(aw);
      else
        n.writes[w].beats := burst_length(aw);
      end;
      n.writes[w].sent := 0;
      n.writes[w].taken := 0;
      n.writes[w].records := 0;
      n.writes[w].committed := 0;
      n.writes[w].lines := 0;
      n.writes[w].allocated := false;
      n.writes[w].b := NO_B;
      for i : read_t do
        n.writes[w].before_b[i] := false;
      end;
      n.write_count := w + 1;
    end;

    -- AR PINS
    -- Taken before the W pins, so that a beat in the AR's own cycle counts
    -- as legal data for the new read.
    if ar != 0 then
      r := s.read_count;
      n.reads[r].start := burst_start(ar);
      n.reads[r].length := burst_length(ar);
      n.reads[r].sent := 0;
      for b : beat_t do
        if b < n.reads[r].length then
          n.reads[r].legal[b] := current_values(s, n.reads[r].start + b);
        end;
      end;
      n.read_count := r + 1;
    end;

    -- W PINS
    -- The W side sees only wlast and its own count. Beat len + 1 ends the
    -- burst, later beats are dropped before the skid, and one record is given
    -- at the first of them or at a wlast that comes early.
    n.tap := empty_beat();
    over := true;
    if wbeat != 0 then
      w := 0;
      while n.writes[w].sent = n.writes[w].beats do
        w := w + 1;
      end;
      n.writes[w].sent := n.writes[w].sent + 1;
      last := n.writes[w].sent = n.writes[w].beats;
      over := s.w_phase != TAKING;
      final := !over & s.w_index + 1 = n.writes[w].length;
      if s.w_phase = ENDED | (last & !over & !final) then
        n.writes[w].records := n.writes[w].records + 1;
      end;
      if last then
        n.w_index := 0;
        n.w_phase := TAKING;
      elsif over then
        n.w_phase := DROPPING;
      elsif final then
        n.w_phase := ENDED;
      else
        n.w_index := s.w_index + 1;
      end;
    end;
    if !over then
      n.tap.valid := true;
      n.tap.write := w;
      n.tap.beat := n.writes[w].taken;
      n.tap.strobe := wbeat != 1;
      if wbeat = 3 then
        n.tap.data := 1;
      else
        n.tap.data := 0;
      end;
      n.tap.short := last & !final;
      n.tap.issued := false;
      n.writes[w].data[n.tap.beat] := n.tap.data;
      n.writes[w].strobe[n.tap.beat] := n.tap.strobe;
      n.writes[w].taken := n.writes[w].taken + 1;

      -- R beats still to come may carry it
      if n.tap.strobe then
        a := n.writes[w].start + n.tap.beat;
        for i : read_t do
          if i < n.read_count then
            for b : beat_t do
              if b >= n.reads[i].sent & b < n.reads[i].length & n.reads[i].start + b = a then
                n.reads[i].legal[b][n.tap.data] := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- B PINS AND POOL
    -- A B is pooled one cycle after its tap and applied once every beat of
    -- its burst has committed. An AR in the B's own cycle counts as before it.
    if bvalid then
      w := 0;
      while s.writes[w].b != NO_B do
        w := w + 1;
      end;
      n.writes[w].b := B_TAPPED;
      for i : read_t do
        n.writes[w].before_b[i] := false;
        if i < n.read_count then
          for k : span_t do
            if k <= line_span(n, w) then
              if read_covers_line(n, i, first_line(n, w) + k) then
                n.writes[w].before_b[i] := true;
              end;
            end;
          end;
        end;
      end;
      if s.writes[w].allocated then
        mark_response(n, w);
      end;
    end;
    for v : write_t do
      if v < s.write_count then
        if s.writes[v].b = B_TAPPED then
          n.writes[v].b := B_POOLED;
        end;
      end;
    end;

    -- ALLOCATION
    found := false;
    for v : write_t do
      if !found & v < s.write_count then
        if !s.writes[v].allocated then
          found := true;
          if can_allocate(s, v) then
            allocate(n, v);
          end;
        end;
      end;
    end;

    -- B APPLY AND RECORD UPDATES
    if s.write_count > 0 then
      if s.writes[0].b = B_POOLED & s.writes[0].committed = s.writes[0].taken then
        apply_b(n);
      end;
    end;
    if read_done then
      end_read(n, done_read);
    end;
    if committed then
      for i : slot_t do
        if i + 1 < n.skid_count then
          n.skid[i] := n.skid[i + 1];
        end;
      end;
      n.skid[n.skid_count - 1] := empty_beat();
      n.skid_count := n.skid_count - 1;
      for f : 1..2 do
        if n.flight[f].valid then
          n.flight[f].slot := n.flight[f].slot - 1;
        end;
      end;
    end;

    s := n;
    normalize();
  end;
end;

-- Once the engine stops starting AWs and ARs, everything in flight must
-- finish. A state from which nothing can move is then reported as a deadlock.
rule "engine goes quiet"
  !s.quiet & (s.write_count > 0 | s.read_count > 0)
==>
begin
  s.quiet := true;
end;

rule "engine resumes"
  s.quiet & s.write_count = 0 & s.read_count = 0
==>
begin
  s.quiet := false;
end;

-- OWNERSHIP
invariant "one entry per line"
  SECOND_WRITE_WAITS ->
  forall e : entry_t do forall f : entry_t do
    (e != f & s.entries[e].valid & s.entries[f].valid) -> s.entries[e].line != s.entries[f].line
  end end;

invariant "closed entry is held"
  forall e : entry_t do
    (s.entries[e].valid & s.entries[e].closed) -> exists r : read_t do s.entries[e].before_b[r] end
  end;

-- DATA
invariant "shadow holds the last write"
  forall a : address_t do
    (!exists w : write_t do
       w < s.write_count & s.writes[w].start <= a & a < s.writes[w].start + s.writes[w].length
     end) -> s.shadow[a] = s.settled[a]
  end;

-- ORDER
invariant "beats in flight are the oldest in the skid"
  (s.flight[2].valid -> (s.flight[2].slot = 0 & s.skid[0].issued))
  & (s.flight[1].valid -> (s.flight[1].slot = (s.flight[2].valid ? 1 : 0)
                           & s.skid[s.flight[1].slot].issued))
  & forall i : slot_t do
      (i < s.skid_count & s.skid[i].issued) ->
        ((s.flight[2].valid & s.flight[2].slot = i) | (s.flight[1].valid & s.flight[1].slot = i))
    end;

invariant "every beat on the pins is waiting or committed once"
  forall w : write_t do
    w < s.write_count -> beats_accounted(w)
  end;

-- W BURST LENGTH
invariant "burst takes its first len + 1 beats"
  forall w : write_t do
    w < s.write_count ->
      s.writes[w].taken = (s.writes[w].sent < s.writes[w].length ? s.writes[w].sent : s.writes[w].length)
  end;

invariant "one record for each bad burst"
  forall w : write_t do
    w < s.write_count ->
      (s.writes[w].records <= 1
       & (s.writes[w].beats = s.writes[w].length -> s.writes[w].records = 0)
       & (s.writes[w].sent = s.writes[w].beats & s.writes[w].beats != s.writes[w].length
          -> s.writes[w].records = 1))
  end;

-- REACHED
-- Covers of reads and waiting writes hold trivially where reads are off.
cover "check read displaces a commit"
  !SECOND_WRITE_WAITS
  | (s.check[4].valid & s.flight[2].valid
     & half_of(read_address(s, s.check[4])) = half_of(beat_address(s, s.skid[0])));

cover "lookup in the cycle of a commit to its address"
  !SECOND_WRITE_WAITS
  | (s.check[3].valid & s.flight[2].valid
     & read_address(s, s.check[3]) = beat_address(s, s.skid[0]));

cover "prior read at c4"
  !SECOND_WRITE_WAITS
  | (s.check[4].valid & s.check[4].hit
     & s.entries[s.check[4].entry].valid
     & s.entries[s.check[4].entry].merged[half_of(read_address(s, s.check[4]))]);

cover "B pooled before its beat commits"
  exists w : write_t do
    w < s.write_count & s.writes[w].b = B_POOLED & s.writes[w].committed < s.writes[w].taken
  end;

cover "second write waits for its line"
  !SECOND_WRITE_WAITS
  | exists w : write_t do
    w < s.write_count & !s.writes[w].allocated
    & exists e : entry_t do s.entries[e].valid & s.entries[e].line = first_line(s, w) end
  end;

cover "one-cycle bypass taken"
  SECOND_WRITE_WAITS | s.bypassed;

cover "long burst drops a beat"
  !BAD_BURSTS | s.w_phase = ENDED;

cover "short burst waits for its second line"
  !BAD_BURSTS
  | exists i : slot_t do
      i < s.skid_count & s.skid[i].short & !s.writes[s.skid[i].write].allocated
    end;
