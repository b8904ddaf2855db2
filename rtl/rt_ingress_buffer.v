// Spike pin registers and the two-entry ingress buffer.
module rt_ingress_buffer (
    input             clk,
    input             ready_clk,             // core clock through a gate that is always open
    input             rst_n,
    input      [7:0]  timestep,
    input             ingress_allowed_next,  // lag test for the next edge, from the timestep pins
    input             spike_valid,
    output reg        spike_ready,
    input      [5:0]  spike_axon,
    input      [15:0] spike_stamp,
    output            head_valid,
    output     [5:0]  head_axon,
    output            head_index,
    input             head_read_last,  // last synapse read of the head spike issues
    input             head_release,    // oldest spike no longer needed
    input             stamp_select,
    output     [15:0] stamp,
    output            active
);

    reg        pin_valid;
    reg        pin_ready;  // spike_ready as the sender saw it
    reg [5:0]  pin_axon;
    reg [15:0] pin_stamp;
    reg [1:0]  entry_valid;
    reg        write_pointer;
    reg        read_pointer;
    reg        release_pointer;
    wire       pin_accepted;
    wire [1:0] entry_write;
    wire [1:0] entry_free;
    wire [1:0] entry_valid_next;
    wire       ready_next;
    wire [11:0] entry_axon;
    wire [31:0] entry_stamp;

    // PIN REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= spike_valid;
            pin_ready <= spike_ready;
        end
    end

    always @(posedge clk) begin
        pin_axon <= spike_axon;
        pin_stamp <= spike_stamp;
    end

    assign pin_accepted = pin_valid & pin_ready;

    // OCCUPANCY
    assign entry_write = {pin_accepted & write_pointer, pin_accepted & ~write_pointer};
    assign entry_free = {head_release & release_pointer, head_release & ~release_pointer};
    assign entry_valid_next = (entry_valid | entry_write) & ~entry_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            release_pointer <= 1'b0;
        end else begin
            entry_valid <= entry_valid_next;
            write_pointer <= write_pointer ^ pin_accepted;
            read_pointer <= read_pointer ^ head_read_last;
            release_pointer <= release_pointer ^ head_release;
        end
    end

    // READY
    // A spike may already be in the pin registers when spike_ready is computed, so
    // ready is raised only if the buffer can take that spike and one more, and only
    // where the lag test allows it. spike_ready is one flop, so that every arrival at
    // the port comes from one clock pin. Its gate is always open, since the lag test
    // changes with the timestep pins while the buffer's own clock may be stopped; the
    // buffer's part changes only on edges where that clock runs.
    assign ready_next = ~(&entry_valid_next) & ~((|entry_valid_next) & spike_ready);

    always @(posedge ready_clk or negedge rst_n) begin
        if (!rst_n)
            spike_ready <= 1'b0;
        else
            spike_ready <= ready_next & ingress_allowed_next;
    end

    // ENTRIES
    // Waiting source stamps are clamped every cycle against the live timestep.
    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_entry
            reg  [5:0]  axon;
            reg  [15:0] source_stamp;
            wire [15:0] clamped_stamp;

            rt_stamp_clamp #(
                .LIMIT (112),
                .LAST  (239)
            ) u_clamp (
                .timestep      (timestep),
                .stamp         (source_stamp),
                .clamped_stamp (clamped_stamp),
                .late          ()
            );

            always @(posedge clk) begin
                if (entry_write[slot]) begin
                    axon <= pin_axon;
                    source_stamp <= pin_stamp;
                end else begin
                    source_stamp <= clamped_stamp;
                end
            end

            assign entry_axon[slot*6 +: 6] = axon;
            assign entry_stamp[slot*16 +: 16] = source_stamp;
        end
    endgenerate

    // HEAD
    // With the buffer drained, a spike still in the pin registers can be read at once.
    assign head_valid = entry_valid[read_pointer] | pin_accepted;
    assign head_axon = entry_valid[read_pointer] ? entry_axon[read_pointer*6 +: 6] : pin_axon;
    assign head_index = read_pointer;
    assign stamp = entry_stamp[stamp_select*16 +: 16];

    assign active = spike_valid | pin_valid | (|entry_valid);

endmodule
