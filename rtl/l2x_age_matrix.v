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

    // matrices, bit i*ENTRIES+j relates entry i to entry j
    output wire [ENTRIES*ENTRIES-1:0] older,
    output wire [ENTRIES*ENTRIES-1:0] same_bank
);

    genvar i;
    genvar j;

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : row
            for (j = 0; j < ENTRIES; j = j + 1) begin : column
                if (i < j) begin : pair
                    reg  older_q;
                    reg  same_bank_q;
                    wire [2:0] bank_i;
                    wire [2:0] bank_j;

                    // Compare with the bank an entry holds after this edge
                    assign bank_i = enter[i] ? request_bank[(i / DEPTH)*3 +: 3] : entry_bank[i*3 +: 3];
                    assign bank_j = enter[j] ? request_bank[(j / DEPTH)*3 +: 3] : entry_bank[j*3 +: 3];

                    // Order a new entry behind every other one; entries that enter together go by port, and i < j means a lower port
                    always @(posedge clk) begin
                        if (enter[j]) begin
                            older_q <= 1'b1;
                        end else if (enter[i]) begin
                            older_q <= 1'b0;
                        end
                    end

                    always @(posedge clk) begin
                        if (enter[i] || enter[j]) begin
                            same_bank_q <= (bank_i == bank_j);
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

endmodule
