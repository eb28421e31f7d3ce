// Bank controller

module l2x_bank_ctrl #(
    parameter PORTS = 5
) (
    input  wire             clk,
    input  wire             logic_rst_n,

    // granted request
    input  wire             grant_valid,
    input  wire             grant_write,
    input  wire             grant_partial,
    input  wire [7:0]       grant_row,
    input  wire [PORTS-1:0] grant_port,
    input  wire [7:0]       grant_tag,
    input  wire [127:0]     grant_wdata,
    input  wire [15:0]      grant_mask,

    // state seen by the spine
    output wire             active,
    output wire [PORTS-1:0] port_pending,

    // bank read register
    output reg              read_valid,
    output reg  [PORTS-1:0] read_port,
    output reg  [7:0]       read_tag,
    output reg  [127:0]     read_data
);

    reg              busy;
    reg              request_valid;
    reg              request_write;
    reg              request_partial;
    reg  [7:0]       request_row;
    reg  [PORTS-1:0] request_port;
    reg  [7:0]       request_tag;
    reg  [127:0]     request_wdata;
    reg  [15:0]      request_mask;
    reg              reading;
    reg  [PORTS-1:0] reading_port;
    reg  [7:0]       reading_tag;
    reg              merging;
    wire             sram_enable;
    wire             sram_write;
    reg  [127:0]     sram_wdata;
    wire [127:0]     sram_rdata;

    // Bank request register
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            request_valid <= 1'b0;
            busy <= 1'b0;
        end else begin
            request_valid <= grant_valid;
            busy <= grant_partial;
        end
    end

    always @(posedge clk) begin
        if (grant_valid) begin
            request_write <= grant_write;
            request_partial <= grant_partial;
            request_row <= grant_row;
            request_port <= grant_port;
            request_tag <= grant_tag;
        end
    end

    // Load write data for writes only
    always @(posedge clk) begin
        if (grant_valid && grant_write) begin
            request_wdata <= grant_wdata;
            request_mask <= grant_mask;
        end
    end

    // Track the SRAM cycle after the request
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            reading <= 1'b0;
            merging <= 1'b0;
        end else begin
            reading <= request_valid & ~request_write;
            merging <= busy;
        end
    end

    always @(posedge clk) begin
        if (request_valid && !request_write) begin
            reading_port <= request_port;
            reading_tag <= request_tag;
        end
    end

    // Drive the SRAM; a partial write reads the row, then writes the merged row back while the busy bank takes no grant
    assign sram_enable = request_valid | merging;
    assign sram_write = (request_valid & request_write & ~request_partial) | merging;

    always @* begin : merge
        integer k;
        for (k = 0; k < 16; k = k + 1) begin
            if (request_mask[k] || !merging) begin
                sram_wdata[k*8 +: 8] = request_wdata[k*8 +: 8];
            end else begin
                sram_wdata[k*8 +: 8] = sram_rdata[k*8 +: 8];
            end
        end
    end

    l2x_bank_sram u_sram (
        .clk          (clk),
        .chip_enable  (sram_enable),
        .write_enable (sram_write),
        .address      (request_row),
        .write_data   (sram_wdata),
        .read_data    (sram_rdata)
    );

    // Bank read register
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= reading;
        end
    end

    always @(posedge clk) begin
        if (reading) begin
            read_port <= reading_port;
            read_tag <= reading_tag;
            read_data <= sram_rdata;
        end
    end

    // Report activity and the ports whose operations stay in flight after this edge
    assign active = request_valid | reading | merging | read_valid;
    assign port_pending = ({PORTS{request_valid & (~request_write | request_partial)}} & request_port)
                        | ({PORTS{reading}} & reading_port)
                        | ({PORTS{read_valid}} & read_port);

endmodule
