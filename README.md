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

**Status: not signed off.** Release 1.2 mends two faults of the RTL (design
review rows R4-1 and R4-2) and has no complete sign-off yet. Its release run,
`make signoff THREADS=6` on a clean clone with the flow of d906200
(runs/release_1_2.rst), stopped in the routing of the second ECO repair round
(DRT-0222: three pins that no guide visits). Sign-off's reading of round 1's routed database, with the final views written
from it by hand (not the flow's result), gave SIGNOFF FAIL: 26 checks passed,
among them clocks, hold, DRC and LVS; slack (-0.255 ns at ss) and electrical
(13 pins over the slew limit at ss) are under their `signoff/pending` rows, and
record failed because the layout's figures differ from those that
`runs/signoff.csv` holds from release run 1.1b. The last complete
sign-off, release run 1.1b of the RTL before the mends (flow of 781c8c6,
runs/release_1_1b.rst), gave SIGNOFF FAIL: 26 checks passed; slack (-0.427 ns
at ss) and electrical (5 pins over the slew limit) failed, and the project's
skew and read-capture check failed too.

## Targets and results

Every figure names the run that gave it. The layout figures are those of
release run 1.1b, `make signoff THREADS=8` on a clean clone of main with the
flow of 781c8c6 (runs/release_1_1b.rst lists which commit each stage ran at),
whose RTL is the one before release 1.2's two mends. The bench figures are
those of the mended RTL and its bench, from `make ci THREADS=4` on a clean clone
of 37ba7a9 with an empty HOME ("CI of 37ba7a9"; its bench is that of the
current commit). "Release run 1.1" (e8eeba7), "closure run 3" (290dfec) and
"release run" (b3b8407, release 1.0) are earlier runs. Every figure that rests
on the SRAMs' typical-only view is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60, 5% OCV | slack >= 0 | -0.427 ns (func; 17 of 10,784 endpoints, 1.109 ns in all: the enable of a clone of the register port's clock gate, then the cache write broadcast); -0.325 ns in release run 1.1 (e8eeba7), +0.092 ns in closure run 3 | release run 1.1b (781c8c6) |
| hold, every mode, ss, tt and ff | slack >= 0 | met at every corner, worst +0.094 ns at ff (+0.461 ns at ss, +0.183 ns at tt) | release run 1.1b (781c8c6) |
| ingress to insert issue | <= 7 cycles | 7 (insert issue at 6 + w from the ports, located by the arrival clamp's T; the same on the RTL's own registers) | bench `+test=latency` and `make check-latency-probe`, CI of 37ba7a9 |
| extract request to egress register | <= 4 cycles | 4 (extract issue located by the flags' T, egress register load by `event_valid`; the request read on the RTL by the probe) | bench `+test=latency` and `make check-latency-probe`, CI of 37ba7a9 |
| heap slot | 2 cycles | 2 | bench `+test=latency`, CI of 37ba7a9 |
| spikes in | one per 16 cycles | 16.0 cycles a spike on the workload, 16.000 on pools of three to five neurons across groups (18.43 before the arbiter's mask) | bench `+test=workload` and `+test=forwarding`, CI of 37ba7a9 |
| events out | one per 2 cycles | 2.0 cycles an event on the workload, 2.000 on the pools (2.30 before) | bench `+test=workload` and `+test=forwarding`, CI of 37ba7a9 |
| idle standard-cell power | <= 15% of full load | 9.50% (3.026 of 31.843 mW, final netlist, typical SPEF; estimate for the SRAMs) | `make idle-power-final`, release run 1.1b (781c8c6) |
| core_clk skew | <= 0.7 ns | 0.756 ns at ss (FAIL), 0.257 ns at ff; read capture registers up to 0.184 ns after their SRAM clock pin (FAIL at 2 ports at ss, none at ff, against 0.1 ns); 0.705 ns and 0.635 ns in release run 1.1 (e8eeba7) | `make skew`, release run 1.1b (781c8c6) |
| clock-pin slew at tt | <= 150 ps | 134.4 ps, none over (153.7 ps on 13 pins in release run 1.1, e8eeba7) | release run 1.1b (781c8c6) |
| port registers within 500 ps of the mean clock | <= 0.5 ns | 0.209 ns at ss, none over | release run 1.1b (781c8c6) |
| slew | Liberty limits | 5 pins over 0.5 ns at ss, worst 0.577 ns on a gate clone fed from a `buf_2` 190 um away, both added by the last repair round, and 0.506 ns on two clock copies fed from one delay cell; none at tt or ff | release run 1.1b (781c8c6) |
| SRAM output capacitance | Liberty limit, 27.56 fF | no pin over: worst 22.00 fF at ss, margin 5.56 fF, extracted; 28.40 fF, 1 pin over, in closure run 3 | `make timing`, release run 1.1b (781c8c6) |
| static IR drop, 3 mW per SRAM | <= 3% per rail | 0.858% (15.4 mV) on vccd1 and 0.872% (15.7 mV) on vssd1, fed at the west, north and south points (estimate) | release run 1.1b (781c8c6) |
| signals on met1 to met4, supply on met4 and met5 | | detailed route with no marker; routing and antenna checks pass | release run 1.1b (781c8c6) |
| DRC and LVS | clean | pass (the kit's KLayout deck; LVS with the SRAMs as the kit's black boxes) | release run 1.1b (781c8c6) |
| timing models | no figure more optimistic than the block | met at ss, tt and ff: 648 figures of 170 ports, none more optimistic but the 150 earliest output arrivals, each within the 0.5 ps allowance; input arcs padded by up to 0.41 ns (setup) and 0.59 ns (hold) at ss (0.7 ns optimistic in release 1.0) | `make views`, release run 1.1b (781c8c6) |
| utilization at the start | 45% | 44.95% at the floorplan (44.88% before the mends, 717f2f5) | `make floorplan`, CI of 37ba7a9 |
| outline | 2:1, long side horizontal; die area and aspect goals | die 3,228.74 x 1,615.68 um (5,216,611 um2, 1.998), core 3,188.26 x 1,593.92 um | `make floorplan`, release run 1.1b (781c8c6) |
| size | about 34,000 cells | 38,380 synthesized cells at NEURONS = 256 (38,264 before the mends, release run 1.1b) | `make synth`, CI of 37ba7a9 |
| scan | eight chains, one clock each | 721 x 4, 720 x 3 on core_clk, 88 on reg_clk (5,132 flops); shift passes through every chain on the placed netlist; on the final netlist in release run 1.1b | `make check-floorplan scan-shift-placed`, CI of 37ba7a9 |
| four-state reset | no unknown control output after reset | pass | `scripts/reset_xcheck.sh`, release run 1.1b (781c8c6) |
| coverage | 90% lines and branches | 100% lines (456 of 456), 99.6% branches (267 of 268) | CI of 37ba7a9 |
| mutants | at least 85% of all, 70% of control | 30 of 30, 20 of 20 (no survivor; one caught only by stamps ahead of `ts_count`, see Known weaknesses) | CI of 37ba7a9 |

Sign-off's other checks passed in release run 1.1b: design, size, structure, equivalence, bench and gate-level simulation on both netlists, coverage, mutants, crossings, grid, antenna, placement, macros, parasitics, corners, clocks, power (90.70 mW at full load on the workload run, tt), IR drop, routing, exceptions, constraints, SDC, RTL, DRC and LVS. The placed standard cells take 522,759 um2 beside the macros' 1,919,686 um2, with 3.046 m of signal wire.

The RTL was frozen at 345e48b. Release 1.2 changes it at two faults that
tests at the ports found after the freeze: the due arbiter's empty slots after
a stale due bit (R4-2) and `spike_ready` after a strobe that moves `ts_count`
ahead (R4-1), with no cycle count changed. Later RTL changes need a reason
from a report, a review finding or a failing test. The outline was fixed at RTL freeze (345e48b) from the areas
measured then: cells with scan flops 309,380 um2 (38,274 synthesized cells),
taps 51,465 um2 (41,132 cells), macros 1,919,686 um2, at 45% and 2:1.

## Release 1.2

Release 1.2 is not signed off: its release run did not finish.

- RTL. The due arbiter masks out of its pick the neuron whose registered
  extract result shows an emptied heap or a promoted root that is not due
  (R4-2). `spike_ready` is the AND of the ingress buffer's ready flop and a lag
  flop beside the timestep pins, which each edge loads with the test that the
  count (`ts_count` at the pins during a strobe, else the captured count) equals
  T or T + 1, with T + 1 in eight flops of its own (R4-1). No cycle count
  changed. Before the mends, at 01bd60b, a pool of five neurons over two
  groups ran at 18.43 cycles a spike, and every one of the 24 jump cases
  failed.
- Bench. The sustained rate over pools of three to five neurons
  (`forwarding`), spikes offered across jumps of `ts_count` of 2 to 100 steps
  with `spike_ready` judged at every edge and every neuron due alone
  (`arbiter`), the two latencies measured from the ports (`latency`), and the
  source clamp's bounds in both ingress entries (`registers`).
  `make check-latency-probe` reads the latencies off the RTL's own registers,
  and `make check-bench-bad` shows the bench failing on 14 RTL patches, among
  them both mends undone (13 of 13 failed as named before the last patch was
  added, and that patch failed as named on its own).
- Constraints. Both modes hold `scan_en` and `scan_mode` by case analysis, and
  the interface gives them no budget: sign-off's checks accepted none of the
  ways of timing the change of `scan_en` that were tried (Known weaknesses).
  `make timing` reports those paths at the shift period.
- Flow. The ECO stage ends with a mend by sizing on the third round's
  extraction (`flow/eco_mend.tcl`), and placement removes a buffer that
  timing-driven placement leaves between a synchronizer's stages.
- Release run 1.2 (runs/release_1_2.rst): placement 996 s (WNS -0.94 ns,
  TNS -31.73 ns on the estimate), clock trees 402 s (+0.01 ns, hold
  +0.10 ns), global route 492 s (-1.72 ns on its estimate, two gcells one
  over), detailed route 2,026 s with no marker, the ECO clock step 1,232 s
  (sink spread 1.458 to 0.988 ns on the estimate), round 1 (extraction
  -0.25 ns, hold -0.06 ns; 282 cells added; routing 1,079 s with three
  congested global routes and one pin without access), round 2 (extraction
  -0.26 ns, hold 0.00 ns, TNS -4.07 ns). Round 2's routing stopped on
  DRT-0222, three pins that no guide visits: the original last logic of three
  gate enables that the round had copied beside their gates, left driving
  nets with no load. The enable copies now remove such logic (after the run;
  tried on round 2's placed database, whose routing then ended with no
  violation).
- Reading of round 1's database (`flow/final.tcl` and `flow/gds.py` by hand,
  then `signoff run -j 10`): SIGNOFF FAIL, 26 passed; setup -0.255 ns at ss on
  52 of 10,812 endpoints (4.067 ns in all), the cache write broadcast from
  `u_heap.extract0_neuron[4]`; slew 13 pins over at ss and 2 at tt, worst
  0.779 ns at `u_heap.u_arbiter.due[185]` D; record: 534,480 um2 of cells
  against 522,760 recorded, 88.01 mW against 90.70 mW, 9,820 excepted
  endpoints against 9,816. Hold, clocks, IR drop, routing, DRC (1,730 s) and
  LVS pass. `scripts/clock_skew.tcl` on it: core_clk skew 0.948 ns at ss
  (FAIL), 0.388 ns at ff, one read-capture port 0.122 ns late at ss.

## Release 1.1

Release 1.1 is not signed off. It was run twice from a clean clone; both
verdicts were SIGNOFF FAIL.

### Release run 1.1b (the last complete sign-off)

- Flow commit: 781c8c6; the records of the run were committed after it (from
  bd70859 on). `make signoff THREADS=8` ran on a clean clone of main (to GDS,
  the ECO stage, the views and every project script) on a machine of 15 cores.
  The clone was made at ae62fd0 and `make route THREADS=8` took it to detailed
  routing in 51 min, beside another run; it was then brought to 781c8c6 and `make signoff` took
  1 h 23 min (ECO 51 min, sign-off 19 min); the stages up to detailed routing
  kept their stamps (runs/release_1_1b.rst). Then `signoff run
  signoff/rubythroat.toml --release` on that build: SIGNOFF FAIL, 27 passed
  (the record check passes); failed: slack, electrical.
- What changed against release run 1.1 (all in the ECO stage and the models'
  pad step; runs/eco_trials_1_1.rst gives the trials): a wide clock branch is
  split in parallel before a level is tried, judged by its own latest register
  as well; a third repair round; each round splits the clock nets that
  extraction reads over 0.45 ns at ss or 140 ps at tt, sizing up a clock gate
  that drives the net above; SRAM leaf families are aligned to their SRAM
  clock pin; an output's model table moves down where its earliest arrival is
  the later.
- Signed off: nothing, since the verdict is not SIGNOFF PASS. Every check but
  slack and electrical passes, among them clocks (the tt clock-pin slew of
  release run 1.1 is met), DRC, LVS, equivalence, gate-level simulation, IR
  drop, power and routing.
- Not signed off, each with its row in `signoff/pending`:
  - setup at ss: -0.427 ns on 17 endpoints. The worst is the enable of
    `u_reg_port.u_core.u_port_gate.u_cell_1`: its last logic stands in the
    south-west corner, about 500 um from this gate clone, and the path reaches
    it over about 2,450 um of buffers; the third repair round stalled at
    -0.139 ns on extraction, and its own routing left -0.427 ns.
  - slew on 5 pins at ss, up to 0.577 ns, on cells that the third round
    added and that no extraction read before sign-off.
- Project scripts that fail on this build: `scripts/clock_skew.tcl` (`make
  skew`), core_clk skew 0.756 ns at ss against 0.7 ns, and the read capture
  registers of port 1 of `u_heap.u_root_bank` (0.184 ns) and
  `u_heap.u_level2_bank0` (0.136 ns) after their SRAM clock pin at ss, against
  0.1 ns. The views (with the models' check at every corner), the floorplan
  and scan check, the scan shift, idle power (9.50%) and the four-state reset
  pass.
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
(Timing models of release run 1.1b), and the notes for chip integration, with
the margin that each model carries, are in doc/integration.rst.

The next attempt would copy the late enable's last logic beside the gate
clone, fed by a new buffer chain from where the enable leaves the middle of
the die, and let no edit of the last round reach sign-off unread
(runs/release_1_1b.rst, What the next run would change). a55e396, committed
after the run, names the delay cells that a split copies so that a later round
finds them; no run has used it yet.

### Release run 1.1 (e8eeba7)

`make signoff THREADS=8` on a clean clone that ended at e8eeba7, 4 h 20 min
of stages on 8 threads: SIGNOFF FAIL, 25 passed; failed: slack (-0.325 ns on
215 endpoints), electrical (6 pins over 0.5 ns at ss) and clocks (153.7 ps at
tt on 13 clock pins); `--release` FAIL, 26 passed. Its skew and read-capture
check failed at 0.705 ns and 0.635 ns (runs/release_1_1.rst). Its worst setup
path launched through a level buffer that the ECO clock step's wide-branch
rule added, which carried the worst clock slew too; release run 1.1b splits
that branch in parallel instead. A later clean clone of b25c155 repeated its
stage figures to detailed routing (runs/rerun_b25c155.rst).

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

Closed: the specification, models, RTL and testbench, with release 1.2's two
mends and their tests (the bench passes on the mended RTL and every bench check
of release 1.2 fails on the RTL patch that undoes it, `make check-bench-bad`);
the two latencies measured on the RTL (`make check-latency-probe`); scan
stitching with its check and shift simulation; the pin order and its check; the
integration notes and the macro map. For the layout of the RTL before the
mends, by release run 1.1b (flow of 781c8c6): SRAM output capacitance, hold at
every corner, the clock-pin slew at tt, timing models no more optimistic than
the block but for the 0.5 ps allowance (runs/handoff_views.rst), routing with no
marker, GDS, DRC and LVS, IR drop. The ECO stage repeated exactly at a pinned
thread count on closure run 3's routed database (runs/clock_eco.rst,
Repeatability of the ECO stage). The two Murphi models pass (`make model`,
f982b80). `make ci THREADS=4` on a clean clone of 66ce6bd with an empty HOME passed in
20.8 min (`.ci/run` runs the same target at eight threads); the run before it,
on 37ba7a9, failed the early sign-off on the shift SDC of that commit, which
66ce6bd replaced.

Open: a complete sign-off of release 1.2's layout (its release run stopped in
the second ECO round's routing; the fix, 8b2a3f7, has not been in a full
run); setup and slew at ss, sign-off's record check against the figures of
release run 1.1b, and the project's skew and read-capture check, each with its
row in `signoff/pending` and the figure of round 1's database of release run
1.2 (flow of d906200); the views, `make timing` at every corner, the scan shift
of the final netlist, idle power and the reset check of release 1.2, not run; the timing of `scan_en` at a capture step (Known
weaknesses).

