Release run 1.3b
================

The second layout of release 1.3's RTL (ceff156: ``spike_ready`` from one
flop). ``make signoff THREADS=14`` ran on a clean clone of main with an empty
``build/`` on a machine of 15 cores (AMD EPYC at 2.0 GHz), with nothing else
running but the trials below and, during placement, clock trees and global
route, one CI run at the lowest priority. The run was stopped when the
session ended, during round 3 of the ECO stage; it reached no final database, no sign-off and no
project check on a final layout. It is recorded for what its stages and the
trials on its databases showed.

Commits
-------

The clone was made at b278993 and brought forward while the run went on.
Make stamps each stage by the content of its inputs when it reaches it, and
no stage's inputs changed after that stage had run:

- synthesis, floorplan, grid, placement, clock trees, global and detailed
  routing at b278993 (b4e5361: the lag compare's gates moved onto the
  ``spike_ready`` register after global placement; b278993: the skew mend as
  an ECO stage);
- the ECO clock step at d673a9c (tie cells stay movable when new cells are
  legalized). A first start of it, at b278993, was stopped 14 minutes in for
  that change;
- round 1 at a37a07b (a late gate brought in only where its registers' data
  has the saving). A first start of it, at 96ef51b, was stopped in its repair
  for that change, once its late-gate rule had been read;
- round 2 and the steps after it at a37a07b. The records of the run were
  committed after it; one of those commits corrects a figure in a comment of
  ``flow/eco.tcl``, which changes no rule.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis
     - 39,018 cells, 5,131 scan flops; utilization 44.97% at the floorplan
     - 2 min
   * - placement
     - the 35 gates of the lag compare moved onto the ``spike_ready``
       register, which stood 1,037.8 um from the farthest of them, and 89
       buffers of timing-driven placement among them removed; WNS -1.51 ns,
       TNS -720 ns (ideal clocks, placement estimate; worst
       ``u_heap.extract1_root[25]`` to ``u_heap.pick_neuron[0]``). In a
       session of its own on this database: ``ts_count[5]`` to the register's
       D +1.37 ns, the register to the ``spike_ready`` pin +2.66 ns
     - 1,393 s
   * - clock trees
     - WNS -0.11 ns, TNS -0.81 ns, hold +0.10 ns
     - 1,046 s
   * - global route
     - on the placement estimate after repair +0.01 ns; on the global-route
       estimate WNS -2.08 ns, TNS -3,580 ns, hold -0.23 ns (worst the heap's
       pick and cache broadcast); ``spike_ready``'s D +3.42 ns at ss
     - 2,648 s
   * - detailed route
     - 3,125,086 um of wire, 411,028 vias, no violation
     - 2,657 s
   * - ECO clock step (estimate, ss)
     - 42 dead buffers and 34 dummy loads removed, 53 leaf clones, 16 buffers
       taken out of late branches, 1 delay buffer out of a chain, 55 delay
       cells in front of early leaves; sink spread 1.637 ns before, 0.955 ns
       after; one pin without access point (DRT-1231) routed on the second
       attempt
     - 1,722 s
   * - round 1
     - on extraction: setup -1.17 ns, TNS -1,511 ns, hold -0.32 ns; the
       worst endpoints the heap's broadcast into the count gates' enables,
       the cache stamps and the subtree counts (-0.97 to -1.17 ns). Late
       gates: 7 hung higher, 1 buffer taken out below a gate (the insert
       gate), 12 left because their registers' data would lose the saving
       and 8 because their earliest register would come too early (the first
       start, without the data bound, took the buffer out below 13 gates,
       among them five cache gates whose registers' data read -0.40 to
       -0.67 ns before). Repair: 587
       cells added, 829 resized, 3 removed, 11 far-load buffers, 37 slow
       clock nets split, 3,072 nets changed; on the placement estimate after
       it -0.91 ns, TNS -604 ns. Its routing found the guides congested at
       every relaxation, three times over (before and after two antenna
       repairs), and went on with congested guides; 3,158,199 um of wire
     - 107 s extraction, 1,307 s repair, 1,480 s routing
   * - round 2
     - on extraction: setup -1.81 ns, TNS -3,503 ns, hold 0.00 ns; the worst
       endpoints the cache registers of groups 15 and 9 and the cache stamps
       (-1.61 to -1.81 ns); no late gate brought in. Repair: 237 cells
       added, 1,236 resized, 34 slow clock nets split, 2,702 nets changed;
       on the placement estimate after it -0.87 ns, TNS -545 ns, hold
       -0.62 ns. Its routing, too, found the guides congested at every
       relaxation, three times over
     - 86 s extraction, 1,357 s repair, 1,494 s routing
   * - round 3
     - on extraction: setup -2.09 ns, TNS -4,904 ns, hold +0.02 ns; no late
       gate brought in. The run was stopped during this round's repair
     -

