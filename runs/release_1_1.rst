Release run 1.1
===============

``make signoff THREADS=8`` ran on a clean clone of main with ``build/`` a link
to an empty folder (``/var/cache``), ECO stage, views and the project's own
checks included, on a machine of 15 cores. The clone was made at 802e470.
Two stages stopped in the tool, each fix was committed, and the clone was
brought to the fix and ``make signoff`` started again; each time the stages
that had finished kept their stamps, since none of their inputs had changed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit of its inputs
     - Result
     - Time
   * - synthesis to placement
     - 802e470
     - 38,274 synthesized cells; 358 read-data loads placed in front of the
       SRAM output pins (no buffer needed), the farthest 19.6 um from its pin
       after legalization; 368 capture registers behind them; placement
       estimate WNS -0.38 ns, TNS -32.8 ns (ideal clocks)
     - 23 min for placement
   * - clock trees
     - 802e470
     - WNS +0.03 ns, hold +0.10 ns (placement estimate, propagated clocks)
     - 8 min
   * - global route, first start
     - 802e470
     - stopped in ``check_placement`` after antenna repair (DPL-0033): a level
       2 capture register, fixed in its row, was upsized by ``repair_timing``
       and overlapped its neighbour
     - 18 min
   * - global route
     - 609aaa8 (resized fixed cells legalized with the rest)
     - no overflow, 20.5% usage; placement estimate WNS +0.06 ns, TNS 0;
       global-route estimate -2.53 ns, hold -0.30 ns; SRAM output capacitance
       at most 23.28 fF against 27.56 fF at ss on the global-route estimate
     - 18 min
   * - detailed route
     - 609aaa8
     - no marker; antenna violations 8, then 0 after one round of diodes
     - 54 min
   * - ECO clock step, first start
     - 609aaa8
     - early-leaf balancing put a weak delay cell in front of each member of
       one SRAM leaf family and moved 16 of its registers to 5.23 ns, 0.28 ns
       after the latest (spread 0.927 ns on the estimate); the step's detailed
       route then stopped on a reset pin without an access point (DRT-1231)
     - 13 min
   * - ECO
     - e8eeba7 (no balancing size that makes a family later than the latest
       of all; unrouting and retry on DRT-1231)
     - clock step: spread 0.690 ns on the estimate; two DRT-1231 stops
       retried, the third route ran through. Round 1 on extraction: setup
       -0.37 ns, TNS -2.58 ns, hold -0.00 ns before; 144 cells added, 247
       resized; routed with no marker. Round 2 on extraction: setup -0.55 ns,
       TNS -50.7 ns before; 13 cells added, 86 resized; -0.34 ns on the
       placement estimate after
     - 32 + 26 + 25 min
   * - final views and GDS
     - e8eeba7
     - DEF, netlist, SPEF at ss, tt and ff; GDS from KLayout
     - 4 min
   * - sign-off
     - e8eeba7
     - see below
     - 48 min (DRC 46 min, LVS 25 min), beside the ``--release`` run

From the first clone (02:06) to the end of the project's own checks (07:01)
the run took 4 h 55 min, two stopped starts included; the last ``make
signoff``, from global route on, took 2 h 28 min (8,862 s). The stages that
made the released database took about 4 h 20 min on 8 threads.

Sign-off
--------

``signoff run signoff/rubythroat.toml -j 8 --record``, the first step of
``make signoff``: **SIGNOFF FAIL**, 25 checks passed; slack, electrical and
clocks failed:

- slack, ``setup/func/ss_100C_1v60``: -0.325 ns, 215 of 10,784 endpoints miss,
  18.22 ns in all. The worst is ``insert_neuron[0]`` to the ``GATE`` pin of
  ``u_reg_port.u_core.u_port_gate.u_cell_1``; then the cache write broadcast
  from ``u_heap.extract0_neuron[3]`` to ``cache_stamps`` registers (-0.31 ns)
  and the enable of ``u_heap.u_counts.g_group[14].u_gate.u_cell_4``
  (-0.27 ns). Every other mode and corner, and hold everywhere, pass.
- electrical, ``slew/func`` and ``slew/shift`` at ss: 6 pins over 0.5 ns, worst
  0.642 ns at ``clkbuf_2_1_0_u_frontend.gated_clk_level_high/A``, a buffer that
  the clock step's wide-branch rule added (its load slew read 0.51 ns on the
  step's estimate), and 0.623 ns at ``u_heap.u_level2_bank1.u_macro/clk0``.
  Capacitance passes: the pending row for it now fails as one under which
  nothing fails, and is removed.
- clocks, ``slew/func`` and ``slew/shift`` at tt: 153.7 ps against 150 ps at
  ``u_heap.u_cache.g_group[7].g_entry[10].g_used.entry_valid``, 13 of 5,123
  pins over.

Every other check passed: design, size, structure, equivalence, bench,
crossings, placement, coverage (100% lines, 99.6% branches), gate-level
simulation, grid, antenna, parasitics, corners, macros, power (87.65 mW on
the workload run at tt), routing (no open, short or rule violation), RTL,
exceptions, constraints, SDC, mutants (30 of 30, 20 of 20), IR drop (0.795%
on vccd1, 0.811% on vssd1), LVS and DRC. Hold is met at every corner, worst
+0.101 ns at ff; port registers lie within 0.241 ns of the mean clock at ss.
``--record`` wrote ``runs/signoff.csv``: setup -0.325 ns, hold +0.101 ns,
517,674 um2 of cells, 2.999 m of wire, 87.65 mW.

