// Reset synchronizer: asserts at once, releases after two clock edges.
module rt_reset_sync (
    input  clk,
    input  raw_rst_n,
    input  scan_mode,
    output rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge raw_rst_n) begin
        if (!raw_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan capture must control every reset flop from the pin.
    assign rst_n = scan_mode ? raw_rst_n : stage2;

endmodule
