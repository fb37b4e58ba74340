// Pin registers of the five tapped AXI channels.
module rsb_tap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         started,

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

  output logic         aw_valid,
  output logic [3:0]   aw_id,
  output logic [35:0]  aw_addr,
  output logic [7:0]   aw_len,
  output logic         aw_single,
  output logic [2:0]   aw_size,
  output logic [1:0]   aw_burst,

  output logic         w_valid,
  output logic [255:0] w_data,
  output logic [31:0]  w_strb,
  output logic         w_last,

  output logic         b_valid,
  output logic [3:0]   b_id,
  output logic [1:0]   b_resp,

  output logic         ar_valid,
  output logic [3:0]   ar_id,
  output logic [35:0]  ar_addr,
  output logic [7:0]   ar_len,
  output logic [2:0]   ar_size,
  output logic [1:0]   ar_burst,

  output logic         r_valid,
  output logic [3:0]   r_id,
  output logic [255:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last
);

  logic aw_transfer;
  logic w_transfer;
  logic b_transfer;
  logic ar_transfer;
  logic r_transfer;

  logic aw_clk;
  logic w_clk;
  logic b_clk;
  logic ar_clk;
  logic r_clk;

  assign aw_transfer = axi_awvalid & axi_awready;
  assign w_transfer = axi_wvalid & axi_wready;
  assign b_transfer = axi_bvalid & axi_bready;
  assign ar_transfer = axi_arvalid & axi_arready;
  assign r_transfer = axi_rvalid & axi_rready;

  // TRANSFER FLAGS
  // The core ignores the port in reset and until software starts it.
  always_ff @(posedge clk)
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      b_valid <= 1'b0;
      ar_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      aw_valid <= aw_transfer & started;
      w_valid <= w_transfer & started;
      b_valid <= b_transfer & started;
      ar_valid <= ar_transfer & started;
      r_valid <= r_transfer & started;
    end

  // PAYLOAD REGISTERS
  rsb_clock_gate u_aw_gate (.clk(clk), .enable(aw_transfer), .test_enable(scan_en), .gated_clk(aw_clk));
  rsb_clock_gate u_w_gate (.clk(clk), .enable(w_transfer), .test_enable(scan_en), .gated_clk(w_clk));
  rsb_clock_gate u_b_gate (.clk(clk), .enable(b_transfer), .test_enable(scan_en), .gated_clk(b_clk));
  rsb_clock_gate u_ar_gate (.clk(clk), .enable(ar_transfer), .test_enable(scan_en), .gated_clk(ar_clk));
  rsb_clock_gate u_r_gate (.clk(clk), .enable(r_transfer), .test_enable(scan_en), .gated_clk(r_clk));

  always_ff @(posedge aw_clk) begin
    aw_id <= axi_awid;
    aw_addr <= axi_awaddr;
    aw_len <= axi_awlen;
    aw_single <= axi_awlen == 8'd0;
    aw_size <= axi_awsize;
    aw_burst <= axi_awburst;
  end

  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata;
    w_strb <= axi_wstrb;
    w_last <= axi_wlast;
  end

  always_ff @(posedge b_clk) begin
    b_id <= axi_bid;
    b_resp <= axi_bresp;
  end

  always_ff @(posedge ar_clk) begin
    ar_id <= axi_arid;
    ar_addr <= axi_araddr;
    ar_len <= axi_arlen;
    ar_size <= axi_arsize;
    ar_burst <= axi_arburst;
  end

  always_ff @(posedge r_clk) begin
    r_id <= axi_rid;
    r_data <= axi_rdata;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
  end

endmodule
