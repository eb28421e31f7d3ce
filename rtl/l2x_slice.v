// Tournus-L2X tensor slice

module l2x_slice #(
    parameter WINDOW_DEPTH = 2
) (
    input  wire         clk_l2,
    input  wire         rst_n,

    // core 0
    input  wire         core0_cmd_valid,
    output wire         core0_cmd_ready,
    input  wire [63:0]  core0_cmd_data,
    input  wire         core0_wr_valid,
    output wire         core0_wr_ready,
    input  wire [127:0] core0_wr_data,
    input  wire [15:0]  core0_wr_mask,
    output wire         core0_rd_valid,
    output wire [127:0] core0_rd_data,
    output wire [7:0]   core0_rd_tag,
    output wire         core0_busy,

    // core 1
    input  wire         core1_cmd_valid,
    output wire         core1_cmd_ready,
    input  wire [63:0]  core1_cmd_data,
    input  wire         core1_wr_valid,
    output wire         core1_wr_ready,
    input  wire [127:0] core1_wr_data,
    input  wire [15:0]  core1_wr_mask,
    output wire         core1_rd_valid,
    output wire [127:0] core1_rd_data,
    output wire [7:0]   core1_rd_tag,
    output wire         core1_busy,

    // core 2
    input  wire         core2_cmd_valid,
    output wire         core2_cmd_ready,
    input  wire [63:0]  core2_cmd_data,
    input  wire         core2_wr_valid,
    output wire         core2_wr_ready,
    input  wire [127:0] core2_wr_data,
    input  wire [15:0]  core2_wr_mask,
    output wire         core2_rd_valid,
    output wire [127:0] core2_rd_data,
    output wire [7:0]   core2_rd_tag,
    output wire         core2_busy,

    // core 3
    input  wire         core3_cmd_valid,
    output wire         core3_cmd_ready,
    input  wire [63:0]  core3_cmd_data,
    input  wire         core3_wr_valid,
    output wire         core3_wr_ready,
    input  wire [127:0] core3_wr_data,
    input  wire [15:0]  core3_wr_mask,
    output wire         core3_rd_valid,
    output wire [127:0] core3_rd_data,
    output wire [7:0]   core3_rd_tag,
    output wire         core3_busy,

    // AXI4 write address
    input  wire [5:0]   axi_awid,
    input  wire [39:0]  axi_awaddr,
    input  wire [7:0]   axi_awlen,
    input  wire [2:0]   axi_awsize,
    input  wire [1:0]   axi_awburst,
    input  wire         axi_awlock,
    input  wire         axi_awvalid,
    output wire         axi_awready,

    // AXI4 write data
    input  wire [127:0] axi_wdata,
    input  wire [15:0]  axi_wstrb,
    input  wire         axi_wlast,
    input  wire         axi_wvalid,
    output wire         axi_wready,

    // AXI4 write response
    output wire [5:0]   axi_bid,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,

    // AXI4 read address
    input  wire [5:0]   axi_arid,
    input  wire [39:0]  axi_araddr,
    input  wire [7:0]   axi_arlen,
    input  wire [2:0]   axi_arsize,
    input  wire [1:0]   axi_arburst,
    input  wire         axi_arlock,
    input  wire         axi_arvalid,
    output wire         axi_arready,

    // AXI4 read data
    output wire [5:0]   axi_rid,
    output wire [127:0] axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rlast,
    output wire         axi_rvalid,
    input  wire         axi_rready,

    // scan
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // logic reset copies, one per region
    wire logic_rst_n_north;
    wire logic_rst_n_south;
    wire logic_rst_n_spine;
    wire logic_rst_n_west;

    l2x_reset_sync u_reset_north (
        .clk         (clk_l2),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n_north)
    );

    l2x_reset_sync u_reset_south (
        .clk         (clk_l2),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n_south)
    );

    l2x_reset_sync u_reset_spine (
        .clk         (clk_l2),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n_spine)
    );

    l2x_reset_sync u_reset_west (
        .clk         (clk_l2),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n_west)
    );

    // request, return and status bundles, port p in slice p
    wire [4:0]   req_valid;
    wire [4:0]   req_ready;
    wire [54:0]  req_addr;
    wire [4:0]   req_write;
    wire [39:0]  req_tag;
    wire [639:0] req_wdata;
    wire [79:0]  req_mask;
    wire [4:0]   ret_valid;
    wire [639:0] ret_data;
    wire [39:0]  ret_tag;
    wire [4:0]   grant;
    wire [4:0]   grant_write;
    wire [4:0]   port_active;

    // configuration
    wire [3:0]   cfg_valid;
    wire [31:0]  cfg_index;
    wire [191:0] cfg_value;
    wire [191:0] walk_stride;
    wire [39:0]  age_limit;
    wire [14:0]  gate_enable;

    l2x_config_regs u_config (
        .clk         (clk_l2),
        .logic_rst_n (logic_rst_n_spine),
        .cfg_valid   (cfg_valid),
        .cfg_index   (cfg_index),
        .cfg_value   (cfg_value),
        .walk_stride (walk_stride),
        .age_limit   (age_limit),
        .gate_enable (gate_enable)
    );

    // core 0 front end
    l2x_core_port u_core0 (
        .clk         (clk_l2),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n_north),
        .scan_en     (scan_en),
        .gate_enable (gate_enable[0]),
        .cmd_valid   (core0_cmd_valid),
        .cmd_ready   (core0_cmd_ready),
        .cmd_data    (core0_cmd_data),
        .wr_valid    (core0_wr_valid),
        .wr_ready    (core0_wr_ready),
        .wr_data     (core0_wr_data),
        .wr_mask     (core0_wr_mask),
        .busy        (core0_busy),
        .walk_stride (walk_stride[0 +: 48]),
        .cfg_valid   (cfg_valid[0]),
        .cfg_index   (cfg_index[0 +: 8]),
        .cfg_value   (cfg_value[0 +: 48]),
        .req_valid   (req_valid[0]),
        .req_ready   (req_ready[0]),
        .req_addr    (req_addr[0 +: 11]),
        .req_write   (req_write[0]),
        .req_tag     (req_tag[0 +: 8]),
        .req_wdata   (req_wdata[0 +: 128]),
        .req_mask    (req_mask[0 +: 16]),
        .port_active (port_active[0])
    );

    assign core0_rd_valid = ret_valid[0];
    assign core0_rd_data  = ret_data[0 +: 128];
    assign core0_rd_tag   = ret_tag[0 +: 8];

    // core 1 front end
    l2x_core_port u_core1 (
        .clk         (clk_l2),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n_north),
        .scan_en     (scan_en),
        .gate_enable (gate_enable[1]),
        .cmd_valid   (core1_cmd_valid),
        .cmd_ready   (core1_cmd_ready),
        .cmd_data    (core1_cmd_data),
        .wr_valid    (core1_wr_valid),
        .wr_ready    (core1_wr_ready),
        .wr_data     (core1_wr_data),
        .wr_mask     (core1_wr_mask),
        .busy        (core1_busy),
        .walk_stride (walk_stride[48 +: 48]),
        .cfg_valid   (cfg_valid[1]),
        .cfg_index   (cfg_index[8 +: 8]),
        .cfg_value   (cfg_value[48 +: 48]),
        .req_valid   (req_valid[1]),
        .req_ready   (req_ready[1]),
        .req_addr    (req_addr[11 +: 11]),
        .req_write   (req_write[1]),
        .req_tag     (req_tag[8 +: 8]),
        .req_wdata   (req_wdata[128 +: 128]),
        .req_mask    (req_mask[16 +: 16]),
        .port_active (port_active[1])
    );

    assign core1_rd_valid = ret_valid[1];
    assign core1_rd_data  = ret_data[128 +: 128];
    assign core1_rd_tag   = ret_tag[8 +: 8];

    // core 2 front end
    l2x_core_port u_core2 (
        .clk         (clk_l2),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n_south),
        .scan_en     (scan_en),
        .gate_enable (gate_enable[2]),
        .cmd_valid   (core2_cmd_valid),
        .cmd_ready   (core2_cmd_ready),
        .cmd_data    (core2_cmd_data),
        .wr_valid    (core2_wr_valid),
        .wr_ready    (core2_wr_ready),
        .wr_data     (core2_wr_data),
        .wr_mask     (core2_wr_mask),
        .busy        (core2_busy),
        .walk_stride (walk_stride[96 +: 48]),
        .cfg_valid   (cfg_valid[2]),
        .cfg_index   (cfg_index[16 +: 8]),
        .cfg_value   (cfg_value[96 +: 48]),
        .req_valid   (req_valid[2]),
        .req_ready   (req_ready[2]),
        .req_addr    (req_addr[22 +: 11]),
        .req_write   (req_write[2]),
        .req_tag     (req_tag[16 +: 8]),
        .req_wdata   (req_wdata[256 +: 128]),
        .req_mask    (req_mask[32 +: 16]),
        .port_active (port_active[2])
    );

    assign core2_rd_valid = ret_valid[2];
    assign core2_rd_data  = ret_data[256 +: 128];
    assign core2_rd_tag   = ret_tag[16 +: 8];

    // core 3 front end
    l2x_core_port u_core3 (
        .clk         (clk_l2),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n_south),
        .scan_en     (scan_en),
        .gate_enable (gate_enable[3]),
        .cmd_valid   (core3_cmd_valid),
        .cmd_ready   (core3_cmd_ready),
        .cmd_data    (core3_cmd_data),
        .wr_valid    (core3_wr_valid),
        .wr_ready    (core3_wr_ready),
        .wr_data     (core3_wr_data),
        .wr_mask     (core3_wr_mask),
        .busy        (core3_busy),
        .walk_stride (walk_stride[144 +: 48]),
        .cfg_valid   (cfg_valid[3]),
        .cfg_index   (cfg_index[24 +: 8]),
        .cfg_value   (cfg_value[144 +: 48]),
        .req_valid   (req_valid[3]),
        .req_ready   (req_ready[3]),
        .req_addr    (req_addr[33 +: 11]),
        .req_write   (req_write[3]),
        .req_tag     (req_tag[24 +: 8]),
        .req_wdata   (req_wdata[384 +: 128]),
        .req_mask    (req_mask[48 +: 16]),
        .port_active (port_active[3])
    );

    assign core3_rd_valid = ret_valid[3];
    assign core3_rd_data  = ret_data[384 +: 128];
    assign core3_rd_tag   = ret_tag[24 +: 8];

    // AXI4 slave on port 4
    l2x_axi_slave u_axi (
        .clk         (clk_l2),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n_west),
        .scan_en     (scan_en),
        .gate_enable (gate_enable[13]),
        .axi_awid    (axi_awid),
        .axi_awaddr  (axi_awaddr),
        .axi_awlen   (axi_awlen),
        .axi_awsize  (axi_awsize),
        .axi_awburst (axi_awburst),
        .axi_awlock  (axi_awlock),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_wlast   (axi_wlast),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_bid     (axi_bid),
        .axi_bresp   (axi_bresp),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_arid    (axi_arid),
        .axi_araddr  (axi_araddr),
        .axi_arlen   (axi_arlen),
        .axi_arsize  (axi_arsize),
        .axi_arburst (axi_arburst),
        .axi_arlock  (axi_arlock),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_rid     (axi_rid),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rlast   (axi_rlast),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .req_valid   (req_valid[4]),
        .req_ready   (req_ready[4]),
        .req_addr    (req_addr[44 +: 11]),
        .req_write   (req_write[4]),
        .req_tag     (req_tag[32 +: 8]),
        .req_wdata   (req_wdata[512 +: 128]),
        .req_mask    (req_mask[64 +: 16]),
        .ret_valid   (ret_valid[4]),
        .ret_data    (ret_data[512 +: 128]),
        .ret_tag     (ret_tag[32 +: 8]),
        .grant       (grant[4]),
        .grant_write (grant_write[4])
    );

    // windows, arbiters, crossbars and bank controllers
    l2x_spine #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_spine (
        .clk                (clk_l2),
        .logic_rst_n        (logic_rst_n_spine),
        .scan_en            (scan_en),
        .age_limit          (age_limit),
        .window_gate_enable (gate_enable[8:4]),
        .bank_gate_enable   (gate_enable[12:9]),
        .return_gate_enable (gate_enable[14]),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_addr           (req_addr),
        .req_write          (req_write),
        .req_tag            (req_tag),
        .req_wdata          (req_wdata),
        .req_mask           (req_mask),
        .ret_valid          (ret_valid),
        .ret_data           (ret_data),
        .ret_tag            (ret_tag),
        .grant              (grant),
        .grant_write        (grant_write),
        .port_active        (port_active)
    );

    // scan chains are stitched after placement
    assign scan_out = 16'b0;

endmodule
