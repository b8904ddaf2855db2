Clock ECO and repair rounds
===========================

The release run (`release`_, flow of b3b8407) left four clock figures and two
electrical ones open after its single ECO round:

- core_clk skew 1.165 ns at ss (0.412 ns at ff) on the extracted layout,
  against the 0.7 ns target of ``scripts/clock_skew.tcl``;
- clock-pin slew at tt 607 ps, 137 of 5,123 pins over sign-off's 150 ps;
- port registers 0.755 ns from the mean at ss (24 of 203 over 0.5 ns);
- slew at ss 84 pins over 0.5 ns, the worst (1.10 ns) at the inputs of the
  bank gate's leaf buffers and SRAM leaves; capacitance 2 SRAM outputs at
  28.8 fF against 27.56 fF; setup -0.104 ns on 3 endpoints.

Reading the tree
----------------

The release run's final database and its slow-corner SPEF were read in one
OpenROAD session (clock nets, their drivers, loads and places; arrival at each
clock buffer input without derates), and joined with sign-off's per-sink
arrivals and tt slews (``sta.tsv`` of ``timing/func``). What it showed:

- **Dead branches.** The clock-tree step hangs each SRAM port and its capture
  registers on a leaf of its own after the tree is built (DR-3). The tree
  builder's leaves at the SRAM rows then drive only their dummy loads
  (``clkload*``): 41 buffers. They stand at the capture rows and pull the
  branch nets above them across the band: ``clkbuf_1_1_0_u_heap.bank_clk``
  drove 21 inputs over 750 x 570 um, 1.10 ns of slew at ss at its far loads.
- **A register on a branch net**: ``u_heap.snapshot_left[1]`` on that same
  branch net, among its leaves (0.96 ns slew).
- **Wide leaves.** Each SRAM read port's leaf drove the macro pin and up to 33
  capture registers along the macro's 410 um edge: 0.19 to 0.21 ns at tt. These
  were the tt clock-pin slew misses.
- **Early leaves.** The leaves next to the front-end gate clocked their
  registers at 3.53 ns against a mean of 4.29 ns; the ingress pin registers
  among them set the port-register miss.
- **Late branches.** The latest registers were the register port's read data,
  two ``clkbuf_16`` levels below a clone of its gate with four registers a leaf,
  and the few ungated core_clk registers (reset and request synchronizers) at
  the end of the tree builder's 15-buffer delay chain.

The ECO stage
-------------

``flow/eco_clock.tcl`` is the first step of the ECO stage, on the routed
database. Each rule finds its cells by query; each is judged on the placement
estimate at ss without derates, and the touched nets are routed again:

1. a tree net whose loads are all dummies goes with its loads and its driver,
   repeatedly; a buffer that drives nothing goes; dummies on a live net stay;
2. a register on a net that also drives three or more tree buffers moves to
   the nearest leaf below that net within 150 um;
3. a leaf of 8 loads or more over more than 220 um is cut into groups of at
   most 150 um, each but the group nearest the buffer on a clone fed from the
   buffer's input net; a leaf with a single SRAM clock pin more than 150 um
   away gets a ``clkbuf_16`` beside the pin;
4. a buffer that only repeats the clock for one or two others, above registers
   all more than 0.3 ns after the median, is taken out (its gate tried at
   ``sdlclkp_4``) and put back unless the branch's latest register comes
   0.05 ns earlier; a delay chain above such registers loses one buffer at a
   time while they stay that late;
5. a leaf more than 0.25 ns before the median gets a delay cell
   (``clkbuf_2`` or ``clkdlybuf4s15/18/25/50_1``) in front of its input, the
   size that brings it nearest 0.1 ns before the median; a leaf and its clones
   take one size.

``flow/eco.tcl`` then runs twice, each time on a fresh extraction of the
database before it (``flow/extract.tcl``): rule 5 again on the extracted
parasitics (``flow/eco_balance.tcl``), ``repair_design`` with 10% slew and
capacitance margins, setup and hold repair at every corner, placement of the
new and resized cells with all others locked, and a route of the changed nets
(``flow/eco_route.tcl``). Each step writes its database (``eco/clock``,
``eco/round1``, ``eco``) and has its own stamp.

