`timescale 1ns/1ps

module scan_shift_tb #(
    parameter LENGTH0 = 0,
    parameter LENGTH1 = 0,
    parameter LENGTH2 = 0,
    parameter LENGTH3 = 0,
    parameter LENGTH4 = 0,
    parameter LENGTH5 = 0,
    parameter LENGTH6 = 0,
    parameter LENGTH7 = 0,
    parameter REGISTER_CHAINS = 8'b1000_0000    // chains shifted on reg_clk
);

    localparam CHAINS = 8;
    localparam DEPTH = 16384;                   // shift cycles per chain, at most

    reg         core_clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire        spike_ready;
    wire        event_valid;
    wire [39:0] event_data;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    rubythroat dut (
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .core_rst_n  (1'b1),
        .reg_rst_n   (1'b1),
        .spike_valid (1'b0),
        .spike_ready (spike_ready),
        .spike_axon  (6'd0),
        .spike_stamp (16'd0),
        .event_valid (event_valid),
        .event_ready (1'b1),
        .event_data  (event_data),
        .ts_strobe   (1'b0),
        .ts_count    (8'd0),
        .reg_req     (1'b0),
        .reg_ack     (reg_ack),
        .reg_write   (1'b0),
        .reg_addr    (12'd0),
        .reg_wdata   (32'd0),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    integer length [0:CHAINS-1];
    integer cycles [0:CHAINS-1];
    integer cycle [0:CHAINS-1];
    reg     pattern [0:CHAINS*DEPTH-1];
    reg     observed [0:CHAINS*DEPTH-1];
    reg     running = 1'b1;

    integer chain;
    integer phase;
    integer index;
    integer delay;
    integer measured;
    integer mismatches;
    integer first_mismatch;
    integer failures;
    reg     matched;
    reg     finished;
    reg [31:0] random;

    // PATTERNS
    // Each chain shifts zeros, ones, two lengths of pseudo-random bits and zeros again, a phase being its
    // length and 16 cycles. Every bit must reappear at scan_out exactly the chain's length later.
    initial begin
        length[0] = LENGTH0;
        length[1] = LENGTH1;
        length[2] = LENGTH2;
        length[3] = LENGTH3;
        length[4] = LENGTH4;
        length[5] = LENGTH5;
        length[6] = LENGTH6;
        length[7] = LENGTH7;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            phase = length[chain] + 16;
            cycles[chain] = 5 * phase;
            cycle[chain] = 0;
            random = 32'h1234_5677 + 32'h0101_0101 * chain;
            for (index = 0; index < cycles[chain]; index = index + 1) begin
                random = {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
                if (index < phase)
                    pattern[chain * DEPTH + index] = 1'b0;
                else if (index < 2 * phase)
                    pattern[chain * DEPTH + index] = 1'b1;
                else if (index < 4 * phase)
                    pattern[chain * DEPTH + index] = random[0];
                else
                    pattern[chain * DEPTH + index] = 1'b0;
            end
        end
    end

    // CLOCKS
    always #6.6665 core_clk = running ? ~core_clk : core_clk;

    initial begin
        #7.1;
        forever #20 reg_clk = running ? ~reg_clk : reg_clk;
    end

    // SHIFT
    // A chain's output is sampled and its input changed at the falling edge, half a period from either side of
    // the rising edge that shifts.
    task shift(input integer number);
        begin
            if (cycle[number] < cycles[number]) begin
                observed[number * DEPTH + cycle[number]] = scan_out[number];
                scan_in[number] = pattern[number * DEPTH + cycle[number]];
                cycle[number] = cycle[number] + 1;
            end
        end
    endtask

    integer core_chain;
    integer register_chain;

    always @(negedge core_clk) begin
        for (core_chain = 0; core_chain < CHAINS; core_chain = core_chain + 1) begin
            if (!REGISTER_CHAINS[core_chain])
                shift(core_chain);
        end
    end

    always @(negedge reg_clk) begin
        for (register_chain = 0; register_chain < CHAINS; register_chain = register_chain + 1) begin
            if (REGISTER_CHAINS[register_chain])
                shift(register_chain);
        end
    end

    // CHECKS
    initial begin
        failures = 0;
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 1 || cycles[chain] > DEPTH) begin
                $display("FAIL chain %0d: length %0d is outside 1 to %0d", chain, length[chain], DEPTH / 5 - 16);
                failures = failures + 1;
            end
        end
        if (failures == 0) begin
            finished = 1'b0;
            while (!finished) begin
                #100;
                finished = 1'b1;
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (cycle[chain] < cycles[chain])
                        finished = 1'b0;
                end
            end
            running = 1'b0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                mismatches = 0;
                first_mismatch = -1;
                for (index = length[chain]; index < cycles[chain]; index = index + 1) begin
                    if (observed[chain * DEPTH + index] !== pattern[chain * DEPTH + index - length[chain]]) begin
                        if (mismatches == 0)
                            first_mismatch = index;
                        mismatches = mismatches + 1;
                    end
                end

                // The delay that the output really shows, to tell a wrong length from a broken chain.
                measured = -1;
                for (delay = 1; delay < cycles[chain] - 16 && measured < 0 && mismatches > 0; delay = delay + 1) begin
                    matched = 1'b1;
                    for (index = delay; index < cycles[chain] && matched; index = index + 1) begin
                        if (observed[chain * DEPTH + index] !== pattern[chain * DEPTH + index - delay])
                            matched = 1'b0;
                    end
                    if (matched)
                        measured = delay;
                end

                if (mismatches == 0) begin
                    $display("PASS chain %0d on %0s: %0d flops, %0d bits shifted", chain,
                             REGISTER_CHAINS[chain] ? "reg_clk" : "core_clk", length[chain], cycles[chain]);
                end else begin
                    if (measured > 0)
                        $display("FAIL chain %0d on %0s: %0d flops expected, the output follows the input by %0d",
                                 chain, REGISTER_CHAINS[chain] ? "reg_clk" : "core_clk", length[chain], measured);
                    else
                        $display("FAIL chain %0d on %0s: %0d flops expected, the output follows no delay", chain,
                                 REGISTER_CHAINS[chain] ? "reg_clk" : "core_clk", length[chain]);
                    $display("    %0d of %0d bits wrong, first at cycle %0d", mismatches,
                             cycles[chain] - length[chain], first_mismatch);
                    failures = failures + 1;
                end
            end
        end
        if (failures == 0)
            $display("PASS scan shift: %0d chains", CHAINS);
        else
            $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
