// Extract stage 1: refill the level 1 node that moved into the root from the earlier of its children.
module rt_heap_extract_level1 (
    input             clk,
    input             rst_n,
    input             root_valid,
    input      [7:0]  root_neuron,
    input             root_refill,
    input             root_side,
    input      [1:0]  root_bits,
    input      [29:0] level2_read_data0,
    input      [29:0] level2_read_data1,
    input      [29:0] level2_read_data2,
    input      [29:0] level2_read_data3,
    input             insert_valid,
    input      [7:0]  insert_neuron,
    input             insert_side,
    input             insert_carry,
    input             insert_child,
    input      [29:0] insert_carried,
    output     [29:0] child_entry0,
    output     [29:0] child_entry1,
    output     [1:0]  child_valid,
    output            write_level1,
    output     [31:0] level1_data,
    output reg        valid,
    output reg [7:0]  neuron,
    output reg        side,
    output reg [31:0] node
);

    wire        active;
    wire        carried_here;
    wire [1:0]  carried_child;
    wire [29:0] read_entry0;
    wire [29:0] read_entry1;
    wire        later_first;
    wire        pick;
    wire        filled_next;

    assign active = root_valid & root_refill;

    // CANDIDATE SET
    // The insert one cycle older writes its carried entry into a free child at the
    // edge after this read, so that child is taken from its register.
    assign read_entry0 = root_side ? level2_read_data2 : level2_read_data0;
    assign read_entry1 = root_side ? level2_read_data3 : level2_read_data1;
    assign carried_here = insert_valid & insert_carry & (insert_neuron == root_neuron) & (insert_side == root_side);
    assign carried_child = carried_here ? (insert_child ? 2'b10 : 2'b01) : 2'b00;

    assign child_entry0 = carried_child[0] ? insert_carried : read_entry0;
    assign child_entry1 = carried_child[1] ? insert_carried : read_entry1;
    assign child_valid = root_bits | carried_child;

    // COMPARE AND SELECT
    // Child 0 wins a tie, as in the stage 0 pick of the next extract.
    rt_stamp_compare u_compare (
        .a       (child_entry1[29:14]),
        .b       (child_entry0[29:14]),
        .earlier (later_first)
    );

    assign pick = ~child_valid[0] | (child_valid[1] & later_first);
    assign filled_next = |child_valid;

    // BANK WRITE
    assign write_level1 = active & filled_next;
    assign level1_data = pick ? {child_entry1, 1'b0, child_valid[0]} : {child_entry0, child_valid[1], 1'b0};

    // RESULT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            neuron <= 8'd0;
            side <= 1'b0;
            node <= 32'd0;
        end else begin
            valid <= active;
            neuron <= root_neuron;
            side <= root_side;
            node <= level1_data;
        end
    end

endmodule
