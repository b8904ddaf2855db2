// Register port: four-phase handshake on reg_clk, crossing to the core side.
module rt_reg_port #(
    parameter NEURONS = 256
) (
    input             reg_clk,
    input             reg_rst_n,
    input             core_clk,
    input             core_rst_n,
    input             scan_en,
    input             reg_req,
    output reg        reg_ack,
    input             reg_write,
    input      [11:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg [31:0] reg_rdata,
    input             insert_slot,
    output            table_enable,
    output            table_write,
    output     [10:0] table_address,
    output     [31:0] table_write_data,
    output            table_busy,
    input      [31:0] synapse_table_data0,
    input      [31:0] synapse_table_data1,
    input      [7:0]  dendrite_table_data,
    input      [7:0]  timestep,
    input             timestep_valid,
    input             lagging,
    input             stale,
    input      [7:0]  last_count,
    input             dropped,
    input             clamped
);

    reg         request_pin;
    reg         request_level;        // crossing request
    reg  [3:0]  settle_count;
    reg         write_held;
    reg  [11:0] address_held;
    reg  [31:0] write_data_held;
    wire        gated_clk;
    wire        acknowledge;
    wire        acknowledge_sync;
    wire [31:0] core_read_data;
    wire        settled;
    wire        request_start;
    wire        acknowledge_taken;

    // REG_CLK SIDE
    rt_clock_gate u_reg_gate (
        .clk         (reg_clk),
        .enable      (reg_req | request_pin | request_level | reg_ack | ~settled),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    rt_sync u_acknowledge_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // SETTLE WINDOW
    // Start nothing for 8 cycles after reset. An access the core began before the
    // reset may still raise and drop its acknowledge, and that must not be taken
    // as the answer to a new request.
    assign settled = settle_count[3];

    always @(posedge gated_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            settle_count <= 4'd0;
        else if (!settled)
            settle_count <= settle_count + 4'd1;
    end

    // HANDSHAKE
    // The crossing request falls as soon as the acknowledge arrives, not when the
    // master drops reg_req, so a core reset never finds an answered request still
    // raised and serves it twice.
    assign request_start = settled & request_pin & ~request_level & ~reg_ack & ~acknowledge_sync;
    assign acknowledge_taken = request_level & acknowledge_sync;

    always @(posedge gated_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_pin <= 1'b0;
            request_level <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            request_pin <= reg_req;

            if (request_start)
                request_level <= 1'b1;
            else if (acknowledge_taken)
                request_level <= 1'b0;

            if (acknowledge_taken)
                reg_ack <= 1'b1;
            else if (~request_pin & ~acknowledge_sync)
                reg_ack <= 1'b0;
        end
    end

    // CROSSING DATA
    // These registers have no reset, so an access in flight keeps its payload and
    // its read data across a reset of either side.
    always @(posedge gated_clk) begin
        if (request_start) begin
            write_held <= reg_write;
            address_held <= reg_addr;
            write_data_held <= reg_wdata;
        end
    end

    always @(posedge gated_clk) begin
        if (acknowledge_taken)
            reg_rdata <= core_read_data;
    end

    // CORE_CLK SIDE
    rt_reg_port_core #(
        .NEURONS (NEURONS)
    ) u_core (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .request_level       (request_level),
        .acknowledge         (acknowledge),
        .write               (write_held),
        .address             (address_held),
        .write_data          (write_data_held),
        .read_data           (core_read_data),
        .insert_slot         (insert_slot),
        .table_enable        (table_enable),
        .table_write         (table_write),
        .table_address       (table_address),
        .table_write_data    (table_write_data),
        .table_busy          (table_busy),
        .synapse_table_data0 (synapse_table_data0),
        .synapse_table_data1 (synapse_table_data1),
        .dendrite_table_data (dendrite_table_data),
        .timestep            (timestep),
        .timestep_valid      (timestep_valid),
        .lagging             (lagging),
        .stale               (stale),
        .last_count          (last_count),
        .dropped             (dropped),
        .clamped             (clamped)
    );

endmodule
