// Spine and bank controllers

module l2x_spine #(
    parameter WINDOW_DEPTH = 2
) (
    input  wire         clk,
    input  wire         logic_rst_n,
    input  wire         scan_en,

    // configuration
    input  wire [39:0]  age_limit,
    input  wire [4:0]   window_gate_enable,
    input  wire [3:0]   bank_gate_enable,
    input  wire         return_gate_enable,

    // requests, port p in bits [p*width +: width]
    input  wire [4:0]   req_valid,
    output wire [4:0]   req_ready,
    input  wire [54:0]  req_addr,
    input  wire [4:0]   req_write,
    input  wire [39:0]  req_tag,
    input  wire [639:0] req_wdata,
    input  wire [79:0]  req_mask,

    // returns
    output wire [4:0]   ret_valid,
    output wire [639:0] ret_data,
    output wire [39:0]  ret_tag,

    // status
    output wire [4:0]   grant,
    output wire [4:0]   grant_write,
    output reg  [4:0]   port_active
);

    localparam PORTS = 5;
    localparam DEPTH = WINDOW_DEPTH;
    localparam ENTRIES = PORTS * DEPTH;

    // window entries
    wire [ENTRIES-1:0]         valid;
    wire [ENTRIES-1:0]         enter;
    wire [ENTRIES*11-1:0]      entry_addr;
    wire [ENTRIES-1:0]         entry_write;
    wire [ENTRIES-1:0]         entry_partial;
    wire [ENTRIES*8-1:0]       entry_tag;
    wire [ENTRIES*128-1:0]     entry_wdata;
    wire [ENTRIES*16-1:0]      entry_mask;
    wire [ENTRIES*3-1:0]       entry_bank;
    wire [ENTRIES*8-1:0]       entry_row;
    wire [PORTS*3-1:0]         request_bank;
    wire [PORTS-1:0]           expired;

    // arbitration
    wire [ENTRIES*ENTRIES-1:0] older;
    wire [PORTS*DEPTH*DEPTH-1:0] sibling_older;
    wire [ENTRIES*ENTRIES-1:0] same_bank;
    wire [ENTRIES-1:0]         bank_busy;
    wire [ENTRIES-1:0]         oldest;
    wire [ENTRIES-1:0]         win;
    wire [8*ENTRIES-1:0]       winner;

    // banks
    wire [7:0]                 bank_valid;
    wire [7:0]                 bank_write;
    wire [7:0]                 bank_partial;
    wire [8*8-1:0]             bank_row;
    wire [8*PORTS-1:0]         bank_port;
    wire [8*8-1:0]             bank_tag;
    wire [8*128-1:0]           bank_wdata;
    wire [8*16-1:0]            bank_mask;
    wire [7:0]                 bank_active;
    wire [8*PORTS-1:0]         port_pending;
    reg  [7:0]                 bank_waiting;
    wire [7:0]                 read_valid;
    wire [8*PORTS-1:0]         read_port;
    wire [8*8-1:0]             read_tag;
    wire [8*128-1:0]           read_data;

    // returns
    wire [PORTS-1:0]           return_valid;
    wire [PORTS*8-1:0]         return_tag;
    wire [PORTS*128-1:0]       return_data;
    reg  [PORTS-1:0]           pipeline_active;

    genvar p;
    genvar e;
    genvar q;
    genvar m;
    genvar k;

    // Request windows
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port
            l2x_window #(
                .DEPTH (DEPTH)
            ) u_window (
                .clk           (clk),
                .logic_rst_n   (logic_rst_n),
                .scan_en       (scan_en),
                .gate_enable   (window_gate_enable[p]),
                .req_valid     (req_valid[p]),
                .req_ready     (req_ready[p]),
                .req_addr      (req_addr[p*11 +: 11]),
                .req_write     (req_write[p]),
                .req_tag       (req_tag[p*8 +: 8]),
                .req_wdata     (req_wdata[p*128 +: 128]),
                .req_mask      (req_mask[p*16 +: 16]),
                .age_limit     (age_limit[p*8 +: 8]),
                .expired       (expired[p]),
                .sibling_older (sibling_older[p*DEPTH*DEPTH +: DEPTH*DEPTH]),
                .pop           (win[p*DEPTH +: DEPTH]),
                .enter         (enter[p*DEPTH +: DEPTH]),
                .valid         (valid[p*DEPTH +: DEPTH]),
                .oldest        (oldest[p*DEPTH +: DEPTH]),
                .addr          (entry_addr[p*DEPTH*11 +: DEPTH*11]),
                .write         (entry_write[p*DEPTH +: DEPTH]),
                .partial       (entry_partial[p*DEPTH +: DEPTH]),
                .tag           (entry_tag[p*DEPTH*8 +: DEPTH*8]),
                .wdata         (entry_wdata[p*DEPTH*128 +: DEPTH*128]),
                .mask          (entry_mask[p*DEPTH*16 +: DEPTH*16])
            );

            assign request_bank[p*3 +: 3] = req_addr[p*11 +: 3];
            assign grant[p] = |win[p*DEPTH +: DEPTH];
            assign grant_write[p] = |(win[p*DEPTH +: DEPTH] & entry_write[p*DEPTH +: DEPTH]);
        end
    endgenerate

    // Split entry addresses into bank and row
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            assign entry_bank[e*3 +: 3] = entry_addr[e*11 +: 3];
            assign entry_row[e*8 +: 8] = entry_addr[e*11+3 +: 8];
        end
    endgenerate

    // Age and same-bank matrices
    l2x_age_matrix #(
        .PORTS   (PORTS),
        .DEPTH   (DEPTH),
        .ENTRIES (ENTRIES)
    ) u_age_matrix (
        .clk           (clk),
        .enter         (enter),
        .entry_bank    (entry_bank),
        .request_bank  (request_bank),
        .win           (win),
        .entry_partial (entry_partial),
        .older         (older),
        .same_bank     (same_bank),
        .bank_busy     (bank_busy)
    );

    // Hand each window the ages of its own slots
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : sibling
            for (m = 0; m < DEPTH; m = m + 1) begin : older_slot
                for (k = 0; k < DEPTH; k = k + 1) begin : younger_slot
                    assign sibling_older[(p*DEPTH+m)*DEPTH+k] = older[(p*DEPTH+m)*ENTRIES + p*DEPTH+k];
                end
            end
        end
    endgenerate

    // Pick one entry per bank
    l2x_bank_arbiter #(
        .PORTS   (PORTS),
        .DEPTH   (DEPTH),
        .ENTRIES (ENTRIES)
    ) u_bank_arbiter (
        .valid      (valid),
        .oldest     (oldest),
        .entry_bank (entry_bank),
        .older      (older),
        .same_bank  (same_bank),
        .bank_busy  (bank_busy),
        .expired    (expired),
        .win        (win),
        .winner     (winner)
    );

    // Move the granted requests to the banks
    l2x_req_xbar #(
        .PORTS   (PORTS),
        .DEPTH   (DEPTH),
        .ENTRIES (ENTRIES)
    ) u_req_xbar (
        .winner        (winner),
        .entry_row     (entry_row),
        .entry_write   (entry_write),
        .entry_partial (entry_partial),
        .entry_tag     (entry_tag),
        .entry_wdata   (entry_wdata),
        .entry_mask    (entry_mask),
        .bank_valid    (bank_valid),
        .bank_write    (bank_write),
        .bank_partial  (bank_partial),
        .bank_row      (bank_row),
        .bank_port     (bank_port),
        .bank_tag      (bank_tag),
        .bank_wdata    (bank_wdata),
        .bank_mask     (bank_mask)
    );

    // Find banks that window entries wait for
    always @* begin : find_waiting
        integer b;
        integer j;
        bank_waiting = 8'd0;
        for (b = 0; b < 8; b = b + 1) begin
            for (j = 0; j < ENTRIES; j = j + 1) begin
                bank_waiting[b] = bank_waiting[b] | (valid[j] & (entry_bank[j*3 +: 3] == b[2:0]));
            end
        end
    end

    // Bank pairs, each behind one clock gate
    generate
        for (q = 0; q < 4; q = q + 1) begin : pair
            wire gated_clk;
            genvar h;

            l2x_clock_gate u_gate (
                .clk         (clk),
                .enable      (~bank_gate_enable[q] | ~logic_rst_n | (|bank_waiting[2*q +: 2]) | (|bank_active[2*q +: 2])),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            for (h = 2*q; h < 2*q+2; h = h + 1) begin : bank
                l2x_bank_ctrl #(
                    .PORTS (PORTS)
                ) u_bank_ctrl (
                    .clk           (gated_clk),
                    .logic_rst_n   (logic_rst_n),
                    .grant_valid   (bank_valid[h]),
                    .grant_write   (bank_write[h]),
                    .grant_partial (bank_partial[h]),
                    .grant_row     (bank_row[h*8 +: 8]),
                    .grant_port    (bank_port[h*PORTS +: PORTS]),
                    .grant_tag     (bank_tag[h*8 +: 8]),
                    .grant_wdata   (bank_wdata[h*128 +: 128]),
                    .grant_mask    (bank_mask[h*16 +: 16]),
                    .active        (bank_active[h]),
                    .port_pending  (port_pending[h*PORTS +: PORTS]),
                    .read_valid    (read_valid[h]),
                    .read_port     (read_port[h*PORTS +: PORTS]),
                    .read_tag      (read_tag[h*8 +: 8]),
                    .read_data     (read_data[h*128 +: 128])
                );
            end
        end
    endgenerate

    // Return the read words to their ports
    l2x_ret_xbar #(
        .PORTS (PORTS)
    ) u_ret_xbar (
        .read_valid   (read_valid),
        .read_port    (read_port),
        .read_tag     (read_tag),
        .read_data    (read_data),
        .return_valid (return_valid),
        .return_tag   (return_tag),
        .return_data  (return_data)
    );

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : output_port
            l2x_port_return u_port_return (
                .clk          (clk),
                .logic_rst_n  (logic_rst_n),
                .scan_en      (scan_en),
                .gate_enable  (return_gate_enable),
                .return_valid (return_valid[p]),
                .return_tag   (return_tag[p*8 +: 8]),
                .return_data  (return_data[p*128 +: 128]),
                .ret_valid    (ret_valid[p]),
                .ret_tag      (ret_tag[p*8 +: 8]),
                .ret_data     (ret_data[p*128 +: 128])
            );
        end
    endgenerate

    // Mark ports with operations in flight after this edge
    always @* begin : collect_pending
        integer b;
        pipeline_active = {PORTS{1'b0}};
        for (b = 0; b < 8; b = b + 1) begin
            pipeline_active = pipeline_active | port_pending[b*PORTS +: PORTS];
        end
    end

    // Register port activity; an offered request counts, since the window refuses one only while it is full
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : activity
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    port_active[p] <= 1'b0;
                end else begin
                    port_active[p] <= req_valid[p] | (|valid[p*DEPTH +: DEPTH]) | pipeline_active[p];
                end
            end
        end
    endgenerate

endmodule
