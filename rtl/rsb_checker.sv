// Check pipeline of the R beats: bank reads, byte compare and the fail record.
module rsb_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_n,
  input  logic         scan_en,

  input  logic         r_valid,
  input  logic [255:0] r_data,

  input  logic         beat_valid,
  input  logic         beat_compare,
  input  logic         beat_error,
  input  logic         beat_protocol,
  input  logic [3:0]   beat_id,
  input  logic [1:0]   beat_resp,
  input  logic [15:0]  beat_address,
  input  logic [9:0]   beat_sequence,

  output logic         check_valid,
  output logic [10:0]  check_beat,
  output logic [255:0] check_data,
  input  logic [31:0]  skid_seen,

  input  logic         check_hit,
  input  logic [5:0]   check_entry,
  output logic         check_half,
  output logic [9:0]   check_sequence,
  input  logic         prior_allowed,

  output logic         next_bank_read,
  output logic [2:0]   next_bank,
  output logic         next_prior_read,
  output logic         next_prior_half,

  output logic         bank_read,
  output logic [2:0]   bank,
  output logic [7:0]   row,

  output logic         prior_read,
  output logic [5:0]   prior_entry,
  output logic         prior_half,

  input  logic [255:0] shadow,
  input  logic [255:0] prior_data,
  input  logic [31:0]  prior_strobe,

  output logic         record_valid,
  output logic [63:0]  record,

  input  logic         unsupported_write,
  input  logic         unsupported_read,
  output logic [31:0]  checked_beats,
  output logic [31:0]  unsupported_count
);

  // R DATA DELAY
  logic [255:0] data2;
  logic [255:0] data3;
  logic [255:0] data4;
  logic [255:0] data5;
  logic [255:0] data6;
  logic [255:0] data7;
  logic         data2_clk;
  logic         data3_clk;
  logic         data4_clk;
  logic         data5_clk;
  logic         data6_clk;
  logic         data7_clk;
  logic         valid2;

  // BEAT STAGES 4 TO 7
  logic        valid4;
  logic        compare4;
  logic        error4;
  logic        protocol4;
  logic [3:0]  id4;
  logic [1:0]  resp4;
  logic [15:0] address4;
  logic [31:0] seen4;

  logic        valid5;
  logic        compare5;
  logic        error5;
  logic        protocol5;
  logic [3:0]  id5;
  logic [1:0]  resp5;
  logic [15:0] address5;
  logic [31:0] seen5;
  logic        allowed5;
  logic        hit5;

  logic        valid6;
  logic        compare6;
  logic        error6;
  logic        protocol6;
  logic [3:0]  id6;
  logic [1:0]  resp6;
  logic [15:0] address6;
  logic [31:0] seen6;
  logic        allowed6;

  logic        valid7;
  logic        compare7;
  logic        error7;
  logic        protocol7;
  logic [3:0]  id7;
  logic [1:0]  resp7;
  logic [15:0] address7;
  logic [31:0] seen7;
  logic        allowed7;

  // CHECK ROW REGISTERS
  logic [255:0] shadow7;
  logic [255:0] prior7;
  logic [31:0]  strobe7;
  logic         shadow_clk;
  logic         prior_clk;

  // COMPARE
  logic [31:0] fail_lanes;
  logic        mismatch;
  logic [32:0] unsupported_sum;

  // R DATA DELAY
  // The data waits for the skid compare in stage 3 and the byte compare in
  // stage 7.
  always_ff @(posedge clk)
    if (!flush_n)
      valid2 <= 1'b0;
    else
      valid2 <= r_valid;

  rsb_clock_gate u_data2_gate (.clk(clk), .enable(r_valid), .test_enable(scan_en), .gated_clk(data2_clk));
  rsb_clock_gate u_data3_gate (.clk(clk), .enable(valid2), .test_enable(scan_en), .gated_clk(data3_clk));
  rsb_clock_gate u_data4_gate (.clk(clk), .enable(beat_valid), .test_enable(scan_en), .gated_clk(data4_clk));
  rsb_clock_gate u_data5_gate (.clk(clk), .enable(valid4), .test_enable(scan_en), .gated_clk(data5_clk));
  rsb_clock_gate u_data6_gate (.clk(clk), .enable(valid5), .test_enable(scan_en), .gated_clk(data6_clk));
  rsb_clock_gate u_data7_gate (.clk(clk), .enable(valid6), .test_enable(scan_en), .gated_clk(data7_clk));

  always_ff @(posedge data2_clk)
    data2 <= r_data;

  always_ff @(posedge data3_clk)
    data3 <= data2;

  always_ff @(posedge data4_clk)
    data4 <= data3;

  always_ff @(posedge data5_clk)
    data5 <= data4;

  always_ff @(posedge data6_clk)
    data6 <= data5;

  always_ff @(posedge data7_clk)
    data7 <= data6;

  // STAGE 3: LINE LOOKUP AND SKID COMPARE
  assign check_valid = beat_valid & beat_compare;
  assign check_beat = beat_address[15:5];
  assign check_data = data3;

  // The next cycle's bank read, known one cycle ahead for the arbiter.
  assign next_bank_read = check_valid;
  assign next_bank = beat_address[7:5];

  // STAGE 4: BANK READ AND FLAG LOOKUP
  always_ff @(posedge clk)
    if (!flush_n)
      valid4 <= 1'b0;
    else
      valid4 <= beat_valid;

  always_ff @(posedge clk) begin
    compare4 <= beat_compare;
    error4 <= beat_error;
    protocol4 <= beat_protocol;
    id4 <= beat_id;
    resp4 <= beat_resp;
    address4 <= beat_address;
    seen4 <= skid_seen;
    check_sequence <= beat_sequence;
  end

  assign check_half = address4[5];
  assign bank_read = valid4 & compare4;
  assign bank = address4[7:5];
  assign row = address4[15:8];
  assign next_prior_read = valid4 & compare4 & check_hit;
  assign next_prior_half = address4[5];

  // STAGE 5: PRIOR AND STROBE READ
  always_ff @(posedge clk)
    if (!flush_n)
      valid5 <= 1'b0;
    else
      valid5 <= valid4;

  always_ff @(posedge clk) begin
    compare5 <= compare4;
    error5 <= error4;
    protocol5 <= protocol4;
    id5 <= id4;
    resp5 <= resp4;
    address5 <= address4;
    seen5 <= seen4;
    allowed5 <= compare4 & prior_allowed;
    hit5 <= compare4 & check_hit;
    prior_entry <= check_entry;
  end

  assign prior_read = valid5 & hit5;
  assign prior_half = address5[5];

  // STAGE 6: SHADOW AND PRIOR ARRIVE
  always_ff @(posedge clk)
    if (!flush_n)
      valid6 <= 1'b0;
    else
      valid6 <= valid5;

  always_ff @(posedge clk) begin
    compare6 <= compare5;
    error6 <= error5;
    protocol6 <= protocol5;
    id6 <= id5;
    resp6 <= resp5;
    address6 <= address5;
    seen6 <= seen5;
    allowed6 <= allowed5;
  end

  rsb_clock_gate u_shadow_gate (.clk(clk), .enable(valid6 & compare6), .test_enable(scan_en), .gated_clk(shadow_clk));
  rsb_clock_gate u_prior_gate (.clk(clk), .enable(valid6 & allowed6), .test_enable(scan_en), .gated_clk(prior_clk));

  always_ff @(posedge shadow_clk)
    shadow7 <= shadow;

  always_ff @(posedge prior_clk) begin
    prior7 <= prior_data;
    strobe7 <= prior_strobe;
  end

  // STAGE 7: BYTE COMPARE
  always_ff @(posedge clk)
    if (!flush_n)
      valid7 <= 1'b0;
    else
      valid7 <= valid6;

  always_ff @(posedge clk) begin
    compare7 <= compare6;
    error7 <= error6;
    protocol7 <= protocol6;
    id7 <= id6;
    resp7 <= resp6;
    address7 <= address6;
    seen7 <= seen6;
    allowed7 <= allowed6;
  end

  // A lane passes on the shadow, on the prior under the open write's strobe,
  // or on a W beat still in the skid.
  always_comb
    for (int i = 0; i < 32; i++)
      fail_lanes[i] = ~((data7[8*i +: 8] == shadow7[8*i +: 8]) |
                        (allowed7 & strobe7[i] & (data7[8*i +: 8] == prior7[8*i +: 8])) |
                        seen7[i]);

  assign mismatch = compare7 & |fail_lanes;

  // FAIL RECORD
  always_ff @(posedge clk)
    if (!flush_n)
      record_valid <= 1'b0;
    else
      record_valid <= valid7 & (protocol7 | error7 | mismatch);

  always_ff @(posedge clk)
    if (valid7) begin
      if (protocol7)
        record <= {3'd6, id7, 57'd0};
      else if (error7)
        record <= {3'd3, id7, 4'd0, 3'd0, resp7, address7, 32'd0};
      else
        record <= {3'd1, id7, 4'd0, 4'd0, 1'b0, address7, fail_lanes};
    end

  // COUNTERS
  assign unsupported_sum = {1'b0, unsupported_count} + {32'd0, unsupported_write} + {32'd0, unsupported_read};

  always_ff @(posedge clk)
    if (!rst_n) begin
      checked_beats <= '0;
      unsupported_count <= '0;
    end else begin
      if (valid7 && compare7)
        checked_beats <= checked_beats + 32'd1;
      unsupported_count <= unsupported_sum[32] ? '1 : unsupported_sum[31:0];
    end

endmodule
