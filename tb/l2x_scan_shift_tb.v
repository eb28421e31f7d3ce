// Scan shift through every chain

`timescale 1ns/1ps

module l2x_scan_shift_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 4096;

    reg clk_l2 = 1'b0;
    reg [15:0] scan_in = 16'b0;
    wire [15:0] scan_out;

    // bits sent into and seen out of each chain, by cycle
    reg [0:MAX_CYCLES-1] sent [0:CHAINS-1];
    reg [0:MAX_CYCLES-1] seen [0:CHAINS-1];
    integer length [0:CHAINS-1];

    integer cycles;
    integer seed;
    integer chain;
    integer t;
    integer delay;
    integer mismatches;
    integer passed;
    integer failed;
    integer found;
    integer value;
    reg [31:0] random_word;
    reg inverted;
    reg [8*16:1] format;

    // Hold every functional input low: scan_en selects SI in every flop
    // and opens every clock gate.
    l2x_slice dut (
        .clk_l2 (clk_l2),
        .rst_n (1'b1),
        .core0_cmd_valid (1'b0), .core0_cmd_ready (), .core0_cmd_data (64'b0),
        .core0_wr_valid (1'b0), .core0_wr_ready (), .core0_wr_data (128'b0), .core0_wr_mask (16'b0),
        .core0_rd_valid (), .core0_rd_data (), .core0_rd_tag (), .core0_busy (),
        .core1_cmd_valid (1'b0), .core1_cmd_ready (), .core1_cmd_data (64'b0),
        .core1_wr_valid (1'b0), .core1_wr_ready (), .core1_wr_data (128'b0), .core1_wr_mask (16'b0),
        .core1_rd_valid (), .core1_rd_data (), .core1_rd_tag (), .core1_busy (),
        .core2_cmd_valid (1'b0), .core2_cmd_ready (), .core2_cmd_data (64'b0),
        .core2_wr_valid (1'b0), .core2_wr_ready (), .core2_wr_data (128'b0), .core2_wr_mask (16'b0),
        .core2_rd_valid (), .core2_rd_data (), .core2_rd_tag (), .core2_busy (),
        .core3_cmd_valid (1'b0), .core3_cmd_ready (), .core3_cmd_data (64'b0),
        .core3_wr_valid (1'b0), .core3_wr_ready (), .core3_wr_data (128'b0), .core3_wr_mask (16'b0),
        .core3_rd_valid (), .core3_rd_data (), .core3_rd_tag (), .core3_busy (),
        .axi_awid (6'b0), .axi_awaddr (40'b0), .axi_awlen (8'b0), .axi_awsize (3'b0),
        .axi_awburst (2'b0), .axi_awlock (1'b0), .axi_awvalid (1'b0), .axi_awready (),
        .axi_wdata (128'b0), .axi_wstrb (16'b0), .axi_wlast (1'b0), .axi_wvalid (1'b0), .axi_wready (),
        .axi_bid (), .axi_bresp (), .axi_bvalid (), .axi_bready (1'b0),
        .axi_arid (6'b0), .axi_araddr (40'b0), .axi_arlen (8'b0), .axi_arsize (3'b0),
        .axi_arburst (2'b0), .axi_arlock (1'b0), .axi_arvalid (1'b0), .axi_arready (),
        .axi_rid (), .axi_rdata (), .axi_rresp (), .axi_rlast (), .axi_rvalid (), .axi_rready (1'b0),
        .scan_en (1'b1),
        .scan_in (scan_in),
        .scan_out (scan_out)
    );

    // 100 MHz shift clock
    always #5 clk_l2 = ~clk_l2;

    // Count the mismatches of one chain at one delay and inversion
    function integer count_mismatches(input integer which, input integer shift, input reg invert);
        integer k;
        begin
            count_mismatches = 0;
            for (k = shift; k < cycles; k = k + 1) begin
                if (seen[which][k] !== (sent[which][k - shift] ^ invert)) begin
                    count_mismatches = count_mismatches + 1;
                end
            end
        end
    endfunction

    initial begin
        // read the chain lengths and the cycle count
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(format, "length%0d=%%d", chain);
            if (!$value$plusargs(format, value)) begin
                $display("scan: no +length%0d given", chain);
                $display("0 passed, %0d failed", CHAINS);
                $finish;
            end
            length[chain] = value;
        end
        if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $display("scan: +cycles missing or above %0d", MAX_CYCLES);
            $display("0 passed, %0d failed", CHAINS);
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $display("scan: shifting %0d cycles at 10 ns with scan_en high, seed %0d", cycles, seed);

        // Drive a new bit at each falling edge, and take scan_out just
        // before it. A chain of L flops then shows, at cycle t, the bit
        // sent at cycle t - L.
        for (t = 0; t < cycles; t = t + 1) begin
            @(negedge clk_l2);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][t] = scan_out[chain];
                // take a middle bit, since the low bits of $random repeat
                random_word = $random(seed);
                sent[chain][t] = random_word[19];
                scan_in[chain] = sent[chain][t];
            end
            if (t % 500 == 499) begin
                $display("scan: %0d of %0d cycles shifted", t + 1, cycles);
            end
        end

        // compare each chain at its own length
        passed = 0;
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            inverted = seen[chain][length[chain]] ^ sent[chain][0];
            mismatches = count_mismatches(chain, length[chain], inverted);
            if (length[chain] > 0 && length[chain] < cycles - 64 && inverted !== 1'bx && mismatches == 0) begin
                passed = passed + 1;
                $display("scan: chain %0d passed: %0d flops, %0s, %0d bits compared",
                         chain, length[chain], inverted ? "inverted" : "not inverted", cycles - length[chain]);
            end else begin
                failed = failed + 1;
                found = -1;
                for (delay = 1; delay < cycles - 64 && found < 0; delay = delay + 1) begin
                    if (count_mismatches(chain, delay, 1'b0) == 0 || count_mismatches(chain, delay, 1'b1) == 0) begin
                        found = delay;
                    end
                end
                if (found >= 0) begin
                    $display("scan: chain %0d FAILED: %0d flops expected, %0d mismatches; it shifts like a chain of %0d",
                             chain, length[chain], mismatches, found);
                end else begin
                    $display("scan: chain %0d FAILED: %0d flops expected, %0d mismatches; no delay matches its output",
                             chain, length[chain], mismatches);
                end
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
