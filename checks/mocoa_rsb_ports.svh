// CLOCKS AND RESETS
logic core_clk;
logic core_rst_n;
logic ring_clk;
logic ring_rst_n;

// AXI TAPS
logic axi_awvalid;
logic axi_awready;
logic [3:0] axi_awid;
logic [35:0] axi_awaddr;
logic [7:0] axi_awlen;
logic [2:0] axi_awsize;
logic [1:0] axi_awburst;
logic axi_wvalid;
logic axi_wready;
logic [255:0] axi_wdata;
logic [31:0] axi_wstrb;
logic axi_wlast;
logic axi_bvalid;
logic axi_bready;
logic [3:0] axi_bid;
logic [1:0] axi_bresp;
logic axi_arvalid;
logic axi_arready;
logic [3:0] axi_arid;
logic [35:0] axi_araddr;
logic [7:0] axi_arlen;
logic [2:0] axi_arsize;
logic [1:0] axi_arburst;
logic axi_rvalid;
logic axi_rready;
logic [3:0] axi_rid;
logic [255:0] axi_rdata;
logic [1:0] axi_rresp;
logic axi_rlast;

// THROTTLE AND FAIL STREAM
wire throttle;
wire fail_valid;
wire [63:0] fail_data;
logic fail_ready;

// REGISTER RING
logic ring_in_valid;
logic [31:0] ring_in_data;
wire ring_out_valid;
wire [31:0] ring_out_data;

// TEST
logic scan_clk;
logic scan_en;
logic test_mode;
logic [15:0] scan_in;
wire [15:0] scan_out;
