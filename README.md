# Rubythroat-DPE

Rubythroat-DPE is the dendritic delay and spike-ordering engine of one group of
256 neurons on the neuromorphic emulation chip. It takes spikes from the on-chip
router, expands each through an eight-entry synapse table, adds synaptic and
dendritic delay, keeps every neuron's pending events in a seven-entry min-heap
and sends due events to the neuron accumulation block in per-neuron stamp
order. It is built on sky130hd at 75 MHz with the new SRAM release, in which the
512x32 macro is withdrawn: the memories are rebanked onto ten macros (nine
256x32 and one 1024x8) with every cycle count of the six-macro plan kept.

![Routed layout](runs/rubythroat_routed.png)

**Status: not signed off.** Release 1.1 (e8eeba7) was run as `make signoff
THREADS=8` from a clean clone (runs/release_1_1.rst). Its verdict is
SIGNOFF FAIL: 25 checks passed; slack, electrical and clocks failed.
Setup misses by 0.325 ns at ss on 215 endpoints, six clock-tree pins are over
the slew limit at ss, and 13 clock pins are over 150 ps at tt. Each stands in
`signoff/pending` with its figure and cause; with those rows, `signoff run
--only slack,clocks,electrical` on the same build reads all three OPEN. The SRAM output capacitance that
was the one miss of closure run 3 is met: every SRAM output's load stands in
front of its pin, and the worst read-data net carries 20.75 fF against
27.56 fF at ss. Of the project's own scripts, the skew and read-capture check
fails (core_clk skew 0.705 ns against 0.7 ns at ss; read capture registers up
to 0.635 ns after their SRAM clock pin against 0.1 ns). The timing models are now padded against the block at each
corner. `signoff run --release` on the same build: SIGNOFF FAIL, 26 passed (the record check passes under the release bars); failed: slack, clocks, electrical, on the same items.

## Targets and results

