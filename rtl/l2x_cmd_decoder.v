// Core command decoder

module l2x_cmd_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        logic_rst_n,

    // command port
    input  wire        cmd_valid,
    output reg         cmd_ready,
    input  wire [63:0] cmd_data,

    // walk descriptor
    input  wire        walk_ready,
    output wire        walk_waiting,
    output wire        walk_start,
    output wire        walk_write,
    output wire [10:0] walk_base,
    output wire [31:0] walk_extents,

    // configuration write
    output wire        cfg_valid,
    output wire [7:0]  cfg_index,
    output wire [47:0] cfg_value
);

    localparam [3:0] TYPE_WALK = 4'h1;
    localparam [3:0] TYPE_CONFIG = 4'h2;

    reg        walk_held;
    reg        config_held;
    reg [59:0] held_data;

    wire accept = cmd_valid && cmd_ready;
    wire is_walk = cmd_data[63:60] == TYPE_WALK;
    wire is_config = cmd_data[63:60] == TYPE_CONFIG;

    // Hand the held packet on
    assign walk_waiting = walk_held;
    assign walk_start = walk_held && walk_ready;
    assign walk_write = held_data[59];
    assign walk_base = held_data[58:48];
    assign walk_extents = held_data[31:0];

    assign cfg_valid = config_held;
    assign cfg_index = held_data[55:48];
    assign cfg_value = held_data[47:0];

    // Hold a WALK until the walker takes it; a CONFIG leaves after one cycle
    wire walk_held_next = accept ? is_walk : walk_held && !walk_ready;
    wire config_held_next = accept && is_config;

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            walk_held <= 1'b0;
            config_held <= 1'b0;
        end else begin
            walk_held <= walk_held_next;
            config_held <= config_held_next;
        end
    end

    // Store the packet; NOP and reserved types are dropped
    always @(posedge clk) begin
        if (accept && (is_walk || is_config)) begin
            held_data <= cmd_data[59:0];
        end
    end

    // Take a packet whenever no WALK will be held, since a CONFIG always
    // leaves at the next edge
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_ready <= 1'b0;
        end else begin
            cmd_ready <= logic_rst_n && !walk_held_next;
        end
    end

endmodule
