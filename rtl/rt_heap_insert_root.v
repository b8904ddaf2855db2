// Insert stage 0: keep the earlier of the new entry and the root, carry the other down.
module rt_heap_insert_root (
    input             clk,
    input             rst_n,
    input             issue_valid,
    input      [7:0]  issue_neuron,
    input      [29:0] issue_entry,
    input             issue_side,
    input      [1:0]  issue_before,
    input             issue_root_valid,
    input      [29:0] root_read_data,
    input             extract_valid,
    input      [7:0]  extract_neuron,
    input             extract_took,
    input             extract_side,
    input      [29:0] extract_root,
    output     [29:0] root_next,
    output reg        valid,
    output reg [7:0]  neuron,
    output reg [29:0] root,
    output reg        goes,
    output reg [29:0] carried,
    output reg        side,
    output reg        node_valid
);

    wire        from_extract;
    wire        from_insert;
    wire [29:0] old_root;
    wire        new_earlier;
    wire [29:0] carried_next;
    wire        side_taken;
    wire        node_valid_next;
    wire        root_valid;

    // ROOT FORWARDING
    // The extract one cycle older writes the root one edge after this read and the
    // insert two cycles older at the read edge, so both are taken from their registers.
    assign from_extract = extract_valid & (extract_neuron == issue_neuron);
    assign from_insert = valid & (neuron == issue_neuron);
    assign old_root = from_extract ? extract_root
                    : from_insert ? root
                    : root_read_data;

    // The cache valid bit was sampled at issue. Since then only the two operations
    // above can have written this root.
    assign root_valid = from_extract ? extract_took : (from_insert | issue_root_valid);

    // COMPARE AND SELECT
    rt_stamp_compare u_compare (
        .a       (issue_entry[29:14]),
        .b       (old_root[29:14]),
        .earlier (new_earlier)
    );

    // An empty root takes the new entry, which ends the insert here.
    assign root_next = (~root_valid | new_earlier) ? issue_entry : old_root;
    assign carried_next = new_earlier ? old_root : issue_entry;

    // Node occupancy of the reserved subtree before this insert, less what the
    // extract one cycle older took from it.
    assign side_taken = from_extract & extract_took & (extract_side == issue_side);
    assign node_valid_next = side_taken ? issue_before[1] : (|issue_before);

    // RESULT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            neuron <= 8'd0;
            root <= 30'd0;
            goes <= 1'b0;
            carried <= 30'd0;
            side <= 1'b0;
            node_valid <= 1'b0;
        end else begin
            valid <= issue_valid;
            neuron <= issue_neuron;
            root <= root_next;
            goes <= issue_valid & root_valid;
            carried <= carried_next;
            side <= issue_side;
            node_valid <= node_valid_next;
        end
    end

endmodule
