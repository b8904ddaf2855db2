// Synapse sequencing and the delay pipeline from synapse read to heap insert.
module rt_expansion #(
    parameter NEURONS = 256
) (
    input             clk,
    input             rst_n,
    input      [7:0]  timestep,
    input             insert_slot,
    input             head_valid,
    input      [5:0]  head_axon,
    input             head_index,
    output            head_read_last,
    output            head_release,
    output            stamp_select,
    input      [15:0] stamp,
    output     [1:0]  synapse_read_enable,
    output     [7:0]  synapse_read_address,
    input      [31:0] synapse_word0,
    input      [31:0] synapse_word1,
    output            dendrite_read_enable,
    output     [9:0]  dendrite_read_address,
    input      [7:0]  dendrite_delay,
    output reg        insert_valid,
    output reg [7:0]  insert_neuron,
    output     [29:0] insert_entry,
    input             insert_ready,
    output            dropped,
    output            clamped,
    output            active
);

    reg  [2:0]  entry_index;
    reg         word_valid;
    reg  [2:0]  word_index;
    reg         word_spike;
    reg         partial_valid;
    reg  [15:0] partial_stamp;
    reg  [7:0]  partial_neuron;
    reg  [1:0]  partial_compartment;
    reg  [11:0] partial_weight;
    reg  [15:0] arrival_stamp;
    reg  [11:0] arrival_weight;
    reg  [1:0]  arrival_compartment;
    reg         arrival_clamped;
    wire        advance;
    wire        read_issue;
    wire [31:0] word;
    wire        word_dropped;
    wire        word_kept;
    wire [15:0] partial_sum;
    wire        partial_carry;
    wire [15:0] partial_clamped;
    wire [15:0] arrival;
    wire        arrival_late;
    wire [15:0] arrival_waiting;
    wire        arrival_waiting_late;

    // SLOT ADVANCE
    // Reads, partial sums and arrivals move on the edge before an insert edge, and
    // only when the arrival register is free, so a blocked insert holds every stage.
    // An empty pipeline does not advance, which keeps the stage multiplexers still
    // between spikes instead of following the phase.
    assign advance = ~insert_slot & ~insert_valid & (head_valid | word_valid | partial_valid);

    // SYNAPSE READ
    assign read_issue = advance & head_valid;
    assign synapse_read_enable = {read_issue & entry_index[0], read_issue & ~entry_index[0]};
    assign synapse_read_address = {head_axon, entry_index[2:1]};
    assign head_read_last = read_issue & (&entry_index);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            entry_index <= 3'd0;
        else if (read_issue)
            entry_index <= entry_index + 3'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else if (advance)
            word_valid <= read_issue;
    end

    always @(posedge clk) begin
        if (read_issue) begin
            word_index <= entry_index;
            word_spike <= head_index;
        end
    end

    // SYNAPSE WORD
    assign word = word_index[0] ? synapse_word1 : synapse_word0;

    generate
        if (NEURONS < 256) begin : g_drop
            assign word_dropped = word[31:24] >= NEURONS;
        end else begin : g_keep
            assign word_dropped = 1'b0;
        end
    endgenerate

    assign word_kept = word_valid & ~word_dropped;
    assign dropped = advance & word_valid & word_dropped;
    assign head_release = advance & word_valid & (&word_index);
    assign stamp_select = word_spike;

    // PARTIAL SUM
    rt_prefix_adder #(
        .WIDTH (16)
    ) u_partial (
        .a         (stamp),
        .b         ({2'b00, word[9:0], 4'b0000}),
        .carry_in  (1'b0),
        .sum       (partial_sum),
        .carry_out (partial_carry)
    );

    rt_stamp_clamp #(
        .LIMIT (48),
        .LAST  (127)
    ) u_partial_clamp (
        .timestep      (timestep),
        .stamp         (partial_stamp),
        .clamped_stamp (partial_clamped),
        .late          ()
    );

    assign dendrite_read_enable = advance & word_kept;
    assign dendrite_read_address = word[31:22];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            partial_valid <= 1'b0;
        else if (advance)
            partial_valid <= word_kept;
    end

    always @(posedge clk) begin
        if (advance) begin
            partial_stamp <= partial_sum;
            partial_neuron <= word[31:24];
            partial_compartment <= word[23:22];
            partial_weight <= word[21:10];
        end else begin
            partial_stamp <= partial_clamped;
        end
    end

    // ARRIVAL
    rt_delay_adder u_delay_adder (
        .timestep       (timestep),
        .partial        (partial_stamp),
        .dendrite_delay (dendrite_delay),
        .arrival        (arrival),
        .late           (arrival_late)
    );

    rt_stamp_clamp #(
        .LIMIT (32),
        .LAST  (127)
    ) u_arrival_clamp (
        .timestep      (timestep),
        .stamp         (arrival_stamp),
        .clamped_stamp (arrival_waiting),
        .late          (arrival_waiting_late)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert_valid <= 1'b0;
            insert_neuron <= 8'd0;
        end else if (advance) begin
            insert_valid <= partial_valid;
            if (partial_valid)
                insert_neuron <= partial_neuron;
        end else if (insert_ready) begin
            insert_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            arrival_stamp <= arrival;
            arrival_clamped <= arrival_late;
            arrival_weight <= partial_weight;
            arrival_compartment <= partial_compartment;
        end else begin
            arrival_stamp <= arrival_waiting;
            arrival_clamped <= arrival_clamped | arrival_waiting_late;
        end
    end

    assign insert_entry = {arrival_stamp, arrival_weight, arrival_compartment};
    assign clamped = insert_valid & insert_ready & arrival_clamped;

    assign active = word_valid | partial_valid | insert_valid;

endmodule
