// Request crossbar

module l2x_req_xbar #(
    parameter PORTS = 5,
    parameter DEPTH = 2,
    parameter ENTRIES = PORTS * DEPTH
) (
    input  wire [8*ENTRIES-1:0]   winner,

    // window entries
    input  wire [ENTRIES*8-1:0]   entry_row,
    input  wire [ENTRIES-1:0]     entry_write,
    input  wire [ENTRIES-1:0]     entry_partial,
    input  wire [ENTRIES*8-1:0]   entry_tag,
    input  wire [ENTRIES*128-1:0] entry_wdata,
    input  wire [ENTRIES*16-1:0]  entry_mask,

    // one request per bank
    output reg  [7:0]             bank_valid,
    output reg  [7:0]             bank_write,
    output reg  [7:0]             bank_partial,
    output reg  [8*8-1:0]         bank_row,
    output reg  [8*PORTS-1:0]     bank_port,
    output reg  [8*8-1:0]         bank_tag,
    output reg  [8*128-1:0]       bank_wdata,
    output reg  [8*16-1:0]        bank_mask
);

    // Select the granted entry of each bank with an AND-OR over one-hot grants
    always @* begin : select
        integer b;
        integer j;
        reg     hit;
        bank_valid = 8'd0;
        bank_write = 8'd0;
        bank_partial = 8'd0;
        bank_row = {8*8{1'b0}};
        bank_port = {8*PORTS{1'b0}};
        bank_tag = {8*8{1'b0}};
        bank_wdata = {8*128{1'b0}};
        bank_mask = {8*16{1'b0}};
        for (b = 0; b < 8; b = b + 1) begin
            for (j = 0; j < ENTRIES; j = j + 1) begin
                hit = winner[b*ENTRIES+j];
                bank_valid[b] = bank_valid[b] | hit;
                bank_write[b] = bank_write[b] | (hit & entry_write[j]);
                bank_partial[b] = bank_partial[b] | (hit & entry_partial[j]);
                bank_row[b*8 +: 8] = bank_row[b*8 +: 8] | ({8{hit}} & entry_row[j*8 +: 8]);
                bank_port[b*PORTS + j/DEPTH] = bank_port[b*PORTS + j/DEPTH] | hit;
                bank_tag[b*8 +: 8] = bank_tag[b*8 +: 8] | ({8{hit}} & entry_tag[j*8 +: 8]);
                bank_wdata[b*128 +: 128] = bank_wdata[b*128 +: 128] | ({128{hit}} & entry_wdata[j*128 +: 128]);
                bank_mask[b*16 +: 16] = bank_mask[b*16 +: 16] | ({16{hit}} & entry_mask[j*16 +: 16]);
            end
        end
    end

endmodule
