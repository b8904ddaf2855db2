// Insert stage 1: place the carried entry in its level 1 node or pass the later one to a free child.
module rt_heap_insert_level1 (
    input             clk,
    input             rst_n,
    input             root_valid,
    input      [7:0]  root_neuron,
    input             root_goes,
    input      [29:0] root_carried,
    input             root_side,
    input             root_node_valid,
    input      [31:0] level1_read_data0,
    input      [31:0] level1_read_data1,
    input             extract_took_carried,
    input             refill_valid,
    input      [7:0]  refill_neuron,
    input             refill_side,
    input      [31:0] refill_node,
    output            write_level1,
    output     [31:0] level1_data,
    output            write_level2,
    output     [1:0]  level2_bank,
    output     [31:0] level2_data,
    output reg        valid,
    output reg [7:0]  neuron,
    output reg        side,
    output reg [31:0] node,
    output reg        carry,
    output reg        child,
    output reg [29:0] carried
);

    wire        active;
    wire [31:0] read_word;
    wire [31:0] old_word;
    wire        carried_earlier;
    wire [29:0] node_entry;
    wire [29:0] carried_next;
    wire        child_next;
    wire [1:0]  bits_next;

    // An extract one cycle younger that took the carried entry ends this insert.
    assign active = root_valid & root_goes & ~extract_took_carried;

    // NODE FORWARDING
    // Pending writes: the extract one cycle older (written at the next edge) and
    // the insert two cycles older (written at the read edge).
    assign read_word = root_side ? level1_read_data1 : level1_read_data0;
    assign old_word = (refill_valid & (refill_neuron == root_neuron) & (refill_side == root_side)) ? refill_node
                    : (valid & (neuron == root_neuron) & (side == root_side)) ? node
                    : read_word;

    // COMPARE AND SELECT
    rt_stamp_compare u_compare (
        .a       (root_carried[29:14]),
        .b       (old_word[31:16]),
        .earlier (carried_earlier)
    );

    assign node_entry = (~root_node_valid | carried_earlier) ? root_carried : old_word[31:2];
    assign carried_next = carried_earlier ? old_word[31:2] : root_carried;
    assign child_next = old_word[0];
    assign bits_next = root_node_valid ? (old_word[1:0] | (child_next ? 2'b10 : 2'b01)) : 2'b00;

    // BANK WRITES
    assign write_level1 = active;
    assign level1_data = {node_entry, bits_next};
    assign write_level2 = active & root_node_valid;
    assign level2_bank = {root_side, child_next};
    assign level2_data = {carried_next, 2'b00};

    // RESULT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            neuron <= 8'd0;
            side <= 1'b0;
            node <= 32'd0;
            carry <= 1'b0;
            child <= 1'b0;
            carried <= 30'd0;
        end else begin
            valid <= active;
            neuron <= root_neuron;
            side <= root_side;
            node <= level1_data;
            carry <= active & root_node_valid;
            child <= child_next;
            carried <= carried_next;
        end
    end

endmodule
