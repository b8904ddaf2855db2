Release run 1.1b
================

The second release run of 1.1, after release run 1.1 (e8eeba7) failed
sign-off. ``make signoff THREADS=8`` ran on a clean clone of main with
``build/`` a link to an empty folder under ``/var/cache``, on a machine of 15
cores, with the ECO stage, the views and every project script:

- The clone was made at ae62fd0, and ``make route THREADS=8`` ran from
  synthesis to detailed routing (placement 668 s, clock trees 190 s, global
  route 409 s, detailed route 1,320 s). The routed database's SHA-256 begins
  ``7f561c850b76fe26``, the same as release run 1.1's.
- The clone was brought to 781c8c6 (the flow of this run) and ``make signoff
  THREADS=8`` started at 17:23; the stages up to detailed routing kept their
  stamps. While it ran, the clone was brought to b8e5bfe: the commits between
  change the pending list, the timing models' pad step
  (``flow/model_margin.tcl``, used by ``make views`` after sign-off) and the
  run records, and no input of a flow stage, so no stage ran twice.
- ``make signoff`` ended at 18:46 (1 h 23 min): ECO 51 min, final views and
  GDS 1 min, sign-off 19 min (DRC 1,121 s), then the views and the project
  scripts.

The trials that led to this flow are in the run record ECO trials on
release run 1.1's routed database.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
     - Time
   * - clock step (placement estimate, ss, no derates)
     - six wide branches split in parallel, none by a level; 41 dead buffers
       and 34 dummy loads removed, 64 leaf clones, 7 late-branch buffers and
       one delay buffer taken out, 65 delay cells; port 1 of
       ``u_synapse_bank1`` aligned to its SRAM clock pin (+0.21 to -0.12 ns);
       spread of the 5,055 sinks 0.917 ns before, 0.684 ns after
     - 964 s
   * - round 1
     - on extraction: setup -0.42 ns, hold +0.01 ns, TNS -1.38 ns; setup
       repair -0.559 to +0.027 ns on extraction; 40 clock nets over the bars,
       39 split; 197 cells added, 250 resized
     - 710 s
   * - round 2
     - on extraction: setup -1.63 ns, hold -0.06 ns, TNS -191.61 ns (the
       register port gate enable, whose net from ``wire40364`` to
       ``place27881`` round 1 had routed at 427 fF); setup repair -1.733 to
       -0.776 ns; 27 clock nets over the bars, 21 split; 4 read-capture
       families aligned; 151 cells added, 239 resized
     - 700 s
   * - round 3
     - on extraction: setup -0.43 ns, hold +0.09 ns, TNS -30.38 ns; setup
       repair -0.429 to -0.139 ns; 32 clock nets over the bars, 18 split; 2
       families aligned; 49 cells added, 79 resized; detailed route with no
       marker (the antenna check passed at sign-off)
     - 634 s

Sign-off
--------

``signoff run signoff/rubythroat.toml -j 8 --record``, the first step of
``make signoff``, with an empty pending list: **SIGNOFF FAIL**, 26 checks
passed; slack and electrical failed.

- slack, ``setup/func/ss_100C_1v60``: -0.427 ns, 17 of 10,784 endpoints miss,
  1.109 ns in all (release run 1.1: -0.325 ns, 215 endpoints, 18.22 ns). The
  worst is the enable of ``u_reg_port.u_core.u_port_gate.u_cell_1``, the
  register port gate's clone, from ``insert_neuron[0]``; the next that the
  report lists are ``cache_stamps`` registers of the cache write broadcast, at
  -0.108 ns and less. Hold is met at every
  corner, worst +0.094 ns at ff.
- electrical, ``slew/func`` and ``slew/shift`` at ss: 5 pins over 0.5 ns.
  0.577 ns at ``clone42017/A``, a gate clone that round 3's setup repair made
  and its slew repair fed from a ``buf_2`` (``load_slew42045``) 190 um away;
  0.506 ns on the inputs of two copies of ``u_heap.u_level2_bank1``'s port 0
  leaf fed from one ``clkdlybuf4s25_1``: a copy of a delay cell that round 2
  made with a split, whose name round 3 did not read as a delay cell's, so
  that round 3 fed a second copy from it. Both are edits of the last round,
  which no extraction reads before sign-off.
- clocks passed: clock-pin slew at tt 134.4 ps (153.7 ps in release run 1.1),
  port registers within 0.209 ns of the mean clock at ss.

