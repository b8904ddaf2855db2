Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 with 5% OCV,
the SRAMs' typical view derated 10% and 0.4 ns of setup uncertainty, with ideal
clocks and parasitics estimated from placement or from global routing. Hold is
not judged before the clock tree. Area is the placed standard-cell area with
the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - trial synthesis (`trial_synthesis`_)
     - first heap engine, before f982b80
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,077 cells
   * - plain global placement (`placement`_)
     - heap engine of f982b80
     - placement
     - -1.23
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - timing-driven global placement (`placement`_)
     - heap engine of f982b80
     - placement
     - +1.24
     - 0.00
     - not run
     - not run
     - not run
     - not recorded
   * - timing-driven, calibrated RC, tie cells repaired (`placement`_)
     - f982b80
     - global route
     - +0.19
     - 0.00
     - not run
     - 0
     - not run
     - not recorded
   * - grouped clock gates (`idle_power`_, `placement`_)
     - 345e48b
     - global route
     - -0.01
     - -0.01
     - not run
     - 0
     - not run
     - 2,376,492 (47%)
   * - first routed run, sign-off on the extracted layout (`first_routed`_)
     - 345e48b (flow of 3728292 to 500fe4b)
     - GDS, full sign-off
     - -1.61
     - -308.8
     - -0.046 (tt)
     - 0
     - 0 (router), drc PASS
     - 446,739 cells + 1,919,686 macros (47.6%)
   * - first full sign-off run, ``make signoff ECO=0`` (`signoff`_)
     - 345e48b (flow of 4100f0a)
     - GDS, full sign-off
     - -0.71
     - -151.7
     - -0.22 (tt)
     - 0
     - 0 (router), drc and lvs PASS
     - 448,368 cells + 1,919,686 macros (47.6%)
   * - density 0.35, routability-driven, calibrated RC (`closure`_)
     - 345e48b (flow of 5c342f2)
     - placement, tree stopped in repair
     - -1.84
     - -1,350.6
     - not run
     - not run
     - not run
     - 2,429,860 (48%)
   * - density 0.50, routability-driven (`closure`_)
     - 345e48b (flow of e70d73f)
     - placement
     - -3.06
     - -5,208.1
     - not run
     - not run
     - not run
     - not recorded
   * - density 0.60, timing-driven, calibrated RC, capture registers held (`closure`_)
     - 345e48b (flow of e90dcec, PLACE_DENSITY=0.60)
     - placement
     - -0.61
     - -8.9
     - not run
     - not run
     - not run
     - 2,427,900 (48%)
   * - density 0.50, timing-driven (`closure`_)
     - 345e48b (flow of e90dcec)
     - placement
     - -0.24
     - -28.9
     - not run
     - not run
     - not run
     - 2,438,213 (48%)
   * - release run, ``make signoff`` with the ECO stage (`release`_)
     - 345e48b (flow of b3b8407)
     - GDS, views, full sign-off
     - -0.104
     - -0.12
     - +0.092 (ff)
     - 0
     - 0 (router), drc and lvs PASS
     - 514,447 cells + 1,919,686 macros (48.9%)
   * - closure run 2, ``make signoff`` from the ECO stage: clock ECO and two
       repair rounds (`clock_eco`_)
     - 345e48b (flow of 68babbf; stages up to routing of b3b8407)
     - GDS, views, full sign-off
     - -0.521
     - -0.52
     - +0.099 (ff)
     - 0
     - 0 (router), drc and lvs PASS
     - 516,271 cells + 1,919,686 macros (48.9%)
   * - closure run 3, first starts (flow of 2195a5a to 5cd31ba), each stopped
       in the first repair round's routing (`clock_eco`_)
     - 345e48b (stages up to routing of b3b8407)
     - ECO stage: clock step routed, first repair round repaired and placed
     - -0.07 (round's estimate)
     - -0.07
     - +0.02 (round's estimate)
     - 4 gcells 1 over; 1 gcell after lower adjustments
     - DRT-0352 on congested guides (2195a5a); the later starts stopped by hand
     - not recorded
   * - closure run 3, ``make signoff`` from the ECO stage with the third
       attempt's rules (`clock_eco`_)
     - 345e48b (flow of 290dfec; stages up to routing of b3b8407)
     - GDS, views, full sign-off
     - +0.092
     - 0
     - +0.099 (ff)
     - 1 gcell 1 over in each round's global route
     - 0 (router), drc and lvs PASS
     - 516,100 cells + 1,919,686 macros (48.9%)
   * - release run 1.1, ``make signoff THREADS=8`` on a clean clone
       (`release_1_1`_)
     - 345e48b (flow of 802e470 to e8eeba7)
     - GDS, views, full sign-off, ``--release``
     - -0.325
     - -18.22
     - +0.101 (ff)
     - none at global route
     - 0 (router), drc and lvs PASS
     - 517,674 cells + 1,919,686 macros
   * - clean clone of b25c155 to detailed route (`rerun_b25c155`_)
     - 345e48b (flow of b25c155)
     - synthesis to detailed route; ECO and sign-off not run to their end
     - n/a (not extracted)
     - n/a
     - +0.10 (clock-tree estimate)
     - none at global route
     - 0 (router)
     - not read
   * - ECO trial A on release run 1.1's routed database (`eco_trials_1_1`_)
     - 345e48b (flow of 7dc4dbd)
     - ECO round 2 on extraction; stopped there
     - -2.77 (round 2's extraction)
     - -3,507.71
     - -1.60
     - none at global route
     - not read
     - not read
   * - ECO trial B (`eco_trials_1_1`_)
     - 345e48b (flow of ae62fd0)
     - GDS, full sign-off, project scripts
     - -0.409
     - -23.12
     - +0.005 (ff)
     - none at global route
     - 0 (router), drc and lvs PASS
     - 521,070 cells + 1,919,686 macros
   * - release run 1.1b, ``make signoff THREADS=8`` on a clean clone
       (`release_1_1b`_)
     - 345e48b (flow of 781c8c6)
     - GDS, views, full sign-off, ``--release``
     - -0.427
     - -1.11
     - +0.094 (ff)
     - none at global route
     - 0 (router), drc and lvs PASS
     - 522,759 cells + 1,919,686 macros
   * - build of 1eedc3d, ``make signoff THREADS=8`` on a clean clone
       (`release_1_2`_)
     - 1eedc3d (the two mends, first form)
     - clock trees, stopped by hand in setup repair
     - -4.10 (repair start after the tree)
     - n/a
     - n/a
     - not reached
     - not reached
     - not read
   * - build of 25180f1 beside release run 1.2 (`release_1_2`_)
     - 25180f1 (lag test as an equality, single ready flop)
     - ECO round 2, stopped by hand
     - -1.95 (round 2's extraction; -0.97 in round 1's)
     - -2,930.06
     - -0.16
     - none at global route
     - 0 (router)
     - not read
   * - release run 1.2, ``make signoff THREADS=6`` on a clean clone
       (`release_1_2`_)
     - c0751b8 (flow of d906200)
     - ECO round 2, stopped by DRT-0222 in its routing
     - -0.26 (round 2's extraction); -0.255 at sign-off on round 1's
       database
     - -4.07; -4.067 at sign-off
     - 0.00 (round 2's extraction)
     - two gcells one over at global route
     - 0 (router, detailed route and round 1)
     - not read
   * - ECO trials on release run 1.2's round-1 database (`eco_trials_1_2`_)
     - flow of dc153f9 to 6e2811c
     - rounds 2 and 3, mends and a skew mend, routed and extracted
     - +0.06 after two mends; -0.03 after the skew mend
     - 0
     - +0.07
     - n/a
     - 0 (router)
     - not read
   * - release run 1.2b, ``make signoff THREADS=7`` on a clean clone
       (`release_1_2b`_)
     - dc153f9 (flow of 24bf711)
     - GDS, sign-off, views and scripts
     - +0.004 (sign-off, ``--release``)
     - 0
     - +0.070
     - none after the ECO stage
     - pass (sign-off)
     - 537,940 cells, 1,919,686 macros
   * - release run 1.3, ``make signoff THREADS=7`` on a clean clone
       (`release_1_3`_)
     - ceff156 (flow brought to 66f93f0 during the run)
     - GDS and sign-off; not closed
     - -2.15 (sign-off)
     - -3,550
     - -0.143 (tt)
     - not read
     - pass (sign-off)
     - not read
   * - release run 1.3b, ``make signoff THREADS=14`` on a clean clone
       (`release_1_3b`_)
     - ceff156 (flow of b278993 to a37a07b)
     - ECO round 3; stopped at the end of its session
     - -2.09 (round 3's extraction)
     - -4,904
     - +0.02
     - not read
     - detailed route: no violation
     - not read
   * - release run 1.3c, the ECO stage of release run 1.3b's clone again
       from its clock step (`release_1_3c`_)
     - ceff156 (ECO steps at 6752f8b to f7b3287)
     - mend 1 (skew mend's routing and the mends by hand); mend 2 not
       recorded
     - -0.83 (mend 1's routed database, extraction)
     - -370
     - +0.07
     - not read
     - each ECO step routed with no violation in the end
     - not read

Timing rows up to global route use ideal clocks and estimated parasitics; the
routed row is sign-off's, with extracted parasitics and propagated clocks. The
clock-tree trials are recorded in `clock_tree`_.

Model checking and mutant runs are recorded in `models`_.

.. _models: models.rst
.. _closure: closure.rst
.. _release: release.rst
.. _clock_eco: clock_eco.rst
.. _release_1_1: release_1_1.rst
.. _rerun_b25c155: rerun_b25c155.rst
.. _eco_trials_1_1: eco_trials_1_1.rst
.. _release_1_1b: release_1_1b.rst
.. _release_1_2: release_1_2.rst
.. _release_1_2b: release_1_2b.rst
.. _release_1_3: release_1_3.rst
.. _release_1_3b: release_1_3b.rst
.. _release_1_3c: release_1_3c.rst
.. _eco_trials_1_2: eco_trials_1_2.rst
.. _first_routed: first_routed.rst
.. _signoff: signoff.rst
.. _clock_tree: clock_tree.rst
.. _trial_synthesis: trial_synthesis.rst
.. _placement: placement.rst
.. _idle_power: idle_power.rst
