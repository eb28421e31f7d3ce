// Configuration registers

module l2x_config_regs (
    input  wire         clk,
    input  wire         logic_rst_n,

    // writes from the four command decoders, core c in slice c
    input  wire [3:0]   cfg_valid,
    input  wire [31:0]  cfg_index,
    input  wire [191:0] cfg_value,

    // register contents
    output wire [191:0] walk_stride,
    output wire [39:0]  age_limit,
    output wire [14:0]  gate_enable
);

    localparam REGISTERS = 10;
    localparam AGE_LIMIT = 4;
    localparam GATE_ENABLE = 9;

    // Pick each register's writer, the highest-numbered core first. The
    // selects are exclusive, so the chosen values merge in an AND-OR.
    reg [REGISTERS-1:0] write;
    reg [47:0]          chosen [0:REGISTERS-1];
    integer c;
    integer r;

    always @(*) begin
        for (r = 0; r < REGISTERS; r = r + 1) begin
            write[r] = 1'b0;
            chosen[r] = 48'd0;
            for (c = 3; c >= 0; c = c - 1) begin
                if (cfg_valid[c] && cfg_index[8*c +: 8] == r[7:0] && !write[r]) begin
                    write[r] = 1'b1;
                    chosen[r] = chosen[r] | cfg_value[48*c +: 48];
                end
            end
        end
    end

    genvar g;

    // Walker strides
    generate
        for (g = 0; g < 4; g = g + 1) begin : stride
            reg [47:0] value;

            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    value <= 48'h000000000001;
                end else if (write[g]) begin
                    value <= chosen[g];
                end
            end

            assign walk_stride[48*g +: 48] = value;
        end
    endgenerate

    // Age limits of ports 0 to 4
    generate
        for (g = 0; g < 5; g = g + 1) begin : age
            reg [7:0] value;

            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    value <= 8'hFF;
                end else if (write[AGE_LIMIT + g]) begin
                    value <= chosen[AGE_LIMIT + g][7:0];
                end
            end

            assign age_limit[8*g +: 8] = value;
        end
    endgenerate

    // Clock-gate enables
    reg [14:0] gate_value;

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            gate_value <= 15'h7FFF;
        end else if (write[GATE_ENABLE]) begin
            gate_value <= chosen[GATE_ENABLE][14:0];
        end
    end

    assign gate_enable = gate_value;

endmodule
