// AXI4 read reorder buffer

module l2x_axi_read_buffer (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         logic_rst_n,

    input  wire         allocate,
    input  wire         allocate_error,
    input  wire         allocate_last,
    input  wire [5:0]   allocate_id,
    output wire [2:0]   allocate_slot,
    output wire         slot_free,
    output wire         holding,

    input  wire         ret_valid,
    input  wire [2:0]   ret_slot,
    input  wire [127:0] ret_data,

    output wire [5:0]   axi_rid,
    output wire [127:0] axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rlast,
    output wire         axi_rvalid,
    input  wire         axi_rready
);

    localparam RESP_OKAY = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    reg [2:0]   allocate_pointer;
    reg [2:0]   drain_pointer;
    reg [3:0]   count;
    reg [7:0]   slot_ready;
    reg [7:0]   slot_error;
    reg [7:0]   slot_last;
    reg [5:0]   slot_id [0:7];
    reg [127:0] slot_data [0:7];

    reg         rvalid_q;
    reg [5:0]   rid_q;
    reg [127:0] rdata_q;
    reg [1:0]   rresp_q;
    reg         rlast_q;

    // Drain the oldest slot once its word is in
    wire drain = slot_ready[drain_pointer] && (!rvalid_q || axi_rready);

    // Allocate in read order
    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            allocate_pointer <= 3'd0;
            drain_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (allocate)
                allocate_pointer <= allocate_pointer + 3'd1;
            if (drain)
                drain_pointer <= drain_pointer + 3'd1;
            count <= count + {3'b0, allocate} - {3'b0, drain};
        end
    end

    // Fill slots by tag
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            wire allocate_here = allocate && (allocate_pointer == s);
            wire return_here = ret_valid && (ret_slot == s);
            wire drain_here = drain && (drain_pointer == s);

            always @(posedge gated_clk) begin
                if (!logic_rst_n)
                    slot_ready[s] <= 1'b0;
                else if (allocate_here)
                    slot_ready[s] <= allocate_error;
                else if (return_here)
                    slot_ready[s] <= 1'b1;
                else if (drain_here)
                    slot_ready[s] <= 1'b0;
            end

            always @(posedge gated_clk) begin
                if (allocate_here) begin
                    slot_error[s] <= allocate_error;
                    slot_last[s] <= allocate_last;
                    slot_id[s] <= allocate_id;
                end
                if (return_here)
                    slot_data[s] <= ret_data;
            end
        end
    endgenerate

    // Load the R register
    always @(posedge clk) begin
        if (!logic_rst_n)
            rvalid_q <= 1'b0;
        else
            rvalid_q <= drain || (rvalid_q && !axi_rready);
    end

    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            rid_q <= 6'd0;
            rdata_q <= 128'd0;
            rresp_q <= RESP_OKAY;
            rlast_q <= 1'b0;
        end else if (drain) begin
            rid_q <= slot_id[drain_pointer];
            rdata_q <= slot_error[drain_pointer] ? 128'd0 : slot_data[drain_pointer];
            rresp_q <= slot_error[drain_pointer] ? RESP_SLVERR : RESP_OKAY;
            rlast_q <= slot_last[drain_pointer];
        end
    end

    assign allocate_slot = allocate_pointer;
    assign slot_free = !count[3];
    assign holding = (count != 4'd0) || rvalid_q;

    assign axi_rid = rid_q;
    assign axi_rdata = rdata_q;
    assign axi_rresp = rresp_q;
    assign axi_rlast = rlast_q;
    assign axi_rvalid = rvalid_q;

endmodule
