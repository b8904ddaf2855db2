First full sign-off run
=======================

``make signoff THREADS=8 ECO=0`` ran on a clean clone of 4100f0a, with
``build/`` a link to an empty folder. The synthesis, floorplan, grid and
placement stages had been built by the same commands on 717f2f5, whose flow
up to placement is unchanged, and were kept by their input stamps. ``ECO=0``
took the final views straight from detailed routing, because a second
detailed route (about 60 minutes on 8 threads, measured on the first routed
run) did not fit in the session. The command ran with ``--record`` and wrote
``runs/signoff.csv``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - placement
     - WNS +0.85 ns (ideal clocks, estimate), chains stitched
     - 24 min
   * - clock trees
     - WNS +0.18 ns, hold +0.10 ns at both corners (placement parasitics);
       skew 0.650 ns slow, 0.326 ns fast; 3 gated-branch delay buffers
     - 4 min
   * - global route
     - no overflow, 18.9% usage; WNS -0.05 ns, TNS -0.21 ns, hold +0.10 ns
       after repair (global-route parasitics); antennas repaired with 2,330
       diodes and 358 jumpers
     - 11 min
   * - detailed route
     - guides made again, no marker after 46 minutes; 340 nets over the
       antenna ratio, then 9, 2 and 0 after three rounds of diodes
     - 90 min
   * - final views and GDS
     - DEF, netlist, SPEF at ss, ff and tt; GDS from KLayout
     - 3 min

Sign-off
--------

The command's last line::

    SIGNOFF FAIL rubythroat (not signed off): 24 passed; failed: gatesim, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no pending rows yet, so the verdict is FAIL and not OPEN. Every
failing item is now covered by a row in ``signoff/pending``. ``lock`` is not
applicable in a clone outside the project's workspace, and ``record`` only
wrote the figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs
     - pass (41 min and 24 min; the SRAMs are the kit's black boxes)
   * - routing, antenna, placement, grid, macros
     - pass; 51,025 placed cells, 448,368 um2 of cells, 47.61% utilization,
       2,755 mm of signal wire, 378,036 vias
   * - power, ir
     - pass; 85.35 mW at full load (59.07 mW of SRAMs at the locked 3 mW
       each, 7.81 mW of clock), IR drop 0.81% (14.5 mV), fed at the 126 and
       127 feed points of each rail
   * - bench, coverage, mutants, equiv, rtl, structure, crossings, size
     - pass
   * - gatesim
     - 22 of 24: ``final/test=core_reset`` and ``final/test=reg_reset`` stop
       on ``scan_out is 09 in functional mode`` while the bench holds
       ``scan_mode`` at 1 in its scan-mode reset step
   * - slack
     - setup -0.71 ns at ss (563 endpoints, TNS -151.7 ns); hold -0.17 ns
       (ss), -0.22 ns (tt), -0.13 ns (ff) on at most 6 scan endpoints
   * - clocks
     - clock-pin slew at tt 1,008 ps (limit 150 ps), 335 pins; latency
       4.02 ns, skew 1.24 ns, port skew 0.47 ns
   * - electrical
     - slew at ss on 2,277 pins (worst 2.56 ns), capacitance on 47 pins
   * - sdc, constrained, exceptions, corners, parasitics, goals
     - pass

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan rules (``scripts/check_floorplan.tcl``)
     - pass: 44.88% utilization at the floorplan, eight chains of 720, 720,
       719 x 5 and 88 flops
   * - scan shift on the final netlist (``scripts/scan_shift.sh``)
     - pass, 8 chains
   * - core_clk skew (``scripts/clock_skew.tcl``, SPEF)
     - fail at ss: 1.240 ns (limit 0.7 ns), latest ``u_heap.insert0_entry[21]``;
       pass at ff: 0.529 ns. Capture registers at most 0.034 ns after their
       SRAM port's clock pin (limit 0.1 ns)
   * - own timing sessions (``flow/timing.tcl``, one corner each)
     - func ss: WNS -0.71 ns, TNS -151.74 ns, hold -0.17 ns; func ff: hold
       -0.13 ns; shift ss: WNS +2.94 ns; the same figures as sign-off's
   * - idle power on the final netlist (``scripts/idle_power.sh``)
     - pass: 1.926 mW idle against 24.204 mW at full load, 7.96% (limit
       15%), at tt with the typical SPEF; 160,644 pins annotated, none missed
   * - four-state reset simulation (``scripts/reset_xcheck.sh``)
     - pass

What failed and why is listed row by row in ``signoff/pending``. In short:
setup and hold need the ECO stage on the routed parasitics, the electrical
misses need the same repair, the clock-pin slew and the routed skew need leaf
buffers placed with their sinks, and the two gate-level reset runs stop on a
testbench check of ``scan_out`` that ignores ``scan_mode``.
