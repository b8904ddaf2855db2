// One 256x32 SRAM bank with its read capture registers.
module rt_sram_256x32 (
    input             clk,
    input             port0_enable,
    input             port0_write,
    input      [7:0]  port0_address,
    input      [31:0] port0_write_data,
    input      [3:0]  port0_write_mask,
    output reg [31:0] port0_read_data,
    input             read_enable,
    input      [7:0]  read_address,
    output reg [31:0] read_data
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;
    reg         port0_read_pending;
    reg         read_pending;

    // MACRO
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~port0_enable),
        .web0   (~port0_write),
        .wmask0 (port0_write_mask),
        .addr0  (port0_address),
        .din0   (port0_write_data),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (macro_dout1)
    );

    // CAPTURE
    // Read data is valid from the falling edge until shortly after the next rising
    // edge, so it is captured at that rising edge from the macro's own clock.
    always @(posedge clk) begin
        port0_read_pending <= port0_enable & ~port0_write;
        read_pending <= read_enable;
    end

    always @(posedge clk) begin
        if (port0_read_pending)
            port0_read_data <= macro_dout0;
    end

    always @(posedge clk) begin
        if (read_pending)
            read_data <= macro_dout1;
    end

endmodule
