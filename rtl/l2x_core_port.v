// Core port front end

module l2x_core_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         logic_rst_n,
    input  wire         scan_en,
    input  wire         gate_enable,

    // command port
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    // write data port
    input  wire         wr_valid,
    output wire         wr_ready,
    input  wire [127:0] wr_data,
    input  wire [15:0]  wr_mask,

    output reg          busy,

    // configuration
    input  wire [47:0]  walk_stride,
    output wire         cfg_valid,
    output wire [7:0]   cfg_index,
    output wire [47:0]  cfg_value,

    // request bundle to the spine
    output wire         req_valid,
    input  wire         req_ready,
    output wire [10:0]  req_addr,
    output wire         req_write,
    output wire [7:0]   req_tag,
    output wire [127:0] req_wdata,
    output wire [15:0]  req_mask,

    input  wire         port_active
);

    wire        walker_clk;
    wire        walk_ready;
    wire        walk_waiting;
    wire        walk_start;
    wire        walk_write;
    wire [10:0] walk_base;
    wire [31:0] walk_extents;
    wire        walker_active;
    wire [10:0] walker_addr;
    wire        walker_write;
    wire [7:0]  walker_tag;
    wire        queue_full;
    wire        queue_pending;
    wire        head_valid;
    wire        beat_valid;

    // Offer the head once a write has its beat
    assign req_valid = head_valid && (!req_write || beat_valid);
    wire pop = req_valid && req_ready;
    wire beat_pop = pop && req_write;

    // Open the walker's clock while it has work, while new work arrives,
    // in reset, or when gating is disabled
    wire gate_open = !gate_enable
                  || !logic_rst_n
                  || walk_start
                  || walker_active
                  || queue_pending
                  || (wr_valid && wr_ready);

    l2x_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_open),
        .test_enable (scan_en),
        .gated_clk   (walker_clk)
    );

    l2x_cmd_decoder u_decoder (
        .clk          (clk),
        .rst_n        (rst_n),
        .logic_rst_n  (logic_rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_ready    (cmd_ready),
        .cmd_data     (cmd_data),
        .walk_ready   (walk_ready),
        .walk_waiting (walk_waiting),
        .walk_start   (walk_start),
        .walk_write   (walk_write),
        .walk_base    (walk_base),
        .walk_extents (walk_extents),
        .cfg_valid    (cfg_valid),
        .cfg_index    (cfg_index),
        .cfg_value    (cfg_value)
    );

    l2x_walker u_walker (
        .clk           (walker_clk),
        .logic_rst_n   (logic_rst_n),
        .start         (walk_start),
        .start_write   (walk_write),
        .start_base    (walk_base),
        .start_extents (walk_extents),
        .strides       (walk_stride),
        .walk_ready    (walk_ready),
        .stall         (queue_full),
        .active        (walker_active),
        .request_addr  (walker_addr),
        .request_write (walker_write),
        .request_tag   (walker_tag)
    );

    l2x_queue u_queue (
        .clk         (walker_clk),
        .logic_rst_n (logic_rst_n),
        .push_valid  (walker_active),
        .push_addr   (walker_addr),
        .push_write  (walker_write),
        .push_tag    (walker_tag),
        .full        (queue_full),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_addr   (req_addr),
        .head_write  (req_write),
        .head_tag    (req_tag),
        .pending     (queue_pending)
    );

    l2x_write_buffer u_write_buffer (
        .clk         (clk),
        .gated_clk   (walker_clk),
        .rst_n       (rst_n),
        .logic_rst_n (logic_rst_n),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_data     (wr_data),
        .wr_mask     (wr_mask),
        .pop         (beat_pop),
        .beat_valid  (beat_valid),
        .beat_data   (req_wdata),
        .beat_mask   (req_mask)
    );

    // Report activity one cycle late
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= walk_waiting || walker_active || queue_pending || port_active;
        end
    end

endmodule
