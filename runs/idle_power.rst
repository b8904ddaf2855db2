Idle power and the cache clock gates
====================================

scripts/idle_power.sh simulates the workload run of the testbench on the
synthesized netlist, dumps its full-load and idle windows and compares
standard-cell power at tt_025C_1v80 (SRAMs left out). These figures have no
clock tree and no parasitics, so they are estimates.

The first run failed::

    full load 9.130 mW   idle 2.544 mW   idle / full load 27.86 %   FAIL (limit 15 %)

In idle, the 512 per-entry clock gates of the root-stamp cache and the subtree
counts saw the clock in every cycle (about 1.07 mW), and the write-data buses
shared by insert and extract edges followed the phase with nothing in flight,
toggling the D pins of 256 entries (about 1.4 mW with the logic behind them).

We replaced the per-entry gates with one gate per group of 16 entries, each
entry keeping its value through a load enable, and qualified every shared bus
with the valid bit of its stage. The expansion pipeline's advance is now also
qualified by its valid bits. Every register is still behind exactly one gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (f982b80)
     - After (345e48b)
   * - standard-cell power, full load
     - 9.130 mW
     - 8.382 mW
   * - standard-cell power, idle
     - 2.544 mW
     - 0.186 mW
   * - idle / full load
     - 27.86% (fail)
     - 2.22% (pass)
   * - clock gates
     - 524
     - 44
   * - synthesized cells
     - 31,423
     - 38,274
   * - cell area, slow corner
     - 258,260 um2
     - 277,326 um2

The bench figures did not change. Mutants on the default draw: 26 of 30 and 19
of 20 after the change.

On the final netlist of the first full sign-off run, with the clock tree, scan
flops and the typical extracted parasitics, the same windows give 24.204 mW at
full load and 1.926 mW idle, 7.96% (pass). The clock tree and the routed wires
make up most of the rise over the synthesized netlist's figures
(``make idle-power-final``, runs/signoff.rst).