Every figure names the run that gave it. "Release run 1.1" is `make signoff
THREADS=8` on a clean clone of main that ended at e8eeba7 (runs/release_1_1.rst
lists which stages ran at which commit). "Closure run 3" (290dfec) and
"release run" (b3b8407, release 1.0) are the earlier runs. Every figure that
rests on the SRAMs' typical-only view is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60, 5% OCV | slack >= 0 | -0.325 ns (func; 215 of 10,784 endpoints, 18.22 ns in all: clock-gate enables of the register port and the heap counters, and the cache write broadcast); +0.092 ns in closure run 3 | release run 1.1 (e8eeba7) |
| hold, every mode, ss, tt and ff | slack >= 0 | met at every corner, worst +0.101 ns at ff (+0.483 ns at ss, +0.181 ns at tt) | release run 1.1 (e8eeba7) |
| ingress to insert issue | <= 7 cycles | 7 | bench `+test=latency`, release run 1.1 (e8eeba7) |
| extract request to egress register | <= 4 cycles | 4 | bench `+test=latency`, release run 1.1 (e8eeba7) |
| heap slot | 2 cycles | 2 | bench `+test=latency`, release run (b3b8407) |
| spikes in | one per 16 cycles | 16.0 cycles a spike | bench `+test=workload`, release run 1.1 (e8eeba7) |
| events out | one per 2 cycles | 2.0 cycles an event | bench `+test=workload`, release run 1.1 (e8eeba7) |
| idle standard-cell power | <= 15% of full load | 10.07% (2.896 of 28.765 mW, final netlist, typical SPEF; estimate for the SRAMs) | `make idle-power-final`, release run 1.1 (e8eeba7) |
| core_clk skew | <= 0.7 ns | 0.705 ns at ss (FAIL, 5 ps over), 0.287 ns at ff; read capture registers up to 0.635 ns after their SRAM clock pin (FAIL at 3 ports at ss and 2 at ff, against 0.1 ns); 0.580 ns and 0.092 ns in closure run 3 | `make skew`, release run 1.1 (e8eeba7) |
| clock-pin slew at tt | <= 150 ps | 153.7 ps, 13 of 5,123 pins over (147 ps, none over, in closure run 3) | release run 1.1 (e8eeba7) |
| port registers within 500 ps of the mean clock | <= 0.5 ns | 0.241 ns at ss, none over | release run 1.1 (e8eeba7) |
| slew | Liberty limits | 6 pins over 0.5 ns at ss, worst 0.642 ns on a clock-tree buffer input of the front end's gate and 0.623 ns at an SRAM clock pin; none at tt or ff | release run 1.1 (e8eeba7) |
| SRAM output capacitance | Liberty limit, 27.56 fF | no pin over: worst 20.75 fF at ss, margin 6.81 fF, extracted (23.28 fF at ss on the global-route estimate); 28.40 fF, 1 pin over, in closure run 3 | release run 1.1 (e8eeba7) |
| static IR drop, 3 mW per SRAM | <= 3% per rail | 0.795% (14.3 mV) on vccd1 and 0.811% (14.6 mV) on vssd1, fed at the west, north and south points (estimate) | release run 1.1 (e8eeba7) |
| signals on met1 to met4, supply on met4 and met5 | | detailed route with no marker; routing and antenna checks pass | release run 1.1 (e8eeba7) |
| DRC and LVS | clean | pass (the kit's KLayout deck; LVS with the SRAMs as the kit's black boxes) | release run 1.1 (e8eeba7) |
| timing models | no figure more optimistic than the block | met at ss, tt and ff: 648 figures of 170 ports, none more optimistic but the earliest output arrivals, later than the block's by at most 0.2 ps within a 0.5 ps allowance; input arcs padded by up to 0.41 ns (setup) and 0.59 ns (hold) at ss (0.7 ns optimistic in release 1.0) | `make views`, release run 1.1 (e8eeba7) |
| utilization at the start | 45% | 44.88% at the floorplan | `make floorplan`, 717f2f5 |
| outline | 2:1, long side horizontal; die area and aspect goals | die 3,228.74 x 1,615.68 um (5,216,611 um2, 1.998), core 3,188.26 x 1,593.92 um | `make floorplan`, release run 1.1 (e8eeba7) |
| size | about 34,000 cells | 38,274 synthesized cells at NEURONS = 256 (sign-off's size check) | `make synth`, release run 1.1 (e8eeba7) |
| scan | eight chains, one clock each | 720, 720, 719 x 5 on core_clk, 88 on reg_clk; shift passes through every chain on the final netlist | `make check-floorplan scan-shift`, release run 1.1 (e8eeba7) |
| four-state reset | no unknown control output after reset | pass | `scripts/reset_xcheck.sh`, release run 1.1 (e8eeba7) |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | release run 1.1 (e8eeba7) |
| mutants | at least 85% of all, 70% of control | 30 of 30, 20 of 20 (no survivor) | release run 1.1 (e8eeba7) |

Sign-off's other checks passed in release run 1.1: design, size, structure, equivalence, bench and gate-level simulation on both netlists, coverage, mutants, crossings, grid, antenna, placement, macros, parasitics, corners, power (87.65 mW at full load on the workload run, tt), IR drop, routing, exceptions, constraints, SDC, DRC and LVS. The placed standard cells take 517,674 um2 beside the macros' 1,919,686 um2, with 2.999 m of signal wire.

The RTL is frozen as it stands since 345e48b, and release 1.1 changes none of
it. Later RTL changes need a reason from a report, a review finding or a
failing test. The outline was fixed at RTL freeze (345e48b) from the areas
measured then: cells with scan flops 309,380 um2 (38,274 synthesized cells),
taps 51,465 um2 (41,132 cells), macros 1,919,686 um2, at 45% and 2:1.

## Release 1.1

- Release commit: e8eeba7. `make signoff THREADS=8` ran on a clean clone of
  main (to GDS, the ECO stage, the views and every project script) on a
  machine of 15 cores; the clone was made at 802e470 and brought to 609aaa8
  and then e8eeba7 after two stops in the tool, each time with the finished
  stages kept by their stamps (runs/release_1_1.rst). The stages that ran took
  about 4 h 20 min on 8 threads, 4 h 55 min from the first clone to the end of the own checks with the two stopped starts. Then `signoff run signoff/rubythroat.toml --release` on that
  build: SIGNOFF FAIL, 26 passed (the record check passes under the release bars); failed: slack, clocks, electrical, on the same items.
- Signed off: nothing, since the verdict is not SIGNOFF PASS. Every other check passes, among them DRC, LVS, equivalence, gate-level simulation, IR drop, power, routing and the SRAM output capacitance.
- Not signed off, each with its row in `signoff/pending`:
  - setup at ss: -0.325 ns on 215 endpoints (the register port's clock-gate
    enable, the heap counters' gate enables and the cache write broadcast).
    Closure run 3 met these paths at +0.092 ns; from release 1.1's placement
    they came out longer, and two repair rounds on extraction took them from
    -0.55 ns to -0.33 ns.
  - slew on 6 pins at ss, worst 0.642 ns on a buffer that the clock step added
    on a branch of the front end's gate, and an SRAM clock pin at 0.623 ns.
  - clock-pin slew at tt, 153.7 ps on 13 pins: the clock step sets no bar for
    it, and extraction reads it 7 to 8 ps above the estimate that the step
    judges by (runs/clock_eco.rst).
- Project scripts that fail on this build: `scripts/clock_skew.tcl`
  (`make skew`), core_clk skew 0.705 ns at ss against 0.7 ns, and read capture
  registers of `u_frontend.u_synapse_bank1` and `u_synapse_bank0` (port 1)
  and `u_heap.u_root_bank` up to 0.635 ns after their SRAM clock pin at ss,
  against 0.1 ns. The clock step's early-leaf balancing gives an SRAM leaf
  and its clones one delay cell size; for `u_synapse_bank1` no size kept the
  family within the latest register and the step fell back to `clkbuf_2`.
  How the lag arose inside the families was not traced.
- Views, from the final database, by `make views` into `build/rubythroat/views/`:

| view | file | make target |
|---|---|---|
| layout | `build/rubythroat/final/rubythroat.gds` | `make gds` |
| abstract | `rubythroat.lef` | `make views` |
| timing models, ss, tt, ff (func mode), padded against the block | `rubythroat_ss_100C_1v60.lib`, `rubythroat_tt_025C_1v80.lib`, `rubythroat_ff_n40C_1v95.lib`; the steps and their checks in `views/model/` | `make views` |
| netlist, without and with supply pins | `rubythroat.v`, `rubythroat_power.v` | `make views` |
| parasitics | `rubythroat_slow.spef`, `rubythroat_typical.spef`, `rubythroat_fast.spef` | `make views` |
| constraints as applied after the clock tree | `rubythroat_func.sdc`, `rubythroat_shift.sdc` | `make views` |
| pin order | `constraints/rubythroat_pins.csv` (committed) | |
| macro map | `doc/macro_map.rst` (committed) | |

The models and their read-back are recorded in runs/handoff_views.rst
(Timing models of release 1.1), and the notes for chip integration, with the
margin that each model carries, are in doc/integration.rst.

A later clean clone of b25c155 on a new machine of the same kind repeated
every stage figure of release run 1.1 from synthesis to detailed routing, in
41 minutes on 8 threads; its ECO stage and sign-off did not run to their end,
so it gives no sign-off reading (runs/rerun_b25c155.rst). The worst setup
path of release run 1.1 launches from a register whose clock passes the ECO
clock step's wide-branch level buffer, the same buffer whose input carries the
worst clock slew (runs/release_1_1.rst, The worst setup path, read afterwards).

## Release 1.0

Release commit b3b8407, run as `make signoff THREADS=8` on a clean clone, then
`signoff run --release` on that build: SIGNOFF FAIL, 26 passed; failed: slack,
clocks, electrical (runs/release.rst). Setup missed by 0.104 ns on 3
endpoints; core_clk skew was 1.165 ns at ss, the clock-pin slew 607 ps at tt
on 137 pins and the port registers 0.755 ns from the mean; slew was over on
84 pins at ss and capacitance on two SRAM outputs. Closure runs 2 and 3
(runs/clock_eco.rst) then met the clock, setup and slew misses on that
release's routed database, leaving one SRAM output 0.84 fF over its
capacitance limit, which release 1.1 meets.

## Closed and open

Closed, by release run 1.1 (e8eeba7) unless named: the specification, models, RTL and
testbench (RTL frozen); scan stitching with its check and shift simulation;
SRAM output capacitance (every read-data load in front of its pin; worst
20.75 fF against 27.56 fF at ss); hold at every corner; the ECO stage repeats
exactly at a pinned thread count (runs/clock_eco.rst, Repeatability of the
ECO stage); timing models that are no more optimistic than the block at any
corner but for the 0.5 ps allowance on the earliest output arrival
(runs/handoff_views.rst); routing with no marker, GDS, DRC and LVS pass, IR drop; the pin
order and its check; the integration notes and the macro map. The two Murphi
models pass (`make model`, f982b80). CI (`.ci/run` with an empty HOME) passed
on a clean clone of 609aaa8 (exit 0, 35 minutes) and on b25c155 (1,446 s).

Open: setup at ss, slew at ss and the clock-pin slew at tt, each with its row
in `signoff/pending` and its figure above, and the project's skew and read-capture check (`make skew`), which fails at 0.705 ns and 0.635 ns. No run after release run 1.1 has reached sign-off: the clean clone of b25c155
(runs/rerun_b25c155.rst) stopped in its ECO stage.

## Known weaknesses

- The ECO clock step's wide-branch rule can add a buffer level under a branch
  whose registers launch into early clock-gate copies: in release run 1.1 the
  level buffer under `clkbuf_2_1_0_u_frontend.gated_clk` added 0.632 ns to the
  launch clock of the worst setup path, and its input carries the worst clock
  slew, 0.642 ns at ss (runs/release_1_1.rst, The worst setup path, read
  afterwards). The rule judges a level by the design's latest register only.
- The ECO clock step judges its edits on the placement estimate at ss and
  sets no bar for core_clk skew or the clock-pin slew at tt; extraction reads
  the tt clock-pin slew 7 to 8 ps above that estimate (runs/clock_eco.rst).
- The repair rounds did not close the clock-gate enables and the cache write
  broadcast from release 1.1's placement. The enable copy rule copies the
  last logic of a late enable only where a point of its path stands nearer
  the gate; on the register port's gate none did.
- The ECO stage was repeated at four threads, on closure run 3's routed
  database; the release run used eight, and its ECO stage was not repeated.
- An output's earliest arrival in the timing models is later than the
  block's by up to the margin its latest arrival needed (at most 0.2 ps in
  release run 1.1, e8eeba7; the check allows 0.5 ps), because
  one table serves both. The models match the block only with the chip's 5%
  derate applied to their arcs, as the read-back applies it.
- The release run's detailed routing in the ECO clock step stopped twice on
  a pin without an access point (DRT-1231), on reset pins of heap registers
  that the step had not touched; unrouting the pin's net and routing again
  went through the third time. Why the pins lost their access was not found.
- The ECO repair rounds route in an openroad session of their own
  (`flow/eco_routing.tcl`): routed in the repair session, a round of closure
  run 3 stopped once on congested guides (DRT-0352), for a reason not found.
- After a strobe moves `ts_count` more than one step ahead of T,
  `spike_ready` stays high for two more edges, so a spike with the longest
  delay could arrive outside the window of the wrap-aware compare
  (doc/design_review.rst, R4-1). No fix while the RTL is frozen.
- Equivalence, as sign-off runs it, compares with `scan_en` and `scan_mode`
  at 0. The scan paths are covered by the scan-shift simulation only.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
`SIGNOFF PASS` counts), Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module and the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_macros` under `$PDK_ROOT`. `make model` also needs Debian's `rumur`
and a C compiler.

## Test command

```
make ci
```

This is what CI runs (`.ci/run`). It runs `signoff run signoff/rubythroat.toml
--only lock,design,bench,coverage,mutants`, the flow from setup through
placement (with scan stitching) and its own checks (constraints that match
nothing, unconstrained endpoints, illegal macros, unconnected supply pins),
`signoff run --early` on the placed database, the floorplan and scan check
(`scripts/check_floorplan.tcl`, pins against the pin order included), the
scan shift simulation of the placed netlist (`scripts/scan_shift.sh`) and the
timing-model check on its fixtures (`make check-model-tables`: it passes the
padded model's figures and fails those of the model as written).

## Build

| command | result |
|---|---|
| `make synth` | netlist and cell count in `build/rubythroat/synth/` |
| `make floorplan`, `make pdn`, `make place` | a database after each stage; the floorplan places the pins from the pin order, placement holds the read capture registers in front of their SRAMs and stitches the scan chains |
| `make cts`, `make groute`, `make route`, `make eco` | clock trees, global route with repair, detailed route with antenna repair and fill, repair on the routed parasitics and the changed nets routed again |
| `make final`, `make gds` | final database, DEF, netlist, SPEF at each corner, and the GDS streamed by KLayout |
| `make views` | the hand-off views above |
| `make timing`, `make skew` | each mode at each corner on the SPEF, and core_clk skew at ss and ff |
| `make scan-shift`, `make idle-power-final` | scan shift through every chain and idle against full-load power on the final netlist |
| `make signoff` | everything above from a clean checkout, `signoff run` with `--record`, the views and the project's own checks |
| `make model` | the two Murphi models (outside CI) |
| `make check-withdrawn-macro` | shows the build stopping on a 32x512 instance |
| `make check-floorplan-bad`, `make check-pins-bad` | show the floorplan check failing on a flipped macro and on two swapped pins |
| `make check-scan-bad` | shows the scan shift failing on a chain that skips a flop |
| `make check-scan-out-bad` | shows the gate-level runs failing on a netlist whose `scan_out[3]` ignores `scan_mode` |
| `make check-model-tables`, `make check-model-bad` | show the timing-model check failing on the unpadded model's figures, from fixtures and from the built views |

A stage is redone when the content of its inputs changes. `build/` is the
only output folder. The thread count is pinned by `THREADS` (default 8).
`make signoff` takes about four hours on 8 threads on a machine of 15 cores,
most of it in placement, detailed routing, the ECO stage and sign-off's DRC
(release run 1.1: synthesis 1.4 min, placement 23, clock trees 8, global route 18, detailed route 54, ECO stage 81, final views and GDS 4, sign-off 48 with the `--release` run beside it).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the four-state reset testbench, the scan-shift bench, clock-gate and SRAM simulation models |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | directed cases, expected results generated from the model, and the bad inputs of the checks |
| `constraints/` | SDC for the functional and scan-shift modes, and the pin order |
| `flow/` | one script per flow stage, and the hand-off views with the timing models' read-back, padding and check |
| `scripts/` | own checks: floorplan, pin and scan rules, scan shift, reset X check, idle power, clock skew, abstract read-back; clock figures on the estimate against extraction; the power-source, pin-order, RC-calibration and model-table generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and macro map |
| `runs/` | run table, run records and layout pictures |
