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

endmodule
