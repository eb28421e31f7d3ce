// Stride walker

module l2x_walker (
    input  wire        clk,
    input  wire        logic_rst_n,

    // walk descriptor
    input  wire        start,
    input  wire        start_write,
    input  wire [10:0] start_base,
    input  wire [31:0] start_extents,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0] strides,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        walk_ready,

    // request towards the queue
    input  wire        stall,
    output reg         active,
    output reg  [10:0] request_addr,
    output reg         request_write,
    output reg  [7:0]  request_tag
);

    // Partial sums of dimensions 1 to 3, each the base plus the terms of its
    // own and the outer dimensions; the request address is dimension 0's
    reg [32:0] partial;
    reg [43:0] stride;
    reg [31:0] extent;
    reg [31:0] remaining;
    reg [3:0]  last;

    integer k;

    // Step the innermost dimension that has steps left
    wire [10:0] sum0 = request_addr + stride[10:0];
    wire [10:0] sum1 = partial[10:0] + stride[21:11];
    wire [10:0] sum2 = partial[21:11] + stride[32:22];
    wire [10:0] sum3 = partial[32:22] + stride[43:33];

    wire [10:0] next_addr = !last[0] ? sum0 :
                            !last[1] ? sum1 :
                            !last[2] ? sum2 :
                            sum3;

    wire [3:0] carry = {&last[2:0], &last[1:0], last[0], 1'b1};
    wire finish = &last;
    wire advance = active && !stall;

    assign walk_ready = !active || (advance && finish);

    // Load a descriptor or advance the loop nest. Only the low 11 bits of
    // each stride are kept, because addresses wrap at 2048 words.
    always @(posedge clk) begin
        if (start) begin
            request_write <= start_write;
            request_addr <= start_base;
            partial <= {3{start_base}};
            for (k = 0; k < 4; k = k + 1) begin
                stride[11*k +: 11] <= strides[12*k +: 11];
                extent[8*k +: 8] <= start_extents[8*k +: 8];
                remaining[8*k +: 8] <= start_extents[8*k +: 8];
                last[k] <= start_extents[8*k +: 8] == 8'd0;
            end
        end else if (advance && !finish) begin
            request_addr <= next_addr;
            for (k = 0; k < 4; k = k + 1) begin
                if (carry[k]) begin
                    // Reload a finished dimension below the stepping one
                    if (last[k]) begin
                        remaining[8*k +: 8] <= extent[8*k +: 8];
                        last[k] <= extent[8*k +: 8] == 8'd0;
                    end else begin
                        remaining[8*k +: 8] <= remaining[8*k +: 8] - 8'd1;
                        last[k] <= remaining[8*k +: 8] == 8'd1;
                    end
                end
            end
            for (k = 1; k < 4; k = k + 1) begin
                if (carry[k]) begin
                    partial[11*(k-1) +: 11] <= next_addr;
                end
            end
        end
    end

    // Track the walk and number its reads
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            active <= 1'b0;
            request_tag <= 8'd0;
        end else begin
            if (advance && !request_write) begin
                request_tag <= request_tag + 8'd1;
            end
            if (start) begin
                active <= 1'b1;
            end else if (advance && finish) begin
                active <= 1'b0;
            end
        end
    end

endmodule
