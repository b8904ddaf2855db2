// Four-entry egress buffer with the event outputs taken from its head entry.
module rt_egress (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         load,
    input  [39:0] load_data,
    input         event_ready,
    output        event_valid,
    output [39:0] event_data,
    output [2:0]  count
);

    wire       buffer_clk;
    wire       pop;
    wire [3:0] shifted_valid;
    wire [3:0] load_here;

    reg  [3:0]  entry_valid;
    reg  [39:0] entry_data [0:3];

    assign pop = entry_valid[0] & event_ready;

    // CLOCK GATE
    rt_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | pop),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    // FREE SLOT AFTER THE SHIFT
    // Entries stay packed from slot 0, so the new event goes to the first empty slot.
    assign shifted_valid = pop ? {1'b0, entry_valid[3:1]} : entry_valid;
    assign load_here[0] = load & ~shifted_valid[0];
    assign load_here[1] = load & shifted_valid[0] & ~shifted_valid[1];
    assign load_here[2] = load & shifted_valid[1] & ~shifted_valid[2];
    assign load_here[3] = load & shifted_valid[2] & ~shifted_valid[3];

    // ENTRIES
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire [39:0] next_data;

            if (i < 3) begin : g_shift
                assign next_data = pop ? entry_data[i+1] : entry_data[i];
            end else begin : g_last
                assign next_data = entry_data[i];
            end

            always @(posedge buffer_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_valid[i] <= 1'b0;
                    entry_data[i] <= 40'd0;
                end else begin
                    entry_valid[i] <= load_here[i] | shifted_valid[i];
                    entry_data[i] <= load_here[i] ? load_data : next_data;
                end
            end
        end
    endgenerate

    // OUTPUTS
    assign event_valid = entry_valid[0];
    assign event_data = entry_data[0];
    assign count = entry_valid[3] ? 3'd4
                 : entry_valid[2] ? 3'd3
                 : entry_valid[1] ? 3'd2
                 : entry_valid[0] ? 3'd1
                 : 3'd0;

endmodule
