// Pulls a stamp that has fallen too far behind the timestep up to a floor.
module rt_stamp_clamp #(
    parameter LIMIT = 32,  // oldest age kept, in timesteps
    parameter LAST  = 127  // oldest age treated as late rather than early
) (
    input  [7:0]  timestep,
    input  [15:0] stamp,
    output [15:0] clamped_stamp,
    output        late
);

    wire [7:0] age;
    wire       age_carry;
    wire [7:0] floor_step;

    // AGE
    rt_prefix_adder #(
        .WIDTH (8)
    ) u_age (
        .a         (timestep),
        .b         (~stamp[15:8]),
        .carry_in  (1'b1),
        .sum       (age),
        .carry_out (age_carry)
    );

    // CLAMP
    assign floor_step = timestep - LIMIT[7:0];
    assign late = (age > LIMIT[7:0]) & (age <= LAST[7:0]);
    assign clamped_stamp = late ? {floor_step, 8'h00} : stamp;

endmodule