Trial on the release database
-----------------------------

Rules 1 to 5 in their first form (rule 3 for leaves of 16 loads or more over
250 um, without the SRAM pin repeater) ran on the release run's routed
database (``route/rubythroat.odb`` of b3b8407), with routing, 23 min at eight
threads. On the estimate: 41 buffers and 31 dummies removed, 1 register moved,
23 leaf clones, 2 late-branch buffers and 1 delay-chain buffer taken out, 18
delay cells; spread 1.241 ns before, 0.638 ns after. Extracted afterwards:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Clock ECO trial
   * - core_clk skew, ss (``scripts/clock_skew.tcl``)
     - 1.165 ns
     - 0.789 ns (3.867 to 4.655)
   * - core_clk skew, ff
     - 0.412 ns
     - 0.287 ns
   * - port registers from the mean, ss (sign-off ``clocks``)
     - 0.755 ns, 24 over
     - passes
   * - clock-pin slew at tt (sign-off ``clocks``)
     - 607 ps, 137 pins over
     - 164 ps, 50 pins over

The sign-off figures are from ``signoff run --only clocks`` on the trial
database, 14 of 16 items passed. The remaining clock-pin slew misses were
leaves of the cache group gates with 8 to 14 registers over 227 to 338 um
(150 to 164 ps) and SRAM write-port pins 400 um from their leaf (212 to
293 ps), which gave rule 3 its present form. The extracted arrivals put the
whole front-end branch about 0.2 ns earlier than the estimate had (its delayed
leaves at 3.87 to 3.93 ns), which is why each repair round balances again on
the extracted parasitics: on the trial's extraction that pass added 28 delay
cells in 22 leaf families.

.. _release: release.rst

Closure run 2
-------------

``make signoff THREADS=8`` on the release clone after it was brought to
68babbf. The stages up to detailed routing kept their stamps (their inputs
were unchanged since b3b8407), so the run started at the ECO stage and used the
release run's routed database; everything from the ECO stage on ran afresh.

.. list-table::
   :header-rows: 1

   * - ECO step
     - What it did
     - Time
   * - clock ECO
     - 41 buffers and 31 dummies removed; 1 register moved to a leaf; 61 leaf
       clones and 4 SRAM clock-pin repeaters (65 cells); 4 buffers out of late
       branches, 1 out of a delay chain; 14 delay cells; spread on the estimate
       1.241 -> 0.687 ns; 193 nets routed again
     - 22 min
   * - repair round 1
     - balance on extracted parasitics: 36 delay cells (spread 0.927 ns with
       derates before); setup -0.91 ns (TNS -129.3) and hold +0.03 ns read
       before, +0.05 / +0.10 ns after the repair on its estimate; 95 cells
       added, 241 resized, 849 nets routed again
     - 30 min
   * - repair round 2
     - extracted before: setup -0.44 ns (TNS -0.68), hold +0.07 ns; balance:
       4 delay cells (spread 0.734 ns with derates); 57 slew and 4 capacitance
       violations repaired; setup -0.02 ns and hold +0.10 ns on the estimate
       after; 22 cells added, 132 resized, 372 nets routed again
     - 21 min

Sign-off (``signoff run``, 68babbf): SIGNOFF FAIL, 25 passed; failed: clocks;
open: slack, electrical. The clocks check failed only on two pending rows
under which nothing failed any more (clock-pin slew and port skew); those rows
are removed. With the pending list of f78a0c7, ``signoff run --only
slack,clocks,electrical`` on the same build gave clocks PASS (16 of 16), slack
and electrical OPEN. Against the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (b3b8407)
     - Closure run 2 (68babbf)
   * - core_clk skew, ss, sign-off figure
     - 1.146 ns
     - 0.545 ns
   * - clock-pin slew at tt
     - 607 ps, 137 pins over 150 ps
     - 146 ps, none over
   * - port registers from the mean, ss
     - 0.755 ns, 24 of 203 over 0.5 ns
     - 0.209 ns, none over
   * - mean clock arrival at the port registers, ss
     - 4.289 ns
     - 4.299 ns
   * - setup, func, ss
     - -0.104 ns, 3 endpoints
     - -0.521 ns, 1 endpoint
   * - hold, worst (ff)
     - +0.092 ns
     - +0.099 ns
   * - slew over the limit, ss / tt / ff
     - 84 / 31 / 10 pins, worst 1.104 ns
     - 51 / 23 / 6 pins, worst 1.238 ns
   * - capacitance over the limit, ss
     - 2 SRAM outputs, up to 28.81 fF
     - 1 SRAM output, 29.06 fF
   * - placed cells, cell area, utilization
     - 54,124; 514,447 um2; 48.9%
     - 54,238; 516,271 um2; 48.9%
   * - wire length
     - 2.966 m
     - 2.969 m
   * - power at full load
     - 87.07 mW
     - 86.97 mW (clock 9.01 mW)
   * - IR drop, vccd1 / vssd1
     - 0.789% / 0.804%
     - 0.788% / 0.803%

