class rsb_controller;
  rsb_random rng;

  typedef struct {
    bit [35:0] addr;
    bit [255:0] data;
    bit [31:0] strb;
    int w_cycle;
    int due;
    int unsigned serial;
  } pending_t;

  typedef struct {
    bit valid;
    bit [3:0] id;
    bit [255:0] data;
    bit [1:0] resp;
    bit last;
    bit [31:0] bad;                  // lanes that differ from the memory
    rsb_burst burst;
  } r_beat_t;

  typedef struct {
    bit [3:0] id;
    bit [1:0] resp;
  } b_extra_t;

  bit [255:0] memory[bit [30:0]];
  pending_t pending[$];
  rsb_burst b_wait[16][$];
  rsb_burst r_wait[16][$];
  rsb_burst r_active;
  b_extra_t spurious_b[$];
  b_extra_t spurious_r[$];

  // POLICY
  bit interleave = 0;                // R beats of different IDs may interleave
  int r_gap_percent = 0;
  int w_stall_percent = 0;
  int b_deadline = 0;                // nonzero: B within this many cycles of its AW

  int reads_open = 0;
  int writes_open = 0;
  int w_beats = 0;

  function new(rsb_random generator);
    rng = generator;
    r_active = null;
  endfunction

  // MEMORY
  static function bit [255:0] initial_beat(bit [30:0] index);
    bit [63:0] mix;
    bit [255:0] value;
    mix = {33'd0, index} * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
    for (int word = 0; word < 4; word++) begin
      mix ^= mix >> 29;
      mix *= 64'hBF58_476D_1CE4_E5B9;
      mix ^= mix >> 32;
      value[word*64 +: 64] = mix;
      mix += 64'h9E37_79B9_7F4A_7C15;
    end
    return rsb_random::clean(value);
  endfunction

  function bit [255:0] peek(bit [35:0] addr);
    bit [30:0] index;
    index = addr[35:5];
    if (!memory.exists(index))
      memory[index] = initial_beat(index);
    return memory[index];
  endfunction

  function void poke(bit [35:0] addr, bit [255:0] data, bit [31:0] strb);
    bit [255:0] value;
    value = peek(addr);
    for (int lane = 0; lane < 32; lane++)
      if (strb[lane])
        value[lane*8 +: 8] = data[lane*8 +: 8];
    memory[addr[35:5]] = value;
  endfunction

  function void apply_head();
    poke(pending[0].addr, pending[0].data, pending[0].strb);
    void'(pending.pop_front());
  endfunction

  // Writes reach memory in W order, each at some cycle between its W beat and its B
  function void begin_cycle(int cyc);
    while (pending.size() > 0 && pending[0].due < cyc)
      apply_head();
    for (int id = 0; id < 16; id++)
      foreach (r_wait[id][index])
        if (r_wait[id][index].fetch_delay >= 0 && !r_wait[id][index].fetched_all &&
            cyc >= r_wait[id][index].issue_cycle + 1 + r_wait[id][index].fetch_delay)
          fetch(r_wait[id][index]);
  endfunction

  function void order_behind_writes(rsb_burst burst);
    while (pending.size() > 0 && pending[0].w_cycle < burst.issue_cycle)
      apply_head();
  endfunction

  function void fetch(rsb_burst burst);
    if (burst.ordered)
      order_behind_writes(burst);
    burst.fetched.delete();
    for (int index = 0; index < burst.beats(); index++)
      burst.fetched.push_back(peek(burst.beat_addr(index)));
    burst.fetched_all = 1;
  endfunction

  // ACCEPTED TRANSFERS
  function void accept_aw(rsb_burst burst, int cyc);
    burst.complete();
    b_wait[burst.id].push_back(burst);
    writes_open++;
  endfunction

  // Beats past the AW's length never reach memory, and those that a short
  // burst lacks leave the old bytes
  function void accept_w(rsb_burst burst, int index, int cyc);
    pending_t entry;
    int due;
    entry.addr = burst.beat_addr(index);
    entry.data = burst.wdata[index];
    entry.strb = burst.wstrb[index];
    entry.w_cycle = cyc;
    entry.due = cyc + burst.effect_delay;
    entry.serial = burst.serial;
    if (index < burst.beats())
      pending.push_back(entry);
    w_beats++;
    if (index == burst.w_beats() - 1) begin
      burst.last_cycle = cyc;
      due = cyc + (burst.b_delay < 1 ? 1 : burst.b_delay);
      if (b_deadline > 0 && due > burst.issue_cycle + b_deadline)
        due = burst.issue_cycle + b_deadline;
      if (due < cyc + 1)
        due = cyc + 1;
      burst.b_due = due;
    end
  endfunction

  function void accept_ar(rsb_burst burst, int cyc);
    burst.complete();
    burst.fetched_all = 0;
    r_wait[burst.id].push_back(burst);
    reads_open++;
  endfunction

  // B CHANNEL
  // Under a deadline the B of the oldest AW goes first among those due, so
  // that a B that is due early never pushes another past its deadline.
  function int b_rank(rsb_burst burst);
    return b_deadline > 0 ? burst.issue_cycle : burst.b_due;
  endfunction

  function rsb_burst pick_b(int cyc);
    rsb_burst chosen;
    int last;
    chosen = null;
    for (int id = 0; id < 16; id++)
      if (b_wait[id].size() > 0 && b_wait[id][0].b_due >= 0 && b_wait[id][0].b_due <= cyc)
        if (chosen == null || b_rank(b_wait[id][0]) < b_rank(chosen))
          chosen = b_wait[id][0];
    if (chosen == null)
      return null;
    last = -1;
    foreach (pending[index])
      if (pending[index].serial == chosen.serial)
        last = index;
    for (int index = 0; index <= last; index++)
      apply_head();
    void'(b_wait[chosen.id].pop_front());
    chosen.b_cycle = cyc;
    chosen.done = 1;
    writes_open--;
    return chosen;
  endfunction

  // R CHANNEL
  function bit head_ready(rsb_burst burst, int cyc);
    if (cyc < burst.issue_cycle + (burst.r_delay < 2 ? 2 : burst.r_delay))
      return 0;
    return burst.fetch_delay < 0 || burst.fetched_all;
  endfunction

  function bit r_busy();
    return r_active != null && r_active.beats_done > 0 && !r_active.done;
  endfunction

  function bit r_ready(int cyc);
    if (spurious_r.size() > 0)
      return 1;
    if (r_busy())
      return 1;
    for (int id = 0; id < 16; id++)
      if (r_wait[id].size() > 0 && head_ready(r_wait[id][0], cyc))
        return 1;
    return 0;
  endfunction

  function rsb_burst choose_r(int cyc, bit may_idle);
    rsb_burst ready[$];
    if (r_busy() && (r_active.gapless || !interleave))
      return (r_active.gapless || !may_idle || !rng.chance(r_gap_percent)) ? r_active : null;
    if (may_idle && rng.chance(r_gap_percent))
      return null;
    for (int id = 0; id < 16; id++)
      if (r_wait[id].size() > 0 && head_ready(r_wait[id][0], cyc))
        ready.push_back(r_wait[id][0]);
    if (ready.size() == 0)
      return null;
    if (r_busy() && !rng.chance(50))
      return r_active;
    return ready[rng.below(ready.size())];
  endfunction

  function r_beat_t send_r(int cyc, bit may_idle);
    r_beat_t beat;
    rsb_burst burst;
    bit [255:0] truth;
    int index;
    beat.valid = 0;
    beat.bad = 0;
    beat.burst = null;
    if (spurious_r.size() > 0 && !(r_busy() && r_active.gapless)) begin
      beat.valid = 1;
      beat.id = spurious_r[0].id;
      beat.resp = spurious_r[0].resp;
      beat.last = 1;
      beat.data = rng.beat();
      void'(spurious_r.pop_front());
      return beat;
    end
    burst = choose_r(cyc, may_idle);
    if (burst == null)
      return beat;
    index = burst.beats_done;
    if (burst.fetch_delay >= 0)
      truth = burst.fetched[index];
    else begin
      if (burst.ordered)
        order_behind_writes(burst);
      truth = peek(burst.beat_addr(index));
    end
    beat.data = truth;
    if (burst.has_override[index])
      beat.data = burst.override[index];
    for (int lane = 0; lane < 32; lane++)
      if (burst.inject[index][lane])
        beat.data[lane*8 +: 8] = rsb_random::reserved(int'(rng.below(4)));
    for (int lane = 0; lane < 32; lane++)
      beat.bad[lane] = beat.data[lane*8 +: 8] != truth[lane*8 +: 8];
    if (burst.has_expect[index])
      beat.bad = burst.expect_bad[index] | burst.inject[index];
    beat.valid = 1;
    beat.id = burst.id;
    beat.resp = burst.rresp[index];
    beat.last = index == burst.beats() - 1;
    beat.burst = burst;
    burst.beats_done++;
    r_active = burst;
    if (beat.last) begin
      void'(r_wait[burst.id].pop_front());
      burst.last_cycle = cyc;
      burst.done = 1;
      reads_open--;
      r_active = null;
    end
    return beat;
  endfunction

  function bit idle();
    return reads_open == 0 && writes_open == 0 && spurious_b.size() == 0 && spurious_r.size() == 0;
  endfunction
endclass