## Known weaknesses

- The third ECO repair round times its own edits on the placement estimate:
  the resizer times the nets that it makes with no wires, and the clock splits
  are judged on that estimate too. In release run 1.1b all five slew misses
  came from that round. The mend step now reads that round's extraction and
  changes cell sizes only, but its own edits reach sign-off unread, and no
  release run has reached it yet.
- No mode times the change of `scan_en` at a capture step, so its fall
  before a capture edge and its rise after it have no sign-off figure. Freed in
  the shift mode with a 10 ns budget against each clock, sign-off's checks
  refused the exceptions that keep one clock's delay off the other clock's
  flops (false paths left the crossings unbounded and were read as matching no
  path; a 50 ns bound broke the 13.333 ns limit on max delays and was also read
  as matching nothing), and the crossings' own 13.333 ns bound cannot hold,
  since the buffer tree of `scan_en` is about 29 ns deep at ss. `make timing`
  reports the paths at the shift period against each clock's own flops (on
  round 1's database of release run 1.2 at ss: scan flops +9.62 ns setup and
  +1.28 ns hold, clock gates +13.97 ns and +5.49 ns), as a report, not a
  check. A balanced `scan_en` tree would be needed to time it as a crossing.
- The clock-net split in the repair rounds reads the clock-pin slew at tt on
  every non-macro load, clock gates included, which sign-off's clock check
  leaves out (it counts 5,123 pins, the flops), so it splits more nets than that check needs. A single far load
  is not repaired by a split, and the rule reports it.
