`timescale 1ns/1ps

module reset_xcheck_tb;

    reg         core_clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         core_rst_n;
    reg         reg_rst_n;
    reg         spike_valid = 1'b0;
    reg  [5:0]  spike_axon = 6'd0;
    reg  [15:0] spike_stamp = 16'd0;
    reg         event_ready = 1'b1;
    reg         ts_strobe = 1'b0;
    reg  [7:0]  ts_count = 8'd0;
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [11:0] reg_addr = 12'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire        spike_ready;
    wire        event_valid;
    wire [39:0] event_data;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    reg         skip_core;
    reg         skip_reg;
    integer     failures = 0;

    rubythroat dut (
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (reg_rst_n),
        .spike_valid (spike_valid),
        .spike_ready (spike_ready),
        .spike_axon  (spike_axon),
        .spike_stamp (spike_stamp),
        .event_valid (event_valid),
        .event_ready (event_ready),
        .event_data  (event_data),
        .ts_strobe   (ts_strobe),
        .ts_count    (ts_count),
        .reg_req     (reg_req),
        .reg_ack     (reg_ack),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #6.6665 core_clk = ~core_clk;
    always #20 reg_clk = ~reg_clk;

    task check_core(input [8*40-1:0] when);
        begin
            if (^{spike_ready, event_valid, scan_out} === 1'bx) begin
                $display("unknown core output %0s: spike_ready %b event_valid %b scan_out %b", when, spike_ready,
                         event_valid, scan_out);
                failures = failures + 1;
            end
        end
    endtask

    task check_reg(input [8*40-1:0] when);
        begin
            if (reg_ack === 1'bx || reg_ack === 1'bz) begin
                $display("unknown reg_ack %0s", when);
                failures = failures + 1;
            end
        end
    endtask

    // Outputs are sampled just before each rising edge, once the reset has had its two edges.
    initial begin
        skip_core = $test$plusargs("skip_core_reset");
        skip_reg = $test$plusargs("skip_reg_reset");
        core_rst_n = skip_core ? 1'b1 : 1'b0;
        reg_rst_n = skip_reg ? 1'b1 : 1'b0;

        // BOTH RESETS FROM POWER-UP
        repeat (4) @(posedge reg_clk);
        repeat (3) @(negedge core_clk);
        check_core("during the first core reset");
        check_reg("during the first register-port reset");
        #3 core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (20) @(negedge core_clk);
        check_core("after the first core reset");
        check_reg("after the first register-port reset");

        // CORE RESET ALONE
        ts_strobe = 1'b1;
        ts_count = 8'd7;
        @(negedge core_clk);
        ts_strobe = 1'b0;
        repeat (10) @(negedge core_clk);
        if (!skip_core)
            core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        check_core("during a core reset alone");
        core_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);
        check_core("after a core reset alone");
        check_reg("after a core reset alone");

        // REGISTER-PORT RESET ALONE
        if (!skip_reg)
            reg_rst_n = 1'b0;
        repeat (3) @(negedge reg_clk);
        check_reg("during a register-port reset alone");
        reg_rst_n = 1'b1;
        repeat (5) @(negedge reg_clk);
        check_reg("after a register-port reset alone");
        check_core("after a register-port reset alone");

        if (failures == 0) begin
            $display("PASS");
            $finish;
        end
        $display("FAIL: %0d unknown outputs", failures);
        $fatal(1);
    end

endmodule
