// Pending-request queue

module l2x_queue (
    input  wire        clk,
    input  wire        logic_rst_n,

    // request from the walker
    input  wire        push_valid,
    input  wire [10:0] push_addr,
    input  wire        push_write,
    input  wire [7:0]  push_tag,
    output wire        full,

    // oldest request
    input  wire        pop,
    output wire        head_valid,
    output wire [10:0] head_addr,
    output wire        head_write,
    output wire [7:0]  head_tag,

    output wire        pending
);

    // Entry layout: write flag, tag, word address
    wire [19:0] push_entry = {push_write, push_tag, push_addr};

    reg  [6:0]  stored;
    reg  [5:0]  write_pointer;
    reg  [5:0]  read_pointer;
    reg         read_held;
    reg         head_occupied;
    reg         head_full;
    reg         oldest_slot;
    reg         fill_slot;
    reg  [19:0] slot0;
    reg  [19:0] slot1;
    wire [19:0] read_data;

    // Occupancy, all from registers
    wire macro_empty = stored == 7'd0;
    assign full = stored[6];

    // Send the walker's request straight to the head while nothing older
    // is in the macro or on its read data, and the head has room
    wire bypass = push_valid && macro_empty && !read_held && !head_full;
    wire macro_write = push_valid && !full && !bypass;

    // Read ahead only when the read data already held is sure to move into
    // the head at this edge, whatever the pop does. The macro keeps its
    // read data while ren_in is low, so a held entry waits there.
    wire load_held = read_held && !head_full;
    wire macro_read = !macro_empty && (!read_held || !head_full);

    wire        incoming_valid = load_held || bypass;
    wire [19:0] incoming = read_held ? read_data : push_entry;

    l2x_queue_ram u_ram (
        .clk           (clk),
        .read_enable   (macro_read),
        .read_address  (read_pointer),
        .read_data     (read_data),
        .write_enable  (macro_write),
        .write_address (write_pointer),
        .write_data    (push_entry)
    );

    // Count and point
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            stored <= 7'd0;
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            read_held <= 1'b0;
        end else begin
            if (macro_write && !macro_read) begin
                stored <= stored + 7'd1;
            end else if (macro_read && !macro_write) begin
                stored <= stored - 7'd1;
            end
            if (macro_write) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (macro_read) begin
                read_pointer <= read_pointer + 6'd1;
            end
            read_held <= macro_read || (read_held && head_full);
        end
    end

    // Count the head's entries; a pop only moves the read pointer, so
    // req_ready drives few loads
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            head_occupied <= 1'b0;
            head_full <= 1'b0;
            oldest_slot <= 1'b0;
            fill_slot <= 1'b0;
        end else begin
            if (pop) begin
                head_occupied <= head_full || incoming_valid;
                head_full <= 1'b0;
            end else begin
                head_occupied <= head_occupied || incoming_valid;
                head_full <= head_full || (head_occupied && incoming_valid);
            end
            oldest_slot <= oldest_slot ^ pop;
            fill_slot <= fill_slot ^ incoming_valid;
        end
    end

    // Fill the head in order
    always @(posedge clk) begin
        if (incoming_valid && !fill_slot) begin
            slot0 <= incoming;
        end
        if (incoming_valid && fill_slot) begin
            slot1 <= incoming;
        end
    end

    wire [19:0] oldest = oldest_slot ? slot1 : slot0;

    assign head_valid = head_occupied;
    assign head_write = oldest[19];
    assign head_tag = oldest[18:11];
    assign head_addr = oldest[10:0];

    assign pending = !macro_empty || read_held || head_occupied;

endmodule
