// Rubythroat-DPE dendritic delay and spike-ordering engine.
module rubythroat #(
    parameter NEURONS = 256
) (
    input         core_clk,
    input         reg_clk,
    input         core_rst_n,
    input         reg_rst_n,
    input         spike_valid,
    output        spike_ready,
    input  [5:0]  spike_axon,
    input  [15:0] spike_stamp,
    output        event_valid,
    input         event_ready,
    output [39:0] event_data,
    input         ts_strobe,
    input  [7:0]  ts_count,
    input         reg_req,
    output        reg_ack,
    input         reg_write,
    input  [11:0] reg_addr,
    input  [31:0] reg_wdata,
    output [31:0] reg_rdata,
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    wire        core_reset_n;
    wire        reg_reset_n;
    wire [7:0]  timestep;
    wire        timestep_valid;
    wire [7:0]  last_count;
    wire        lagging;
    wire        ingress_allowed_next;
    wire        stale;
    wire        insert_slot;
    wire        insert_valid;
    wire [7:0]  insert_neuron;
    wire [29:0] insert_entry;
    wire        insert_ready;
    wire        table_enable;
    wire        table_write;
    wire [10:0] table_address;
    wire [31:0] table_write_data;
    wire        table_busy;
    wire [31:0] synapse_table_data0;
    wire [31:0] synapse_table_data1;
    wire [7:0]  dendrite_table_data;
    wire        dropped;
    wire        clamped;

    // RESETS
    rt_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .raw_rst_n (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (core_reset_n)
    );

    rt_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .raw_rst_n (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (reg_reset_n)
    );

    // TIMESTEP
    rt_timestep u_timestep (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .scan_en              (scan_en),
        .ts_strobe            (ts_strobe),
        .ts_count             (ts_count),
        .stale                (stale),
        .timestep             (timestep),
        .timestep_valid       (timestep_valid),
        .last_count           (last_count),
        .lagging              (lagging),
        .ingress_allowed_next (ingress_allowed_next)
    );

    // FRONT END
    rt_frontend #(
        .NEURONS (NEURONS)
    ) u_frontend (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .scan_en              (scan_en),
        .spike_valid          (spike_valid),
        .spike_ready          (spike_ready),
        .spike_axon           (spike_axon),
        .spike_stamp          (spike_stamp),
        .timestep             (timestep),
        .ingress_allowed_next (ingress_allowed_next),
        .insert_slot          (insert_slot),
        .insert_valid         (insert_valid),
        .insert_neuron        (insert_neuron),
        .insert_entry         (insert_entry),
        .insert_ready         (insert_ready),
        .table_enable         (table_enable),
        .table_write          (table_write),
        .table_address        (table_address),
        .table_write_data     (table_write_data),
        .table_busy           (table_busy),
        .synapse_table_data0  (synapse_table_data0),
        .synapse_table_data1  (synapse_table_data1),
        .dendrite_table_data  (dendrite_table_data),
        .dropped              (dropped),
        .clamped              (clamped)
    );

    // HEAP ENGINE
    // event_ready goes straight to the egress buffer, which must act on it at the
    // same edge to keep event_valid and event_data in flops.
    rt_heap_engine #(
        .NEURONS (NEURONS)
    ) u_heap (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .timestep       (timestep),
        .timestep_valid (timestep_valid),
        .stale          (stale),
        .insert_slot    (insert_slot),
        .insert_valid   (insert_valid),
        .insert_neuron  (insert_neuron),
        .insert_entry   (insert_entry),
        .insert_ready   (insert_ready),
        .event_valid    (event_valid),
        .event_ready    (event_ready),
        .event_data     (event_data)
    );

    // REGISTER PORT
    rt_reg_port #(
        .NEURONS (NEURONS)
    ) u_reg_port (
        .reg_clk             (reg_clk),
        .reg_rst_n           (reg_reset_n),
        .core_clk            (core_clk),
        .core_rst_n          (core_reset_n),
        .scan_en             (scan_en),
        .reg_req             (reg_req),
        .reg_ack             (reg_ack),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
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

    // SCAN
    // The flow stitches the chains and replaces this tie.
    assign scan_out = 8'd0;

endmodule
