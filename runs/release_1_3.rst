Release run 1.3
===============

The first layout of release 1.3's RTL, in which ``spike_ready`` is one flop
(ceff156). ``make signoff THREADS=7`` ran on a clean clone of main with an
empty ``build/`` and an empty HOME, on a machine of 15 cores, beside short
trials in sessions of their own (below) and, for the last hour, a CI run.
The run did not close: the ECO rounds left setup about 6 ns short at ss, so
this layout is not a release candidate. It is recorded for what it shows
about the two mends and about the flow.

Commits
-------

The clone was made at ceff156 and brought forward while the run went on;
make stamps each stage by the content of its inputs when it reaches it
(the clone's ``restart.txt``):

- synthesis, floorplan and grid at ceff156;
- a first placement, clock trees, global and detailed routing at aeda4bb
  (the late-gate rule of the ECO rounds pulled in during the tree step).
  This placement put the ``spike_ready`` flop beside its pin on the west
  edge: +3.48 ns on its output side, -1.27 ns from ``ts_count[6]`` at
  global route. The run was stopped as its clock ECO step began;
- placement again at 14ccd69 (the flop held 0.6 of the way towards the
  timestep pins), then clock trees, global and detailed routing and the
  clock ECO step, with 2decf89 pulled in during global route (a comment of
  ``flow/eco_balance.tcl``);
- round 1 at 2decf89; round 2 at c0590c4 (a delay cell in front of the
  flop's clock pin where its input side is short); round 3 and the mends at
  66f93f0 (the flop, its gate and that cell moved beside the driver of D).
  Both rules were taken out again after the run (9680233), since they left the
  flop's clock 1.13 ns after the port registers' mean.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis
     - 39,018 cells, 5,131 scan flops
     -
   * - placement (second)
     - flop placed at 1908.1, 835.4 um; WNS -1.51 ns, TNS -735 ns (ideal
       clocks, estimate)
     - 724 s
   * - clock trees
     - WNS -0.49 ns (``spike_ready``'s D), TNS -10.2 ns, hold +0.10 ns
     - 678 s
   * - global route
     - WNS -1.56 ns, TNS -3,101 ns, hold -0.88 ns (three scan-in pins of the
       cache) on the global-route estimate
     - 1,161 s
   * - detailed route
     - 3,050,010 um of wire, 405,491 vias
     - 1,618 s
   * - ECO clock step (estimate, ss)
     - 42 dead buffers and 34 dummy loads removed, 54 leaf clones, 15
       buffers taken out of late branches, 2 delay buffers out of chains;
       sink spread 1.647 ns before, 1.081 ns after
     - 1,289 s
   * - round 1
     - on extraction: setup -0.64 ns, TNS -322 ns, hold -0.12 ns; late
       gates: 1 hung higher, 9 buffers taken out below a gate, 15 left for
       lack of enable slack (the enables of 14 cache gates and 12 count
       gates read -0.18 to -0.58 ns); the repair stalled at -0.60 ns on the
       ``spike_ready`` flop's D
     - 299 s and 915 s routing
   * - round 2
     - on extraction: setup -1.89 ns at the ``spike_ready`` flop's D, TNS
       -1,086 ns; its clock got a ``clkdlybuf4s15_1`` (+0.325 ns); the
       repair stalled at -0.97 ns there
     - 588 s and 1,085 s routing
   * - round 3
     - on extraction: setup -6.35 ns, TNS -18,135 ns, latest clock arrival
       6.61 ns (spread 2.01 ns); the flop moved 551 um to the driver of its
       D; the repair ended at -2.49 ns on its estimate
     - 433 s and routing
   * - mend 1
     - on extraction: setup -5.84 ns, TNS -14,924 ns
     -
   * - mend 2
     - on extraction: setup -3.68 ns, TNS -8,747 ns
     -

Why the rounds diverged
-----------------------

Read on the rounds' extractions with OpenSTA in sessions of their own:

- The ``spike_ready`` flop's input side. Placement held the flop, but set
  the lag compare, which drives its D, 922 um west of it, so that D crossed
  back over 0.28 pF with ten antenna diodes; ``ts_count`` reached the compare
  through twelve buffers (3.4 ns at ss). Round 1's repair put clock-buffer
  cells on the long nets of that path (``wire46532``, a ``clkbuf_8``, drove
  0.24 pF at 0.86 ns once routed), timed there with no wires (EST-0027), and
  the path went from -0.41 ns to -1.89 ns.
- The cache's clock. Round 2 split the slow clock nets of the cache's group
  10 gate; once routed, ``clknet_0_u_heap.u_cache.g_group[10].group_clk``
  drove two buffers 350 um away with 0.53 pF, and the buffer below it took
  1.80 ns, which made the registers of that group the latest of all
  (6.61 ns) and broke thousands of paths.
- The layout started worse than release run 1.2b's: round 1 began at
  -0.64 ns and TNS -322 ns against -0.26 ns and -9.8 ns, with the enables
  of most cache and count gates negative, which also kept the late-gate rule
  from hanging those gates higher.

Trials in sessions of their own
-------------------------------

On release run 1.2b's clock-ECO database and round-1 extraction
(``flow/eco.tcl`` of the trial commit, round 1 only):

- late-gate rule without the enable bound: 24 gates hung higher; the
  round's repair ended at -0.94 ns on its estimate against -0.68 ns without
  the rule, worst at the enable of ``u_heap.u_counts.g_group[1].u_gate.u_cell_1``.
- with the enable bound and the buffer-below alternative: 22 gates hung
  higher, 6 buffers taken out; repair -0.68 ns as without the rule. Routed
  and extracted after that round: latest register 5.082 ns against
  5.148 ns, core_clk skew 1.013 ns at ss and 0.386 ns at ff (the earliest,
  4.070 ns, a front-end leaf that the round's clock-net splits made early).
  Rounds 2 and 3 were not run in the trial.

Not run or not read
-------------------

``make signoff``'s sign-off, ``signoff run signoff/rubythroat.toml -j 7
--record`` on the final database:

::

    SIGNOFF FAIL rubythroat (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

- slack: setup -2.1504 ns at ss (func), ``u_heap.extract1_neuron[4]`` to
  ``u_heap.cache_stamps[1353]``, 3,647 of 10,812 endpoints; hold -0.0808 ns
  at ss, -0.1433 ns at tt and -0.0997 ns at ff, to the scan input of
  ``insert_entry[2]`` (2 to 7 endpoints).
- clocks: port-register spread 1.1317 ns at ss and 0.6464 ns at tt against
  0.5 ns, the ``spike_ready`` flop at 5.906 ns against a mean of 4.774 ns.
- electrical: slew on 69 pins at ss (27 at tt, 8 at ff), worst
  ``clkbuf_leaf_34_u_frontend.gated_clk/A`` at 1.192 ns.
- Passed: design, size, structure, crossings, bench, antenna, equivalence,
  grid, placement, parasitics, corners, macros, gate-level simulation,
  power, routing, coverage, rtl, constrained, sdc, exceptions, mutants, IR
  drop, LVS (747 s), DRC (1,298 s) and goals.

The model steps of ``make views`` (``flow/model_ports.tcl``,
``flow/timing_model.tcl``, ``flow/model_margin.tcl`` as the Makefile runs
them) on the round-3 database with mend 1's extraction, in a folder of their
own: PASS at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 648 figures of 170
ports each; ``spike_ready``'s earliest arrival in the padded model later than
the block's by 0.1 ps at each corner (block 10.4272/10.4510 ns at ss,
5.7352/5.7466 ns at tt, 3.6784/3.7190 ns at ff, rise/fall).

``scripts/clock_skew.tcl`` on the final database and its extraction: core_clk
skew 1.504 ns at ss (4.402 ns at ``insert_slot`` to 5.906 ns at the
``spike_ready`` flop), 0.558 ns at ff; read capture over 0.1 ns at two ports
at ss and one at ff.

Not run or not read: ``signoff run --release`` (the layout fails setup);
``make views`` on the final database, ``make check-floorplan``, ``make
timing``, ``make scan-shift``, ``make idle-power-final`` and the reset check,
which ``make signoff`` runs after its sign-off: its ``make views`` found the ECO
stage's stamps stale against the clone, which had been brought forward
during the run, and began the ECO stage again, as did a ``make skew`` started
beside it; both were stopped, and the clock step's database and round 1's
logs of this run were overwritten by them (the figures above were read
before). No layout picture was made; ``runs/rubythroat_routed.png`` is
release run 1.2b's. ``runs/signoff.csv`` stays release run 1.2b's record.
