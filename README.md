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

**Status: not signed off.** The current RTL (release 1.3: `spike_ready` from
one flop, ceff156) has one layout, release run 1.3 (runs/release_1_3.rst),
which did not close: its ECO rounds left setup about 6 ns short at ss, so it
is no release candidate and its sign-off was not the goal of the run. On its
round-3 database the timing model of `spike_ready` meets the block (`make
views`' steps at ss, tt and ff), which release 1.2's two-flop `spike_ready`
could not. The last closed layout, release run 1.2b, is of release 1.2's RTL:
`signoff run --release` gave SIGNOFF PASS there, with core_clk skew (0.910 ns
at ss) and the `spike_ready` model failing the project's own checks. Each open
item has its row in `signoff/pending`.

## Targets and results

Every figure names the run that gave it. The layout figures are those of
release run 1.2b (release 1.2's RTL, flow of 24bf711; runs/release_1_2b.rst
gives the commits that its stages ran at), but for the timing model, read on
release run 1.3's round-3 database (runs/release_1_3.rst). The bench figures
are those of the current RTL and bench, from `.ci/run` (`make ci THREADS=8`) on
a clean clone of 66f93f0 with an empty HOME ("CI of 66f93f0"). Every figure
that rests on the SRAMs' typical-only view is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, ss_100C_1v60, 5% OCV | slack >= 0 | +0.004 ns (func; the enable of `u_heap.u_cache.g_group[8].u_gate.u_cell` from `u_heap.extract0_neuron[4]`); +4.04 ns in the shift mode | release run 1.2b, `signoff run --release` |
| hold, every mode, ss, tt and ff | slack >= 0 | +0.070 ns at ff (+0.41 ns at ss, +0.13 ns at tt) | release run 1.2b |
| ingress to insert issue | <= 7 cycles | 7 (insert issue at 6 + w from the ports, located by the arrival clamp's T; the same on the RTL's own registers) | bench `+test=latency` and `make check-latency-probe`, CI of 66f93f0 |
| extract request to egress register | <= 4 cycles | 4 (extract issue located by the flags' T, egress register load by `event_valid`; the request read on the RTL by the probe) | bench `+test=latency` and `make check-latency-probe`, CI of 66f93f0 |
| heap slot | 2 cycles | 2 | bench `+test=latency`, CI of 66f93f0 |
| spikes in | one per 16 cycles | 16.0 cycles a spike on the workload, 16.000 on pools of three to five neurons across groups | bench `+test=workload` and `+test=forwarding`, CI of 66f93f0 |
| events out | one per 2 cycles | 2.0 cycles an event on the workload, 2.000 on the pools | bench `+test=workload` and `+test=forwarding`, CI of 66f93f0 |
| idle standard-cell power | <= 15% of full load | 13.04% (4.065 of 31.177 mW, final netlist, typical SPEF; estimate for the SRAMs) | `make idle-power-final` after release run 1.2b (the run's own step could not read the dumps, see Known weaknesses) |
| core_clk skew | <= 0.7 ns | 0.910 ns at ss (FAIL), 0.360 ns at ff; read capture registers up to 0.124 ns after their SRAM clock pin (FAIL at 2 ports at ss, none at ff, against 0.1 ns) | `make skew`, release run 1.2b; release run 1.3 (not closed, flow of 66f93f0 for its rounds 2 and 3): 1.504 ns at ss, 0.558 ns at ff, `scripts/clock_skew.tcl` on its final database |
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
| coverage | 90% lines and branches | 100% lines (452 of 452), 99.6% branches (265 of 266) | CI of 66f93f0 |
| mutants | at least 85% of all, 70% of control | 30 of 30, 20 of 20 (no survivor; one caught only by stamps ahead of `ts_count`, see Known weaknesses) | CI of 66f93f0 |

Sign-off's other checks passed in release run 1.2b: design, size, structure, equivalence, bench and gate-level simulation on both netlists, coverage, mutants, crossings, grid, antenna, placement, macros, parasitics, corners, clocks, power (90.04 mW at full load on the workload run, tt), IR drop, routing, constrained, exceptions, SDC, RTL, goals, record, DRC and LVS. The placed standard cells take 537,940 um2 beside the macros' 1,919,686 um2, with 3.111 m of signal wire. `runs/signoff.csv` holds the run's figures (`--record`).

The RTL was frozen at 345e48b. Release 1.2 changes it at two faults that
tests at the ports found after the freeze: the due arbiter's empty slots after
a stale due bit (R4-2) and `spike_ready` after a strobe that moves `ts_count`
ahead (R4-1), with no cycle count changed. Later RTL changes need a reason
from a report, a review finding or a failing test. The outline was fixed at RTL freeze (345e48b) from the areas
measured then: cells with scan flops 309,380 um2 (38,274 synthesized cells),
taps 51,465 um2 (41,132 cells), macros 1,919,686 um2, at 45% and 2:1.

## Release 1.3

Release 1.3 is not signed off; its one layout did not close.

- RTL (ceff156). `spike_ready` is one flop in the ingress buffer, behind a clock
  gate that is always open, loaded at every edge with the buffer's room and
  the lag test, which the timestep unit forms from the pins. The flop sequence
  and every cycle count are those of release 1.2; the lag flop and its gate
  are gone, and the buffer's ready term has left the front-end gate's enable.
  The bench (16 of 16 runs, the 24 jump cases of `arbiter` among them),
  coverage, mutants and the latency probe pass (CI of 66f93f0), and the RTL
  patch that takes the lag from the target again fails the `arbiter` run
  (`make check-bench-bad`).
- Flow. Placement holds the `spike_ready` flop 0.6 of the way from its pin
  towards the timestep pins (14ccd69). Each ECO round, before it balances the
  early leaves, brings in clock gates whose latest register is more than
  0.25 ns after the median, by hanging them higher where their enables have
  the time or by taking the buffer below them out (aeda4bb). Two rules that
  release run 1.3's rounds 2 and 3 ran, a delay cell in front of the
  `spike_ready` flop's clock (c0590c4) and a move of the flop and its gate to
  the driver of its D (66f93f0), were taken out again (9680233): they left the
  flop's clock 1.13 ns after the port registers' mean at ss.
- Layout. Release run 1.3 (runs/release_1_3.rst): its rounds went from
  -0.64 ns to -1.89 ns and -6.35 ns of setup on extraction (the repairs'
  buffers on the long `ts_count` path to the flop, timed with no wires, and a
  cache clock net that round 2's split routed at 0.53 pF over 350 um), and
  its sign-off (`make signoff`) gave SIGNOFF FAIL, 25 passed: setup -2.15 ns at
  ss, hold -0.14 ns at tt, slew on 69 pins at ss, and the `spike_ready` flop
  1.13 ns after the port registers' mean clock. DRC and LVS pass. On its
  round-3 database the timing model passes at every corner; `make skew`'s
  script on its final database read 1.504 ns at ss, the latest register being
  that flop.
- The mends of release 1.2b that the new layout would not need: none was
  written as an ECO script or metal patch. `flow/eco_skew.tcl`
  (`make skew-mend-trial`, outside `make signoff` and CI) ran at 6e2811c on
  the second mend's database of the release 1.2 trials.

## Release 1.2

- RTL. The due arbiter masks out of its pick the neuron whose registered
  extract result shows an emptied heap or a promoted root that is not due
  (R4-2). `spike_ready` is low from the edge after a strobe that puts
  `ts_count` two or more steps ahead of T: the lag test compares the count
  (`ts_count` at the pins during a strobe, else the captured count) with T and
  T + 1, with T + 1 in eight flops of its own (R4-1). In release 1.2 the test
  had a flop of its own beside the timestep pins, ANDed with the buffer's ready
  flop; release 1.3 makes `spike_ready` one flop. No cycle count changed.
- Bench. The sustained rate over pools of three to five neurons
  (`forwarding`), spikes offered across jumps of `ts_count` of 2 to 100 steps
  with `spike_ready` judged at every edge and every neuron due alone
  (`arbiter`), the two latencies measured from the ports (`latency`), and the
  source clamp's bounds in both ingress entries (`registers`).
  `make check-latency-probe` reads the latencies off the RTL's own registers,
  and `make check-bench-bad` shows the bench failing on 14 RTL patches, among
  them both mends undone.
- Constraints. Both modes hold `scan_en` and `scan_mode` by case analysis, and
  the interface gives them no budget (Known weaknesses). `make timing` reports
  those paths at the shift period.
- Flow. The ECO stage is the clock step, three repair rounds and two mends, each
  routed before the next. A mend sizes drivers on the extraction before it,
  puts a `buf_8` beside a signal driver that no size brings within the slew
  bar and splits such a clock driver's net; the ECO routing makes its guides
  again after each antenna repair. Placement removes a buffer that
  timing-driven placement leaves between a synchronizer's stages.
- Layout. Release run 1.2b (runs/release_1_2b.rst): the rounds went from
  -0.26 ns to -0.13 ns of setup on extraction, the first mend from -0.07 ns to
  0.00 ns, with no slew miss left; sign-off then read +0.004 ns. The trials on
  the database of release run 1.2, which stopped in its second round, are in
  runs/eco_trials_1_2.rst, among them a skew mend that `make signoff` does not
  run (`make skew-mend-trial`): it brought skew to 0.729 ns but broke setup.
- The mends were laid out by a new run, so no functional ECO script or metal
  patch was written for them, and none stays in the tree.

## Release 1.1

Release 1.1 is not signed off. It was run twice from a clean clone; both
verdicts were SIGNOFF FAIL.

### Release run 1.1b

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
the two latencies measured on the RTL (7 and 4 cycles, CI of 66f93f0) (`make check-latency-probe`); scan
stitching with its check and shift simulation; the pin order and its check; the
integration notes and the macro map. For release 1.2's layout, by release run
1.2b (flow of 24bf711): sign-off's `--release` run passes (setup, hold, slew,
clocks, DRC, LVS, IR drop, power, routing, record), and so do the floorplan
and scan check, the scan shift of the final netlist, idle power (13.04%, read
after the run) and the four-state reset. The two Murphi models pass (`make
model`, f982b80). `.ci/run` (`make ci THREADS=8`) on a clean clone of 66f93f0
with an empty HOME passed in 18.3 min.

Closed for release 1.3's RTL: the change of `spike_ready` to one flop and its
tests (CI of 66f93f0), and its timing model, which meets the block at every
corner on release run 1.3's round-3 database.

Open, each with its row in `signoff/pending`: a closed layout of release 1.3's
RTL (`layout_1_3`: release run 1.3, RTL of ceff156, ended with setup -2.15 ns,
hold -0.14 ns, 69 slew misses and a 1.13 ns port-register spread in its
sign-off, after rounds at -0.64, -1.89 and -6.35 ns); core_clk skew and read capture (0.910 ns at ss and two ports up to
0.124 ns against 0.7 and 0.1 ns in release run 1.2b, the last closed layout;
`skew`); the timing of `scan_en` at a capture step, which no mode checks
(`scan_en_capture`, with the report figures of `make timing`; Known
weaknesses).

## Known weaknesses

- The repair rounds and the mends time the nets that they make with no wires
  (EST-0027) until the next extraction. The second mend reads the first one's
  routing, but its own edits reach sign-off unread; in release run 1.2b it
  had nothing to change. Setup closed there with 0.004 ns to spare.
- An enable copy puts new wires on every net that it reads, which the round
  times as none. In a trial on release run 1.2's database, three copies fed
  from the cache write broadcast made the broadcast 0.22 ns later once routed
  (runs/eco_trials_1_2.rst); a rule that refuses such copies was written and
  not taken into the flow.
- core_clk skew misses its limit at ss. The tree builder balances gated
  branches with chains of delay buffers on its own estimate; the ECO rounds
  bring a late gate in only where its enable has the time that its clock
  loses, or by the buffer below it, and in release run 1.3 the enables of
  most cache and count gates were already negative, so 15 of 25 late gates
  stayed. The skew mend (`make skew-mend-trial`) hangs gates higher without
  that bound and gave their enables less time (setup -0.03 ns in its trial).
- `spike_ready`'s flop takes `ts_count` from the east end of the south edge
  through the lag compare and drives its pin on the west edge, about 4 mm of
  wire in all. Placement holds the flop between the pins but sets the
  compare where the buffer's ready logic pulls it, 900 um west of the flop in
  release run 1.3, and the ECO repairs' buffers on those long nets are timed
  with no wires (EST-0027): the input side went from -0.41 ns to -1.89 ns in
  one round. The compare would need to stand by the timestep pins.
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
- The repair rounds did not close the register port gate's enable. The
  enable copy rule copies the last logic of a late enable only where a point
  of its path stands nearer the gate than that logic; for the clone
  `u_cell_1` none did (517 against 501 um), although a copy fed from the
  middle of the die would save about 900 um of path (runs/release_1_1b.rst).
- A rerouted net in an ECO round can detour: in release run 1.1b, round 1's
  routing took the enable's net from `wire40364` to `place27881` from 89 to
  427 fF over the same 290 um, and round 2 began at -1.63 ns.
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
