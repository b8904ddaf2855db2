// Heap occupancy per neuron: root reservation and the count of each level 1 subtree.
module rt_subtree_counts #(
    parameter NEURONS = 256
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,
    input                      write_enable,
    input  [7:0]               write_neuron,
    input                      write_root,
    input  [1:0]               write_left,
    input  [1:0]               write_right,
    output [NEURONS-1:0]       root,
    output [NEURONS*2-1:0]     left,
    output [NEURONS*2-1:0]     right
);

    localparam GROUPS = (NEURONS + 15) / 16;

    wire [15:0] select_member;

    // MEMBER DECODE
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_decode
            assign select_member[i] = write_enable & (write_neuron[3:0] == i);
        end
    endgenerate

    // GROUPS
    // One gate per sixteen entries, opened by a write to the group, with a load
    // enable on each entry.
    genvar g;
    genvar m;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            wire group_clk;

            rt_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable & (write_neuron[7:4] == g)),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            for (m = 0; m < 16; m = m + 1) begin : g_entry
                if (g * 16 + m < NEURONS) begin : g_used
                    reg       entry_root;
                    reg [1:0] entry_left;
                    reg [1:0] entry_right;

                    always @(posedge group_clk or negedge rst_n) begin
                        if (!rst_n) begin
                            entry_root <= 1'b0;
                            entry_left <= 2'd0;
                            entry_right <= 2'd0;
                        end else if (select_member[m]) begin
                            entry_root <= write_root;
                            entry_left <= write_left;
                            entry_right <= write_right;
                        end
                    end

                    assign root[g*16+m] = entry_root;
                    assign left[(g*16+m)*2 +: 2] = entry_left;
                    assign right[(g*16+m)*2 +: 2] = entry_right;
                end
            end
        end
    endgenerate

endmodule
