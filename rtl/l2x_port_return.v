// Port return register

module l2x_port_return (
    input  wire         clk,
    input  wire         logic_rst_n,
    input  wire         scan_en,
    input  wire         gate_enable,

    // word from the return crossbar
    input  wire         return_valid,
    input  wire [7:0]   return_tag,
    input  wire [127:0] return_data,

    // port outputs
    output reg          ret_valid,
    output reg  [7:0]   ret_tag,
    output reg  [127:0] ret_data
);

    wire gated_clk;

    // Gate the register while no word arrives or leaves
    l2x_clock_gate u_gate (
        .clk         (clk),
        .enable      (~gate_enable | ~logic_rst_n | return_valid | ret_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Hold data and tag between words; clear them in reset
    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            ret_valid <= 1'b0;
            ret_tag <= 8'd0;
            ret_data <= 128'd0;
        end else begin
            ret_valid <= return_valid;
            if (return_valid) begin
                ret_tag <= return_tag;
                ret_data <= return_data;
            end
        end
    end

endmodule
