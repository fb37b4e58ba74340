// Two-clock fail log, written on the core clock and read over the ring.
module rsb_fail_log (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_record,
  input  logic        clear_core,
  output logic [15:0] lost_count,
  input  logic        pop,
  output logic [63:0] head_record,
  output logic [7:0]  level,
  input  logic        clear_ring
);

  function automatic logic [7:0] binary_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // CORE SIDE
  logic       ring_reset_seen_n;
  logic [7:0] read_gray_core;
  logic [7:0] write_binary;
  logic [7:0] write_gray;
  logic       clear_both_core;
  logic       full;
  logic       store;

  // RING SIDE
  logic        core_reset_seen_n;
  logic [7:0]  write_gray_ring;
  logic [7:0]  read_binary;
  logic [7:0]  read_gray;
  logic [7:0]  read_next;
  logic [63:0] read_data;
  logic        clear_both_ring;
  logic        settling;
  logic        empty;
  logic        hidden;
  logic        advance;
  logic        read_enable;

  // POINTER AND RESET CROSSINGS
  rsb_sync u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_seen_n)
  );

  rsb_sync #(.WIDTH(8)) u_read_pointer_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  rsb_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_reset_seen_n)
  );

  rsb_sync #(.WIDTH(8)) u_write_pointer_sync (
    .clk (ring_clk),
    .d   (write_gray),
    .q   (write_gray_ring)
  );

  // WRITE POINTER
  // A reset of one domain alone leaves the pointers as they are, since a
  // Gray pointer that jumps would be read wrongly on the other side.
  assign clear_both_core = ~core_rst_n & ~ring_reset_seen_n;
  assign full = write_gray == {~read_gray_core[7:6], read_gray_core[5:0]};
  assign store = write & ~full;

  // A clear moves the write pointer onto the read pointer, which the ring
  // holds still while the clear is open, so the ring side never jumps.
  always_ff @(posedge core_clk)
    if (clear_both_core) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (clear_core) begin
      write_binary <= gray_to_binary(read_gray_core);
      write_gray <= read_gray_core;
    end else if (store) begin
      write_binary <= write_binary + 8'd1;
      write_gray <= binary_to_gray(write_binary + 8'd1);
    end

  always_ff @(posedge core_clk)
    if (clear_both_core || clear_core)
      lost_count <= '0;
    else if (write && full && lost_count != '1)
      lost_count <= lost_count + 16'd1;

  // STORE
  // The word at the read pointer changes only while the head is hidden, so the
  // port reads then and whenever the pointer moves.
  assign read_enable = advance | hidden | clear_both_ring;

  rsb_rf_128x64 u_store (
    .test_enable   (scan_en),
    .write_clk     (core_clk),
    .write         (store),
    .write_address (write_binary[6:0]),
    .write_data    (write_record),
    .read_clk      (ring_clk),
    .read          (read_enable),
    .read_address  (read_next[6:0]),
    .read_data     (read_data)
  );

  // READ POINTER
  assign clear_both_ring = ~ring_rst_n & ~core_reset_seen_n;
  assign empty = write_gray_ring == read_gray;
  assign hidden = empty | settling;
  assign advance = pop & ~hidden;
  assign read_next = read_binary + {7'd0, advance};

  always_ff @(posedge ring_clk)
    if (clear_both_ring) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (advance) begin
      read_binary <= read_next;
      read_gray <= binary_to_gray(read_next);
    end

  // The write pointer jumps one core cycle before the clear is acknowledged.
  // The log shows empty for one more ring cycle so that a late synchronizer
  // bit can't show a stale level.
  always_ff @(posedge ring_clk)
    if (!ring_rst_n)
      settling <= 1'b0;
    else
      settling <= clear_ring;

  // HEAD AND LEVEL
  assign head_record = hidden ? '0 : read_data;
  assign level = settling ? '0 : gray_to_binary(write_gray_ring) - read_binary;

endmodule
