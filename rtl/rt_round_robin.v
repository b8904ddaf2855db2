// Round-robin choice among sixteen requests, starting after the last grant.
module rt_round_robin (
    input  [15:0] request,
    input  [3:0]  last,
    output        grant_valid,
    output [3:0]  grant
);

    wire [15:0] after_last;
    wire [15:0] upper;
    wire [15:0] candidates;
    wire [7:0]  half;
    wire [3:0]  quarter;
    wire        eighth;

    // REQUESTS AFTER THE POINTER
    assign after_last[0] = 1'b0;

    genvar i;
    generate
        for (i = 1; i < 16; i = i + 1) begin : g_mask
            assign after_last[i] = (last < i);
        end
    endgenerate

    assign upper = request & after_last;
    assign candidates = (|upper) ? upper : request;
    assign grant_valid = |request;

    // LOWEST SET BIT
    assign grant[3] = ~|candidates[7:0];
    assign half = grant[3] ? candidates[15:8] : candidates[7:0];
    assign grant[2] = ~|half[3:0];
    assign quarter = grant[2] ? half[7:4] : half[3:0];
    assign grant[1] = ~|quarter[1:0];
    assign eighth = grant[1] ? quarter[2] : quarter[0];
    assign grant[0] = ~eighth;

endmodule
