ECO trials on release run 1.2's round-1 database
================================================

Release run 1.2 (flow of d906200) stopped in the routing of its second ECO
repair round (DRT-0222). Its round-1 routed database was kept, and the trials
below ran the later ECO steps on it by hand, with the scripts of each trial's
tree and the commands that the Makefile gives each step (``flow/extract.tcl``,
``flow/eco.tcl`` or ``flow/eco_mend.tcl``, then ``flow/eco_routing.tcl`` in a
session of its own), at four threads, beside release run 1.2b. Each figure is
OpenROAD's timing of the func SDC with the extracted parasitics of all three
corners loaded (the rounds' own reading), not sign-off's, unless a line says
otherwise.

Trial A: rounds 2 and 3 and the mend, flow of dc153f9
-----------------------------------------------------

- Round 2 on extraction of round 1: setup -0.26 ns, hold 0.00 ns, TNS
  -4.07 ns; three cache group gate enables copied beside their gates (6
  cells), each fed from ``place29528``, a buffer of the cache write broadcast,
  360 to 436 um away; 438 nets changed, 171 cells added, 41 resized, 14
  removed.
- Its routing: the first detailed route reached no violation (2,032, 351,
  263, 46, 6, 6, 0 over its iterations); ``repair_antennas`` then put in 4
  diodes, and the next detailed route stopped: ``[ERROR DRT-0352] Input route
  guides are congested``. The global route had ended with one gcell one
  track over (capacity 0, at 1,628 to 1,635 um x 676 to 683 um) after the
  three relaxed attempts. The first detailed route read the guides of
  ``global_route -allow_congestion``; the one after the antenna repair, whose
  own routing had made the guides of the diode nets again, refused them.
  8e1f25f makes the guides again after each antenna repair; on the same
  placed database the routing then ended with no violation (758 s).
- Round 3 on extraction of round 2: setup -0.50 ns, hold +0.06 ns, TNS
  -20.48 ns. The worst endpoints were the eight stamp bits of one cache
  entry, ``u_heap.cache_stamps[2120]`` to ``[2126]``, whose data arrived
  0.22 ns later than before round 2: the copies' inputs had put new wires on
  the broadcast's buffers (``rebuffer44158``, a ``buf_2``, from 0.028 to
  0.080 pF), which round 2's repair had timed as no wire (EST-0027; its own
  figure was +0.052 ns). No copy was made in round 3; its routing took 766 s.
- The mend, sizing only, on extraction of round 3: setup +0.05 ns, hold
  +0.03 ns, TNS 0; eight pins over 0.5 ns at ss. It sized one driver up
  (``_51837_``, ``o21ai_1`` to ``o21ai_2``); an ``o21ai_4``, an
  ``a311oi_4`` and the clock tree's ``delaybuf_33_core_clk``
  (``clkbuf_16``) had no larger size. After its routing (345 s): setup
  +0.05 ns, hold +0.03 ns, and 11 pins over 0.5 ns at ss: the three drivers
  left (0.54, 0.53 and 0.51 ns) and a new net at 0.59 ns, driven by
  ``_49658_``, that the mend's own routing had made.

Trial B: the mend of 24bf711 on trial A's round 3
-------------------------------------------------

24bf711's mend puts a ``buf_8`` beside a signal driver that no size brings
within the bar, taking its loads, where the driver's pin has 0.2 ns of slack
to spare, and splits a clock driver's net with a copy beside the driver; a
second mend reads the first one's routing.

- First mend, on trial A's round 3: one driver sized up, two ``buf_8``
  (beside ``_52532_`` with 4.940 ns of slack and ``_55530_`` with 2.741 ns),
  one clock split (``delaynet_33_core_clk``, one of two loads); 11 nets
  changed. After its routing (349 s): setup +0.06 ns, hold +0.07 ns, no pin
  over the slew or capacitance limits in the func SDC at any corner.
- Second mend: nothing to size or buffer; after its routing, the same figures.

Trial C: clock splits before the repairs, round 2 only
------------------------------------------------------

Release run 1.2's round 1 had left the capture clock of the cache group 8
registers 0.22 ns earlier than the extraction it repaired on (the split of
``clknet_0_u_heap.u_cache.g_group[8].group_clk`` and the gate sized up to
``sdlclkp_4``, both made after the repairs). Trial C moved the slow clock
nets' splits ahead of the balancing and the repairs in ``flow/eco.tcl``.
Round 2's repair ended at -0.55 ns on the placement estimate (trial A:
-0.61 ns); routed and extracted, setup read -0.51 ns (trial A: -0.50 ns). It
gave nothing, and the flow keeps the splits after the repairs.

Trial D: a skew mend after the two mends
----------------------------------------

On trial B's final database (its extraction: core_clk skew 0.936 ns at ss
without derates, 4.185 ns at ``insert_neuron[1]`` to 5.121 ns at
``u_heap.count_left[77]``; 0.376 ns at ff; read capture over 0.1 ns at two
ports at ss), the latest registers were those behind the heap's count gate
copies (``u_heap.u_counts.g_group[*].u_gate.u_cell_1`` and ``u_cell_2``), at
the end of a chain of eight ``delaybuf_*_core_clk`` buffers that the tree
builder had put in; 153 of the 5,084 sinks lay after 4.95 ns, and 85 before
4.25 ns. ``flow/eco_skew.tcl`` hangs a gate whose latest register is more than
0.3 ns after the median from the net one to four buffers higher in its chain
(within 200 um), the level that brings that register nearest 0.15 ns after
the median, takes the move back where the design's worst setup or hold slack
turns negative, then runs the rounds' early-leaf balance and read-capture
alignment.

- In the session (derated arrivals, the new connections without wires): 15
  gates hung higher, one taken back (hold -0.003 ns), three buffers left with
  no load removed, 17 delay cells in front of early leaves, 3 read-capture
  families aligned; spread 0.983 to 0.635 ns; worst setup +0.055 to
  +0.009 ns, hold +0.073 to +0.037 ns.
- The first try stopped in routing on DRT-0222 (``clkbuf_leaf_8_core_clk/X``
  and others, buffers left driving nothing); the step now removes them.
- Routed (613 s) and extracted: core_clk skew 0.729 ns at ss (4.253 ns at
  ``u_heap.u_arbiter.due[253]`` to 4.982 ns), 0.300 ns at ff; one read-capture
  port over 0.1 ns at ss; no pin over the slew or capacitance limits; hold
  +0.07 ns; setup -0.03 ns at the enables of three count gates that the step
  had hung higher (``u_heap.u_counts.g_group[2].u_gate.u_cell_1`` -0.033 ns),
  whose clock now comes earlier.

It missed the skew limit still and broke setup, so ``make signoff`` of the
time did not run it; the target ``make skew-mend-trial`` of 6e2811c ran it on
the second mend's database, outside the final views. Since b278993 it is an
ECO stage between round 3 and the two mends by sizing, and the trial target
is gone.

What was not tried in a run
---------------------------

A rule that makes an enable copy only when every net that the copy reads has
0.3 ns of slack to spare at its driver was written and run through round 2's
repair on the same database: it refused all three copies of trial A's round 2
(``its copy would load place29528/X, at -0.255 ns slack: no copy``). It was
not taken into the flow, since trial A's round 3 closed setup without it, and
release run 1.2b's rounds had started; the Known weaknesses list the cause.

Reading the parasitics of new nets: with estimates from placement made first
and the extraction read after them, OpenSTA drops every estimate (a net that
the round added reads 0 fF of wire again), so a round cannot time its new nets
by placement and the rest by extraction in one session.
