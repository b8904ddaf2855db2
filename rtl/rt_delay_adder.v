// Adds the dendritic delay to a partial sum and clamps late arrivals.
module rt_delay_adder (
    input  [7:0]  timestep,
    input  [15:0] partial,
    input  [7:0]  dendrite_delay,
    output [15:0] arrival,
    output        late
);

    wire [15:0] sum;
    wire        sum_carry;
    wire [3:0]  fraction_sum;
    wire        fraction_carry;
    wire [7:0]  save_sum;
    wire [7:0]  save_carry;
    wire [7:0]  age;
    wire        age_carry;
    wire [7:0]  floor_step;

    // ARRIVAL
    rt_prefix_adder #(
        .WIDTH (16)
    ) u_sum (
        .a         (partial),
        .b         ({4'b0000, dendrite_delay, 4'b0000}),
        .carry_in  (1'b0),
        .sum       (sum),
        .carry_out (sum_carry)
    );

    // ARRIVAL AGE
    // The age of the arrival is formed beside the sum rather than from it, to keep the
    // clamp within one cycle. It is T - partial[15:8] - delay[7:4] - fraction carry, with
    // the three terms reduced by one carry-save row.
    rt_prefix_adder #(
        .WIDTH (4)
    ) u_fraction (
        .a         (partial[7:4]),
        .b         (dendrite_delay[3:0]),
        .carry_in  (1'b0),
        .sum       (fraction_sum),
        .carry_out (fraction_carry)
    );

    assign save_sum = timestep ^ ~partial[15:8] ^ {4'hf, ~dendrite_delay[7:4]};
    assign save_carry = (timestep & ~partial[15:8])
                      | (timestep & {4'hf, ~dendrite_delay[7:4]})
                      | (~partial[15:8] & {4'hf, ~dendrite_delay[7:4]});

    rt_prefix_adder #(
        .WIDTH (8)
    ) u_age (
        .a         (save_sum),
        .b         ({save_carry[6:0], 1'b1}),
        .carry_in  (~fraction_carry),
        .sum       (age),
        .carry_out (age_carry)
    );

    // CLAMP
    assign floor_step = timestep - 8'd32;
    assign late = ~age[7] & (age > 8'd32);
    assign arrival = late ? {floor_step, 8'h00} : sum;

endmodule
