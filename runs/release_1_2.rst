Release run 1.2
===============

The first layout of the RTL with the two mends of release 1.2: the due
arbiter's mask of a neuron that the last extract emptied or left not due
(design review row R4-2), and the ingress lag taken at the timestep pins
(R4-1). The shift mode now times ``scan_en``, and the ECO stage ends with a
mend by sizing. ``make signoff THREADS=6`` ran on a clean clone of main with
``build/`` an empty folder, on a machine of 15 cores, beside a second run and
the testbench work.

- The clone was made at c0751b8. Placement stopped on the scan stitch
  (``u_reg_port.u_acknowledge_sync.stage1`` drove a ``buf_2`` that
  timing-driven placement had left between the synchronizer's stages), so the
  clone was brought to d906200, whose placement removes such a buffer, and
  ``make signoff`` started again; synthesis, the floorplan and the grid kept
  their stamps. Before the ECO stage the clone was brought to 3fc8b74, which
  changes only the testbench, its bad inputs, the README and CI, so no stage
  ran twice and sign-off's bench runs are those of 3fc8b74.

Attempts before it
------------------

Two builds of earlier commits were stopped, and their figures decided the
structure of the lag test:

.. list-table::
   :header-rows: 1

   * - RTL
     - Where it stopped
     - What it showed
   * - 1eedc3d, the lag taken from a mux of the pins and the captured count
       into the single ``spike_ready`` flop, whose change also opened the
       front end's clock gate
     - clock-tree stage, stopped by hand
     - setup repair started at -4.10 ns on ``u_frontend.u_frontend_gate``'s
       enable: ``ts_count`` reached it through the lag adder and the
       spike_ready change term, from the far end of the south edge (x =
       3,172 um) to the west edge, against the gate's early clock (2.18 ns
       against 5.46 ns at the registers)
   * - 9bbdafc then 25180f1: the ready flop on an always-open gate of its
       own, then the lag test as an equality with T or T + 1
     - run to the ECO stage beside this one (THREADS=8)
     - placement +0.09 ns on the path from ``ts_count`` to the ready flop
       (3.3 ns of wire, 2.9 ns of logic); global routing's setup repair ran
       2,100 iterations on that path and left it at -0.91 ns, the worst of
       the block, in a stage of 2,455 s against about 400 s

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis
     - 38,380 cells (38,264 before the mends)
     - about 1 min
   * - placement
     - 358 read-data loads in front of the SRAM output pins, no buffer; WNS
       -0.94 ns, TNS -31.73 ns (ideal clocks, estimate)
     - 996 s
   * - clock trees
     - WNS +0.01 ns, hold +0.10 ns, TNS 0
     - 402 s
   * - global route
     - WNS -1.72 ns, TNS -3,007.00 ns, hold -0.03 ns on the global-route
       estimate; two gcells one over
     - 492 s
   * - detailed route
     - no marker
     - 2,026 s
   * - ECO clock step (estimate, ss)
     - 43 dead buffers and 38 dummy loads removed, 44 leaf clones, 21
       buffers taken out of late branches; sink spread 1.458 ns before,
       0.988 ns after (release run 1.1b: 0.917 to 0.684 ns)
     - 1,232 s
   * - round 1
     - on extraction: setup -0.25 ns, hold -0.06 ns, TNS -9.08 ns; two
       enable copies, 282 cells added, 197 resized; its routing took three
       global routes with lower adjustments for congestion and one more
       detailed route for a pin without access
       (``u_heap.extract2_node[5]`` RESET_B)
     - 1,276 s
   * - round 2
     - on extraction: setup -0.26 ns, hold 0.00 ns, TNS -4.07 ns; 26 slow
       clock nets; 171 cells added, 41 resized, 11 removed; its detailed route
       stopped at once: ``[ERROR DRT-0222] Pin _52093_/Y is not visited by any
       guide`` (and ``_52035_/Y``, ``_51860_/Y``)
     - stopped after 499 s

