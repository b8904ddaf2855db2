// Per-neuron seven-entry min-heaps with their due arbiter and egress buffer.
module rt_heap_engine #(
    parameter NEURONS = 256
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [7:0]  timestep,
    input         timestep_valid,
    output        stale,
    output reg    insert_slot,
    input         insert_valid,
    input  [7:0]  insert_neuron,
    input  [29:0] insert_entry,
    output        insert_ready,
    output        event_valid,
    input         event_ready,
    output [39:0] event_data
);

    // CLOCKS
    wire phase_clk;
    wire bank_clk;
    wire insert_clk;
    wire extract_clk;

    // OCCUPANCY AND CACHE
    wire [NEURONS-1:0]    cache_valid;
    wire [NEURONS*16-1:0] cache_stamps;
    wire [NEURONS-1:0]    count_root;
    wire [NEURONS*2-1:0]  count_left;
    wire [NEURONS*2-1:0]  count_right;
    wire                  lookup_root;
    wire [1:0]            lookup_left;
    wire [1:0]            lookup_right;
    wire                  heap_full;
    wire                  insert_fire;
    wire                  reserve_side;
    wire                  counts_write;
    wire [7:0]            counts_neuron;
    wire                  counts_root;
    wire [1:0]            counts_left;
    wire [1:0]            counts_right;
    wire                  cache_write;
    wire [7:0]            cache_neuron;
    wire                  cache_valid_next;
    wire [29:0]           root_entry_next;
    wire [15:0]           cache_stamp_next;

    // SHARED PORT OWNERS
    wire                  insert_issue_slot;
    wire                  extract_issue_slot;
    wire                  insert0_slot;
    wire                  extract0_slot;
    wire                  insert1_slot;
    wire                  extract1_slot;

    // ARBITER AND EGRESS
    wire       pick_valid;
    wire [7:0] pick_neuron;
    wire [2:0] egress_count;
    wire       credit;
    wire       extract_issue;

    // BANK PORTS
    wire [31:0] root_read_data;
    wire [31:0] level1_read_data0;
    wire [31:0] level1_read_data1;
    wire [31:0] level2_read_data0;
    wire [31:0] level2_read_data1;
    wire [31:0] level2_read_data2;
    wire [31:0] level2_read_data3;
    wire        root_write;
    wire [7:0]  root_write_neuron;
    wire [31:0] root_write_data;
    wire [1:0]  level1_write;
    wire [7:0]  level1_write_neuron;
    wire [31:0] level1_write_data;
    wire [1:0]  level1_read;
    wire [7:0]  level1_read_neuron;
    wire        root_read;
    wire [7:0]  root_read_neuron;

    // ISSUE REGISTERS
    reg        insert0_valid;
    reg [7:0]  insert0_neuron;
    reg [29:0] insert0_entry;
    reg        insert0_root;
    reg        insert0_side;
    reg [1:0]  insert0_before;
    reg        insert0_root_valid;
    reg        extract0_valid;
    reg [7:0]  extract0_neuron;
    reg        snapshot_valid;
    reg [1:0]  snapshot_left;
    reg [1:0]  snapshot_right;

    // STAGE RESULTS
    wire [29:0] insert_root_next;
    wire        insert1_valid;
    wire [7:0]  insert1_neuron;
    wire [29:0] insert1_root;
    wire        insert1_goes;
    wire [29:0] insert1_carried;
    wire        insert1_side;
    wire        insert1_node_valid;
    wire        insert_write_level1;
    wire [31:0] insert_level1_data;
    wire        insert_write_level2;
    wire [1:0]  insert_level2_bank;
    wire [31:0] insert_level2_data;
    wire        insert2_valid;
    wire [7:0]  insert2_neuron;
    wire        insert2_side;
    wire [31:0] insert2_node;
    wire        insert2_carry;
    wire        insert2_child;
    wire [29:0] insert2_carried;
    wire        extract_active;
    wire        extract_promote;
    wire [29:0] extract_root_next;
    wire        extract_count_root;
    wire [1:0]  extract_count_left;
    wire [1:0]  extract_count_right;
    wire        extract1_present;
    wire        extract1_valid;
    wire [7:0]  extract1_neuron;
    wire        extract1_took;
    wire        extract1_side;
    wire        extract1_took_carried;
    wire        extract1_refill;
    wire [1:0]  extract1_bits;
    wire [29:0] extract1_root;
    wire [29:0] extract1_event;
    wire        extract1_late;
    wire        extract1_last;
    wire [29:0] child_entry0;
    wire [29:0] child_entry1;
    wire [1:0]  child_valid;
    wire        extract_write_level1;
    wire [31:0] extract_level1_data;
    wire        extract2_valid;
    wire [7:0]  extract2_neuron;
    wire        extract2_side;
    wire [31:0] extract2_node;

    // PHASE
    // Inserts issue on even edges and extracts on odd edges. The phase flop runs
    // on every edge, so its gate is always open.
    rt_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n)
            insert_slot <= 1'b1;
        else
            insert_slot <= ~insert_slot;
    end

    // DATAPATH GATES
    rt_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      ((insert_slot & insert_valid) | (~insert_slot & pick_valid) | insert0_valid | insert1_valid
                      | insert2_valid | extract0_valid | extract1_present | extract2_valid),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    rt_clock_gate u_insert_gate (
        .clk         (clk),
        .enable      (insert_slot & (insert_valid | insert0_valid | insert1_valid | insert2_valid)),
        .test_enable (scan_en),
        .gated_clk   (insert_clk)
    );

    rt_clock_gate u_extract_gate (
        .clk         (clk),
        .enable      (~insert_slot & (pick_valid | extract0_valid | extract1_present | extract2_valid)),
        .test_enable (scan_en),
        .gated_clk   (extract_clk)
    );

    // SHARED PORT OWNERS
    // The counts, the cache and the root and level 1 bank ports are shared by the
    // insert and extract edges. Each side drives them only while it holds an
    // operation at that stage, so the buses rest at zero with no operation in
    // flight instead of following the phase.
    assign insert_issue_slot = insert_slot & insert_valid;
    assign extract_issue_slot = ~insert_slot & pick_valid;
    assign insert0_slot = insert_slot & insert0_valid;
    assign extract0_slot = ~insert_slot & extract0_valid;
    assign insert1_slot = insert_slot & insert1_valid;
    assign extract1_slot = ~insert_slot & extract1_valid;

    // OCCUPANCY CHECK
    // The counts already hold every insert issued before, so a full heap holds
    // the insert in place.
    assign lookup_root = count_root[insert_neuron];
    assign lookup_left = count_left[insert_neuron*2 +: 2];
    assign lookup_right = count_right[insert_neuron*2 +: 2];
    assign heap_full = lookup_root & (&lookup_left) & (&lookup_right);
    assign insert_ready = insert_slot & ~heap_full;
    assign insert_fire = insert_valid & insert_ready;
    assign reserve_side = lookup_right < lookup_left;

    // INSERT ISSUE
    always @(posedge insert_clk or negedge rst_n) begin
        if (!rst_n) begin
            insert0_valid <= 1'b0;
            insert0_neuron <= 8'd0;
            insert0_entry <= 30'd0;
            insert0_root <= 1'b0;
            insert0_side <= 1'b0;
            insert0_before <= 2'd0;
            insert0_root_valid <= 1'b0;
        end else begin
            insert0_valid <= insert_fire;
            insert0_neuron <= insert_neuron;
            insert0_entry <= insert_entry;
            insert0_root <= ~lookup_root;
            insert0_side <= reserve_side;
            insert0_before <= reserve_side ? lookup_right : lookup_left;
            insert0_root_valid <= cache_valid[insert_neuron];
        end
    end

    // EXTRACT ISSUE
    // An extract needs a place in the egress buffer, counting the one in flight.
    assign credit = (egress_count + {2'b00, extract0_valid}) < 3'd4;
    assign extract_issue = ~insert_slot & pick_valid & credit;

    always @(posedge extract_clk or negedge rst_n) begin
        if (!rst_n) begin
            extract0_valid <= 1'b0;
            extract0_neuron <= 8'd0;
        end else begin
            extract0_valid <= extract_issue;
            extract0_neuron <= pick_neuron;
        end
    end

    // OCCUPANCY SAMPLE FOR EXTRACT STAGE 0
    // Taken at the insert edge after issue, so the wide multiplexers stay out of
    // the stage 0 compare and count update.
    always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_valid <= 1'b0;
            snapshot_left <= 2'd0;
            snapshot_right <= 2'd0;
        end else if (insert_slot) begin
            snapshot_valid <= cache_valid[extract0_neuron];
            snapshot_left <= count_left[extract0_neuron*2 +: 2];
            snapshot_right <= count_right[extract0_neuron*2 +: 2];
        end
    end

    // COUNTS
    assign counts_write = insert_slot ? insert_fire : extract_active;
    assign counts_neuron = ({8{insert_issue_slot}} & insert_neuron) | ({8{extract0_slot}} & extract0_neuron);
    assign counts_root = insert_issue_slot | (extract0_slot & extract_count_root);
    assign counts_left = ({2{insert_issue_slot}} & (lookup_left + {1'b0, lookup_root & ~reserve_side}))
                       | ({2{extract0_slot}} & extract_count_left);
    assign counts_right = ({2{insert_issue_slot}} & (lookup_right + {1'b0, lookup_root & reserve_side}))
                        | ({2{extract0_slot}} & extract_count_right);

    rt_subtree_counts #(
        .NEURONS (NEURONS)
    ) u_counts (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (counts_write),
        .write_neuron (counts_neuron),
        .write_root   (counts_root),
        .write_left   (counts_left),
        .write_right  (counts_right),
        .root         (count_root),
        .left         (count_left),
        .right        (count_right)
    );

    // ROOT-STAMP CACHE
    assign cache_write = insert_slot ? insert0_valid : extract_active;
    assign cache_neuron = ({8{insert0_slot}} & insert0_neuron) | ({8{extract0_slot}} & extract0_neuron);
    assign cache_valid_next = insert0_slot | (extract0_slot & extract_promote);
    assign root_entry_next = ({30{insert0_slot}} & insert_root_next)
                           | ({30{extract0_slot}} & extract_root_next);
    assign cache_stamp_next = root_entry_next[29:14];

    rt_root_cache #(
        .NEURONS (NEURONS)
    ) u_cache (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (cache_write),
        .write_neuron (cache_neuron),
        .write_valid  (cache_valid_next),
        .write_stamp  (cache_stamp_next),
        .valid        (cache_valid),
        .stamps       (cache_stamps)
    );

    // DUE ARBITER
    rt_due_arbiter #(
        .NEURONS (NEURONS)
    ) u_arbiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .timestep       (timestep),
        .timestep_valid (timestep_valid),
        .cache_valid    (cache_valid),
        .cache_stamps   (cache_stamps),
        .insert_slot    (insert_slot),
        .issue          (extract_issue),
        .result_valid   (extract1_valid),
        .result_neuron  (extract1_neuron),
        .result_last    (extract1_last),
        .result_root    (extract1_root[29:22]),
        .pick_valid     (pick_valid),
        .pick_neuron    (pick_neuron),
        .stale          (stale)
    );

    // ROOT BANK
    // Insert edges: issue read, stage 0 write of the insert. Extract edges: issue
    // read, stage 0 write of the extract (nothing when the root empties).
    assign root_read = insert_slot ? insert_fire : extract_issue;
    assign root_read_neuron = ({8{insert_issue_slot}} & insert_neuron) | ({8{extract_issue_slot}} & pick_neuron);
    assign root_write = insert_slot ? insert0_valid : (extract_active & extract_promote);
    assign root_write_neuron = cache_neuron;
    assign root_write_data = {root_entry_next, 2'b00};

    rt_sram_256x32 u_root_bank (
        .clk              (bank_clk),
        .port0_enable     (root_write),
        .port0_write      (1'b1),
        .port0_address    (root_write_neuron),
        .port0_write_data (root_write_data),
        .port0_write_mask (4'hf),
        .port0_read_data  (),
        .read_enable      (root_read),
        .read_address     (root_read_neuron),
        .read_data        (root_read_data)
    );

    // LEVEL 1 BANKS
    // Insert edges: stage 1 read of the insert entering it, stage 1 write of the
    // insert leaving it. Extract edges: both nodes read at issue, refill write.
    assign level1_read[0] = insert_slot ? (insert0_valid & ~insert0_root & ~insert0_side) : extract_issue;
    assign level1_read[1] = insert_slot ? (insert0_valid & ~insert0_root & insert0_side) : extract_issue;
    assign level1_read_neuron = ({8{insert0_slot}} & insert0_neuron) | ({8{extract_issue_slot}} & pick_neuron);
    assign level1_write[0] = insert_slot ? (insert_write_level1 & ~insert1_side)
                                         : (extract_write_level1 & ~extract1_side);
    assign level1_write[1] = insert_slot ? (insert_write_level1 & insert1_side)
                                         : (extract_write_level1 & extract1_side);
    assign level1_write_neuron = ({8{insert1_slot}} & insert1_neuron) | ({8{extract1_slot}} & extract1_neuron);
    assign level1_write_data = ({32{insert1_slot}} & insert_level1_data)
                             | ({32{extract1_slot}} & extract_level1_data);

    rt_sram_256x32 u_level1_bank0 (
        .clk              (bank_clk),
        .port0_enable     (level1_write[0]),
        .port0_write      (1'b1),
        .port0_address    (level1_write_neuron),
        .port0_write_data (level1_write_data),
        .port0_write_mask (4'hf),
        .port0_read_data  (),
        .read_enable      (level1_read[0]),
        .read_address     (level1_read_neuron),
        .read_data        (level1_read_data0)
    );

    rt_sram_256x32 u_level1_bank1 (
        .clk              (bank_clk),
        .port0_enable     (level1_write[1]),
        .port0_write      (1'b1),
        .port0_address    (level1_write_neuron),
        .port0_write_data (level1_write_data),
        .port0_write_mask (4'hf),
        .port0_read_data  (),
        .read_enable      (level1_read[1]),
        .read_address     (level1_read_neuron),
        .read_data        (level1_read_data1)
    );

    // LEVEL 2 BANKS
    // Written only by inserts (insert edges), read only by extracts entering
    // stage 1 (extract edges). All four are read so that the read does not wait
    // for the stage 0 choice.
    rt_sram_256x32 u_level2_bank0 (
        .clk              (bank_clk),
        .port0_enable     (insert_slot & insert_write_level2 & (insert_level2_bank == 2'd0)),
        .port0_write      (1'b1),
        .port0_address    (insert1_neuron),
        .port0_write_data (insert_level2_data),
        .port0_write_mask (4'hf),
        .port0_read_data  (),
        .read_enable      (~insert_slot & extract0_valid),
        .read_address     (extract0_neuron),
        .read_data        (level2_read_data0)
    );

    rt_sram_256x32 u_level2_bank1 (
        .clk              (bank_clk),
        .port0_enable     (insert_slot & insert_write_level2 & (insert_level2_bank == 2'd1)),
        .port0_write      (1'b1),
        .port0_address    (insert1_neuron),
        .port0_write_data (insert_level2_data),
        .port0_write_mask (4'hf),
        .port0_read_data  (),
        .read_enable      (~insert_slot & extract0_valid),
        .read_address     (extract0_neuron),
        .read_data        (level2_read_data1)
    );

    rt_sram_256x32 u_level2_bank2 (
        .clk              (bank_clk),
        .port0_enable     (insert_slot & insert_write_level2 & (insert_level2_bank == 2'd2)),
        .port0_write      (1'b1),
        .port0_address    (insert1_neuron),
        .port0_write_data (insert_level2_data),
        .port0_write_mask (4'hf),
        .port0_read_data  (),
        .read_enable      (~insert_slot & extract0_valid),
        .read_address     (extract0_neuron),
        .read_data        (level2_read_data2)
    );

    rt_sram_256x32 u_level2_bank3 (
        .clk              (bank_clk),
        .port0_enable     (insert_slot & insert_write_level2 & (insert_level2_bank == 2'd3)),
        .port0_write      (1'b1),
        .port0_address    (insert1_neuron),
        .port0_write_data (insert_level2_data),
        .port0_write_mask (4'hf),
        .port0_read_data  (),
        .read_enable      (~insert_slot & extract0_valid),
        .read_address     (extract0_neuron),
        .read_data        (level2_read_data3)
    );

    // INSERT STAGES
    rt_heap_insert_root u_insert_root (
        .clk              (insert_clk),
        .rst_n            (rst_n),
        .issue_valid      (insert0_valid),
        .issue_neuron     (insert0_neuron),
        .issue_entry      (insert0_entry),
        .issue_side       (insert0_side),
        .issue_before     (insert0_before),
        .issue_root_valid (insert0_root_valid),
        .root_read_data   (root_read_data[31:2]),
        .extract_valid    (extract1_valid),
        .extract_neuron   (extract1_neuron),
        .extract_took     (extract1_took),
        .extract_side     (extract1_side),
        .extract_root     (extract1_root),
        .root_next        (insert_root_next),
        .valid            (insert1_valid),
        .neuron           (insert1_neuron),
        .root             (insert1_root),
        .goes             (insert1_goes),
        .carried          (insert1_carried),
        .side             (insert1_side),
        .node_valid       (insert1_node_valid)
    );

    rt_heap_insert_level1 u_insert_level1 (
        .clk                  (insert_clk),
        .rst_n                (rst_n),
        .root_valid           (insert1_valid),
        .root_neuron          (insert1_neuron),
        .root_goes            (insert1_goes),
        .root_carried         (insert1_carried),
        .root_side            (insert1_side),
        .root_node_valid      (insert1_node_valid),
        .level1_read_data0    (level1_read_data0),
        .level1_read_data1    (level1_read_data1),
        .extract_took_carried (extract1_took_carried),
        .refill_valid         (extract2_valid),
        .refill_neuron        (extract2_neuron),
        .refill_side          (extract2_side),
        .refill_node          (extract2_node),
        .write_level1         (insert_write_level1),
        .level1_data          (insert_level1_data),
        .write_level2         (insert_write_level2),
        .level2_bank          (insert_level2_bank),
        .level2_data          (insert_level2_data),
        .valid                (insert2_valid),
        .neuron               (insert2_neuron),
        .side                 (insert2_side),
        .node                 (insert2_node),
        .carry                (insert2_carry),
        .child                (insert2_child),
        .carried              (insert2_carried)
    );

    // EXTRACT STAGES
    rt_heap_extract_root u_extract_root (
        .clk               (extract_clk),
        .rst_n             (rst_n),
        .issue_valid       (extract0_valid),
        .issue_neuron      (extract0_neuron),
        .snapshot_valid    (snapshot_valid),
        .snapshot_left     (snapshot_left),
        .snapshot_right    (snapshot_right),
        .root_read_data    (root_read_data[31:2]),
        .level1_read_data0 (level1_read_data0),
        .level1_read_data1 (level1_read_data1),
        .timestep          (timestep),
        .timestep_valid    (timestep_valid),
        .younger_valid     (insert0_valid),
        .younger_neuron    (insert0_neuron),
        .younger_side      (insert0_side),
        .younger_root      (insert0_root),
        .older_valid       (insert1_valid),
        .older_neuron      (insert1_neuron),
        .older_root        (insert1_root),
        .older_goes        (insert1_goes),
        .older_carried     (insert1_carried),
        .older_side        (insert1_side),
        .insert_valid      (insert2_valid),
        .insert_neuron     (insert2_neuron),
        .insert_side       (insert2_side),
        .insert_node       (insert2_node),
        .refill_valid      (extract2_valid),
        .refill_neuron     (extract2_neuron),
        .refill_side       (extract2_side),
        .refill_node       (extract2_node),
        .child_entry0      (child_entry0),
        .child_entry1      (child_entry1),
        .child_valid       (child_valid),
        .active            (extract_active),
        .promote           (extract_promote),
        .root_next         (extract_root_next),
        .count_root_next   (extract_count_root),
        .count_left_next   (extract_count_left),
        .count_right_next  (extract_count_right),
        .present           (extract1_present),
        .valid             (extract1_valid),
        .neuron            (extract1_neuron),
        .took              (extract1_took),
        .side              (extract1_side),
        .took_carried      (extract1_took_carried),
        .refill            (extract1_refill),
        .bits              (extract1_bits),
        .root              (extract1_root),
        .event_entry       (extract1_event),
        .late              (extract1_late),
        .last              (extract1_last)
    );

    rt_heap_extract_level1 u_extract_level1 (
        .clk               (extract_clk),
        .rst_n             (rst_n),
        .root_valid        (extract1_valid),
        .root_neuron       (extract1_neuron),
        .root_refill       (extract1_refill),
        .root_side         (extract1_side),
        .root_bits         (extract1_bits),
        .level2_read_data0 (level2_read_data0[31:2]),
        .level2_read_data1 (level2_read_data1[31:2]),
        .level2_read_data2 (level2_read_data2[31:2]),
        .level2_read_data3 (level2_read_data3[31:2]),
        .insert_valid      (insert2_valid),
        .insert_neuron     (insert2_neuron),
        .insert_side       (insert2_side),
        .insert_carry      (insert2_carry),
        .insert_child      (insert2_child),
        .insert_carried    (insert2_carried),
        .child_entry0      (child_entry0),
        .child_entry1      (child_entry1),
        .child_valid       (child_valid),
        .write_level1      (extract_write_level1),
        .level1_data       (extract_level1_data),
        .valid             (extract2_valid),
        .neuron            (extract2_neuron),
        .side              (extract2_side),
        .node              (extract2_node)
    );

    // EGRESS
    // The event of an extract's stage 0 result enters the buffer at the insert
    // edge after it.
    rt_egress u_egress (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (insert_slot & extract1_valid),
        .load_data   ({extract1_neuron, extract1_event[1:0], extract1_event[13:2], extract1_event[29:14],
                       extract1_late, extract1_last}),
        .event_ready (event_ready),
        .event_valid (event_valid),
        .event_data  (event_data),
        .count       (egress_count)
    );

endmodule
