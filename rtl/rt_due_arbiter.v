// Due vector over the root-stamp cache and a two-level round-robin pick of one due neuron.
module rt_due_arbiter #(
    parameter NEURONS = 256
) (
    input                    clk,
    input                    rst_n,
    input                    scan_en,
    input  [7:0]             timestep,
    input                    timestep_valid,
    input  [NEURONS-1:0]     cache_valid,
    input  [NEURONS*16-1:0]  cache_stamps,
    input                    insert_slot,
    input                    issue,
    input                    result_valid,       // extract stage 0 result registered
    input  [7:0]             result_neuron,
    input                    result_last,
    input  [7:0]             result_root,        // timestep of the promoted root
    output reg               pick_valid,
    output reg [7:0]         pick_neuron,
    output reg               stale
);

    localparam COPIES = (NEURONS + 31) / 32;
    localparam GROUPS = (NEURONS + 15) / 16;
    localparam WIDE = GROUPS * 16;

    wire               due_clk;
    wire               timestep_changed;
    wire               enable;
    wire [NEURONS-1:0] due_next;
    wire [NEURONS-1:0] stale_next;
    wire [7:0]         result_age;
    wire               result_age_carry;
    wire               result_due;
    wire               result_drop;
    wire [NEURONS-1:0] due_pick;
    wire [WIDE-1:0]    due_wide;
    wire [15:0]        group_request;
    wire [63:0]        member_grant;
    wire               group_valid;
    wire [3:0]         group_grant;

    reg  [7:0]         timestep_copy [0:COPIES-1];
    reg  [COPIES-1:0]  timestep_valid_copy;
    reg  [NEURONS-1:0] due;
    reg  [3:0]         group_last;
    reg  [3:0]         member_last [0:GROUPS-1];

    // CLOCK GATE
    // Open while any root is valid or due state is still draining, and when T moves.
    assign timestep_changed = (timestep != timestep_copy[0]) | (timestep_valid != timestep_valid_copy[0]);
    assign enable = timestep_changed | (|cache_valid) | (|due) | stale | pick_valid;

    rt_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (due_clk)
    );

    // TIMESTEP COPIES
    genvar c;
    generate
        for (c = 0; c < COPIES; c = c + 1) begin : g_copy
            always @(posedge due_clk or negedge rst_n) begin
                if (!rst_n) begin
                    timestep_copy[c] <= 8'd0;
                    timestep_valid_copy[c] <= 1'b0;
                end else begin
                    timestep_copy[c] <= timestep;
                    timestep_valid_copy[c] <= timestep_valid;
                end
            end
        end
    endgenerate

    // DUE AND STALE TESTS
    genvar n;
    generate
        for (n = 0; n < NEURONS; n = n + 1) begin : g_neuron
            wire [7:0] age;
            wire       age_carry;

            rt_prefix_adder #(
                .WIDTH (8)
            ) u_age (
                .a         (timestep_copy[n/32]),
                .b         (~cache_stamps[n*16+8 +: 8]),
                .carry_in  (1'b1),
                .sum       (age),
                .carry_out (age_carry)
            );

            assign due_next[n] = timestep_valid_copy[n/32] & cache_valid[n] & ~age[7] & (|age[6:0]);
            assign stale_next[n] = cache_valid[n] & ~age[7] & (age[6] | (age[5] & (|age[4:0])));
        end
    endgenerate

    always @(posedge due_clk or negedge rst_n) begin
        if (!rst_n) begin
            due <= {NEURONS{1'b0}};
            stale <= 1'b0;
        end else begin
            due <= due_next;
            stale <= |stale_next;
        end
    end

    // RESULT MASK
    // The due bits trail the cache by an edge, so the pick made just after an extract's
    // stage 0 still sees its neuron as due. When that extract emptied the heap or promoted
    // a root that is not due, the neuron is left out of the pick. Otherwise the next
    // extract would become an empty slot while other neurons are due.
    rt_prefix_adder #(
        .WIDTH (8)
    ) u_result_age (
        .a         (timestep_copy[0]),
        .b         (~result_root),
        .carry_in  (1'b1),
        .sum       (result_age),
        .carry_out (result_age_carry)
    );

    assign result_due = timestep_valid_copy[0] & ~result_age[7] & (|result_age[6:0]);
    assign result_drop = result_valid & (result_last | ~result_due);

    generate
        for (n = 0; n < NEURONS; n = n + 1) begin : g_mask
            assign due_pick[n] = due[n] & ~(result_drop & (result_neuron == n));
        end
    endgenerate

    // ROUND ROBIN
    generate
        if (WIDE > NEURONS) begin : g_pad
            assign due_wide = {{(WIDE-NEURONS){1'b0}}, due_pick};
        end else begin : g_full
            assign due_wide = due_pick;
        end
    endgenerate

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            if (g < GROUPS) begin : g_used
                assign group_request[g] = |due_wide[g*16 +: 16];

                rt_round_robin u_member (
                    .request     (due_wide[g*16 +: 16]),
                    .last        (member_last[g]),
                    .grant_valid (),
                    .grant       (member_grant[g*4 +: 4])
                );

                always @(posedge due_clk or negedge rst_n) begin
                    if (!rst_n)
                        member_last[g] <= 4'd0;
                    else if (issue && pick_neuron[7:4] == g)
                        member_last[g] <= pick_neuron[3:0];
                end
            end else begin : g_unused
                assign group_request[g] = 1'b0;
                assign member_grant[g*4 +: 4] = 4'd0;
            end
        end
    endgenerate

    rt_round_robin u_group (
        .request     (group_request),
        .last        (group_last),
        .grant_valid (group_valid),
        .grant       (group_grant)
    );

    // PICK
    // A pick is made on every insert edge and consumed by the extract edge after it.
    always @(posedge due_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_last <= 4'd0;
            pick_valid <= 1'b0;
            pick_neuron <= 8'd0;
        end else begin
            if (issue)
                group_last <= pick_neuron[7:4];
            if (insert_slot) begin
                pick_valid <= group_valid;
                pick_neuron <= {group_grant, member_grant[group_grant*4 +: 4]};
            end
        end
    end

endmodule
