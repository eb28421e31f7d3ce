// Four-state reset check

`timescale 1ns/1ps

module l2x_xcheck_tb;

    reg clk_l2 = 1'b0;
    reg rst_n = 1'b0;
    integer edge_count = 0;
    integer errors = 0;

    // Hold every valid low and leave every payload unknown
    wire [63:0]  x64 = 64'bx;
    wire [127:0] x128 = 128'bx;

    wire [3:0] cmd_ready;
    wire [3:0] wr_ready;
    wire [3:0] rd_valid;
    wire [3:0] busy;
    wire awready;
    wire wready;
    wire bvalid;
    wire arready;
    wire rvalid;
    wire rlast;
    wire [15:0] scan_out;

    l2x_slice dut (
        .clk_l2 (clk_l2),
        .rst_n (rst_n),
        .core0_cmd_valid (1'b0), .core0_cmd_ready (cmd_ready[0]), .core0_cmd_data (x64),
        .core0_wr_valid (1'b0), .core0_wr_ready (wr_ready[0]), .core0_wr_data (x128), .core0_wr_mask (x128[15:0]),
        .core0_rd_valid (rd_valid[0]), .core0_rd_data (), .core0_rd_tag (), .core0_busy (busy[0]),
        .core1_cmd_valid (1'b0), .core1_cmd_ready (cmd_ready[1]), .core1_cmd_data (x64),
        .core1_wr_valid (1'b0), .core1_wr_ready (wr_ready[1]), .core1_wr_data (x128), .core1_wr_mask (x128[15:0]),
        .core1_rd_valid (rd_valid[1]), .core1_rd_data (), .core1_rd_tag (), .core1_busy (busy[1]),
        .core2_cmd_valid (1'b0), .core2_cmd_ready (cmd_ready[2]), .core2_cmd_data (x64),
        .core2_wr_valid (1'b0), .core2_wr_ready (wr_ready[2]), .core2_wr_data (x128), .core2_wr_mask (x128[15:0]),
        .core2_rd_valid (rd_valid[2]), .core2_rd_data (), .core2_rd_tag (), .core2_busy (busy[2]),
        .core3_cmd_valid (1'b0), .core3_cmd_ready (cmd_ready[3]), .core3_cmd_data (x64),
        .core3_wr_valid (1'b0), .core3_wr_ready (wr_ready[3]), .core3_wr_data (x128), .core3_wr_mask (x128[15:0]),
        .core3_rd_valid (rd_valid[3]), .core3_rd_data (), .core3_rd_tag (), .core3_busy (busy[3]),
        .axi_awid (x64[5:0]), .axi_awaddr (x64[39:0]), .axi_awlen (x64[7:0]), .axi_awsize (x64[2:0]),
        .axi_awburst (x64[1:0]), .axi_awlock (1'bx), .axi_awvalid (1'b0), .axi_awready (awready),
        .axi_wdata (x128), .axi_wstrb (x128[15:0]), .axi_wlast (1'bx), .axi_wvalid (1'b0), .axi_wready (wready),
        .axi_bid (), .axi_bresp (), .axi_bvalid (bvalid), .axi_bready (1'b0),
        .axi_arid (x64[5:0]), .axi_araddr (x64[39:0]), .axi_arlen (x64[7:0]), .axi_arsize (x64[2:0]),
        .axi_arburst (x64[1:0]), .axi_arlock (1'bx), .axi_arvalid (1'b0), .axi_arready (arready),
        .axi_rid (), .axi_rdata (), .axi_rresp (), .axi_rlast (rlast), .axi_rvalid (rvalid), .axi_rready (1'b0),
        .scan_en (1'b0),
        .scan_in (16'b0),
        .scan_out (scan_out)
    );

    wire [37:0] control = {cmd_ready, wr_ready, rd_valid, busy, awready, wready, bvalid, arready, rvalid, rlast, scan_out};

    always #0.588 clk_l2 = ~clk_l2;

    // Check the control outputs at every edge from the second reset edge on
    always @(posedge clk_l2) begin
        edge_count <= edge_count + 1;
        if (edge_count >= 2 && ^control === 1'bx) begin
            errors = errors + 1;
            $display("edge %0d: unknown control output %b", edge_count, control);
        end
    end

    initial begin
        $display("xcheck: reset for 4 edges, then 40 idle edges");
        repeat (4) @(negedge clk_l2);
        rst_n = 1'b1;
        repeat (40) @(negedge clk_l2);
        if (errors == 0) begin
            $display("xcheck: no control output unknown after reset");
            $display("1 passed, 0 failed");
        end else begin
            $display("xcheck: %0d edges with an unknown control output", errors);
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