DRC, LVS, routing, antenna and every other check passed as in the release run.
The project's own checks in the same ``make signoff`` all passed:
``scripts/clock_skew.tcl`` 0.545 ns at ss (4.087 to 4.632 ns) and 0.204 ns at
ff, capture registers at most 0.079 ns after their SRAM clock pin; idle power
9.81% (2.749 of 28.018 mW); floorplan and scan rules; scan shift through all
eight chains; the four-state reset.
Worst paths at each mode and corner: `closure_run2_paths.txt`_ (generator
``scripts/worst_paths.py``).

What is left and why:

- **Setup.** The one miss is the release run's path through the other bit:
  ``insert_neuron[1]`` to the ``GATE`` pin of
  ``u_reg_port.u_core.u_port_gate.u_cell_2``. Launch (4.41 ns) and capture
  (3.13 ns at the gate, before uncertainty) match the release run's; the data
  path is 0.39 ns longer through nets that the repair rounds changed. Each
  round's repair met its own estimate (+0.05 ns, -0.02 ns) and the route of
  its changes lost 0.4 to 0.5 ns on this path. A trial of the second round
  with a 0.4 ns setup margin in place of 0.05 ns (same input database and
  parasitics, four threads, stopped before its route) ended at the same
  -0.02 ns on its estimate with 26 cells added and 256 resized: the repair
  finds no further move on this path, whose last 1.3 ns are five repeaters
  carrying the enable from the heap's logic to the clone gate beside its
  registers. The cure is structural, not a margin. Read from the final database: the
  enable leaves the heap's logic at (2124, 919) um, reaches its last gate
  (``_51652_``, ``nand4_4``) beside the main gate at (349, 87) um in the
  south-west corner, and from there runs 620 um back north-east to the clone
  at (538, 710) um; the other clone stands at (289, 468) um. A copy of the
  last gate beside each clone, or that gate placed between the gates it
  drives, would take that detour out. A trial of the second round that put a
  copy of the last logic gate of every clock gate's enable beside each gate
  more than 300 um from it (44 copies, the buffers left driving nothing
  removed; same input database and parasitics, eight threads, routed) read
  +0.08 ns on the repair's estimate, but -5.96 ns after routing and extraction
  at the front-end gate's enable (-3.66 ns at the other front-end gate). The
  routed paths of that trial were not read before the session's end, so the
  cause of the gap is not known. The rule is rejected as it stands; a copy for
  the one far gate alone is the next trial. The
  first attempt of this trial stopped in detailed placement (DPL-0033): the
  repair had upsized a capture register that the placement stage holds fixed
  in its row. ``flow/eco_nets.tcl`` now frees a resized fixed cell for the
  legalization and fixes it again after; the run above met no such case.
- **Slew.** The worst pin is a repair buffer on a long signal net
  (``wire40787``); the next are the inputs of the heap SRAMs' read leaves and
  their clones, 1.03 to 1.08 ns, on the bank gate's branch nets, which still
  span the SRAM rows: the clones and the pin repeaters hang on the same
  branch net, and the repairs leave clock nets alone. Splitting branch nets
  by cloning their buffers was tried on the estimate and moved the latest
  register from 4.87 to 5.14 ns, so it is not in the flow.
