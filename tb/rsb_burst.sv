class rsb_burst;
  static int unsigned next_serial = 0;

  int unsigned serial = 0;
  bit write = 0;
  bit [3:0] id = '0;
  bit [35:0] addr = '0;
  bit [7:0] len = '0;
  bit [2:0] size = 3'd5;
  bit [1:0] kind = 2'd1;             // AXI burst type: 0 FIXED, 1 INCR, 2 WRAP

  // WRITE DATA AND RESPONSE
  bit [255:0] wdata[$];
  bit [31:0] wstrb[$];
  int w_count = -1;                  // W beats sent, wlast on the last; below zero: len + 1
  int effect_delay = 0;              // cycles from a W beat to its memory write
  int b_delay = 4;                   // cycles from wlast to B, at least one
  bit [1:0] bresp = 2'd0;

  // READ RESPONSE
  int r_delay = 8;                   // cycles from AR to the first R beat, at least two
  int fetch_delay = -1;              // below zero: each beat reads memory when it is sent
  bit gapless = 0;
  bit ordered = 0;                   // read only after W beats tapped before the AR are written
  bit [1:0] rresp[$];
  bit [31:0] inject[$];              // lanes replaced by reserved values
  bit [255:0] override[$];
  bit has_override[$];
  bit [31:0] expect_bad[$];          // lanes that must fail, where the memory alone can't tell
  bit has_expect[$];

  // ISSUE CONTROL
  int not_before = 0;
  int w_lag = 1;                     // cycles from AW to the first W beat, zero allowed

  // PROGRESS
  int issue_cycle = -1;
  int beats_done = 0;
  int last_cycle = -1;
  int b_cycle = -1;
  int b_due = -1;
  bit fetched_all = 0;
  bit [255:0] fetched[$];
  bit done = 0;

  function new(bit is_write, bit [3:0] burst_id, bit [35:0] address, int beat_count);
    serial = next_serial;
    next_serial++;
    write = is_write;
    id = burst_id;
    addr = address;
    len = 8'(beat_count - 1);
  endfunction

  function int beats();
    return int'(len) + 1;
  endfunction

  function int w_beats();
    return w_count < 0 ? beats() : w_count;
  endfunction

  // Beat address by the AXI rules for aligned and unaligned starts
  static function bit [35:0] axi_beat_addr(bit [35:0] start, bit [7:0] count, bit [2:0] beat_size,
                                           bit [1:0] burst_kind, int index);
    bit [35:0] bytes;
    bit [35:0] aligned;
    bit [35:0] total;
    bit [35:0] lower;
    bit [35:0] next_addr;
    bytes = 36'd1 << beat_size;
    aligned = start & ~(bytes - 36'd1);
    if (index == 0 || burst_kind == 2'd0)
      return start;
    if (burst_kind == 2'd2) begin
      total = bytes * (36'(count) + 36'd1);
      lower = start & ~(total - 36'd1);
      next_addr = aligned + bytes * 36'(index);
      if (next_addr >= lower + total)
        next_addr -= total;
      return next_addr;
    end
    return aligned + bytes * 36'(index);
  endfunction

  static function bit axi_supported(bit is_write, bit [7:0] count, bit [2:0] beat_size, bit [1:0] burst_kind);
    int beats;
    beats = int'(count) + 1;
    if (beat_size != 3'd5)
      return 0;
    if (burst_kind == 2'd1)
      return is_write ? beats <= 16 : 1'b1;
    if (burst_kind == 2'd2)
      return beats == 2 || beats == 4 || beats == 8 || beats == 16;
    return 0;
  endfunction

  function bit [35:0] beat_addr(int index);
    return axi_beat_addr(addr, len, size, kind, index);
  endfunction

  function bit supported();
    return axi_supported(write, len, size, kind);
  endfunction

  // Response fields, filled with defaults where a test left them empty
  function void complete();
    while (rresp.size() < beats())
      rresp.push_back(2'd0);
    while (inject.size() < beats())
      inject.push_back(32'd0);
    while (override.size() < beats())
      override.push_back(256'd0);
    while (has_override.size() < beats())
      has_override.push_back(1'b0);
    while (expect_bad.size() < beats())
      expect_bad.push_back(32'd0);
    while (has_expect.size() < beats())
      has_expect.push_back(1'b0);
    while (write && (wstrb.size() < beats() || wstrb.size() < w_beats()))
      wstrb.push_back(32'hFFFF_FFFF);
    while (write && (wdata.size() < beats() || wdata.size() < w_beats()))
      wdata.push_back(256'd0);
  endfunction
endclass
