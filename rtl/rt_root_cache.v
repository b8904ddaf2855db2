// Root-stamp cache: stamp and valid bit of every heap root, one clock gate per entry.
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
            reg        entry_valid;
            reg [15:0] entry_stamp;

            rt_clock_gate u_gate (
                .clk         (clk),
                .enable      (select_high[n/16] & select_low[n%16]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_valid <= 1'b0;
                    entry_stamp <= 16'd0;
                end else begin
                    entry_valid <= write_valid;
                    entry_stamp <= write_stamp;
                end
            end

            assign valid[n] = entry_valid;
            assign stamps[n*16 +: 16] = entry_stamp;
        end
    endgenerate

endmodule
