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

**Status: not signed off.** No layout of the current RTL (release 1.3:
`spike_ready` from one flop, ceff156) has closed. Release run 1.3
(runs/release_1_3.rst) ended with setup -2.15 ns at ss; release run 1.3b
(runs/release_1_3b.rst) was stopped during round 3 of its ECO stage; release
run 1.3c (runs/release_1_3c.rst), the ECO stage of release run 1.3b's clone
again from its clock step with the ECO rules mended, ran its rounds, the skew
mend and mend 1, and reached no final database: setup -0.83 ns and TNS
-370 ns at ss on mend 1's extraction, core_clk skew 0.916 ns at ss. On
release run 1.3's round-3 database the timing model of `spike_ready` meets
the block (`make views`' steps at ss, tt and ff), which release 1.2's two-flop
`spike_ready` could not. The last closed layout, release run 1.2b, is of
release 1.2's RTL: `signoff run --release` gave SIGNOFF PASS there, with
core_clk skew (0.910 ns at ss) and the `spike_ready` model failing the
project's own checks. The picture above is release run 1.2b's. Each open item
has its row in `signoff/pending`.

## Targets and results

Every figure names the run that gave it. The layout figures are those of
release run 1.2b (release 1.2's RTL, flow of 24bf711; runs/release_1_2b.rst
gives the commits that its stages ran at), but for the timing model, read on
release run 1.3's round-3 database (runs/release_1_3.rst). The bench figures
are those of the current RTL and bench, from `.ci/run` (`make ci THREADS=8`) on
a clean clone of b278993 with an empty HOME ("CI of b278993"). Every figure
that rests on the SRAMs' typical-only view is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60, 5% OCV | slack >= 0 | +0.004 ns (func; the enable of `u_heap.u_cache.g_group[8].u_gate.u_cell` from `u_heap.extract0_neuron[4]`); +4.04 ns in the shift mode | release run 1.2b, `signoff run --release` |
| hold, every mode, ss, tt and ff | slack >= 0 | +0.070 ns at ff (+0.41 ns at ss, +0.13 ns at tt) | release run 1.2b |
| ingress to insert issue | <= 7 cycles | 7 (insert issue at 6 + w from the ports, located by the arrival clamp's T; the same on the RTL's own registers) | bench `+test=latency` and `make check-latency-probe`, CI of b278993 |
| extract request to egress register | <= 4 cycles | 4 (extract issue located by the flags' T, egress register load by `event_valid`; the request read on the RTL by the probe) | bench `+test=latency` and `make check-latency-probe`, CI of b278993 |
| heap slot | 2 cycles | 2 | bench `+test=latency`, CI of b278993 |
| spikes in | one per 16 cycles | 16.0 cycles a spike on the workload, 16.000 on pools of three to five neurons across groups | bench `+test=workload` and `+test=forwarding`, CI of b278993 |
| events out | one per 2 cycles | 2.0 cycles an event on the workload, 2.000 on the pools | bench `+test=workload` and `+test=forwarding`, CI of b278993 |
| idle standard-cell power | <= 15% of full load | 13.04% (4.065 of 31.177 mW, final netlist, typical SPEF; estimate for the SRAMs) | `make idle-power-final` after release run 1.2b (the run's own step could not read the dumps, see Known weaknesses) |
| core_clk skew | <= 0.7 ns | 0.910 ns at ss (FAIL), 0.360 ns at ff; read capture registers up to 0.124 ns after their SRAM clock pin (FAIL at 2 ports at ss, none at ff, against 0.1 ns) | `make skew`, release run 1.2b; release run 1.3 (not closed, flow of 66f93f0 for its rounds 2 and 3): 1.504 ns at ss, 0.558 ns at ff, `scripts/clock_skew.tcl` on its final database; release run 1.3c (not closed, skew mend at be8fba7): 0.916 ns at ss, 0.334 ns at ff, one read capture 0.172 ns late, `scripts/clock_skew.tcl` on its skew mend database with mend 1's extraction |
| clock-pin slew at tt, port registers within 500 ps of the mean clock | <= 150 ps, <= 0.5 ns | met (sign-off's clocks check) | release run 1.2b |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | release run 1.2b |
| SRAM output capacitance | Liberty limit, 27.56 fF | worst 8.23 fF at ss | `make timing`, release run 1.2b |
| static IR drop, 3 mW per SRAM | <= 3% per rail | met (sign-off's ir check) | release run 1.2b |
| signals on met1 to met4, supply on met4 and met5 | | detailed route with no marker; routing and antenna checks pass | release run 1.2b |
| DRC and LVS | clean | pass (the kit's KLayout deck; LVS with the SRAMs as the kit's black boxes) | release run 1.2b |
| timing models | no figure more optimistic than the block | met at ss, tt and ff, 648 figures of 170 ports (`spike_ready` one flop; its earliest arrival in the model within 0.1 ps of the block's) on a layout that misses setup; release 1.2's two-flop `spike_ready` failed by up to 0.42 ns (release run 1.2b) | the model steps of `make views` on release run 1.3's round-3 database (RTL of ceff156, round 3 at 66f93f0) with the first mend's extraction |
| utilization at the start | 45% | 44.95% at the floorplan | `make check-floorplan`, release run 1.2b |
| outline | 2:1, long side horizontal; die area and aspect goals | die 3,228.74 x 1,615.68 um (5,216,611 um2, 1.998), core 3,188.26 x 1,593.92 um | release run 1.2b |
| size | about 34,000 cells | 38,370 synthesized cells at NEURONS = 256 (sign-off's count) | release run 1.2b |
| scan | eight chains, one clock each | 721 x 4, 720 x 3 on core_clk, 88 on reg_clk (5,132 flops); shift passes through every chain on the final netlist | `make check-floorplan scan-shift`, release run 1.2b |
| four-state reset | no unknown control output after reset | pass | `scripts/reset_xcheck.sh`, release run 1.2b |
| coverage | 90% lines and branches | 100% lines (452 of 452), 99.6% branches (265 of 266) | CI of b278993 |
| mutants | at least 85% of all, 70% of control | 30 of 30, 20 of 20 (no survivor; one caught only by stamps ahead of `ts_count`, see Known weaknesses) | CI of b278993 |

Sign-off's other checks passed in release run 1.2b: design, size, structure, equivalence, bench and gate-level simulation on both netlists, coverage, mutants, crossings, grid, antenna, placement, macros, parasitics, corners, clocks, power (90.04 mW at full load on the workload run, tt), IR drop, routing, constrained, exceptions, SDC, RTL, goals, record, DRC and LVS. The placed standard cells take 537,940 um2 beside the macros' 1,919,686 um2, with 3.111 m of signal wire. `runs/signoff.csv` holds the run's figures (`--record`).

## Release 1.3

Release 1.3 is not signed off: no layout of its RTL has closed.

- RTL (ceff156). `spike_ready` is one flop in the ingress buffer, behind a clock
  gate that is always open, loaded at every edge with the buffer's room and
  the lag test, which the timestep unit forms from the pins. The flop sequence
  and every cycle count are those of release 1.2; the lag flop and its gate
  are gone, and the buffer's ready term has left the front-end gate's enable.
  The bench (16 of 16 runs, the 24 jump cases of `arbiter` among them),
  coverage, mutants and the latency probe pass (CI of b278993), and the RTL
  patch that takes the lag from the target again fails the `arbiter` run
  (`make check-bench-bad`, run at 66f93f0; the RTL and bench are unchanged
  since).
- Placement holds the `spike_ready` flop 0.6 of the way from its pin towards
  the timestep pins, and after global placement moves the lag compare's gates
  (those that both the timestep pins and the flop's D reach, 35 in the current
  netlist) onto it, so that only the pins' nets cross the die to it.
- The ECO stage (`make eco`) is seven steps, each routed before the next: the
  clock step on the placement estimate; three repair rounds on the extraction
  of every corner; the skew mend (`flow/eco_skew.tcl`); and two mends. Each
  round first hangs clock gates whose latest register is more than 0.25 ns
  after the median one or more buffers higher, only where the gate's enable
  and the data of the registers below it have the time that those registers'
  clock loses, balances the early leaves, and hangs the gates of registers
  that launch setup misses higher while the same holds, down to 0.2 ns before
  the median (`pull_launch_gates`, `flow/eco_data.tcl`). It then repairs on
  the extraction, timing each net that it changes on its placement estimate,
  reads the extraction again and repairs once more. The skew mend hangs late
  gates higher where the design's, the enable's and the registers' slack
  allow, balances the early leaves, gives each leaf more than 0.62 ns before
  the latest register a delay cell bounded by the slack of the paths that its
  registers launch, and repairs hold. Each mend sizes drivers up for slew,
  puts a repeater half way along a wire that takes more than 0.3 ns on a
  failing path, and sizes for setup in two passes, the second on the
  extraction read again. New cells are legalized around locked old ones, with
  tie cells left movable. The routing of every step reads timing, removes the
  wires that a stopped attempt drew before trying again, and routes the nets
  that a final report names again, or stops.
- Layouts. Release run 1.3 (runs/release_1_3.rst, flow of 66f93f0 for its
  rounds 2 and 3) did not close: setup -2.15 ns at ss at sign-off, after
  rounds at -0.64, -1.89 and -6.35 ns on extraction (the repairs' buffers on
  the long path from `ts_count` through a lag compare placed 922 um beyond
  the flop, and a cache clock net that round 2's split routed at 0.53 pF).
  Its timing model meets the block at every corner on its round-3 database.
  Release run 1.3b (runs/release_1_3b.rst, flow of b278993 to a37a07b) was
  stopped at the end of its session during round 3 of its ECO stage, before any final database:
  at global route `spike_ready`'s input side had +3.42 ns at ss, but the
  heap's broadcast began round 1 at -1.17 ns on extraction, round 2 at
  -1.81 ns and round 3 at -2.09 ns (each round's repair buffers on long nets,
  timed with no wires and routed on congested guides).
  Release run 1.3c (runs/release_1_3c.rst) ran that clone's ECO stage again
  from its clock step with the rules above: round 1 began at -1.17 ns, round
  2 at -2.10 ns (a clock gate left driving its branch at a 0.79 ns slew by the
  rule that took a buffer out below it, since taken out, and a repair buffer's
  net routed at 0.35 pF over 457 um), round 3 at -1.17 ns and the skew mend
  at -0.99 ns on extraction, with core_clk skew at 0.916 ns at ss on the skew
  mend's database; mend 1, with a repeater on a long wire and its sizing on
  the extraction read again, left -0.83 ns and TNS -370 ns. Three routings that stopped on a pin without
  access point (DRT-1231) and went on in the same session left 453, 1,146
  and 305 violations that no iteration cleared; the attempt after such a
  stop now runs in a new session, and a routing that ends with violations
  stops the step.
- No functional ECO script or metal patch was written for releases 1.2 and
  1.3: each RTL change was laid out by a new run, so none stays in the tree.

## Earlier releases

Release 1.2 changed the RTL at two faults that tests at the ports found after
the RTL freeze (345e48b): the due arbiter masks out of its pick the neuron
whose registered extract result shows an emptied heap or a promoted root that
is not due (R4-2), and `spike_ready` is low from the edge after a strobe that
puts `ts_count` two or more steps ahead of T, the lag test comparing the count
(`ts_count` at the pins during a strobe, else the captured count) with T and
T + 1 (R4-1). Its bench added the sustained rate over pools of three to five
neurons (`forwarding`), spikes offered across jumps of `ts_count` of 2 to 100
steps with `spike_ready` judged at every edge (`arbiter`), the two latencies
measured from the ports (`latency`) and the source clamp's bounds
(`registers`); `make check-bench-bad` shows the bench failing on 14 RTL
patches, among them both mends undone. Later RTL changes need a reason from a
report, a review finding or a failing test. The outline was fixed at RTL freeze
from the areas measured then: cells with scan flops 309,380 um2 (38,274
synthesized cells), taps 51,465 um2 (41,132 cells), macros 1,919,686 um2, at
45% and 2:1.

Each release run, what it changed and what it gave is in runs/runs.rst and
the run records it names: release 1.0 (runs/release.rst), release runs 1.1 and
1.1b, 1.2 and 1.2b, 1.3, 1.3b and 1.3c.

## Hand-off views

From the final database, by `make views` into `build/rubythroat/views/`:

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
(timing models of release run 1.1b) and runs/models.rst, and the notes for
chip integration, with the margin that each model carries, are in
doc/integration.rst.

## Closed and open

Closed: the specification, models, RTL and testbench, with release 1.2's two
mends and release 1.3's one-flop `spike_ready`, and their tests (the bench
passes on the RTL and every bench check of those mends fails on the RTL patch
that undoes it, `make check-bench-bad`); the two latencies measured on the RTL
(7 and 4 cycles, `make check-latency-probe`, CI of b278993); scan stitching
with its check and shift simulation; the pin order and its check; the
integration notes and the macro map. For release 1.2's layout, by release run
1.2b (flow of 24bf711): sign-off's `--release` run passes (setup, hold, slew,
clocks, DRC, LVS, IR drop, power, routing, record), and so do the floorplan
and scan check, the scan shift of the final netlist, idle power (13.04%, read
after the run) and the four-state reset. The timing model of release 1.3's
`spike_ready` meets the block at every corner on release run 1.3's round-3
database. The two Murphi models pass (`make model`, f982b80). `.ci/run`
(`make ci THREADS=8`) on a clean clone of b278993 with an empty HOME passed
(36.2 min, at the lowest priority beside release run 1.3b). The ECO steps'
routing stops on leftover violations and routes again in a new session after
a pin without access point (be8fba7, f7b3287; release run 1.3c's skew mend
routed so with no violation).

Open, each with its row in `signoff/pending`: a closed layout of release 1.3's
RTL (`layout_1_3`: release run 1.3 ended with setup -2.15 ns at sign-off;
release run 1.3b was stopped during round 3 of its ECO stage; release run
1.3c, its ECO stage again with the flow of 6752f8b to f7b3287, left setup
-0.83 ns and TNS -370 ns at ss on mend 1's extraction and reached no final
database); core_clk skew and read capture (0.910 ns at ss and two ports up to
0.124 ns against 0.7 and 0.1 ns in release run 1.2b, the last closed layout;
0.916 ns at ss and one port 0.172 ns late on release run 1.3c's skew mend
database, `scripts/clock_skew.tcl` run by hand; `skew`); the timing of `scan_en` at
a capture step, which no mode checks (`scan_en_capture`, with the report
figures of `make timing`; Known weaknesses).

## Known weaknesses

- The repair rounds, the skew mend and the mends time each net that they
  change, a resized cell's nets included, on its placement estimate until the
  next extraction. Reading the extraction again after a first pass gives
  every net whose pins stayed its routed wires back, but a net that routing
  then detours is seen only at the next extraction: in release run 1.3c the
  input net of a repair buffer, 457 um between its pins in the logic band
  between the SRAM rows, came out at 0.33 to 0.35 pF in two rounds (1.2 ns),
  and round 2's repair, which read -0.11 ns on its own view, was followed by
  -1.17 ns on the next extraction. The mends' repeater rule reaches such a
  wire only once it is on a failing path.
- An enable copy puts new wires on every net that it reads, which the round
  times as none. In a trial on release run 1.2's database, three copies fed
  from the cache write broadcast made the broadcast 0.22 ns later once routed
  (runs/eco_trials_1_2.rst); a rule that refuses such copies was written and
  not taken into the flow.
- core_clk skew misses its limit at ss in every closed layout. The tree
  builder balances gated branches with chains of delay buffers on its own
  estimate, and its long trunk wires came out slower once routed (0.84 ns
  against 0.38 ns on the estimate through one leaf in release run 1.3b). The
  ECO rounds bring a late gate in only where its enable and the data of the
  registers below it have the time that their clock loses, and the heap's
  cache and count gates, which capture the broadcast, had neither in release
  runs 1.3, 1.3b and 1.3c; the skew mend's window step raises early leaves
  only where their registers' launches have the time, and in release run
  1.3c left the earliest register where it was. On release run 1.3c's skew
  mend database core_clk skew read 0.916 ns at ss (0.334 ns at ff), and one
  read capture 0.172 ns after its SRAM pin. No layout shows core_clk skew at
  or under 0.756 ns with setup met.
- The heap's broadcast into the cache and count registers is the block's
  critical path, and the tree builder's balancing can clock its launch late:
  in release run 1.3b the extract registers hung below six delay buffers at
  5.44 ns while the cache group 15 registers were clocked at 4.44 ns, and round
  1 began at -1.17 ns on extraction, against -0.26 ns in release run 1.2b;
  3,219 of the 3,310 failing endpoints were launched by the eight
  `extract0_neuron` registers. On the placement estimate the same registers
  stood at the median (4.70 ns), so the launch-gate rule finds them only on
  extraction, where it can move them no further than 0.2 ns before the median
  register without the early-leaf balance taking them back.
- The lag compare's gates follow `spike_ready`'s flop only through placement:
  after global placement they are moved onto it. Repairs and the ECO rounds
  may place new buffers among them anywhere. In release run 1.3b the input
  side kept +3.42 ns at ss at global route.
- The repair rounds' split of a slow clock net can route worse than the net
  it replaced: in release run 1.3, round 2's split left the cache group 10
  gate's first branch net at 0.53 pF over 350 um, 1.80 ns through the buffer
  below it, and nothing checks a split's routing before the next round.
- OpenROAD's VCD reader stops on real variables, so `scripts/idle_power.sh`
  leaves them out of the copy that power reads. Release run 1.2b's own step
  ran before that change and could not run; its figure was read afterwards on
  the same dumps.
- No mode times the change of `scan_en` at a capture step, so its fall
  before a capture edge and its rise after it have no sign-off figure. Freed in
  the shift mode with a 10 ns budget against each clock, sign-off's checks
  refused the exceptions that keep one clock's delay off the other clock's
  flops (false paths left the crossings unbounded and were read as matching no
  path; a 50 ns bound broke the 13.333 ns limit on max delays and was also read
  as matching nothing), and the crossings' own 13.333 ns bound cannot hold,
  since the buffer tree of `scan_en` is about 29 ns deep at ss. `make timing`
  reports the paths at the shift period against each clock's own flops (in
  release run 1.2b at ss: scan flops +9.73 ns setup and +1.50 ns hold, clock
  gates +13.94 ns and +5.38 ns), as a report, not a
  check. A balanced `scan_en` tree would be needed to time it as a crossing.
- The clock-net split in the repair rounds reads the clock-pin slew at tt on
  every non-macro load, clock gates included, which sign-off's clock check
  leaves out (it counts 5,131 pins, the flops), so it splits more nets than that check needs. A single far load
  is not repaired by a split, and the rule reports it.
- The ECO clock step judges its edits on the placement estimate at ss and
  sets no bar for core_clk skew; the repair rounds' splits and balancing move
  SRAM clock pins and their capture registers apart again (read capture at
  two ports at ss in release runs 1.1b and 1.2b).
- The ECO rounds route with congestion allowed: release run 1.3b's round 1
  changed 3,072 nets, its guides stayed congested at every relaxation, and
  setup went from -0.91 ns on the round's estimate to -1.81 ns on the next
  extraction. Release run 1.3c's rounds changed 1,645, 695 and 248 nets; the
  skew mend's routing and mend 1's still found the guides congested.
- The detailed-route stage (`flow/route.tcl`) does not read its own report:
  a route that ended with violations would reach the ECO stage, and only
  sign-off's checks would stop it. The ECO steps' routing stops on them.
- A rerouted net in an ECO round can detour: in release run 1.1b, round 1's
  routing took the enable's net from `wire40364` to `place27881` from 89 to
  427 fF over the same 290 um, and round 2 began at -1.63 ns.
- `make signoff` runs longer than a working session on a slow machine of the
  kind: release run 1.3b (14 threads, AMD EPYC at 2.0 GHz) took 23 min for
  placement, 17 for the clock trees, 44 for global route, 44 for detailed
  route and 29 for the ECO clock step, and was stopped before the end of the
  ECO stage; release run 1.3 took about 4.5 h to its sign-off on 7 threads on
  a faster one. A build does not outlive the machine.
- The ECO stage was repeated at four threads, on closure run 3's routed
  database. Release run 1.2b (seven threads) repeated release run 1.2's
  stages (six threads) exactly up to detailed routing, but its ECO clock step
  routed 86 um more wire, and its rounds then differed slightly.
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
`make signoff` takes from about two hours to more than a session on a machine of 15
cores, most of it in placement, global and detailed routing, the ECO stage
and sign-off's DRC, and the time differs from machine to machine of the kind:
release run 1.1b (flow of 781c8c6, 8 threads) took about two hours, release
run 1.3 (7 threads) about 4.5 h to its sign-off, and release run 1.3b (14
threads) 2 h 20 min to detailed routing alone (placement 23 min, clock trees
17, global route 44, detailed route 44), then 29 min for the ECO clock step.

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
