// Workload testbench with a value-change dump of the design over one time window.
`timescale 1ns/1ps
module idle_power_top;

    rubythroat_tb bench ();

    real from_ns;
    real to_ns;
    reg [8*512-1:0] dump_path;

    // The window is given in plusargs, because the testbench may not write files. The run ends with the window.
    initial begin
        if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
            && $value$plusargs("dump_file=%s", dump_path)) begin
            $dumpfile(dump_path);
            #(from_ns);
            $dumpvars(0, bench.dut);
            #(to_ns - from_ns);
            $dumpflush;
            $finish;
        end
    end

endmodule

// KIT FLOP AND LATCH PRIMITIVES
// The kit's sequential UDPs are evaluated as combinational tables in Verilator, so a chain of flops passes
// data through in one clock edge. These modules stand in for them, and the driver leaves them out of its copy
// of primitives.v. Each keeps the UDP's port order, and set dominates reset as in the table.
module sky130_fd_sc_hd__udp_dff$P (Q, D, CLK);
    output reg Q;
    input D;
    input CLK;
    always @(posedge CLK)
        Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (Q, D, CLK, RESET);
    output reg Q;
    input D;
    input CLK;
    input RESET;
    always @(posedge CLK or posedge RESET)
        if (RESET)
            Q <= 1'b0;
        else
            Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (Q, D, GATE);
    output reg Q;
    input D;
    input GATE;
    always @*
        if (GATE)
            Q = D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (Q, D, CLK, SET);
    output reg Q;
    input D;
    input CLK;
    input SET;
    always @(posedge CLK or posedge SET)
        if (SET)
            Q <= 1'b1;
        else
            Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$NSR (Q, SET, RESET, CLK_N, D);
    output reg Q;
    input SET;
    input RESET;
    input CLK_N;
    input D;
    always @(posedge CLK_N or posedge SET or posedge RESET)
        if (SET)
            Q <= 1'b1;
        else if (RESET)
            Q <= 1'b0;
        else
            Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (Q, D, GATE);
    output reg Q;
    input D;
    input GATE;
    always @*
        if (GATE)
            Q = D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (Q, D, GATE, RESET);
    output reg Q;
    input D;
    input GATE;
    input RESET;
    always @*
        if (RESET)
            Q = 1'b0;
        else if (GATE)
            Q = D;
endmodule
