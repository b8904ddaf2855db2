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

**Status: not signed off.** The latest full sign-off is closure run 3
(runs/clock_eco.rst): `make signoff THREADS=8` with the ECO stage of 290dfec
(a clock ECO and two repair rounds, with the third attempt's rules for the
misses of closure run 2) on the routed database of the release run. Its
verdict was SIGNOFF FAIL: 26 checks passed; slack and electrical failed on the
pending rows for setup and slew, under which nothing failed any more (now
removed), and electrical on one SRAM output 0.84 fF over its capacitance
limit at ss, under its pending row. With the pending list as it now stands,
`signoff run --only slack,clocks,electrical` on the same build read slack
PASS, clocks PASS and electrical OPEN (one row). The one miss left is listed
below and in `signoff/pending`, with its figure and cause. Release 1.0, the
run of a clean checkout of b3b8407, is described in its own section.

## Targets and results

Figures name the run that gave them and the commit it ran on. "Release run"
is `make signoff THREADS=8` on a clean clone of b3b8407. "Closure run 2" is
`make signoff THREADS=8` on that clone brought to 68babbf, and "closure run
3" the same brought to 290dfec: in both, the stages up to detailed routing kept
their stamps, and the ECO stage and everything after it ran afresh
(runs/clock_eco.rst). Every figure that rests on the SRAMs' typical-only view
is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60, 5% OCV | slack >= 0 | +0.092 ns (func; the enable of a cache group's clock gate), none missing (-0.521 ns on 1 endpoint in closure run 2) | closure run 3 |
| hold, every mode, ss, tt and ff | slack >= 0 | met at every corner, worst +0.099 ns at ff | closure run 3 |
| ingress to insert issue | <= 7 cycles | 7 | bench `+test=latency`, closure run 3 |
| extract request to egress register | <= 4 cycles | 4 | bench `+test=latency`, closure run 3 |
| heap slot | 2 cycles | 2 | bench `+test=latency`, release run |
| spikes in | one per 16 cycles | 16.0 cycles a spike | bench `+test=workload`, closure run 3 |
| events out | one per 2 cycles | 2.0 cycles an event | bench `+test=workload`, closure run 3 |
| idle standard-cell power | <= 15% of full load | 9.82% (2.748 of 27.980 mW, final netlist, typical SPEF; estimate for the SRAMs) | `make idle-power-final`, closure run 3 |
| core_clk skew | <= 0.7 ns | 0.580 ns at ss, 0.227 ns at ff (extracted; 1.165 ns at ss in the release run); capture registers at most 0.092 ns after their SRAM clock pin | `make skew`, closure run 3 |
| clock-pin slew at tt | <= 150 ps | 147 ps, none over (607 ps on 137 pins in the release run) | closure run 3 |
| port registers within 500 ps of the mean clock | <= 0.5 ns | 0.200 ns at ss, none over (0.755 ns in the release run) | closure run 3 |
| slew and capacitance | Liberty limits | no pin over the slew limit at any corner (51 at ss in closure run 2); 1 SRAM output over its capacitance limit at ss, 28.40 fF against 27.56 fF (a nand2 and an antenna diode 82 um from the pin), none at tt or ff | closure run 3 |
| static IR drop, 3 mW per SRAM | <= 3% per rail | 0.786% (14.2 mV) on vccd1 and 0.801% (14.4 mV) on vssd1, fed at the west, north and south points (estimate) | closure run 3 |
| signals on met1 to met4, supply on met4 and met5 | | detailed route with no marker; routing and antenna checks pass | closure run 3 |
| DRC and LVS | clean | pass (the kit's KLayout deck, 236 rules; LVS with the SRAMs as the kit's black boxes) | closure run 3 |
| utilization at the start | 45% | 44.88% at the floorplan | `make floorplan`, 717f2f5 |
| outline | 2:1, long side horizontal; die area and aspect goals | die 3,228.74 x 1,615.68 um (5,216,611 um2, 1.998), core 3,188.26 x 1,593.92 um | `make floorplan`, closure run 3 |
| size | about 34,000 cells | 38,264 synthesized cells at NEURONS = 256 (sign-off's size check) | `make synth`, closure run 3 |
| scan | eight chains, one clock each | 720, 720, 719 x 5 on core_clk, 88 on reg_clk; shift passes through every chain on the final netlist | `make check-floorplan scan-shift`, closure run 3 |
| four-state reset | no unknown control output after reset | pass | `scripts/reset_xcheck.sh`, closure run 3 |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | closure run 3 |
| mutants | at least 85% of all, 70% of control | 30 of 30, 20 of 20 (no survivor) | closure run 3 |

Sign-off's other checks passed in closure run 3 as in the release run: design,
size, structure, equivalence (also on the clock-tree netlist with its cloned
gates), bench and gate-level simulation on both netlists, coverage, mutants,
crossings, grid, antenna, placement, macros, parasitics, corners, power
(86.92 mW at full load, 58.94 mW of it the SRAMs at the locked 3 mW each),
routing, constraints and SDC.

The RTL is frozen as it stands since 345e48b. The closure runs called for no
RTL change: the cache write broadcast that missed setup in the first full pass
closed in the ECO stage on extracted parasitics, after the spread placement,
the calibrated estimates and the read capture placement (runs/closure.rst).
Later RTL changes need a reason from a report, a review finding or a failing
test. The outline was fixed at RTL freeze (345e48b) from the areas measured then: cells with
scan flops 309,380 um2 (38,274 synthesized cells), taps 51,465 um2 (41,132
cells), macros 1,919,686 um2, at 45% and 2:1.

## Release 1.0

The release as it was cut from b3b8407; its figures are those of the release
run. The closure runs (above) have since met its clock, setup and slew
misses, and the views in `build/rubythroat/views/` are made from closure run
3's final database.

- Release commit: b3b8407. `make signoff THREADS=8` ran on a clean clone of
  it, to GDS, the ECO stage, the views and the project's own checks, and then
  `signoff run signoff/rubythroat.toml --release` on that build: SIGNOFF FAIL, 26 passed; failed: slack, clocks, electrical (with the release bars nothing may be open, so the pending rows do not apply).
- Signed off: nothing, since the verdict is not SIGNOFF PASS. Every check but
  slack, clocks and electrical passes.
- Not signed off, each with its row in `signoff/pending` at the time:
  - setup at ss: -0.104 ns on 3 endpoints, the enable of a clone of the
    register port's clock gate. The ECO repair read +0.05 ns with the new
    nets unrouted, and the route that followed took it back.
  - core_clk skew at ss 1.165 ns, clock-pin slew at tt 607 ps on 137 pins,
    and port registers 0.755 ns from the mean clock at ss. The tree's spread
    rests on a few registers at either end: one heap register hung on a
    branch net, the front end's ingress registers early, the synchronizers and
    a clone of the register port's gate late (runs/closure.rst). Three tree
    designs have missed the skew target (runs/clock_tree.rst).
  - slew on 84 pins at ss, worst 1.104 ns at the inputs of two clock-tree
    buffers fed by one net of the bank gate's tree, and capacitance on two SRAM
    outputs, 1.2 fF over their 27.56 fF limit.
- Views, from the final database, by `make views` into `build/rubythroat/views/`:

| view | file | make target |
|---|---|---|
| layout | `build/rubythroat/final/rubythroat.gds` | `make gds` |
| abstract | `rubythroat.lef` | `make views` |
| timing models, ss, tt, ff (func mode; SRAM arcs are estimates) | `rubythroat_ss_100C_1v60.lib`, `rubythroat_tt_025C_1v80.lib`, `rubythroat_ff_n40C_1v95.lib` | `make views` |
| netlist, without and with supply pins | `rubythroat.v`, `rubythroat_power.v` | `make views` |
| parasitics | `rubythroat_slow.spef`, `rubythroat_typical.spef`, `rubythroat_fast.spef` | `make views` |
| constraints as applied after the clock tree | `rubythroat_func.sdc`, `rubythroat_shift.sdc` | `make views` |
| pin order | `constraints/rubythroat_pins.csv` (committed) | |
| macro map | `doc/macro_map.rst` (committed) | |

The read-back of the views is recorded in runs/handoff_views.rst, and the
notes for chip integration are in doc/integration.rst.

## Closed and open

Closed, by closure run 3 unless named: the specification, models, RTL and
testbench (RTL frozen); scan stitching with its check and shift simulation;
setup (+0.092 ns at ss) and hold at every corner; the clock tree: core_clk
skew 0.580 ns at ss and 0.227 ns at ff, clock-pin slew at tt 147 ps, port
registers within 0.200 ns of the mean; slew at every corner (no pin over);
the cache write broadcast (release run); the gate-level reset runs; mutants
with no survivor; routing with no marker, GDS, DRC, LVS and IR drop; idle
power on the final netlist; the hand-off views with their
read-back (release run, runs/handoff_views.rst); the pin order and its check
(`make check-pins-bad`, 7ba39b3); the integration notes and the macro map. The
two Murphi models pass (`make model`, f982b80). CI (`.ci/run` with an empty
HOME) passed on a clean clone of f78a0c7 (exit 0, under 30 minutes).

Open, with its row in `signoff/pending` and its figure from closure run 3:

- capacitance on 1 SRAM output at ss: `dout0[15]` of
  `u_frontend.u_synapse_bank0` at 28.40 fF against 27.56 fF (26.87 fF at tt),
  a `nand2_1` and an antenna diode 82 um from the pin. The ECO rule for SRAM
  outputs moves only a single buffer, and the resizer left the net. Three
  attempts on SRAM output capacitance took the misses from 47 pins to this
  one (runs/clock_eco.rst).

## Known weaknesses

- The tree-building stage (`flow/cts.tcl`) still leaves the tree builder's
  leaves at the SRAM rows driving only dummy loads once the SRAM leaves take
  their registers; the ECO stage's clock step removes them on the routed
  database (41 buffers in closure runs 2 and 3). Its rules are judged on the
  placement estimate, and each repair round balances the early leaves again on
  extracted parasitics.
- The closure runs reused the release run's stages up to detailed routing by
  their stamps. A clean clone of 2195a5a, run with `make signoff THREADS=6`
  and stopped in the ECO stage, rebuilt the synthesized netlist and the
  floorplan, power-grid, placement, clock-tree, global-route and routed
  databases bit for bit (md5) as the release run's, which ran with eight
  threads. The ECO stage and what follows it were not run from a clean clone.
- The ECO repair rounds route in an openroad session of their own
  (`flow/eco_routing.tcl`): routed in the repair session, the first round of
  closure run 3 stopped once on congested guides (DRT-0352). Why that
  session's guides were refused was not found (runs/clock_eco.rst).
- Three runs of the ECO clock step on the same routed database, with flows
  that differed only in the routing code for congested gcells (2195a5a,
  54aec3a, 5cd31ba), wrote databases of two checksums: the first and third
  alike, the second not. Whether the second reached that code was not read,
  so whether the step repeats exactly is not known. Closure run 3 used the
  third.
- Clock-pin slew at tt is 147 ps against sign-off's 150 ps bar (closure run 3, 290dfec).

- After a strobe moves `ts_count` more than one step ahead of T,
  `spike_ready` stays high for two more edges, so a spike with the longest
  delay could arrive outside the window of the wrap-aware compare
  (doc/design_review.rst, R4-1). No fix while the RTL is frozen.
- The timing models carry no derate on their setup and hold arcs, which read
  up to about 0.7 ns optimistic against the block, while their clock-to-output
  arcs appear to carry it already (runs/handoff_views.rst).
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
(`scripts/check_floorplan.tcl`, pins against the pin order included) and the
scan shift simulation of the placed netlist (`scripts/scan_shift.sh`).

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

A stage is redone when the content of its inputs changes. `build/` is the
only output folder. The thread count is pinned by `THREADS` (default 8).
`make signoff` takes about four hours on 8 threads, most of it in placement,
detailed routing and sign-off's DRC.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the four-state reset testbench, the scan-shift bench, clock-gate and SRAM simulation models |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | directed cases, expected results generated from the model, and the bad inputs of the checks |
| `constraints/` | SDC for the functional and scan-shift modes, and the pin order |
| `flow/` | one script per flow stage, and the hand-off views |
| `scripts/` | own checks: floorplan, pin and scan rules, scan shift, reset X check, idle power, clock skew, view read-back; the power-source, pin-order and RC-calibration generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and macro map |
| `runs/` | run table, run records and layout pictures |
