First routed run
================

The first run to GDS took the stitched placement of 3728292 (chains ending
straight on their ports, no AND with ``scan_mode`` yet), the clock tree of the
working copy that became 500fe4b, global routing with repair, detailed routing
and the final views, and then a full ``signoff run`` (out folder
``build/signoff/trial``). The clock tree here had the SRAM pins on the
register tree but not yet the gated-branch balancing on legal placement.

Routing
-------

Global routing reached no overflow once the clock nets lost their non-default
rule (`clock_tree`_). Detailed routing on met1 to met4 finished with no marker
in 47 minutes on 10 threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:08:36, elapsed time = 00:46:39, memory = 4216.95 (MB), peak = 4855.43 (MB)
    [INFO ANT-0002] Found 89 net violations.

The global-route antenna repair (margin 30) had added 2,366 diodes, and the
routed wires still broke the ratio on 89 nets. Fill placed before routing left
no room for more diodes. ``flow/route.tcl`` now repairs antennas on the routed
wires and places fill afterwards. Three rounds (150 diodes, then one, then
one) took the count to zero in 18 minutes.

Sign-off
--------

23 checks passed, among them drc (45 min), lvs (26 min), routing, antenna,
equiv, rtl, crossings, bench, coverage and mutants. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Fix
   * - gatesim, power, ir
     - ``BENCH FAIL ... scan_out is 08 in functional mode``
     - the chains' last flops drove the scan ports, which the RTL ties low
     - an AND with ``scan_mode`` at each scan port (717f2f5)
   * - slack
     - setup -1.61 ns, 1,082 endpoints, TNS -308.8 ns (func, ss); hold -0.046 ns (tt), -0.040 ns (ff)
     - the cache write broadcast (``u_heap.extract0_neuron`` to ``u_heap.cache_stamps``) came out far heavier routed than estimated: one ``buf_12`` drove 0.47 pF in 1.56 ns
     - an ECO stage that repairs on the extracted parasitics of both corners and routes the touched nets again (4dc119b), hold margin 0.1 ns (72b1e5f)
   * - electrical
     - 2,170 pins over the 0.5 ns slew limit at ss, worst 2.62 ns on antenna diodes; SRAM ``dout1`` loads up to 71 fF against 27.6 fF
     - the same nets, and capture registers placed away from the SRAM pins
     - repair_design in the ECO stage, on the extracted parasitics
   * - clocks
     - clock-pin slew 811 ps at tt (limit 150 ps), 332 of 5,123 pins
     - a leaf buffer of ``u_heap.insert_clk`` placed 800 um from its ten sinks, and the SRAM leaves driving both clock pins of a macro
     - not fixed in this pass (see below)
   * - record
     - no row in runs/signoff.csv
     - the run was not recorded
     - ``make signoff`` runs the command with ``--record``

Also from this run: clock latency 4.52 ns, clock skew 1.22 ns as sign-off
measures it, port skew 0.49 ns, 50,516 placed cells, utilization 47.58%,
2,790 mm of signal wire and 376,900 vias. The core_clk port drove 0.25 pF of
wire with a 1.08 ns slew, because the tree began at the pin; the clock pins now
get a ``clkbuf_16`` each after the tree is built.

What we tried for the clock-pin slew and kept out: a clock pin buffer placed
before the tree made the tree builder build a tree 1.4 ns deeper, with 0.91 ns
of skew and 3,688 hold misses of up to 2.83 ns at global route. A sink cluster
diameter of 60 um cut the clock pins above 0.3 ns at ss from 255 to 97 but
raised the skew to 1.31 ns. Both were judged at the clock tree, with placement
parasitics.

.. _clock_tree: clock_tree.rst
