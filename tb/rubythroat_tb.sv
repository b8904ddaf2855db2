`timescale 1ns/1ps

module rubythroat_tb;

    localparam int NEURONS = 256;
    localparam int HISTORY = 8192;         // cycles of timestep history kept for the checks
    localparam int SLACK = 3;              // cycles of doubt on the timestep path
    localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
    localparam int PROGRAM_WORDS = 16384;
    localparam int EXPECT_WORDS = 8192;

    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_WAIT = 8'h01;
    localparam logic [7:0] OP_STROBE = 8'h02;
    localparam logic [7:0] OP_SPIKE = 8'h03;
    localparam logic [7:0] OP_SPIKE_NB = 8'h04;
    localparam logic [7:0] OP_READY = 8'h05;
    localparam logic [7:0] OP_WAIT_READY = 8'h06;
    localparam logic [7:0] OP_CHECK_REG = 8'h07;
    localparam logic [7:0] OP_WRITE_REG = 8'h08;

    localparam logic [11:0] REG_STATUS = 12'h800;
    localparam logic [11:0] REG_DROPPED = 12'h801;
    localparam logic [11:0] REG_CLAMPED = 12'h802;

    // CLOCKS AND PORTS
    real core_period_ns;
    real reg_period_ns;
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic reg_rst_n = 1'b1;

    logic        spike_valid = 1'b0;
    wire         spike_ready;
    logic [5:0]  spike_axon = '0;
    logic [15:0] spike_stamp = '0;
    wire         event_valid;
    logic        event_ready = 1'b0;
    wire  [39:0] event_data;
    logic        ts_strobe = 1'b0;
    logic [7:0]  ts_count = '0;
    logic        reg_req = 1'b0;
    wire         reg_ack;
    logic        reg_write = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire  [31:0] reg_rdata;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    rubythroat dut (
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (reg_rst_n),
        .spike_valid (spike_valid),
        .spike_ready (spike_ready),
        .spike_axon  (spike_axon),
        .spike_stamp (spike_stamp),
        .event_valid (event_valid),
        .event_ready (event_ready),
        .event_data  (event_data),
        .ts_strobe   (ts_strobe),
        .ts_count    (ts_count),
        .reg_req     (reg_req),
        .reg_ack     (reg_ack),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 13.333;
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    // The register clock starts out of phase so that the two domains drift. The drift is slow, so a test
    // can move the register clock further by stretching one low phase by reg_slip_ns.
    real reg_slip_ns = 0.0;

    initial begin
        real slip;
        if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
            reg_period_ns = 40.0;
        #7.1;
        forever begin
            slip = reg_slip_ns;
            reg_slip_ns = 0.0;
            #(reg_period_ns / 2.0 + slip) reg_clk = 1'b1;
            #(reg_period_ns / 2.0) reg_clk = 1'b0;
        end
    end

    // RUN STATE
    string  test_name;
    int     seed;
    int     errors = 0;
    int     max_errors;
    bit     trace_departures;
    longint cycle = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL at %0.1f ns, core cycle %0d: %s", $realtime, cycle, message);
        if (errors >= max_errors) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endtask

    function automatic logic [7:0] age(input logic [7:0] timestep, input logic [15:0] stamp);
        return timestep - stamp[15:8];
    endfunction

    function automatic bit earlier(input logic [15:0] a, input logic [15:0] b);
        logic [15:0] difference;
        difference = a - b;
        return difference[15];
    endfunction

    function automatic longint max2(input longint a, input longint b);
        return a > b ? a : b;
    endfunction

    // TABLE MIRRORS
    logic [31:0] synapse_mirror [512];
    bit          synapse_loaded [512];
    logic [7:0]  dendrite_mirror [1024];
    bit          dendrite_loaded [1024];

    // REGISTER PORT MASTER
    bit     reg_busy = 1'b0;
    longint reg_start_cycle;
    longint reg_end_cycle;

    task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        int waited;
        while (reg_busy)
            @(posedge reg_clk);
        reg_busy = 1'b1;
        @(posedge reg_clk);
        while (reg_ack || !reg_rst_n)
            @(posedge reg_clk);
        if (write && address < 12'h200) begin
            synapse_mirror[address[8:0]] = data;
            synapse_loaded[address[8:0]] = 1'b1;
        end
        if (write && address >= 12'h400 && address < 12'h800) begin
            dendrite_mirror[address[9:0]] = data[7:0];
            dendrite_loaded[address[9:0]] = 1'b1;
        end
        reg_req <= 1'b1;
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
        reg_start_cycle = cycle;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (!reg_ack && waited < 2000);
        if (!reg_ack)
            fail($sformatf("register access to 0x%03h was never acknowledged", address));
        read_data = reg_rdata;
        reg_end_cycle = cycle;
        reg_req <= 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack && waited < 2000);
        if (reg_ack)
            fail("reg_ack stayed high after reg_req fell");
        reg_busy = 1'b0;
    endtask

    task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        reg_access(1'b1, address, data, ignored);
    endtask

    task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'h0, data);
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read_word(address, data);
        if (data !== expected)
            fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    task automatic load_synapse(input int axon, input int k, input int neuron, input int compartment,
                                input int weight, input int delay);
        reg_write_word(12'((axon << 3) | k),
                       {8'(neuron), 2'(compartment), 12'(weight), 10'(delay)});
    endtask

    task automatic load_dendrite(input int neuron, input int compartment, input int delay);
        reg_write_word(12'h400 | 12'((neuron << 2) | compartment), {24'h0, 8'(delay)});
    endtask

    // STIMULUS STATE (driven from the cycle process)
    logic [21:0] spike_queue [$];
    int          ready_mode = 0;           // 0 level, 1 one low cycle in 16, 2 random
    bit          ready_level = 1'b1;
    int          ready_percent = 90;
    int          auto_period = 0;
    int          auto_timer = 0;
    logic [7:0]  auto_count = 0;
    bit          strobe_request = 1'b0;
    logic [7:0]  strobe_request_count;
    logic [7:0]  last_strobe_count = 0;
    logic [7:0]  previous_strobe_count = 0;
    bit          auto_source = 1'b0;
    int          auto_axons = 32;
    int          auto_axon_next = 0;
    bit          auto_random_axon = 1'b0;
    int          auto_depth = 2;
    logic [7:0]  auto_stamp_lag = 0;
    longint      timed_strobe_edge = -1;   // a strobe and a spike placed on exact edges
    logic [7:0]  timed_count;
    longint      timed_spike_edge = -1;
    logic [21:0] timed_spike;

    // SCOREBOARD STATE
    typedef struct {
        int unsigned order;
        int          axon;
        int          k;
        logic [7:0]  neuron;
        logic [1:0]  compartment;
        logic [11:0] weight;
        logic [15:0] arrival;
        logic [15:0] source;
        logic [15:0] partial;
        longint      accept;
        longint      insert_lo;
        longint      insert_hi;
    } entry_t;
    typedef entry_t entry_queue_t [$];

    entry_queue_t pending [NEURONS];
    int           pending_count [NEURONS];
    int           pending_total = 0;
    int           full_neurons = 0;
    int unsigned  next_order = 0;
    longint       chain_start = -1000;
    longint       last_accept = -1000;
    bit           last_nominal = 1'b1;
    longint       last_stall_possible = -1000;
    longint       recent_starts [$];    // expansion starts of the spikes accepted lately
    bit           departure_log_on = 1'b0;
    int           departure_log_neuron [$];
    longint       departure_log_cycle [$];
    bit           ready_seen = 1'b0;
    longint       departure_times [8];
    longint       departure_count = 0;
    int unsigned  record_order [$];     // departures whose sequence exceeds every earlier one
    longint       record_time [$];
    longint       accepted_spikes = 0;
    longint       departed_events = 0;
    int           clamped_seen = 0;

    // timestep model: lo holds whenever a root may be stale, hi only when one must be
    bit          pin_strobe_q = 1'b0;
    logic [7:0]  pin_count_q = 0;
    bit          timestep_valid_model = 1'b0;
    logic [7:0]  target_model = 0;
    logic [7:0]  timestep_lo = 0;
    logic [7:0]  timestep_hi = 0;
    int          timer_lo = 0;
    int          timer_hi = 0;
    logic [7:0]  history_lo [HISTORY];
    logic [7:0]  history_hi [HISTORY];
    logic [7:0]  history_target [HISTORY];
    bit          history_valid [HISTORY];
    longint      core_active_from = NEVER;
    bit          core_reset_seen = 1'b0;
    bit          powered = 1'b0;           // outputs are judged only once a reset has acted
    int          core_reset_edges = 0;
    int          reg_reset_edges = 0;
    bit          reg_powered = 1'b0;

    // jump cases
    bit          ready_rule_on = 1'b0;
    logic [7:0]  strobed_count = 0;        // last ts_count sampled before this edge
    logic [7:0]  timestep_before = 0;      // T at its fastest as it stood before the edge that loaded spike_ready
    bit          jump_watch = 1'b0;
    longint      jump_edge = -1;
    longint      jump_quiet_until = -1;
    int          jump_neuron;
    logic [15:0] jump_stamp;
    bit          jump_ready_seen = 1'b0;
    bit          jump_early_seen = 1'b0;

    // egress monitor
    bit          event_valid_previous = 1'b0;
    bit          event_ready_previous = 1'b0;
    bit          departed_previous = 1'b0;
    logic [39:0] event_data_previous;
    longint      visible_since = 0;
    int          idle_cycles = 0;

    // expected events from the reference model
    logic [63:0] expect_memory [EXPECT_WORDS];
    int          expect_queue [NEURONS][$];
    bit          expect_active = 1'b0;
    int          expect_remaining = 0;

    // latency measurements
    bit          probe_on = 1'b0;
    int          probe_neuron;
    bit          probe_seen = 1'b0;
    longint      probe_accept;
    longint      probe_visible;
    logic [15:0] probe_stamp;
    bit          probe_late;
    int          located_insert [2];    // edges after acceptance, by acceptance parity
    int          located_issue [2];
    longint      located_register [2];
    longint end_to_end_min = NEVER;
    longint end_to_end_max = 0;
    longint slot_last = -1;
    longint slot_max = 0;
    int     slot_count = 0;

    // program interpreter
    logic [63:0] program_memory [PROGRAM_WORDS];
    bit          program_running = 1'b0;
    int          program_pc = 0;
    int          program_wait = 0;
    bit          program_spike_wait = 1'b0;
    int          program_ready_wait = 0;
    bit          program_check_pending = 1'b0;
    bit          program_check_started = 1'b0;
    logic [11:0] program_check_address;
    logic [31:0] program_check_value;

    // workload counters
    bit     window_open = 1'b0;
    longint window_spikes = 0;
    longint window_events = 0;

    // SCOREBOARD HELPERS
    function automatic longint insert_hi_of(input entry_t entry);
        longint bound;
        int low;
        int high;
        int middle;
        bound = entry.insert_hi;
        low = 0;
        high = record_order.size();
        while (low < high) begin
            middle = (low + high) / 2;
            if (record_order[middle] >= entry.order)
                high = middle;
            else
                low = middle + 1;
        end
        if (low < record_order.size() && record_time[low] < bound)
            bound = record_time[low];
        return bound;
    endfunction

    function automatic bit stale_possible(input logic [7:0] timestep);
        for (int n = 0; n < NEURONS; n++)
            foreach (pending[n][i])
                if (pending[n][i].insert_lo <= cycle && clamp_reason(pending[n][i], timestep))
                    return 1'b1;
        return 1'b0;
    endfunction

    // An entry counts only if it was inserted unclamped, so that its stamp is its arrival.
    function automatic bit stale_certain(input logic [7:0] timestep);
        int count;
        longint inserted;
        count = 0;
        for (int n = 0; n < NEURONS; n++)
            foreach (pending[n][i]) begin
                inserted = insert_hi_of(pending[n][i]);
                if (inserted + SLACK >= cycle || cycle - inserted >= HISTORY - 16)
                    continue;
                if (age(history_hi[(inserted + SLACK) % HISTORY], pending[n][i].arrival) > 8'd32
                    && age(history_hi[(inserted + SLACK) % HISTORY], pending[n][i].arrival) <= 8'd127)
                    continue;
                if (age(timestep, pending[n][i].arrival) >= 8'd34 && age(timestep, pending[n][i].arrival) <= 8'd127)
                    count++;
            end
        return count > 4;
    endfunction

    task automatic flush_scoreboard();
        for (int n = 0; n < NEURONS; n++) begin
            pending[n].delete();
            pending_count[n] = 0;
        end
        pending_total = 0;
        full_neurons = 0;
        recent_starts.delete();
        chain_start = -1000;
        last_accept = -1000;
        last_nominal = 1'b1;
        departure_count = 0;
        record_order.delete();
        record_time.delete();
        clamped_seen = 0;
    endtask

    // A full heap may hold the expansion from now on, so no insert still to come has a known time.
    task automatic forget_insert_times();
        for (int n = 0; n < NEURONS; n++)
            foreach (pending[n][i])
                if (pending[n][i].insert_hi >= cycle - 1)
                    pending[n][i].insert_hi = NEVER;
    endtask

    task automatic accept_spike(input logic [5:0] axon, input logic [15:0] stamp);
        longint start;
        bit nominal;
        logic [31:0] word;
        logic [9:0] dendrite_address;
        entry_t entry;
        bit became_full;
        became_full = 1'b0;
        nominal = (last_stall_possible < cycle - 200) && ((cycle - last_accept >= 64) || last_nominal);
        start = (chain_start + 16 > cycle) ? chain_start + 16 : cycle;
        chain_start = start;
        while (recent_starts.size() != 0 && recent_starts[0] + 64 < cycle)
            void'(recent_starts.pop_front());
        recent_starts.push_back(start);
        last_accept = cycle;
        last_nominal = nominal;
        accepted_spikes++;
        if (window_open)
            window_spikes++;
        for (int k = 0; k < 8; k++) begin
            word = synapse_mirror[{axon, 3'(k)}];
            if (!synapse_loaded[{axon, 3'(k)}])
                fail($sformatf("testbench: axon %0d entry %0d was never loaded", axon, k));
            if (int'(word[31:24]) >= NEURONS)
                continue;
            dendrite_address = {word[31:24], word[23:22]};
            if (!dendrite_loaded[dendrite_address])
                fail($sformatf("testbench: dendritic delay of neuron %0d compartment %0d was never loaded",
                               word[31:24], word[23:22]));
            entry.order = next_order++;
            entry.axon = axon;
            entry.k = k;
            entry.neuron = word[31:24];
            entry.compartment = word[23:22];
            entry.weight = word[21:10];
            entry.source = stamp;
            entry.partial = stamp + {2'b00, word[9:0], 4'b0000};
            entry.arrival = entry.partial + {4'b0000, dendrite_mirror[dendrite_address], 4'b0000};
            entry.accept = cycle;
            entry.insert_lo = start + 5 + 2 * k;
            entry.insert_hi = nominal ? start + 9 + 2 * k : NEVER;
            pending[entry.neuron].push_back(entry);
            pending_count[entry.neuron]++;
            pending_total++;
            if (pending_count[entry.neuron] == 8) begin
                if (full_neurons == 0)
                    became_full = 1'b1;
                full_neurons++;
            end
        end
        if (became_full)
            forget_insert_times();
    endtask

    // Timestep values that the engine may have held in a window of cycles.
    task automatic timestep_window(input longint first, input longint last, input logic [15:0] stamp,
                                   output bit can_due, output bit can_late, output bit can_on_time,
                                   output bit truncated);
        logic [7:0] low;
        logic [7:0] span;
        logic [7:0] stamp_age;
        int index;
        can_due = 1'b0;
        can_late = 1'b0;
        can_on_time = 1'b0;
        truncated = 1'b0;
        if (last > cycle)
            last = cycle;
        if (last - first >= HISTORY - 16) begin
            first = last - HISTORY + 16;
            truncated = 1'b1;
        end
        if (first < 0)
            first = 0;
        for (longint c = first; c <= last; c++) begin
            index = int'(c % HISTORY);
            if (!history_valid[index])
                continue;
            low = history_lo[index];
            span = history_hi[index] - history_lo[index];
            for (int s = 0; s <= int'(span); s++) begin
                stamp_age = age(low + 8'(s), stamp);
                if (stamp_age >= 1 && stamp_age <= 127)
                    can_due = 1'b1;
                if (stamp_age >= 2 && stamp_age <= 127)
                    can_late = 1'b1;
                if (stamp_age == 1)
                    can_on_time = 1'b1;
            end
        end
    endtask

    // Whether a clamped stamp could have come from this entry.
    function automatic bit clamp_fits(input entry_t entry, input logic [15:0] stamp);
        logic [7:0] from;
        logic [7:0] to;
        logic [7:0] implied;
        longint index;
        if (stamp[7:0] != 8'h00)
            return 1'b0;
        index = entry.accept - SLACK;
        if (index < 0 || cycle - index >= HISTORY - 16)
            return 1'b1;
        from = history_lo[index % HISTORY];
        to = timestep_hi;
        implied = stamp[15:8] + 8'd32;
        return 8'(implied - from) <= 8'(to - from) && clamp_reason(entry, implied);
    endfunction

    // Any of the three front-end clamps at this timestep ends in an arrival of T - 32.
    function automatic bit clamp_reason(input entry_t entry, input logic [7:0] timestep);
        return (age(timestep, entry.arrival) >= 8'd33 && age(timestep, entry.arrival) <= 8'd127)
               || (age(timestep, entry.partial) >= 8'd49 && age(timestep, entry.partial) <= 8'd127)
               || (age(timestep, entry.source) >= 8'd113 && age(timestep, entry.source) <= 8'd239);
    endfunction

    task automatic check_expected(input logic [39:0] data);
        int n;
        int found;
        logic [63:0] word;
        logic [15:0] group;
        n = data[39:32];
        if (expect_queue[n].size() == 0) begin
            fail($sformatf("event %010h is not in the reference model's list", data));
            return;
        end
        group = expect_memory[expect_queue[n][0]][59:44];
        found = -1;
        foreach (expect_queue[n][i]) begin
            word = expect_memory[expect_queue[n][i]];
            if (word[59:44] != group)
                break;
            if (word[39:2] != data[39:2])
                continue;
            if (!word[43] && word[1] != data[1])
                continue;
            if (!word[42] && word[0] != data[0])
                continue;
            found = i;
            break;
        end
        if (found < 0) begin
            fail($sformatf("neuron %0d: event %010h (stamp %04h late %0d last %0d) is not the model's next; expected %010h",
                           n, data, data[17:2], data[1], data[0], expect_memory[expect_queue[n][0]][39:0]));
            foreach (expect_queue[n][i])
                if (expect_memory[expect_queue[n][i]][39:2] == data[39:2]) begin
                    found = i;
                    break;
                end
            if (found < 0)
                return;
        end
        expect_queue[n].delete(found);
        expect_remaining--;
    endtask

    task automatic depart(input logic [39:0] data);
        int n;
        int found;
        bit clamped;
        bit can_due;
        bit can_late;
        bit can_on_time;
        bit truncated;
        bit must_last;
        bit must_not_last;
        longint extract_lo;
        longint extract_hi;
        longint other_hi;
        entry_t entry;
        logic [15:0] stamp;
        n = data[39:32];
        stamp = data[17:2];
        departed_events++;
        if (window_open)
            window_events++;
        if (probe_on && !probe_seen && n == probe_neuron) begin
            probe_seen = 1'b1;
            probe_accept = last_accept;
            probe_visible = visible_since;
            probe_stamp = stamp;
            probe_late = data[1];
        end
        if (jump_watch && n == jump_neuron && (stamp != jump_stamp || data[1]))
            fail($sformatf("neuron %0d: event stamped %04h with late %0d after the jump, expected %04h with late clear",
                           n, stamp, data[1], jump_stamp));

        // MATCH
        found = -1;
        clamped = 1'b0;
        foreach (pending[n][i])
            if (pending[n][i].compartment == data[31:30] && pending[n][i].weight == data[29:18]
                && pending[n][i].arrival == stamp) begin
                found = i;
                break;
            end
        if (found < 0)
            foreach (pending[n][i])
                if (pending[n][i].compartment == data[31:30] && pending[n][i].weight == data[29:18]
                    && clamp_fits(pending[n][i], stamp)) begin
                    found = i;
                    clamped = 1'b1;
                    break;
                end
        if (found < 0) begin
            fail($sformatf("event %010h (neuron %0d compartment %0d weight %03h stamp %04h) matches no pending entry",
                           data, n, data[31:30], data[29:18], stamp));
            if (expect_active)
                check_expected(data);
            return;
        end
        entry = pending[n][found];
        if (clamped)
            clamped_seen++;
        if (!clamped && entry.accept - SLACK >= 0) begin
            if (age(history_lo[(entry.accept + 2 * SLACK) % HISTORY], entry.arrival) >= 8'd34
                && age(history_lo[(entry.accept + 2 * SLACK) % HISTORY], entry.arrival) <= 8'd127
                && history_valid[(entry.accept + 2 * SLACK) % HISTORY])
                fail($sformatf("neuron %0d: arrival %04h was more than 32 timesteps old but left unclamped",
                               n, entry.arrival));
        end

        // EXTRACT WINDOW
        extract_hi = visible_since - 4;
        extract_lo = max2(core_active_from, entry.insert_lo + 1);
        if (departure_count >= 4)
            extract_lo = max2(extract_lo, departure_times[(departure_count - 4) % 8] - 1);
        if (extract_lo > extract_hi) begin
            fail($sformatf("neuron %0d: event %010h left sooner than the pipeline allows (accepted at cycle %0d)",
                           n, data, entry.accept));
            extract_lo = extract_hi;
        end

        // DUE AND LATE
        timestep_window(extract_lo + 1 - SLACK, extract_hi + 2 + SLACK, stamp, can_due, can_late, can_on_time,
                        truncated);
        if (trace_departures)
            $display("depart cycle %0d event %010h window %0d to %0d T %0d..%0d to %0d..%0d due %0d late %0d on time %0d",
                     cycle, data, extract_lo, extract_hi, history_lo[(extract_lo + 1 - SLACK) % HISTORY],
                     history_hi[(extract_lo + 1 - SLACK) % HISTORY], history_lo[(extract_hi + 2) % HISTORY],
                     history_hi[(extract_hi + 2) % HISTORY], can_due, can_late, can_on_time);
        if (!can_due)
            fail($sformatf("neuron %0d: event stamped %04h left before it was due", n, stamp));
        else if (data[1] && !can_late)
            fail($sformatf("neuron %0d: event stamped %04h has late set but was extracted on time", n, stamp));
        else if (!data[1] && !can_on_time)
            fail($sformatf("neuron %0d: event stamped %04h has late clear but was extracted late", n, stamp));

        // LAST AND ORDER
        must_last = 1'b1;
        must_not_last = 1'b0;
        foreach (pending[n][i]) begin
            if (i == found)
                continue;
            if (pending[n][i].insert_lo <= extract_hi)
                must_last = 1'b0;
            other_hi = insert_hi_of(pending[n][i]);
            if (other_hi < extract_lo) begin
                must_not_last = 1'b1;
                if (earlier(pending[n][i].arrival, stamp) && age(timestep_hi, pending[n][i].arrival) <= 8'd32)
                    fail($sformatf("neuron %0d: event stamped %04h left while %04h (weight %03h) was in the heap",
                                   n, stamp, pending[n][i].arrival, pending[n][i].weight));
            end
        end
        if (must_last && !data[0])
            fail($sformatf("neuron %0d: event stamped %04h has last clear but nothing else was queued", n, stamp));
        if (must_not_last && data[0]) begin
            fail($sformatf("neuron %0d: event stamped %04h has last set but another entry was in the heap", n, stamp));
            $display("  extract window %0d to %0d, accepted at %0d", extract_lo, extract_hi, entry.accept);
            foreach (pending[n][i])
                $display("  pending stamp %04h accepted %0d insert %0d to %0d", pending[n][i].arrival,
                         pending[n][i].accept, pending[n][i].insert_lo, insert_hi_of(pending[n][i]));
        end

        // RETIRE
        pending[n].delete(found);
        if (pending_count[n] == 8)
            full_neurons--;
        pending_count[n]--;
        pending_total--;
        if (record_order.size() == 0 || entry.order > record_order[$]) begin
            record_order.push_back(entry.order);
            record_time.push_back(extract_hi - 1);
        end
        departure_times[departure_count % 8] = cycle;
        if (departure_log_on) begin
            departure_log_neuron.push_back(n);
            departure_log_cycle.push_back(cycle);
        end
        departure_count++;
        if (expect_active)
            check_expected(data);

        // LATENCY FIGURES
        if (test_name == "latency" && !probe_on) begin
            if (entry.axon == 0 && entry.k == 0) begin
                if (visible_since - entry.accept < end_to_end_min)
                    end_to_end_min = visible_since - entry.accept;
                if (visible_since - entry.accept > end_to_end_max)
                    end_to_end_max = visible_since - entry.accept;
            end
            if (n == 40) begin
                if (slot_last >= 0 && cycle - slot_last > slot_max)
                    slot_max = cycle - slot_last;
                slot_last = cycle;
                slot_count++;
            end
        end
    endtask

    task automatic check_nothing_due();
        int index;
        index = int'((cycle - 32) % HISTORY);
        if (cycle < 64 || !history_valid[index])
            return;
        for (int n = 0; n < NEURONS; n++)
            foreach (pending[n][i])
                if (insert_hi_of(pending[n][i]) < cycle - 32 && !clamp_reason(pending[n][i], timestep_hi)
                    && age(history_lo[index], pending[n][i].arrival) >= 8'd1
                    && age(history_lo[index], pending[n][i].arrival) <= 8'd127
                    && age(timestep_hi, pending[n][i].arrival) <= 8'd127) begin
                    fail($sformatf("neuron %0d: entry stamped %04h was due for 32 cycles but never extracted",
                                   n, pending[n][i].arrival));
                    return;
                end
    endtask

    // TIMESTEP MODEL
    task automatic timestep_edge();
        bit strobe_now;
        logic [7:0] count_now;
        if (cycle < core_active_from) begin
            timestep_valid_model = 1'b0;
            pin_strobe_q = 1'b0;
        end else begin
            strobe_now = pin_strobe_q;
            count_now = pin_count_q;
            pin_strobe_q = ts_strobe;
            pin_count_q = ts_count;
            if (timestep_valid_model) begin
                if (timestep_lo != target_model && timer_lo >= 7 && !stale_possible(timestep_hi)) begin
                    timestep_lo++;
                    timer_lo = 0;
                end else if (timer_lo < 1000) begin
                    timer_lo++;
                end
                if (timestep_hi != target_model && timer_hi >= 7 && !stale_certain(timestep_hi)) begin
                    timestep_hi++;
                    timer_hi = 0;
                end else if (timer_hi < 1000) begin
                    timer_hi++;
                end
            end
            if (strobe_now) begin
                target_model = count_now;
                if (!timestep_valid_model) begin
                    timestep_valid_model = 1'b1;
                    timestep_lo = count_now;
                    timestep_hi = count_now;
                    timer_lo = 0;
                    timer_hi = 0;
                end
            end
        end
        history_lo[cycle % HISTORY] = timestep_lo;
        history_hi[cycle % HISTORY] = timestep_hi;
        history_target[cycle % HISTORY] = target_model;
        history_valid[cycle % HISTORY] = timestep_valid_model;
    endtask

    function automatic bit ingress_must_stop();
        int index;
        for (longint c = cycle - SLACK - 1; c < cycle; c++) begin
            if (c < 0)
                return 1'b0;
            index = int'(c % HISTORY);
            if (history_valid[index] && 8'(history_target[index] - history_hi[index]) < 8'd2)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // A spike leaves the ingress buffer once its eighth synapse read has issued, at most 18
    // cycles after its expansion could start. With at most one spike left, the timestep
    // loaded and at most one step behind ts_count all along, and no heap that could fill,
    // the engine must accept.
    function automatic bit must_accept();
        int index;
        int busy;
        if (cycle < core_active_from + 4 || last_stall_possible >= cycle - 200 || !last_nominal)
            return 1'b0;
        for (longint c = cycle - SLACK - 2; c <= cycle; c++) begin
            if (c < 0)
                return 1'b0;
            index = int'(c % HISTORY);
            if (!history_valid[index] || 8'(history_target[index] - history_lo[index]) >= 8'd2)
                return 1'b0;
        end
        busy = 0;
        foreach (recent_starts[i])
            if (recent_starts[i] + 22 > cycle)
                busy++;
        return busy <= 1;
    endfunction

    // PROGRAM INTERPRETER
    task automatic program_step(output bit strobe, output logic [7:0] count);
        logic [63:0] word;
        strobe = 1'b0;
        count = 0;
        while (program_running) begin
            word = program_memory[program_pc];
            case (word[63:56])
                OP_END: begin
                    program_running = 1'b0;
                end
                OP_WAIT: begin
                    if (program_wait == 0)
                        program_wait = int'(word[55:32]);
                    program_wait--;
                    if (program_wait == 0)
                        program_pc++;
                    return;
                end
                OP_STROBE: begin
                    strobe = 1'b1;
                    count = word[7:0];
                    program_pc++;
                    return;
                end
                OP_SPIKE: begin
                    if (!program_spike_wait) begin
                        spike_queue.push_back({word[37:32], word[15:0]});
                        program_spike_wait = 1'b1;
                        return;
                    end
                    if (spike_queue.size() != 0)
                        return;
                    program_spike_wait = 1'b0;
                    program_pc++;
                end
                OP_SPIKE_NB: begin
                    spike_queue.push_back({word[37:32], word[15:0]});
                    program_pc++;
                end
                OP_READY: begin
                    ready_level = word[0];
                    program_pc++;
                end
                OP_WAIT_READY: begin
                    if (spike_ready && core_rst_n) begin
                        program_ready_wait = 0;
                        program_pc++;
                    end else begin
                        program_ready_wait++;
                        if (program_ready_wait > int'(word[55:32])) begin
                            fail($sformatf("spike_ready did not return within %0d cycles", word[55:32]));
                            program_ready_wait = 0;
                            program_pc++;
                        end
                        return;
                    end
                end
                OP_CHECK_REG: begin
                    if (!program_check_started) begin
                        program_check_address = word[43:32];
                        program_check_value = word[31:0];
                        program_check_pending = 1'b1;
                        program_check_started = 1'b1;
                        return;
                    end
                    if (program_check_pending)
                        return;
                    program_check_started = 1'b0;
                    program_pc++;
                end
                default: begin
                    fail($sformatf("testbench: unknown program word %016h", word));
                    program_running = 1'b0;
                end
            endcase
        end
    endtask

    initial begin
        forever begin
            wait (program_check_pending);
            reg_expect(program_check_address, program_check_value, "case program");
            program_check_pending = 1'b0;
        end
    end

    // CYCLE PROCESS
    always @(posedge core_clk) begin
        bit accepted;
        bit strobe;
        logic [7:0] count;
        bit program_strobe;
        logic [7:0] program_count;
        bit ready_next;
        cycle = cycle + 1;

        // CORE RESET
        if (!core_rst_n) begin
            if (!core_reset_seen)
                flush_scoreboard();
            core_reset_seen = 1'b1;
            core_active_from = NEVER;
            core_reset_edges++;
            if (spike_ready && (powered || core_reset_edges > 2))
                fail("spike_ready high during core reset");
            if (event_valid && (powered || core_reset_edges > 2))
                fail("event_valid high during core reset");
        end else if (core_reset_seen) begin
            powered = 1'b1;
            core_reset_edges = 0;
            core_reset_seen = 1'b0;
            core_active_from = cycle + 2;
        end

        strobed_count = pin_strobe_q ? pin_count_q : target_model;
        timestep_before = history_hi[(cycle + HISTORY - 2) % HISTORY];
        timestep_edge();
        if (full_neurons > 0)
            last_stall_possible = cycle;

        // INGRESS CHECKS
        if (core_rst_n && spike_ready && powered) begin
            if (cycle <= core_active_from)
                fail("spike_ready high before the core reset was released");
            else if (ingress_must_stop())
                fail($sformatf("spike_ready high while T is invalid or lags ts_count by two or more (T %0d, target %0d)",
                               timestep_hi, target_model));
        end
        // A cycle that follows one with spike_ready high is left out, because the engine
        // cannot know yet whether a spike was taken at that edge.
        if (core_rst_n && powered && !spike_ready && !ready_seen && must_accept())
            fail($sformatf("spike_ready low with the ingress buffer free and T %0d..%0d against target %0d",
                           timestep_lo, timestep_hi, target_model));
        if (ready_rule_on && core_rst_n && powered && spike_ready && !jump_ready_seen
            && 8'(strobed_count - timestep_before) >= 8'd2) begin
            jump_ready_seen = 1'b1;
            fail($sformatf("spike_ready high %0d edges after the strobe, with T at most %0d and the last ts_count %0d",
                           cycle - jump_edge, timestep_before, strobed_count));
        end
        ready_seen = spike_ready && core_rst_n;
        accepted = spike_valid && spike_ready && core_rst_n && powered;
        if (accepted) begin
            accept_spike(spike_axon, spike_stamp);
            void'(spike_queue.pop_front());
        end

        // EGRESS CHECKS
        if (core_rst_n && powered) begin
            if (event_valid && (!event_valid_previous || departed_previous))
                visible_since = cycle;
            if (event_valid_previous && !event_ready_previous && !core_reset_seen) begin
                if (!event_valid)
                    fail("event_valid fell without a transfer");
                else if (event_data !== event_data_previous)
                    fail($sformatf("event_data changed from %010h to %010h while event_ready was low",
                                   event_data_previous, event_data));
            end
            if (jump_watch && event_valid && cycle <= jump_quiet_until && !jump_early_seen) begin
                jump_early_seen = 1'b1;
                fail($sformatf("event_valid high %0d edges after the jump, before T can have stepped past timestep %0d",
                               cycle - jump_edge, jump_stamp[15:8]));
            end
            if (event_valid && event_ready)
                depart(event_data);
        end
        // PROMPT EXTRACTION
        // With the egress empty for 32 cycles, no entry that was surely in a heap and
        // surely due all that time may still be waiting.
        if (core_rst_n && powered && !event_valid) begin
            idle_cycles++;
            if (idle_cycles % 32 == 0)
                check_nothing_due();
        end else begin
            idle_cycles = 0;
        end

        event_valid_previous = event_valid && core_rst_n;
        event_ready_previous = event_ready;
        event_data_previous = event_data;
        departed_previous = event_valid && event_ready && core_rst_n;

        // PROGRAM AND DRIVERS
        program_strobe = 1'b0;
        program_count = 0;
        if (program_running)
            program_step(program_strobe, program_count);
        strobe = program_strobe;
        count = program_count;
        if (auto_period > 0) begin
            auto_timer++;
            if (auto_timer >= auto_period) begin
                auto_timer = 0;
                strobe = 1'b1;
                count = auto_count;
                auto_count++;
            end
        end
        if (strobe_request) begin
            strobe = 1'b1;
            count = strobe_request_count;
            strobe_request = 1'b0;
        end
        if (cycle + 1 == timed_strobe_edge) begin
            strobe = 1'b1;
            count = timed_count;
        end
        if (strobe) begin
            previous_strobe_count = last_strobe_count;
            last_strobe_count = count;
            ts_count <= count;
        end
        ts_strobe <= strobe;

        if (auto_source && spike_queue.size() < auto_depth) begin
            if (auto_random_axon)
                auto_axon_next = $urandom_range(0, auto_axons - 1);
            spike_queue.push_back({6'(auto_axon_next), last_strobe_count - auto_stamp_lag, 8'($urandom_range(0, 255))});
            auto_axon_next = (auto_axon_next + 1) % auto_axons;
        end
        if (cycle + 1 == timed_spike_edge)
            spike_queue.push_back(timed_spike);
        spike_valid <= spike_queue.size() != 0;
        if (spike_queue.size() != 0) begin
            spike_axon <= spike_queue[0][21:16];
            spike_stamp <= spike_queue[0][15:0];
        end

        case (ready_mode)
            1: ready_next = ((cycle + 1) % 16) != 7;
            2: ready_next = $urandom_range(0, 99) < ready_percent;
            default: ready_next = ready_level;
        endcase
        event_ready <= ready_next;
    end

    // REGISTER PORT CHECKS
    bit     reg_req_previous = 1'b0;
    bit     reg_ack_previous = 1'b0;
    longint core_reset_time = -1000000;

    always @(negedge core_rst_n)
        core_reset_time = $time;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_reset_edges++;
            if (reg_ack && (reg_powered || reg_reset_edges > 2))
                fail("reg_ack high during register-port reset");
        end else begin
            reg_powered = reg_reset_edges != 0 || reg_powered;
            reg_reset_edges = 0;
            if (reg_powered && reg_ack && !reg_ack_previous && !reg_req_previous)
                fail("reg_ack rose without a request");
            if (reg_powered && !reg_ack && reg_ack_previous && reg_req_previous && $time - core_reset_time > 2000)
                fail("reg_ack fell while reg_req was still high");
        end
        reg_req_previous = reg_req;
        reg_ack_previous = reg_ack && reg_rst_n;
    end

    // REGISTER HANDSHAKE TIMING
    // Edges are counted from the reg_clk edge at which the engine samples the new reg_req
    // level. Levels are taken at the falling edge, between the master's changes and the
    // engine's. Handshakes that start in a settle window or meet a reset are left out.
    longint reg_edge = 0;
    longint reg_low_edge = -1000;          // last reg_clk edge with reg_rst_n low
    real    core_low_ns = -1.0e9;          // last core_clk edge with core_rst_n low
    bit     monitor_req = 1'b0;
    bit     monitor_ack = 1'b0;
    longint request_edge = -1;
    real    request_ns;
    bit     request_table;
    bit     request_write;
    bit     request_checked = 1'b1;
    longint release_edge_seen = -1;
    longint ack_rise_edge = -1;            // edge at which reg_ack last rose
    int     register_latency = 0;          // last measured register read, reg_req high to reg_ack high

    always @(posedge core_clk)
        if (!core_rst_n)
            core_low_ns = $realtime;

    always @(posedge reg_clk)
        reg_edge++;

    always @(negedge reg_clk) begin
        int latency;
        bit quiet;
        if (!reg_rst_n)
            reg_low_edge = reg_edge + 1;
        quiet = reg_edge - reg_low_edge > 12 && $realtime - core_low_ns > 40 * core_period_ns;
        if (reg_ack && !monitor_ack)
            ack_rise_edge = reg_edge;
        if (reg_rst_n && reg_req && !monitor_req) begin
            request_edge = reg_edge + 1;
            request_ns = $realtime;
            request_table = reg_addr < 12'h800 && (reg_addr < 12'h200 || reg_addr >= 12'h400);
            request_write = reg_write;
            request_checked = !quiet;
        end
        if (reg_ack && !monitor_ack && !request_checked) begin
            request_checked = 1'b1;
            latency = int'(reg_edge - request_edge);
            if (quiet && request_ns - core_low_ns > 40 * core_period_ns && reg_low_edge < request_edge - 12) begin
                if (!request_table && reg_addr <= REG_CLAMPED && reg_addr >= REG_STATUS) begin
                    register_latency = latency;
                    if (latency < 4 || latency > 6)
                        fail($sformatf("register 0x%03h: reg_ack rose %0d reg_clk edges after reg_req, expected 4 to 6",
                                       reg_addr, latency));
                end else if (request_table && request_write) begin
                    if (latency < 4 || latency > 6)
                        fail($sformatf("table write 0x%03h: reg_ack rose %0d reg_clk edges after reg_req, expected 4 to 6",
                                       reg_addr, latency));
                end else if (request_table) begin
                    if (latency < 5 || latency > 7)
                        fail($sformatf("table read 0x%03h: reg_ack rose %0d reg_clk edges after reg_req, expected 5 to 7",
                                       reg_addr, latency));
                end else if (latency < 4 || latency > 7) begin
                    fail($sformatf("unmapped address 0x%03h: reg_ack rose %0d reg_clk edges after reg_req", reg_addr, latency));
                end
                if ($test$plusargs("trace_register"))
                    $display("register 0x%03h write %0d latency %0d", reg_addr, reg_write, latency);
            end
        end
        if (reg_rst_n && !reg_req && monitor_req)
            release_edge_seen = reg_edge + 1;
        if (!reg_ack && monitor_ack && quiet && release_edge_seen >= 0 && reg_low_edge < release_edge_seen) begin
            latency = int'(reg_edge - release_edge_seen);
            if (latency < 1 || latency > 3)
                fail($sformatf("reg_ack fell %0d reg_clk edges after reg_req, expected 1 to 3", latency));
        end
        monitor_req = reg_req && reg_rst_n;
        monitor_ack = reg_ack && reg_rst_n;
    end

    // SCAN OUTPUTS
    // Each scan_out is its chain's last flop gated by scan_mode alone, so it is judged through core resets
    // too. The sequences move scan_mode right at clock edges, before the gate has settled, so scan_out is
    // judged only when scan_mode was low at the edge before as well.
    bit functional_cycle = 1'b0;           // scan_mode was low at the previous core_clk edge

    always @(posedge core_clk) begin
        if (powered && functional_cycle && scan_mode === 1'b0 && scan_out !== 8'h00)
            fail($sformatf("scan_out is %02h in functional mode", scan_out));
        functional_cycle = scan_mode === 1'b0;
    end

    // WATCHDOG
    initial begin
        int limit_us;
        if (!$value$plusargs("timeout_us=%d", limit_us))
            limit_us = 4000;
        #(limit_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0d us", limit_us);
        $finish;
    end

    // COMMON SEQUENCES
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_drain(input int limit, input string what);
        int waited;
        waited = 0;
        while ((pending_total != 0 || spike_queue.size() != 0 || event_valid) && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        if (pending_total != 0 || spike_queue.size() != 0) begin
            fail($sformatf("%s: %0d events never left", what, pending_total));
            for (int n = 0; n < NEURONS; n++)
                foreach (pending[n][i])
                    if (i < 2)
                        $display("  pending neuron %0d compartment %0d weight %03h arrival %04h accepted at cycle %0d",
                                 n, pending[n][i].compartment, pending[n][i].weight, pending[n][i].arrival,
                                 pending[n][i].accept);
        end
    endtask

    task automatic strobe_now(input logic [7:0] count);
        @(posedge core_clk);
        strobe_request_count = count;
        strobe_request = 1'b1;
        @(posedge core_clk);
    endtask

    task automatic push_spike(input int axon, input logic [15:0] stamp);
        spike_queue.push_back({6'(axon), stamp});
    endtask

    task automatic run_case(input string name);
        int pc;
        int total;
        $readmemh({"tests/cases/", name, ".prog.hex"}, program_memory);
        $readmemh({"tests/cases/", name, ".expect.hex"}, expect_memory);
        pc = 0;
        while (program_memory[pc][63:56] == OP_WRITE_REG) begin
            reg_write_word(program_memory[pc][43:32], program_memory[pc][31:0]);
            pc++;
        end
        total = int'(expect_memory[0]);
        for (int n = 0; n < NEURONS; n++)
            expect_queue[n].delete();
        for (int i = 1; i <= total; i++)
            expect_queue[expect_memory[i][39:32]].push_back(i);
        expect_remaining = total;
        expect_active = 1'b1;
        ready_mode = 0;
        ready_level = 1'b1;
        $display("case %s: %0d table writes, %0d expected events", name, pc, total);
        @(posedge core_clk);
        program_pc = pc;
        program_running = 1'b1;
        wait (!program_running);
        wait_drain(6000, {"case ", name});
        wait_cycles(20);
        if (expect_remaining != 0) begin
            fail($sformatf("case %s: %0d events of the reference model never left", name, expect_remaining));
            for (int n = 0; n < NEURONS; n++)
                if (expect_queue[n].size() != 0)
                    $display("  neuron %0d still expects %010h", n, expect_memory[expect_queue[n][0]][39:0]);
        end
        expect_active = 1'b0;
    endtask

    task automatic random_tables(input int first_axon, input int axons, input int neurons [$],
                                 input int max_delay, input int max_dendrite);
        int neuron;
        int compartment;
        for (int a = first_axon; a < first_axon + axons; a++)
            for (int k = 0; k < 8; k++) begin
                neuron = neurons[$urandom_range(0, neurons.size() - 1)];
                compartment = $urandom_range(0, 3);
                load_synapse(a, k, neuron, compartment, $urandom_range(0, 4095), $urandom_range(0, max_delay));
                if (!dendrite_loaded[(neuron << 2) | compartment])
                    load_dendrite(neuron, compartment, $urandom_range(0, max_dendrite));
            end
    endtask

    task automatic load_every_neuron(input int max_delay, input int max_dendrite);
        int compartment;
        for (int a = 0; a < 32; a++)
            for (int k = 0; k < 8; k++) begin
                compartment = (a + k) % 4;
                load_synapse(a, k, a * 8 + k, compartment, $urandom_range(0, 4095), $urandom_range(0, max_delay));
                load_dendrite(a * 8 + k, compartment, $urandom_range(0, max_dendrite));
            end
    endtask

    // WORKLOAD
    task automatic run_workload();
        logic [15:0] sweep_stamp [32];
        longint window_start;
        longint window_cycles;
        real start_ns;
        real end_ns;

        // Entry k of axon a feeds neuron 8a + k, so a source that cycles over the
        // 32 axons gives every neuron one event per 512 cycles and no heap fills.
        load_every_neuron(48, 16);

        auto_count = 8'd10;
        auto_timer = 0;
        auto_period = 64;
        wait_cycles(140);

        // A stall at the start leaves a backlog of due events, so that the
        // extracts never run dry while the window is measured.
        ready_mode = 0;
        ready_level = 1'b0;
        auto_axons = 32;
        auto_source = 1'b1;
        wait_cycles(400);
        ready_mode = 1;
        wait_cycles(1200);
        while ((cycle % 64) != 0)
            @(posedge core_clk);

        window_start = cycle;
        start_ns = $realtime;
        window_spikes = 0;
        window_events = 0;
        window_open = 1'b1;
        wait_cycles(4096);
        window_open = 1'b0;
        end_ns = $realtime;
        window_cycles = cycle - window_start;
        $display("FIGURE cycles_per_spike %0.3f", real'(window_cycles) / real'(window_spikes));
        $display("FIGURE cycles_per_event %0.3f", real'(window_cycles) / real'(window_events));
        $display("FIGURE load_start_ns %0.1f", start_ns);
        $display("FIGURE load_end_ns %0.1f", end_ns);
        if (window_spikes * 16 < window_cycles)
            fail($sformatf("%0d spikes accepted in %0d cycles, fewer than one per 16", window_spikes, window_cycles));
        if (window_events * 2 < window_cycles)
            fail($sformatf("%0d events left in %0d cycles, fewer than one per 2", window_events, window_cycles));

        // IDLE
        auto_source = 1'b0;
        ready_mode = 0;
        ready_level = 1'b1;
        wait_drain(4000, "workload");
        wait_cycles(200);
        start_ns = $realtime;
        wait_cycles(2000);
        end_ns = $realtime;
        if (event_valid || pending_total != 0)
            fail("the idle window was not idle");
        $display("FIGURE idle_start_ns %0.1f", start_ns);
        $display("FIGURE idle_end_ns %0.1f", end_ns);

        // ONE SPIKE PER STROBE
        // Every neuron then gets events with the egress idle in between, so that an
        // entry that falls due but is not extracted stands out.
        // The second pass repeats each stamp fraction with the other parity of its
        // timestep, so that every neuron sees arrivals of both parities.
        auto_period = 96;
        for (int pass = 0; pass < 2; pass++)
            for (int a = 0; a < 32; a++) begin
                if (pass == 0)
                    sweep_stamp[a] = {last_strobe_count, 8'($urandom_range(0, 255))};
                else
                    sweep_stamp[a] = {last_strobe_count - 8'((last_strobe_count - sweep_stamp[a][15:8] + 1) % 2),
                                      sweep_stamp[a][7:0]};
                push_spike(a, sweep_stamp[a]);
                wait_cycles(96);
            end
        wait_drain(2000, "one spike per strobe");
    endtask

    // ARBITER
    // Entry k of axon a (a < 32) feeds neuron 8a + k with a synaptic delay of a + 2
    // timesteps and less than half a timestep of fine delay, so a spike stamped on a whole
    // timestep puts all eight arrivals in one timestep. Axon 40 + g sends four entries each
    // to two neurons of the sixteen-neuron block g, with almost no delay.
    int pair_first [16];
    int pair_second [16];

    function automatic int slot_compartment(input int neuron);
        return (neuron / 8 + neuron % 8) % 4;
    endfunction

    task automatic load_arbiter_tables();
        int neuron;
        for (int a = 0; a < 32; a++)
            for (int k = 0; k < 8; k++) begin
                neuron = a * 8 + k;
                load_synapse(a, k, neuron, slot_compartment(neuron), $urandom_range(0, 4095), (a + 2) * 16 + k % 4);
                load_dendrite(neuron, slot_compartment(neuron), k % 4);
            end
        for (int g = 0; g < 16; g++) begin
            pair_first[g] = 16 * g + (g * 5) % 16;
            pair_second[g] = 16 * g + (g * 5 + 7) % 16;
            for (int k = 0; k < 8; k++) begin
                neuron = (k < 4) ? pair_first[g] : pair_second[g];
                load_synapse(40 + g, k, neuron, slot_compartment(neuron), $urandom_range(0, 4095), k % 4);
            end
        end
    endtask

    task automatic settle_timestep(input logic [7:0] count);
        strobe_now(count);
        wait_cycles(8 * int'(8'(count - timestep_lo)) + 40);
        if (timestep_lo != count || timestep_hi != count)
            fail($sformatf("testbench: T did not settle at %0d", count));
    endtask

    // One pass: every neuron holds one entry that is not yet due, in its own timestep
    // (spread 0) or up to 32 timesteps ahead, while the sixteen pairs drain. Every extract
    // slot must carry an event, and the two neurons of a pair must alternate. The other
    // entries then fall due one timestep at a time with the egress idle.
    task automatic arbiter_pass(input logic [7:0] base, input bit spread, input int pass);
        int ahead [32];
        int last_ahead;
        int remaining [NEURONS];
        int busy_neurons;
        int previous [16];
        int n;
        longint stop;
        settle_timestep(base);
        last_ahead = 1;
        for (int a = 0; a < 32; a++) begin
            ahead[a] = spread ? 1 + (a * 7 + pass * 3) % (a + 2) : 1;
            if (ahead[a] > last_ahead)
                last_ahead = ahead[a];
            push_spike(a, {8'(base + ahead[a] - (a + 2)), 8'h00});
        end
        for (int g = 0; g < 16; g++)
            push_spike(40 + g, {base, 8'h00});
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        wait_cycles(40);

        // PAIRS DRAIN
        for (int i = 0; i < NEURONS; i++)
            remaining[i] = 0;
        for (int g = 0; g < 16; g++) begin
            remaining[pair_first[g]] = 4;
            remaining[pair_second[g]] = 4;
            previous[g] = -1;
        end
        departure_log_neuron.delete();
        departure_log_cycle.delete();
        departure_log_on = 1'b1;
        strobe_now(base + 8'd1);
        stop = cycle + 1000;
        while (departure_log_neuron.size() < 128 && cycle < stop)
            @(posedge core_clk);
        departure_log_on = 1'b0;
        if (departure_log_neuron.size() < 128)
            fail($sformatf("pass %0d: %0d of 128 due pair events left", pass, departure_log_neuron.size()));
        busy_neurons = 32;
        foreach (departure_log_neuron[i]) begin
            n = departure_log_neuron[i];
            if (remaining[n] == 0) begin
                fail($sformatf("pass %0d: neuron %0d left before it was due", pass, n));
                break;
            end
            if (i > 0 && busy_neurons >= 8 && departure_log_cycle[i] - departure_log_cycle[i - 1] != 2) begin
                fail($sformatf("pass %0d: %0d cycles between events with %0d neurons due and the egress free",
                               pass, departure_log_cycle[i] - departure_log_cycle[i - 1], busy_neurons));
                break;
            end
            if (remaining[pair_first[n / 16]] > 0 && remaining[pair_second[n / 16]] > 0 && previous[n / 16] == n) begin
                fail($sformatf("pass %0d: neuron %0d sent twice while neuron %0d was due", pass, n,
                               n == pair_first[n / 16] ? pair_second[n / 16] : pair_first[n / 16]));
                break;
            end
            previous[n / 16] = n;
            remaining[n]--;
            if (remaining[n] == 0)
                busy_neurons--;
        end

        // EVERY NEURON FALLS DUE
        for (int t = 2; t <= last_ahead + 1; t++) begin
            strobe_now(base + 8'(t));
            wait_cycles(spread ? 80 : 700);
        end
        wait_drain(2000, $sformatf("arbiter pass %0d", pass));
    endtask

    // A root held by an egress stall ages until it is 33 timesteps old, and then T stops. With every_neuron
    // set, each neuron holds a root of the same arrival stamp, and no neuron may stop T earlier.
    task automatic stale_hold(input logic [7:0] base, input bit every_neuron);
        logic [31:0] data;
        settle_timestep(base);
        ready_mode = 0;
        ready_level = 1'b0;
        if (every_neuron)
            for (int a = 0; a < 32; a++)
                push_spike(a, {8'(base - (a + 2)), 8'h00});
        else
            push_spike(40, {base, 8'h00});
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        wait_cycles(40);
        strobe_now(base + 8'd1);
        wait_cycles(40);
        strobe_now(base + 8'd40);
        wait_cycles(8 * 40 + 100);
        for (int i = 0; i < 2; i++) begin
            reg_read_word(REG_STATUS, data);
            if (data[15:8] != 8'(base + 33) || data[2:0] != 3'b111)
                fail($sformatf("STATUS %08h with a root held since T %0d, expected T %0d, stale, lagging and loaded",
                               data, base + 1, 8'(base + 33)));
            wait_cycles(100);
        end
        ready_level = 1'b1;
        wait_drain(1000, "stale hold");
        wait_cycles(8 * 8 + 40);
        reg_read_word(REG_STATUS, data);
        if (data[15:8] != 8'(base + 40) || data[2:0] != 3'b001)
            fail($sformatf("STATUS %08h after the stale hold, expected T %0d", data, 8'(base + 40)));
    endtask

    // EVERY NEURON ALONE
    // Axon a sends four entries to neuron 128 h + 2 a and four to the next neuron, whose delay is
    // one timestep longer, with 2 (a mod 32) timesteps between axons. Fired together, 32 axons
    // leave each of their neurons due alone for one timestep with four entries, which must leave
    // two cycles apart. The arbiter masks one neuron at a time out of a pick, so each neuron is
    // tried on its own.
    function automatic int lone_neuron(input int half, input int axon, input int second);
        return 128 * half + 2 * axon + second;
    endfunction

    task automatic load_lone_tables(input int half);
        int neuron;
        for (int a = 0; a < 64; a++)
            for (int k = 0; k < 8; k++) begin
                neuron = lone_neuron(half, a, k / 4);
                load_synapse(a, k, neuron, slot_compartment(neuron), $urandom_range(0, 4095),
                             (2 * (a % 32) + k / 4) * 16);
            end
    endtask

    task automatic lone_neurons(input int half, input int batch);
        logic [7:0] base;
        int neuron;
        longint stop;
        bit back_to_back;
        string text;
        base = last_strobe_count;
        settle_timestep(base);
        for (int a = 32 * batch; a < 32 * batch + 32; a++)
            push_spike(a, {base, 8'h00});
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        wait_cycles(40);
        for (int step = 1; step <= 64; step++) begin
            neuron = lone_neuron(half, 32 * batch + (step - 1) / 2, (step - 1) % 2);
            departure_log_neuron.delete();
            departure_log_cycle.delete();
            departure_log_on = 1'b1;
            strobe_now(base + 8'(step));
            stop = cycle + 200;
            while (departure_log_neuron.size() < 4 && cycle < stop)
                @(posedge core_clk);
            wait_cycles(4);
            departure_log_on = 1'b0;
            back_to_back = departure_log_neuron.size() == 4;
            text = "";
            foreach (departure_log_neuron[i]) begin
                text = {text, $sformatf(" %0d at +%0d", departure_log_neuron[i], departure_log_cycle[i] - departure_log_cycle[0])};
                if (departure_log_neuron[i] != neuron || (i > 0 && departure_log_cycle[i] - departure_log_cycle[i - 1] != 2))
                    back_to_back = 1'b0;
            end
            if (!back_to_back)
                fail($sformatf("neuron %0d alone due with four entries, events of neurons%s", neuron, text));
        end
        wait_drain(1000, $sformatf("neurons alone, half %0d batch %0d", half, batch));
    endtask

    // SPIKES ACROSS A JUMP OF TS_COUNT
    // From a settled T, a strobe at edge s moves ts_count `jump` steps ahead, and a spike on axon 0
    // stamped with the new count is offered from s + offset and held. spike_ready is judged at
    // every edge against the lag of T, taken at its fastest, behind the last ts_count. Taken while
    // T still lags, the stamp would read as up to 239 timesteps old and be clamped, so the eight
    // events must carry the stamp as sent with late clear, and none may show before T can have
    // stepped past the stamp's timestep. The next strobe comes once T has caught up.
    localparam int JUMP_NEURON = 150;

    task automatic load_jump_table();
        for (int k = 0; k < 8; k++)
            load_synapse(0, k, JUMP_NEURON, k % 4, $urandom_range(0, 4095), 0);
        for (int c = 0; c < 4; c++)
            load_dendrite(JUMP_NEURON, c, 0);
    endtask

    task automatic count_jump(input int jump, input int offset);
        logic [7:0] base;
        longint strobe_edge;
        base = last_strobe_count;
        settle_timestep(base);
        strobe_edge = cycle + 4;
        timed_count = base + 8'(jump);
        jump_stamp = {timed_count, 8'ha4};
        timed_spike = {6'd0, jump_stamp};
        jump_neuron = JUMP_NEURON;
        jump_ready_seen = 1'b0;
        jump_early_seen = 1'b0;
        jump_quiet_until = strobe_edge + 2 + 8 * jump;
        jump_edge = strobe_edge;
        timed_strobe_edge = strobe_edge;
        timed_spike_edge = strobe_edge + offset;
        jump_watch = 1'b1;
        ready_rule_on = 1'b1;
        while (cycle < strobe_edge + 2 + 8 * (jump - 1))
            @(posedge core_clk);

        // T CAUGHT UP
        timed_count = timed_count + 8'd1;
        timed_strobe_edge = cycle + 2;
        wait_drain(600, $sformatf("jump of %0d with the spike from edge s + %0d", jump, offset));
        jump_watch = 1'b0;
        ready_rule_on = 1'b0;
    endtask

    // FIRST STROBE AFTER A CORE RESET
    // The run starts just after a core reset. The first strobe loads T = 0, the value
    // that T holds in reset, so only its valid bit changes. A spike stamped 255.0 on
    // axon 40 is then already due on arrival, and its first event must reach the egress
    // register at 14 + w and show event_valid at 15 + w (Due path and egress).
    task automatic first_strobe_due();
        longint accepted_at;
        longint departed_before;
        longint waited;
        strobe_now(8'd0);
        wait_cycles(12);
        if (timestep_lo != 8'd0 || timestep_hi != 8'd0)
            fail("testbench: T did not load 0 at the first strobe");
        departed_before = departed_events;
        push_spike(40, {8'hff, 8'h00});
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        accepted_at = last_accept;
        waited = 0;
        while (departed_events == departed_before && waited < 200) begin
            @(posedge core_clk);
            waited++;
        end
        if (departed_events == departed_before)
            fail("first strobe after core reset: an event already due never left");
        else if (visible_since - accepted_at > 16 || visible_since - accepted_at < 15)
            fail($sformatf("first strobe after core reset: event_valid rose %0d cycles after acceptance, expected 15 + w (at most 16)",
                           visible_since - accepted_at));
        wait_drain(1000, "first strobe after core reset");
    endtask

    // SUBTREE COUNTS OF ONE GROUP
    // Neuron 244 holds three entries when neuron 250 of the same sixteen-neuron group
    // takes one, then fills to seven. Its heap must take exactly seven entries (an eighth
    // waits and the ingress buffer fills), and all of them must leave once, in order.
    task automatic group_counts(input logic [7:0] base);
        int first_fine [3];
        int second_fine [4];
        int other [8];
        first_fine = '{10, 2, 6};
        second_fine = '{12, 0, 8, 4};
        for (int j = 0; j < 8; j++)
            other[j] = 16 * j + 1 + j;
        // axon 56: three entries to 244, one to 250, four elsewhere
        for (int k = 0; k < 8; k++) begin
            if (k < 3)
                load_synapse(56, k, 244, slot_compartment(244), $urandom_range(0, 4095), 80 + first_fine[k]);
            else if (k == 3)
                load_synapse(56, k, 250, slot_compartment(250), $urandom_range(0, 4095), 80 + 5);
            else
                load_synapse(56, k, other[k], slot_compartment(other[k]), $urandom_range(0, 4095), 80 + k);
        end
        // axon 57: four more to 244, then a write to 250 and three elsewhere
        for (int k = 0; k < 8; k++) begin
            if (k < 4)
                load_synapse(57, k, 244, slot_compartment(244), $urandom_range(0, 4095), 80 + second_fine[k]);
            else if (k == 4)
                load_synapse(57, k, 250, slot_compartment(250), $urandom_range(0, 4095), 80 + 9);
            else
                load_synapse(57, k, other[k], slot_compartment(other[k]), $urandom_range(0, 4095), 80 + k + 1);
        end
        // axon 58: an eighth entry to 244 first, the rest elsewhere
        for (int k = 0; k < 8; k++)
            if (k == 0)
                load_synapse(58, k, 244, slot_compartment(244), $urandom_range(0, 4095), 80 + 1);
            else
                load_synapse(58, k, other[k], slot_compartment(other[k]), $urandom_range(0, 4095), 80 + 3);
        // axon 59: one entry to each of eight neurons outside group 15
        for (int k = 0; k < 8; k++)
            load_synapse(59, k, other[k], slot_compartment(other[k]), $urandom_range(0, 4095), 80 + 7);

        settle_timestep(base);
        ready_mode = 0;
        ready_level = 1'b1;
        push_spike(56, {base, 8'h00});
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        wait_cycles(40);
        push_spike(57, {base, 8'h00});
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        wait_cycles(40);
        if (pending_count[244] != 7)
            fail($sformatf("testbench: neuron 244 holds %0d entries, expected 7", pending_count[244]));

        // Seven entries fill the heap exactly, so a spike that misses neuron 244 still goes in.
        push_spike(59, {base, 8'h00});
        wait_cycles(60);
        if (spike_queue.size() != 0)
            fail("neuron 244 holds seven entries: a spike for other neurons was not accepted");
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        wait_cycles(40);

        // An eighth entry must wait, so expansion stops and the two-entry buffer fills.
        push_spike(58, {base, 8'h00});
        for (int i = 0; i < 3; i++)
            push_spike(59, {base, 8'h00});
        wait_cycles(200);
        if (spike_queue.size() == 0)
            fail("neuron 244 took an eighth entry: spike_ready stayed high with its heap full");

        // All of it falls due.
        strobe_now(base + 8'd6);
        wait_drain(3000, "group counts");
        wait_cycles(40);
    endtask

    task automatic run_arbiter();
        int large_jumps [4] = '{20, 40, 60, 100};
        load_arbiter_tables();
        auto_period = 0;
        ready_mode = 0;
        ready_level = 1'b1;
        first_strobe_due();
        arbiter_pass(8'h7e, 1'b0, 0);
        arbiter_pass(8'hfb, 1'b1, 1);
        arbiter_pass(8'($urandom_range(40, 90)), 1'b0, 2);
        stale_hold(last_strobe_count + 8'd2, 1'b0);

        // The two holds of every neuron are 44 timesteps apart, so the stamps differ in their low bits.
        stale_hold(last_strobe_count + 8'd2, 1'b1);
        stale_hold(last_strobe_count + 8'd4, 1'b1);
        group_counts(last_strobe_count + 8'd2);

        // JUMPS OF TS_COUNT
        load_jump_table();
        foreach (large_jumps[i]) begin
            count_jump(large_jumps[i], 1);
            count_jump(large_jumps[i], 2);
        end
        for (int jump = 2; jump <= 17; jump++)
            count_jump(jump, 2 - jump % 2);

        // EVERY NEURON ALONE
        for (int half = 0; half < 2; half++) begin
            load_lone_tables(half);
            for (int batch = 0; batch < 2; batch++)
                lone_neurons(half, batch);
        end
    endtask

    // LATENCY
    // The figures are located from the ports by stepping T against an uncontended spike on axon 0.
    // A strobe sampled at edge s steps a settled T at s + 2. An arrival is clamped against T as it
    // stands two edges before its insert issues, and both event flags are fixed against T as it
    // stands one edge after the extract issues, one edge after the extract request. The egress
    // register loads at the edge before event_valid shows. Swept against the acceptance edge, the
    // last strobe offset that still clamps entry 0 puts the insert issue four edges later, and the
    // last one that still sets late puts the extract issue one edge later. Both acceptance parities
    // are swept, because the front end waits one cycle at one of them.
    localparam int CLAMP_FIRST = 0;
    localparam int CLAMP_LAST = 7;
    localparam int LATE_FIRST = 5;
    localparam int LATE_LAST = 14;

    // One spike stamped `age` timesteps back, taken at an edge of the given parity, and a strobe
    // of T + 1 at `offset` edges after it. Returns what entry 0's event shows. Its event is taken
    // by neuron, before the scoreboard's match, so that a wrong stamp still reaches the sweep.
    task automatic latency_trial(input logic [7:0] age, input logic [7:0] fraction, input int parity,
                                 input int offset, output logic [7:0] base, output bit seen,
                                 output longint visible, output logic [15:0] stamp, output bit late);
        longint accept_edge;
        longint stop;
        wait_drain(400, "latency sweep");
        wait_cycles(16);
        base = last_strobe_count;
        if (timestep_lo != base || timestep_hi != base)
            fail($sformatf("testbench: T is not settled at %0d before a latency trial", base));
        accept_edge = cycle + 4;
        if (accept_edge % 2 != parity)
            accept_edge++;
        timed_spike = {6'd0, 8'(base - age), fraction};
        timed_spike_edge = accept_edge;
        timed_count = base + 8'd1;
        timed_strobe_edge = accept_edge + offset;
        probe_neuron = synapse_mirror[0][31:24];
        probe_seen = 1'b0;
        probe_on = 1'b1;
        stop = accept_edge + 200;
        while (!probe_seen && cycle < stop)
            @(posedge core_clk);
        probe_on = 1'b0;
        seen = probe_seen;
        visible = -1;
        stamp = 16'h0;
        late = 1'b0;
        if (!probe_seen) begin
            fail($sformatf("latency trial at offset %0d: entry 0 of axon 0 never left", offset));
            return;
        end
        if (probe_accept != accept_edge)
            fail($sformatf("testbench: the trial spike was taken at cycle %0d, not %0d", probe_accept, accept_edge));
        visible = probe_visible - probe_accept;
        stamp = probe_stamp;
        late = probe_late;
    endtask

    // The last offset of a sweep whose result holds up to it and never after, or -1.
    function automatic int sweep_edge(input bit held [$], input int first);
        int count;
        count = 0;
        while (count < held.size() && held[count])
            count++;
        if (count == 0 || count == held.size())
            return -1;
        for (int i = count; i < held.size(); i++)
            if (held[i])
                return -1;
        return first + count - 1;
    endfunction

    function automatic string sweep_text(input bit held [$]);
        string text;
        text = "";
        foreach (held[i])
            text = {text, held[i] ? "1" : "0"};
        return text;
    endfunction

    task automatic run_latency();
        logic [31:0] model_figures [5];
        bit          clamped [2][$];
        bit          late [2][$];
        longint      visible [2];
        longint      trial_visible;
        logic [7:0]  base;
        logic [15:0] stamp;
        bit          seen;
        bit          flag;
        bit          measured;
        int          clamp_edge;
        int          late_edge;
        int          extract [2];
        int          ingress_latency;
        int          extract_latency;
        $readmemh("tests/cases/latency.figures.hex", model_figures);
        run_case("latency");

        // END TO END AND HEAP SLOT
        // The heap slot is the widest spacing of the seven due events of neuron 40, which leave
        // back to back.
        $display("FIGURE heap_slot %0d", slot_max);
        $display("end-to-end latency %0d to %0d cycles, model %0d to %0d", end_to_end_min, end_to_end_max,
                 model_figures[3], model_figures[4]);
        if (slot_count != 7)
            fail($sformatf("saw %0d events of neuron 40, expected 7", slot_count));
        if (slot_max != longint'(model_figures[2]))
            fail($sformatf("heap_slot %0d differs from the model's %0d", slot_max, model_figures[2]));
        if (end_to_end_min != longint'(model_figures[3]) || end_to_end_max != longint'(model_figures[4]))
            fail("end-to-end latency differs from the model's");

        // SWEEPS
        measured = 1'b1;
        settle_timestep(last_strobe_count);
        for (int parity = 0; parity < 2; parity++) begin
            visible[parity] = -1;
            for (int offset = CLAMP_FIRST; offset <= CLAMP_LAST; offset++) begin
                latency_trial(8'd32, 8'h80, parity, offset, base, seen, trial_visible, stamp, flag);
                if (!seen) begin
                    measured = 1'b0;
                    clamped[parity].push_back(1'b0);
                    continue;
                end
                if (stamp == {8'(base - 31), 8'h00})
                    clamped[parity].push_back(1'b1);
                else if (stamp == {8'(base - 32), 8'h80})
                    clamped[parity].push_back(1'b0);
                else begin
                    fail($sformatf("clamp trial at offset %0d: entry 0 left stamped %04h, neither %02h80 nor %02h00",
                                   offset, stamp, 8'(base - 32), 8'(base - 31)));
                    measured = 1'b0;
                    clamped[parity].push_back(1'b0);
                end
                if (visible[parity] < 0)
                    visible[parity] = trial_visible;
                else if (trial_visible != visible[parity])
                    fail($sformatf("acceptance parity %0d: event_valid rose %0d edges after acceptance, %0d before",
                                   parity, trial_visible, visible[parity]));
            end
            for (int offset = LATE_FIRST; offset <= LATE_LAST; offset++) begin
                latency_trial(8'd1, 8'h40, parity, offset, base, seen, trial_visible, stamp, flag);
                if (!seen) begin
                    measured = 1'b0;
                    late[parity].push_back(1'b0);
                    continue;
                end
                if (stamp != {8'(base - 1), 8'h40}) begin
                    fail($sformatf("late trial at offset %0d: entry 0 left stamped %04h, expected %02h40",
                                   offset, stamp, 8'(base - 1)));
                    measured = 1'b0;
                end
                late[parity].push_back(flag);
                if (visible[parity] < 0)
                    visible[parity] = trial_visible;
                else if (trial_visible != visible[parity])
                    fail($sformatf("acceptance parity %0d: event_valid rose %0d edges after acceptance, %0d before",
                                   parity, trial_visible, visible[parity]));
            end
        end

        // FIGURES
        for (int parity = 0; parity < 2; parity++) begin
            clamp_edge = sweep_edge(clamped[parity], CLAMP_FIRST);
            late_edge = sweep_edge(late[parity], LATE_FIRST);
            $display("acceptance parity %0d: clamped %s, late %s at strobe offsets %0d to %0d and %0d to %0d", parity,
                     sweep_text(clamped[parity]), sweep_text(late[parity]), CLAMP_FIRST, CLAMP_LAST, LATE_FIRST, LATE_LAST);
            if (clamp_edge < 0) begin
                fail($sformatf("acceptance parity %0d: no strobe offset of %0d to %0d separates clamped from unclamped arrivals",
                               parity, CLAMP_FIRST, CLAMP_LAST));
                measured = 1'b0;
            end
            if (late_edge < 0) begin
                fail($sformatf("acceptance parity %0d: no strobe offset of %0d to %0d separates late from on-time events",
                               parity, LATE_FIRST, LATE_LAST));
                measured = 1'b0;
            end
            located_insert[parity] = clamp_edge + 4;
            located_issue[parity] = late_edge + 1;
            located_register[parity] = visible[parity] - 1;
            extract[parity] = int'(visible[parity]) - located_issue[parity];
            if (measured)
                $display("acceptance parity %0d: insert issue at +%0d, extract issue at +%0d, egress register at +%0d",
                         parity, located_insert[parity], located_issue[parity], located_register[parity]);
        end
        if (!measured)
            return;
        ingress_latency = located_insert[0] > located_insert[1] ? located_insert[0] : located_insert[1];
        extract_latency = extract[0] > extract[1] ? extract[0] : extract[1];
        $display("FIGURE ingress_latency %0d", ingress_latency);
        $display("FIGURE extract_latency %0d", extract_latency);
        if (ingress_latency != int'(model_figures[0]))
            fail($sformatf("ingress_latency %0d differs from the model's %0d", ingress_latency, model_figures[0]));
        if (extract_latency != int'(model_figures[1]))
            fail($sformatf("extract_latency %0d differs from the model's %0d", extract_latency, model_figures[1]));
        if ((visible[0] < visible[1] ? visible[0] : visible[1]) != longint'(model_figures[3])
            || (visible[0] > visible[1] ? visible[0] : visible[1]) != longint'(model_figures[4]))
            fail($sformatf("end-to-end latency %0d and %0d in the sweeps, model %0d to %0d", visible[0], visible[1],
                           model_figures[3], model_figures[4]));
    endtask

    // RANDOM TRAFFIC
    task automatic random_traffic(input int cycles, input int axon_first, input int axon_count,
                                  input int old_percent, input int stall_percent, input int jump_percent);
        longint stop;
        int gap;
        int period;
        int next_strobe;
        int old_age;
        logic [7:0] count;
        stop = cycle + cycles;
        count = last_strobe_count;
        period = $urandom_range(12, 48);
        next_strobe = period;
        ready_mode = 2;
        ready_percent = 90;
        while (cycle < stop) begin
            if ($urandom_range(0, 99) < 35 && spike_queue.size() < 3) begin
                old_age = ($urandom_range(0, 99) < old_percent) ? $urandom_range(20, 70) : $urandom_range(0, 2);
                push_spike($urandom_range(axon_first, axon_first + axon_count - 1),
                           {8'(last_strobe_count - old_age), 8'($urandom_range(0, 255))});
            end
            gap = $urandom_range(1, 12);
            wait_cycles(gap);
            next_strobe -= gap;
            if (next_strobe <= 0) begin
                count = last_strobe_count + (($urandom_range(0, 99) < jump_percent) ? 2 : 1);
                strobe_now(count);
                period = $urandom_range(12, 60);
                next_strobe = period;
                if ($urandom_range(0, 99) < stall_percent) begin
                    ready_mode = 0;
                    ready_level = 1'b0;
                end else begin
                    ready_mode = 2;
                    ready_percent = $urandom_range(60, 100);
                end
            end
        end
        ready_mode = 0;
        ready_level = 1'b1;
        for (int i = 0; i < 80 && (pending_total != 0 || spike_queue.size() != 0); i++) begin
            strobe_now(last_strobe_count + 1);
            wait_cycles(40);
        end
    endtask

    // SUSTAINED RATE OVER A POOL
    // Entry k of axon a feeds pool[(a + k) mod size] with no delay, and the router offers a spike
    // on a random axon of 0 to 7 at the edge after each transfer, stamped one timestep before
    // ts_count, so that every entry is due on arrival. Whatever the pool, the engine must take
    // one spike per 16 cycles and send one event per 2 cycles.
    task automatic pool_rate(input int pool [$], input int start_cycles, input int window_cycles);
        string name;
        longint window_start;
        longint measured;
        name = "pool";
        foreach (pool[i])
            name = {name, $sformatf(" %0d", pool[i])};
        for (int a = 0; a < 8; a++)
            for (int k = 0; k < 8; k++)
                load_synapse(a, k, pool[(a + k) % pool.size()], k % 4, $urandom_range(0, 4095), 0);
        foreach (pool[i])
            for (int c = 0; c < 4; c++)
                load_dendrite(pool[i], c, 0);

        // FULL LOAD
        ready_mode = 0;
        ready_level = 1'b1;
        auto_count = last_strobe_count + 8'd1;
        auto_timer = 0;
        auto_period = 3000;
        auto_axons = 8;
        auto_random_axon = 1'b1;
        auto_depth = 1;
        auto_stamp_lag = 8'd1;
        auto_source = 1'b1;
        wait_cycles(start_cycles);
        window_start = cycle;
        window_spikes = 0;
        window_events = 0;
        window_open = 1'b1;
        wait_cycles(window_cycles);
        window_open = 1'b0;
        measured = cycle - window_start;
        $display("%s: %0.3f cycles a spike, %0.3f cycles an event over %0d cycles", name,
                 real'(measured) / real'(window_spikes), real'(measured) / real'(window_events), measured);
        if (window_spikes * 16 < measured)
            fail($sformatf("%s: %0d spikes accepted in %0d cycles, fewer than one per 16", name, window_spikes, measured));
        if (window_events * 2 < measured)
            fail($sformatf("%s: %0d events left in %0d cycles, fewer than one per 2", name, window_events, measured));

        // DRAIN
        auto_source = 1'b0;
        auto_period = 0;
        auto_random_axon = 1'b0;
        auto_depth = 2;
        auto_stamp_lag = 8'd0;
        wait_drain(2000, name);
    endtask

    // SAME-NEURON BURSTS
    task automatic run_bursts();
        int neurons [$];
        neurons = '{200, 201};
        random_tables(40, 6, neurons, 24, 8);
        strobe_now(last_strobe_count + 1);
        wait_cycles(20);
        random_traffic(6000, 40, 6, 0, 0, 0);
        wait_drain(6000, "same-neuron bursts");
    endtask

    // RANDOM SOAK
    task automatic run_soak();
        int neurons [$];
        neurons = '{3, 17, 64, 130, 200, 255};
        random_tables(0, 16, neurons, 160, 255);
        strobe_now(last_strobe_count + 1);
        wait_cycles(20);
        random_traffic(14000, 0, 16, 6, 4, 8);
        wait_drain(8000, "random soak");
    endtask

    // CORE RESET
    // A synapse read with a core reset asserted some core_clk edges and then some ns after reg_req rises
    task automatic read_across_core_reset(input int edges, input real delay_ns, input logic [11:0] address);
        logic [31:0] data;
        fork
            begin
                reg_read_word(address, data);
                if (data !== synapse_mirror[address[8:0]])
                    fail($sformatf("read with a core reset %0d edges and %0.1f ns after reg_req returned %08h, expected %08h",
                                   edges, delay_ns, data, synapse_mirror[address[8:0]]));
            end
            begin
                wait (reg_req);
                wait_cycles(edges);
                #(delay_ns);
                core_rst_n = 1'b0;
                #30;
                core_rst_n = 1'b1;
            end
        join
        wait_cycles(20);
    endtask

    task automatic run_core_reset();
        logic [31:0] data;
        bit read_done;

        // SETTLE WINDOW, AT EACH CLOCK PHASE
        for (int scan = 0; scan < 2; scan++)
            for (int phase = 0; phase < 3; phase++)
                core_settle_check(scan[0], phase);

        // Synaptic delays of 20 to 64 timesteps keep an entry in every heap at the reset.
        for (int a = 0; a < 32; a++)
            for (int k = 0; k < 8; k++) begin
                load_synapse(a, k, a * 8 + k, (a + k) % 4, $urandom_range(0, 4095), $urandom_range(320, 1023));
                load_dendrite(a * 8 + k, (a + k) % 4, $urandom_range(0, 255));
            end
        for (int k = 0; k < 8; k++) begin
            load_synapse(32, k, 70 + k, 0, 12'h800 + k, 160);
            load_dendrite(70 + k, 0, 0);
            load_synapse(33, k, 80 + k, 0, 12'h900 + k, 0);
            load_dendrite(80 + k, 0, 0);
        end

        // TRAFFIC BEFORE THE RESET
        auto_count = 8'd170;
        auto_period = 24;
        wait_cycles(40);
        ready_mode = 2;
        ready_percent = 80;
        auto_axons = 32;
        auto_axon_next = 0;
        auto_source = 1'b1;
        while (last_strobe_count != 8'd195)
            @(posedge core_clk);
        push_spike(33, {8'd155, 8'h00});
        while (last_strobe_count != 8'd200)
            @(posedge core_clk);
        reg_read_word(REG_CLAMPED, data);
        if (data == 0)
            fail("CLAMPED is zero after an old spike was clamped");
        wait_cycles(11);
        for (int n = 0; n < NEURONS; n++)
            if (pending_count[n] == 0)
                fail($sformatf("testbench: neuron %0d holds nothing at the core reset", n));

        // RESET IN MID-TRAFFIC, WITH A READ WAITING
        auto_source = 1'b0;
        auto_period = 0;
        @(posedge core_clk);
        #3;
        core_rst_n = 1'b0;
        spike_queue.delete();
        read_done = 1'b0;
        fork
            begin
                reg_read_word(12'(32 << 3), data);
                if (data !== synapse_mirror[32 << 3])
                    fail($sformatf("read during core reset returned %08h, expected %08h", data, synapse_mirror[32 << 3]));
                read_done = 1'b1;
            end
        join_none
        wait_cycles(30);
        if (read_done || reg_ack)
            fail("a register access was answered while the core was in reset");

        // RELEASE, WITH A SPIKE AND A REGISTER ACCESS IN THE FIRST CYCLE
        push_spike(32, {8'd200, 8'h00});
        @(posedge core_clk);
        #3;
        core_rst_n = 1'b1;
        fork
            begin
                logic [31:0] first_data;
                @(posedge reg_clk);
                reg_read_word(12'h400 | 12'(70 << 2), first_data);
                if (first_data !== {24'h0, dendrite_mirror[70 << 2]})
                    fail($sformatf("first read after core reset returned %08h", first_data));
            end
        join_none
        wait_cycles(60);
        wait (read_done);
        reg_expect(REG_CLAMPED, 32'h0, "CLAMPED after core reset");
        reg_expect(REG_DROPPED, 32'h0, "DROPPED after core reset");
        reg_read_word(REG_STATUS, data);
        if (data[0])
            fail("STATUS says the timestep is loaded before the first strobe after core reset");

        // FIRST STROBE LOADS T, THEN THE SPIKE STAMPED 200.0 ARRIVES AT 210.0
        strobe_now(8'd201);
        auto_count = 8'd202;
        auto_timer = 0;
        auto_period = 24;
        wait_cycles(24 * 12);

        // EVERY NEURON AGAIN
        auto_axon_next = 0;
        auto_source = 1'b1;
        wait_cycles(600);
        auto_source = 1'b0;
        auto_period = 8;
        wait_drain(8000, "after core reset");

        // RESET INSIDE THE ACKNOWLEDGE WINDOW OF A READ
        auto_period = 0;
        for (int d = 0; d < 12; d++)
            read_across_core_reset(d + 3, 2.0, 12'((d % 8) << 3));

        // RESET SWEPT ACROSS THE CORE SIDE OF A READ
        // The read must return its word whether the reset lands before or after its acknowledge crosses. The
        // reset moves in 2.5 ns steps, each tried from an even and an odd reg_clk edge, and the sweep is
        // repeated with the register clock held back by half a core_clk period.
        for (int phase = 0; phase < 2; phase++) begin
            reg_slip_ns = phase * core_period_ns / 2.0;
            for (int step = 0; step < 40; step++)
                for (int parity = 0; parity < 2; parity++) begin
                    while (reg_edge % 2 != parity)
                        @(posedge reg_clk);
                    read_across_core_reset(0, 120.0 + 2.5 * step, 12'(((2 * step + parity) % 8) << 3));
                end
        end

        // RESET IN SCAN MODE, WHICH BYPASSES THE SYNCHRONIZER
        strobe_now(8'd40);
        auto_count = 8'd41;
        auto_timer = 0;
        auto_period = 8;
        wait_cycles(40);
        ready_mode = 0;
        ready_level = 1'b0;
        auto_axon_next = 0;
        auto_source = 1'b1;
        wait_cycles(300);
        auto_source = 1'b0;
        auto_period = 0;
        if (!event_valid)
            fail("testbench: no event waiting at the scan-mode reset");
        scan_mode = 1'b1;
        wait_cycles(2);
        #3;
        core_rst_n = 1'b0;
        spike_queue.delete();
        wait_cycles(3);
        #3;
        core_rst_n = 1'b1;
        wait_cycles(3);
        scan_mode = 1'b0;
        wait_cycles(4);
        ready_level = 1'b1;

        // TABLES SURVIVE
        strobe_now(8'd60);
        auto_count = 8'd61;
        auto_timer = 0;
        auto_period = 12;
        wait_cycles(40);
        for (int a = 0; a < 34; a += 3)
            reg_expect(12'(a << 3), synapse_mirror[a << 3], "synapse entry after core resets");
        auto_axon_next = 0;
        auto_source = 1'b1;
        wait_cycles(600);
        auto_source = 1'b0;
        auto_period = 8;
        wait_drain(8000, "after the resets");
    endtask

    // SETTLE WINDOWS
    // A status read held across the release of a reset is answered a fixed number of
    // edges after it: two synchronizer edges (none in scan mode), the settle window, then
    // the rest of the handshake. The normal handshake is measured just before, at the same
    // clock phase.
    task automatic reg_settle_check(input bit scan);
        logic [31:0] data;
        longint released;
        longint expected;
        int normal;
        int waited;
        repeat (16) @(posedge reg_clk);
        wait_cycles(50);
        register_latency = 0;
        reg_read_word(REG_STATUS, data);
        normal = register_latency;
        if (normal == 0)
            fail("testbench: no status read was timed before the register-port reset");
        while (reg_busy)
            @(posedge reg_clk);
        reg_busy = 1'b1;
        @(posedge reg_clk);
        #3;
        scan_mode = scan;
        reg_rst_n = 1'b0;
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = REG_STATUS;
        repeat (3) @(posedge reg_clk);
        #5;
        reg_rst_n = 1'b1;
        released = reg_edge;
        expected = released + (scan ? 8 : 10) + normal;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (!reg_ack && waited < 100);
        @(negedge reg_clk);
        #1;
        if (!reg_ack)
            fail("status read held across a register-port reset was never acknowledged");
        else if (ack_rise_edge != expected)
            fail($sformatf("status read held across a register-port reset (scan_mode %0d): reg_ack rose %0d reg_clk edges after release, expected %0d",
                           scan, ack_rise_edge - released, expected - released));
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack && waited < 100);
        scan_mode = 1'b0;
        reg_busy = 1'b0;
    endtask

    // The core takes a waiting request at its 35th edge after release (33rd in scan mode),
    // and its status acknowledge reaches reg_ack at the third reg_clk edge after that.
    task automatic core_settle_check(input bit scan, input int phase);
        logic [31:0] data;
        real start_ns;
        real sample_ns;
        longint expected;
        int waited;
        reg_read_word(REG_STATUS, data);
        while (reg_busy)
            @(posedge reg_clk);
        reg_busy = 1'b1;
        @(posedge core_clk);
        #3;
        scan_mode = scan;
        core_rst_n = 1'b0;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = REG_STATUS;
        repeat (6) @(posedge reg_clk);
        repeat (phase + 1) @(posedge core_clk);
        #3;
        core_rst_n = 1'b1;
        repeat (scan ? 33 : 35) @(posedge core_clk);
        start_ns = $realtime;
        @(posedge reg_clk);
        sample_ns = $realtime;
        #1;
        expected = reg_edge + 2;
        waited = 0;
        while (!reg_ack && waited < 100) begin
            @(posedge reg_clk);
            waited++;
        end
        @(negedge reg_clk);
        #1;
        if ($test$plusargs("trace_register"))
            $display("core settle scan %0d phase %0d: start %0.1f sample %0.1f ack edge %0d expected %0d", scan, phase,
                     start_ns, sample_ns, ack_rise_edge, expected);
        if (!reg_ack)
            fail("status read held across a core reset was never acknowledged");
        else if (sample_ns - start_ns > 0.5 && start_ns - (sample_ns - reg_period_ns) > 0.5
                 && ack_rise_edge != expected)
            fail($sformatf("status read held across a core reset (scan_mode %0d): reg_ack rose at reg_clk edge %0d, expected %0d",
                           scan, ack_rise_edge, expected));
        if (reg_ack && reg_rdata[0])
            fail("STATUS read after a core reset says the timestep is loaded");
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack && waited < 100);
        scan_mode = 1'b0;
        reg_busy = 1'b0;
    endtask

    // REGISTER-PORT RESET
    task automatic run_reg_reset();
        int neurons [$];
        logic [31:0] data;
        logic [11:0] address_a;
        logic [11:0] address_b;
        int waited;
        reg_settle_check(1'b0);
        reg_settle_check(1'b1);
        for (int i = 0; i < 64; i++)
            neurons.push_back(i);
        random_tables(0, 8, neurons, 48, 16);
        for (int a = 20; a < 30; a++)
            for (int k = 0; k < 2; k++)
                load_synapse(a, k, a, k, $urandom_range(0, 4095), $urandom_range(0, 1023));
        auto_count = 8'd50;
        auto_period = 24;
        wait_cycles(40);
        ready_mode = 2;
        ready_percent = 80;
        auto_axons = 8;
        auto_source = 1'b1;
        wait_cycles(200);

        for (int d = 0; d < 14; d++) begin
            address_a = 12'((20 + d % 10) << 3);
            address_b = 12'(((20 + (d + 3) % 10) << 3) | 1);
            while (reg_busy)
                @(posedge reg_clk);
            reg_busy = 1'b1;

            // ACCESS CUT BY THE RESET
            @(posedge reg_clk);
            reg_req <= 1'b1;
            reg_write <= (d % 3 == 2);
            reg_addr <= address_a;
            reg_wdata <= synapse_mirror[address_a[8:0]];
            if (d < 10) begin
                repeat (d + 1) @(posedge reg_clk);
            end else begin
                waited = 0;
                do begin
                    @(posedge reg_clk);
                    waited++;
                end while (!reg_ack && waited < 100);
                repeat (d - 10) @(posedge core_clk);
            end
            // The last pass resets in scan mode, where the synchronizer is bypassed.
            if (d == 13)
                scan_mode = 1'b1;
            #3;
            reg_rst_n = 1'b0;
            reg_req = 1'b0;
            repeat (2) @(posedge reg_clk);
            #5;
            reg_rst_n = 1'b1;
            if (d == 13) begin
                @(posedge reg_clk);
                #5;
                scan_mode = 1'b0;
            end

            // ACCESS IN THE FIRST CYCLE AFTER RELEASE
            @(posedge reg_clk);
            reg_req <= 1'b1;
            reg_write <= 1'b0;
            reg_addr <= address_b;
            waited = 0;
            do begin
                @(posedge reg_clk);
                waited++;
            end while (!reg_ack && waited < 200);
            if (!reg_ack)
                fail("first access after a register-port reset was not acknowledged");
            else if (reg_rdata !== synapse_mirror[address_b[8:0]])
                fail($sformatf("first read after a register-port reset (%0d cycles in) returned %08h, expected %08h",
                               d, reg_rdata, synapse_mirror[address_b[8:0]]));
            reg_req <= 1'b0;
            waited = 0;
            do begin
                @(posedge reg_clk);
                waited++;
            end while (reg_ack && waited < 200);
            reg_busy = 1'b0;
            reg_expect(address_a, synapse_mirror[address_a[8:0]], "entry written across a register-port reset");
            wait_cycles($urandom_range(5, 40));
        end
        auto_source = 1'b0;
        ready_mode = 0;
        ready_level = 1'b1;
        wait_drain(4000, "register-port reset");
    endtask

    // SOURCE CLAMP BOUNDS
    // Axon 48 sends eight entries to neuron 100, six timesteps out, so its eighth insert waits for
    // that heap to drain, and the two spikes offered behind it wait in the ingress buffer while T
    // steps. Every round starts from a T that is a multiple of 8, so a stamp's age also fixes bit 2
    // of its timestep. A round takes three spikes, so a pair of rounds puts each of its two spikes
    // once in each buffer entry.
    // Stamps 13 to 16 timesteps ahead of T break the router's rule and are offered on purpose. They
    // lie just past the source clamp's upper bound of 239 and must pass unclamped, and no legal stamp
    // shows the age that clamp computes: the partial-sum clamp ends every old stamp at T - 32 anyway.
    localparam int HOLD_AXON = 48;
    localparam int HOLD_NEURON = 100;
    localparam int BOUND_AXON = 49;        // axons 49 to 52 feed neurons 160 to 191

    task automatic load_bound_tables();
        int neuron;
        for (int k = 0; k < 8; k++)
            load_synapse(HOLD_AXON, k, HOLD_NEURON, k % 4, $urandom_range(0, 4095), 6 * 16);
        for (int c = 0; c < 4; c++)
            load_dendrite(HOLD_NEURON, c, 0);
        for (int a = 0; a < 4; a++)
            for (int k = 0; k < 8; k++) begin
                neuron = 160 + 8 * a + k;
                load_synapse(BOUND_AXON + a, k, neuron, k % 4, $urandom_range(0, 4095), $urandom_range(0, 6 * 16));
                load_dendrite(neuron, k % 4, $urandom_range(0, 16));
            end
    endtask

    function automatic logic [15:0] aged_stamp(input logic [7:0] base, input int age);
        return {8'(base - 8'(age)), 8'($urandom_range(0, 255))};
    endfunction

    task automatic held_round(input logic [7:0] base, input int first_age, input int second_age);
        settle_timestep(base);

        // HEAP OF NEURON 100 FULL
        push_spike(HOLD_AXON, {base, 8'h00});
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        wait_cycles(40);

        // TWO SPIKES WAIT
        push_spike(BOUND_AXON, aged_stamp(base, first_age));
        push_spike(BOUND_AXON + 1, aged_stamp(base, second_age));
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        wait_cycles(2);
        for (int i = 0; i < 6 && !spike_ready; i++)
            @(posedge core_clk);
        if (spike_ready)
            fail($sformatf("source clamp bounds: spike_ready high with two spikes waiting behind the full heap of neuron %0d",
                           HOLD_NEURON));

        // T STEPS PAST THE HELD ENTRIES
        strobe_now(base + 8'd32);
        wait_drain(1500, $sformatf("source ages %0d and %0d held from T %0d", first_age, second_age, base));
    endtask

    task automatic source_clamp_bounds();
        int first_age [6] = '{112, 112, 243, 243, 240, 240};
        int second_age [6] = '{240, 240, 124, 124, 127, 127};
        int settled_age [4] = '{239, 240, 240, 239};
        logic [7:0] base;
        int expected;
        load_bound_tables();
        auto_period = 0;
        ready_mode = 0;
        ready_level = 1'b1;
        wait_drain(1000, "before the source clamp bounds");
        reg_write_word(REG_CLAMPED, 32'h0);
        clamped_seen = 0;
        expected = 0;
        base = 8'(last_strobe_count + 8'd15) & 8'hf8;

        // HELD WHILE T STEPS
        for (int r = 0; r < 6; r++) begin
            held_round(base, first_age[r], second_age[r]);
            expected += (first_age[r] <= 239 ? 8 : 0) + (second_age[r] <= 239 ? 8 : 0);
            base += 8'd32;
        end

        // BOTH SIDES OF 239 AT A STILL T
        // The scoreboard judges a clamped event by the stamp as sent, which a step of T would carry
        // past 239, so T stays put until the last insert has issued.
        settle_timestep(base);
        foreach (settled_age[i]) begin
            push_spike(BOUND_AXON + i, aged_stamp(base, settled_age[i]));
            expected += settled_age[i] <= 239 ? 8 : 0;
        end
        while (spike_queue.size() != 0)
            @(posedge core_clk);
        wait_cycles(80);
        strobe_now(base + 8'd32);
        wait_drain(1500, "source ages 239 and 240 at a still T");

        // COUNTS
        if (clamped_seen != expected)
            fail($sformatf("source clamp bounds: %0d events left clamped, expected %0d", clamped_seen, expected));
        reg_expect(REG_CLAMPED, 32'(expected), "CLAMPED after the source clamp bounds");
    endtask

    // REGISTERS
    task automatic run_registers();
        int neurons [$];
        logic [31:0] data;
        logic [31:0] value;
        logic [11:0] address;
        logic [7:0] low;
        logic [7:0] high;
        for (int i = 0; i < 64; i++)
            neurons.push_back(i);
        random_tables(0, 8, neurons, 48, 16);
        auto_count = 8'd120;
        auto_period = 24;
        wait_cycles(40);
        ready_mode = 2;
        ready_percent = 85;
        auto_axons = 8;
        auto_source = 1'b1;

        // TABLES UNDER TRAFFIC
        for (int i = 0; i < 120; i++) begin
            case ($urandom_range(0, 4))
                0: begin
                    address = 12'($urandom_range(64, 511));
                    reg_write_word(address, $urandom());
                end
                1: begin
                    address = 12'($urandom_range(0, 511));
                    if (synapse_loaded[address[8:0]])
                        reg_expect(address, synapse_mirror[address[8:0]], "synapse read-back");
                end
                2: begin
                    address = 12'h400 | 12'($urandom_range(512, 1023));
                    value = $urandom();
                    reg_write_word(address, value);
                    reg_expect(address, {24'h0, value[7:0]}, "dendritic read-back");
                end
                3: begin
                    address = 12'($urandom_range(0, 63));
                    if (synapse_loaded[address[8:0]])
                        reg_write_word(address, synapse_mirror[address[8:0]]);
                end
                default: begin
                    address = 12'h400 | 12'($urandom_range(0, 255));
                    if (dendrite_loaded[address[9:0]])
                        reg_expect(address, {24'h0, dendrite_mirror[address[9:0]]}, "dendritic read of a live entry");
                end
            endcase
        end

        // HOLES IN THE MAP
        for (int i = 0; i < 6; i++) begin
            address = 12'h200 | 12'($urandom_range(0, 511));
            reg_write_word(address, $urandom());
            reg_expect(address, 32'h0, "unmapped address below the dendritic table");
            address = 12'h803 + 12'($urandom_range(0, 12'h7fc));
            reg_write_word(address, $urandom());
            reg_expect(address, 32'h0, "unmapped address above CLAMPED");
        end
        for (int a = 0; a < 64; a++)
            if (synapse_loaded[a])
                reg_expect(12'(a), synapse_mirror[a], "synapse entry after writes to the holes");

        // STATUS
        for (int i = 0; i < 8; i++) begin
            reg_read_word(REG_STATUS, data);
            low = history_lo[(reg_start_cycle - SLACK) % HISTORY];
            high = history_hi[reg_end_cycle % HISTORY];
            if (!data[0])
                fail("STATUS says the timestep is not loaded");
            if (data[2])
                fail("STATUS reports a stale root in steady traffic");
            if (8'(data[15:8] - low) > 8'(high - low))
                fail($sformatf("STATUS T is %0d, outside %0d to %0d", data[15:8], low, high));
            if (data[23:16] != last_strobe_count && data[23:16] != previous_strobe_count)
                fail($sformatf("STATUS last ts_count is %0d, expected %0d", data[23:16], last_strobe_count));
            if (data[31:24] != 0 || data[7:3] != 0)
                fail($sformatf("STATUS unused bits are set: %08h", data));
            wait_cycles($urandom_range(1, 30));
        end

        // DROPPED STAYS ZERO, CLAMPED COUNTS OLD ARRIVALS
        reg_expect(REG_DROPPED, 32'h0, "DROPPED with every neuron in range");
        reg_write_word(REG_DROPPED, 32'hffff_ffff);
        reg_expect(REG_DROPPED, 32'h0, "DROPPED after a write");
        auto_source = 1'b0;
        wait_drain(3000, "registers");
        reg_write_word(REG_CLAMPED, 32'h0);
        reg_expect(REG_CLAMPED, 32'h0, "CLAMPED after a write");
        clamped_seen = 0;
        for (int i = 0; i < 5; i++) begin
            push_spike($urandom_range(0, 7), {8'(last_strobe_count - 8'($urandom_range(40, 90))), 8'($urandom_range(0, 255))});
            wait_cycles(60);
        end
        wait_drain(3000, "old spikes");
        reg_expect(REG_CLAMPED, 32'(clamped_seen), "CLAMPED after old spikes");
        if (clamped_seen == 0)
            fail("no arrival was clamped");
        reg_write_word(REG_CLAMPED, 32'h1234);
        reg_expect(REG_CLAMPED, 32'h0, "CLAMPED after a write");
        source_clamp_bounds();
    endtask

    // MAIN
    initial begin
        int rounds;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 3;
        trace_departures = $test$plusargs("trace_departures");
        void'($urandom(seed));
        flush_scoreboard();
        for (int i = 0; i < 512; i++)
            synapse_loaded[i] = 1'b0;
        for (int i = 0; i < 1024; i++)
            dendrite_loaded[i] = 1'b0;
        for (int i = 0; i < HISTORY; i++)
            history_valid[i] = 1'b0;
        $display("run %s, seed %0d", test_name, seed);

        // RESETS
        // Both resets fall after a few edges rather than at time zero, so that the
        // reset synchronizers see a falling edge whatever state the design starts in.
        repeat (3) @(posedge reg_clk);
        #3;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        #3;
        reg_rst_n = 1'b1;
        repeat (6) @(posedge core_clk);
        #3;
        core_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);

        case (test_name)
            "workload": run_workload();
            "latency": run_latency();
            "forwarding": begin
                run_case("forwarding");
                run_bursts();
                pool_rate('{16, 32, 33, 34, 35}, 800, 4000);
                pool_rate('{16, 32, 33}, 800, 4000);
                pool_rate('{5, 200, 201, 202}, 800, 4000);
            end
            "fullheap": run_case("fullheap");
            "stall": run_case("stall");
            "wrap": run_case("wrap");
            "core_reset": run_core_reset();
            "reg_reset": run_reg_reset();
            "registers": run_registers();
            "arbiter": run_arbiter();
            "soak": begin
                run_case("equal");
                run_soak();
            end
            default: fail({"unknown test ", test_name});
        endcase

        $display("FIGURE cycles %0d", cycle);
        $display("%0d spikes accepted, %0d events checked, %0d clamped", accepted_spikes, departed_events, clamped_seen);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
