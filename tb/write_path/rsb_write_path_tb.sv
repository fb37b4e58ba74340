`timescale 1ns/1ps

module rsb_write_path_tb;

  localparam int TABLE_DEPTH = 48;
  localparam logic [19:0] WINDOW = 20'h00C35;
  localparam int BEATS = 2048;                  // beat addresses in the window
  localparam int DRAIN_LIMIT = 200;             // cycles to an empty table after the last transfer
  localparam int CYCLE_LIMIT = 20000;

  localparam logic [1:0] INCR = 2'b01;
  localparam logic [1:0] WRAP = 2'b10;
  localparam logic [31:0] ALL = 32'hffff_ffff;

  // The chain from the last commit of a write to the first row read of the next write to its line, in cycles
  // after that commit: B applied, entries closed, entry freed, line allocated, beat granted, row read.
  localparam int CHAIN_APPLY = 1;
  localparam int CHAIN_CLOSE = 2;
  localparam int CHAIN_FREE = 5;
  localparam int CHAIN_ALLOCATE = 6;
  localparam int CHAIN_GRANT = 7;
  localparam int CHAIN_READ = 8;

  string test_name;
  int errors = 0;
  int cycle = 0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    #0.1;
    forever #0.625 clk = ~clk;
  end

  // TAP REGISTERS
  logic         aw_valid = 1'b0;
  logic [3:0]   aw_id = '0;
  logic [35:0]  aw_addr = '0;
  logic [7:0]   aw_len = '0;
  logic [2:0]   aw_size = 3'd5;
  logic [1:0]   aw_burst = INCR;
  logic         w_valid = 1'b0;
  logic [255:0] w_data = '0;
  logic [31:0]  w_strb = '0;
  logic         w_last = 1'b0;
  logic         b_valid = 1'b0;
  logic [3:0]   b_id = '0;
  logic [1:0]   b_resp = 2'b00;

  // CHECKER AND READ TRACKER SIDE
  // Shadow reads take the checker's bank port. The prior store and the line lookup stay idle, and no read
  // holds an entry.
  logic         next_bank_read = 1'b0;
  logic [2:0]   next_bank = '0;
  logic         check_read = 1'b0;
  logic [2:0]   check_bank = '0;
  logic [7:0]   check_row = '0;
  logic         next_prior_read = 1'b0;
  logic         next_prior_half = 1'b0;
  logic         check_valid = 1'b0;
  logic [10:0]  check_beat = '0;
  logic [255:0] check_data = '0;
  logic         check_half = 1'b0;
  logic [9:0]   check_sequence = '0;
  logic         prior_read = 1'b0;
  logic [5:0]   prior_entry = '0;
  logic         prior_half = 1'b0;
  logic [9:0]   b_sequence = '0;
  logic         hold_found = 1'b0;

  // WRITE PATH
  logic         skid_throttle;
  logic         queue_throttle;
  logic         unsupported_write_valid;
  logic [63:0]  unsupported_write_record;
  logic         alloc_valid;
  logic [9:0]   alloc_line;
  logic         alloc_null;
  logic         alloc_first;
  logic [3:0]   alloc_id;
  logic         alloc_ready;
  logic         candidate_valid;
  logic         candidate_null;
  logic [2:0]   candidate_bank;
  logic         pending_valid;
  logic         pending_null;
  logic [2:0]   pending_bank;
  logic         grant;
  logic         displace;
  logic         write_read;
  logic [2:0]   write_bank;
  logic [7:0]   write_row;
  logic [9:0]   issue_line;
  logic [5:0]   issue_entry;
  logic [255:0] bus_data;
  logic [31:0]  bus_strobe;
  logic         strobe_write;
  logic [5:0]   strobe_entry;
  logic         strobe_half;
  logic         commit_valid;
  logic         commit_null;
  logic         commit_last;
  logic [3:0]   commit_id;
  logic [5:0]   commit_entry;
  logic [2:0]   commit_bank;
  logic [7:0]   commit_row;
  logic [31:0]  skid_seen;

  // WRITE TABLE
  logic         check_hit;
  logic [5:0]   check_entry;
  logic         prior_allowed;
  logic [255:0] prior_data;
  logic [31:0]  prior_strobe;
  logic         hold_query;
  logic [9:0]   hold_line;
  logic [9:0]   hold_sequence;
  logic         write_error_valid;
  logic [63:0]  write_error_record;
  logic         protocol_valid;
  logic [63:0]  protocol_record;

  // BANKS
  logic [255:0] check_chain [8];
  logic [255:0] prior_chain [8];
  logic [255:0] shadow;
  logic [255:0] commit_prior;

  // WRITE PATH
  rsb_write_path u_write_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .window             (WINDOW),
    .aw_valid           (aw_valid),
    .aw_id              (aw_id),
    .aw_addr            (aw_addr),
    .aw_len             (aw_len),
    .aw_single          (aw_len == 8'd0),
    .aw_size            (aw_size),
    .aw_burst           (aw_burst),
    .w_valid            (w_valid),
    .w_data             (w_data),
    .w_strb             (w_strb),
    .w_last             (w_last),
    .skid_throttle      (skid_throttle),
    .queue_throttle     (queue_throttle),
    .unsupported_valid  (unsupported_write_valid),
    .unsupported_record (unsupported_write_record),
    .alloc_valid        (alloc_valid),
    .alloc_line         (alloc_line),
    .alloc_null         (alloc_null),
    .alloc_first        (alloc_first),
    .alloc_id           (alloc_id),
    .alloc_ready        (alloc_ready),
    .candidate_valid    (candidate_valid),
    .candidate_null     (candidate_null),
    .candidate_bank     (candidate_bank),
    .pending_valid      (pending_valid),
    .pending_null       (pending_null),
    .pending_bank       (pending_bank),
    .grant              (grant),
    .displace           (displace),
    .read_valid         (write_read),
    .read_bank          (write_bank),
    .read_row           (write_row),
    .issue_line         (issue_line),
    .issue_entry        (issue_entry),
    .bus_data           (bus_data),
    .bus_strobe         (bus_strobe),
    .strobe_write       (strobe_write),
    .strobe_entry       (strobe_entry),
    .strobe_half        (strobe_half),
    .commit_valid       (commit_valid),
    .commit_null        (commit_null),
    .commit_last        (commit_last),
    .commit_id          (commit_id),
    .commit_entry       (commit_entry),
    .commit_bank        (commit_bank),
    .commit_row         (commit_row),
    .check_beat         (check_beat),
    .check_data         (check_data),
    .skid_seen          (skid_seen)
  );

  rsb_bank_arbiter u_bank_arbiter (
    .check_read      (next_bank_read),
    .check_bank      (next_bank),
    .prior_read      (next_prior_read),
    .prior_half      (next_prior_half),
    .candidate_valid (candidate_valid),
    .candidate_null  (candidate_null),
    .candidate_bank  (candidate_bank),
    .pending_valid   (pending_valid),
    .pending_null    (pending_null),
    .pending_bank    (pending_bank),
    .grant           (grant),
    .displace        (displace)
  );

  // WRITE TABLE
  rsb_write_table #(
    .DEPTH (TABLE_DEPTH)
  ) u_write_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .alloc_valid        (alloc_valid),
    .alloc_line         (alloc_line),
    .alloc_null         (alloc_null),
    .alloc_first        (alloc_first),
    .alloc_id           (alloc_id),
    .alloc_ready        (alloc_ready),
    .issue_line         (issue_line),
    .issue_entry        (issue_entry),
    .strobe_write       (strobe_write),
    .strobe_entry       (strobe_entry),
    .strobe_half        (strobe_half),
    .strobe_data        (bus_strobe),
    .commit_valid       (commit_valid),
    .commit_null        (commit_null),
    .commit_last        (commit_last),
    .commit_id          (commit_id),
    .commit_entry       (commit_entry),
    .commit_half        (commit_bank[0]),
    .commit_prior       (commit_prior),
    .check_valid        (check_valid),
    .check_line         (check_beat[10:1]),
    .check_hit          (check_hit),
    .check_half         (check_half),
    .check_sequence     (check_sequence),
    .prior_allowed      (prior_allowed),
    .prior_read         (prior_read),
    .prior_entry        (prior_entry),
    .prior_half         (prior_half),
    .prior_data         (prior_data),
    .prior_strobe       (prior_strobe),
    .aw_valid           (aw_valid),
    .aw_id              (aw_id),
    .b_valid            (b_valid),
    .b_id               (b_id),
    .b_resp             (b_resp),
    .b_sequence         (b_sequence),
    .hold_query         (hold_query),
    .hold_line          (hold_line),
    .hold_sequence      (hold_sequence),
    .hold_found         (hold_found),
    .write_error_valid  (write_error_valid),
    .write_error_record (write_error_record),
    .protocol_valid     (protocol_valid),
    .protocol_record    (protocol_record),
    .check_entry        (check_entry)
  );

  // SHADOW BANKS
  for (genvar i = 0; i < 8; i++) begin : g_bank
    logic [255:0] check_chain_in;
    logic [255:0] prior_chain_in;

    if (i == 0 || i == 7) begin : g_end
      assign check_chain_in = '0;
      assign prior_chain_in = '0;
    end else if (i < 4) begin : g_west
      assign check_chain_in = check_chain[i - 1];
      assign prior_chain_in = prior_chain[i - 1];
    end else begin : g_east
      assign check_chain_in = check_chain[i + 1];
      assign prior_chain_in = prior_chain[i + 1];
    end

    rsb_bank #(
      .INDEX (3'(i))
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .check_read      (check_read),
      .check_bank      (check_bank),
      .check_row       (check_row),
      .write_read      (write_read),
      .write_bank      (write_bank),
      .write_row       (write_row),
      .commit          (commit_valid & ~commit_null),
      .commit_bank     (commit_bank),
      .commit_row      (commit_row),
      .bus_data        (bus_data),
      .bus_strobe      (bus_strobe),
      .check_chain_in  (check_chain_in),
      .check_chain_out (check_chain[i]),
      .prior_chain_in  (prior_chain_in),
      .prior_chain_out (prior_chain[i])
    );
  end

  assign shadow = check_chain[3] | check_chain[4];
  assign commit_prior = prior_chain[3] | prior_chain[4];

  // PROBE BANK
  // A bank of its own, driven directly, shows which row read a commit reaches and which it does not.
  logic         probe_check = 1'b0;
  logic         probe_read = 1'b0;
  logic         probe_commit = 1'b0;
  logic [7:0]   probe_row = '0;
  logic [255:0] probe_data = '0;
  logic [31:0]  probe_strobe = '0;
  logic [255:0] probe_chain;
  logic [255:0] probe_prior;

  rsb_bank #(
    .INDEX (3'd0)
  ) u_probe_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .check_read      (probe_check),
    .check_bank      (3'd0),
    .check_row       (probe_row),
    .write_read      (probe_read),
    .write_bank      (3'd0),
    .write_row       (probe_row),
    .commit          (probe_commit),
    .commit_bank     (3'd0),
    .commit_row      (probe_row),
    .bus_data        (probe_data),
    .bus_strobe      (probe_strobe),
    .check_chain_in  ('0),
    .check_chain_out (probe_chain),
    .prior_chain_in  ('0),
    .prior_chain_out (probe_prior)
  );

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("INFO cycle %0d: %s", cycle, text);
  endfunction

  // EVENT LOG
  typedef struct {
    int cycle;
    int value;
    int other;
  } event_t;

  event_t last_commits [$];     // id, entry
  event_t applies [$];          // id
  event_t closes [$];           // tag
  event_t frees [$];            // entry
  event_t allocations [$];      // line, entry
  event_t grants [$];
  event_t row_reads [$];        // beat address
  event_t b_taps [$];           // id
  int displacements = 0;
  int write_errors = 0;

  int last_row_read [BEATS];
  int last_row_writer [BEATS];
  int write_backs [BEATS];
  int shortest_gap = 1 << 30;

  initial
    for (int i = 0; i < BEATS; i++) begin
      last_row_read[i] = -1;
      write_backs[i] = 0;
    end

  always @(posedge clk) begin
    if (rst_n) begin
      if (commit_valid && commit_last)
        last_commits.push_back('{cycle, int'(commit_id), int'(commit_entry)});
      if (u_write_table.apply)
        applies.push_back('{cycle, int'(u_write_table.apply_id), 0});
      if (u_write_table.close_valid)
        closes.push_back('{cycle, int'(u_write_table.close_tag), 0});
      if (u_write_table.release_entry)
        frees.push_back('{cycle, int'(u_write_table.found_entry), 0});
      if (alloc_valid && alloc_ready)
        allocations.push_back('{cycle, int'(alloc_line), int'(u_write_table.alloc_entry)});
      if (grant)
        grants.push_back('{cycle, 0, 0});
      if (commit_valid && !commit_null)
        write_backs[{commit_row, commit_bank}]++;
      if (b_valid)
        b_taps.push_back('{cycle, int'(b_id), 0});
      if (displace)
        displacements++;
      if (write_error_valid)
        write_errors++;

      // Two writes of one row must read it at least three cycles apart: a row read in t is written back in
      // t+2, the write-back takes the port in t+2, and a read in t+1 would miss it. A displaced beat reads its
      // row again, which is the same write (the sequence number of its AW).
      if (write_read) begin
        int beat;
        int writer;
        beat = {write_row, write_bank};
        writer = int'(u_write_path.skid_sequence[u_write_path.issue_index]);
        row_reads.push_back('{cycle, beat, 0});
        if (last_row_read[beat] >= 0 && last_row_writer[beat] != writer) begin
          int gap;
          gap = cycle - last_row_read[beat];
          if (gap < shortest_gap)
            shortest_gap = gap;
          if (gap < 3)
            fail($sformatf("beat address 0x%03x read by two writes %0d cycle(s) apart, before the first write-back",
                           beat << 5, gap));
        end
        last_row_read[beat] = cycle;
        last_row_writer[beat] = writer;
      end
    end
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, CYCLE_LIMIT));
      $display("BENCH FAIL test %s with %0d errors", test_name, errors);
      $finish;
    end
  end

  // REFERENCE SHADOW
  // Beats land as the write burst length rule says: beats past len + 1 are dropped, and beats that a short burst
  // lacks leave their bytes as they were.
  typedef struct {
    int id;
    int address;
    int len;
    logic [1:0] burst;
    bit null_write;
    int beats;
  } burst_t;

  logic [255:0] expected [BEATS];
  burst_t w_bursts [$];

  function automatic int beat_address(burst_t burst, int index);
    int address;
    int container;
    address = burst.address + 32 * index;
    if (burst.burst == WRAP) begin
      container = 32 * (burst.len + 1);
      address = (burst.address / container) * container + (address % container);
    end
    return address;
  endfunction

  function automatic void model_beat(logic [255:0] data, logic [31:0] strobe, logic last);
    int beat;
    if (w_bursts.size() == 0) begin
      fail("bench: W beat with no AW");
      return;
    end
    if (w_bursts[0].beats <= w_bursts[0].len && !w_bursts[0].null_write) begin
      beat = beat_address(w_bursts[0], w_bursts[0].beats) >> 5;
      for (int i = 0; i < 32; i++)
        if (strobe[i])
          expected[beat][8*i +: 8] = data[8*i +: 8];
    end
    w_bursts[0].beats++;
    if (last)
      void'(w_bursts.pop_front());
  endfunction

  // DRIVERS
  // Values set after a falling edge are taken at the next rising edge, and tick() clears the one-cycle ones.
  // Planned check reads of one bank go on in the background, each announced to the arbiter a cycle ahead.
  int planned_reads = 0;
  bit read_announced = 1'b0;
  logic [2:0] planned_bank = '0;

  task automatic tick(int count = 1);
    repeat (count) begin
      @(negedge clk);
      aw_valid = 1'b0;
      w_valid = 1'b0;
      b_valid = 1'b0;
      next_bank_read = 1'b0;
      check_read = 1'b0;
      probe_check = 1'b0;
      probe_read = 1'b0;
      probe_commit = 1'b0;
      if (read_announced) begin
        check_read = 1'b1;
        check_bank = planned_bank;
        check_row = 8'd255;
      end
      read_announced = planned_reads > 0;
      if (planned_reads > 0) begin
        next_bank_read = 1'b1;
        next_bank = planned_bank;
        planned_reads--;
      end
    end
  endtask

  // A size other than 5 makes the write unsupported, and outside puts it out of the window. Both are null.
  function automatic void aw(int id, int address, int len, logic [1:0] burst = INCR, int size = 5,
                             bit outside = 1'b0);
    aw_valid = 1'b1;
    aw_id = 4'(id);
    aw_addr = {outside ? ~WINDOW : WINDOW, 16'(address)};
    aw_len = 8'(len);
    aw_size = 3'(size);
    aw_burst = burst;
    w_bursts.push_back('{id, address, len, burst, size != 5 || outside, 0});
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic void w(logic [31:0] strobe, logic last);
    logic [255:0] data;
    data = random_data();
    w_valid = 1'b1;
    w_data = data;
    w_strb = strobe;
    w_last = last;
    model_beat(data, strobe, last);
  endfunction

  function automatic void b(int id, logic [1:0] resp = 2'b00);
    b_valid = 1'b1;
    b_id = 4'(id);
    b_resp = resp;
  endfunction

  // Full-line writes give every beat address that a test uses a known value.
  task automatic prefill(int first, int lines);
    for (int line = 0; line < lines; line += 8) begin
      aw(15, first + 64 * line, 15);
      for (int beat = 0; beat < 16; beat++) begin
        w(ALL, beat == 15);
        tick();
      end
      b(15);
      tick();
    end
    drain("prefill");
  endtask

  // The table, skid and AW queue empty within DRAIN_LIMIT cycles, or the open entries are named.
  task automatic drain(string step);
    int waited;
    waited = 0;
    while (waited < DRAIN_LIMIT &&
           (|u_write_table.entry_valid || |u_write_table.pool_valid || |u_write_path.queue_valid ||
            |u_write_path.skid_valid || u_write_path.issue_valid || pending_valid || commit_valid)) begin
      tick();
      waited++;
    end
    if (waited == DRAIN_LIMIT) begin
      string open;
      open = "";
      for (int i = 0; i < TABLE_DEPTH; i++)
        if (u_write_table.entry_valid[i]) begin
          open = {open, $sformatf(" %0d (line 0x%03x, ", i, int'(u_write_table.entry_line[i]) << 6)};
          if (u_write_table.entry_closed[i])
            open = {open, "closed)"};
          else
            open = {open, "open)"};
        end
      fail($sformatf("%s: write table not empty %0d cycles after the last transfer, entries%s%s", step,
                     DRAIN_LIMIT, open, |u_write_path.skid_valid ? ", W skid not empty" : ""));
    end
  endtask

  // SHADOW READ-BACK
  // The read takes the checker's bank port: the arbiter sees it one cycle ahead, and the row is on the return
  // chain two cycles after the read.
  task automatic read_shadow(int beat, output logic [255:0] value);
    next_bank_read = 1'b1;
    next_bank = 3'(beat);
    tick();
    check_read = 1'b1;
    check_bank = 3'(beat);
    check_row = 8'(beat >> 3);
    tick(2);
    value = shadow;
  endtask

  task automatic check_shadow(string step, int first, int count);
    logic [255:0] value;
    int bytes;
    for (int beat = first >> 5; beat < (first >> 5) + count; beat++) begin
      read_shadow(beat, value);
      bytes = 0;
      for (int i = 0; i < 32; i++)
        if (value[8*i +: 8] !== expected[beat][8*i +: 8])
          bytes++;
      if (bytes != 0)
        fail($sformatf("%s: shadow at 0x%03x differs in %0d of 32 bytes", step, beat << 5, bytes));
    end
  endtask

  // CHAIN MEASUREMENT
  function automatic int first_after(event_t events [$], int from, int value = -1);
    foreach (events[i])
      if (events[i].cycle >= from && (value < 0 || events[i].value == value))
        return events[i].cycle;
    return -1;
  endfunction

  // The first write's last commit (ID first_id) starts the chain in c, unless its B is tapped later, in which
  // case the B does. The second write's first beat reads beat address second_beat of the line. The free check
  // takes a burst's closed entries one a cycle, so the line's entry is freed position cycles after the first.
  function automatic void measure_chain(string step, int from, int first_id, int line, int second_beat,
                                      int position = 0);
    int commit;
    int entry;
    int b_tap;
    int start;
    int apply;
    int close;
    int free;
    int allocate;
    int grant_cycle;
    int read;
    string origin;
    commit = -1;
    entry = -1;
    foreach (last_commits[i])
      if (commit < 0 && last_commits[i].cycle >= from && last_commits[i].value == first_id)
        commit = last_commits[i].cycle;
    foreach (allocations[i])
      if (entry < 0 && allocations[i].cycle >= from && allocations[i].value == line)
        entry = allocations[i].other;
    b_tap = first_after(b_taps, from, first_id);
    if (commit < 0 || b_tap < 0 || entry < 0) begin
      fail($sformatf("%s: no last commit, B or entry of ID %0d", step, first_id));
      return;
    end
    start = (b_tap >= commit) ? b_tap : commit;
    origin = (b_tap >= commit) ? "B tapped" : "last commit";
    apply = first_after(applies, start, first_id);
    close = first_after(closes, apply);
    free = first_after(frees, close, entry);
    allocate = first_after(allocations, free, line);
    read = first_after(row_reads, allocate, second_beat);
    grant_cycle = first_after(grants, read - 1);
    if (apply < 0 || close < 0 || free < 0 || allocate < 0 || read < 0) begin
      fail($sformatf("%s: chain broken, B applied %0d, closed %0d, entry %0d freed %0d, allocated %0d, read %0d",
                     step, apply, close, entry, free, allocate, read));
      return;
    end
    $display("%s", $sformatf({"CHAIN %s: %s in c=%0d (last commit %0d, B tapped %0d), B applied c+%0d, ",
                              "closed c+%0d, entry %0d freed c+%0d, line allocated again c+%0d, granted c+%0d, ",
                              "row read c+%0d"}, step, origin, start, commit, b_tap, apply - start,
                             close - start, entry, free - start, allocate - start, grant_cycle - start,
                             read - start));
    if (apply - start != CHAIN_APPLY || close - start != CHAIN_CLOSE ||
        free - start != CHAIN_FREE + position || allocate - start != CHAIN_ALLOCATE + position ||
        grant_cycle - start != CHAIN_GRANT + position || read - start != CHAIN_READ + position)
      fail($sformatf("%s: chain c+%0d/%0d/%0d/%0d/%0d/%0d, expected c+%0d/%0d/%0d/%0d/%0d/%0d", step,
                     apply - start, close - start, free - start, allocate - start, grant_cycle - start,
                     read - start, CHAIN_APPLY, CHAIN_CLOSE, CHAIN_FREE + position, CHAIN_ALLOCATE + position,
                     CHAIN_GRANT + position, CHAIN_READ + position));
  endfunction

  // PROBE OF THE BANK
  // A write reads row 9 in t, merges and commits in c = t+2. Check reads of the row in c-1 and c+1 show
  // which row a second write reading then would have merged into.
  task automatic probe_bank();
    logic [255:0] old_row;
    logic [255:0] new_data;
    logic [255:0] merged;
    logic [255:0] seen_before;
    logic [255:0] seen_after;

    // Known row
    old_row = random_data();
    probe_row = 8'd9;
    probe_read = 1'b1;
    tick();
    probe_data = old_row;
    probe_strobe = ALL;
    tick();
    probe_commit = 1'b1;
    tick(3);

    // Write in t, with a check read in c-1 and c+1
    new_data = random_data();
    probe_read = 1'b1;
    probe_strobe = 32'h0000_ffff;
    tick();
    probe_data = new_data;
    probe_check = 1'b1;
    tick();
    probe_commit = 1'b1;
    tick();
    seen_before = probe_chain;
    probe_check = 1'b1;
    tick(2);
    seen_after = probe_chain;
    for (int i = 0; i < 32; i++)
      merged[8*i +: 8] = (i < 16) ? new_data[8*i +: 8] : old_row[8*i +: 8];
    if (seen_before !== old_row)
      fail("probe: a read of the row one cycle before its commit does not return the row before the merge");
    if (seen_after !== merged)
      fail("probe: a read of the row one cycle after its commit does not return the merged row");
    if (seen_before === old_row && seen_after === merged)
      note("probe: a row read in c-1 returns the row before the commit of c, a read in c+1 the merged row");
  endtask

  // TESTS
  // Two AWs to one line in consecutive cycles, W beats back to back, Bs early (right after the W beats) or late.
  task automatic pair_same_line(string step, int first_id, int second_id, int address, bit late_b);
    int from;
    int line;
    from = cycle;
    line = (address >> 6) & 10'h3ff;
    aw(first_id, address, 0);
    w($urandom, 1'b1);
    tick();
    aw(second_id, address, 0);
    w($urandom, 1'b1);
    tick();
    if (!late_b) begin
      b(first_id);
      tick();
      b(second_id);
      tick();
    end else begin
      tick(20);
      b(first_id);
      tick(20);
      b(second_id);
      tick();
    end
    drain(step);
    measure_chain(step, from, first_id, line, address >> 5);
    check_shadow(step, address & ~63, 2);
  endtask

  task automatic test_bypass_timing();
    int from;
    prefill(16'h0000, 16);
    probe_bank();

    // Two AWs to one line in consecutive cycles
    pair_same_line("same ID, early B", 2, 2, 16'h0140, 1'b0);
    pair_same_line("different IDs, early B", 3, 4, 16'h0180, 1'b0);
    pair_same_line("same ID, late B", 5, 5, 16'h01e0, 1'b1);
    pair_same_line("different IDs, late B", 6, 7, 16'h0220, 1'b1);

    // Unsupported and out-of-window writes between two writes to a line, with an error B for the first
    from = cycle;
    aw(1, 16'h0240, 0);
    w($urandom, 1'b1);
    tick();
    aw(2, 16'h0240, 0, INCR, 4);
    w($urandom, 1'b1);
    tick();
    aw(3, 16'h0240, 0, INCR, 5, 1'b1);
    w($urandom, 1'b1);
    tick();
    aw(4, 16'h0240, 0);
    w($urandom, 1'b1);
    b(1, 2'b10);
    tick();
    b(2);
    tick();
    b(3);
    tick();
    b(4);
    tick();
    drain("null writes and an error B");
    measure_chain("null writes and an error B", from, 1, 16'h0240 >> 6, 16'h0240 >> 5);
    check_shadow("null writes and an error B", 16'h0240, 2);
    if (write_errors != 1)
      fail($sformatf("null writes and an error B: %0d write error records, expected 1", write_errors));

    // Check reads displace the first write's write-back while a second write to the line waits
    from = cycle;
    displacements = 0;
    aw(5, 16'h02c0, 0);
    w($urandom, 1'b1);
    tick();
    aw(6, 16'h02c0, 0);
    w($urandom, 1'b1);
    tick();
    b(5);
    tick();
    b(6);
    planned_bank = 3'((16'h02c0 >> 5) & 7);
    planned_reads = 3;
    tick();
    drain("displaced write-back");
    measure_chain("displaced write-back", from, 5, 16'h02c0 >> 6, 16'h02c0 >> 5);
    check_shadow("displaced write-back", 16'h02c0, 2);
    note($sformatf("displaced write-back: %0d displacements", displacements));
    if (displacements == 0)
      fail("displaced write-back: no write-back was displaced");

    // A read holds the first write's entry past its B, as the read tracker answers while such a read is
    // outstanding. The entry is freed by a later pass of the free check, and the second write follows it.
    begin
      int free;
      int allocate;
      int read;
      int released;
      from = cycle;
      hold_found = 1'b1;
      aw(7, 16'h0200, 0);
      w($urandom, 1'b1);
      tick();
      aw(8, 16'h0200, 0);
      w($urandom, 1'b1);
      tick();
      b(7);
      tick(40);
      hold_found = 1'b0;
      released = cycle;
      tick();
      b(8);
      tick();
      drain("entry held by a read");
      free = first_after(frees, from);
      allocate = first_after(allocations, free, 16'h0200 >> 6);
      read = first_after(row_reads, allocate, 16'h0200 >> 5);
      $display("%s", $sformatf({"CHAIN entry held by a read: hold ended in %0d, entry freed in %0d, line allocated ",
                                "again f+%0d, row read f+%0d"}, released, free, allocate - free, read - free));
      if (free < released || allocate - free != CHAIN_ALLOCATE - CHAIN_FREE || read - free != CHAIN_READ - CHAIN_FREE)
        fail("entry held by a read: the free came before the read ended, or the second write did not follow it");
      check_shadow("entry held by a read", 16'h0200, 2);
    end

    // INCR across two lines, then a burst to one of them
    from = cycle;
    aw(1, 16'h0020, 1);
    w($urandom, 1'b0);
    tick();
    aw(8, 16'h0040, 1);
    w($urandom, 1'b1);
    tick();
    w($urandom, 1'b0);
    tick();
    w($urandom, 1'b1);
    b(1);
    tick();
    b(8);
    tick();
    drain("INCR across two lines");
    measure_chain("INCR across two lines", from, 1, 1, 16'h0040 >> 5, 1);
    check_shadow("INCR across two lines", 16'h0000, 4);

    // WRAP of 2 beats from mid-line, twice to one line
    from = cycle;
    aw(9, 16'h02a0, 1, WRAP);
    w($urandom, 1'b0);
    tick();
    aw(10, 16'h02a0, 1, WRAP);
    w($urandom, 1'b1);
    tick();
    w($urandom, 1'b0);
    b(9);
    tick();
    w($urandom, 1'b1);
    tick();
    b(10);
    tick();
    drain("WRAP of 2 beats");
    measure_chain("WRAP of 2 beats", from, 9, 16'h0280 >> 6, 16'h02a0 >> 5);
    check_shadow("WRAP of 2 beats", 16'h0280, 2);

    // WRAP of 4 beats from mid-line, then a one-beat write to its first line
    from = cycle;
    aw(11, 16'h0360, 3, WRAP);
    w($urandom, 1'b0);
    tick();
    aw(12, 16'h0300, 0);
    w($urandom, 1'b0);
    tick();
    w($urandom, 1'b0);
    tick();
    w($urandom, 1'b1);
    tick();
    w($urandom, 1'b1);
    b(11);
    tick();
    b(12);
    tick();
    drain("WRAP of 4 beats");
    measure_chain("WRAP of 4 beats", from, 11, 16'h0300 >> 6, 16'h0300 >> 5);
    check_shadow("WRAP of 4 beats", 16'h0300, 4);

    // Two one-beat writes to the two halves of one line
    from = cycle;
    aw(13, 16'h03c0, 0);
    w($urandom, 1'b1);
    tick();
    aw(14, 16'h03e0, 0);
    w($urandom, 1'b1);
    tick();
    b(13);
    tick();
    b(14);
    tick();
    drain("two halves of one line");
    measure_chain("two halves of one line", from, 13, 16'h03c0 >> 6, 16'h03e0 >> 5);
    check_shadow("two halves of one line", 16'h03c0, 2);

    note($sformatf("shortest gap between the row reads of two writes to one beat address: %0d cycles",
                   shortest_gap));
  endtask

  // AW id0 INCR len 0 at 0x000, AW id1 INCR len 0 at 0x040, three W beats for id0 with wlast on the third, then
  // id1's beat. The second and third beats of id0 must not reach the shadow.
  task automatic test_long_burst();
    prefill(16'h0000, 8);
    aw(0, 16'h0000, 0);
    tick();
    aw(1, 16'h0040, 0);
    tick();
    w(ALL, 1'b0);
    tick();
    w(ALL, 1'b0);
    tick();
    w(32'h0000_ffff, 1'b1);
    tick();
    w(32'hffff_0000, 1'b1);
    tick();
    b(0);
    tick();
    b(1);
    tick();
    drain("long burst");
    note($sformatf("long burst: write-backs at 0x000 %0d, 0x020 %0d, 0x040 %0d after the prefill",
                   write_backs[0] - 1, write_backs[1] - 1, write_backs[2] - 1));
    check_shadow("long burst", 16'h0000, 4);
    if (shortest_gap < (1 << 30))
      note($sformatf("shortest gap between the row reads of two writes to one beat address: %0d cycles",
                     shortest_gap));
  endtask

  // INCR len 3 at 0x120 (lines 0x100, 0x140 and 0x180) with wlast on the third beat, while an earlier write
  // holds line 0x180 until its late B. Every line that the AW allocated must close after its B, so that a later
  // write to line 0x180 goes through.
  task automatic test_short_burst();
    prefill(16'h0000, 8);
    aw(5, 16'h0180, 0);
    w(ALL, 1'b1);
    tick();
    aw(3, 16'h0120, 3);
    w(ALL, 1'b0);
    tick();
    w(ALL, 1'b0);
    tick();
    w(ALL, 1'b1);
    tick();
    b(3);
    tick(20);
    b(5);
    tick();
    drain("short burst");
    aw(4, 16'h0180, 0);
    w(32'hff00_ff00, 1'b1);
    tick();
    b(4);
    tick();
    drain("write after the short burst");
    check_shadow("short burst", 16'h0100, 6);
  endtask

  // B POOL ORDER
  // Fourteen Bs wait in the B pool, and only the last (ID 0) has its burst merged. It must apply in the next
  // cycle although the Bs at places 5 and 12 share an ID, since its own ID is in no earlier place. The
  // thirteen earlier bursts are held: a burst to bank 2 by check reads of that bank, and twelve AWs (the
  // AW queue's depth) behind a second write to ID 0's line.
  bit watch_throttle = 1'b0;
  int throttle_cycle = -1;

  always @(posedge clk)
    if (rst_n && watch_throttle) begin
      if (throttle_cycle < 0 && (skid_throttle || queue_throttle))
        throttle_cycle = cycle;
      if ((aw_valid || w_valid) && throttle_cycle >= 0 && cycle >= throttle_cycle + 5)
        fail($sformatf("bench: transfer %0d cycles after the throttle level, past the engine contract",
                       cycle - throttle_cycle));
    end

  task automatic test_pool_order();
    int ids [13] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 6};
    int b_cycle;
    int apply_cycle;

    prefill(16'h0400, 8);

    // ID 0's write merges and its B waits
    aw(0, 16'h0400, 0);
    w(ALL, 1'b1);
    tick(12);

    // A burst to bank 2 that check reads hold in the W skid
    watch_throttle = 1'b1;
    planned_bank = 3'd2;
    planned_reads = 40;
    tick(2);
    aw(ids[0], 16'h0440, 0);
    w(ALL, 1'b1);
    tick();

    // A second write to ID 0's line, then eleven more, each B a cycle after its beat
    for (int i = 1; i < 13; i++) begin
      aw(ids[i], (i == 1) ? 16'h0400 : 16'h0480 + 64 * i, 0);
      w(ALL, 1'b1);
      b(ids[i - 1]);
      tick();
    end
    b(ids[12]);
    tick();
    b(0);
    b_cycle = cycle;
    tick();
    watch_throttle = 1'b0;

    if (u_write_table.pool_count != 5'd14)
      fail($sformatf("pool order: %0d Bs in the pool, expected 14", int'(u_write_table.pool_count)));
    drain("pool order");
    apply_cycle = first_after(applies, b_cycle, 0);
    note($sformatf("pool order: ID 0's B tapped in %0d as the fourteenth in the pool, applied in %0d, throttle from %0d",
                   b_cycle, apply_cycle, throttle_cycle));
    if (apply_cycle != b_cycle + CHAIN_APPLY)
      fail($sformatf("pool order: ID 0's B applied %0d cycles after its tap, expected %0d", apply_cycle - b_cycle,
                     CHAIN_APPLY));
    check_shadow("pool order", 16'h0400, 2);
    check_shadow("pool order", 16'h0440, 1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bypass_timing";
    tick(4);
    rst_n = 1'b1;
    tick(2);
    case (test_name)
      "bypass_timing": test_bypass_timing();
      "long_burst":    test_long_burst();
      "short_burst":   test_short_burst();
      "pool_order":    test_pool_order();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    tick(4);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