Why round 1 began at -1.17 ns
-----------------------------

Read on round 1's extraction in a session of its own (OpenSTA, slow corner):
the worst path, ``u_heap.extract0_neuron[1]`` to ``u_heap.cache_stamps[4031]``,
has 12.5 ns of logic and wire, launched at 5.44 ns behind the extract gate,
which hangs below six ``delaybuf_*_core_clk`` buffers of the tree builder's
balancing, and captured at 4.44 ns below the cache group 15 gate: the launch
clock comes 1.0 ns after the capture clock. Release run 1.2b's round 1 began
at -0.26 ns. Round 1's late-gate rule hangs the extract gate one level
higher (5.444 to about 5.212 ns).

The extract gates hung higher on round 1's extraction, in a session of its
own (each copy of ``u_heap.u_extract_gate`` moved one to six clock buffers up
in turn, the moved pin without wires): the copy ``u_cell``, which clocks
``extract0_neuron``, gains 0.215 ns of setup one level up (-1.165 to
-0.950 ns; its clock pin from 4.44 to 4.21 ns) and nothing more above, where
the worst endpoint becomes the enable of
``u_heap.u_counts.g_group[15].u_gate.u_cell_1`` from another launch; from four
levels up the scan inputs of the insert registers lose hold (-0.83 ns and
worse). The other three copies gain nothing. Round 1's rule took ``u_cell``
one level up. The broadcast's remaining ~0.95 ns is not a matter of one
gate's clock.

Round 2's extraction, read in a session of its own: the worst path,
``u_heap.extract1_neuron[4]`` to the ``entry_valid`` register of cache group
15's entry 12, launches at 4.90 ns (round 1 hung the extract gate one level
higher) and has 13.7 ns of logic and wire, about 45 cells; two buffers that
round 1's repairs put on long nets of it, ``wire46274`` (``clkbuf_8``) and
``wire46243`` (``buf_6``), each drive 0.22 pF and take 0.57 and 0.59 ns.
Round 1 timed them with no wires (EST-0027), and routed its 3,072 changed nets
on congested guides. The broadcast is the block's longest path; release run
1.2b closed it with 0.004 ns to spare.

Trials on this run's routed database
------------------------------------

``flow/eco_skew.tcl`` on the detailed-route database and its extraction, in
sessions of their own with one thread, before any ECO step (so with setup at
-1.175 ns):

- first trial (flow of b278993): the step stopped in legalization:
  ``check_placement`` failed on the padding of an SRAM pin's tie cell
  (``u_heap.u_level2_bank1.u_macro_43109``, DPL-0033), beside which a delay
  cell had been placed. Tie cells are since left movable (d673a9c); the next
  trial legalized.
- every late-gate move passed against the design's worst slack (-1.175 ns)
  while it broke the gate's enable (-0.56 to -1.10 ns); with the enable bound
  (0342cea), 7 moves stayed and 14 were taken back.
- the early-leaf balance gave the bank clock's ``clkbuf_1_0_0``, which
  drives an SRAM clock pin at 3.903 ns and the branch of the level-2 bank 0,
  a ``clkdlybuf4s50_1`` sized by its own loads, and put that bank's port and
  capture registers at 5.99 ns, 0.24 ns after the latest register before the
  step. With nested leaves deferred and each size judged by the subtree's
  latest register (96ef51b): spread 1.845 to 1.285 ns on the estimate,
  latest register unchanged at 5.748 ns, setup -0.960 ns, hold -0.078 ns.

Not run or not read
-------------------

Not run: the rest of the ECO stage after the step in which the run was
stopped, the final database and GDS, sign-off (``signoff run --record`` and
``--release``), ``make views``, ``make skew``, ``make timing``, ``make
check-floorplan``, ``make scan-shift``, ``make idle-power-final`` and the
reset check. No layout picture was made; ``runs/rubythroat_routed.png`` and
``runs/signoff.csv`` stay release run 1.2b's. The skew mend ran only as the
trials above, never as a stage of this run.

CI: ``.ci/run`` on a clean clone of b278993 with an empty HOME, at the lowest
priority beside this run's placement, clock trees and global route, passed in
36.2 min (bench 16 of 16, coverage 100% of lines and 265 of 266 branches,
mutants 100% of all and of control, latency probe 7 and 4 cycles, the placed
database's checks and ``signoff run --early``).
