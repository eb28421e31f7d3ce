// Age and same-bank matrices of the window entries

module l2x_age_matrix #(
    parameter PORTS = 5,
    parameter DEPTH = 2,
    parameter ENTRIES = PORTS * DEPTH
) (
    input  wire                   clk,

    // entry updates
    input  wire [ENTRIES-1:0]     enter,
    input  wire [ENTRIES*3-1:0]   entry_bank,
    input  wire [PORTS*3-1:0]     request_bank,

    // grants of partial writes
    input  wire [ENTRIES-1:0]     win,
    input  wire [ENTRIES-1:0]     entry_partial,

    // matrices, bit i*ENTRIES+j relates entry i to entry j
    output wire [ENTRIES*ENTRIES-1:0] older,
    output wire [ENTRIES*ENTRIES-1:0] same_bank,

    // entries whose bank is busy in this cycle
    output reg  [ENTRIES-1:0]     bank_busy
);

    reg  [ENTRIES-1:0] bank_busy_next;

    genvar i;
    genvar j;

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : row
            for (j = 0; j < ENTRIES; j = j + 1) begin : column
                if (i < j) begin : pair
                    reg  older_q;
                    reg  same_bank_q;
                    wire both_new;
                    wire i_kept_j_new;
                    wire i_new_j_kept;

                    // Compare banks ahead of the late enter signals
                    assign both_new = request_bank[(i / DEPTH)*3 +: 3] == request_bank[(j / DEPTH)*3 +: 3];
                    assign i_kept_j_new = entry_bank[i*3 +: 3] == request_bank[(j / DEPTH)*3 +: 3];
                    assign i_new_j_kept = request_bank[(i / DEPTH)*3 +: 3] == entry_bank[j*3 +: 3];

                    // Order a new entry behind every other one; entries that enter together go by port, and i < j means a lower port
                    always @(posedge clk) begin
                        if (enter[j]) begin
                            older_q <= 1'b1;
                        end else if (enter[i]) begin
                            older_q <= 1'b0;
                        end
                    end

                    always @(posedge clk) begin
                        if (enter[i] && enter[j]) begin
                            same_bank_q <= both_new;
                        end else if (enter[j]) begin
                            same_bank_q <= i_kept_j_new;
                        end else if (enter[i]) begin
                            same_bank_q <= i_new_j_kept;
                        end
                    end

                    assign older[i*ENTRIES+j] = older_q;
                    assign older[j*ENTRIES+i] = ~older_q;
                    assign same_bank[i*ENTRIES+j] = same_bank_q;
                    assign same_bank[j*ENTRIES+i] = same_bank_q;
                end else if (i == j) begin : self
                    assign older[i*ENTRIES+j] = 1'b0;
                    assign same_bank[i*ENTRIES+j] = 1'b1;
                end
            end
        end
    endgenerate

    // Flag the entries at a bank that grants a partial write now; a new entry compares its own bank
    always @* begin : find_busy
        integer s;
        integer t;
        reg     kept;
        reg     fresh;
        for (t = 0; t < ENTRIES; t = t + 1) begin
            kept = 1'b0;
            fresh = 1'b0;
            for (s = 0; s < ENTRIES; s = s + 1) begin
                kept = kept | (win[s] & entry_partial[s] & same_bank[s*ENTRIES+t]);
                fresh = fresh | (win[s] & entry_partial[s] & (entry_bank[s*3 +: 3] == request_bank[(t / DEPTH)*3 +: 3]));
            end
            bank_busy_next[t] = enter[t] ? fresh : kept;
        end
    end

    always @(posedge clk) begin
        bank_busy <= bank_busy_next;
    end

endmodule