``signoff run signoff/rubythroat.toml --release -j 6 --out
build/signoff/release`` on the same build, started once the GDS was written
and run beside the first: **SIGNOFF FAIL**, 26 passed; failed: slack, clocks and electrical, on the same
items and figures as the first run (the record check, which the first run does
not apply, passes). It took 46 min.

With the pending list as committed after the run (the capacitance row
removed, rows added for setup, slew and the clock-pin slew), ``signoff run
--only slack,clocks,electrical -j 8`` on the same build gave slack, clocks
and electrical OPEN, each failing item under its row and no row without one
(5 min).

SRAM output capacitance
-----------------------

Every SRAM output pin that drives anything drives one cell, and placement
puts it in the row in front of the pin (``flow/read_capture.tcl``): 358 loads,
no buffer needed, the farthest 19.6 um from its pin after legalization. The
worst read-data net at each corner (``flow/macro_caps.tcl``, the timer's own
capacitance check on each SRAM output net):

.. list-table::
   :header-rows: 1

   * - Corner
     - Global-route estimate (fF, margin)
     - Extracted (fF, margin)
   * - ss_100C_1v60
     - 23.28, 4.28 (``u_heap.u_level2_bank1`` ``dout1[13]``)
     - 20.75, 6.81 (the same pin)
   * - tt_025C_1v80
     - 20.13, 7.43
     - 20.05, 7.51 (the same pin)
   * - ff_n40C_1v95
     - 20.16, 7.40
     - 17.73, 9.83 (the same pin)

The limit is the view's 27.56 fF at every corner, as the timer reads it
(sign-off read 26.87 fF at tt in closure run 3). The first start of the
global-route stage, on the same placement, read one net at 54.17 fF on its
estimate: ``dout1[24]`` of ``u_heap.u_level2_bank1``, whose ``nand2_1`` stands
19 um from the pin, routed round a detour in that start's first global route.
The second start's global route, after the legalization change, did not
repeat it.

Project's own checks
--------------------

In the same ``make signoff``, after the views (three timing models, each
padded and checked, ``PASS model no more optimistic than the block``):

- ``make check-floorplan``: pass (utilization 44.88% at the floorplan, 2:1
  die and core, halos, pin edges and order, signal layers, every flop a scan
  flop, synchronizer stages).
- ``make timing``: func setup -0.33 ns at ss, +3.23 ns at tt, +4.29 ns at ff;
  hold +0.49, +0.18 and +0.10 ns; shift setup +3.24 ns at ss. The SRAM output
  capacitance figures above come from these sessions.
- ``make skew`` (``scripts/clock_skew.tcl``): **FAIL**. core_clk skew 0.705 ns
  at ss (4.386 to 5.090 ns) against 0.7 ns, 0.287 ns at ff. Read capture
  registers later than their SRAM clock pin by more than 0.1 ns at 3 ports at
  ss: port 1 of ``u_frontend.u_synapse_bank1`` (0.635 ns), of
  ``u_synapse_bank0`` (0.441 ns) and of ``u_heap.u_root_bank`` (0.115 ns); at
  2 ports at ff. The clock step and both repair rounds gave each of these
  leaf families (an SRAM leaf and the clones cut from it) one delay cell size;
  for ``u_synapse_bank1`` no size kept the family within the latest register,
  and the step fell back to ``clkbuf_2``. How the lag arose inside the
  families was not traced.
- ``make scan-shift``: pass, every chain (720, 720, 719 x 5 on core_clk, 88 on
  reg_clk).
- ``make idle-power-final``: pass, 10.07% (2.896 of 28.765 mW of standard-cell power, typical SPEF) against 15%.
- ``scripts/reset_xcheck.sh``: pass.

Worst paths at each mode and corner: `release_1_1_paths.txt`_
(``scripts/worst_paths.py``).

.. _release_1_1_paths.txt: release_1_1_paths.txt

Repeatability
-------------

The ECO stage repeats exactly at a pinned thread count (run record Clock ECO
and repair rounds, section Repeatability of the ECO stage): two runs at four threads on closure run 3's
routed database wrote the same databases at every step. A second ECO stage on
this run's routed database, at eight threads, was started and stopped when
the clock step's first start failed; it was not repeated with e8eeba7.

Timing models
-------------

The views' timing models, their margins and their checks at each corner are
recorded in the run record Hand-off views, section Timing models of release
1.1. At every corner the check passed: no setup, hold or
clock-to-output figure of any port is more optimistic than the block's, but
for the earliest output arrivals, which use the 0.5 ps allowance by at most
0.2 ps. The largest margins added at ss were 0.41 ns on input setup and
0.59 ns on input hold; the output arcs needed at most 0.3 ps.

The worst setup path, read afterwards
-------------------------------------

``runs/release_1_1_paths.txt`` (the worst func path at ss) shows where the
0.325 ns of the worst setup miss comes from on the clock side: the launching
register ``insert_neuron[0]`` is clocked at 4.722 ns, the capturing clone of
the register port's gate at 3.425 ns (16.758 ns less the 13.333 ns period), a
1.30 ns difference against the path. The launch clock passes
``clkbuf_2_1_0_u_frontend.gated_clk`` (380 fF, 0.573 ns slew, 0.644 ns) and
then ``clkbuf_2_1_0_u_frontend.gated_clk_level_high`` (0.632 ns), the level
buffer that the ECO clock step's wide-branch rule added; that buffer's input is
also the worst pin of the electrical slew miss (0.642 ns). Splitting that
branch in parallel instead of adding a level, or taking the level buffer out
where its branch's registers launch into early gate clones, would cut the
launch latency of this path and the slew at once. This was read from the
committed report only; no run has tried it.
