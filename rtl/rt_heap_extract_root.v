// Extract stage 0: send the root out and move the earliest level 1 candidate into its place.
module rt_heap_extract_root (
    input             clk,
    input             rst_n,
    input             issue_valid,
    input      [7:0]  issue_neuron,
    input             snapshot_valid,
    input      [1:0]  snapshot_left,
    input      [1:0]  snapshot_right,
    input      [29:0] root_read_data,
    input      [31:0] level1_read_data0,
    input      [31:0] level1_read_data1,
    input      [7:0]  timestep,
    input             timestep_valid,
    input             younger_valid,
    input      [7:0]  younger_neuron,
    input             younger_side,
    input             younger_root,
    input             older_valid,
    input      [7:0]  older_neuron,
    input      [29:0] older_root,
    input             older_goes,
    input      [29:0] older_carried,
    input             older_side,
    input             insert_valid,
    input      [7:0]  insert_neuron,
    input             insert_side,
    input      [31:0] insert_node,
    input             refill_valid,
    input      [7:0]  refill_neuron,
    input             refill_side,
    input      [31:0] refill_node,
    input      [29:0] child_entry0,
    input      [29:0] child_entry1,
    input      [1:0]  child_valid,
    output            active,
    output            promote,
    output     [29:0] root_next,
    output            count_root_next,
    output     [1:0]  count_left_next,
    output     [1:0]  count_right_next,
    output reg        present,
    output reg        valid,
    output reg [7:0]  neuron,
    output reg        took,
    output reg        side,
    output reg        took_carried,
    output reg        refill,
    output reg [1:0]  bits,
    output reg [29:0] root,
    output reg [29:0] event_entry,
    output reg        late,
    output reg        last
);

    wire        same_older;
    wire        same_self;
    wire        same_younger;
    wire [29:0] old_root;
    wire [7:0]  age;
    wire        age_carry;
    wire        due;
    wire        late_next;
    wire        carried_valid;
    wire [31:0] word0;
    wire [31:0] word1;
    wire        node_valid0;
    wire        node_valid1;
    wire        refill_pending;
    wire [31:0] other_word;
    wire        other_valid;
    wire [29:0] slot0;
    wire [29:0] slot1;
    wire [29:0] slot2;
    wire [29:0] slot3;
    wire [3:0]  slot_valid;
    wire        earlier10;
    wire        earlier20;
    wire        earlier30;
    wire        earlier21;
    wire        earlier31;
    wire        earlier32;
    wire [3:0]  win;
    wire        took_next;
    wire        side_next;
    wire [1:0]  bits_next;
    wire        root_valid;
    wire        reserve_left;
    wire        reserve_right;

    // ROOT FORWARDING
    // Pending root writes: the insert one cycle older (next edge) and this stage's
    // own previous extract (at the read edge).
    assign same_older = older_valid & (older_neuron == issue_neuron);
    assign same_self = valid & (neuron == issue_neuron);
    assign same_younger = younger_valid & (younger_neuron == issue_neuron);
    assign old_root = same_older ? older_root
                    : same_self ? root
                    : root_read_data;

    // The cache valid bit was sampled at the edge after issue, so only the insert
    // one cycle older can have written the root since.
    assign root_valid = snapshot_valid | same_older;

    // DUE CHECK
    // A pick can rest on a due vector two cycles old, so the live root is tested
    // again and a root that is no longer due turns the slot into a bubble.
    rt_prefix_adder #(
        .WIDTH (8)
    ) u_age (
        .a         (timestep),
        .b         (~old_root[29:22]),
        .carry_in  (1'b1),
        .sum       (age),
        .carry_out (age_carry)
    );

    assign due = root_valid & timestep_valid & ~age[7] & (|age[6:0]);
    assign late_next = ~age[7] & (|age[6:1]);
    assign active = issue_valid & due;

    // LEVEL 1 NODES
    // Pending node writes: the insert three cycles older (next edge) and the extract
    // four cycles older (at the read edge).
    assign word0 = (insert_valid & (insert_neuron == issue_neuron) & ~insert_side) ? insert_node
                 : (refill_valid & (refill_neuron == issue_neuron) & ~refill_side) ? refill_node
                 : level1_read_data0;
    assign word1 = (insert_valid & (insert_neuron == issue_neuron) & insert_side) ? insert_node
                 : (refill_valid & (refill_neuron == issue_neuron) & refill_side) ? refill_node
                 : level1_read_data1;

    // The counts were sampled at the edge after issue, before the reservation of
    // the insert one cycle younger. A subtree holds a node when its count exceeds
    // the reservation of the insert one cycle older, whose entry is still carried.
    assign carried_valid = same_older & older_goes;
    assign node_valid0 = snapshot_left > {1'b0, carried_valid & ~older_side};
    assign node_valid1 = snapshot_right > {1'b0, carried_valid & older_side};

    // CANDIDATES
    // With a refill of the extract two cycles older still in flight, its subtree is
    // represented by that refill's candidate set (slots 0 and 1) and the other node
    // goes to slot 2. Slot 3 is the entry carried by the insert one cycle older.
    assign refill_pending = same_self & refill;
    assign other_word = side ? word0 : word1;
    assign other_valid = side ? node_valid0 : node_valid1;

    assign slot0 = refill_pending ? child_entry0 : word0[31:2];
    assign slot1 = refill_pending ? child_entry1 : word1[31:2];
    assign slot2 = other_word[31:2];
    assign slot3 = older_carried;
    assign slot_valid[0] = refill_pending ? child_valid[0] : node_valid0;
    assign slot_valid[1] = refill_pending ? child_valid[1] : node_valid1;
    assign slot_valid[2] = refill_pending & other_valid;
    assign slot_valid[3] = carried_valid;

    // PAIRWISE COMPARE
    // Ties go to the lower slot, so the carried entry loses every tie, as it does
    // in the insert's own level 1 compare.
    rt_stamp_compare u_compare10 (.a(slot1[29:14]), .b(slot0[29:14]), .earlier(earlier10));
    rt_stamp_compare u_compare20 (.a(slot2[29:14]), .b(slot0[29:14]), .earlier(earlier20));
    rt_stamp_compare u_compare30 (.a(slot3[29:14]), .b(slot0[29:14]), .earlier(earlier30));
    rt_stamp_compare u_compare21 (.a(slot2[29:14]), .b(slot1[29:14]), .earlier(earlier21));
    rt_stamp_compare u_compare31 (.a(slot3[29:14]), .b(slot1[29:14]), .earlier(earlier31));
    rt_stamp_compare u_compare32 (.a(slot3[29:14]), .b(slot2[29:14]), .earlier(earlier32));

    assign win[0] = slot_valid[0] & ~(slot_valid[1] & earlier10) & ~(slot_valid[2] & earlier20)
                  & ~(slot_valid[3] & earlier30);
    assign win[1] = slot_valid[1] & ~(slot_valid[0] & ~earlier10) & ~(slot_valid[2] & earlier21)
                  & ~(slot_valid[3] & earlier31);
    assign win[2] = slot_valid[2] & ~(slot_valid[0] & ~earlier20) & ~(slot_valid[1] & ~earlier21)
                  & ~(slot_valid[3] & earlier32);
    assign win[3] = slot_valid[3] & ~(slot_valid[0] & ~earlier30) & ~(slot_valid[1] & ~earlier31)
                  & ~(slot_valid[2] & ~earlier32);

    // SELECT
    assign took_next = |slot_valid;
    assign promote = took_next;
    assign root_next = ({30{win[0]}} & slot0) | ({30{win[1]}} & slot1) | ({30{win[2]}} & slot2)
                     | ({30{win[3]}} & slot3);
    assign side_next = win[3] ? older_side
                     : win[2] ? ~side
                     : refill_pending ? side
                     : win[1];
    assign bits_next = win[2] ? other_word[1:0]
                     : refill_pending ? (child_valid & {~win[1], ~win[0]})
                     : win[1] ? word1[1:0]
                     : word0[1:0];

    // OCCUPANCY
    // The sampled counts miss the reservation of the insert one cycle younger, so
    // it is added back. With nothing to promote the root empties, unless that
    // insert belongs to this neuron: it then writes the root instead, so the root
    // stays reserved and its subtree reservation is released here.
    assign reserve_left = same_younger & ~younger_root & ~younger_side & took_next;
    assign reserve_right = same_younger & ~younger_root & younger_side & took_next;
    assign count_root_next = took_next | same_younger;
    assign count_left_next = snapshot_left + {1'b0, reserve_left} - {1'b0, took_next & ~side_next};
    assign count_right_next = snapshot_right + {1'b0, reserve_right} - {1'b0, took_next & side_next};

    // RESULT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present <= 1'b0;
            valid <= 1'b0;
            neuron <= 8'd0;
            took <= 1'b0;
            side <= 1'b0;
            took_carried <= 1'b0;
            refill <= 1'b0;
            bits <= 2'b00;
            root <= 30'd0;
            event_entry <= 30'd0;
            late <= 1'b0;
            last <= 1'b0;
        end else begin
            present <= issue_valid;
            valid <= active;
            neuron <= issue_neuron;
            took <= took_next;
            side <= side_next;
            took_carried <= active & win[3];
            refill <= active & (win[0] | win[1] | win[2]);
            bits <= bits_next;
            root <= root_next;
            event_entry <= old_root;
            late <= late_next;
            last <= ~took_next;
        end
    end

endmodule
