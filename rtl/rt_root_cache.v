// Root-stamp cache: stamp and valid bit of every heap root, one clock gate per group of sixteen entries.
module rt_root_cache #(
    parameter NEURONS = 256
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,
    input                      write_enable,
    input  [7:0]               write_neuron,
    input                      write_valid,
    input  [15:0]              write_stamp,
    output [NEURONS-1:0]       valid,
    output [NEURONS*16-1:0]    stamps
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
    // A group's gate opens only for a write to one of its entries, and each entry
    // keeps its value through a load enable. An idle cache then clocks only the
    // group gates.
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
                    reg        entry_valid;
                    reg [15:0] entry_stamp;

                    always @(posedge group_clk or negedge rst_n) begin
                        if (!rst_n) begin
                            entry_valid <= 1'b0;
                            entry_stamp <= 16'd0;
                        end else if (select_member[m]) begin
                            entry_valid <= write_valid;
                            entry_stamp <= write_stamp;
                        end
                    end

                    assign valid[g*16+m] = entry_valid;
                    assign stamps[(g*16+m)*16 +: 16] = entry_stamp;
                end
            end
        end
    endgenerate

endmodule
