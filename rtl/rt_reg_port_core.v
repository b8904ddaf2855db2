// Core side of the register port: table access and the status registers.
module rt_reg_port_core #(
    parameter NEURONS = 256
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             request_level,
    output reg        acknowledge,
    input             write,
    input      [11:0] address,
    input      [31:0] write_data,
    output reg [31:0] read_data,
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

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam READ = 2'd2;
    localparam COPY = 2'd3;

    reg  [1:0]  state;
    reg  [5:0]  settle_count;
    reg  [31:0] register_value;
    wire        gated_clk;
    wire        request;
    wire        settled;
    wire        table_access;
    wire        start;
    wire        register_write;
    wire [15:0] dropped_count;
    wire [15:0] clamped_count;
    wire [31:0] table_value;

    // REQUEST SYNC
    rt_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request_level),
        .data_out (request)
    );

    rt_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (request | acknowledge | (state != IDLE) | ~settled | dropped | clamped),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // SETTLE WINDOW
    // Take no request for 32 cycles after reset. An acknowledge raised just before
    // the reset may still reach the reg side, which then drops its request, and a
    // request that is still high at that point must not be served a second time.
    assign settled = settle_count[5];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            settle_count <= 6'd0;
        else if (!settled)
            settle_count <= settle_count + 6'd1;
    end

    // DECODE
    assign table_access = ~address[11] & (address[10] | ~address[9]);
    assign start = settled & request & ~acknowledge & (state == IDLE);
    assign register_write = start & write & ~table_access;

    // TABLE ACCESS
    // A table access waits for an insert edge, where no expansion read uses any table.
    // Once started it completes even if a reg_clk reset drops the request, and it has
    // finished with the held payload long before the reg side can load a new one.
    assign table_enable = (state == WAIT) & insert_slot;
    assign table_write = write;
    assign table_address = address[10:0];
    assign table_write_data = write_data;
    assign table_busy = (state == WAIT) | (state == READ);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        if (table_access)
                            state <= WAIT;
                        else
                            acknowledge <= 1'b1;
                    end else if (~request) begin
                        acknowledge <= 1'b0;
                    end
                end
                WAIT: begin
                    if (insert_slot) begin
                        if (write) begin
                            state <= IDLE;
                            acknowledge <= 1'b1;
                        end else begin
                            state <= READ;
                        end
                    end
                end
                READ: begin
                    state <= COPY;
                end
                default: begin
                    state <= IDLE;
                    acknowledge <= 1'b1;
                end
            endcase
        end
    end

    // READ DATA
    // No reset, so that a read in flight across a core reset still returns its data.
    assign table_value = address[10] ? {24'd0, dendrite_table_data}
                       : address[0] ? synapse_table_data1 : synapse_table_data0;

    always @(*) begin
        case (address)
            12'h800: register_value = {8'd0, last_count, timestep, 5'd0, stale, lagging, timestep_valid};
            12'h801: register_value = {16'd0, dropped_count};
            12'h802: register_value = {16'd0, clamped_count};
            default: register_value = 32'd0;
        endcase
    end

    always @(posedge gated_clk) begin
        if (start & ~table_access)
            read_data <= register_value;
        else if (state == COPY)
            read_data <= table_value;
    end

    // COUNTERS
    // With NEURONS at 256 every destination exists, so DROPPED stays zero.
    generate
        if (NEURONS < 256) begin : g_dropped
            rt_event_counter u_dropped (
                .clk       (gated_clk),
                .rst_n     (rst_n),
                .increment (dropped),
                .clear     (register_write & (address == 12'h801)),
                .count     (dropped_count)
            );
        end else begin : g_no_dropped
            assign dropped_count = 16'd0;
        end
    endgenerate

    rt_event_counter u_clamped (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .increment (clamped),
        .clear     (register_write & (address == 12'h802)),
        .count     (clamped_count)
    );

endmodule
