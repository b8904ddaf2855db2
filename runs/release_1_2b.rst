Release run 1.2b
================

The first complete layout of release 1.2's RTL (both mends, design review
rows R4-1 and R4-2), after release run 1.2 stopped in its second ECO round.
``make signoff THREADS=7`` ran on a clean clone of main with ``build/`` an
empty folder under ``/var/cache``, with an empty HOME, on a machine of 15
cores, beside the ECO trials of runs/eco_trials_1_2.rst.

- The clone was made at dc153f9 and ``make signoff`` started at 06:54.
  Synthesis to detailed routing gave the same figures as release run 1.2
  (placement WNS -0.94 ns, TNS -31.73 ns; the routed wire 3,086,796 um and
  405,381 vias in both).
- While detailed routing ran, the clone was brought to 8e1f25f, whose ECO
  routing makes the guides again after each antenna repair; every ECO step
  read it, since make stamps the steps when it reaches them.
- Once round 3 was routed, the clone was brought to 24bf711 (the two mends)
  and ``make signoff`` started again; the stages up to round 3 kept their
  stamps. The flow of this run is therefore that of 24bf711.
- After the run, the clone was brought to 6e2811c, which removes the pending
  rows that nothing failed under any more and adds a trial step outside
  ``make signoff``; no stage input changed. ``signoff run --release`` ran on
  that build.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - placement
     - WNS -0.94 ns, TNS -31.73 ns (ideal clocks, estimate)
     - 843 s
   * - clock trees
     - WNS +0.01 ns, hold +0.10 ns
     - 331 s
   * - global route
     - WNS -1.72 ns, TNS -3,007 ns, hold -0.03 ns on the global-route
       estimate
     - 440 s
   * - detailed route
     - no marker
     - 1,705 s
   * - ECO clock step (estimate, ss)
     - 43 dead buffers and 38 dummy loads removed, 44 leaf clones, 21 buffers
       taken out of late branches; sink spread 1.458 ns before, 0.988 ns
       after
     - 1,164 s
   * - round 1
     - on extraction: setup -0.26 ns, hold -0.06 ns, TNS -9.79 ns; 2 enable
       cells copied, 32 slow clock nets; 281 cells added, 197 resized
     - 1,059 s
   * - round 2
     - on extraction: setup -0.25 ns, hold +0.01 ns, TNS -4.46 ns; 6 enable
       cells copied, 28 slow clock nets; 175 added, 44 resized, 14 removed
     - 642 s
   * - round 3
     - on extraction: setup -0.13 ns, hold +0.05 ns, TNS -1.21 ns; no copy,
       30 slow clock nets; 104 added, 25 resized
     - 614 s
   * - mend 1
     - on extraction: setup -0.07 ns, hold +0.07 ns, TNS -0.12 ns; one
       driver sized up for slew, two ``buf_8`` beside drivers at their
       largest size, 4 cells resized in all
     - 331 s
   * - mend 2
     - on extraction: setup 0.00 ns, hold +0.07 ns, TNS 0; nothing to change
     - 305 s
   * - final views and GDS
     - 
     - about 2 min

The whole ``make signoff`` took 39 min after the restart, sign-off 19 min of
it (DRC 1,084 s).

Sign-off
--------

``signoff run signoff/rubythroat.toml -j 7 --record``, the first step of
``make signoff``: **SIGNOFF FAIL**, 26 passed; slack, electrical and record
failed, each only because nothing failed under its pending row any more
(``nothing fails under the pending row rubythroat:slack:setup/func/ss_100C_1v60:
remove the row``, the same for ``electrical:slew/*`` and ``record``). The
record check wrote the run's 24 figures to ``runs/signoff.csv``.

``signoff run signoff/rubythroat.toml --release -j 6 --out
build/signoff/release`` on the same build, with the pending list of 6e2811c:

::

    SIGNOFF PASS rubythroat: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

- slack: setup +0.0037 ns at ss (func), from ``u_heap.extract0_neuron[4]``
  to the enable of ``u_heap.u_cache.g_group[8].u_gate.u_cell``; hold
  +0.0696 ns. Worst paths of every mode and corner: `release_1_2b_paths.txt`_
  (``scripts/worst_paths.py``).
- electrical: no pin over a limit in either mode.
- record: 26 of 26 figures within 2% of ``runs/signoff.csv``.
- Figures: 537,940 um2 of standard cells, 3.1108 m of wire, 90.04 mW on the
  workload run at tt, 38,370 synthesized cells, 30,816 timed endpoints, 16
  exceptions over 9,820 endpoints.
- lock was not applicable (no locked copy beside the clone), nor frozen,
  rebuilt, levels and faults, which the configuration does not use.

Project's own checks
--------------------

In the same ``make signoff``, after sign-off:

- ``make views``: **FAIL** at ss. The padded model of ``spike_ready`` reads
  its earliest clock-to-output arrival 0.387 ns (rise) and 0.419 ns (fall)
  later than the block (block 6.090 ns, model 6.477 ns), with its latest
  equal to the block's. ``spike_ready`` is now the AND of two flops on clocks
  about 0.4 ns apart, and the model has one table for both arrivals. A second
  arc with the earlier table was tried in the pad step: OpenSTA read only the
  first of two timing groups on the same pin and clock, so it was not kept.
  The step stops at the first failing corner, so ``make -k views`` was run
  after the run: at tt the earliest arrival is 0.229/0.248 ns late (rise/fall),
  at ff 0.157/0.170 ns, and every other figure of the 170 ports passes at
  every corner.
- ``make check-floorplan``: pass (44.95% at the floorplan).
- ``make timing``: func setup 0.00 ns at ss (+0.0037 ns in sign-off),
  +2.92 ns at tt, +4.10 ns at ff; hold +0.41, +0.13 and +0.07 ns; shift setup
  +4.04 ns at ss. SRAM output capacitance at most 8.23 fF at ss against
  27.56 fF. ``scan_en`` at ss: to the 5,132 scan flops +9.73 ns setup,
  +1.50 ns hold; to the 77 clock gates +13.94 ns and +5.38 ns.
- ``make skew``: **FAIL**. core_clk skew 0.910 ns at ss (4.239 ns at
  ``u_heap.count_left[145]`` to 5.149 ns at ``u_heap.count_left[77]``, both
  behind count gates), 0.360 ns at ff. Read capture at ss fails at port 1 of
  ``u_frontend.u_synapse_bank0`` (0.124 ns) and of ``u_heap.u_level1_bank0``
  (0.122 ns) against 0.1 ns.
- ``make scan-shift``: pass, every chain (721 x 4, 720 x 3, 88).
- ``make idle-power-final``: **FAIL**, the check could not run. OpenROAD
  stopped reading the workload's dump (``Error: idle_power.tcl, 82 stoll``) on
  the bench's real variables. Copies of the same dumps without them passed
  (``idle / full load 13.04 %``, 4.065 of 31.177 mW), and with the script of
  865aa61, which reads such copies, ``make
  idle-power-final`` on this build passed with the same figure.
- ``scripts/reset_xcheck.sh``: pass.

``make signoff`` therefore ended with exit status 2.

.. _release_1_2b_paths.txt: release_1_2b_paths.txt

The layout picture ``runs/rubythroat_routed.png`` is this run's final
database (``flow/picture.tcl``).
