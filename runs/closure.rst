Closure runs
============

The first full pass (`signoff`_) missed setup by 0.71 ns on the cache write
broadcast, hold by up to 0.22 ns at tt, slew and capacitance on long nets, and
the clock-pin slew and routed skew of a clock tree whose leaves stood far from
their sinks. These runs attack each cause in turn. Timing is at ss_100C_1v60
with the sign-off derates, in the func mode.

Pre-route estimates
-------------------

On the recorded routed database the extracted wire capacitance was 1.44 times
the placement estimate in the sum, at about the Steiner length, so every layer's
capacitance was scaled by 1.45 and the estimate's layer sets moved one layer
lower. The comparison and its generator are in `rc_calibration`_. On the
recorded global-route database the new estimate gives -0.41 ns against the
extracted -0.71 ns, where the old one gave +0.68 ns. The remaining gap is a few
broadcast nets that detour in the congested middle of the band (one routed at
2,243 um for a Steiner length of 630 um).

Capture registers
-----------------

``flow/read_capture.tcl`` finds each SRAM port's capture registers by their D
cone from the dout pins (at most three gates deep, one owner port) and places
them, with the port's read-pending register, in rows in front of the dout pins
before global placement: 368 registers for the 13 read ports. The first trial
stopped in detailed placement::

    [WARNING DPL-0004] Placed in rows check failed (34).
    [WARNING DPL-0005] Overlap check failed (112).
     synapse_table_data0\[18\]$_DFFE_PP_ (sky130_fd_sc_hd__sdfxtp_1) overlaps ...

Repair had widened some of them in place (``sdfxtp_1`` to ``sdfxtp_4``). They
are now released for legalization and held again after it.

Placement density
-----------------

The recorded placement (target density 0.60) packed the heap, cache and arbiter
into about 1,100 x 530 um, where global routing ran near full. Two trials with
routability-driven placement and the calibrated estimate both came out worse:

.. list-table::
   :header-rows: 1

   * - Placement
     - Legalized HPWL (m)
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - recorded, density 0.60, timing-driven (4100f0a, estimate of afc863b)
     - 2.10
     - -0.50
     - -5.3
     - not counted
   * - density 0.35, timing- and routability-driven (5c342f2)
     - 2.98
     - -1.84
     - -1,350.6
     - 3,092 (1,818 cache stamps, 1,001 subtree counts)
   * - density 0.50, timing- and routability-driven (e70d73f)
     - 4.49
     - -3.06
     - -5,208.1
     - not counted

The placer's congestion estimate stayed above 1.16 through all 15 of its
routability rounds, and each round inflated cells further, so the wire grew.
At 0.35 the logic covered the whole band (about 2,600 um) and the broadcast to
the 256 cache entries and their subtree counts had to span it. The clock tree
on that placement started its timing repair at -2.20 ns over 3,378 endpoints,
and the trial was stopped there. Without routability-driven placement, at the
same flow (e90dcec):

.. list-table::
   :header-rows: 1

   * - Placement
     - Legalized HPWL (m)
     - WNS (ns)
     - TNS (ns)
   * - density 0.60, timing-driven
     - 2.24
     - -0.61
     - -8.9
   * - density 0.50, timing-driven
     - 2.38
     - -0.24
     - -28.9

Placement is now timing-driven only, at a target density of 0.50, which has the
better worst path and leaves a fifth more room than 0.60 for the wiring of the
middle of the band.

.. _signoff: signoff.rst
.. _rc_calibration: rc_calibration.rst

Clock tree on the new placement
-------------------------------

The clock-tree stage of the gate-cluster design (`clock_tree`_, section Gate
clusters and leaves) ran on the placement of e90dcec as part of the full run
below. It cloned the gates whose registers lie in distant groups, and after
its repairs setup stood at -0.19 ns (one endpoint, the GATE pin of a clone of
the register port's gate) and hold at +0.10 ns. Sign-off's equivalence check
passes on that netlist (``signoff run --only equiv -D stage=cts``: 6 of 6
items, compared with scan_en and scan_mode at 0).

``scripts/clock_skew.tcl`` on the same database reads 1.243 ns at ss (limit
0.7 ns) and passes at ff. The skew rests on a few registers at either end.
With the SDC derates, 90% of the 5,055 core_clk register clock pins arrive
between 4.42 and 4.79 ns, the median at 4.57 ns:

- ``u_heap.snapshot_left[1]`` arrives at 3.81 ns, alone on a branch net of
  the bank gate's tree (``clknet_1_1_0_u_heap.bank_clk``),
- the front end's partial stamp and neuron registers follow at 3.99 ns,
- the synchronizers' first stages at 5.02 ns and eight ``core_read_data``
  registers behind a clone of the register port's gate at 5.11 ns.

Giving each SRAM leaf group clock buffers until its capture registers reached
the median was tried on that database and rejected: the capture registers are
not the early ones, and the only group it moved put the dendrite table's clock
pin at 5.57 ns.

.. _clock_tree: clock_tree.rst

Outcome
-------

The release run (`release`_) took these changes to GDS with the ECO stage.
Setup at ss came to -0.104 ns on 3 endpoints (from -0.71 ns on 563), hold is
met at every corner, slew misses on 84 pins (from 2,277) and capacitance on 2
(from 47), detailed routing reached no marker in 26 minutes (from 46), and the
netlist holds 1,514 antenna diodes (from 2,959). The clock tree's skew, pin
slew and port-register spread still miss; their rows in ``signoff/pending``
name the registers that set them.

.. _release: release.rst

Closure run 2 (`clock_eco`_) then took the ECO stage of 68babbf over the
release run's routed database: a clock step that removed the tree builder's
dead leaves at the SRAM rows, cut wide leaves and balanced early ones, and two
repair rounds on fresh extraction. The skew came to 0.545 ns at ss and
0.204 ns at ff, the clock-pin slew at tt to 146 ps and the port-register
spread to 0.209 ns, all within their limits. Setup at ss came to -0.521 ns on
one endpoint, slew misses on 51 pins and capacitance on 1; these stay in
``signoff/pending``.

.. _clock_eco: clock_eco.rst