Round 3, the mend, the final views and ``make signoff``'s sign-off and
scripts did not run. The three cells were the last logic of three cache group
gate enables that the round had copied beside their gates (``eco: enable of
u_heap.u_cache.g_group[3].u_gate.u_cell at 0.049 ns slack ... _52092__en0
_52093__en0 copied beside it``). Each original then drove a net with its
driver pin alone, which global routing does not reach, and the round's
``remove_dangling`` removes only buffers. After the run, ``remove_unloaded``
(``flow/eco_repair.tcl``) removes such logic and what drives only it; tried on
round 2's placed database, it removed the three cells, and the round's routing
then went through detailed routing to no violation (2,010, 346, 241, 15, 0
over its iterations).

Reading of round 1's database
-----------------------------

To see what else the layout of the mended RTL misses, round 1's routed
database was taken through ``flow/final.tcl`` and ``flow/gds.py`` by hand (not
by ``make``, whose ECO stage had not ended) and read by ``signoff run
signoff/rubythroat.toml -j 10`` with the pending list of release run 1.1b and
the shift SDC of 66ce6bd. This is not the flow's result, since rounds 2 and 3
and the mend would have changed it.

The layout picture of that database is ``runs/rubythroat_routed_1_2.png``
(``flow/picture.tcl``); ``runs/rubythroat_routed.png`` stays release run
1.1b's.

**SIGNOFF FAIL**, 26 checks passed; failed: record; open: slack and
electrical, under the pending rows of release run 1.1b.

- slack, ``setup/func/ss_100C_1v60``: -0.2553 ns, 52 of 10,812 endpoints,
  4.067 ns in all, from ``u_heap.extract0_neuron[4]`` to
  ``u_heap.cache_stamps[2121]`` (the cache write broadcast). Hold passes at
  every corner.
- electrical, ``slew`` in both modes: 13 pins over 0.5 ns at ss, worst
  0.7793 ns at ``u_heap.u_arbiter.due[185]`` D and ``ANTENNA_849/DIODE``; 2
  pins at tt, 0.5339 ns.
- record: ``cell_area_um2`` 5.3448e+05 against 5.2276e+05, ``power_mw``
  88.009 against 90.702, ``excepted_endpoints`` 9,820 against 9,816, all
  against ``runs/signoff.csv`` of release run 1.1b.
- Every other check passed, among them clocks, crossings, equivalence, bench
  and gate-level simulation, coverage, mutants, IR drop, routing, antenna,
  LVS (962 s) and DRC (1,730 s).

``scripts/clock_skew.tcl`` on the same views, at both corners as ``make skew``
runs it: core_clk skew 0.948 ns at ss (4.171 ns at ``insert_entry[8]`` to
5.119 ns at ``u_heap.count_left[77]``), FAIL against 0.7 ns; 0.388 ns at ff;
port 1 of ``u_heap.u_level1_bank0`` 0.122 ns after its SRAM clock pin at ss,
FAIL against 0.1 ns, every other port within it. ``flow/timing.tcl`` in the
shift mode at ss, on round 1's database with round 2's extraction: ``scan_en``
to the 5,132 scan flops arrives at 43.64 ns (setup slack +9.62 ns, hold
+1.28 ns), to the 77 clock gates at 38.33 ns (+13.97 ns, +5.49 ns).

The views, ``make timing`` at every mode and corner, the scan shift of the
final netlist, idle power and the reset check were not run on this database.

What the next run would change
------------------------------

- Run again from a clean clone with ``remove_unloaded`` in the enable copies,
  so that round 2 routes and round 3 and the mend run.
- The cache write broadcast (-0.255 ns) and the due registers' input slew
  (0.779 ns at ``due[185]``, a net with an antenna diode) are the misses that
  rounds 2 and 3 and the mend would have to take.
