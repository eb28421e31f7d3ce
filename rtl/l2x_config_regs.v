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

    localparam [7:0] INDEX_AGE_LIMIT = 8'h04;
    localparam [7:0] INDEX_GATE_ENABLE = 8'h09;

    genvar r;

    // Walker strides
    generate
        for (r = 0; r < 4; r = r + 1) begin : stride
            localparam [7:0] INDEX = r;
            reg [47:0] value;
            integer c;

            // Let the highest-numbered writer win
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    value <= 48'h000000000001;
                end else begin
                    for (c = 0; c < 4; c = c + 1) begin
                        if (cfg_valid[c] && cfg_index[8*c +: 8] == INDEX) begin
                            value <= cfg_value[48*c +: 48];
                        end
                    end
                end
            end

            assign walk_stride[48*r +: 48] = value;
        end
    endgenerate

    // Age limits of ports 0 to 4
    generate
        for (r = 0; r < 5; r = r + 1) begin : age
            localparam [7:0] INDEX = INDEX_AGE_LIMIT + r;
            reg [7:0] value;
            integer c;

            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    value <= 8'hFF;
                end else begin
                    for (c = 0; c < 4; c = c + 1) begin
                        if (cfg_valid[c] && cfg_index[8*c +: 8] == INDEX) begin
                            value <= cfg_value[48*c +: 8];
                        end
                    end
                end
            end

            assign age_limit[8*r +: 8] = value;
        end
    endgenerate

    // Clock-gate enables
    reg [14:0] gate_value;
    integer c;

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            gate_value <= 15'h7FFF;
        end else begin
            for (c = 0; c < 4; c = c + 1) begin
                if (cfg_valid[c] && cfg_index[8*c +: 8] == INDEX_GATE_ENABLE) begin
                    gate_value <= cfg_value[48*c +: 15];
                end
            end
        end
    end

    assign gate_enable = gate_value;

endmodule
