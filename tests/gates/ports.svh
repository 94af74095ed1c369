// Testbench signals named after the ports of the level under test, with
// idle values on the inputs

logic sclk = 1'b0;
logic hclk = 1'b0;
logic srst_n = 1'b1;
logic hrst_n = 1'b1;
logic scan_en = 1'b0;
logic scan_mode = 1'b0;

`ifdef GATES_TOP

localparam int CHAINS = 40;

// Request lanes
logic req0_valid = 1'b0;
wire req0_ready;
logic [95:0] req0_data = '0;
logic req1_valid = 1'b0;
wire req1_ready;
logic [95:0] req1_data = '0;
logic req2_valid = 1'b0;
wire req2_ready;
logic [95:0] req2_data = '0;
logic req3_valid = 1'b0;
wire req3_ready;
logic [95:0] req3_data = '0;
logic req4_valid = 1'b0;
wire req4_ready;
logic [95:0] req4_data = '0;
logic req5_valid = 1'b0;
wire req5_ready;
logic [95:0] req5_data = '0;
logic req6_valid = 1'b0;
wire req6_ready;
logic [95:0] req6_data = '0;
logic req7_valid = 1'b0;
wire req7_ready;
logic [95:0] req7_data = '0;

// L2 lanes
wire l20_valid;
logic l20_ready = 1'b1;
wire [79:0] l20_data;
wire l21_valid;
logic l21_ready = 1'b1;
wire [79:0] l21_data;
wire l22_valid;
logic l22_ready = 1'b1;
wire [79:0] l22_data;
wire l23_valid;
logic l23_ready = 1'b1;
wire [79:0] l23_data;
wire l24_valid;
logic l24_ready = 1'b1;
wire [79:0] l24_data;
wire l25_valid;
logic l25_ready = 1'b1;
wire [79:0] l25_data;
wire l26_valid;
logic l26_ready = 1'b1;
wire [79:0] l26_data;
wire l27_valid;
logic l27_ready = 1'b1;
wire [79:0] l27_data;

// Page-table master
wire axi_arvalid;
logic axi_arready = 1'b1;
wire [39:0] axi_araddr;
wire [6:0] axi_arid;
logic axi_rvalid = 1'b0;
wire axi_rready;
logic [127:0] axi_rdata = '0;
logic [6:0] axi_rid = '0;
logic [1:0] axi_rresp = '0;

// Register slave and interrupt
logic ahb_hsel = 1'b0;
logic ahb_hready = 1'b1;
logic ahb_hwrite = 1'b0;
logic [1:0] ahb_htrans = 2'b00;
logic [2:0] ahb_hsize = 3'b010;
logic [11:0] ahb_haddr = '0;
logic [31:0] ahb_hwdata = '0;
wire [31:0] ahb_hrdata;
wire ahb_hreadyout;
wire ahb_hresp;
wire irq;

// Scan
logic [CHAINS-1:0] scan_in = '0;
wire [CHAINS-1:0] scan_out;

swz_top dut (.*);

`else

localparam int CHAINS = 4;

// Request, output and miss ports
logic req_valid = 1'b0;
wire req_ready;
logic [72:0] req_data = '0;
wire out_valid;
logic out_ready = 1'b1;
wire [62:0] out_data;
wire miss_valid;
logic miss_ready = 1'b1;
wire [3:0] miss_mshr;
wire [31:0] miss_vpn;

// Fills, configuration and faults
logic fill_valid = 1'b0;
logic [3:0] fill_mshr = '0;
logic [23:0] fill_ppn = '0;
logic fill_resident = 1'b0;
logic fill_error = 1'b0;
logic cfg_desc_we = 1'b0;
logic [4:0] cfg_desc_idx = '0;
logic [45:0] cfg_desc_a = '0;
logic [45:0] cfg_desc_b = '0;
logic cfg_inval = 1'b0;
wire flt_valid;
wire [31:0] flt_vpn;
wire flt_error;

// Scan
logic [CHAINS-1:0] scan_in = '0;
wire [CHAINS-1:0] scan_out;

// The slice has no hclk, hrst_n or scan_mode
swz_slice dut (.*);

`endif
