// Kogge-Stone adder for stamp arithmetic, up to 31 bits wide.
module rt_prefix_adder #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum,
    output             carry_out
);

    localparam SPAN = WIDTH + 1;

    wire [SPAN-1:0] generate_level [0:5];
    wire [SPAN-1:0] propagate_level [0:5];

    // BIT TERMS
    // Position 0 carries carry_in, so every carry is a group generate from position 0.
    assign generate_level[0] = {a & b, carry_in};
    assign propagate_level[0] = {a | b, 1'b0};

    // PREFIX TREE
    genvar level;
    genvar position;
    generate
        for (level = 0; level < 5; level = level + 1) begin : g_level
            for (position = 0; position < SPAN; position = position + 1) begin : g_position
                if (position >= (1 << level)) begin : g_merge
                    assign generate_level[level+1][position] = generate_level[level][position]
                        | (propagate_level[level][position] & generate_level[level][position-(1<<level)]);
                    assign propagate_level[level+1][position] = propagate_level[level][position]
                        & propagate_level[level][position-(1<<level)];
                end else begin : g_pass
                    assign generate_level[level+1][position] = generate_level[level][position];
                    assign propagate_level[level+1][position] = propagate_level[level][position];
                end
            end
        end
    endgenerate

    // SUM
    assign sum = a ^ b ^ generate_level[5][WIDTH-1:0];
    assign carry_out = generate_level[5][WIDTH];

endmodule
