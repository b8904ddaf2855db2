// Netlist that still holds a withdrawn 512x32 macro, for the flow's macro check.
module withdrawn_macro (input clk, input [8:0] address, output [31:0] data);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (1'b1),
        .web0   (1'b1),
        .wmask0 (4'h0),
        .addr0  (9'h000),
        .din0   (32'h00000000),
        .dout0  (),
        .clk1   (clk),
        .csb1   (1'b0),
        .addr1  (address),
        .dout1  (data)
    );

endmodule
