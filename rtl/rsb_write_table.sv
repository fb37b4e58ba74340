// In-flight write table with its prior and strobe stores and the write responses.
module rsb_write_table #(
  parameter int DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc_valid,
  input  logic [9:0]   alloc_line,
  input  logic         alloc_null,
  input  logic         alloc_first,
  input  logic [3:0]   alloc_id,
  output logic         alloc_ready,

  input  logic [9:0]   issue_line,
  output logic [5:0]   issue_entry,

  input  logic         strobe_write,
  input  logic [5:0]   strobe_entry,
  input  logic         strobe_half,
  input  logic [31:0]  strobe_data,

  input  logic         commit_valid,
  input  logic         commit_null,
  input  logic         commit_last,
  input  logic [3:0]   commit_id,
  input  logic [5:0]   commit_entry,
  input  logic         commit_half,
  input  logic [255:0] commit_prior,

  input  logic         check_valid,
  input  logic [9:0]   check_line,
  output logic         check_hit,
  output logic [5:0]   check_entry,
  input  logic         check_half,
  input  logic [9:0]   check_sequence,
  output logic         prior_allowed,
  input  logic         prior_read,
  input  logic [5:0]   prior_entry,
  input  logic         prior_half,
  output logic [255:0] prior_data,
  output logic [31:0]  prior_strobe,

  input  logic         aw_valid,
  input  logic [3:0]   aw_id,
  input  logic         b_valid,
  input  logic [3:0]   b_id,
  input  logic [1:0]   b_resp,
  input  logic [9:0]   b_sequence,

  output logic         hold_query,
  output logic [9:0]   hold_line,
  output logic [9:0]   hold_sequence,
  input  logic         hold_found,

  output logic         write_error_valid,
  output logic [63:0]  write_error_record,
  output logic         protocol_valid,
  output logic [63:0]  protocol_record
);

  localparam int POOL_DEPTH = 16;              // a place for every beat of the W skid

  // ENTRIES
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_null;
  logic [DEPTH-1:0] entry_closed;
  logic [DEPTH-1:0] entry_fresh;
  logic [DEPTH-1:0] entry_merged_low;
  logic [DEPTH-1:0] entry_merged_high;
  logic [9:0]       entry_line [DEPTH];
  logic [5:0]       entry_tag [DEPTH];
  logic [9:0]       entry_sequence [DEPTH];
  logic [5:0]       entry_next [DEPTH];
  logic [DEPTH-1:0] open_clk;
  logic [DEPTH-1:0] close_clk;
  logic [DEPTH-1:0] link_clk;

  // ALLOCATION
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] alloc_match;
  logic [5:0]       alloc_entry;
  logic [5:0]       burst_tag;
  logic [5:0]       alloc_tag;
  logic             allocate;
  logic             link;

  // LOOKUPS
  logic [DEPTH-1:0] issue_match;
  logic [DEPTH-1:0] check_match;
  logic [DEPTH-1:0] check_select;
  logic             check_merged;
  logic             check_closed;
  logic [9:0]       check_bound;
  logic             check_before;

  // WRITE RESPONSES
  logic [6:0]            open_count [16];
  logic [6:0]            complete_count [16];
  logic [15:0]           list_valid;
  logic [5:0]            list_head [16];
  logic [5:0]            list_tail [16];
  logic [POOL_DEPTH-1:0] pool_valid;
  logic [3:0]            pool_id [POOL_DEPTH];
  logic [9:0]            pool_sequence [POOL_DEPTH];
  logic [POOL_DEPTH-1:0] pool_ready;
  logic [POOL_DEPTH-1:0] pool_take;
  logic [POOL_DEPTH-1:0] pool_keep;
  logic                  b_protocol;
  logic                  b_accept;
  logic                  apply;
  logic [3:0]            apply_id;
  logic [9:0]            apply_sequence;
  logic [15:0]           complete_any;
  logic [5:0]            apply_head;
  logic [5:0]            apply_next;
  logic                  apply_single;
  logic                  close_valid;
  logic [5:0]            close_tag;
  logic [9:0]            close_sequence;
  logic [DEPTH-1:0]      close_match;
  logic [4:0]            pool_count;
  logic [4:0]            pool_insert;

  // FREE CHECK
  logic [DEPTH-1:0] fresh_first;
  logic [DEPTH-1:0] scan_select;
  logic [DEPTH-1:0] free_select;
  logic [5:0]       scan_pointer;
  logic [9:0]       select_line;
  logic [9:0]       select_sequence;
  logic             scan_step;
  logic [5:0]       query_entry;
  logic             found_valid;
  logic [5:0]       found_entry;
  logic             release_entry;

  // MEMORIES
  logic         prior_low_enable;
  logic         prior_high_enable;
  logic [5:0]   prior_low_address;
  logic [5:0]   prior_high_address;
  logic [255:0] prior_low_data;
  logic [255:0] prior_high_data;
  logic         prior_half_read;
  logic [63:0]  strobe_word;
  logic         strobe_half_read;

  // Lowest set bit, through a prefix OR of logarithmic depth.
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits;
    for (int step = 1; step < DEPTH; step = step * 2)
      below = below | (below << step);
    lowest = bits & ~(below << 1);
  endfunction

  function automatic logic [5:0] encode(input logic [DEPTH-1:0] onehot);
    encode = '0;
    for (int i = 0; i < DEPTH; i++)
      if (onehot[i])
        encode = encode | 6'(i);
  endfunction

  // ALLOCATION
  always_comb
    for (int i = 0; i < DEPTH; i++)
      alloc_match[i] = entry_valid[i] & ~entry_null[i] & (entry_line[i] == alloc_line);

  assign free_first = lowest(~entry_valid);
  assign alloc_entry = encode(free_first);
  assign alloc_ready = (|free_first) & (alloc_null | ~|alloc_match);
  assign allocate = alloc_valid & alloc_ready;
  assign alloc_tag = alloc_first ? alloc_entry : burst_tag;
  assign link = allocate & alloc_first;

  always_ff @(posedge clk)
    if (link)
      burst_tag <= alloc_entry;

  // ENTRY STATE
  always_ff @(posedge clk)
    if (!rst_n) begin
      entry_valid <= '0;
      entry_fresh <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate && free_first[i]) begin
          entry_valid[i] <= 1'b1;
          entry_fresh[i] <= 1'b0;
        end else begin
          if (release_entry && found_entry == 6'(i))
            entry_valid[i] <= 1'b0;
          if (close_match[i])
            entry_fresh[i] <= 1'b1;
          else if (fresh_first[i])
            entry_fresh[i] <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate && free_first[i]) begin
        entry_null[i] <= alloc_null;
        entry_closed[i] <= 1'b0;
        entry_merged_low[i] <= 1'b0;
        entry_merged_high[i] <= 1'b0;
      end else begin
        if (close_match[i])
          entry_closed[i] <= 1'b1;
        if (commit_valid && !commit_null && commit_entry == 6'(i) && !commit_half)
          entry_merged_low[i] <= 1'b1;
        if (commit_valid && !commit_null && commit_entry == 6'(i) && commit_half)
          entry_merged_high[i] <= 1'b1;
      end
    end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rsb_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (allocate & free_first[i]),
      .test_enable (scan_en),
      .gated_clk   (open_clk[i])
    );

    rsb_clock_gate u_close_gate (
      .clk         (clk),
      .enable      (close_match[i]),
      .test_enable (scan_en),
      .gated_clk   (close_clk[i])
    );

    rsb_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link && list_valid[alloc_id] && list_tail[alloc_id] == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (link_clk[i])
    );

    logic [9:0] line;
    logic [5:0] tag;
    logic [9:0] sequence_number;
    logic [5:0] next;

    always_ff @(posedge open_clk[i]) begin
      line <= alloc_line;
      tag <= alloc_tag;
    end

    always_ff @(posedge close_clk[i])
      sequence_number <= close_sequence;

    always_ff @(posedge link_clk[i])
      next <= alloc_entry;

    assign entry_line[i] = line;
    assign entry_tag[i] = tag;
    assign entry_sequence[i] = sequence_number;
    assign entry_next[i] = next;
  end

  // ISSUE LOOKUP
  // The line of an issued beat has exactly one entry.
  always_comb
    for (int i = 0; i < DEPTH; i++)
      issue_match[i] = entry_valid[i] & ~entry_null[i] & (entry_line[i] == issue_line);

  assign issue_entry = encode(issue_match);

  // CHECK LOOKUP
  always_comb
    for (int i = 0; i < DEPTH; i++)
      check_match[i] = check_valid & entry_valid[i] & ~entry_null[i] & (entry_line[i] == check_line);

  always_ff @(posedge clk)
    if (!rst_n)
      check_hit <= 1'b0;
    else
      check_hit <= |check_match;

  always_ff @(posedge clk) begin
    check_select <= check_match;
    check_entry <= encode(check_match);
  end

  // The prior is allowed for reads tapped before the B of the entry. The
  // entry cannot be freed before such a read has passed this point.
  always_comb begin
    check_merged = 1'b0;
    check_closed = 1'b0;
    check_bound = '0;
    for (int i = 0; i < DEPTH; i++)
      if (check_select[i]) begin
        check_merged = check_merged | (entry_valid[i] & (check_half ? entry_merged_high[i] : entry_merged_low[i]));
        check_closed = check_closed | entry_closed[i];
        check_bound = check_bound | entry_sequence[i];
      end
  end

  assign check_before = 10'(check_sequence - check_bound) >= 10'd512;
  assign prior_allowed = check_hit & check_merged & (~check_closed | check_before);

  // PRIOR STORE
  // The write takes the pre-merge row from the bank in the cycle of the
  // write-back. The checker reads in the cycle after its flag lookup.
  assign prior_low_address = (commit_valid && !commit_null && !commit_half) ? commit_entry : prior_entry;
  assign prior_high_address = (commit_valid && !commit_null && commit_half) ? commit_entry : prior_entry;
  assign prior_low_enable = (commit_valid & ~commit_null & ~commit_half) | (prior_read & ~prior_half);
  assign prior_high_enable = (commit_valid & ~commit_null & commit_half) | (prior_read & prior_half);

  rsb_sram_64x256 u_prior_low (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (prior_low_enable),
    .write       (commit_valid & ~commit_null & ~commit_half),
    .address     (prior_low_address),
    .write_data  (commit_prior),
    .read_data   (prior_low_data)
  );

  rsb_sram_64x256 u_prior_high (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (prior_high_enable),
    .write       (commit_valid & ~commit_null & commit_half),
    .address     (prior_high_address),
    .write_data  (commit_prior),
    .read_data   (prior_high_data)
  );

  always_ff @(posedge clk) begin
    prior_half_read <= prior_half;
    strobe_half_read <= prior_half;
  end

  assign prior_data = prior_half_read ? prior_high_data : prior_low_data;

  // STROBE STORE
  rsb_rf_64x64 u_strobe (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (strobe_write),
    .write_address (strobe_entry),
    .write_data    ({strobe_data, strobe_data}),
    .write_mask    ({{32{strobe_half}}, {32{~strobe_half}}}),
    .read          (prior_read),
    .read_address  (prior_entry),
    .read_data     (strobe_word)
  );

  assign prior_strobe = strobe_half_read ? strobe_word[63:32] : strobe_word[31:0];

  // WRITE RESPONSES
  assign b_protocol = b_valid & (open_count[b_id] == 7'd0);
  assign b_accept = b_valid & ~b_protocol;

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_error_valid <= 1'b0;
      protocol_valid <= 1'b0;
    end else begin
      write_error_valid <= b_accept & (b_resp != 2'b00);
      protocol_valid <= b_protocol;
    end

  always_ff @(posedge clk)
    if (b_valid) begin
      write_error_record <= {3'd2, b_id, 4'd0, 3'd0, b_resp, 48'd0};
      protocol_record <= {3'd6, b_id, 56'd0, 1'b1};
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        open_count[i] <= '0;
        complete_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        open_count[i] <= open_count[i] + 7'({aw_valid && aw_id == 4'(i)}) - 7'({b_accept && b_id == 4'(i)});
        complete_count[i] <= complete_count[i] + 7'({commit_valid && commit_last && commit_id == 4'(i)}) - 7'({apply && apply_id == 4'(i)});
      end
    end

  always_comb
    for (int i = 0; i < 16; i++)
      complete_any[i] = complete_count[i] != 7'd0;

  // B POOL
  // Bs wait here, oldest first, until their burst has merged all its beats.
  // Bs of one ID apply in order, Bs of different IDs independently.
  always_comb begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      pool_ready[i] = pool_valid[i] & complete_any[pool_id[i]];
      for (int j = 0; j < i; j++)
        if (pool_valid[j] && pool_id[j] == pool_id[i])
          pool_ready[i] = 1'b0;
    end
  end

  always_comb begin
    pool_take = '0;
    for (int i = POOL_DEPTH - 1; i >= 0; i--)
      if (pool_ready[i])
        pool_take = POOL_DEPTH'(1) << i;
  end

  assign apply = |pool_take;

  always_comb begin
    apply_id = '0;
    apply_sequence = '0;
    for (int i = 0; i < POOL_DEPTH; i++)
      if (pool_take[i]) begin
        apply_id = apply_id | pool_id[i];
        apply_sequence = apply_sequence | pool_sequence[i];
      end
  end

  // Entries below the taken one stay, the ones above move down one place.
  always_comb begin
    pool_keep = '0;
    for (int i = 0; i < POOL_DEPTH; i++)
      pool_keep[i] = ~|(pool_take & ((POOL_DEPTH'(1) << (i + 1)) - POOL_DEPTH'(1)));
  end

  assign pool_insert = pool_count - 5'({apply});

  always_ff @(posedge clk)
    if (!rst_n) begin
      pool_valid <= '0;
      pool_count <= '0;
    end else begin
      for (int i = 0; i < POOL_DEPTH; i++) begin
        if (b_accept && pool_insert == 5'(i))
          pool_valid[i] <= 1'b1;
        else if (pool_keep[i])
          pool_valid[i] <= pool_valid[i];
        else if (i < POOL_DEPTH - 1)
          pool_valid[i] <= pool_valid[i + 1];
        else
          pool_valid[i] <= 1'b0;
      end
      pool_count <= pool_count + 5'({b_accept}) - 5'({apply});
    end

  always_ff @(posedge clk)
    for (int i = 0; i < POOL_DEPTH; i++) begin
      if (b_accept && pool_insert == 5'(i)) begin
        pool_id[i] <= b_id;
        pool_sequence[i] <= b_sequence;
      end else if (!pool_keep[i] && i < POOL_DEPTH - 1) begin
        pool_id[i] <= pool_id[i + 1];
        pool_sequence[i] <= pool_sequence[i + 1];
      end
    end

  // CLOSE
  // The burst at the head of the list of its ID is closed in the cycle after
  // its B is taken from the pool. Entries already closed keep the sequence
  // number of their own B, since a tag can come back while an old entry of
  // it is still held.
  always_ff @(posedge clk)
    if (!rst_n)
      close_valid <= 1'b0;
    else
      close_valid <= apply;

  always_ff @(posedge clk) begin
    close_tag <= apply_head;
    close_sequence <= apply_sequence;
  end

  always_comb
    for (int i = 0; i < DEPTH; i++)
      close_match[i] = close_valid & entry_valid[i] & ~entry_closed[i] & (entry_tag[i] == close_tag);

  // BURST LISTS PER ID
  assign apply_head = list_head[apply_id];
  assign apply_next = entry_next[apply_head];
  assign apply_single = apply_head == list_tail[apply_id];

  always_ff @(posedge clk)
    if (!rst_n)
      list_valid <= '0;
    else
      for (int i = 0; i < 16; i++) begin
        if (apply && apply_id == 4'(i) && apply_single)
          list_valid[i] <= link && alloc_id == 4'(i);
        else if (link && alloc_id == 4'(i))
          list_valid[i] <= 1'b1;
      end

  always_ff @(posedge clk)
    for (int i = 0; i < 16; i++) begin
      if (link && alloc_id == 4'(i))
        list_tail[i] <= alloc_entry;
      if (apply && apply_id == 4'(i)) begin
        if (apply_single)
          list_head[i] <= alloc_entry;
        else
          list_head[i] <= apply_next;
      end else if (link && alloc_id == 4'(i) && !list_valid[i]) begin
        list_head[i] <= alloc_entry;
      end
    end

  // FREE CHECK
  // A closed entry is freed when no outstanding read tapped before its B
  // covers its line. Newly closed entries are checked first. Held entries
  // are checked again in turn by a scan of the table.
  assign fresh_first = lowest(entry_fresh & entry_valid);
  assign scan_step = ~|fresh_first;

  always_comb begin
    scan_select = '0;
    for (int i = 0; i < DEPTH; i++)
      scan_select[i] = scan_step & (scan_pointer == 6'(i)) & entry_valid[i] & entry_closed[i];
  end

  assign free_select = fresh_first | scan_select;

  always_ff @(posedge clk)
    if (!rst_n) begin
      scan_pointer <= '0;
      hold_query <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      if (scan_step)
        scan_pointer <= (scan_pointer == 6'(DEPTH - 1)) ? 6'd0 : scan_pointer + 6'd1;
      hold_query <= |free_select;
      found_valid <= hold_query;
    end

  always_comb begin
    select_line = '0;
    select_sequence = '0;
    for (int i = 0; i < DEPTH; i++)
      if (free_select[i]) begin
        select_line = select_line | entry_line[i];
        select_sequence = select_sequence | entry_sequence[i];
      end
  end

  always_ff @(posedge clk) begin
    hold_line <= select_line;
    hold_sequence <= select_sequence;
    query_entry <= encode(free_select);
    found_entry <= query_entry;
  end

  // The entry may have been freed by an earlier check of it, so the state is
  // tested again when the answer comes back.
  assign release_entry = found_valid & ~hold_found & entry_valid[found_entry] & entry_closed[found_entry];

  // HAZARDS
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(b_accept && pool_count == 5'(POOL_DEPTH) && !apply));
      assert (!(commit_valid && !commit_null && !entry_valid[commit_entry]));
      assert (!(apply && !list_valid[apply_id]));
      assert ((check_match & (check_match - 1'b1)) == '0);
      assert ((issue_match & (issue_match - 1'b1)) == '0);
    end

endmodule
