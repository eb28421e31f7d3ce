// Request window

module l2x_window #(
    parameter DEPTH = 2
) (
    input  wire                        clk,
    input  wire                        logic_rst_n,
    input  wire                        scan_en,
    input  wire                        gate_enable,

    // request from the port front end
    input  wire                        req_valid,
    output wire                        req_ready,
    input  wire [10:0]                 req_addr,
    input  wire                        req_write,
    input  wire [7:0]                  req_tag,
    input  wire [127:0]                req_wdata,
    input  wire [15:0]                 req_mask,

    // age limit
    input  wire [7:0]                  age_limit,
    output reg                         expired,

    // entries; bit m*DEPTH+k of sibling_older is set when slot m is older than slot k
    input  wire [DEPTH*DEPTH-1:0]      sibling_older,
    input  wire [DEPTH-1:0]            pop,
    output wire [DEPTH-1:0]            enter,
    output reg  [DEPTH-1:0]            valid,
    output reg  [DEPTH-1:0]            oldest,
    output wire [DEPTH*11-1:0]         addr,
    output wire [DEPTH-1:0]            write,
    output wire [DEPTH-1:0]            partial,
    output wire [DEPTH*8-1:0]          tag,
    output wire [DEPTH*128-1:0]        wdata,
    output wire [DEPTH*16-1:0]         mask
);

    wire                 gated_clk;
    reg  [DEPTH-1:0]     free_slot;
    wire                 full;
    wire [DEPTH-1:0]     write_slot;
    reg  [DEPTH-1:0]     oldest_next;
    reg  [7:0]           wait_count;
    wire [7:0]           wait_count_next;
    wire                 oldest_stays;
    wire                 expired_if_stays;
    wire                 expired_if_new;

    // Gate the window while it is empty
    l2x_clock_gate u_gate (
        .clk         (clk),
        .enable      (~gate_enable | ~logic_rst_n | req_valid | (|valid)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Pick the lowest free slot
    always @* begin : find_free_slot
        integer k;
        reg     free_found;
        free_slot = {DEPTH{1'b0}};
        free_found = 1'b0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (!valid[k] && !free_found) begin
                free_slot[k] = 1'b1;
                free_found = 1'b1;
            end
        end
    end

    // A full window takes the new request into the slot popped in this cycle
    assign full = &valid;
    assign write_slot = full ? pop : free_slot;
    assign req_ready = logic_rst_n & (~full | (|pop));
    assign enter = {DEPTH{req_valid & logic_rst_n}} & write_slot;

    // Update valid bits
    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            valid <= {DEPTH{1'b0}};
        end else begin
            valid <= (valid & ~pop) | enter;
        end
    end

    // Mark the oldest slot for the next cycle; a slot stays oldest or inherits it when every older slot pops
    always @* begin : find_oldest
        integer k;
        integer m;
        reg     older_gone;
        reg     others_gone;
        for (k = 0; k < DEPTH; k = k + 1) begin
            older_gone = 1'b1;
            others_gone = 1'b1;
            for (m = 0; m < DEPTH; m = m + 1) begin
                if (m != k) begin
                    older_gone = older_gone & (~(valid[m] & sibling_older[m*DEPTH+k]) | pop[m]);
                    others_gone = others_gone & (~valid[m] | pop[m]);
                end
            end
            oldest_next[k] = (valid[k] & ~pop[k] & older_gone) | (enter[k] & others_gone);
        end
    end

    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            oldest <= {DEPTH{1'b0}};
        end else begin
            oldest <= oldest_next;
        end
    end

    // Hold one request per slot
    genvar s;
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : slot
            reg [10:0]  addr_q;
            reg         write_q;
            reg         partial_q;
            reg [7:0]   tag_q;
            reg [127:0] wdata_q;
            reg [15:0]  mask_q;

            always @(posedge gated_clk) begin
                if (enter[s]) begin
                    addr_q <= req_addr;
                    write_q <= req_write;
                    partial_q <= req_write & ~(&req_mask);
                    tag_q <= req_tag;
                end
            end

            // Load write data for writes only
            always @(posedge gated_clk) begin
                if (enter[s] && req_write) begin
                    wdata_q <= req_wdata;
                    mask_q <= req_mask;
                end
            end

            assign addr[s*11 +: 11] = addr_q;
            assign write[s] = write_q;
            assign partial[s] = partial_q;
            assign tag[s*8 +: 8] = tag_q;
            assign wdata[s*128 +: 128] = wdata_q;
            assign mask[s*16 +: 16] = mask_q;
        end
    endgenerate

    // Count the cycles the oldest entry has waited
    assign oldest_stays = |(oldest & ~pop);
    assign wait_count_next = (wait_count == 8'hFF) ? wait_count : wait_count + 8'd1;

    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            wait_count <= 8'd0;
        end else if (!oldest_stays) begin
            wait_count <= 8'd0;
        end else begin
            wait_count <= wait_count_next;
        end
    end

    // Register the expired age limit to keep the comparator out of the pick; 0xFF disables the limit
    assign expired_if_stays = (age_limit != 8'hFF) && (wait_count_next >= age_limit);
    assign expired_if_new = (age_limit == 8'd0);

    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            expired <= 1'b0;
        end else begin
            expired <= oldest_stays ? expired_if_stays : expired_if_new;
        end
    end

endmodule
