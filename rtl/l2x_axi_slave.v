// AXI4 slave for the DMA port

module l2x_axi_slave (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         logic_rst_n,
    input  wire         scan_en,
    input  wire         gate_enable,

    // AXI4 write address
    input  wire [5:0]   axi_awid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]  axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   axi_awlen,
    input  wire [2:0]   axi_awsize,
    input  wire [1:0]   axi_awburst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         axi_awlock,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         axi_awvalid,
    output wire         axi_awready,

    // AXI4 write data
    input  wire [127:0] axi_wdata,
    input  wire [15:0]  axi_wstrb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         axi_wlast,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         axi_wvalid,
    output wire         axi_wready,

    // AXI4 write response
    output wire [5:0]   axi_bid,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,

    // AXI4 read address
    input  wire [5:0]   axi_arid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]  axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   axi_arlen,
    input  wire [2:0]   axi_arsize,
    input  wire [1:0]   axi_arburst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         axi_arlock,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         axi_arvalid,
    output wire         axi_arready,

    // AXI4 read data
    output wire [5:0]   axi_rid,
    output wire [127:0] axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rlast,
    output wire         axi_rvalid,
    input  wire         axi_rready,

    // port 4 request
    output wire         req_valid,
    input  wire         req_ready,
    output wire [10:0]  req_addr,
    output wire         req_write,
    output wire [7:0]   req_tag,
    output wire [127:0] req_wdata,
    output wire [15:0]  req_mask,

    // port 4 return
    input  wire         ret_valid,
    input  wire [127:0] ret_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   ret_tag,
    /* verilator lint_on UNUSEDSIGNAL */

    // port 4 grant status
    input  wire         grant,
    input  wire         grant_write
);

    wire         gated_clk;

    wire         aw_valid;
    wire [33:0]  aw_data;
    wire         w_valid;
    wire [143:0] w_data;
    wire         ar_valid;
    wire [33:0]  ar_data;

    wire         write_burst_active;
    wire         write_burst_error;
    wire         write_burst_last;
    wire [5:0]   write_burst_id;
    wire [10:0]  write_burst_address;
    wire         read_burst_active;
    wire         read_burst_error;
    wire         read_burst_last;
    wire [5:0]   read_burst_id;
    wire [10:0]  read_burst_address;

    wire         stage_room;
    wire         slot_free;
    wire [2:0]   allocate_slot;
    wire         read_holding;
    wire         writes_granted;
    wire         response_room;
    wire         response_holding;

    reg          write_waiting;
    reg          prefer_write;

    // Arbitrate read and write beats, alternating when both wait
    wire write_want = write_burst_active && w_valid;
    wire read_want = read_burst_active && slot_free;
    wire write_request = write_want && !write_burst_error;
    wire read_request = read_want && !read_burst_error;
    wire pick_write = write_request && (!read_request || prefer_write);
    wire pick_read = read_request && !pick_write;
    wire stage_push = stage_room && (pick_write || pick_read);
    wire write_issue = stage_room && pick_write;
    wire write_advance = write_want && (write_burst_error || write_issue);
    wire read_advance = read_want && (read_burst_error || (stage_room && pick_read));

    // Start a write burst only after every beat of the one before is granted and its B is queued.
    // The grant status does not say which entry was granted, so the count is exact only while the
    // ungranted write beats all belong to one burst.
    wire response_push = write_waiting && writes_granted && response_room;
    wire write_start = aw_valid && ((!write_burst_active && !write_waiting) || response_push);
    wire read_start = ar_valid && (!read_burst_active || (read_advance && read_burst_last));

    always @(posedge gated_clk) begin
        if (!logic_rst_n)
            write_waiting <= 1'b0;
        else if (write_advance && write_burst_last)
            write_waiting <= 1'b1;
        else if (response_push)
            write_waiting <= 1'b0;
    end

    always @(posedge gated_clk) begin
        if (!logic_rst_n)
            prefer_write <= 1'b0;
        else if (stage_push)
            prefer_write <= pick_read;
    end

    // Gate the clock while idle
    // Write addresses and write bursts that wait for W beats are left out, because nothing moves
    // until axi_wvalid opens the gate. Every request in the stage holds a reorder slot or an
    // ungranted write, so the stage is left out too.
    wire busy = w_valid || ar_valid || write_waiting || read_burst_active || read_holding || response_holding;
    wire clock_enable = !gate_enable || !logic_rst_n || axi_awvalid || axi_wvalid || axi_arvalid || busy;

    l2x_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Address and data queues
    l2x_axi_input_queue #(
        .WIDTH (34)
    ) u_aw_queue (
        .clk         (clk),
        .gated_clk   (gated_clk),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n),
        .in_valid    (axi_awvalid),
        .in_ready    (axi_awready),
        .in_data     ({axi_awid, axi_awaddr[14:0], axi_awlen, axi_awsize, axi_awburst}),
        .out_valid   (aw_valid),
        .out_data    (aw_data),
        .out_pop     (write_start)
    );

    l2x_axi_input_queue #(
        .WIDTH (144)
    ) u_w_queue (
        .clk         (clk),
        .gated_clk   (gated_clk),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n),
        .in_valid    (axi_wvalid),
        .in_ready    (axi_wready),
        .in_data     ({axi_wdata, axi_wstrb}),
        .out_valid   (w_valid),
        .out_data    (w_data),
        .out_pop     (write_advance)
    );

    l2x_axi_input_queue #(
        .WIDTH (34)
    ) u_ar_queue (
        .clk         (clk),
        .gated_clk   (gated_clk),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n),
        .in_valid    (axi_arvalid),
        .in_ready    (axi_arready),
        .in_data     ({axi_arid, axi_araddr[14:0], axi_arlen, axi_arsize, axi_arburst}),
        .out_valid   (ar_valid),
        .out_data    (ar_data),
        .out_pop     (read_start)
    );

    // Burst address generators
    l2x_axi_burst u_write_burst (
        .clk           (gated_clk),
        .logic_rst_n   (logic_rst_n),
        .start         (write_start),
        .start_id      (aw_data[33:28]),
        .start_address (aw_data[27:13]),
        .start_length  (aw_data[12:5]),
        .start_size    (aw_data[4:2]),
        .start_burst   (aw_data[1:0]),
        .advance       (write_advance),
        .active        (write_burst_active),
        .error         (write_burst_error),
        .last          (write_burst_last),
        .id            (write_burst_id),
        .word_address  (write_burst_address)
    );

    l2x_axi_burst u_read_burst (
        .clk           (gated_clk),
        .logic_rst_n   (logic_rst_n),
        .start         (read_start),
        .start_id      (ar_data[33:28]),
        .start_address (ar_data[27:13]),
        .start_length  (ar_data[12:5]),
        .start_size    (ar_data[4:2]),
        .start_burst   (ar_data[1:0]),
        .advance       (read_advance),
        .active        (read_burst_active),
        .error         (read_burst_error),
        .last          (read_burst_last),
        .id            (read_burst_id),
        .word_address  (read_burst_address)
    );

    // Request stage into the window
    wire [10:0] push_address = pick_write ? write_burst_address : read_burst_address;

    l2x_axi_request_stage #(
        .WIDTH (164)
    ) u_request_stage (
        .clk         (gated_clk),
        .logic_rst_n (logic_rst_n),
        .push        (stage_push),
        .push_data   ({push_address, pick_write, 5'd0, allocate_slot, w_data}),
        .room        (stage_room),
        .out_valid   (req_valid),
        .out_ready   (req_ready),
        .out_data    ({req_addr, req_write, req_tag, req_wdata, req_mask})
    );

    // Read reorder buffer and R channel
    l2x_axi_read_buffer u_read_buffer (
        .clk            (clk),
        .gated_clk      (gated_clk),
        .logic_rst_n    (logic_rst_n),
        .allocate       (read_advance),
        .allocate_error (read_burst_error),
        .allocate_last  (read_burst_last),
        .allocate_id    (read_burst_id),
        .allocate_slot  (allocate_slot),
        .slot_free      (slot_free),
        .holding        (read_holding),
        .ret_valid      (ret_valid),
        .ret_slot       (ret_tag[2:0]),
        .ret_data       (ret_data),
        .axi_rid        (axi_rid),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready)
    );

    // Write responses and the B channel
    l2x_axi_response u_response (
        .clk            (clk),
        .gated_clk      (gated_clk),
        .logic_rst_n    (logic_rst_n),
        .write_issue    (write_issue),
        .grant          (grant),
        .grant_write    (grant_write),
        .writes_granted (writes_granted),
        .push           (response_push),
        .push_id        (write_burst_id),
        .push_error     (write_burst_error),
        .room           (response_room),
        .holding        (response_holding),
        .axi_bid        (axi_bid),
        .axi_bresp      (axi_bresp),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready)
    );

endmodule
