// Return crossbar

module l2x_ret_xbar #(
    parameter PORTS = 5
) (
    // bank read registers
    input  wire [7:0]           read_valid,
    input  wire [8*PORTS-1:0]   read_port,
    input  wire [8*8-1:0]       read_tag,
    input  wire [8*128-1:0]     read_data,

    // one word per port
    output reg  [PORTS-1:0]     return_valid,
    output reg  [PORTS*8-1:0]   return_tag,
    output reg  [PORTS*128-1:0] return_data
);

    // Select the bank that returns a word to each port; one grant per port per cycle leaves at most one
    always @* begin : select
        integer p;
        integer b;
        reg     hit;
        return_valid = {PORTS{1'b0}};
        return_tag = {PORTS*8{1'b0}};
        return_data = {PORTS*128{1'b0}};
        for (p = 0; p < PORTS; p = p + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                hit = read_valid[b] & read_port[b*PORTS+p];
                return_valid[p] = return_valid[p] | hit;
                return_tag[p*8 +: 8] = return_tag[p*8 +: 8] | ({8{hit}} & read_tag[b*8 +: 8]);
                return_data[p*128 +: 128] = return_data[p*128 +: 128] | ({128{hit}} & read_data[b*128 +: 128]);
            end
        end
    end

endmodule
