// Bank SRAM

module l2x_bank_sram (
    input  wire         clk,
    input  wire         chip_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    fakeram_256x128 u_sram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

endmodule
