// Wrap-aware stamp order: a is earlier than b.
module rt_stamp_compare (
    input  [15:0] a,
    input  [15:0] b,
    output        earlier
);

    wire [15:0] difference;
    wire        borrow;

    // (a - b) mod 2^16 has its top bit set when a is earlier
    rt_prefix_adder #(
        .WIDTH (16)
    ) u_subtract (
        .a         (a),
        .b         (~b),
        .carry_in  (1'b1),
        .sum       (difference),
        .carry_out (borrow)
    );

    assign earlier = difference[15];

endmodule