Every other check passed: design, size, structure, equivalence, bench,
crossings, coverage, antenna, placement, grid, parasitics, corners, gate-level
simulation, power (90.70 mW on the workload run at tt), constraints,
exceptions, SDC, macros, routing, RTL, IR drop (0.872%, 15.7 mV), mutants, LVS
and DRC. ``--record`` wrote ``runs/signoff.csv``: setup -0.427 ns, hold
+0.094 ns, 522,759 um2 of cells, 3.046 m of wire, 90.70 mW, 38,264
synthesized cells.

``signoff run signoff/rubythroat.toml --release -j 6 --out
build/signoff/release`` on the same build, started once the GDS was written
and run beside the first: **SIGNOFF FAIL**, 27 passed (the record check passes,
26 of 26 figures); failed: slack and electrical, on the same items.

With the pending list as committed after the run (938c363: rows for the setup
and the slew, none for the clock-pin slew), ``signoff run --only
slack,clocks,electrical -j 8`` on the same build gave slack and electrical
OPEN, each failing item under its row, and clocks PASS.

Project's own checks
--------------------

In the same ``make signoff``:

- ``make views``: the three timing models, padded and checked, ``PASS model
  no more optimistic than the block: 648 figures of 170 ports`` at ss, tt and
  ff (498 tables of 162 ports padded at each corner).
- ``make check-floorplan``: pass (utilization 44.88% at the floorplan, every
  check as in release run 1.1).
- ``make timing``: func setup -0.43 ns at ss, +3.15 ns at tt, +4.26 ns at ff;
  hold +0.46, +0.18 and +0.09 ns; shift setup +3.27 ns at ss. Worst SRAM
  output capacitance 22.00 fF at ss against 27.56 fF (margin 5.56 fF), 21.37 fF
  at tt, 18.90 fF at ff.
- ``make skew``: **FAIL**. core_clk skew 0.756 ns at ss (4.268 ns at
  ``u_heap.cache_stamps[3901]`` to 5.024 ns at the clk0 pin of
  ``u_heap.u_level2_bank2``, a port whose leaf the rounds split behind its
  delay cell) against 0.7 ns; 0.257 ns at ff. Read capture at ss fails at
  two ports: port 1 of ``u_heap.u_root_bank`` (0.184 ns) and of
  ``u_level2_bank0`` (0.136 ns), against 0.1 ns; the other eleven ports lie
  between -0.189 and +0.066 ns, and at ff every port passes.
- ``make scan-shift``: pass, every chain (720, 720, 719 x 5 on core_clk, 88 on
  reg_clk).
- ``make idle-power-final``: pass, 9.50% (3.026 of 31.843 mW of standard-cell
  power, typical SPEF) against 15%.
- ``scripts/reset_xcheck.sh``: pass.

Worst paths at each mode and corner: `release_1_1b_paths.txt`_
(``scripts/worst_paths.py``). The layout picture ``runs/rubythroat_routed.png``
is this run's final database (``flow/picture.tcl``).

.. _release_1_1b_paths.txt: release_1_1b_paths.txt

The worst setup path
--------------------

Read from round 2's database with round 3's extraction at ss (the same path
as sign-off's): ``insert_neuron[0]`` stands at (1,982, 786) um; the enable's
logic runs to ``_36933_`` at (2,042, 933) um, and from there a chain of
``buf_12`` and ``buf_16`` cells carries it to ``_51651_`` and ``_51652_`` at
(366, 98) um, the south-west corner, beside the register port gate's first
copy, about 2,450 um in all. The clone ``u_cell_1`` that misses stands at
(342, 577) um, about 500 um north of that logic. The ECO's enable copy rule
copies the last logic beside a gate only where the path passes nearer the gate
than the logic stands (here 517 against 501 um), so it made no copy. A copy
of the last logic beside ``u_cell_1``, fed by a new chain from the point where
the enable leaves the middle of the die (``place27881`` at (1,583, 743) um),
would shorten the path by about 900 um; no run has tried it.

What the next run would change
------------------------------

- The enable copy rule as above, judged by the length of the whole remaining
  path rather than the last logic's distance.
- No unread edit before sign-off: the last round's own edits (the resizer's
  new nets, timed with no wires, and the clock splits) are read on
  extraction once more and their slew misses mended without new cells, or
  the last round makes no clock splits.
- The delay cell copied with a split is named as the balancing names delay
  cells (a55e396, committed after this run and not yet run), so that a later
  round finds it.
- The skew and read-capture misses sit under split SRAM leaves with delay
  cells; the read-capture alignment runs before each round's splits but not
  after them.
