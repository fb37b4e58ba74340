// Address-ordered response scoreboard for one DDR5 subchannel.
module mocoa_rsb #(
  parameter int WRITE_TABLE_DEPTH = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [35:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,

  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,

  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [35:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         throttle,

  output logic         fail_valid,
  output logic [63:0]  fail_data,
  input  logic         fail_ready,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_clock;
  logic ring_clock;
  logic core_reset_n;
  logic ring_reset_n;
  logic flush_n;

  // TAPS
  logic         aw_valid;
  logic [3:0]   aw_id;
  logic [35:0]  aw_addr;
  logic [7:0]   aw_len;
  logic         aw_single;                // one-beat burst, for the W burst length count
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;
  logic         w_valid;
  logic [255:0] w_data;
  logic [31:0]  w_strb;
  logic         w_last;
  logic         b_valid;
  logic [3:0]   b_id;
  logic [1:0]   b_resp;
  logic         ar_valid;
  logic [3:0]   ar_id;
  logic [35:0]  ar_addr;
  logic [7:0]   ar_len;
  logic [2:0]   ar_size;
  logic [1:0]   ar_burst;
  logic         r_valid;
  logic [3:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;

  // CONFIGURATION
  logic        core_started;
  logic        core_armed;
  logic [19:0] core_window;
  logic        log_clear_core;
  logic        ring_command;
  logic [2:0]  ring_control;
  logic        ring_window_write;
  logic [19:0] ring_window;
  logic        ring_busy;
  logic        ring_started;
  logic        ring_armed;
  logic        ring_core_ready;
  logic        ring_log_clear_pending;
  logic        ring_log_clear;
  logic [31:0] ring_fail_count;
  logic [31:0] ring_drop_count;
  logic [31:0] ring_unsupported_count;
  logic [31:0] ring_checked_beats;
  logic [15:0] ring_log_lost;

  // WRITE PATH
  logic         skid_throttle;
  logic         queue_throttle;
  logic         read_throttle;
  logic         unsupported_write_valid;
  logic [63:0]  unsupported_write_record;
  logic         burst_protocol_valid;
  logic [63:0]  burst_protocol_record;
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
  logic         check_half;
  logic [9:0]   check_sequence;
  logic         prior_allowed;
  logic         prior_read;
  logic [5:0]   prior_entry;
  logic         prior_half;
  logic [255:0] prior_data;
  logic [31:0]  prior_strobe;
  logic         hold_query;
  logic [9:0]   hold_line;
  logic [9:0]   hold_sequence;
  logic         hold_found;
  logic         write_error_valid;
  logic [63:0]  write_error_record;
  logic         protocol_valid;
  logic [63:0]  protocol_record;

  // READ TRACKER AND CHECKER
  logic [9:0]   b_sequence;
  logic         unsupported_read_valid;
  logic [63:0]  unsupported_read_record;
  logic         beat_valid;
  logic         beat_compare;
  logic         beat_error;
  logic         beat_protocol;
  logic [3:0]   beat_id;
  logic [1:0]   beat_resp;
  logic [15:0]  beat_address;
  logic [9:0]   beat_sequence;
  logic         check_valid;
  logic [10:0]  check_beat;
  logic [255:0] check_data;
  logic         next_bank_read;
  logic [2:0]   next_bank;
  logic         next_prior_read;
  logic         next_prior_half;
  logic         check_read;
  logic [2:0]   check_bank;
  logic [7:0]   check_row;
  logic         check_record_valid;
  logic [63:0]  check_record;
  logic [31:0]  checked_beats;
  logic [31:0]  unsupported_count;

  // BANKS
  logic [255:0] check_chain [8];
  logic [255:0] prior_chain [8];
  logic [255:0] shadow;
  logic [255:0] commit_prior;

  // FAIL OUTPUT AND LOG
  logic [5:0]       source_valid;
  logic [5:0][63:0] source_record;
  logic             log_write;
  logic [63:0]      log_record;
  logic [31:0]      fail_count;
  logic [31:0]      drop_count;
  logic [15:0]      log_lost;
  logic             log_pop;
  logic [63:0]      log_head;
  logic [7:0]       log_level;

  // CLOCKS AND RESETS
  rsb_clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_scan       (scan_clk),
    .select_scan    (test_mode),
    .clk            (core_clock)
  );

  rsb_clock_mux u_ring_clock_mux (
    .clk_functional (ring_clk),
    .clk_scan       (scan_clk),
    .select_scan    (test_mode),
    .clk            (ring_clock)
  );

  rsb_reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  rsb_reset_sync u_ring_reset (
    .clk       (ring_clock),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // TRANSACTION STATE CLEAR
  // Stopping the core clears every queue and table, as a core reset does,
  // since the transfers that would complete them are no longer tapped. The
  // fail output, the log and the counters keep their contents.
  assign flush_n = core_reset_n & core_started;

  // TAPS
  rsb_tap u_tap (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .started     (core_started),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .aw_valid    (aw_valid),
    .aw_id       (aw_id),
    .aw_addr     (aw_addr),
    .aw_len      (aw_len),
    .aw_single   (aw_single),
    .aw_size     (aw_size),
    .aw_burst    (aw_burst),
    .w_valid     (w_valid),
    .w_data      (w_data),
    .w_strb      (w_strb),
    .w_last      (w_last),
    .b_valid     (b_valid),
    .b_id        (b_id),
    .b_resp      (b_resp),
    .ar_valid    (ar_valid),
    .ar_id       (ar_id),
    .ar_addr     (ar_addr),
    .ar_len      (ar_len),
    .ar_size     (ar_size),
    .ar_burst    (ar_burst),
    .r_valid     (r_valid),
    .r_id        (r_id),
    .r_data      (r_data),
    .r_resp      (r_resp),
    .r_last      (r_last)
  );

  // THROTTLE
  // The register sits at its pin. Every level it follows drains without new
  // transfers.
  always_ff @(posedge core_clock)
    if (!core_reset_n)
      throttle <= 1'b1;
    else
      throttle <= skid_throttle | queue_throttle | read_throttle;

  // WRITE PATH
  rsb_write_path u_write_path (
    .clk                (core_clock),
    .rst_n              (flush_n),
    .scan_en            (scan_en),
    .window             (core_window),
    .aw_valid           (aw_valid),
    .aw_id              (aw_id),
    .aw_addr            (aw_addr),
    .aw_len             (aw_len),
    .aw_single          (aw_single),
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
    .protocol_valid     (burst_protocol_valid),
    .protocol_record    (burst_protocol_record),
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
    .DEPTH (WRITE_TABLE_DEPTH)
  ) u_write_table (
    .clk                (core_clock),
    .rst_n              (flush_n),
    .scan_en            (scan_en),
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

  // READ TRACKER
  rsb_read_tracker u_read_tracker (
    .clk                (core_clock),
    .rst_n              (flush_n),
    .scan_en            (scan_en),
    .window             (core_window),
    .armed              (core_armed),
    .ar_valid           (ar_valid),
    .ar_id              (ar_id),
    .ar_addr            (ar_addr),
    .ar_len             (ar_len),
    .ar_size            (ar_size),
    .ar_burst           (ar_burst),
    .r_valid            (r_valid),
    .r_id               (r_id),
    .r_resp             (r_resp),
    .r_last             (r_last),
    .b_sequence         (b_sequence),
    .read_throttle      (read_throttle),
    .unsupported_valid  (unsupported_read_valid),
    .unsupported_record (unsupported_read_record),
    .beat_valid         (beat_valid),
    .beat_compare       (beat_compare),
    .beat_error         (beat_error),
    .beat_protocol      (beat_protocol),
    .beat_id            (beat_id),
    .beat_resp          (beat_resp),
    .beat_address       (beat_address),
    .beat_sequence      (beat_sequence),
    .hold_query         (hold_query),
    .hold_line          (hold_line),
    .hold_sequence      (hold_sequence),
    .hold_found         (hold_found)
  );

  // CHECKER
  rsb_checker u_checker (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .flush_n           (flush_n),
    .scan_en           (scan_en),
    .r_valid           (r_valid),
    .r_data            (r_data),
    .beat_valid        (beat_valid),
    .beat_compare      (beat_compare),
    .beat_error        (beat_error),
    .beat_protocol     (beat_protocol),
    .beat_id           (beat_id),
    .beat_resp         (beat_resp),
    .beat_address      (beat_address),
    .beat_sequence     (beat_sequence),
    .check_valid       (check_valid),
    .check_beat        (check_beat),
    .check_data        (check_data),
    .skid_seen         (skid_seen),
    .check_hit         (check_hit),
    .check_entry       (check_entry),
    .check_half        (check_half),
    .check_sequence    (check_sequence),
    .prior_allowed     (prior_allowed),
    .next_bank_read    (next_bank_read),
    .next_bank         (next_bank),
    .next_prior_read   (next_prior_read),
    .next_prior_half   (next_prior_half),
    .bank_read         (check_read),
    .bank              (check_bank),
    .row               (check_row),
    .prior_read        (prior_read),
    .prior_entry       (prior_entry),
    .prior_half        (prior_half),
    .shadow            (shadow),
    .prior_data        (prior_data),
    .prior_strobe      (prior_strobe),
    .record_valid      (check_record_valid),
    .record            (check_record),
    .unsupported_write (unsupported_write_valid),
    .unsupported_read  (unsupported_read_valid),
    .checked_beats     (checked_beats),
    .unsupported_count (unsupported_count)
  );

  // SHADOW BANKS
  // Two chains run from the ends of the bank row towards the hub above its
  // middle: banks 0 to 3 and banks 7 down to 4.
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
      .clk             (core_clock),
      .rst_n           (flush_n),
      .scan_en         (scan_en),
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

  // FAIL OUTPUT
  assign source_valid = {burst_protocol_valid, unsupported_read_valid, unsupported_write_valid, protocol_valid, write_error_valid, check_record_valid};
  assign source_record = {burst_protocol_record, unsupported_read_record, unsupported_write_record, protocol_record, write_error_record, check_record};

  rsb_fail_out u_fail_out (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .source_valid  (source_valid),
    .source_record (source_record),
    .fail_valid    (fail_valid),
    .fail_data     (fail_data),
    .fail_ready    (fail_ready),
    .log_write     (log_write),
    .log_record    (log_record),
    .fail_count    (fail_count),
    .drop_count    (drop_count)
  );

  rsb_fail_log u_fail_log (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .ring_clk     (ring_clock),
    .ring_rst_n   (ring_reset_n),
    .scan_en      (scan_en),
    .write        (log_write),
    .write_record (log_record),
    .clear_core   (log_clear_core),
    .lost_count   (log_lost),
    .pop          (log_pop),
    .head_record  (log_head),
    .level        (log_level),
    .clear_ring   (ring_log_clear)
  );

  // CONFIGURATION AND RING
  rsb_config_sync u_config_sync (
    .ring_clk               (ring_clock),
    .ring_rst_n             (ring_reset_n),
    .core_clk               (core_clock),
    .core_rst_n             (core_reset_n),
    .command                (ring_command),
    .control                (ring_control),
    .window_write           (ring_window_write),
    .window                 (ring_window),
    .busy                   (ring_busy),
    .started                (ring_started),
    .armed                  (ring_armed),
    .core_ready             (ring_core_ready),
    .log_clear_pending      (ring_log_clear_pending),
    .fail_count_ring        (ring_fail_count),
    .drop_count_ring        (ring_drop_count),
    .unsupported_count_ring (ring_unsupported_count),
    .checked_beats_ring     (ring_checked_beats),
    .log_lost_ring          (ring_log_lost),
    .log_clear_ring         (ring_log_clear),
    .core_started           (core_started),
    .core_armed             (core_armed),
    .core_window            (core_window),
    .log_clear_core         (log_clear_core),
    .disarm                 (unsupported_write_valid),
    .fail_count             (fail_count),
    .drop_count             (drop_count),
    .unsupported_count      (unsupported_count),
    .checked_beats          (checked_beats),
    .log_lost               (log_lost)
  );

  rsb_ring_node u_ring_node (
    .clk               (ring_clock),
    .rst_n             (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .command           (ring_command),
    .control           (ring_control),
    .window_write      (ring_window_write),
    .window            (ring_window),
    .busy              (ring_busy),
    .started           (ring_started),
    .armed             (ring_armed),
    .core_ready        (ring_core_ready),
    .log_clear_pending (ring_log_clear_pending),
    .fail_count        (ring_fail_count),
    .drop_count        (ring_drop_count),
    .unsupported_count (ring_unsupported_count),
    .checked_beats     (ring_checked_beats),
    .log_lost          (ring_log_lost),
    .log_head          (log_head),
    .log_level         (log_level),
    .log_pop           (log_pop)
  );

  // SCAN
  // The chains are stitched in the layout. Until then the outputs are low.
  assign scan_out = '0;

endmodule
