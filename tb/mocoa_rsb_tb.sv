`timescale 1ns/1ps

module mocoa_rsb_tb;

  // REGISTER ADDRESSES
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_WINDOW = 8'h02;
  localparam bit [7:0] REG_STATUS = 8'h03;
  localparam bit [7:0] REG_FAIL_COUNT = 8'h04;
  localparam bit [7:0] REG_DROP_COUNT = 8'h05;
  localparam bit [7:0] REG_UNSUPPORTED_COUNT = 8'h06;
  localparam bit [7:0] REG_CHECKED_BEATS = 8'h07;
  localparam bit [7:0] REG_LOG_STATUS = 8'h08;
  localparam bit [7:0] REG_LOG_LOW = 8'h09;
  localparam bit [7:0] REG_LOG_HIGH = 8'h0A;

  localparam bit [31:0] START = 32'd1;
  localparam bit [31:0] ARM = 32'd2;
  localparam bit [31:0] LOG_CLEAR = 32'd4;

  localparam int READS_THRESHOLD = 60;
  localparam int AW_DEPTH = 12;                  // AW queue
  localparam int AW_THRESHOLD = 8;               // AW queue level that raises throttle
  localparam int SKID_DEPTH = 16;                // W skid, in beats
  localparam int TABLE_DEPTH = 48;               // write table entries that the interface states
  localparam int B_LIMIT = 2 * TABLE_DEPTH;      // AW to B under the throughput conditions
  localparam int DEPTH_MIN = 48;                 // depths that fit the prior and strobe stores
  localparam int DEPTH_MAX = 64;

  // The bench can't set the depth, so test=table measures it at the ports. Until then the drain bound below
  // takes the deepest table that fits.
  int table_depth = 0;

  // Nothing at the ports shows the write table, so the bench waits out the block's own bound. A read leaves the
  // tracker five cycles after its last R beat, and an entry that it held is freed two cycles after the table's
  // scan next visits it, at most one cycle an entry on (55 cycles at 48 entries). Writes to that line wait behind
  // it in a chain. Each takes eleven cycles from the free of the line to its own (allocate, commit its two beats,
  // apply its B, close, check and free), and one more for each further beat. The AW queue and the W skid hold at
  // most twelve AWs and sixteen beats, so the table is empty 203 cycles after the last transfer at 48 entries.
  localparam int RECORD_CYCLES = 16;             // fail FIFO, output and holding registers at one a cycle

  function automatic int free_cycles();
    return 5 + (table_depth > 0 ? table_depth : DEPTH_MAX) + 2;
  endfunction

  function automatic int drain_cycles();
    return free_cycles() + AW_DEPTH * 11 + SKID_DEPTH;
  endfunction

  // One-beat writes to distinct lines, each B a fixed number of cycles after its AW. A write holds its entry from
  // three cycles after its AW until seven after its B, and a freed entry waits at most six cycles for the next AW
  // once throttle falls.
  function automatic real table_rate(int depth, int b_cycles);
    real rate;
    rate = real'(depth) / real'(b_cycles + 10);
    return rate < 1.0 ? rate : 1.0;
  endfunction

  // PLUSARGS
  string test_name;
  int seed = 0;
  real period_ns = 0.0;
  int limit_cycles = 400000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit scan_clock_on = 0;

  // DUT PORTS
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready = 1'b0;
  logic [3:0] axi_awid;
  logic [35:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid = 1'b0;
  logic axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready = 1'b1;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready = 1'b0;
  logic [3:0] axi_arid;
  logic [35:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid = 1'b0;
  logic axi_rready = 1'b1;
  logic [3:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic throttle;
  logic fail_valid;
  logic [63:0] fail_data;
  logic fail_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  mocoa_rsb dut (.*);

  // BENCH OBJECTS
  rsb_random rng;
  rsb_random junk;
  rsb_engine engine;
  rsb_controller ctrl;
  rsb_traffic traffic;
  rsb_ref_model model;

  int errors = 0;
  bit finished = 0;
  int now = -1;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now, text);
  endfunction

  function automatic void note(string text);
    $display("INFO cycle %0d: %s", now, text);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    rng = new(seed);
    junk = new(seed + 1000);
    engine = new(rng);
    ctrl = new(rng);
    traffic = new(rng, engine, ctrl);
    traffic.b_limit = B_LIMIT;
    model = new();
  end

  // The ring and scan clocks start off the core edges, so that no two clocks
  // ever share an edge.
  initial begin
    #0.1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // A slip stretches one low phase of the ring clock, which moves its edges against the core's
  real ring_slip_ns = 0.0;

  initial begin
    #0.37;
    forever begin
      #2.5 ring_clk = ~ring_clk;
      if (!ring_clk && ring_slip_ns > 0.0) begin
        #(ring_slip_ns);
        ring_slip_ns = 0.0;
      end
    end
  end

  initial begin
    #0.19;
    forever begin
      #5.0;
      if (scan_clock_on)
        scan_clk = ~scan_clk;
      else
        scan_clk = 1'b0;
    end
  end

  // CORE CYCLE STATE
  bit throttle_seen[16] = '{default: 1'b0};
  bit must_throttle[16] = '{default: 1'b0};
  int reads_started[32] = '{default: 0};
  int reads_ended[32] = '{default: 0};
  int last_write_activity = 0;
  int tracking_since = 0;
  bit was_tracking = 0;
  bit core_reset_request = 1'b1;
  int core_reset_fall = 0;
  int core_reset_rise = -1;
  bit core_checks = 0;               // outputs are judged once the first reset has acted
  bit halted_after_reset = 0;        // stopped by a core reset, so every level is empty
  int throttle_lag = 2;
  int ready_stall_percent = 0;
  bit shared_bus = 0;
  bit last_bus_read = 0;

  // FAIL SINK
  int sink_mode = 0;                 // 0 always ready, 1 random, 2 held low
  int sink_low_percent = 30;
  bit prev_fail_valid = 0;
  bit prev_fail_ready = 0;
  bit [63:0] prev_fail_data = '0;
  int head_visible = -1;
  bit fail_watch = 0;
  int overdue_limit = 400;

  // MEASUREMENTS
  bit measuring = 0;
  int measure_cycles = 0;
  int measure_beats = 0;
  int measure_throttled = 0;
  int measure_idle = 0;
  int throttle_cycles = 0;
  int last_progress = 0;

  always @(negedge core_clk)
    core_step();

  // Reads started by two cycles ago, less those ended eight cycles earlier still
  function automatic bit reads_may_throttle();
    return reads_started[(now - 2) & 31] - reads_ended[(now - 10) & 31] >= READS_THRESHOLD;
  endfunction

  task automatic core_step();
    rsb_burst aw_burst;
    rsb_burst w_burst;
    rsb_burst ar_burst;
    rsb_burst b_burst;
    rsb_controller::r_beat_t r_beat;
    rsb_controller::b_extra_t b_extra;
    bit allowed;
    bit w_slot;
    bit b_valid;
    bit [3:0] b_id;
    bit [1:0] b_resp;
    bit aw_go;
    bit ar_go;
    bit w_go;
    bit use_read;
    bit use_write;
    int w_index;

    now++;
    model.now = now;
    throttle_seen[now & 15] = throttle;

    // RESET PIN
    if (core_reset_request && core_rst_n !== 1'b0) begin
      core_rst_n = 1'b0;
      core_reset_fall = now;
      model.core_reset(now);
      halted_after_reset = 1;
    end else if (!core_reset_request && core_rst_n !== 1'b1) begin
      core_rst_n = 1'b1;
      core_reset_rise = now;
    end

    // OUTPUT CHECKS
    if (core_checks) begin
      if ($isunknown({throttle, fail_valid}) || (fail_valid && $isunknown(fail_data)))
        fail("unknown value on throttle or the fail stream");
      if (!core_rst_n && now >= core_reset_fall + 3) begin
        if (throttle !== 1'b1)
          fail("throttle low during core reset");
        if (fail_valid !== 1'b0)
          fail("fail_valid high during core reset");
      end
      if (core_rst_n && halted_after_reset && now >= core_reset_rise + 6 && throttle !== 1'b0)
        fail("throttle high while the block is stopped after a core reset");
      // The reset empties the block and the taps are ignored until START,
      // so nothing is left to report.
      if (core_rst_n && halted_after_reset && now >= core_reset_rise + 4 && fail_valid !== 1'b0)
        fail("a fail record left after a core reset, before START");
      if (must_throttle[now & 15] && throttle !== 1'b1)
        fail($sformatf("throttle low with %0d or more reads outstanding two cycles before", READS_THRESHOLD));

      // With no write in the block, only the read level can raise throttle.
      // The level may fall some cycles after a read's last beat, a delay that
      // the interface leaves open, so up to eight cycles of it are allowed.
      // A write can wait in the block for as long as a read tapped before a B
      // holds that B's entry, and drains within the bound after that read.
      if (model.tracking && !model.uncertain(now) && now - tracking_since > 12 && core_rst_n &&
          now > core_reset_rise + 10 && now - last_write_activity > drain_cycles() &&
          now - model.hold_end > drain_cycles() && throttle === 1'b1 && !reads_may_throttle() && !model.may_hold())
        fail($sformatf("throttle high with %0d reads outstanding and no write in the block",
                       reads_started[(now - 2) & 31] - reads_ended[(now - 2) & 31]));
    end
    must_throttle[now & 15] = 0;
    if (throttle === 1'b1)
      throttle_cycles++;

    // FAIL STREAM
    case (sink_mode)
      0: fail_ready = 1'b1;
      1: fail_ready = !rng.chance(sink_low_percent);
      default: fail_ready = 1'b0;
    endcase
    if (!fail_ready)
      model.ready_low_cycle = now;
    if (core_checks && fail_watch && core_rst_n && now >= core_reset_rise + 4) begin
      if (prev_fail_valid && !prev_fail_ready && (fail_valid !== 1'b1 || fail_data !== prev_fail_data))
        fail("a fail record left the stream without a handshake");
      if (fail_valid === 1'b1 && (!prev_fail_valid || prev_fail_ready))
        head_visible = now;
      if (fail_valid === 1'b1 && fail_ready)
        model.receive(fail_data, head_visible, now);
    end
    prev_fail_valid = fail_valid === 1'b1;
    prev_fail_ready = fail_ready;
    prev_fail_data = fail_data;
    model.expire(now);
    if (fail_watch && sink_mode == 0 && overdue_limit > 0 && !model.allow_drops)
      model.check_overdue(now, overdue_limit);

    // TRAFFIC
    traffic.top_up(now);
    ctrl.begin_cycle(now);
    allowed = now >= throttle_lag && !throttle_seen[(now - throttle_lag) & 15] && core_checks;

    // R AND B
    r_beat.valid = 0;
    w_slot = !rng.chance(ctrl.w_stall_percent);
    if (shared_bus) begin
      use_read = 0;
      use_write = 0;
      if (ctrl.r_busy())
        use_read = 1;
      else if (engine.w_in_burst() && engine.w_candidate(now, allowed) != null)
        use_write = 1;
      else if (ctrl.r_ready(now) && engine.w_candidate(now, allowed) != null) begin
        use_read = !last_bus_read;
        use_write = last_bus_read;
      end else begin
        use_read = ctrl.r_ready(now);
        use_write = !use_read && engine.w_candidate(now, allowed) != null;
      end
      if (use_read) begin
        r_beat = ctrl.send_r(now, 0);
        last_bus_read = 1;
      end
      if (use_write)
        last_bus_read = 0;
      w_slot = use_write;
    end else
      r_beat = ctrl.send_r(now, 1);
    b_burst = ctrl.pick_b(now);
    b_valid = b_burst != null;
    if (b_valid) begin
      b_id = b_burst.id;
      b_resp = b_burst.bresp;
    end else if (ctrl.spurious_b.size() > 0) begin
      b_extra = ctrl.spurious_b.pop_front();
      b_valid = 1;
      b_id = b_extra.id;
      b_resp = b_extra.resp;
    end

    // AW, W AND AR
    aw_burst = engine.pick_aw(now, allowed);
    aw_go = aw_burst != null && !rng.chance(ready_stall_percent);
    if (aw_go) begin
      engine.sent_aw(aw_burst, now);
      ctrl.accept_aw(aw_burst, now);
    end
    w_burst = engine.pick_w(now, allowed, w_slot);
    w_go = w_burst != null;
    w_index = w_go ? engine.sent_w(w_burst, now) : 0;
    if (w_go)
      ctrl.accept_w(w_burst, w_index, now);
    ar_burst = engine.pick_ar(now, allowed);
    ar_go = ar_burst != null && !rng.chance(ready_stall_percent);
    if (ar_go) begin
      engine.sent_ar(ar_burst, now);
      ctrl.accept_ar(ar_burst, now);
    end

    // PINS
    // A request that the controller stalls stays on the pins with ready low
    if (aw_burst != null) begin
      axi_awvalid = 1'b1;
      axi_awready = aw_go;
      axi_awid = aw_burst.id;
      axi_awaddr = aw_burst.addr;
      axi_awlen = aw_burst.len;
      axi_awsize = aw_burst.size;
      axi_awburst = aw_burst.kind;
    end else begin
      axi_awvalid = 1'b0;
      axi_awready = junk.chance(50);
      axi_awid = 4'(junk.next());
      axi_awaddr = 36'(junk.next());
      axi_awlen = 8'(junk.next());
      axi_awsize = 3'(junk.next());
      axi_awburst = 2'(junk.next());
    end
    if (!w_go)
      w_burst = engine.w_candidate(now, allowed);
    if (w_burst != null) begin
      w_index = w_go ? w_index : w_burst.beats_done;
      axi_wvalid = 1'b1;
      axi_wready = w_go;
      axi_wdata = w_burst.wdata[w_index];
      axi_wstrb = w_burst.wstrb[w_index];
      axi_wlast = w_index == w_burst.w_beats() - 1;
    end else begin
      axi_wvalid = 1'b0;
      axi_wready = junk.chance(50);
      axi_wdata = junk.beat();
      axi_wstrb = 32'(junk.next());
      axi_wlast = junk.chance(50);
    end
    axi_bready = 1'b1;
    axi_bvalid = b_valid;
    axi_bid = b_valid ? b_id : 4'(junk.next());
    axi_bresp = b_valid ? b_resp : 2'(junk.next());
    if (ar_burst != null) begin
      axi_arvalid = 1'b1;
      axi_arready = ar_go;
      axi_arid = ar_burst.id;
      axi_araddr = ar_burst.addr;
      axi_arlen = ar_burst.len;
      axi_arsize = ar_burst.size;
      axi_arburst = ar_burst.kind;
    end else begin
      axi_arvalid = 1'b0;
      axi_arready = junk.chance(50);
      axi_arid = 4'(junk.next());
      axi_araddr = 36'(junk.next());
      axi_arlen = 8'(junk.next());
      axi_arsize = 3'(junk.next());
      axi_arburst = 2'(junk.next());
    end
    axi_rready = 1'b1;
    axi_rvalid = r_beat.valid;
    if (r_beat.valid) begin
      axi_rid = r_beat.id;
      axi_rdata = r_beat.data;
      axi_rresp = r_beat.resp;
      axi_rlast = r_beat.last;
    end else begin
      axi_rid = 4'(junk.next());
      axi_rdata = junk.beat();
      axi_rresp = 2'(junk.next());
      axi_rlast = junk.chance(50);
    end

    // MODEL
    if (r_beat.valid)
      model.r(r_beat.id, r_beat.resp, r_beat.last, r_beat.bad, now);
    if (b_valid)
      model.b(b_id, b_resp, now);
    if (aw_go)
      model.aw(aw_burst.id, aw_burst.addr, aw_burst.len, aw_burst.size, aw_burst.kind, now);
    if (w_go)
      model.w(w_burst.beat_addr(w_index), w_index == w_burst.w_beats() - 1, now);
    if (ar_go)
      model.ar(ar_burst.id, ar_burst.addr, ar_burst.len, ar_burst.size, ar_burst.kind, now);
    if (model.tracking && !model.uncertain(now) && model.reads_open >= READS_THRESHOLD)
      must_throttle[(now + 2) & 15] = 1;
    reads_started[now & 31] = model.reads_started;
    reads_ended[now & 31] = model.reads_ended;
    if (aw_go || w_go || ctrl.writes_open > 0)
      last_write_activity = now;
    if (model.tracking && !was_tracking)
      tracking_since = now;
    was_tracking = model.tracking;

    // PROGRESS
    if (r_beat.valid || b_valid || aw_go || ar_go || w_go || engine.idle() && ctrl.idle())
      last_progress = now;
    if (now - last_progress > 6000)
      fail_and_stop($sformatf("no transfer for 6000 cycles with traffic waiting (%0d AW, %0d AR, %0d W bursts queued, %0d reads and %0d writes open, throttle %b)",
                              engine.writes.size(), engine.reads.size(), engine.w_open.size(), ctrl.reads_open,
                              ctrl.writes_open, throttle));
    if (measuring) begin
      measure_cycles++;
      measure_beats += (r_beat.valid ? 1 : 0) + (w_go ? 1 : 0);
      if (!r_beat.valid && !w_go) begin
        if (!allowed)
          measure_throttled++;
        else
          measure_idle++;
      end
    end
    if (errors + model.errors >= 30)
      fail_and_stop("too many errors");
    if (now - test_start > limit_cycles && limit_cycles > 0)
      fail_and_stop($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit_cycles));
  endtask

  function automatic void fail_and_stop(string text);
    fail(text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL test %s with %0d errors", test_name, errors + model.errors);
      $finish;
    end
  endfunction

  // REGISTER RING MASTER
  typedef struct {
    bit [31:0] word;
    int gap;
    int ticket;
  } ring_word_t;

  typedef struct {
    int due;
    bit [31:0] word;
    bit capture;
    int ticket;
  } ring_expect_t;

  ring_word_t ring_tx[$];
  ring_expect_t ring_expect[$];
  bit [31:0] ring_reply[int];
  int ring_tickets = 0;
  int ring_cycle = -1;
  int ring_words = 0;
  int ring_frame_kind = 0;           // 0 passes, 1 served read, 2 served write
  int ring_data_ticket = -1;         // ticket of the last data word driven
  int ring_data_cycle = -1;          // core cycle in which it was driven
  int ring_data_on = -1;             // ticket of the data word on ring_in_data now
  logic ring_data_pin[int];          // core_rst_n at the ring edge that sampled each data word
  bit ring_reset_request = 1'b1;
  int ring_reset_fall = 0;
  int ring_hold_until = 0;
  bit ring_checks = 0;

  always @(negedge ring_clk)
    ring_step();

  always @(posedge ring_clk)
    if (ring_data_on >= 0)
      ring_data_pin[ring_data_on] = core_rst_n;

  task automatic ring_step();
    ring_expect_t entry;
    ring_word_t word;
    bit [31:0] out_word;
    ring_cycle++;
    ring_data_on = -1;

    // RESET PIN
    if (ring_reset_request && ring_rst_n !== 1'b0) begin
      ring_rst_n = 1'b0;
      ring_reset_fall = ring_cycle;
      ring_tx.delete();
      ring_expect.delete();
      ring_words = 0;
    end else if (!ring_reset_request && ring_rst_n !== 1'b1) begin
      ring_rst_n = 1'b1;
      ring_hold_until = ring_cycle + 3;
    end

    // MONITOR
    if (ring_checks) begin
      if (ring_expect.size() > 0 && ring_expect[0].due == ring_cycle) begin
        entry = ring_expect.pop_front();
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring word %08h did not leave two ring cycles after it arrived", entry.word));
        else if (!entry.capture && ring_out_data !== entry.word)
          fail($sformatf("ring word %08h left as %08h", entry.word, ring_out_data));
        if (entry.ticket >= 0)
          ring_reply[entry.ticket] = ring_out_data;
      end else if (ring_out_valid !== 1'b0 && ring_cycle > ring_reset_fall + 3)
        fail($sformatf("ring word %08h left with nothing sent", ring_out_data));
    end

    // DRIVE
    if (ring_rst_n === 1'b1 && ring_cycle >= ring_hold_until && ring_tx.size() > 0 && ring_tx[0].gap == 0) begin
      word = ring_tx.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = word.word;
      if (ring_words % 2 == 0) begin
        if (word.word[30]) begin
          out_word = word.word;
          ring_frame_kind = 0;
        end else if (word.word[29:24] != 6'd0) begin
          out_word = word.word - 32'h0100_0000;
          ring_frame_kind = 0;
        end else begin
          out_word = word.word | 32'h4000_0000;
          ring_frame_kind = word.word[31] ? 2 : 1;
        end
        ring_expect.push_back('{ring_cycle + 2, out_word, 1'b0, -1});
      end else begin
        ring_expect.push_back('{ring_cycle + 2, word.word, ring_frame_kind == 1, word.ticket});
        ring_data_ticket = word.ticket;
        ring_data_cycle = now;
        ring_data_on = word.ticket;
      end
      ring_words++;
    end else begin
      if (ring_tx.size() > 0 && ring_tx[0].gap > 0 && ring_rst_n === 1'b1)
        ring_tx[0].gap--;
      ring_in_valid = 1'b0;
      ring_in_data = 32'(junk.next());
    end
  endtask

  function automatic bit [31:0] command(bit write, bit response, int hop, bit [7:0] address);
    return {write, response, 6'(hop), 16'd0, address};
  endfunction

  function automatic int ring_send(bit [31:0] cmd, bit [31:0] data, int gap, int data_gap);
    int ticket;
    ticket = ring_tickets;
    ring_tickets++;
    ring_tx.push_back('{cmd, gap, -1});
    ring_tx.push_back('{data, data_gap, ticket});
    return ticket;
  endfunction

  task automatic ring_wait(int ticket, output bit [31:0] reply);
    int waited;
    waited = 0;
    while (!ring_reply.exists(ticket)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail_and_stop("no reply on the ring");
        return;
      end
    end
    reply = ring_reply[ticket];
    ring_reply.delete(ticket);
  endtask

  task automatic ring_frame(bit [31:0] cmd, bit [31:0] data, output bit [31:0] reply);
    ring_wait(ring_send(cmd, data, 0, 0), reply);
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] reply;
    ring_frame(command(1, 0, 0, address), value, reply);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    ring_frame(command(0, 0, 0, address), 32'(junk.next()), value);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] read_value;
    ring_read(address, read_value);
    if ((read_value & mask) !== (value & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address,
                     read_value, value, mask));
  endtask

  // The core applies a command within 32 ring cycles of its arrival
  task automatic wait_not_busy(string what);
    bit [31:0] status;
    int first;
    first = ring_cycle;
    forever begin
      ring_read(REG_STATUS, status);
      if (!status[2])
        break;
      if (ring_cycle - first > 33) begin
        fail($sformatf("%s: BUSY still high %0d ring cycles after the write", what, ring_cycle - first));
        break;
      end
    end
  endtask

  task automatic ring_settle();
    repeat (34) @(posedge ring_clk);
  endtask

  // TIMING HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // BURSTS
  function automatic rsb_burst make_write(bit [3:0] id, bit [35:0] addr, int beats);
    rsb_burst burst;
    burst = new(1, id, addr, beats);
    for (int index = 0; index < beats; index++) begin
      burst.wdata.push_back(rng.beat());
      burst.wstrb.push_back(32'hFFFF_FFFF);
    end
    burst.b_delay = rng.span(2, 12);
    return burst;
  endfunction

  function automatic rsb_burst make_read(bit [3:0] id, bit [35:0] addr, int beats);
    rsb_burst burst;
    burst = new(0, id, addr, beats);
    burst.r_delay = rng.span(4, 16);
    burst.complete();
    return burst;
  endfunction

  // Write data whose every byte differs from the given beats, so that each
  // lane of a stale read fails
  function automatic bit [255:0] distinct_beat(bit [255:0] first, bit [255:0] second);
    bit [255:0] value;
    value = rng.beat();
    for (int lane = 0; lane < 32; lane++)
      while (value[lane*8 +: 8] == first[lane*8 +: 8] || value[lane*8 +: 8] == second[lane*8 +: 8] ||
             rsb_random::is_reserved(value[lane*8 +: 8]))
        value[lane*8 +: 8] = value[lane*8 +: 8] + 8'd37;
    return value;
  endfunction

  function automatic void issue(rsb_burst burst);
    burst.complete();
    if (burst.write)
      engine.writes.push_back(burst);
    else
      engine.reads.push_back(burst);
  endfunction

  task automatic wait_done(rsb_burst burst, int limit = 20000);
    int started;
    started = now;
    while (!burst.done) begin
      cycles(1);
      if (now - started > limit) begin
        fail_and_stop($sformatf("burst to %09h (ID %0d) not finished after %0d cycles", burst.addr, burst.id, limit));
        return;
      end
    end
  endtask

  task automatic wait_issued(rsb_burst burst);
    while (burst.issue_cycle < 0)
      cycles(1);
  endtask

  // DRAIN
  int last_transfer = 0;

  always @(posedge core_clk)
    if (axi_awvalid && axi_awready || axi_wvalid && axi_wready || axi_bvalid && axi_bready ||
        axi_arvalid && axi_arready || axi_rvalid && axi_rready)
      last_transfer = now;

  // Every request answered, every level and table of the block empty, every expected record seen
  task automatic drain();
    int started;
    int ready_since;
    traffic.enabled = 0;
    started = now;
    while (!(engine.idle() && ctrl.idle() && traffic.idle() && model.idle())) begin
      cycles(1);
      if (now - started > 40000) begin
        fail_and_stop("the port did not drain");
        return;
      end
    end
    ready_since = now - RECORD_CYCLES;
    if (sink_mode != 0) begin
      sink_mode = 0;
      ready_since = now;
    end
    while (now - last_transfer < drain_cycles() || now - ready_since < RECORD_CYCLES)
      cycles(1);
    if (core_checks && core_rst_n && now > core_reset_rise + 10 && throttle !== 1'b0)
      fail($sformatf("throttle high %0d cycles after the last transfer, past the block's drain bound",
                     now - last_transfer));
    model.settle();
  endtask

  // SETUP
  bit [19:0] window = '0;
  bit [35:0] base = '0;

  task automatic power_up();
    core_reset_request = 1;
    ring_reset_request = 1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    fail_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    repeat (4) @(posedge ring_clk);
    core_checks = 1;
    ring_checks = 1;
    fail_watch = 1;
    repeat (8) @(posedge ring_clk);
    ring_reset_request = 0;
    core_reset_request = 0;
    model.log_clear();
    repeat (6) @(posedge ring_clk);
  endtask

  task automatic start_block(bit [19:0] window_value);
    window = window_value;
    base = {window_value, 16'd0};
    traffic.window_base = base;
    ring_write(REG_WINDOW, 32'(window_value));
    ring_write(REG_CONTROL, START);
    wait_not_busy("start");
    model.start(window_value);
    halted_after_reset = 0;
  endtask

  task automatic fill_window();
    rsb_burst burst;
    int high_cycles;
    int started;
    high_cycles = throttle_cycles;
    started = now;
    for (int index = 0; index < 128; index++) begin
      burst = make_write(4'(index), base + 36'(index) * 36'd512, 16);
      burst.b_delay = rng.span(1, 6);
      burst.w_lag = 0;
      issue(burst);
    end
    drain();
    note($sformatf("window written in %0d cycles, throttle high for %0d", now - started, throttle_cycles - high_cycles));
  endtask

  task automatic arm_block(bit value);
    ring_write(REG_CONTROL, value ? START | ARM : START);
    wait_not_busy("arm");
    model.arm(value);
  endtask

  task automatic setup(bit [19:0] window_value);
    start_block(window_value);
    fill_window();
    arm_block(1);
    ring_settle();
    expect_register(REG_STATUS, 32'hF, 32'hB, "status after arming");
  endtask

  // COUNTERS
  typedef struct {
    bit [31:0] fail_count;
    bit [31:0] drop_count;
    bit [31:0] unsupported_count;
    bit [31:0] checked_beats;
    int records;
    int checked;
    int unsupported;
    int dropped;
  } counters_t;

  task automatic read_counters(output counters_t value);
    ring_settle();
    ring_read(REG_FAIL_COUNT, value.fail_count);
    ring_read(REG_DROP_COUNT, value.drop_count);
    ring_read(REG_UNSUPPORTED_COUNT, value.unsupported_count);
    ring_read(REG_CHECKED_BEATS, value.checked_beats);
    value.records = model.records_received;
    value.checked = model.checked_beats;
    value.unsupported = model.unsupported_bursts;
    value.dropped = model.dropped_records;
  endtask

  task automatic check_counters(counters_t baseline, string what);
    counters_t after;
    read_counters(after);
    if (after.fail_count - baseline.fail_count != 32'(after.records - baseline.records))
      fail($sformatf("%s: FAIL_COUNT rose by %0d, %0d records left the stream", what,
                     after.fail_count - baseline.fail_count, after.records - baseline.records));
    if (after.drop_count - baseline.drop_count != 32'(after.dropped - baseline.dropped))
      fail($sformatf("%s: DROP_COUNT rose by %0d, %0d records went missing", what,
                     after.drop_count - baseline.drop_count, after.dropped - baseline.dropped));
    if (after.unsupported_count - baseline.unsupported_count != 32'(after.unsupported - baseline.unsupported))
      fail($sformatf("%s: UNSUPPORTED_COUNT rose by %0d, expected %0d", what,
                     after.unsupported_count - baseline.unsupported_count, after.unsupported - baseline.unsupported));
    if (after.checked_beats - baseline.checked_beats != 32'(after.checked - baseline.checked))
      fail($sformatf("%s: CHECKED_BEATS rose by %0d, expected %0d", what,
                     after.checked_beats - baseline.checked_beats, after.checked - baseline.checked));
  endtask

  // LOG
  task automatic read_log(int count, output bit [63:0] records[$]);
    int tickets[$];
    bit [31:0] low;
    bit [31:0] high;
    records.delete();
    for (int index = 0; index < count; index++) begin
      tickets.push_back(ring_send(command(0, 0, 0, REG_LOG_LOW), 32'(junk.next()), 1, 0));
      tickets.push_back(ring_send(command(0, 0, 0, REG_LOG_HIGH), 32'(junk.next()), 1, 0));
    end
    for (int index = 0; index < count; index++) begin
      ring_wait(tickets[2*index], low);
      ring_wait(tickets[2*index + 1], high);
      records.push_back({high, low});
    end
  endtask

  // The log holds the stream's records since it was last emptied
  task automatic check_log(string what, bit empty_it = 1);
    bit [31:0] status;
    bit [63:0] records[$];
    int count;
    ring_settle();
    ring_read(REG_LOG_STATUS, status);
    count = model.log_records.size();
    if (status[7:0] != 8'(count) || status[31:16] != 16'(model.log_lost))
      fail($sformatf("%s: LOG_STATUS %08h, expected %0d records and %0d not logged", what, status, count,
                     model.log_lost));
    if (!empty_it)
      return;
    read_log(count, records);
    foreach (records[index])
      if (records[index] !== model.log_records[index])
        fail($sformatf("%s: log record %0d is %016h, expected %016h", what, index, records[index],
                       model.log_records[index]));
    model.log_records.delete();
    ring_settle();
    expect_register(REG_LOG_STATUS, 32'hFF, 32'h0, {what, ": log after reading it out"});
    expect_register(REG_LOG_LOW, 32'hFFFF_FFFF, 32'h0, {what, ": LOG_LOW of an empty log"});
    expect_register(REG_LOG_HIGH, 32'hFFFF_FFFF, 32'h0, {what, ": LOG_HIGH of an empty log"});
  endtask

  // Read back a region in 16-beat bursts, with some lanes corrupted
  task automatic verify_lines(bit [35:0] first, int lines, int inject_percent);
    rsb_burst burst;
    int beats;
    for (int line = 0; line < lines; line += 8) begin
      beats = lines - line >= 8 ? 16 : 2 * (lines - line);
      burst = make_read(4'(line / 8), first + 36'(line) * 36'd64, beats);
      for (int index = 0; index < beats; index++)
        burst.inject[index] = rng.chance(inject_percent) ? traffic.lanes() : 32'd0;
      burst.r_delay = 4;
      issue(burst);
    end
    drain();
  endtask

  // A read tapped after a write's B that returns the bytes from before it
  task automatic stale_read(bit [3:0] id, bit [35:0] addr, bit [255:0] old_data[$], output rsb_burst burst);
    burst = make_read(id, addr, old_data.size());
    foreach (old_data[index]) begin
      burst.override[index] = old_data[index];
      burst.has_override[index] = 1;
    end
    issue(burst);
  endtask

  // RANDOM PROFILES
  task automatic quiet_profile();
    traffic.first_line = 0;
    traffic.line_count = 1024;
    traffic.write_line_count = 0;
    traffic.outside_percent = 0;
    traffic.start_align = 64;
    traffic.read_percent = 50;
    traffic.whole_lines = 1;
    traffic.min_beats = 2;
    traffic.max_beats = 16;
    traffic.wrap_percent = 0;
    traffic.long_read_percent = 0;
    traffic.full_strobe_percent = 100;
    traffic.ids = 16;
    traffic.b_delay_min = 2;
    traffic.b_delay_max = 20;
    traffic.r_delay_min = 4;
    traffic.r_delay_max = 40;
    traffic.effect_max = 4;
    traffic.early_fetch_percent = 0;
    traffic.gapless_percent = 0;
    traffic.ordered_percent = 0;
    traffic.inject_percent = 0;
    traffic.read_error_percent = 0;
    traffic.write_error_percent = 0;
    traffic.w_lag_max = 1;
    traffic.writes_queued = 2;
    traffic.reads_queued = 2;
    traffic.reads_target = 16;
    traffic.keep_conditions = 0;
    traffic.slow_count = 0;
    engine.max_w_open = 4;
    engine.aw_gap_percent = 0;
    engine.ar_gap_percent = 0;
    engine.w_gap_percent = 0;
    ctrl.interleave = 0;
    ctrl.r_gap_percent = 0;
    ctrl.w_stall_percent = 0;
    ctrl.b_deadline = 0;
    ready_stall_percent = 0;
    shared_bus = 0;
    sink_mode = 0;
  endtask

  task automatic mixed_profile(int first_line, int line_count);
    quiet_profile();
    traffic.first_line = first_line;
    traffic.line_count = line_count;
    traffic.outside_percent = 5;
    traffic.whole_lines = 0;
    traffic.min_beats = 1;
    traffic.wrap_percent = 20;
    traffic.long_read_percent = 3;
    traffic.full_strobe_percent = 50;
    traffic.ids = 4;
    traffic.b_delay_min = 1;
    traffic.b_delay_max = 40;
    traffic.r_delay_min = 2;
    traffic.r_delay_max = 60;
    traffic.effect_max = 8;
    traffic.early_fetch_percent = 50;
    traffic.gapless_percent = 30;
    traffic.ordered_percent = 30;
    traffic.inject_percent = 3;
    traffic.w_lag_max = 2;
    traffic.reads_target = 12;
    engine.aw_gap_percent = 20;
    engine.ar_gap_percent = 20;
    engine.w_gap_percent = 15;
    ctrl.interleave = 1;
    ctrl.r_gap_percent = 20;
    ctrl.w_stall_percent = 10;
    ready_stall_percent = 10;
    sink_mode = 1;
    sink_low_percent = 20;
  endtask

  task automatic run_traffic(int length);
    traffic.enabled = 1;
    cycles(length);
    drain();
  endtask

  // TESTS
  function automatic bit [35:0] line_addr(int line);
    return base + 36'(line) * 36'd64;
  endfunction

  function automatic bit [19:0] pick_window();
    return 20'(rng.next());
  endfunction

  // Injected corruption on a read, one lane mask a beat
  function automatic void corrupt(rsb_burst burst, int percent);
    burst.complete();
    for (int index = 0; index < burst.beats(); index++)
      if (rng.chance(percent))
        burst.inject[index] = traffic.lanes();
  endfunction

  function automatic void snapshot(bit [35:0] addr, int beats, ref bit [255:0] data[$]);
    data.delete();
    for (int index = 0; index < beats; index++)
      data.push_back(ctrl.peek(addr + 36'(index) * 36'd32));
  endfunction

  // WORKLOAD
  task automatic test_workload();
    counters_t baseline;
    real gbps;
    int high_cycles;
    limit_cycles = 60000;
    setup(pick_window());
    read_counters(baseline);
    quiet_profile();
    traffic.keep_conditions = 1;
    traffic.first_line = 0;
    traffic.line_count = 960;
    traffic.slow_first = 960;
    traffic.slow_count = 64;
    traffic.slow_delay = 300;
    traffic.outside_percent = 5;
    traffic.b_delay_min = 20;
    traffic.b_delay_max = 70;
    traffic.r_delay_min = 16;
    traffic.r_delay_max = 64;
    traffic.early_fetch_percent = 20;
    traffic.reads_target = 24;
    traffic.reads_queued = 3;
    traffic.writes_queued = 3;
    traffic.inject_percent = 1;
    ctrl.b_deadline = B_LIMIT;
    engine.max_w_open = 2;
    shared_bus = 1;
    traffic.enabled = 1;
    cycles(600);
    high_cycles = throttle_cycles;
    measure_cycles = 0;
    measure_beats = 0;
    measuring = 1;
    cycles(12000);
    measuring = 0;
    high_cycles = throttle_cycles - high_cycles;
    drain();
    shared_bus = 0;
    gbps = 32.0 * real'(measure_beats) / (real'(measure_cycles) * period_ns);
    note($sformatf("%0d beats in %0d cycles, %0d empty cycles with throttle, %0d without, %0d reads and %0d writes",
                   measure_beats, measure_cycles, measure_throttled, measure_idle, traffic.made_reads,
                   traffic.made_writes));
    note($sformatf("B at most %0d cycles after its AW, %0d over the limit of %0d", traffic.worst_b, traffic.late_b,
                   B_LIMIT));
    $display("FIGURE throughput_gbps %.3f", gbps);
    if (high_cycles > 0)
      fail($sformatf("throttle was high for %0d cycles under the throughput conditions", high_cycles));
    if (traffic.condition_misses > 0)
      fail($sformatf("bench: %0d bursts broke the throughput conditions", traffic.condition_misses));
    check_counters(baseline, "workload");
    check_log("workload");
  endtask

  // LATENCY
  task automatic test_latency();
    limit_cycles = 40000;
    setup(pick_window());
    quiet_profile();
    traffic.read_percent = 100;
    traffic.first_line = 0;
    traffic.line_count = 512;
    traffic.whole_lines = 0;
    traffic.min_beats = 1;
    traffic.wrap_percent = 20;
    traffic.long_read_percent = 5;
    traffic.gapless_percent = 50;
    traffic.r_delay_min = 2;
    traffic.r_delay_max = 30;
    traffic.inject_percent = 4;
    traffic.read_error_percent = 1;
    traffic.reads_target = 20;
    ctrl.interleave = 1;
    ctrl.r_gap_percent = 30;
    run_traffic(4000);

    // writes to other lines, in other pages
    traffic.read_percent = 50;
    traffic.write_first_line = 512;
    traffic.write_line_count = 512;
    traffic.full_strobe_percent = 60;
    run_traffic(4000);
    note($sformatf("%0d records held to the latency limit, worst %0d cycles", model.timed_records,
                   model.worst_latency));
    if (model.timed_records < 100)
      fail($sformatf("only %0d records could be timed", model.timed_records));
    else
      $display("FIGURE fail_latency_cycles %0d", model.worst_latency);
    check_log("latency");
  endtask

  // CONFLICTS
  task automatic test_conflicts();
    rsb_burst first;
    rsb_burst second;
    rsb_burst third;
    rsb_burst fourth;
    rsb_burst slow;
    rsb_burst probe;
    rsb_burst group[$];
    bit [255:0] old_data[$];
    bit [255:0] written[$];
    bit [35:0] addr;
    counters_t baseline;
    limit_cycles = 60000;
    setup(pick_window());
    read_counters(baseline);
    quiet_profile();

    // two AWs to one line in consecutive cycles, then 3-beat bursts sharing a line
    first = make_write(0, line_addr(64), 2);
    first.wstrb[0] = 32'h0F0F_F0F0;
    second = make_write(1, line_addr(64), 2);
    second.wstrb[1] = 32'h00FF_FF00;
    third = make_write(2, line_addr(66) + 36'd32, 3);
    fourth = make_write(3, line_addr(67), 3);
    probe = make_read(4, line_addr(64), 2);
    probe.fetch_delay = 1;
    issue(first);
    issue(second);
    issue(third);
    issue(fourth);
    issue(probe);
    drain();
    first = make_write(5, line_addr(70), 2);
    first.w_lag = 0;
    second = make_write(6, line_addr(70), 4);
    second.w_lag = 0;
    issue(first);
    issue(second);
    drain();
    verify_lines(line_addr(64), 8, 40);

    // One-beat writes to one beat address, W beats back to back. Were the
    // second given an entry while the first holds the line, both would read
    // one bank row in consecutive cycles. Rounds vary the ID, the beat of the
    // line and a one-cycle lag of the first W beat.
    for (int round = 0; round < 6; round++) begin
      addr = line_addr(200 + 2 * round) + 36'(32 * (round / 3));
      first = make_write(4'(round), addr, 1);
      first.w_lag = round / 4;
      second = make_write(4'(round % 2 == 0 ? round : round + 8), round % 3 == 2 ? addr ^ 36'd32 : addr, 1);
      second.w_lag = 0;
      second.wdata[0] = distinct_beat(first.wdata[0], ctrl.peek(second.addr));
      second.wstrb[0] = 32'(rng.next()) | 32'h0000_0001;
      probe = make_read(4'(round), addr & ~36'd63, 2);
      probe.fetch_delay = 1;
      issue(first);
      issue(second);
      issue(probe);
      drain();
    end
    verify_lines(line_addr(200), 12, 20);

    // a read of its line, tapped before its W beat, returns around that beat
    for (int offset = 0; offset < 8; offset++) begin
      addr = line_addr(100 + 2 * offset);
      probe = make_read(7, addr, 2);
      probe.fetch_delay = offset < 4 ? 0 : -1;
      probe.r_delay = 2 + offset;
      if (offset % 3 == 1)
        probe.inject[1] = 32'h0000_8000;
      first = make_write(8, addr, 2);
      first.w_lag = 3;
      first.b_delay = 1;
      issue(probe);
      issue(first);
      drain();
    end

    // R1: a second write to a line held by a slow read tapped before the first B
    snapshot(line_addr(82), 2, old_data);
    slow = make_read(9, line_addr(82), 2);
    slow.fetch_delay = 0;
    slow.r_delay = 500;
    issue(slow);
    wait_issued(slow);
    first = make_write(10, line_addr(82), 2);
    foreach (first.wdata[index])
      first.wdata[index] = distinct_beat(old_data[index], old_data[index]);
    written = first.wdata;
    issue(first);
    probe = make_read(11, line_addr(80), 2);
    probe.r_delay = 450;
    issue(probe);
    wait_done(first);
    second = make_write(12, line_addr(82), 16);
    foreach (second.wdata[index])
      if (index < 2)
        second.wdata[index] = distinct_beat(old_data[index], written[index]);
    issue(second);
    wait_done(slow);
    drain();
    stale_read(13, line_addr(82), written, probe);
    drain();
    verify_lines(line_addr(80), 12, 20);

    // R7 with a controller that orders reads behind transferred W beats
    snapshot(line_addr(120), 2, old_data);
    slow = make_read(0, line_addr(120), 2);
    slow.fetch_delay = 0;
    slow.r_delay = 700;
    issue(slow);
    wait_issued(slow);
    first = make_write(1, line_addr(120), 2);
    foreach (first.wdata[index])
      first.wdata[index] = distinct_beat(old_data[index], old_data[index]);
    written = first.wdata;
    issue(first);
    wait_done(first);
    cycles(20);
    second = make_write(2, line_addr(120), 2);
    foreach (second.wdata[index])
      second.wdata[index] = distinct_beat(old_data[index], written[index]);
    issue(second);
    while (second.beats_done < 2)
      cycles(1);
    cycles(10);
    if (slow.done)
      fail("bench: the slow read ended before the R7 probes");
    probe = make_read(3, line_addr(120), 2);
    probe.ordered = 1;
    probe.inject[0] = 32'h0001_0000;
    issue(probe);
    stale_read(4, line_addr(120), old_data, third);
    fourth = make_read(5, line_addr(120), 2);
    foreach (written[index]) begin
      fourth.override[index] = written[index];
      fourth.has_override[index] = 1;
      fourth.has_expect[index] = 1;
      fourth.expect_bad[index] = 32'd0;
    end
    issue(fourth);
    wait_done(probe);
    wait_done(third);
    wait_done(fourth);
    if (slow.done)
      fail("bench: the slow read ended before the R7 probes returned");
    wait_done(slow);
    wait_done(second);
    drain();
    stale_read(6, line_addr(120), written, probe);
    drain();

    // only reads tapped before the B may return the old bytes
    snapshot(line_addr(130), 2, old_data);
    probe = make_read(7, line_addr(130), 2);
    probe.fetch_delay = 0;
    probe.r_delay = 60;
    issue(probe);
    wait_issued(probe);
    first = make_write(8, line_addr(130), 2);
    foreach (first.wdata[index])
      first.wdata[index] = distinct_beat(old_data[index], old_data[index]);
    first.b_delay = 3;
    issue(first);
    wait_done(first);
    wait_done(probe);
    if (probe.last_cycle < first.b_cycle)
      fail("bench: the early read ended before the B");
    cycles(40);
    stale_read(9, line_addr(130), old_data, probe);
    drain();
    first = make_write(10, line_addr(132), 2);
    first.wstrb[0] = 32'hFF00_00FF;
    first.wstrb[1] = 32'h0000_FFFF;
    snapshot(line_addr(132), 2, old_data);
    issue(first);
    drain();
    stale_read(11, line_addr(132), old_data, probe);
    drain();

    // R2: B one cycle after wlast while check reads hold the banks
    probe = make_read(12, line_addr(140), 64);
    probe.gapless = 1;
    probe.r_delay = 6;
    corrupt(probe, 5);
    issue(probe);
    wait_issued(probe);
    group.delete();
    for (int index = 0; index < 8; index++) begin
      first = make_write(4'(index), line_addr(150 + 3 * index) + 36'(32 * (index & 1)), 1);
      first.b_delay = 1;
      first.w_lag = index & 1;
      group.push_back(first);
    end
    foreach (group[index]) begin
      snapshot(group[index].addr, 1, old_data);
      group[index].wdata[0] = distinct_beat(old_data[0], old_data[0]);
      issue(group[index]);
    end
    drain();
    foreach (group[index]) begin
      snapshot(group[index].addr, 1, old_data);
      old_data[0] = group[index].wdata[0];
      first = make_write(4'(index), group[index].addr, 1);
      first.b_delay = 1;
      issue(first);
      drain();
      stale_read(4'(index + 8), group[index].addr, old_data, probe);
      drain();
    end
    verify_lines(line_addr(140), 40, 10);

    // Bs of seven other IDs wait in front of the B that frees their line.
    // The second write to line 170 holds back every AW behind it, so none of
    // those Bs can apply before the last one. Each ID takes the last place.
    for (int round = 0; round < 16; round++) begin
      first = make_write(4'(round), line_addr(170), 2);
      first.b_delay = 40;
      issue(first);
      while (first.issue_cycle < 0 || first.beats_done < first.beats())
        cycles(1);
      group.delete();
      for (int index = 0; index < 7; index++) begin
        addr = index == 0 ? line_addr(170) + 36'd32 : line_addr(176 + index);
        second = make_write(4'(round + 1 + index), addr, 1);
        second.w_lag = 0;
        second.b_delay = 1;
        group.push_back(second);
        issue(second);
      end
      wait_done(first);
      foreach (group[index])
        if (group[index].b_cycle < 0 || group[index].b_cycle > first.b_cycle)
          fail("bench: a B of the waiting writes came after the B that frees their line");
      drain();
    end
    verify_lines(line_addr(168), 16, 10);
    check_counters(baseline, "conflict cases");

    // random collisions on eight lines
    mixed_profile(512, 8);
    run_traffic(5000);
    verify_lines(line_addr(512), 64, 10);
    check_log("conflicts", 0);
  endtask

  // AW QUEUE THRESHOLD
  // A write whose B is held back keeps its line's entry, so a second write to that line waits at allocation and
  // the one-beat writes behind it wait in AW order. Throttle then rises on the AW queue's level alone, whatever
  // the table's depth, and their beats stay below the W skid's threshold.
  task automatic measure_aw_threshold(int first_line, output int queued);
    rsb_burst burst;
    rsb_burst writes[$];
    int first;
    first = now + 10;
    for (int index = 0; index < AW_DEPTH + 6; index++) begin
      burst = make_write(4'(index), line_addr(first_line + (index > 0 ? index - 1 : 0)), 1);
      burst.not_before = first + 8 * index;
      burst.w_lag = 0;
      burst.b_delay = 8 * (AW_DEPTH + 6) + 200;
      issue(burst);
      writes.push_back(burst);
    end
    while (throttle !== 1'b1 && now < first + 8 * (AW_DEPTH + 6))
      cycles(1);
    cycles(12);
    queued = 0;
    foreach (writes[index])
      if (index > 0 && writes[index].issue_cycle >= 0)
        queued++;
    if (writes[0].b_cycle >= 0)
      fail("bench: the B that holds the line came before throttle rose");
    note($sformatf("throttle rose after %0d one-beat writes waited behind a held line", queued));
    if (queued != AW_THRESHOLD)
      fail($sformatf("throttle rose after %0d one-beat writes waited behind a held line, so the AW queue's threshold is %0d, not %0d",
                     queued, queued, AW_THRESHOLD));
    drain();
  endtask

  // TABLE DEPTH
  // One-beat writes to distinct lines whose Bs are held back take an entry each. Once the table is full the AWs
  // behind wait at allocation, so throttle rises on the AW queue's level after depth + threshold AWs. They are
  // spaced eight cycles apart, which leaves throttle time to stop the next one.
  task automatic measure_depth(int first_line, int queue_threshold);
    rsb_burst burst;
    rsb_burst writes[$];
    int first;
    int accepted;
    first = now + 10;
    for (int index = 0; index < DEPTH_MAX + 16; index++) begin
      burst = make_write(4'(index), line_addr(first_line + index), 1);
      burst.not_before = first + 8 * index;
      burst.w_lag = 0;
      burst.b_delay = 8 * (DEPTH_MAX + 16) + 200;
      issue(burst);
      writes.push_back(burst);
    end
    while (throttle !== 1'b1 && now < first + 8 * (DEPTH_MAX + 16))
      cycles(1);
    cycles(12);
    accepted = 0;
    foreach (writes[index])
      if (writes[index].issue_cycle >= 0)
        accepted++;
    if (writes[0].b_cycle >= 0)
      fail("bench: a B of the depth probe came before throttle rose");
    table_depth = accepted - queue_threshold;
    note($sformatf("throttle rose after %0d one-beat writes with no B, so the write table has %0d entries", accepted,
                   table_depth));
    if (table_depth < DEPTH_MIN || table_depth > DEPTH_MAX)
      fail_and_stop($sformatf("throttle rose after %0d one-beat writes with no B and an AW queue threshold of %0d, which gives a write table of %0d entries, outside %0d to %0d",
                              accepted, queue_threshold, table_depth, DEPTH_MIN, DEPTH_MAX));
    drain();
  endtask

  // WRITES AT THE B BOUND
  // Writes alone at one beat a cycle with every B exactly b_cycles after its AW. The lines follow one another
  // around the region, so the banks turn beat by beat and a line comes back only after the region's length in
  // cycles. Each AW leads its first W beat by the cycles in its plan, zero included. A lead is cut where it would
  // put the AW ahead of the one before or give five AWs W data outstanding.
  task automatic bound_stream(int b_cycles, int first_line, int line_count, int sizes[$], int leads[$]);
    rsb_burst burst;
    rsb_burst bursts[$];
    int aw_cycles[$];
    int first_beats[$];
    int line;
    int beats;
    int lead;
    int start;
    int finish;
    int open_bursts;
    int high_cycles;
    int first_high;
    int high_burst;
    int late;
    int off_bound;
    int last_beat;

    // PLAN
    start = now + 20;
    finish = start;
    line = 0;
    foreach (sizes[index]) begin
      beats = sizes[index];
      if (((first_line + line) % 64) * 2 + beats > 128)
        beats = 128 - ((first_line + line) % 64) * 2;
      lead = leads[index];
      if (index > 0 && finish - lead <= aw_cycles[index - 1])
        lead = finish - aw_cycles[index - 1] - 1;
      forever begin
        open_bursts = 0;
        for (int other = index > 8 ? index - 8 : 0; other < index; other++)
          if (first_beats[other] + bursts[other].beats() - 1 >= finish - lead)
            open_bursts++;
        if (open_bursts <= 3 || lead == 0)
          break;
        lead--;
      end
      burst = make_write(4'(index), line_addr(first_line + line), beats);
      burst.not_before = finish - lead;
      burst.w_lag = lead;
      burst.b_delay = 100000;
      bursts.push_back(burst);
      aw_cycles.push_back(finish - lead);
      first_beats.push_back(finish);
      finish += beats;
      line = (line + beats / 2) % line_count;
    end
    ctrl.b_deadline = b_cycles;
    engine.max_w_open = 4;
    foreach (bursts[index])
      issue(bursts[index]);

    // STREAM
    high_cycles = 0;
    first_high = -1;
    high_burst = -1;
    while (now < finish) begin
      cycles(1);
      if (throttle === 1'b1 && now >= start) begin
        high_cycles++;
        if (first_high < 0) begin
          first_high = now - start;
          foreach (first_beats[index])
            if (first_beats[index] <= now)
              high_burst = index;
        end
      end
    end
    drain();
    ctrl.b_deadline = 0;

    late = 0;
    off_bound = 0;
    last_beat = start;
    foreach (bursts[index]) begin
      if (bursts[index].last_cycle > last_beat)
        last_beat = bursts[index].last_cycle;
      if (bursts[index].issue_cycle != aw_cycles[index] ||
          bursts[index].last_cycle != first_beats[index] + bursts[index].beats() - 1)
        late++;
      if (bursts[index].b_cycle - bursts[index].issue_cycle != b_cycles)
        off_bound++;
    end
    note($sformatf("%0d bursts, %0d beats in %0d cycles with every B %0d cycles after its AW: throttle high for %0d, %0d bursts off their plan",
                   bursts.size(), finish - start, last_beat + 1 - start, b_cycles, high_cycles, late));
    if (high_cycles > 0)
      fail($sformatf("throttle high for %0d cycles for writes alone with every B %0d cycles after its AW, first in cycle %0d of the stream, in a %0d-beat burst whose AW led its data by %0d cycles",
                     high_cycles, b_cycles, first_high, bursts[high_burst].beats(),
                     first_beats[high_burst] - aw_cycles[high_burst]));
    else if (late > 0)
      fail($sformatf("bench: %0d bursts of the stream left their planned cycles with throttle low", late));
    if (off_bound > 0)
      fail($sformatf("bench: %0d Bs of the stream missed %0d cycles after their AW", off_bound, b_cycles));
  endtask

  // TABLE
  task automatic test_table();
    rsb_burst slow;
    rsb_burst burst;
    rsb_burst outside;
    rsb_burst reads[$];
    rsb_burst writes[$];
    bit [255:0] old_data[$];
    bit [255:0] line_data[$];
    bit [255:0] stale_prior;
    bit [35:0] region;
    rsb_burst probe;
    int sizes[$];
    int leads[$];
    int walk_lines;
    int walk_b_delay;
    counters_t baseline;
    int high_cycles;
    int beats_before;
    int cycles_before;
    int b_cycles;
    real rate;
    int queue_threshold;
    limit_cycles = 100000;
    setup(pick_window());
    read_counters(baseline);
    quiet_profile();
    measure_aw_threshold(96, queue_threshold);
    measure_depth(128, queue_threshold);
    walk_lines = table_depth - 1;

    // R6: a slow read over as many lines as the table has entries holds
    // every entry that its writes open
    slow = make_read(0, line_addr(256), 2 * table_depth);
    slow.fetch_delay = 0;
    slow.r_delay = 900;
    slow.gapless = 1;
    corrupt(slow, 3);
    issue(slow);
    wait_issued(slow);
    high_cycles = throttle_cycles;
    for (int index = 0; index < table_depth + 32; index++) begin
      burst = make_write(4'(1 + index % 15),
                         line_addr(index < table_depth + 8 ? 256 + index % table_depth : 320 + index), 2);
      burst.b_delay = rng.span(1, 8);
      issue(burst);
    end
    wait_done(slow, 4000);
    drain();
    note($sformatf("throttle high for %0d cycles while the table was full", throttle_cycles - high_cycles));
    if (throttle_cycles == high_cycles)
      fail("throttle never rose with every table entry held by a read");

    // Every entry that the read held is freed once it ends, so a new write
    // to each of its lines merges and a read of the old bytes fails.
    snapshot(line_addr(256), 2 * table_depth, old_data);
    for (int line = 0; line < table_depth; line++) begin
      burst = make_write(4'(line), line_addr(256 + line), 2);
      foreach (burst.wdata[index])
        burst.wdata[index] = distinct_beat(old_data[2 * line + index], old_data[2 * line + index]);
      issue(burst);
    end
    drain();
    for (int line = 0; line < table_depth; line++) begin
      line_data = {old_data[2 * line], old_data[2 * line + 1]};
      stale_read(4'(line), line_addr(256 + line), line_data, burst);
    end
    drain();
    verify_lines(line_addr(256), 128, 10);

    // R5 and R11: writes alone at the B bound and eight cycles inside it, with slow reads of other lines
    // outstanding. Two-beat bursts come first with their AWs 0, 1 and 2 cycles ahead of their data, then bursts
    // of 2 to 16 beats with leads of 0 to 6 cycles.
    sizes.delete();
    leads.delete();
    for (int lead = 0; lead <= 2; lead++)
      repeat (300) begin
        sizes.push_back(2);
        leads.push_back(lead);
      end
    repeat (400) begin
      sizes.push_back(rng.chance(40) ? 2 : 2 * rng.span(2, 8));
      leads.push_back(rng.span(0, 6));
    end
    for (int margin = 0; margin <= 8; margin += 8) begin
      reads.delete();
      for (int index = 0; index < 4; index++) begin
        burst = make_read(4'(12 + index), line_addr(960 + 16 * index), 16);
        burst.r_delay = sizes.sum() + 300;
        corrupt(burst, 3);
        issue(burst);
        reads.push_back(burst);
      end
      foreach (reads[index])
        wait_issued(reads[index]);
      bound_stream(2 * table_depth - margin, 384, 512, sizes, leads);
    end
    verify_lines(line_addr(384), 512, 3);

    // R11 outside the conditions: one-beat writes at a 64-byte stride open an entry a beat, so the table fills
    // although each B comes within the limit. With each B a fixed time after its AW the table still sustains its
    // stated rate, which an entry freed late by the table's scan misses. The table must fill with the B eight
    // cycles inside the bound, whatever the entry's life past its B. At B equal to the depth only the rate is
    // held.
    for (int pass = 0; pass < 2; pass++) begin
      b_cycles = pass == 0 ? table_depth : 2 * table_depth - 8;
      ctrl.b_deadline = b_cycles;
      writes.delete();
      for (int index = 0; index < (pass == 0 ? 1800 : 1200); index++) begin
        burst = make_write(4'(index), line_addr(384 + index % 512), 1);
        burst.b_delay = 8 * table_depth;
        issue(burst);
        writes.push_back(burst);
      end
      cycles(600);
      beats_before = ctrl.w_beats;
      cycles_before = now;
      high_cycles = throttle_cycles;
      cycles(1000);
      high_cycles = throttle_cycles - high_cycles;
      rate = real'(ctrl.w_beats - beats_before) / real'(now - cycles_before);
      note($sformatf("one-beat writes with B at %0d cycles: %0d beats in %0d cycles (%.3f a cycle, at least %.3f), throttle high for %0d",
                     b_cycles, ctrl.w_beats - beats_before, now - cycles_before, rate,
                     table_rate(table_depth, b_cycles), high_cycles));
      if (pass == 1 && high_cycles == 0)
        fail($sformatf("throttle never rose for one-beat writes with B at %0d cycles, which fill the table", b_cycles));
      if (rate < table_rate(table_depth, b_cycles))
        fail($sformatf("one-beat writes with B at %0d cycles ran at %.3f beats a cycle, below %.3f", b_cycles, rate,
                       table_rate(table_depth, b_cycles)));
      drain();
      foreach (writes[index])
        if (writes[index].b_cycle - writes[index].issue_cycle != b_cycles) begin
          fail($sformatf("bench: a B of the one-beat writes came %0d cycles after its AW",
                         writes[index].b_cycle - writes[index].issue_cycle));
          break;
        end
    end
    ctrl.b_deadline = 0;
    verify_lines(line_addr(384), 512, 3);

    // long reads with an R beat every cycle while writes go on
    reads.delete();
    for (int index = 0; index < 4; index++) begin
      burst = make_read(4'(index), line_addr(512 + 64 * index), 128);
      burst.gapless = 1;
      burst.r_delay = 8 + index;
      corrupt(burst, 3);
      issue(burst);
      reads.push_back(burst);
    end
    for (int index = 0; index < 40; index++) begin
      burst = make_write(4'(4 + index % 12), line_addr(512 + 8 * int'(rng.below(48))), 16);
      burst.b_delay = rng.span(1, 30);
      burst.w_lag = 0;
      issue(burst);
    end
    drain();
    if (reads[3].last_cycle - reads[0].issue_cycle > 4 * 128 + 40)
      fail("bench: the long reads were not returned one beat a cycle");
    verify_lines(line_addr(512), 384, 2);

    // ENTRY WALK
    // From an empty table the lines of a region take the entries in AW
    // order, so line k of the region sits in entry k, and a write outside
    // the window takes the last entry. The B of every write comes late, so
    // each read below meets an open write. The second pass starts one line
    // higher and sends one line at a time, so each of its lines sits one
    // entry below the freed entry that the first pass left with that line.
    // It also finds the priors and strobes of the first pass still in their
    // stores.
    for (int pass = 0; pass < 2; pass++) begin
      cycles(200);
      region = line_addr(640 + pass);
      walk_b_delay = pass == 0 ? 400 : 1400;
      snapshot(region, 2 * walk_lines, old_data);
      writes.delete();
      if (pass == 0) begin
        for (int line = 0; line < walk_lines; line += 8) begin
          burst = make_write(4'(line / 8), region + 36'(line) * 36'd64,
                             line + 8 <= walk_lines ? 16 : 2 * (walk_lines - line));
          burst.b_delay = walk_b_delay;
          burst.w_lag = 0;
          issue(burst);
          writes.push_back(burst);
        end
      end else begin
        for (int line = 0; line < walk_lines; line++) begin
          burst = make_write(4'(line), region + 36'(line) * 36'd64, 2);
          burst.b_delay = walk_b_delay;
          burst.w_lag = line == 23 ? 80 : 0;
          issue(burst);
          writes.push_back(burst);

          // entry 23 is open and its beats are not yet sent, so only the old
          // bytes pass, not the prior that the first pass left in its entry
          if (line == 23) begin
            wait_issued(burst);
            cycles(8);
            probe = make_read(12, region + 36'(23 * 64 + 32), 1);
            probe.override[0] = stale_prior;
            probe.has_override[0] = 1;
            probe.r_delay = 4;
            issue(probe);
            wait_done(probe);
            if (burst.beats_done > 0)
              fail("bench: the beats of entry 23 were sent before the stale-prior read returned");
          end
          while (burst.beats_done < burst.beats())
            cycles(1);
          cycles(16);
        end
      end

      outside = make_write(9, (base ^ 36'h0_0001_0000) + 36'(900 * 64), 2);
      outside.b_delay = walk_b_delay;
      issue(outside);
      while (!engine.idle())
        cycles(1);
      cycles(30);

      // reads tapped after the merges and before the Bs return the old bytes
      reads.delete();
      for (int entry = 0; entry < walk_lines; entry++) begin
        burst = make_read(4'(entry), region + 36'(entry * 64), 2);
        for (int beat = 0; beat < 2; beat++) begin
          burst.override[beat] = old_data[2 * entry + beat];
          burst.has_override[beat] = 1;
          burst.has_expect[beat] = 1;
          burst.expect_bad[beat] = 32'd0;
        end
        burst.r_delay = 4;
        issue(burst);
        reads.push_back(burst);
      end
      foreach (reads[index])
        wait_done(reads[index]);
      writes.push_back(outside);
      foreach (writes[index])
        if (writes[index].b_cycle >= 0)
          fail("bench: a B of the entry walk came before its reads returned");
      drain();
      stale_prior = old_data[2 * 23 + 1];
    end
    verify_lines(line_addr(640), 128, 3);

    // A write outside the window in entry 15 has the line number of the
    // next writes inside it, and must not hold them back. All bursts keep
    // the throughput conditions and the 48 lines fit the table, so throttle
    // stays low.
    cycles(200);
    ctrl.b_deadline = B_LIMIT;
    engine.max_w_open = 2;
    high_cycles = throttle_cycles;
    burst = make_write(1, line_addr(780), 16);
    burst.b_delay = 60;
    issue(burst);
    burst = make_write(2, line_addr(788), 14);
    burst.b_delay = 60;
    issue(burst);
    outside = make_write(3, (base ^ 36'h0_0001_0000) + 36'(800 * 64), 2);
    outside.b_delay = 200;
    issue(outside);
    for (int index = 0; index < 4; index++) begin
      burst = make_write(4'(4 + index), line_addr(800 + 8 * index), 16);
      burst.b_delay = 20;
      issue(burst);
    end
    drain();
    note($sformatf("writes behind a null entry of the same line: throttle high for %0d cycles",
                   throttle_cycles - high_cycles));
    if (throttle_cycles != high_cycles)
      fail($sformatf("throttle was high for %0d cycles behind a write outside the window",
                     throttle_cycles - high_cycles));
    if (outside.b_cycle - outside.issue_cycle < B_LIMIT - 20)
      fail("bench: the B outside the window came too early to matter");
    ctrl.b_deadline = 0;
    engine.max_w_open = 4;
    verify_lines(line_addr(776), 64, 3);
    check_counters(baseline, "table");
    check_log("table", 0);
  endtask

  // ONE BANK
  task automatic test_onebank();
    rsb_burst burst;
    counters_t baseline;
    int beats_before;
    int cycles_before;
    int high_cycles;
    limit_cycles = 50000;
    setup(pick_window());
    read_counters(baseline);
    quiet_profile();

    // R12: one-beat writes at a 256-byte stride all land in bank 3
    for (int index = 0; index < 512; index++) begin
      burst = make_write(4'(index), base + 36'(index % 256) * 36'd256 + 36'h60, 1);
      burst.b_delay = rng.span(2, 10);
      burst.w_lag = 0;
      issue(burst);
    end
    cycles(100);
    beats_before = ctrl.w_beats;
    cycles_before = now;
    high_cycles = throttle_cycles;
    cycles(400);
    note($sformatf("one-bank writes: %0d beats in %0d cycles, throttle high for %0d", ctrl.w_beats - beats_before,
                   now - cycles_before, throttle_cycles - high_cycles));
    if (throttle_cycles == high_cycles)
      fail("throttle never rose for a write stream to one bank");
    drain();

    // check reads of that bank every cycle, with writes to it going on
    for (int index = 0; index < 256; index++) begin
      burst = make_read(4'(index), base + 36'((index * 37) % 256) * 36'd256 + 36'h60, 1);
      burst.r_delay = 3;
      corrupt(burst, 5);
      issue(burst);
      if (index % 2 == 0) begin
        burst = make_write(4'(index), base + 36'((index * 11) % 256) * 36'd256 + 36'h60, 1);
        burst.b_delay = 2;
        burst.w_lag = 0;
        issue(burst);
      end
    end
    drain();

    // read every row of the bank back
    for (int index = 0; index < 256; index++) begin
      burst = make_read(4'(index), base + 36'(index) * 36'd256 + 36'h60, 1);
      burst.r_delay = 2;
      corrupt(burst, 4);
      issue(burst);
    end
    drain();
    verify_lines(base, 128, 2);
    check_counters(baseline, "one bank");
    check_log("onebank", 0);
  endtask

  // THROTTLE
  task automatic test_throttle();
    rsb_burst burst;
    rsb_burst slow;
    rsb_burst group[$];
    counters_t baseline;
    int high_cycles;
    int peak_reads;
    limit_cycles = 50000;
    throttle_lag = 2;
    setup(pick_window());
    read_counters(baseline);
    quiet_profile();

    // four 16-beat AWs in a row, then their data
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 4; index++) begin
        burst = make_write(4'(index + 4 * (round % 2)), line_addr(round < 2 ? 64 * round + 8 * index : 128), 16);
        burst.w_lag = index == 0 ? 6 : 0;
        burst.b_delay = rng.span(1, 10);
        issue(burst);
      end
      drain();
    end
    verify_lines(line_addr(0), 136, 5);

    // reads past the tracker threshold
    high_cycles = throttle_cycles;
    for (int index = 0; index < 72; index++) begin
      burst = make_read(4'(index), line_addr(200 + 2 * index), 2);
      burst.r_delay = 300;
      corrupt(burst, 10);
      issue(burst);
    end
    drain();
    if (throttle_cycles == high_cycles)
      fail("throttle never rose with 72 reads outstanding");

    // From here the engine answers throttle as late as the contract allows,
    // with four more transfers after the one that crosses a threshold, so
    // 64 reads are outstanding at once.
    throttle_lag = 3;
    peak_reads = 0;
    for (int index = 0; index < 72; index++) begin
      burst = make_read(4'(index), line_addr(300 + 2 * index), 2);
      burst.r_delay = 300;
      corrupt(burst, 30);
      issue(burst);
    end
    while (!engine.idle() || !ctrl.idle()) begin
      cycles(1);
      if (ctrl.reads_open > peak_reads)
        peak_reads = ctrl.reads_open;
    end
    drain();
    note($sformatf("%0d reads outstanding at most with the engine at its slowest response", peak_reads));
    if (peak_reads != 64)
      fail($sformatf("bench: %0d reads outstanding at most, 64 intended", peak_reads));

    // W skid and AW queue filling behind a write that waits for its entry
    slow = make_read(0, line_addr(400), 2);
    slow.fetch_delay = 0;
    slow.r_delay = 500;
    issue(slow);
    wait_issued(slow);
    burst = make_write(1, line_addr(400), 2);
    issue(burst);
    wait_done(burst);
    high_cycles = throttle_cycles;
    burst = make_write(2, line_addr(400), 16);
    burst.w_lag = 0;
    issue(burst);
    for (int index = 0; index < 8; index++) begin
      burst = make_write(4'(3 + index), line_addr(416 + 8 * index), 16);
      burst.w_lag = 0;
      burst.b_delay = rng.span(1, 4);
      issue(burst);
    end
    for (int index = 0; index < 8; index++) begin
      burst = make_read(4'(3 + index), line_addr(480 + 2 * index), 2);
      corrupt(burst, 20);
      issue(burst);
    end
    wait_done(slow, 2000);
    drain();
    if (throttle_cycles == high_cycles)
      fail("throttle never rose behind a write waiting for its entry");
    verify_lines(line_addr(400), 96, 5);

    // random traffic with the engine at its slowest response
    mixed_profile(600, 64);
    sink_mode = 0;
    traffic.reads_target = 40;
    traffic.r_delay_max = 200;
    engine.aw_gap_percent = 0;
    engine.ar_gap_percent = 0;
    engine.w_gap_percent = 0;
    ctrl.w_stall_percent = 0;
    ready_stall_percent = 0;
    run_traffic(4000);
    throttle_lag = 2;
    verify_lines(line_addr(576), 128, 5);
    check_counters(baseline, "throttle");
    check_log("throttle", 0);
  endtask

  // UNSUPPORTED BURSTS AND ERRORS
  task automatic rewrite_and_arm(bit [35:0] first, int lines);
    rsb_burst burst;
    for (int line = 0; line < lines; line += 8) begin
      burst = make_write(4'(line / 8), first + 36'(line) * 36'd64, lines - line >= 8 ? 16 : 2 * (lines - line));
      issue(burst);
    end
    drain();
    arm_block(1);
  endtask

  task automatic expect_disarmed(string what);
    ring_settle();
    expect_register(REG_STATUS, 32'hB, 32'h9, what);
  endtask

  // Every R beat of the read has SLVERR and its READ_ERROR record must show the beat's transfer address
  task automatic error_read(bit [3:0] id, bit [35:0] addr, bit [1:0] kind, bit [2:0] size, int beats);
    rsb_burst burst;
    burst = make_read(id, addr, beats);
    burst.kind = kind;
    burst.size = size;
    burst.complete();
    foreach (burst.rresp[index])
      burst.rresp[index] = 2'd2;
    issue(burst);
    drain();
  endtask

  task automatic test_errors();
    rsb_burst burst;
    rsb_burst probe;
    bit [255:0] old_data[$];
    counters_t baseline;
    bit [35:0] addr;
    limit_cycles = 50000;
    setup(pick_window());
    read_counters(baseline);
    quiet_profile();

    // unsupported reads keep their ID's order
    burst = make_read(1, line_addr(10) + 36'd16, 4);
    burst.size = 3'd4;
    corrupt(burst, 100);
    issue(burst);
    burst = make_read(1, line_addr(12), 2);
    burst.inject[1] = 32'h8000_0001;
    issue(burst);
    drain();
    burst = make_read(2, line_addr(14), 4);
    burst.kind = 2'd0;
    corrupt(burst, 100);
    issue(burst);
    drain();
    burst = make_read(3, line_addr(16), 4);
    burst.kind = 2'd2;
    burst.size = 3'd3;
    burst.addr = line_addr(16) + 36'd8;
    corrupt(burst, 100);
    issue(burst);
    drain();

    // an INCR read of 128 beats is checked to its end
    burst = make_read(3, line_addr(128), 128);
    burst.inject[100] = 32'h0000_0100;
    burst.inject[127] = 32'h4000_0000;
    issue(burst);
    drain();

    // WRAP bursts
    burst = make_write(4, line_addr(20) + 36'd96, 4);
    burst.kind = 2'd2;
    issue(burst);
    drain();
    burst = make_read(4, line_addr(20) + 36'd64, 8);
    burst.kind = 2'd2;
    burst.inject[5] = 32'h0000_0002;
    issue(burst);
    drain();

    // read errors, with the data corrupted too
    burst = make_read(5, line_addr(24), 4);
    burst.rresp[1] = 2'd2;
    burst.inject[1] = 32'hFFFF_0000;
    burst.rresp[3] = 2'd3;
    burst.inject[2] = 32'h0000_0010;
    issue(burst);
    drain();

    // Read errors of FIXED and narrow reads carry each transfer's own address: the start address for every
    // beat of a FIXED burst, else the start and then the aligned address stepped by the size, wrapping at the
    // burst's boundary for WRAP.
    error_read(3, base + 36'h1240, 2'd0, 3'd5, 4);
    error_read(6, base + 36'hC020, 2'd1, 3'd1, 4);
    error_read(7, base + 36'h2348, 2'd2, 3'd2, 4);
    error_read(8, base + 36'h3456, 2'd1, 3'd2, 4);
    error_read(9, base + 36'h5A18, 2'd2, 3'd3, 4);
    error_read(10, base + 36'h6E0B, 2'd1, 3'd0, 8);

    // write error: the shadow keeps the new data
    snapshot(line_addr(30), 2, old_data);
    burst = make_write(6, line_addr(30), 2);
    foreach (burst.wdata[index])
      burst.wdata[index] = distinct_beat(old_data[index], old_data[index]);
    burst.bresp = 2'd2;
    issue(burst);
    drain();
    probe = make_read(6, line_addr(30), 2);
    issue(probe);
    drain();
    stale_read(7, line_addr(30), old_data, probe);
    drain();

    // R beat and B with no request of their ID
    ctrl.spurious_r.push_back('{4'd9, 2'd0});
    cycles(40);
    ctrl.spurious_b.push_back('{4'd10, 2'd0});
    cycles(40);
    burst = make_write(11, line_addr(32), 2);
    burst.b_delay = 30;
    issue(burst);
    wait_issued(burst);
    ctrl.spurious_b.push_back('{4'd12, 2'd0});
    drain();

    // outside the window nothing is compared and nothing changes
    burst = make_write(8, base ^ 36'h0_0001_0040, 2);
    issue(burst);
    burst = make_read(8, base ^ 36'h0_0001_0040, 2);
    corrupt(burst, 100);
    issue(burst);
    drain();
    burst = make_read(9, line_addr(1), 2);
    burst.inject[0] = 32'h0000_0004;
    issue(burst);
    drain();
    check_counters(baseline, "errors");

    // an INCR write of 17 beats disarms checking
    addr = line_addr(40);
    read_counters(baseline);
    burst = make_write(1, addr, 17);
    issue(burst);
    drain();
    expect_disarmed("after a 17-beat write");
    burst = make_read(2, addr, 16);
    corrupt(burst, 50);
    issue(burst);
    burst = make_read(3, addr + 36'd512, 2);
    issue(burst);
    drain();
    check_counters(baseline, "17-beat write");
    rewrite_and_arm(addr, 10);
    verify_lines(addr, 10, 30);

    // narrow and FIXED writes disarm it too
    burst = make_write(2, line_addr(50) + 36'd4, 4);
    burst.size = 3'd2;
    foreach (burst.wstrb[index])
      burst.wstrb[index] = 32'hF << (burst.beat_addr(index) & 36'h1C);
    issue(burst);
    drain();
    expect_disarmed("after a narrow write");
    burst = make_read(3, line_addr(50), 2);
    corrupt(burst, 100);
    issue(burst);
    drain();
    rewrite_and_arm(line_addr(50), 2);
    burst = make_write(3, line_addr(52), 2);
    burst.kind = 2'd0;
    issue(burst);
    drain();
    expect_disarmed("after a FIXED write");
    rewrite_and_arm(line_addr(52), 2);
    verify_lines(line_addr(48), 8, 30);
    check_log("errors");
  endtask

  // RESETS
  // Records for the log, one read of 16 beats with every beat corrupted
  task automatic make_records(int count, int first_line);
    rsb_burst burst;
    for (int index = 0; index < count; index += 16) begin
      burst = make_read(4'(index / 16), line_addr(first_line + index / 2), count - index >= 16 ? 16 : count - index);
      for (int beat = 0; beat < burst.beats(); beat++)
        burst.inject[beat] = 32'd1 << ((index + beat) % 32);
      issue(burst);
      drain();
    end
  endtask

  task automatic spurious_responses(int count);
    for (int index = 0; index < count; index++) begin
      ctrl.spurious_r.push_back('{4'(index), 2'd0});
      ctrl.spurious_b.push_back('{4'(index + 8), 2'd0});
    end
  endtask

  task automatic background_traffic();
    quiet_profile();
    traffic.first_line = 256;
    traffic.line_count = 512;
    traffic.whole_lines = 0;
    traffic.min_beats = 1;
    traffic.full_strobe_percent = 70;
    traffic.reads_target = 20;
    traffic.r_delay_max = 80;
    traffic.b_delay_max = 60;
    traffic.early_fetch_percent = 30;
    ctrl.interleave = 1;
    traffic.enabled = 1;
  endtask

  // The port idles after old traffic, the block is started, and the window written
  task automatic restart(bit [19:0] window_value, bit first_cycle_write);
    rsb_burst burst;
    rsb_burst probe;
    bit [255:0] old_data[$];
    drain();
    start_block(window_value);
    if (first_cycle_write) begin
      snapshot(line_addr(900), 2, old_data);
      burst = make_write(2, line_addr(900), 2);
      foreach (burst.wdata[index])
        burst.wdata[index] = distinct_beat(old_data[index], old_data[index]);
      burst.w_lag = 0;
      burst.b_delay = 1;
      probe = make_read(2, line_addr(900), 2);
      issue(burst);
      issue(probe);
    end
    fill_window();
    arm_block(1);
    if (first_cycle_write) begin
      burst = make_write(2, line_addr(900), 2);
      issue(burst);
      drain();
      old_data = burst.wdata;
      burst = make_write(2, line_addr(900), 2);
      issue(burst);
      drain();
      stale_read(3, line_addr(900), old_data, probe);
      drain();
    end
  endtask

  task automatic checked_traffic(int length);
    background_traffic();
    traffic.inject_percent = 2;
    traffic.read_error_percent = 1;
    run_traffic(length);
    traffic.inject_percent = 0;
    traffic.read_error_percent = 0;
  endtask

  task automatic test_resets();
    bit [63:0] records[$];
    bit [31:0] value;
    int ticket;
    rsb_burst burst;
    limit_cycles = 90000;
    setup(pick_window());

    // R8: log pointers at 50 written and 37 read
    make_records(50, 0);
    read_log(37, records);
    foreach (records[index])
      if (records[index] !== model.log_records[index])
        fail($sformatf("log record %0d is %016h, expected %016h", index, records[index], model.log_records[index]));
    repeat (37)
      void'(model.log_records.pop_front());
    check_log("before the core reset", 0);

    // core reset alone in mid-traffic
    note("core reset alone");
    background_traffic();
    cycles(400);
    burst = make_write(2, line_addr(100), 2);
    burst.b_delay = 300;
    issue(burst);
    wait_issued(burst);
    cycles(20);
    core_reset_request = 1;
    cycles(20);
    ring_write(REG_CONTROL, START | ARM);
    repeat (40) @(posedge ring_clk);
    expect_register(REG_STATUS, 32'h8, 32'h0, "CORE_READY during the core reset");
    core_reset_request = 0;
    cycles(1);
    spurious_responses(6);
    cycles(200);
    ring_settle();
    expect_register(REG_STATUS, 32'hB, 32'h8, "after the core reset, before START");
    check_log("after the core reset", 0);
    traffic.enabled = 0;

    // R9: the old B arrives while stopped, ID 2 is used again after START
    note("restart after the core reset");
    restart(window, 1);
    checked_traffic(1500);

    // a one-cycle core reset with failing beats in the check pipeline
    note("short core reset");
    burst = make_read(5, line_addr(200), 32);
    burst.gapless = 1;
    burst.r_delay = 4;
    for (int beat = 0; beat < 32; beat++)
      burst.inject[beat] = 32'd1 << beat;
    issue(burst);
    while (burst.beats_done < 16)
      cycles(1);
    core_reset_request = 1;
    cycles(1);
    core_reset_request = 0;
    cycles(40);
    ring_settle();
    expect_register(REG_FAIL_COUNT, 32'hFFFF_FFFF, 32'h0, "FAIL_COUNT after a short core reset");
    expect_register(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after a short core reset");
    expect_register(REG_UNSUPPORTED_COUNT, 32'hFFFF_FFFF, 32'h0, "UNSUPPORTED_COUNT after a short core reset");
    expect_register(REG_CHECKED_BEATS, 32'hFFFF_FFFF, 32'h0, "CHECKED_BEATS after a short core reset");
    expect_register(REG_STATUS, 32'hB, 32'h8, "after a short core reset");
    restart(window, 0);

    // both together empty the log
    note("both resets");
    make_records(20, 0);
    background_traffic();
    cycles(300);
    traffic.enabled = 0;
    @(posedge ring_clk);
    ring_reset_request = 1;
    core_reset_request = 1;
    repeat (10) @(posedge ring_clk);
    ticket = ring_send(command(0, 0, 0, REG_LOG_STATUS), 32'd0, 0, 0);
    ring_reset_request = 0;
    core_reset_request = 0;
    ring_wait(ticket, value);
    if (value[7:0] != 8'd0)
      fail($sformatf("LOG_STATUS %08h after both resets", value));
    model.log_clear();
    expect_register(REG_LOG_LOW, 32'hFFFF_FFFF, 32'h0, "LOG_LOW after both resets");
    restart(window, 0);
    checked_traffic(1000);
    check_log("after both resets");

    // LOG_CLEAR through the handshake
    note("log clear");
    make_records(24, 0);
    ring_write(REG_CONTROL, START | ARM | LOG_CLEAR);
    for (int poll = 0; poll < 40; poll++) begin
      ring_read(REG_CONTROL, value);
      if (!value[2])
        break;
    end
    if (value[2])
      fail("LOG_CLEAR still reads 1");
    wait_not_busy("log clear");
    model.log_clear();
    check_log("after LOG_CLEAR");
    checked_traffic(600);

    // ring reset alone in mid-traffic, with records read from the log
    note("ring reset alone");
    make_records(30, 0);
    read_log(20, records);
    foreach (records[index])
      if (records[index] !== model.log_records[index])
        fail($sformatf("log record %0d is %016h, expected %016h", index, records[index], model.log_records[index]));
    repeat (20)
      void'(model.log_records.pop_front());
    background_traffic();
    cycles(300);
    @(posedge ring_clk);
    ring_reset_request = 1;
    model.ring_reset(now + 100000);
    repeat (10) @(posedge ring_clk);
    ticket = ring_send(command(0, 0, 0, REG_ID), 32'd0, 0, 0);
    ring_reset_request = 0;
    ring_wait(ticket, value);
    if (value !== 32'h5253_4201)
      fail($sformatf("ID read in the third ring cycle after the reset gave %08h", value));
    repeat (48) @(posedge ring_clk);
    model.stopped();
    ring_settle();
    expect_register(REG_STATUS, 32'hB, 32'h8, "after the ring reset");
    expect_register(REG_CONTROL, 32'h7, 32'h0, "CONTROL after the ring reset");
    expect_register(REG_WINDOW, 32'hF_FFFF, 32'h0, "WINDOW after the ring reset");
    spurious_responses(4);
    drain();
    check_log("after the ring reset", 0);
    restart(window ^ 20'h0_0101, 0);
    checked_traffic(1500);
    check_log("after the one-domain resets");
  endtask

  // COMMANDS DURING A CORE RESET
  // A CONTROL frame comes while core_rst_n is low, its command word in ring cycle command_cycle after the pin
  // fell. The pin rises rise_cycles core cycles after the ring edge that samples the data word. The command must
  // be lost, so the block stays stopped and a LOG_CLEAR leaves the log as it was.
  task automatic command_in_reset(bit [31:0] value, int command_cycle, int rise_cycles, string what);
    int ticket;
    bit [31:0] reply;
    ring_slip_ns = real'(rng.below(1250)) / 1000.0;
    @(posedge ring_clk);
    core_reset_request = 1;
    ticket = ring_send(command(1, 0, 0, REG_CONTROL), value, command_cycle, 0);
    while (ring_data_ticket != ticket)
      @(posedge ring_clk);
    repeat (rise_cycles)
      @(posedge core_clk);
    core_reset_request = 0;
    ring_wait(ticket, reply);
    repeat (100) @(posedge ring_clk);
    expect_register(REG_STATUS, 32'hB, 32'h8, what);
    expect_register(REG_CONTROL, 32'h7, value & (START | ARM), what);
    log_kept(what);
  endtask

  // A clear that was applied in error empties the log, and the model follows so that one fault gives one message
  task automatic log_kept(string what);
    bit [31:0] status;
    ring_read(REG_LOG_STATUS, status);
    if (status[7:0] != 8'(model.log_records.size())) begin
      fail($sformatf("%s: LOG_STATUS %08h, the log held %0d records", what, status, model.log_records.size()));
      if (status[7:0] == 8'd0)
        model.log_clear();
    end
  endtask

  // SHORT CORE RESETS
  // A slip that keeps the ring edges at least 20 ps from every core edge, so that the bench can count core
  // edges against a ring edge without a tie
  function automatic real safe_slip();
    real phase;
    real slip;
    real moved;
    phase = $realtime - 0.1;
    phase = phase - period_ns / 2.0 * $floor(phase / (period_ns / 2.0));
    slip = real'(rng.below(1250)) / 1000.0;
    forever begin
      moved = phase + slip;
      moved = moved - period_ns / 2.0 * $floor(moved / (period_ns / 2.0));
      if (moved > 0.02 && moved < period_ns / 2.0 - 0.02)
        return slip;
      slip = slip + 0.05;
    end
  endfunction

  int ready_first;                   // earliest STATUS read after a rise that showed CORE_READY, in ring cycles
  int ready_last;

  // A CONTROL frame is sent and core_rst_n falls so that lead core edges, the fall included, come before the
  // ring edge that samples the data word. A lead of zero or less puts the fall after that edge. The pin stays low
  // for pulse core cycles. The command must not be in effect once CORE_READY is back. With apply_next set, a
  // START and ARM written right after the first STATUS read that shows CORE_READY must be applied.
  task automatic short_reset_command(bit [31:0] value, int pulse, int lead, bit apply_next, string what);
    int ticket;
    int edges;
    int fall_ring;
    int rise_ring;
    int asked;
    real sample;
    bit [31:0] status;
    bit [31:0] reply;
    ring_slip_ns = safe_slip();
    repeat (3) @(posedge ring_clk);
    if (ring_tx.size() != 0)
      fail("bench: the ring was busy before a short core reset");

    // data word sampled eight ring edges on
    ticket = ring_send(command(1, 0, 0, REG_CONTROL), value, 6, 0);
    sample = $realtime + 8.0 * 5.0;
    forever begin
      @(posedge core_clk);
      edges = int'($ceil((sample - ($realtime + period_ns / 2.0)) / period_ns));
      if (edges <= lead)
        break;
    end
    if (edges != lead)
      fail($sformatf("bench: %0d core edges before the data word, %0d planned", edges, lead));
    core_reset_request = 1;
    fall_ring = ring_cycle;
    repeat (pulse)
      @(posedge core_clk);
    core_reset_request = 0;
    rise_ring = ring_cycle;
    ring_wait(ticket, reply);
    if (!ring_data_pin.exists(ticket) || ring_data_pin[ticket] !== (lead > 0 ? 1'b0 : 1'b1))
      fail($sformatf("bench: %s, but core_rst_n was %b when its data word was sampled", what,
                     ring_data_pin.exists(ticket) ? ring_data_pin[ticket] : 1'bx));
    ring_data_pin.delete(ticket);

    // CORE_READY has fallen four ring cycles after the pin, and is back 16 after it rose
    while (ring_cycle < fall_ring + 5 || ring_cycle < rise_ring)
      @(posedge ring_clk);
    forever begin
      asked = ring_cycle;
      ring_read(REG_STATUS, status);
      if (status[3]) begin
        ready_first = asked - rise_ring < ready_first ? asked - rise_ring : ready_first;
        ready_last = asked - rise_ring > ready_last ? asked - rise_ring : ready_last;
        break;
      end
      if (asked > rise_ring + 17) begin
        fail($sformatf("%s: CORE_READY still low %0d ring cycles after the pin rose", what, asked - rise_ring));
        break;
      end
    end

    // first access once CORE_READY is set
    if (apply_next) begin
      ring_write(REG_CONTROL, START | ARM);
      wait_not_busy("START and ARM after CORE_READY");
      ring_settle();
      expect_register(REG_STATUS, 32'hB, 32'hB, $sformatf(
          "%s: START and ARM written right after the STATUS read %0d ring cycles after the pin rose", what,
          asked - rise_ring));
      model.start(window);
      model.arm(1);
      halted_after_reset = 0;
      expect_register(REG_CONTROL, 32'h7, START | ARM, what);
      log_kept(what);
      ring_write(REG_CONTROL, 32'd0);
      wait_not_busy("stop after the reset");
      model.stopped();
      return;
    end

    repeat (100) @(posedge ring_clk);
    expect_register(REG_STATUS, 32'hB, 32'h8, what);
    expect_register(REG_CONTROL, 32'h7, value & (START | ARM), what);
    log_kept(what);
  endtask

  task automatic short_reset_trials();
    string what;
    bit [31:0] value;
    int pulse;
    int lead;
    int trial;
    int leads[4];
    int leads_before[10] = '{0, -1, -2, -3, -4, -6, -8, -10, -12, -14};
    int long_pulses[4] = '{13, 16, 20, 24};
    ready_first = 1000;
    ready_last = -1;

    // Pulses of 3 to 12 core cycles, the rise just after the data word, the fall just before it and one at
    // random, then one at random with a command right after CORE_READY
    trial = 0;
    for (pulse = 3; pulse <= 12; pulse++) begin
      leads = '{pulse, 1, rng.span(1, pulse), rng.span(1, pulse)};
      foreach (leads[index]) begin
        value = trial % 2 == 0 ? START | ARM : START | ARM | LOG_CLEAR;
        what = $sformatf("CONTROL %0h in a core reset of %0d core cycles that fell in core cycle %0d before its data word was sampled",
                         value, pulse, leads[index]);
        short_reset_command(value, pulse, leads[index], index == 3, what);
        trial++;
      end
    end

    // Every lead again for pulses of 3 to 6, which the ring side may never see
    for (pulse = 3; pulse <= 6; pulse++)
      for (lead = 1; lead <= pulse; lead++) begin
        value = trial % 2 == 0 ? START | ARM : START | ARM | LOG_CLEAR;
        what = $sformatf("CONTROL %0h in a core reset of %0d core cycles that fell in core cycle %0d before its data word was sampled",
                         value, pulse, lead);
        short_reset_command(value, pulse, lead, 0, what);
        trial++;
      end

    // a few longer pulses
    foreach (long_pulses[index])
      for (int round = 0; round < 2; round++) begin
        pulse = long_pulses[index];
        lead = round == 0 ? pulse : rng.span(1, pulse);
        value = round == 0 ? START | ARM : START | ARM | LOG_CLEAR;
        what = $sformatf("CONTROL %0h in a core reset of %0d core cycles that fell in core cycle %0d before its data word was sampled",
                         value, pulse, lead);
        short_reset_command(value, pulse, lead, 0, what);
      end

    // commands just before the fall, applied and undone, or lost
    foreach (leads_before[index]) begin
      pulse = rng.span(3, 8);
      what = $sformatf("CONTROL 3 whose data word was sampled in core cycle %0d before a core reset of %0d core cycles",
                       1 - leads_before[index], pulse);
      short_reset_command(START | ARM, pulse, leads_before[index], 0, what);
    end
    note($sformatf("short core resets: CORE_READY read 1 in STATUS reads sent %0d to %0d ring cycles after the pin rose",
                   ready_first, ready_last));
  endtask

  task automatic test_commands();
    string what;
    bit [31:0] value;
    limit_cycles = 150000;
    setup(pick_window());
    make_records(12, 0);

    // idle port, block stopped with CONTROL = 0 before the reset
    for (int trial = 0; trial < 12; trial++) begin
      value = trial % 2 == 0 ? START | ARM : START | ARM | LOG_CLEAR;
      ring_write(REG_CONTROL, START | ARM);
      wait_not_busy("start before the reset");
      model.start(window);
      model.arm(1);
      halted_after_reset = 0;
      ring_write(REG_CONTROL, 32'd0);
      wait_not_busy("stop before the reset");
      model.stopped();
      what = $sformatf("CONTROL %0h written in ring cycle %0d of a core reset, the pin rising %0d core cycles after its data word",
                       value, 4 + trial % 7, trial < 7 ? 8 + trial : 16 + 2 * (trial - 7));
      command_in_reset(value, 4 + trial % 7, trial < 7 ? 8 + trial : 16 + 2 * (trial - 7), what);
    end
    short_reset_trials();

    // in mid-traffic, a core reset of 20 core cycles, with W beats of AWs from before it still to come
    restart(window, 0);
    for (int trial = 0; trial < 2; trial++) begin
      value = trial == 0 ? START | ARM : START | ARM | LOG_CLEAR;
      background_traffic();
      cycles(300);
      mid_traffic_reset(value);
      traffic.enabled = 0;
      restart(window, 0);
      checked_traffic(1000);
      check_log($sformatf("traffic after a core reset with CONTROL %0h written during it", value), 0);
    end
  endtask

  task automatic mid_traffic_reset(bit [31:0] value);
    int ticket;
    int fall;
    bit [31:0] reply;
    string what;
    ring_slip_ns = real'(rng.below(1250)) / 1000.0;
    @(posedge ring_clk);
    core_reset_request = 1;
    ticket = ring_send(command(1, 0, 0, REG_CONTROL), value, 1, 0);
    while (core_rst_n !== 1'b0)
      @(posedge core_clk);
    fall = core_reset_fall;
    while (now < fall + 19)
      @(posedge core_clk);
    core_reset_request = 0;
    if (ring_data_ticket != ticket)
      fail("bench: the CONTROL frame came after the core reset");
    ring_wait(ticket, reply);
    what = $sformatf("CONTROL %0h written in a core reset of 20 core cycles in mid-traffic, its data word sampled %0d core cycles before the pin rose",
                     value, fall + 20 - (ring_data_cycle + 2));
    note(what);
    repeat (100) @(posedge ring_clk);
    expect_register(REG_STATUS, 32'hB, 32'h8, what);
    log_kept(what);
  endtask

  // REGISTER RING
  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] reply;
    bit [31:0] cmd;
    bit [31:0] data;
    bit [31:0] saved[int];
    bit [7:0] unused[$];
    bit [63:0] records[$];
    int tickets[$];
    counters_t baseline;
    limit_cycles = 60000;

    // identity, and the reset values of the configuration
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h5253_4201, "ID");
    expect_register(REG_CONTROL, 32'h7, 32'h0, "CONTROL after power-up");
    expect_register(REG_WINDOW, 32'hF_FFFF, 32'h0, "WINDOW after power-up");
    ring_settle();
    expect_register(REG_STATUS, 32'hF, 32'h8, "STATUS after power-up");
    expect_register(REG_LOG_STATUS, 32'hFFFF_00FF, 32'h0, "LOG_STATUS after power-up");

    // WINDOW and CONTROL hold what is written
    for (int index = 0; index < 6; index++) begin
      value = index == 0 ? 32'h000F_FFFF : index == 1 ? 32'h0 : 32'(rng.below(32'h10_0000));
      ring_write(REG_WINDOW, value);
      expect_register(REG_WINDOW, 32'hF_FFFF, value, "WINDOW");
      wait_not_busy("WINDOW write");
    end
    ring_write(REG_CONTROL, START);
    expect_register(REG_CONTROL, 32'h7, START, "CONTROL");
    wait_not_busy("CONTROL write");
    ring_settle();
    expect_register(REG_STATUS, 32'hF, 32'h9, "STATUS after START");
    ring_write(REG_CONTROL, 32'h0);
    wait_not_busy("stop");
    ring_settle();
    expect_register(REG_STATUS, 32'hF, 32'h8, "STATUS after stop");

    // read-only and unused addresses
    for (int address = 0; address <= 8'h0A; address++)
      if (address != REG_CONTROL && address != REG_WINDOW) begin
        ring_read(8'(address), saved[address]);
      end
    for (int address = 0; address <= 8'h0A; address++)
      if (address != REG_CONTROL && address != REG_WINDOW && address != REG_LOG_HIGH)
        ring_write(8'(address), 32'(rng.next()));
    ring_settle();
    for (int address = 0; address <= 8'h0A; address++)
      if (address != REG_CONTROL && address != REG_WINDOW)
        expect_register(8'(address), 32'hFFFF_FFFF, saved[address], "read-only register after a write");
    unused = '{8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hAA, 8'hFE, 8'hFF};
    foreach (unused[index]) begin
      ring_write(unused[index], 32'hFFFF_FFFF);
      expect_register(unused[index], 32'hFFFF_FFFF, 32'h0, "unused address");
    end

    // frames for other nodes, responses passing through, and gaps between words
    for (int index = 0; index < 40; index++) begin
      cmd = command(rng.chance(50), 0, rng.span(1, 63), 8'(rng.below(12)));
      data = 32'(rng.next());
      if (index % 4 == 3)
        cmd[30] = 1'b1;
      if (index % 5 == 4)
        cmd[29:24] = 6'd0;
      if (cmd[30] || cmd[29:24] != 6'd0)
        tickets.push_back(ring_send(cmd, data, rng.span(0, 3), rng.span(0, 3)));
    end
    foreach (tickets[index])
      ring_wait(tickets[index], reply);
    tickets.delete();
    expect_register(REG_WINDOW, 32'hF_FFFF, value, "WINDOW after frames for other nodes");
    expect_register(REG_CONTROL, 32'h7, 32'h0, "CONTROL after frames for other nodes");
    for (int index = 0; index < 8; index++)
      tickets.push_back(ring_send(command(0, 0, 0, REG_ID), 32'(rng.next()), 0, 0));
    foreach (tickets[index]) begin
      ring_wait(tickets[index], reply);
      if (reply !== 32'h5253_4201)
        fail($sformatf("back-to-back ID read gave %08h", reply));
    end
    tickets.delete();
    ring_frame(command(0, 0, 0, REG_ID) | 32'h0000_5500, 32'h0, reply);
    ring_frame(command(0, 0, 0, REG_ID), 32'h0, reply);

    // counters and the log with checking armed
    setup(pick_window());
    read_counters(baseline);
    make_records(40, 0);
    verify_lines(line_addr(64), 64, 5);
    check_counters(baseline, "ring");
    ring_settle();
    ring_read(REG_LOG_STATUS, value);
    if (value[7:0] != 8'(model.log_records.size()))
      fail($sformatf("LOG_STATUS %08h, expected %0d records", value, model.log_records.size()));
    for (int index = 0; index < 3; index++) begin
      ring_read(REG_LOG_LOW, value);
      if (value !== model.log_records[0][31:0])
        fail($sformatf("LOG_LOW %08h, expected %08h", value, model.log_records[0][31:0]));
    end
    ring_read(REG_LOG_HIGH, value);
    if (value !== model.log_records[0][63:32])
      fail($sformatf("LOG_HIGH %08h, expected %08h", value, model.log_records[0][63:32]));
    void'(model.log_records.pop_front());
    for (int index = 0; index < 3; index++) begin
      ring_read(REG_LOG_HIGH, value);
      if (value !== model.log_records[0][63:32])
        fail($sformatf("LOG_HIGH %08h, expected %08h", value, model.log_records[0][63:32]));
      void'(model.log_records.pop_front());
    end
    check_log("ring");

    // a command while the core is in reset is lost
    core_reset_request = 1;
    cycles(10);
    ring_write(REG_CONTROL, START);
    repeat (40) @(posedge ring_clk);
    expect_register(REG_STATUS, 32'h8, 32'h0, "CORE_READY during the core reset");
    core_reset_request = 0;
    ring_settle();
    expect_register(REG_STATUS, 32'hB, 32'h8, "STATUS after a command lost in the core reset");
    start_block(window);
    fill_window();
    arm_block(1);
    make_records(8, 80);
  endtask

  // FAIL STREAM BACKPRESSURE
  task automatic test_backpressure();
    rsb_burst burst;
    counters_t baseline;
    int received;
    int dropped;
    limit_cycles = 60000;
    setup(pick_window());
    read_counters(baseline);
    quiet_profile();

    // held low until the FIFO overflows
    model.allow_drops = 1;
    sink_mode = 2;
    received = model.records_received;
    for (int index = 0; index < 6; index++) begin
      burst = make_read(4'(index), line_addr(16 * index), 16);
      for (int beat = 0; beat < 16; beat++)
        burst.inject[beat] = 32'd1 << ((index * 16 + beat) % 32);
      burst.r_delay = 20;
      issue(burst);
    end
    while (!engine.idle() || !ctrl.idle())
      cycles(1);
    cycles(200);
    sink_mode = 0;
    cycles(300);
    model.settle();
    dropped = model.dropped_records;
    note($sformatf("%0d of 96 records dropped with fail_ready low", dropped));
    if (dropped == 0)
      fail("no record was dropped with fail_ready held low for 96 records");
    burst = make_read(9, line_addr(200), 1);
    burst.inject[0] = 32'h0000_0F00;
    issue(burst);
    drain();
    if (model.drops_reported != (dropped > 15 ? 15 : dropped))
      fail($sformatf("the record after the gap carries %0d drops, expected %0d", model.drops_reported,
                     dropped > 15 ? 15 : dropped));
    model.allow_drops = 0;
    check_counters(baseline, "drops");
    check_log("drops");

    // fail_ready toggling while records flow
    read_counters(baseline);
    mixed_profile(300, 32);
    traffic.inject_percent = 5;
    sink_low_percent = 40;
    run_traffic(3000);
    check_counters(baseline, "random fail_ready");
    check_log("random fail_ready");

    // the log fills up and counts what it can't hold
    quiet_profile();
    make_records(140, 400);
    check_log("full log");
    make_records(4, 400);
    check_log("log after emptying it");
  endtask

  // SCAN
  task automatic test_scan();
    limit_cycles = 40000;
    core_checks = 0;
    ring_checks = 0;
    fail_watch = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_on = 1;
    repeat (400) begin
      @(negedge scan_clk);
      scan_in = 16'(junk.next());
      if ($isunknown({throttle, fail_valid, fail_data, ring_out_valid, ring_out_data, scan_out}))
        fail("unknown value on an output in scan shift");
    end
    @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (4) @(negedge scan_clk);
    test_mode = 1'b0;
    scan_clock_on = 0;
    power_up();
    setup(pick_window());
    checked_traffic(1500);
    check_log("after scan");
  endtask

  // MIXED
  task automatic test_mixed();
    counters_t baseline;
    limit_cycles = 60000;
    setup(pick_window());
    read_counters(baseline);
    mixed_profile(128, 64);
    traffic.read_error_percent = 1;
    traffic.write_error_percent = 2;
    traffic.long_read_percent = 5;
    run_traffic(8000);
    mixed_profile(700, 16);
    ctrl.interleave = 0;
    traffic.ids = 16;
    run_traffic(3000);
    verify_lines(line_addr(128), 64, 5);
    verify_lines(line_addr(700), 16, 5);
    check_counters(baseline, "mixed");
    check_log("mixed", 0);
  endtask

  // W BURST LENGTH
  // Write data whose every byte differs from each of the given beats
  function automatic bit [255:0] unlike(bit [255:0] others[$]);
    bit [255:0] value;
    bit clash;
    value = rng.beat();
    for (int lane = 0; lane < 32; lane++)
      do begin
        clash = rsb_random::is_reserved(value[lane*8 +: 8]);
        foreach (others[index])
          if (value[lane*8 +: 8] == others[index][lane*8 +: 8])
            clash = 1;
        if (clash)
          value[lane*8 +: 8] = value[lane*8 +: 8] + 8'd37;
      end while (clash);
    return value;
  endfunction

  // A write whose W burst has sent beats where its AW has len + 1 = beats.
  // Each beat sent differs in every byte from the old bytes of every beat
  // address it could land on, and from the other beats sent.
  function automatic rsb_burst bad_write(bit [3:0] id, bit [35:0] addr, int beats, int sent);
    rsb_burst burst;
    bit [255:0] others[$];
    burst = make_write(id, addr, beats);
    burst.w_count = sent;
    burst.complete();
    for (int index = 0; index < beats + sent; index++)
      others.push_back(ctrl.peek(burst.beat_addr(index)));
    for (int index = 0; index < sent; index++) begin
      burst.wdata[index] = unlike(others);
      others.push_back(burst.wdata[index]);
    end
    return burst;
  endfunction

  task automatic test_wburst();
    rsb_burst first;
    rsb_burst second;
    rsb_burst burst;
    rsb_burst long_burst;
    rsb_burst held_line;
    rsb_burst short_burst;
    rsb_burst bad[$];
    bit [255:0] old_data[$];
    bit [255:0] others[$];
    bit [35:0] outside;
    counters_t baseline;
    int drops_reported;
    limit_cycles = 40000;
    setup(pick_window());
    read_counters(baseline);
    drops_reported = model.drops_reported;
    outside = base ^ 36'h0_0001_0000;

    // random traffic in lines 256 to 767 throughout
    background_traffic();
    traffic.inject_percent = 2;
    cycles(300);

    // C15: AW ID 0 and AW ID 1 of one beat each, then three W beats for ID 0
    // and one for ID 1. The traffic pauses and the first W beat is held
    // until both AWs are sent, because throttle can delay the second AW.
    traffic.enabled = 0;
    while (!engine.idle())
      cycles(1);
    first = bad_write(0, line_addr(0), 1, 3);
    first.w_lag = limit_cycles;
    second = make_write(1, line_addr(1), 1);
    others = first.wdata;
    others.push_back(ctrl.peek(line_addr(1)));
    second.wdata[0] = unlike(others);
    second.w_lag = 0;
    issue(first);
    issue(second);
    bad.push_back(first);
    wait_issued(second);
    first.w_lag = 0;
    traffic.enabled = 1;

    // short bursts, one of them a null write outside the window
    burst = bad_write(2, line_addr(8), 4, 3);
    issue(burst);
    bad.push_back(burst);
    burst = bad_write(3, line_addr(24), 16, 1);
    burst.w_lag = 0;
    issue(burst);
    bad.push_back(burst);
    burst = bad_write(4, outside + 36'h800, 4, 2);
    issue(burst);
    bad.push_back(burst);

    // long bursts, whose extra beats would run on into the next line
    long_burst = bad_write(5, line_addr(16), 2, 5);
    long_burst.w_lag = 0;
    issue(long_burst);
    bad.push_back(long_burst);
    burst = bad_write(6, outside + 36'h400, 2, 4);
    issue(burst);
    bad.push_back(burst);
    foreach (bad[index])
      wait_done(bad[index]);
    wait_done(second);
    cycles(1000);
    drain();
    note($sformatf("%0d PROTOCOL records for W bursts and %0d dropped behind an earlier one, %0d expected",
                   model.w_protocol_received, model.w_protocol_dropped, model.w_protocol_expected));
    if (model.w_protocol_expected != bad.size())
      fail($sformatf("bench: %0d PROTOCOL records expected for %0d bad bursts", model.w_protocol_expected, bad.size()));
    if (model.w_protocol_received + model.w_protocol_dropped != model.w_protocol_expected)
      fail($sformatf("%0d PROTOCOL records for W bursts and %0d dropped, expected %0d", model.w_protocol_received,
                     model.w_protocol_dropped, model.w_protocol_expected));

    // The shadow holds what the model holds. The reads carry no injected
    // lanes, so a single MISMATCH fails the test.
    verify_lines(line_addr(0), 4, 0);
    verify_lines(line_addr(8), 4, 0);
    verify_lines(line_addr(16), 4, 0);
    verify_lines(line_addr(24), 8, 0);

    // the dropped beats read back where they could have landed must fail
    for (int index = 0; index < 4; index++) begin
      old_data.delete();
      old_data.push_back(first.wdata[1 + index % 2]);
      stale_read(4'(1 + index), line_addr(0) + 36'(32 + 32 * (index / 2)), old_data, burst);
    end
    old_data.delete();
    for (int index = 2; index < 5; index++)
      old_data.push_back(long_burst.wdata[index]);
    stale_read(7, line_addr(17), old_data, burst);
    drain();

    // every line of a bad burst takes a new write, so none was left open
    for (int line = 0; line < 32; line += 8) begin
      burst = make_write(4'(8 + line / 8), line_addr(line), line == 24 ? 16 : 4);
      issue(burst);
    end
    drain();
    verify_lines(line_addr(0), 32, 5);
    verify_lines(line_addr(256), 512, 2);

    // SHORT BURST BEHIND A HELD LINE
    // The short burst covers lines 40 to 42, and line 42 is held by an
    // earlier write whose B comes late. The burst's own B is given first, so
    // the block must keep it until line 42 is allocated, or that entry is
    // never closed and the rewrite below waits at allocation for good.
    held_line = make_write(9, line_addr(42), 2);
    held_line.b_delay = 200;
    held_line.w_lag = 0;
    issue(held_line);
    short_burst = bad_write(10, line_addr(40) + 36'h20, 4, 3);
    short_burst.b_delay = 2;
    short_burst.w_lag = 0;
    issue(short_burst);
    wait_done(held_line);
    wait_done(short_burst);
    if (short_burst.b_cycle >= held_line.b_cycle)
      fail("bench: the short burst's B came after the B of the write that holds its last line");
    drain();
    if (model.w_protocol_received + model.w_protocol_dropped != model.w_protocol_expected ||
        model.w_protocol_expected != bad.size() + 1)
      fail($sformatf("%0d PROTOCOL records for W bursts and %0d dropped, expected %0d", model.w_protocol_received,
                     model.w_protocol_dropped, bad.size() + 1));
    verify_lines(line_addr(40), 4, 0);

    // every line of the short burst takes a new write that merges
    snapshot(line_addr(40), 16, old_data);
    burst = make_write(11, line_addr(40), 16);
    foreach (burst.wdata[index])
      burst.wdata[index] = distinct_beat(old_data[index], old_data[index]);
    issue(burst);
    drain();
    while (old_data.size() > 6)
      void'(old_data.pop_back());
    stale_read(12, line_addr(40), old_data, burst);
    drain();
    verify_lines(line_addr(40), 8, 0);

    // a dropped W burst record is counted in the next record that enters
    if (model.drops_reported - drops_reported != model.dropped_records - baseline.dropped)
      fail($sformatf("wburst: the records carry %0d drops, %0d records went missing",
                     model.drops_reported - drops_reported, model.dropped_records - baseline.dropped));
    check_counters(baseline, "wburst");
    check_log("wburst");
  endtask

  // RUN
  // +test takes a list such as errors,wburst. Each test after the first
  // starts from a reset of both domains, with new bench objects seeded as
  // when it runs alone.
  int test_start = 0;

  function automatic void split_tests(string list, ref string names[$]);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list.getc(index) == ",") begin
        if (index > first)
          names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  function automatic void renew_bench();
    rng = new(seed);
    junk = new(seed + 1000);
    engine = new(rng);
    ctrl = new(rng);
    traffic = new(rng, engine, ctrl);
    traffic.b_limit = B_LIMIT;
    model = new();
    throttle_lag = 2;
    ready_stall_percent = 0;
    shared_bus = 0;
    sink_mode = 0;
  endfunction

  initial begin
    string test_list;
    string tests[$];
    limit_cycles = 400000;
    #0.05;
    test_list = test_name;
    split_tests(test_list, tests);
    foreach (tests[position]) begin
      test_name = tests[position];
      if (position > 0) begin
        renew_bench();
        test_start = now;
      end
      power_up();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "conflicts": test_conflicts();
        "table": test_table();
        "onebank": test_onebank();
        "throttle": test_throttle();
        "errors": test_errors();
        "resets": test_resets();
        "commands": test_commands();
        "ring": test_ring();
        "backpressure": test_backpressure();
        "scan": test_scan();
        "mixed": test_mixed();
        "wburst": test_wburst();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      errors += model.errors;
      if (traffic.condition_misses > 0 && traffic.keep_conditions)
        note($sformatf("%0d bursts could not be placed under the throughput conditions", traffic.condition_misses));
      note($sformatf("%0d records, %0d beats compared, %0d unsupported bursts, %0d records dropped, %0d throttle cycles",
                     model.records_received, model.checked_beats, model.unsupported_bursts, model.dropped_records,
                     throttle_cycles));
    end
    finished = 1;
    if (tests.size() == 0)
      fail("no test named");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s with %0d errors", test_list, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    fail_and_stop("watchdog: simulation time limit");
  end

endmodule
