// Write-data buffer

module l2x_write_buffer (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         rst_n,
    input  wire         logic_rst_n,

    // write data port
    input  wire         wr_valid,
    output reg          wr_ready,
    input  wire [127:0] wr_data,
    input  wire [15:0]  wr_mask,

    // oldest beat
    input  wire         pop,
    output wire         beat_valid,
    output wire [127:0] beat_data,
    output wire [15:0]  beat_mask
);

    reg         valid0;
    reg         valid1;
    reg [143:0] entry0;
    reg [143:0] entry1;

    // A beat is taken only while entry 1 is free
    wire         push = wr_valid && wr_ready;
    wire [143:0] incoming = {wr_mask, wr_data};

    wire valid0_next = pop ? valid1 || push : valid0 || push;
    wire valid1_next = pop ? 1'b0 : valid1 || (valid0 && push);

    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
        end else begin
            valid0 <= valid0_next;
            valid1 <= valid1_next;
        end
    end

    // Keep the oldest beat in entry 0
    always @(posedge gated_clk) begin
        if (pop ? valid1 || push : !valid0 && push) begin
            entry0 <= valid1 ? entry1 : incoming;
        end
        if (!pop && valid0 && push) begin
            entry1 <= incoming;
        end
    end

    // Ready for the next edge, from the free-running clock
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_ready <= 1'b0;
        end else begin
            wr_ready <= logic_rst_n && !valid1_next;
        end
    end

    assign beat_valid = valid0;
    assign beat_data = entry0[127:0];
    assign beat_mask = entry0[143:128];

endmodule