- The ECO clock step judges its edits on the placement estimate at ss and
  sets no bar for core_clk skew; the repair rounds' splits and balancing move
  SRAM clock pins and their capture registers apart again (skew 0.756 ns at
  ss, read capture at two ports, in release run 1.1b).
- The repair rounds did not close the register port gate's enable. The
  enable copy rule copies the last logic of a late enable only where a point
  of its path stands nearer the gate than that logic; for the clone
  `u_cell_1` none did (517 against 501 um), although a copy fed from the
  middle of the die would save about 900 um of path (runs/release_1_1b.rst).
- A rerouted net in an ECO round can detour: in release run 1.1b, round 1's
  routing took the enable's net from `wire40364` to `place27881` from 89 to
  427 fF over the same 290 um, and round 2 began at -1.63 ns.
- The ECO stage was repeated at four threads, on closure run 3's routed
  database; the release runs used eight, and their ECO stages were not
  repeated.
- An output's earliest arrival in the timing models can be later than the
  block's, within the check's 0.5 ps allowance (all 150 such figures in
  release run 1.1b), because one table serves both the latest and the
  earliest arrival. The models match the block only with the chip's 5% derate
  applied to their arcs, as the read-back applies it.
- In release runs 1.1 and 1.1b the detailed routing of the ECO clock step stopped twice on
  a pin without an access point (DRT-1231), on reset pins of heap registers
  that the step had not touched; unrouting the pin's net and routing again
  went through the third time. Why the pins lost their access was not found.
