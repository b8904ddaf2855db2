// Spike ingress, synapse expansion and delay addition up to the heap insert.
module rt_frontend #(
    parameter NEURONS = 256
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         spike_valid,
    output        spike_ready,
    input  [5:0]  spike_axon,
    input  [15:0] spike_stamp,
    input  [7:0]  timestep,
    input         ingress_allowed_next,
    input         insert_slot,
    output        insert_valid,
    output [7:0]  insert_neuron,
    output [29:0] insert_entry,
    input         insert_ready,
    input         table_enable,
    input         table_write,
    input  [10:0] table_address,
    input  [31:0] table_write_data,
    input         table_busy,
    output [31:0] synapse_table_data0,
    output [31:0] synapse_table_data1,
    output [7:0]  dendrite_table_data,
    output        dropped,
    output        clamped
);

    wire        gated_clk;
    wire        ready_clk;
    wire        ingress_active;
    wire        expansion_active;
    wire        head_valid;
    wire [5:0]  head_axon;
    wire        head_index;
    wire        head_read_last;
    wire        head_release;
    wire        stamp_select;
    wire [15:0] stamp;
    wire [1:0]  synapse_read_enable;
    wire [7:0]  synapse_read_address;
    wire [31:0] synapse_word0;
    wire [31:0] synapse_word1;
    wire        dendrite_read_enable;
    wire [9:0]  dendrite_read_address;
    wire [7:0]  dendrite_delay;

    // CLOCK GATE
    // The tables share this gate so that each capture register sees its macro's clock.
    rt_clock_gate u_frontend_gate (
        .clk         (clk),
        .enable      (ingress_active | expansion_active | table_busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // spike_ready's flop follows the timestep pins on every edge.
    rt_clock_gate u_ready_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (ready_clk)
    );

    // INGRESS
    rt_ingress_buffer u_ingress (
        .clk                  (gated_clk),
        .ready_clk            (ready_clk),
        .rst_n                (rst_n),
        .timestep             (timestep),
        .ingress_allowed_next (ingress_allowed_next),
        .spike_valid          (spike_valid),
        .spike_ready          (spike_ready),
        .spike_axon           (spike_axon),
        .spike_stamp          (spike_stamp),
        .head_valid           (head_valid),
        .head_axon            (head_axon),
        .head_index           (head_index),
        .head_read_last       (head_read_last),
        .head_release         (head_release),
        .stamp_select         (stamp_select),
        .stamp                (stamp),
        .active               (ingress_active)
    );

    // EXPANSION
    rt_expansion #(
        .NEURONS (NEURONS)
    ) u_expansion (
        .clk                   (gated_clk),
        .rst_n                 (rst_n),
        .timestep              (timestep),
        .insert_slot           (insert_slot),
        .head_valid            (head_valid),
        .head_axon             (head_axon),
        .head_index            (head_index),
        .head_read_last        (head_read_last),
        .head_release          (head_release),
        .stamp_select          (stamp_select),
        .stamp                 (stamp),
        .synapse_read_enable   (synapse_read_enable),
        .synapse_read_address  (synapse_read_address),
        .synapse_word0         (synapse_word0),
        .synapse_word1         (synapse_word1),
        .dendrite_read_enable  (dendrite_read_enable),
        .dendrite_read_address (dendrite_read_address),
        .dendrite_delay        (dendrite_delay),
        .insert_valid          (insert_valid),
        .insert_neuron         (insert_neuron),
        .insert_entry          (insert_entry),
        .insert_ready          (insert_ready),
        .dropped               (dropped),
        .clamped               (clamped),
        .active                (expansion_active)
    );

    // SYNAPSE BANKS
    // Functional reads use port 1 and register accesses port 0. The register port
    // issues only on insert edges and expansion reads only on the others.
    rt_sram_256x32 u_synapse_bank0 (
        .clk              (gated_clk),
        .port0_enable     (table_enable & ~table_address[10] & ~table_address[0]),
        .port0_write      (table_write),
        .port0_address    (table_address[8:1]),
        .port0_write_data (table_write_data),
        .port0_write_mask (4'hf),
        .port0_read_data  (synapse_table_data0),
        .read_enable      (synapse_read_enable[0]),
        .read_address     (synapse_read_address),
        .read_data        (synapse_word0)
    );

    rt_sram_256x32 u_synapse_bank1 (
        .clk              (gated_clk),
        .port0_enable     (table_enable & ~table_address[10] & table_address[0]),
        .port0_write      (table_write),
        .port0_address    (table_address[8:1]),
        .port0_write_data (table_write_data),
        .port0_write_mask (4'hf),
        .port0_read_data  (synapse_table_data1),
        .read_enable      (synapse_read_enable[1]),
        .read_address     (synapse_read_address),
        .read_data        (synapse_word1)
    );

    // DENDRITIC DELAYS
    rt_sram_1024x8 u_dendrite_table (
        .clk              (gated_clk),
        .port0_enable     (table_enable & table_address[10]),
        .port0_write      (table_write),
        .port0_address    (table_address[9:0]),
        .port0_write_data (table_write_data[7:0]),
        .port0_read_data  (dendrite_table_data),
        .read_enable      (dendrite_read_enable),
        .read_address     (dendrite_read_address),
        .read_data        (dendrite_delay)
    );

endmodule
