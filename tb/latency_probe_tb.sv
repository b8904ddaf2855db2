`timescale 1ns/1ps

// Reads the edges that the latency sweeps locate from the ports off the RTL's own registers, the
// extract request among them. It reaches inside dut, so it runs on the RTL only, outside sign-off.
module latency_probe_tb;

    rubythroat_tb bench ();

    // EDGES OF THE CURRENT TRIAL
    bit     trial_on = 1'b0;
    longint accept_edge;
    longint insert_edge;
    longint request_edge;
    longint issue_edge;
    longint register_edge;

    // EDGES AFTER ACCEPTANCE, BY ACCEPTANCE PARITY
    longint insert_after [2];
    longint request_after [2];
    longint issue_after [2];
    longint register_after [2];
    int     trials [2];
    int     errors = 0;

    function automatic void probe_fail(input string message);
        errors++;
        $display("PROBE FAIL: %s", message);
    endfunction

    function automatic void keep(inout longint kept, input longint value, input int parity, input string what);
        if (value < 0)
            probe_fail($sformatf("acceptance parity %0d: no %s seen in a trial", parity, what));
        else if (trials[parity] == 0)
            kept = value;
        else if (kept != value)
            probe_fail($sformatf("acceptance parity %0d: %s at +%0d, +%0d in an earlier trial", parity, what, value, kept));
    endfunction

    // Registers are read at the falling edge, so a flag set at a rising edge is seen with that
    // edge's number in bench.cycle.
    always @(negedge bench.core_clk) begin
        int parity;
        if (bench.probe_on && !trial_on) begin
            trial_on = 1'b1;
            accept_edge = bench.timed_spike_edge;
            insert_edge = -1;
            request_edge = -1;
            issue_edge = -1;
            register_edge = -1;
        end
        if (trial_on) begin
            if (insert_edge < 0 && bench.dut.u_heap.insert0_valid
                && bench.dut.u_heap.insert0_neuron == 8'(bench.probe_neuron))
                insert_edge = bench.cycle;
            if (request_edge < 0 && bench.dut.u_heap.u_arbiter.pick_valid
                && bench.dut.u_heap.u_arbiter.pick_neuron == 8'(bench.probe_neuron))
                request_edge = bench.cycle;
            if (issue_edge < 0 && bench.dut.u_heap.extract0_valid
                && bench.dut.u_heap.extract0_neuron == 8'(bench.probe_neuron))
                issue_edge = bench.cycle;
            if (register_edge < 0 && bench.event_valid && bench.event_data[39:32] == 8'(bench.probe_neuron))
                register_edge = bench.cycle;
        end
        if (trial_on && !bench.probe_on) begin
            trial_on = 1'b0;
            parity = int'(accept_edge % 2);
            keep(insert_after[parity], insert_edge < 0 ? -1 : insert_edge - accept_edge, parity, "insert issue");
            keep(request_after[parity], request_edge < 0 ? -1 : request_edge - accept_edge, parity, "extract request");
            keep(issue_after[parity], issue_edge < 0 ? -1 : issue_edge - accept_edge, parity, "extract issue");
            keep(register_after[parity], register_edge < 0 ? -1 : register_edge - accept_edge, parity,
                 "egress register load");
            trials[parity]++;
        end
    end

    // VERDICT
    final begin
        logic [31:0] model_figures [5];
        longint ingress_latency;
        longint extract_latency;
        $readmemh("tests/cases/latency.figures.hex", model_figures);
        for (int parity = 0; parity < 2; parity++) begin
            if (trials[parity] == 0) begin
                probe_fail($sformatf("acceptance parity %0d: no trial ran", parity));
                continue;
            end
            $display("probe parity %0d: insert issue at +%0d, extract request at +%0d, extract issue at +%0d, egress register at +%0d",
                     parity, insert_after[parity], request_after[parity], issue_after[parity], register_after[parity]);
            if (issue_after[parity] != request_after[parity] + 1)
                probe_fail($sformatf("acceptance parity %0d: the extract issues %0d edges after its request, not one",
                                     parity, issue_after[parity] - request_after[parity]));
            if (insert_after[parity] != bench.located_insert[parity])
                probe_fail($sformatf("acceptance parity %0d: the sweep puts the insert issue at +%0d, the RTL at +%0d",
                                     parity, bench.located_insert[parity], insert_after[parity]));
            if (issue_after[parity] != bench.located_issue[parity])
                probe_fail($sformatf("acceptance parity %0d: the sweep puts the extract issue at +%0d, the RTL at +%0d",
                                     parity, bench.located_issue[parity], issue_after[parity]));
        end
        if (trials[0] != 0 && trials[1] != 0) begin
            ingress_latency = insert_after[0] > insert_after[1] ? insert_after[0] : insert_after[1];
            extract_latency = register_after[0] - request_after[0] > register_after[1] - request_after[1]
                              ? register_after[0] - request_after[0] : register_after[1] - request_after[1];
            $display("probe ingress_latency %0d, extract_latency %0d", ingress_latency, extract_latency);
            if (ingress_latency != longint'(model_figures[0]))
                probe_fail($sformatf("ingress_latency %0d in the RTL, model %0d", ingress_latency, model_figures[0]));
            if (extract_latency != longint'(model_figures[1]))
                probe_fail($sformatf("extract_latency %0d in the RTL, model %0d", extract_latency, model_figures[1]));
        end
        if (errors == 0)
            $display("PROBE PASS");
        else
            $display("PROBE FAIL: %0d errors", errors);
    end

endmodule