- The ECO repair rounds route in an openroad session of their own
  (`flow/eco_routing.tcl`): routed in the repair session, a round of closure
  run 3 stopped once on congested guides (DRT-0352), for a reason not found.
- Equivalence, as sign-off runs it, compares with `scan_en` and `scan_mode`
  at 0. The scan paths are covered by the scan-shift simulation only.
- The ports cannot show the extract request, the arbiter's pick register.
  The bench finds the extract issue from the edge at which the `late` flag
  takes T and counts the request as the edge before it, so an RTL that moved
  the pick earlier with every port timing kept would pass the sign-off bench.
  `make check-latency-probe` reads the pick on the RTL and catches it; it
  cannot run on a netlist.
- The bench's latency figures rest on three rules of the specification: a
  strobe at s steps T at s + 2, the arrival clamp uses T two edges before the
  insert issues, and the flags use T one edge after the extract issues. If T
  stepped one edge later, both located edges would move together, and only
  the probe would notice.
- The jump cases require `spike_ready` low wherever even the fastest legal T
  lags by two or more. A `spike_ready` held low too long is caught only by the
  older check, which allows 5 edges of slack.
- The source clamp's lower bound (age 113) cannot be seen at the ports with
  legal stimulus, because the partial-sum clamp then gives the same arrival.
  The mutant of bit 2 of that clamp's age is caught only by spikes stamped 13
  to 16 timesteps ahead of `ts_count`, which the interface forbids the router
  to send; the `registers` run sends them to test the specification's clamp
  table.
