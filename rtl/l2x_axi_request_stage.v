// Window request stage

module l2x_axi_request_stage #(
    parameter WIDTH = 164
) (
    input  wire             clk,
    input  wire             logic_rst_n,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             room,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             head_valid;
    reg             spare_valid;
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] spare;

    // The ready settles late, so it only selects and enables these registers
    wire pop = head_valid && out_ready;
    wire head_load = pop ? (spare_valid || push) : (!head_valid && push);

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            head_valid <= (head_valid && !pop) || spare_valid || push;
            spare_valid <= head_valid && (pop ? (spare_valid && push) : (spare_valid || push));
        end
    end

    always @(posedge clk) begin
        if (head_load)
            head <= spare_valid ? spare : push_data;
        if (push)
            spare <= push_data;
    end

    assign room = !(head_valid && spare_valid);
    assign out_valid = head_valid;
    assign out_data = head;

endmodule
