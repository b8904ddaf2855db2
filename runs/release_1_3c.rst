Release run 1.3c
================

The ECO stage of release run 1.3b again, from its ECO clock step, with the
flow's ECO rules mended at the causes that the 1.3b rounds showed. The run is
``make signoff THREADS=14`` in release run 1.3b's clone (a clean clone of
main with an empty ``build/`` at b278993), brought forward to the commits
below, on the same machine of 15 cores (AMD EPYC at 2.0 GHz). Make stamps
each stage by the content of its inputs, so synthesis to the ECO clock step
are release run 1.3b's (runs/release_1_3b.rst), and every ECO step after the
clock step ran again. Beside it ran only the trials below, each in a session
of its own.

The run reached no final database. After the skew mend its routing stopped
on violations that the new check of be8fba7 found (below); the clock step's
stamped inputs had changed by then (``flow/eco_route.tcl`` is one of them),
so ``make`` would have run the ECO stage again from the clock step. The skew
mend's routing and the two mends were therefore run by hand
(``continue_mends.sh`` in the clone, with the Makefile's commands) at
f7b3287. The last figures read: setup -0.83 ns, TNS -370 ns and hold
+0.07 ns at ss on mend 1's database, and core_clk skew 0.916 ns at ss on the
skew mend's. It is recorded for what each ECO rule gave.

Commits
-------

Each step's stamp (``inputs.sha``) records the content of the files it read:

- round 1 at 6752f8b: the resizer's source of estimates set to placement
  after the extraction (nets that a round makes or changes are timed on their
  placement estimate, where release run 1.3b timed them with no wires,
  EST-0027), and the launch-gate rule (``pull_launch_gates`` in
  ``flow/eco_data.tcl``). A first start at 29a101a, which read a full
  placement estimate before the extraction, stopped before its repair on
  EST-0104 (the estimator's record of the round's clock edits);
- round 2 with the same ECO files (the clone stood at 6fed396, whose changes
  reach only the skew mend and the mends);
- round 3 at cf25d71: no buffer taken out below a late gate (fa7003e) and the
  ECO routing session reads timing (cf25d71). Its routing session started
  after the clone had been brought to be8fba7 and read that commit's
  ``flow/eco_route.tcl`` (a stopped attempt's wires removed, violations left
  at the end routed again or the step stopped), which its stamp does not
  record;
- the skew mend at be8fba7 (the window step and the hold repair of 6fed396);
- the mends at 098445b (the extraction read again between two sizing passes,
  and repeaters on long wires).

The repair rounds' second pass on the extraction read again (8fb0fbe) came
after round 3 had started and ran in no round of this run.

Steps
-----

Setup, TNS and hold are read at the start of each step on the extraction of
the step before (OpenSTA in the step's own session, every corner); "its view"
is the repair's own figure, on the extraction with the nets that the step
changed on their placement estimate; "estimate after" is the placement
estimate of every net once the step's edits are in.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
     - Time
   * - round 1
     - on extraction: setup -1.17 ns, TNS -1,511 ns, hold -0.32 ns (the ECO
       clock step's database, as in release run 1.3b). 7 late gates hung
       higher and the buffer below the insert gate taken out; 102 early-leaf
       delay cells; the extract gate hung one level more for its launches
       (0.225 ns; the next level, 0.52 ns, would have put its earliest
       register below the floor); repair from -0.604 to -0.205 ns on its
       view, 224 hold buffers; 476 cells added, 264 resized, 10 removed, 1,645
       nets changed (release run 1.3b's round 1: 3,072); estimate after
       -0.63 ns. Routed with no violation, 3,144,192 um of wire
     - 105 s extraction, 2,449 s edits and repair, 1,306 s routing
   * - round 2
     - on extraction: setup -2.10 ns, TNS -3,534 ns, hold 0.00 ns (below).
       The insert gate hung one level higher; 48 early-leaf cells; no
       launch move (the extract gate's next level below the floor); repair
       from -0.711 to -0.112 ns on its view, 44 hold buffers; 226 added, 95
       resized, 7 removed, 695 nets changed; estimate after -0.41 ns, hold
       -0.67 ns. Its routing stopped once on a pin without access point and
       ended with 1,146 shorts (below)
     - 104 s, 1,456 s, 1,403 s
   * - round 3
     - on extraction: setup -1.17 ns, TNS -1,362 ns, hold +0.02 ns; core_clk
       spread 0.955 ns without derates (4.373 to 5.328 ns). No late gate, 12
       early-leaf cells, no launch move; repair from -0.693 to -0.283 ns on
       its view, 41 hold buffers; 88 added, 17 resized, 12 removed, 248 nets
       changed; estimate after -0.39 ns. Routed with no violation (round 2's
       shorts cleared), 3,169,736 um
     - 90 s, 1,695 s, 829 s
   * - skew mend
     - on extraction: setup -0.99 ns, TNS -1,014 ns, hold +0.10 ns; spread
       0.916 ns without derates. No late gate moved (each would have made
       setup, the enable or the data below worse); 5 early-leaf cells, 233
       window cells, 16 hold buffers; 254 cells added, 429 nets changed;
       setup -0.986 ns and hold +0.102 ns after, on its view; the spread with
       derates stayed at 0.962 ns (earliest ``insert_slot``, latest the clock
       pins of ``u_heap.u_level2_bank1``). Its routing stopped on the same
       pin without access point and ended with 305 violations, and the
       routing step stopped on them (be8fba7). Routed again by hand from the
       step's placed database with f7b3287 (a new session after the stop):
       no violation
     - 90 s, 201 s, 1,172 s stopped, 1,790 s again
   * - skew mend's database
     - on extraction (mend 1's): setup -0.98 ns, TNS -777 ns, hold +0.07 ns;
       ``scripts/clock_skew.tcl``: core_clk skew 0.916 ns at ss (4.494 ns at
       ``insert_slot`` to 5.410 ns at ``u_heap.u_level2_bank1``'s clk1,
       FAIL), 0.334 ns at ff (pass); read capture of port 0 of
       ``u_frontend.u_synapse_bank1`` 0.172 ns after its pin at ss (FAIL)
     -
   * - mend 1 (by hand, below)
     - on extraction: setup -0.98 ns, TNS -777 ns, hold +0.07 ns. 4 drivers
       sized up for slew and 4 cells added beside drivers at their largest
       size; one repeater (``place32660`` to ``place32658``, 0.397 ns of
       wire over 863 um); setup -0.310 ns after the first sizing pass and
       -0.387 ns after the second, on the extraction read again; TNS -8.27 ns
       and hold -0.04 ns on that view; 128 cells resized, 5 added, 297 nets
       changed. Routed with no violation, 3,175,432 um
     - 130 s, 445 s, 1,195 s
   * - mend 1's database
     - on extraction (mend 2's): setup -0.83 ns, TNS -370 ns, hold +0.07 ns;
       2,178 failing endpoints launched by ``u_heap.extract0_neuron``, the
       worst into the enable of the cache group 1 gate (the repeater's input
       net from ``place32660``, a ``clkbuf_16``, still 0.31 pF, and its
       output net 0.17 pF and 0.70 ns); core_clk spread 0.915 ns without
       derates
     - 


Why round 2 began at -2.10 ns
-----------------------------

Read on round 2's extraction in a session of its own (OpenSTA, slow
corner): 3,666 failing endpoints launched by ``u_heap.insert1_neuron``, the
worst into the enable of ``u_heap.u_cache.g_group[1].u_gate.u_cell``:

- round 1's late-gate rule had taken ``clkbuf_0_u_heap.insert_clk`` out below
  the insert gate (the buffer right below a late gate, on the extraction's
  arrivals). Routed, the gate's ``sdlclkp_4`` drove its eight branch buffers
  over 330 um, 0.17 pF at a 0.79 ns slew, 0.89 ns through the gate, and the
  insert registers launched at 5.38 ns. The rule is taken out (fa7003e);
- a repair buffer's input net, from ``wire45255`` at (1,894, 913) um to
  ``rebuffer46396`` at (1,488, 862) um, 457 um apart in the logic band
  between the two SRAM rows, came out at 0.35 pF once routed and took
  1.20 ns to the buffer's output; the enable net of the cache group 1 gate,
  0.33 pF with 11 antenna diodes beside the gate, reached it at a 1.11 ns
  slew. Round 1 had timed both on their placement estimate.

Round 2's repair took the design from -0.71 to -0.11 ns on its own view (the
extraction for every net it did not change, the placement estimate for those
it did), and round 3's extraction read -1.17 ns: the same input net of
``rebuffer46396``, now driven by ``place32657``, at 0.33 pF and 1.17 ns,
into the enable of the cache group 2 gate from ``u_heap.extract1_neuron``.
A net that the resizer resizes a cell on loses its extraction and is timed
on its placement estimate, so a detour that routing makes in the crowded
logic band is not seen by the round that could buffer it.

Shorts left by a stopped routing attempt
----------------------------------------

Round 2's detailed route stopped once on a pin without access point
(``u_heap.cache_stamps[2349]``'s reset pin, DRT-1231), after drawing wires
with 1,146 shorts; the second attempt kept those wires and ended with the
same 1,146 shorts (clock split nets of the front end against signal nets
along x = 292.8 um), and the round wrote its database without reading the
report. Release run 1.3b's ECO clock step had done the same (453 violations
left in ``eco/clock/drc.rpt``, after its own DRT-1231 retry); the detailed
route of round 1 cleared those. be8fba7 removes a stopped attempt's wires
before the next and routes the nets that a final report names again, or
stops the step.

Trials
------

- The launch-gate rule on release run 1.3b's clock-step database and round
  1's extraction, in a session of its own: three moves (the extract gate
  two levels, the insert gate one) took setup from -1.17 to -0.70 ns and TNS
  from -1,511 to -355 ns before any repair. Of the 3,310 failing endpoints,
  3,219 were launched by the eight ``u_heap.extract0_neuron`` registers,
  whose own D pins had 11.3 ns of slack; every register behind their gate
  copy had 2.7 ns or more.
- Release run 1.3d, from release run 1.3b's clock-tree database in a clone of
  fa7003e: the launch-gate rule at global route, on the placement estimate,
  and the repair there with a 0.4 ns margin. On the estimate the extract
  gate's registers stood at the median (4.70 ns, against 5.44 ns on round
  1's extraction), so the rule moved nothing, and with the margin the repair
  stopped at -1.47 ns against it, where release run 1.3b's reached +0.004 ns
  with 0.05 ns. The run was stopped during that stage and both changes were
  taken back (1fd8038).
- The clock-tree stage with ``-delay_buffer_derate 0`` on release run 1.3b's
  placement, in a folder of its own: the tree builder's ``delaybuf`` chains
  stayed, and the stage ended with the same figures as release run 1.3b's
  (setup -0.11 ns, TNS -0.81 ns, hold +0.10 ns on the estimate).
- The skew mend's window step, in a form before 6fed396 that also left every
  leaf with a dummy load of the tree builder alone (253 leaves), on release
  run 1.3b's clock-step database and round 1's extraction: 7 late gates hung
  higher, 102 early-leaf delay cells, 78 window cells and 74 hold buffers; the
  earliest register rose from 4.378 to 4.557 ns and the spread (with the
  SDC's derates) went from 1.511 to 1.292 ns, with setup -0.95 ns and hold
  +0.10 ns after.
- Mend 1 of 098445b on round 2's routed database with round 3's extraction
  (setup -1.17 ns), in a folder of its own: one driver sized up for slew, one
  repeater half way along the input net of ``rebuffer46396`` (0.48 ns of wire
  over 581 um after that), and setup -0.288 ns after the first sizing pass and
  -0.165 ns after the second, on the extraction read again (57 cells resized,
  4 added, 176 nets changed). It was not routed.
- On round 2's placed database, before its routing: setup -0.34 ns on the
  placement estimate of every net, -0.75 ns with round 2's extraction read
  again (758 pins of that extraction no longer on their nets); round 3's
  extraction then read -1.17 ns.

Not run or not read
-------------------

Not run: the final database and GDS, sign-off (``signoff run --record`` and
``--release``), ``make views``, ``make skew`` (its script was run by hand on
the skew mend's database, above), ``make timing``, ``make check-floorplan``,
``make scan-shift``, ``make idle-power-final`` and the reset check. No layout
picture was made; ``runs/rubythroat_routed.png`` and ``runs/signoff.csv`` stay
release run 1.2b's. The repair rounds' second pass on the extraction read
again (8fb0fbe) ran in no step of this run; the mends' form of it did.
Mend 2 was running (its long-wire rule had found no wire over 0.3 ns on a
failing path) when the session's work stopped; it, and everything after it,
is not recorded.
