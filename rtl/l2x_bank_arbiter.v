// Oldest-first bank arbiters

module l2x_bank_arbiter #(
    parameter PORTS = 5,
    parameter DEPTH = 2,
    parameter ENTRIES = PORTS * DEPTH
) (
    // registered window state
    input  wire [ENTRIES-1:0]         valid,
    input  wire [ENTRIES-1:0]         oldest,
    input  wire [ENTRIES*3-1:0]       entry_bank,
    input  wire [ENTRIES*ENTRIES-1:0] older,
    input  wire [ENTRIES*ENTRIES-1:0] same_bank,
    input  wire [ENTRIES-1:0]         bank_busy,
    input  wire [PORTS-1:0]           expired,

    // pick
    output reg  [ENTRIES-1:0]         win,
    output reg  [8*ENTRIES-1:0]       winner
);

    reg [ENTRIES-1:0] blocked;
    reg [ENTRIES-1:0] competes;

    // Block an entry behind its busy bank or an older oldest entry of another port at that bank
    always @* begin : find_blocked
        integer i;
        integer j;
        for (j = 0; j < ENTRIES; j = j + 1) begin
            blocked[j] = bank_busy[j];
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (i / DEPTH != j / DEPTH) begin
                    blocked[j] = blocked[j] | (oldest[i] & same_bank[i*ENTRIES+j] & older[i*ENTRIES+j]);
                end
            end
        end
    end

    // Let a younger entry compete while every older entry of its port is blocked and the age limit holds
    always @* begin : find_competes
        integer i;
        integer j;
        for (j = 0; j < ENTRIES; j = j + 1) begin
            competes[j] = valid[j] & ~expired[j / DEPTH];
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (i != j && i / DEPTH == j / DEPTH) begin
                    competes[j] = competes[j] & (~(valid[i] & older[i*ENTRIES+j]) | blocked[i]);
                end
            end
            competes[j] = competes[j] | oldest[j];
        end
    end

    // Grant the competing entry that no older competing entry at its bank precedes
    always @* begin : pick
        integer i;
        integer j;
        for (j = 0; j < ENTRIES; j = j + 1) begin
            win[j] = competes[j] & ~bank_busy[j];
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (i != j) begin
                    win[j] = win[j] & ~(competes[i] & same_bank[i*ENTRIES+j] & older[i*ENTRIES+j]);
                end
            end
        end
    end

    // Sort the grants by bank
    always @* begin : sort_by_bank
        integer b;
        integer j;
        for (b = 0; b < 8; b = b + 1) begin
            for (j = 0; j < ENTRIES; j = j + 1) begin
                winner[b*ENTRIES+j] = win[j] & (entry_bank[j*3 +: 3] == b[2:0]);
            end
        end
    end

endmodule