- **Capacitance.** ``u_heap.u_level2_bank2`` ``dout1[28]`` at 29.06 fF. The
  pin drives a ``buf_4`` (``wire41751``) that a repair placed 88 um to its
  west, not the capture register in front of it (read from the final
  database); two repair rounds with a 10% capacitance margin left that wire.

Closure run 3: reading the misses of closure run 2
--------------------------------------------------

Closure run 2's final database was read with sign-off's slow-corner SPEF
(``layout/final.odb`` and ``parasitics/ss_100C_1v60.spef``), and its second
repair round's log, in OpenROAD sessions of their own. Each miss has a cause
that the repair rounds could not see:

- **Setup.** The enable of ``u_reg_port.u_core.u_port_gate.u_cell_2`` leaves
  the heap's logic at (2,124, 919) um and runs through six buffers, the
  nearest of them (``place27894``) 478 um from the clone gate at (538, 710)
  um, down to its last two logic cells (``_51651_``, ``nand2_4``, and
  ``_51652_``, ``nand4_4``) beside the main gate in the south-west corner at
  (349, 87) um, and back 620 um north-east through five buffers to the clone.
  The resizer has no move that takes that detour out.
- **Slew, clock.** 38 of the 51 pins are on two branch nets of the bank
  gate's tree. ``clkbuf_1_1_0_u_heap.bank_clk`` (a ``clkbuf_16``) drove 17
  SRAM leaves, leaf clones and pin repeaters on both heap SRAM rows, 780 x
  1,400 um: 1.02 ns at its output. ``clkbuf_1_0_0_u_heap.bank_clk`` drove 14
  over 800 x 566 um: 0.63 ns.
- **Slew, signals.** ``wire42424`` to ``wire42426`` are ``clkbuf_1`` cells that
  the second round's ``repair_design`` put on wires of 250 to 340 um. The
  round's log reads ``EST-0027 no estimated parasitics. Using wire load
  models`` before each repair: on extracted parasitics the resizer times the
  nets that it makes with no wires. The placement estimate of the same
  database reads 1.30 ns at ``wire40787/A`` (sign-off 1.24 ns). Net
  ``net31428`` (a ``buf_12`` 423 um from its two loads) reads 0.93 ns
  extracted against 0.22 ns on the estimate, which is what the resizer
  follows on it. ``u_heap.level2_read_data1[14]`` (an ``sdfxtp_4``) drives a
  ``buf_4`` 260 um away at 0.60 ns.
- **Capacitance.** ``dout1[28]`` of ``u_heap.u_level2_bank2`` at (2,218, 510)
  um drives ``wire41751``, a ``buf_4`` at (2,130, 517) um that a repair put
  there; its capture register is behind that buffer.

The fixes (2195a5a to 290dfec)
-------------------------------

Each is a rule that finds its cells by query, in the ECO stage:

- ``flow/eco_clock.tcl``, wide branches: a branch net of the tree whose loads
  see more than 0.6 ns on the estimate over more than 600 um has its loads
  more than 200 um from the driver parted at the widest gap between them;
  each side of two loads or more gets a ``clkbuf_16`` at its centre (a level
  more). If that makes the design's latest register more than 0.05 ns later
  on the estimate, or the slew no better, it is undone, and each side (halved
  across if wider than 400 um) but the part nearest the driver gets a
  ``clkbuf_16`` beside the driver, fed from the net above. The rule runs after
  the wide leaves and again after the late branches, whose removals can hang
  SRAM pin repeaters on a branch net again. A first form that parted the
  loads by the driver's side along the longer axis cut the second net across
  the rows and left 0.64 ns on the estimate; a level more on the first net
  made its registers the latest (4.87 to 5.05 ns). Both trials on the release
  run's routed database, stopped before routing.
