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

    reg         occupied;
    reg         full;
    reg         oldest_slot;
    reg         fill_slot;
    reg [143:0] slot0;
    reg [143:0] slot1;

    // A beat is taken only while a slot is free
    wire push = wr_valid && wr_ready;

    wire occupied_next = pop ? full || push : occupied || push;
    wire full_next = pop ? 1'b0 : full || (occupied && push);

    // Count and point; a pop only moves the read pointer
    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            occupied <= 1'b0;
            full <= 1'b0;
            oldest_slot <= 1'b0;
            fill_slot <= 1'b0;
        end else begin
            occupied <= occupied_next;
            full <= full_next;
            oldest_slot <= oldest_slot ^ pop;
            fill_slot <= fill_slot ^ push;
        end
    end

    // Store the beat
    always @(posedge gated_clk) begin
        if (push && !fill_slot) begin
            slot0 <= {wr_mask, wr_data};
        end
        if (push && fill_slot) begin
            slot1 <= {wr_mask, wr_data};
        end
    end

    // Ready for the next edge, from the free-running clock
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_ready <= 1'b0;
        end else begin
            wr_ready <= logic_rst_n && !full_next;
        end
    end

    wire [143:0] oldest = oldest_slot ? slot1 : slot0;

    assign beat_valid = occupied;
    assign beat_data = oldest[127:0];
    assign beat_mask = oldest[143:128];

endmodule