- The scoreboard judges a clamped event against the stamp as sent, not the
  clamped value, so the clamp-bound round of the `registers` run holds T
  still.
- `make check-bench-bad` (a Verilator build for each of its 14 patches, about 10 minutes) runs outside
  CI.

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
--only lock,design,bench,coverage,mutants`, the latency probe on the RTL
(`make check-latency-probe`), the flow from setup through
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
| `make check-latency-probe` | the latency run under a top that reads the insert issue, extract request and issue and egress register load off the RTL and holds them against the port sweeps and the model (RTL only) |
| `make check-bench-bad` | shows the bench failing on each RTL patch in `tests/cases/bad_rtl`, with the messages that the patch names (outside CI; `BENCH_BAD=` moves its build folder) |

A stage is redone when the content of its inputs changes. `build/` is the
only output folder. The thread count is pinned by `THREADS` (default 8).
`make signoff` takes about two hours on 8 threads on a machine of 15 cores,
most of it in placement, detailed routing, the ECO stage and sign-off's DRC
(release run 1.1b, flow of 781c8c6: placement 11 min, clock trees 3, global route 7, detailed
route 22, ECO stage 51, final views and GDS 1, sign-off 19 with the
`--release` run beside it, then the views and project scripts 12; release run
1.1, e8eeba7, on another machine of the kind, took about 4 h 20 min).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the latency probe, the four-state reset testbench, the scan-shift bench, clock-gate and SRAM simulation models |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | directed cases, expected results generated from the model, and the bad inputs of the checks |
| `constraints/` | SDC for the functional and scan-shift modes, and the pin order |
| `flow/` | one script per flow stage, and the hand-off views with the timing models' read-back, padding and check |
| `scripts/` | own checks: floorplan, pin and scan rules, scan shift, reset X check, idle power, clock skew, abstract read-back; clock figures on the estimate against extraction; the power-source, pin-order, RC-calibration and model-table generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and macro map |
| `runs/` | run table, run records and layout pictures |