- ``flow/eco_repair.tcl``, in each repair round on extracted parasitics:
  after ``repair_design``, a net whose far loads stay over 0.45 ns while its
  driver's output is within it gets a ``buf_8`` half way to them, and a
  register whose own output is over it gets a ``buf_4`` beside it for its
  loads more than 50 um away; an SRAM output that drives a single buffer more
  than 30 um away gets that buffer moved in front of the pin; a clock gate
  whose enable has less than 0.05 ns of slack, and whose path passed more
  than 200 um nearer the gate before its last logic cells, gets a copy of
  those cells (at most three) beside the gate, fed from the nearest point of
  the path through non-inverting buffers only. A trial on closure run 2's
  second-round input (same database and parasitics, stopped before routing)
  copied ``_51651_`` and ``_51652_`` beside ``u_cell_2`` and read +1.44 ns there
  on the estimate.
- ``flow/eco.tcl``: after the timing repairs, ``estimate_parasitics
  -placement`` and ``repair_design`` once more, so that the nets the round made
  are sized on an estimate of their wires. On the same trial, only clock nets
  were left over the slew limit on the estimate.
- Routing of the repair rounds. The first repair round of this run, with the
  routing of 2195a5a, stopped in detailed routing on congested guides
  (DRT-0352): global routing, run in the repair session, had left four gcells
  one track over among the heap's small logic cells at about (1,760, 840) um.
  Global routing again with met3 and met4 at no adjustment (its own hint,
  GRT-0704) left one gcell over (2008291); taking out the wires of the nets
  that the report named (none had wires left, 2edd88a), then of every routed
  signal net through those gcells (79 nets, 54aec3a), left all four over; with
  the adjustment lowered step by step to none on every layer (5cd31ba), one
  gcell stayed over. Those runs were stopped by hand once their report showed
  it, before the detailed router read the guides, so whether it would have
  refused them is not known. The round's placed database, written and read
  into a fresh session (trials, stopped once the guides were read), gave one
  gcell over in global routing and guides that the detailed router read, with
  one global-routing call and with two. Why the repair session's guides were
  refused was not found. The rounds now route in a session of their own
  (``flow/eco_routing.tcl``, 9da9a36 and 290dfec); the lower adjustments
  stay as the fallback when a report names a congested gcell.

Closure run 3
-------------

``make signoff THREADS=8`` on the release clone brought to 290dfec. As in
closure run 2, the stages up to detailed routing kept their stamps and the
run started at the ECO stage on the release run's routed database. Its clock
step had already run on this flow (the rounds' routing session added since
does not touch it), so ``make`` reused it by its stamp.

.. list-table::
   :header-rows: 1

   * - ECO step
     - What it did
     - Time
   * - clock ECO
     - as in closure run 2 (41 buffers and 31 dummies removed, 1 register
       moved, 65 leaf clones and pin repeaters), and wide branches: both bank
       gate branch nets a level more (load slew 0.974 and 0.755 ns to 0.394
       and 0.395 ns on the estimate, latest register unchanged), and after the
       late branches one of the new nets split beside its driver (0.707 to
       0.384 ns; a level more there made the latest register 4.875 ns against
       4.792 ns and was undone); 6 buffers out of late branches, 1 out of a
       delay chain, 15 delay cells; spread on the estimate 1.241 -> 0.590 ns;
       196 nets routed again
     - 21 min
   * - repair round 1
     - extracted before: setup -0.91 ns (TNS -129.11), hold +0.03 ns;
       balance 30 delay cells (spread 0.941 ns with derates); resizer 154
       slew and 4 capacitance violations, 107 cells resized and 40 buffers;
       10 far-load buffers (one of them for a register output); 3 buffers
       moved to SRAM outputs (33 to 94 um from their pins); the enable's last
       two cells copied beside ``u_port_gate.u_cell_2`` (slack -0.16 ns);
       the resizer on the estimate: 65 slew and 3 capacitance violations, 53
       resized, 31 buffers; 127 cells added, 228 resized, 3 moved, 2 removed,
       878 nets routed again; -0.07 / +0.02 ns on the estimate after.
       In the routing session, global routing left one gcell one track
       over at every adjustment tried, and the detailed router read the
       guides
     - 5 min, route 17.5 min
   * - repair round 2
     - extracted before: setup -0.07 ns (TNS -0.31), hold +0.07 ns;
       balance 4 delay cells (spread 0.734 ns with derates); 25 slew and 2
       capacitance violations; no far load, SRAM output or enable met its
       rule; setup repair -0.070 -> +0.094 ns, 8 hold buffers; 12 cells
       added, 18 resized, 74 nets routed again; -0.05 / +0.05 ns on the
       estimate after; global routing as in round 1 (one gcell one track
       over)
     - 2.5 min, route 21.5 min

