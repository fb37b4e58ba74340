class rsb_engine;
  rsb_random rng;

  rsb_burst writes[$];               // waiting for AW
  rsb_burst reads[$];                // waiting for AR
  rsb_burst w_open[$];               // AW sent, W beats to come

  int max_w_open = 4;
  int aw_gap_percent = 0;
  int ar_gap_percent = 0;
  int w_gap_percent = 0;

  function new(rsb_random generator);
    rng = generator;
  endfunction

  function rsb_burst pick_aw(int cyc, bit allowed);
    if (!allowed || writes.size() == 0)
      return null;
    if (writes[0].not_before > cyc || w_open.size() >= max_w_open)
      return null;
    if (rng.chance(aw_gap_percent))
      return null;
    return writes[0];
  endfunction

  function void sent_aw(rsb_burst burst, int cyc);
    void'(writes.pop_front());
    burst.issue_cycle = cyc;
    burst.beats_done = 0;
    w_open.push_back(burst);
  endfunction

  // The head burst's next beat, never ahead of its own AW
  function rsb_burst w_candidate(int cyc, bit allowed);
    if (!allowed || w_open.size() == 0)
      return null;
    if (cyc < w_open[0].issue_cycle + w_open[0].w_lag)
      return null;
    return w_open[0];
  endfunction

  function rsb_burst pick_w(int cyc, bit allowed, bit slot);
    rsb_burst burst;
    burst = w_candidate(cyc, allowed);
    if (burst == null || !slot)
      return null;
    if (rng.chance(w_gap_percent))
      return null;
    return burst;
  endfunction

  function bit w_in_burst();
    return w_open.size() > 0 && w_open[0].beats_done > 0;
  endfunction

  function int sent_w(rsb_burst burst, int cyc);
    int index;
    index = burst.beats_done;
    burst.beats_done++;
    if (burst.beats_done == burst.w_beats())
      void'(w_open.pop_front());
    return index;
  endfunction

  function rsb_burst pick_ar(int cyc, bit allowed);
    if (!allowed || reads.size() == 0)
      return null;
    if (reads[0].not_before > cyc)
      return null;
    if (rng.chance(ar_gap_percent))
      return null;
    return reads[0];
  endfunction

  function void sent_ar(rsb_burst burst, int cyc);
    void'(reads.pop_front());
    burst.issue_cycle = cyc;
    burst.beats_done = 0;
  endfunction

  function bit idle();
    return writes.size() == 0 && reads.size() == 0 && w_open.size() == 0;
  endfunction
endclass
