// AXI4 write response

module l2x_axi_response (
    input  wire       clk,
    input  wire       gated_clk,
    input  wire       logic_rst_n,

    input  wire       write_issue,
    input  wire       grant,
    input  wire       grant_write,
    output wire       writes_granted,

    input  wire       push,
    input  wire [5:0] push_id,
    input  wire       push_error,
    output wire       room,
    output wire       holding,

    output wire [5:0] axi_bid,
    output wire [1:0] axi_bresp,
    output wire       axi_bvalid,
    input  wire       axi_bready
);

    localparam RESP_OKAY = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    reg       write_grant_q;
    reg [2:0] outstanding;
    reg       pending_valid;
    reg [5:0] pending_id;
    reg       pending_error;
    reg       bvalid_q;
    reg [5:0] bid_q;
    reg [1:0] bresp_q;

    wire load = pending_valid && (!bvalid_q || axi_bready);

    // Register the grant, because it settles late in the cycle
    always @(posedge gated_clk) begin
        if (!logic_rst_n)
            write_grant_q <= 1'b0;
        else
            write_grant_q <= grant && grant_write;
    end

    // Count write beats issued and not yet granted
    always @(posedge gated_clk) begin
        if (!logic_rst_n)
            outstanding <= 3'd0;
        else
            outstanding <= outstanding + {2'b0, write_issue} - {2'b0, write_grant_q};
    end

    // Hold one response behind the B register
    always @(posedge gated_clk) begin
        if (!logic_rst_n)
            pending_valid <= 1'b0;
        else if (push)
            pending_valid <= 1'b1;
        else if (load)
            pending_valid <= 1'b0;
    end

    always @(posedge gated_clk) begin
        if (push) begin
            pending_id <= push_id;
            pending_error <= push_error;
        end
    end

    // Drive the B channel
    always @(posedge clk) begin
        if (!logic_rst_n)
            bvalid_q <= 1'b0;
        else
            bvalid_q <= load || (bvalid_q && !axi_bready);
    end

    always @(posedge gated_clk) begin
        if (!logic_rst_n) begin
            bid_q <= 6'd0;
            bresp_q <= RESP_OKAY;
        end else if (load) begin
            bid_q <= pending_id;
            bresp_q <= pending_error ? RESP_SLVERR : RESP_OKAY;
        end
    end

    assign writes_granted = outstanding == 3'd0;
    assign room = !pending_valid;
    assign holding = pending_valid || bvalid_q || (outstanding != 3'd0);

    assign axi_bid = bid_q;
    assign axi_bresp = bresp_q;
    assign axi_bvalid = bvalid_q;

endmodule
