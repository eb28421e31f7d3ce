// Logic reset register

module l2x_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire logic_rst_n
);

    // Keep one copy per region; synthesis would otherwise merge them
    (* keep *) reg logic_rst_n_q;

    always @(posedge clk) begin
        logic_rst_n_q <= rst_n;
    end

    assign logic_rst_n = logic_rst_n_q;

endmodule
