// Saturating 16-bit event count with a clear.
module rt_event_counter (
    input             clk,
    input             rst_n,
    input             increment,
    input             clear,
    output reg [15:0] count
);

    wire [15:0] incremented;
    wire        full;

    // The carry out of count + 1 is set only at 16'hffff.
    rt_prefix_adder #(
        .WIDTH (16)
    ) u_increment (
        .a         (count),
        .b         (16'd0),
        .carry_in  (1'b1),
        .sum       (incremented),
        .carry_out (full)
    );

    // A clear wins over an event in the same cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= 16'd0;
        else if (clear)
            count <= 16'd0;
        else if (increment & ~full)
            count <= incremented;
    end

endmodule
