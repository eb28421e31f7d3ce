// Queue register file model

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:63];

    // Read, keeping the data while ren_in is low. A read of the entry that
    // is written on the same edge returns unknown data; the write clock is
    // taken to rise with the read clock, as both come from one net.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && wclk && waddr_in == raddr_in) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

    // Write the masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
