// AXI4 burst address generator

module l2x_axi_burst (
    input  wire        clk,
    input  wire        logic_rst_n,

    input  wire        start,
    input  wire [5:0]  start_id,
    input  wire [14:0] start_address,
    input  wire [7:0]  start_length,
    input  wire [2:0]  start_size,
    input  wire [1:0]  start_burst,

    input  wire        advance,
    output wire        active,
    output wire        error,
    output wire        last,
    output wire [5:0]  id,
    output wire [10:0] word_address
);

    localparam BURST_FIXED = 2'd0;
    localparam BURST_WRAP = 2'd2;
    localparam BURST_RESERVED = 2'd3;

    reg        active_q;
    reg        error_q;
    reg [5:0]  id_q;
    reg [14:0] address_q;
    reg [14:0] step_mask_q;
    reg [3:0]  lane_mask_q;
    reg [7:0]  remaining_q;

    // Decode the transfer size
    reg [3:0] start_lane_mask;
    always @(*) begin
        case (start_size)
            3'd0: start_lane_mask = 4'h0;
            3'd1: start_lane_mask = 4'h1;
            3'd2: start_lane_mask = 4'h3;
            3'd3: start_lane_mask = 4'h7;
            default: start_lane_mask = 4'hF;
        endcase
    end

    // Select the address bits that step from beat to beat
    wire [7:0] start_wrap_span = ({4'b0, start_length[3:0]} << start_size) | {4'b0, start_lane_mask};
    reg [14:0] start_step_mask;
    always @(*) begin
        case (start_burst)
            BURST_FIXED: start_step_mask = 15'h0000;
            BURST_WRAP: start_step_mask = {7'b0, start_wrap_span};
            default: start_step_mask = 15'h7FFF;
        endcase
    end

    // Classify bursts that are answered SLVERR
    wire wrap_length_legal = (start_length == 8'd1) || (start_length == 8'd3) || (start_length == 8'd7) || (start_length == 8'd15);
    wire start_error = (start_burst == BURST_RESERVED) || (start_size > 3'd4) || ((start_burst == BURST_WRAP) && !wrap_length_legal);

    // Step to the next beat
    wire [14:0] aligned_address = address_q & ~{11'b0, lane_mask_q};
    wire [14:0] stepped_address = aligned_address + {11'b0, lane_mask_q} + 15'd1;
    wire [14:0] next_address = (address_q & ~step_mask_q) | (stepped_address & step_mask_q);

    // Track the burst
    always @(posedge clk) begin
        if (!logic_rst_n)
            active_q <= 1'b0;
        else if (start)
            active_q <= 1'b1;
        else if (advance && last)
            active_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (start) begin
            error_q <= start_error;
            id_q <= start_id;
            address_q <= start_address;
            step_mask_q <= start_step_mask;
            lane_mask_q <= start_lane_mask;
            remaining_q <= start_length;
        end else if (advance) begin
            address_q <= next_address;
            remaining_q <= remaining_q - 8'd1;
        end
    end

    assign active = active_q;
    assign error = error_q;
    assign last = remaining_q == 8'd0;
    assign id = id_q;
    assign word_address = address_q[14:4];

endmodule
