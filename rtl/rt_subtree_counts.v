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

    wire [15:0] select_high;
    wire [15:0] select_low;

    // ADDRESS PREDECODE
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_decode
            assign select_high[i] = write_enable & (write_neuron[7:4] == i);
            assign select_low[i] = (write_neuron[3:0] == i);
        end
    endgenerate

    // ENTRIES
    genvar n;
    generate
        for (n = 0; n < NEURONS; n = n + 1) begin : g_entry
            wire       entry_clk;
            reg        entry_root;
            reg [1:0]  entry_left;
            reg [1:0]  entry_right;

            rt_clock_gate u_gate (
                .clk         (clk),
                .enable      (select_high[n/16] & select_low[n%16]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_root <= 1'b0;
                    entry_left <= 2'd0;
                    entry_right <= 2'd0;
                end else begin
                    entry_root <= write_root;
                    entry_left <= write_left;
                    entry_right <= write_right;
                end
            end

            assign root[n] = entry_root;
            assign left[n*2 +: 2] = entry_left;
            assign right[n*2 +: 2] = entry_right;
        end
    endgenerate

endmodule
