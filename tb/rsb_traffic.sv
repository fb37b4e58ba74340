class rsb_traffic;
  rsb_random rng;
  rsb_engine engine;
  rsb_controller ctrl;

  bit enabled = 0;
  bit [35:0] window_base = '0;

  // PROFILE
  int first_line = 0;                // region of the window, in 64-byte lines
  int line_count = 1024;
  int write_first_line = 0;          // writes only, where write_line_count is nonzero
  int write_line_count = 0;
  int outside_percent = 0;
  int start_align = 64;              // bytes, for whole-line bursts
  int read_percent = 50;
  bit whole_lines = 1;
  int min_beats = 2;
  int max_beats = 16;
  int wrap_percent = 0;
  int long_read_percent = 0;
  int full_strobe_percent = 100;
  int ids = 16;
  int b_delay_min = 2;
  int b_delay_max = 20;
  int r_delay_min = 4;
  int r_delay_max = 40;
  int effect_max = 4;
  int early_fetch_percent = 0;
  int gapless_percent = 0;
  int ordered_percent = 0;
  int inject_percent = 0;            // per R beat
  int read_error_percent = 0;        // per R beat
  int write_error_percent = 0;       // per write burst
  int w_lag_max = 1;
  int writes_queued = 2;
  int reads_queued = 2;
  int reads_target = 16;             // reads issued and not yet finished
  bit keep_conditions = 0;           // the throughput conditions of the interface
  int b_limit = 0;                   // cycles from AW to B under those conditions
  int slow_first = -1;               // lines read slowly and never written
  int slow_count = 0;
  int slow_delay = 300;

  // LINE STATE
  int line_writes[int];
  int line_reads[int];
  int line_closed[int];
  rsb_burst live[$];
  rsb_burst slow;
  int made_reads = 0;
  int made_writes = 0;
  int condition_misses = 0;
  int late_b = 0;
  int worst_b = 0;

  function new(rsb_random generator, rsb_engine engine_model, rsb_controller controller);
    rng = generator;
    engine = engine_model;
    ctrl = controller;
    slow = null;
  endfunction

  function int line_of(bit [35:0] addr);
    return int'(addr[15:6]) + (addr[35:16] == window_base[35:16] ? 0 : 100000);
  endfunction

  function bit lines_free(rsb_burst burst, int cyc);
    int line;
    for (int index = 0; index < burst.beats(); index++) begin
      line = line_of(burst.beat_addr(index));
      if (line_writes.exists(line) && line_writes[line] > 0)
        return 0;
      if (burst.write) begin
        if (line_reads.exists(line) && line_reads[line] > 0)
          return 0;
        if (line_closed.exists(line) && cyc - line_closed[line] < 64)
          return 0;
        if (slow_count > 0 && line >= slow_first && line < slow_first + slow_count)
          return 0;
      end
    end
    return 1;
  endfunction

  function void count_lines(rsb_burst burst, int step, int cyc);
    int line;
    int seen[int];
    for (int index = 0; index < burst.beats(); index++) begin
      line = line_of(burst.beat_addr(index));
      if (seen.exists(line))
        continue;
      seen[line] = 1;
      if (burst.write) begin
        if (!line_writes.exists(line))
          line_writes[line] = 0;
        line_writes[line] += step;
        if (step < 0)
          line_closed[line] = cyc;
      end else begin
        if (!line_reads.exists(line))
          line_reads[line] = 0;
        line_reads[line] += step;
      end
    end
  endfunction

  function bit [35:0] place(bit is_write, int beats, bit wrap, bit long_read);
    bit [35:0] base;
    bit [35:0] addr;
    int line;
    int span_bytes;
    base = rng.chance(outside_percent) ? window_base ^ 36'h0_0001_0000 : window_base;
    if (is_write && write_line_count > 0)
      line = write_first_line + int'(rng.below(write_line_count));
    else
      line = first_line + int'(rng.below(line_count));
    addr = base + 36'(line) * 36'd64;
    if (whole_lines && start_align > 64)
      addr = addr & ~36'(start_align - 1);
    if (!whole_lines && !long_read)
      addr += 36'(rng.below(2)) * 36'd32;
    span_bytes = beats * 32;
    if (wrap)
      addr = (addr & ~36'(span_bytes - 1)) + 36'(rng.below(beats)) * 36'd32;
    else if (addr[11:0] + 36'(span_bytes) > 36'h1000)
      addr = {addr[35:12], 12'd0} + 36'h1000 - 36'(span_bytes);
    return addr;
  endfunction

  function rsb_burst make(bit is_write, int cyc);
    rsb_burst burst;
    int beats;
    bit wrap;
    bit long_read;
    for (int attempt = 0; attempt < 8; attempt++) begin
      wrap = rng.chance(wrap_percent);
      long_read = !is_write && !wrap && rng.chance(long_read_percent);
      if (wrap)
        beats = 2 << rng.below(max_beats >= 16 ? 4 : max_beats >= 8 ? 3 : max_beats >= 4 ? 2 : 1);
      else if (long_read)
        beats = rng.span(17, 128);
      else if (whole_lines)
        beats = 2 * rng.span(min_beats / 2, max_beats / 2);
      else
        beats = rng.span(min_beats, max_beats);
      if (long_read && whole_lines)
        beats = beats & ~1;
      burst = new(is_write, 4'(rng.below(ids)), 36'd0, beats);
      burst.kind = wrap ? 2'd2 : 2'd1;
      burst.addr = place(is_write, beats, wrap, long_read);
      if (keep_conditions && !lines_free(burst, cyc))
        continue;
      fill(burst);
      return burst;
    end
    condition_misses++;
    return null;
  endfunction

  function void fill(rsb_burst burst);
    burst.r_delay = rng.span(r_delay_min, r_delay_max);
    burst.b_delay = rng.span(b_delay_min, b_delay_max);
    burst.effect_delay = rng.span(0, effect_max);
    burst.w_lag = rng.span(0, w_lag_max);
    for (int index = 0; index < burst.beats(); index++) begin
      if (burst.write) begin
        burst.wdata.push_back(rng.beat());
        burst.wstrb.push_back(rng.strobe(full_strobe_percent));
      end else begin
        burst.inject.push_back(rng.chance(inject_percent) ? lanes() : 32'd0);
        burst.rresp.push_back(rng.chance(read_error_percent) ? 2'(rng.span(2, 3)) : 2'd0);
      end
    end
    if (burst.write && rng.chance(write_error_percent))
      burst.bresp = 2'(rng.span(2, 3));
    if (!burst.write) begin
      if (rng.chance(early_fetch_percent))
        burst.fetch_delay = rng.span(0, burst.r_delay);
      burst.gapless = rng.chance(gapless_percent);
      burst.ordered = rng.chance(ordered_percent);
    end
  endfunction

  function bit [31:0] lanes();
    bit [31:0] mask;
    mask = 32'd1 << rng.below(32);
    if (rng.chance(30))
      mask |= 32'(rng.next()) & 32'(rng.next());
    return mask;
  endfunction

  function void issue(rsb_burst burst, int cyc);
    if (burst.write) begin
      engine.writes.push_back(burst);
      made_writes++;
    end else begin
      engine.reads.push_back(burst);
      made_reads++;
    end
    if (keep_conditions)
      count_lines(burst, 1, cyc);
    live.push_back(burst);
  endfunction

  function void retire(int cyc);
    for (int index = live.size() - 1; index >= 0; index--)
      if (live[index].done) begin
        if (keep_conditions)
          count_lines(live[index], -1, cyc);
        if (keep_conditions && live[index].write) begin
          if (live[index].b_cycle - live[index].issue_cycle > worst_b)
            worst_b = live[index].b_cycle - live[index].issue_cycle;
          if (b_limit > 0 && live[index].b_cycle - live[index].issue_cycle > b_limit) begin
            late_b++;
            condition_misses++;
          end
        end
        live.delete(index);
      end
  endfunction

  function void top_up(int cyc);
    rsb_burst burst;
    retire(cyc);
    if (!enabled)
      return;
    if (slow_count > 0 && (slow == null || slow.done)) begin
      slow = new(0, 4'(rng.below(ids)), window_base + 36'(slow_first + int'(rng.below(slow_count))) * 36'd64, 2);
      fill(slow);
      slow.r_delay = slow_delay;
      slow.fetch_delay = -1;
      issue(slow, cyc);
    end
    if (read_percent < 100 && engine.writes.size() < writes_queued &&
        (read_percent <= 50 || rng.chance((100 - read_percent) * 2))) begin
      burst = make(1, cyc);
      if (burst != null)
        issue(burst, cyc);
    end
    if (read_percent > 0 && engine.reads.size() < reads_queued &&
        ctrl.reads_open + engine.reads.size() < reads_target &&
        (read_percent >= 50 || rng.chance(read_percent * 2))) begin
      burst = make(0, cyc);
      if (burst != null)
        issue(burst, cyc);
    end
  endfunction

  function bit idle();
    return live.size() == 0;
  endfunction
endclass
