// Ports of nif_top and the netlist under test

// clocks, resets and test
logic        clk;
logic        por_n;
logic        rst_n;
logic        test_mode;
logic        scan_en;
logic [19:0] scan_in;
wire  [19:0] scan_out;

// command-address and DQ
logic        ca_valid;
wire         ca_ready;
logic [15:0] ca_data;
logic        dqi_valid;
wire         dqi_ready;
logic [63:0] dqi_data;
wire         dqo_valid;
logic        dqo_ready;
wire  [63:0] dqo_data;

// AXI4-Lite and power handshake
wire         axi_clk;
logic        axi_rst_n;
logic        axi_awvalid;
wire         axi_awready;
logic [15:0] axi_awaddr;
logic [2:0]  axi_awprot;
logic        axi_wvalid;
wire         axi_wready;
logic [31:0] axi_wdata;
logic [3:0]  axi_wstrb;
wire         axi_bvalid;
logic        axi_bready;
wire  [1:0]  axi_bresp;
logic        axi_arvalid;
wire         axi_arready;
logic [15:0] axi_araddr;
logic [2:0]  axi_arprot;
wire         axi_rvalid;
logic        axi_rready;
wire  [31:0] axi_rdata;
wire  [1:0]  axi_rresp;
wire         pwr_sw_req;
logic        pwr_sw_ack;

// north edge, one group for each plane
`define NETSIM_NORTH_PORTS(N) \
  wire         pb``N``_tx_valid; \
  logic        pb``N``_tx_ready; \
  wire  [1:0]  pb``N``_tx_kind; \
  wire  [11:0] pb``N``_tx_col; \
  wire  [63:0] pb``N``_tx_data; \
  logic        pb``N``_rx_valid; \
  wire         pb``N``_rx_ready; \
  logic        pb``N``_rx_kind; \
  logic [63:0] pb``N``_rx_data; \
  wire         pb``N``_flush; \
  wire         ac``N``_valid; \
  logic        ac``N``_ready; \
  wire  [1:0]  ac``N``_op; \
  wire  [15:0] ac``N``_page; \
  logic        ac``N``_busy;

`NETSIM_NORTH_PORTS(0)
`NETSIM_NORTH_PORTS(1)
`NETSIM_NORTH_PORTS(2)
`NETSIM_NORTH_PORTS(3)

nif_top dut (.*);
