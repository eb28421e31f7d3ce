// Queue register file

module l2x_queue_ram (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [19:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [19:0] write_data
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Use the low 20 bits; the rest are never written
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (macro_read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  ({44'd0, write_data}),
        .wmask_in  ({44'd0, {20{1'b1}}})
    );

    assign read_data = macro_read_data[19:0];

endmodule