Sign-off (``signoff run``, 290dfec): SIGNOFF FAIL, 26 passed; failed: slack,
electrical. Slack failed only on its pending row for setup, under which
nothing failed any more; electrical on its pending row for slew, the same, and
on one SRAM output over its capacitance limit at ss, under its pending row.
The setup and slew rows are removed. With the pending list of this commit,
``signoff run --only slack,clocks,electrical --out build/signoff/pending3`` on
the same build read slack PASS (45 of 45), clocks PASS (16 of 16), electrical
OPEN: SIGNOFF PARTIAL, 2 passed, open: electrical. Against closure run 2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run 2 (68babbf)
     - Closure run 3 (290dfec)
   * - setup, func, ss
     - -0.521 ns, 1 endpoint
     - +0.092 ns (a cache group gate's enable), none missing
   * - hold, worst (ff)
     - +0.099 ns
     - +0.099 ns
   * - core_clk skew, ``scripts/clock_skew.tcl``, ss / ff
     - 0.545 / 0.204 ns
     - 0.580 / 0.227 ns (4.063 to 4.643 ns at ss)
   * - clock-pin slew at tt
     - 146 ps, none over 150 ps
     - 147 ps, none over
   * - port registers from the mean, ss
     - 0.209 ns, none over 0.5 ns
     - 0.200 ns, none over
   * - slew over the limit, ss / tt / ff
     - 51 / 23 / 6 pins, worst 1.238 ns
     - 0 / 0 / 0 pins; worst 0.463 ns, an SRAM address pin at ss
   * - capacitance over the limit
     - 1 SRAM output at ss and tt, 29.06 fF
     - 1 SRAM output at ss only, 28.40 fF (26.87 fF at tt)
   * - placed cells, cell area, utilization
     - 54,238; 516,271 um2; 48.9%
     - 54,259; 516,100 um2; 48.9%
   * - wire length
     - 2.969 m
     - 2.963 m
   * - power at full load
     - 86.97 mW (clock 9.01 mW)
     - 86.92 mW (clock 9.08 mW)
   * - IR drop, vccd1 / vssd1
     - 0.788% / 0.803%
     - 0.786% / 0.801%

DRC, LVS, routing, antenna and every other check passed. The project's own
checks in the same ``make signoff`` all passed: ``scripts/clock_skew.tcl``
0.580 ns at ss and 0.227 ns at ff, capture registers at most 0.092 ns after
their SRAM clock pin; idle power 9.82% (2.748 of 27.980 mW); floorplan and
scan rules; scan shift through all eight chains; the four-state reset. Worst
paths at each mode and corner: `closure_run3_paths.txt`_
(``scripts/worst_paths.py``).

The one miss left: ``dout0[15]`` of ``u_frontend.u_synapse_bank0`` at
28.40 fF against 27.56 fF at ss. The pin at (528, 1,497) um drives a
``nand2_1`` (``_37578_``) and an antenna diode 82 um away at (610, 1,507) um,
read from the final database. The rule for SRAM outputs moves a single buffer
and left this net alone, and the resizer on extracted parasitics left it in
both rounds. In the release run it read 28.81 fF and in closure run 2 it
passed. It stays in ``signoff/pending`` after three attempts on SRAM output
capacitance (capture registers in front of the read pins, a 10% capacitance
margin in the repair rounds, buffers moved to the pins).

.. _closure_run3_paths.txt: closure_run3_paths.txt

.. _closure_run2_paths.txt: closure_run2_paths.txt

Repeatability of the ECO stage
------------------------------

Two runs of the ECO clock step on the same routed database, one in closure
run 3 (eight threads) and one in a clean clone of 2195a5a (six threads), had
written databases of different checksums. Their reports, ``clock_eco.txt``,
first differ in the early-leaf balancing: the same leaves, with the same
figures, listed in another order, and then 196 against 197 nets to route
again. The leaves are met in the order of the database's instances, which
depends on the identifiers that the database gives new cells, and those
reuse the identifiers of removed cells in the order of removal. The first
step removed dead tree cells in the order of ``lsort -unique`` over their Tcl
handles, which are memory addresses and change from run to run. Since cc1c3e3
the step removes them once each in the order found.

To see whether anything else differs, the ECO stage (``make eco THREADS=4``)
ran twice side by side, from the same commit (cc1c3e3), each in a clone whose
build held copies of closure run 3's stages up to detailed routing
(``/var/cache`` folders, not kept). Compared with ``md5sum``:

.. list-table::
   :header-rows: 1

   * - File
     - Run A against run B
   * - ``eco/clock/clock_eco.txt`` and ``log.txt`` (less times)
     - identical
   * - ``eco/clock/rubythroat.odb``
     - identical (c3727976...)
   * - ``eco/round1/placed.odb`` (the first round's repairs, before routing)
     - identical (44b81f9b...)
   * - ``eco/round1/routed_*.spef``
     - identical but for the ``*DATE`` line
   * - ``eco/round1/rubythroat.odb`` (routed)
     - identical (8b28cadf...)
   * - ``eco/placed.odb`` (the second round's repairs, before routing)
     - identical (cb9b1c7f...)
   * - ``eco/rubythroat.odb`` (the ECO stage's result)
     - identical (48bfb18b...)

The first database or report that differed is therefore the clock step's,
its cause was the handle sort, and with it removed the whole stage repeats
exactly at a pinned thread count: every database of both runs has the same
checksum, and no difference was found inside a tool. The runs used four
threads each; the release run uses eight, and was not repeated at eight.
The stages before the ECO stage had already been seen to repeat bit for bit
(a clean clone of 2195a5a against closure run 3, README).

What the clock step aims at, against extraction
-----------------------------------------------

The clock step judges every edit on the placement estimate at the slow
corner (flow/rc_corners.tcl), without the SDC's derates. Its bars are relative
to the median arrival (leaves earlier than 0.25 ns before it get a delay cell
aimed at 0.1 ns before it; chains and branches above registers later than
0.3 ns after it are cut) and, for slew, 0.6 ns at the inputs of a branch
net's loads and 150 um of span on a leaf. It sets no bar of its own for
core_clk skew or for the clock-pin slew at tt, the two sign-off figures that
the release runs came closest to. ``scripts/clock_estimate.tcl`` reads both
on the final database, once on the same estimate and once on the extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run 3 (290dfec), estimate / extraction
     - Release run 1.1 (e8eeba7), estimate / extraction
     - Bar
   * - core_clk and SRAM clock arrivals, spread at ss
     - 0.626 / 0.580 ns
     - 1.031 / 0.705 ns
     - 0.7 ns (project's skew check)
   * - worst register clock-pin slew at tt
     - 140.3 / 147.4 ps
     - 146.1 / 153.7 ps
     - 150 ps (sign-off)
   * - worst register clock-pin slew at ss
     - 234.8 / 237.4 ps
     - 243.0 / 249.2 ps
     -
   * - worst SRAM clock-pin slew at ss
     - 386.7 / 426.7 ps
     - 386.8 / 623.2 ps
     - 0.5 ns (SDC)

So the step aims at no margin for these figures, and none covers the step
from the estimate to extraction. The estimate reads the spread higher than
extraction (by 0.05 and 0.33 ns), which leaves skew on the safe side, but it
reads the clock-pin slew at tt 7.1 and 7.6 ps low: closure run 3 passed with
2.6 ps to spare, and release run 1.1 missed by 3.7 ps on 13 pins. The SRAM
clock pin of ``u_heap.u_level2_bank1`` read 0.62 ns extracted where the
estimate put every SRAM clock pin under 0.39 ns. With the ECO stage now
repeating exactly, a run of the same commit gives the same figures, but a
change anywhere before the ECO stage can move them either way. The next
attempt would give the leaf rule a bar of 135 ps at tt on the estimate (the
limit less twice the gap measured here), judged at tt, and a bar for the SRAM
clock pins' slew well under 0.5 ns.
