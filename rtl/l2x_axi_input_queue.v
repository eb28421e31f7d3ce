// AXI4 input queue

module l2x_axi_input_queue #(
    parameter WIDTH = 34
) (
    input  wire             clk,
    input  wire             gated_clk,
    input  wire             rst_n,
    input  wire             logic_rst_n,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_pop
);

    reg             ready_q;
    reg [1:0]       count;
    reg             write_pointer;
    reg             read_pointer;
    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;

    wire       push = in_valid && ready_q;
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, out_pop};

    // Clear the ready on the raw reset, so that no transfer completes while the logic behind it resets
    always @(posedge clk) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= logic_rst_n && (count_next != 2'd2);
    end

    // Track occupancy
    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            count <= count_next;
            if (push)
                write_pointer <= !write_pointer;
            if (out_pop)
                read_pointer <= !read_pointer;
        end
    end

    // Capture entries straight from the port
    always @(posedge gated_clk) begin
        if (push && !write_pointer)
            entry0 <= in_data;
        if (push && write_pointer)
            entry1 <= in_data;
    end

    assign in_ready = ready_q;
    assign out_valid = count != 2'd0;
    assign out_data = read_pointer ? entry1 : entry0;

endmodule
