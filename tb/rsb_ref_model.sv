class rsb_ref_model;
  typedef struct {
    bit [63:0] value;                // drop count field cleared
    int cycle;                       // cycle of the beat or request on the pins
    bit optional;
    int expire;
    bit timed;                       // held to the record latency limit
    bit droppable;                   // its holding register may still hold an earlier record
  } expect_t;

  typedef struct {
    bit [35:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] kind;
    bit supported;
    bit in_window;
    int count;
    int cycle;
  } request_t;

  typedef struct {
    bit [3:0] id;
    bit [35:0] addr;
    bit [7:0] len;
    int count;
  } w_burst_t;

  localparam bit [63:0] DROP_FIELD = 64'h01E0_0000_0000_0000;
  localparam int LATENCY_LIMIT = 10;
  localparam int LOG_DEPTH = 128;

  expect_t expected[$];
  request_t reads[16][$];
  request_t writes[16][$];
  w_burst_t w_order[$];              // AWs in order, each until its wlast beat
  int last_w_cycle[bit [29:0]];

  bit tracking = 0;
  bit armed = 0;
  bit [19:0] window = '0;
  int uncertain_until = -1;
  int now = 0;
  int ready_low_cycle = -1;
  bit allow_drops = 0;

  // COUNTS
  int records_received = 0;
  int checked_beats = 0;
  int unsupported_bursts = 0;
  int w_protocol_expected = 0;       // PROTOCOL records of bad W bursts
  int w_protocol_received = 0;
  int w_protocol_dropped = 0;
  int drops_reported = 0;
  int dropped_records = 0;
  int worst_latency = -1;
  int timed_records = 0;
  int reads_open = 0;
  int reads_started = 0;
  int reads_ended = 0;
  int last_b = -1;
  int hold_end = -1;                 // last beat of the last read that may hold a write's entry
  int errors = 0;

  // LOG
  bit [63:0] log_records[$];
  int log_lost = 0;

  function void error(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now, text);
  endfunction

  function bit uncertain(int cyc);
    return cyc <= uncertain_until;
  endfunction

  function void clear_requests();
    for (int id = 0; id < 16; id++) begin
      reads[id].delete();
      writes[id].delete();
    end
    w_order.delete();
    reads_ended += reads_open;
    reads_open = 0;
  endfunction

  // CONFIGURATION AND RESETS
  function void start(bit [19:0] base);
    tracking = 1;
    armed = 0;
    window = base;
    uncertain_until = -1;
    clear_requests();
  endfunction

  function void arm(bit value);
    armed = value;
  endfunction

  function void core_reset(int cyc);
    tracking = 0;
    armed = 0;
    clear_requests();
    foreach (expected[index]) begin
      expected[index].optional = 1;
      expected[index].expire = cyc + 4;
    end
  endfunction

  // The core goes on until the ring's stop command lands, at a time the bench can't see
  function void ring_reset(int last_cycle);
    uncertain_until = last_cycle;
  endfunction

  function void stopped();
    tracking = 0;
    armed = 0;
    clear_requests();
  endfunction

  function void log_clear();
    log_records.delete();
    log_lost = 0;
  endfunction

  // EXPECTED RECORDS
  static function bit [63:0] record(int kind, bit [3:0] id);
    bit [63:0] value;
    value = 64'd0;
    value[63:61] = 3'(kind);
    value[60:57] = id;
    return value;
  endfunction

  function void expect_record(bit [63:0] value, int cyc, bit optional, bit timed);
    expect_t entry;
    entry.value = value & ~DROP_FIELD;
    entry.cycle = cyc;
    entry.optional = optional || uncertain(cyc);
    entry.expire = cyc + 2000;
    entry.timed = timed && !entry.optional;
    entry.droppable = 0;
    expected.push_back(entry);
  endfunction

  function request_t describe(bit is_write, bit [35:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] kind);
    request_t request;
    request.addr = addr;
    request.len = len;
    request.size = size;
    request.kind = kind;
    request.supported = rsb_burst::axi_supported(is_write, len, size, kind);
    request.in_window = addr[35:16] == window;
    request.count = 0;
    return request;
  endfunction

  function bit [63:0] unsupported_record(int kind, bit [3:0] id, request_t request);
    bit [63:0] value;
    value = record(kind, id);
    value[48:47] = request.kind;
    value[46:44] = request.size;
    value[43:36] = request.len;
    value[35:0] = request.addr;
    return value;
  endfunction

  // TAPPED TRANSFERS
  function void aw(bit [3:0] id, bit [35:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] kind, int cyc);
    request_t request;
    if (!tracking)
      return;
    request = describe(1, addr, len, size, kind);
    writes[id].push_back(request);
    w_order.push_back('{id, addr, len, 0});
    if (!request.supported) begin
      expect_record(unsupported_record(4, id, request), cyc, !armed, 0);
      unsupported_bursts++;
      if (armed) begin
        armed = 0;
        if (uncertain_until < cyc + 64)
          uncertain_until = cyc + 64;
      end
    end
  endfunction

  // W BURST LENGTH
  // A burst is counted against its AW's len, null writes included. Beats
  // past len + 1 are dropped and the beats that a short burst lacks keep the
  // old bytes. The controller's memory does the same, so reads compare
  // against it and only the record is predicted here.
  function bit [63:0] w_burst_record(w_burst_t burst, bit [1:0] source);
    bit [63:0] value;
    value = record(6, burst.id);
    value[47:32] = burst.addr[15:0];
    value[1:0] = source;
    return value;
  endfunction

  static function bit is_w_protocol(bit [63:0] value);
    return value[63:61] == 3'd6 && value[1];
  endfunction

  // The W burst records share one holding register in the block. While an
  // earlier one has not left the stream that register may still be full, so
  // the new record may be dropped and counted instead.
  function void expect_w_protocol(bit [63:0] value, int cyc);
    bit waiting;
    waiting = 0;
    foreach (expected[index])
      if (is_w_protocol(expected[index].value))
        waiting = 1;
    expect_record(value, cyc, 0, 0);
    expected[expected.size() - 1].droppable = waiting && !expected[expected.size() - 1].optional;
    w_protocol_expected++;
  endfunction

  function void record_dropped(int index);
    dropped_records++;
    if (is_w_protocol(expected[index].value))
      w_protocol_dropped++;
  endfunction

  function void w(bit [35:0] addr, bit last, int cyc);
    int expected_beats;
    if (!tracking)
      return;
    if (w_order.size() == 0) begin
      error("bench: a W beat with no AW ahead of it");
      return;
    end
    w_order[0].count++;
    expected_beats = int'(w_order[0].len) + 1;
    if (w_order[0].count <= expected_beats)
      last_w_cycle[addr[35:6]] = cyc;
    if (w_order[0].count == expected_beats + 1)
      expect_w_protocol(w_burst_record(w_order[0], 2'd2), cyc);
    if (last) begin
      if (w_order[0].count < expected_beats)
        expect_w_protocol(w_burst_record(w_order[0], 2'd3), cyc);
      void'(w_order.pop_front());
    end
  endfunction

  function void b(bit [3:0] id, bit [1:0] resp, int cyc);
    request_t request;
    if (!tracking)
      return;
    last_b = cyc;
    if (writes[id].size() == 0) begin
      expect_record(record(6, id) | 64'd1, cyc, 0, 0);
      return;
    end
    request = writes[id].pop_front();
    if (resp != 2'd0) begin
      bit [63:0] value;
      value = record(2, id);
      value[49:48] = resp;
      expect_record(value, cyc, !(armed && request.supported && request.in_window), 0);
    end
  endfunction

  function void ar(bit [3:0] id, bit [35:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] kind, int cyc);
    request_t request;
    if (!tracking)
      return;
    request = describe(0, addr, len, size, kind);
    request.cycle = cyc;
    reads[id].push_back(request);
    reads_open++;
    reads_started++;
    if (!request.supported) begin
      expect_record(unsupported_record(5, id, request), cyc, !armed, 0);
      unsupported_bursts++;
    end
  endfunction

  function void r(bit [3:0] id, bit [1:0] resp, bit last, bit [31:0] bad, int cyc);
    request_t request;
    bit [35:0] addr;
    bit compared;
    bit timed;
    bit [63:0] value;
    if (!tracking)
      return;
    if (reads[id].size() == 0) begin
      expect_record(record(6, id), cyc, 0, 0);
      return;
    end
    request = reads[id][0];
    addr = rsb_burst::axi_beat_addr(request.addr, request.len, request.size, request.kind, request.count);
    reads[id][0].count++;
    if (last != (reads[id][0].count == int'(request.len) + 1))
      error($sformatf("bench: rlast of ID %0d does not match its AR", id));
    if (last) begin
      if (request.cycle <= last_b)
        hold_end = cyc;
      void'(reads[id].pop_front());
      reads_open--;
      reads_ended++;
    end
    compared = armed && request.supported && request.in_window;
    timed = expected.size() == 0 && ready_low_cycle < cyc &&
            (!last_w_cycle.exists(addr[35:6]) || cyc - last_w_cycle[addr[35:6]] > 64);
    // An armed read in the window gives a READ_ERROR at each transfer's own address, supported or not
    if (resp != 2'd0) begin
      value = record(3, id);
      value[49:48] = resp;
      value[47:32] = addr[15:0];
      expect_record(value, cyc, !(armed && request.in_window), timed);
    end else if (compared) begin
      checked_beats++;
      if (bad != 32'd0) begin
        value = record(1, id);
        value[47:32] = addr[15:0];
        value[31:0] = bad;
        expect_record(value, cyc, 0, timed);
      end
    end
  endfunction

  // RECEIVED RECORDS
  function void receive(bit [63:0] value, int visible, int cyc);
    int found;
    int latency;
    found = -1;
    foreach (expected[index])
      if (found < 0 && !expected[index].optional && expected[index].value == (value & ~DROP_FIELD))
        found = index;
    foreach (expected[index])
      if (found < 0 && expected[index].value == (value & ~DROP_FIELD))
        found = index;
    drops_reported += int'(value[56:53]);
    records_received++;
    if (is_w_protocol(value))
      w_protocol_received++;
    if (log_records.size() < LOG_DEPTH)
      log_records.push_back(value);
    else
      log_lost++;
    if (found < 0) begin
      error($sformatf("unexpected fail record %016h (kind %0d, ID %0d, address %04h, lanes %08h)",
                      value, value[63:61], value[60:57], value[47:32], value[31:0]));
      return;
    end
    if (expected[found].timed && ready_low_cycle < expected[found].cycle) begin
      latency = visible - expected[found].cycle;
      timed_records++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        error($sformatf("record %016h took %0d cycles from its beat in cycle %0d", value, latency,
                        expected[found].cycle));
    end
    expected.delete(found);
  endfunction

  function void expire(int cyc);
    for (int index = expected.size() - 1; index >= 0; index--)
      if (expected[index].optional && expected[index].expire < cyc)
        expected.delete(index);
  endfunction

  function void check_overdue(int cyc, int limit);
    for (int index = expected.size() - 1; index >= 0; index--)
      if (!expected[index].optional && expected[index].cycle + limit < cyc) begin
        if (expected[index].droppable)
          record_dropped(index);
        else
          error($sformatf("no fail record %016h for the event in cycle %0d", expected[index].value,
                          expected[index].cycle));
        expected.delete(index);
      end
  endfunction

  // A read tapped before a B may hold that write's entry until it ends
  function bit may_hold();
    foreach (reads[id])
      foreach (reads[id][index])
        if (reads[id][index].cycle <= last_b)
          return 1;
    return 0;
  endfunction

  // Every read has its last beat and every write its B
  function bit idle();
    for (int id = 0; id < 16; id++)
      if (writes[id].size() > 0)
        return 0;
    return reads_open == 0;
  endfunction

  // After the port and the fail stream have gone quiet
  function void settle();
    for (int index = expected.size() - 1; index >= 0; index--) begin
      if (!expected[index].optional) begin
        if (allow_drops || expected[index].droppable)
          record_dropped(index);
        else
          error($sformatf("no fail record %016h for the event in cycle %0d", expected[index].value,
                          expected[index].cycle));
      end
      expected.delete(index);
    end
  endfunction
endclass
