ECO trials on release run 1.1's routed database
===========================================

Release run 1.1 (e8eeba7) failed sign-off on setup (-0.325 ns), on slew at ss
(6 pins over 0.5 ns) and on the clock-pin slew at tt (153.7 ps), and the
project's skew and read-capture check failed (0.705 ns, 0.635 ns). Every
failing item came out of the ECO stage, which starts from the routed
database. The trials below changed only the ECO scripts, so each started from
the same routed database.

That database was made again on a clean clone of 5600eb7 (``make route
THREADS=8``, ``build/`` a link to an empty folder under ``/var/cache``, a
machine of 15 cores): its SHA-256 begins ``7f561c850b76fe26``, the same as
release run 1.1's and the rerun of b25c155 (run record Rerun of b25c155).
Stage times: placement 629 s, clock trees 187 s, global route 413 s,
detailed route 1,367 s. Each trial then ran ``make signoff THREADS=8`` on that
clone, brought to the trial's commit; the stages up to detailed routing kept
their stamps.

Trial A (7dc4dbd)
-----------------

Changes: the ECO clock step's wide-branch rule splits a branch in parallel
(a second driver beside the first, fed from the net above) before it tries a
level, and judges each mode by the branch's own latest register as well as
the design's; each repair round reads, on the extracted parasitics, every
clock net whose loads see more than 0.45 ns at ss or whose clock pins see
more than 140 ps at tt, and splits it at the end of the round, the copy of the
driver standing at the centre of the half of the loads that it takes.

- Clock step (placement estimate, ss, no derates): six wide branches split in
  parallel, none by a level. The front end's branch
  ``clkbuf_2_1_0_u_frontend.gated_clk``, whose level buffer carried release
  run 1.1's worst setup path and worst slew, read 0.609 ns at its loads before
  and 0.360 ns after, its latest register 4.359 ns before and 4.081 ns after.
  The bank gate's branch ``clkbuf_1_1_0_u_heap.bank_clk``: 0.985 to 0.414 ns,
  latest register 4.834 to 4.269 ns. Spread of the 5,055 sinks 0.917 ns before
  the step, 0.684 ns after it (0.690 ns in release run 1.1).
- Round 1 on extraction: setup -0.42 ns, hold +0.01 ns, TNS -1.38 ns before
  the repairs (release run 1.1: -0.37, -0.00, -2.58 ns). 40 clock nets over the
  bars were split; the copies stood up to 926 um from their drivers.
- Round 2 on extraction: setup -2.77 ns, hold -1.60 ns, TNS -3,507.71 ns. The
  nets above the copies had run out to them: the bank gate's output
  ``u_heap.bank_clk`` read 1.858 ns at ss, ``u_heap.insert_clk`` 1.068 ns.
  The run was stopped here.

Trial B (ae62fd0)
-----------------

Change against trial A: the copy stands beside the driver; the clock-pin
slew at tt is read on registers only.

- The clock step and round 1 up to the splits gave trial A's figures.
- Round 2 on extraction: setup -2.09 ns, hold -0.06 ns, TNS -83.81 ns. The
  worst path ran from ``insert_neuron[0]`` to the enable of
  ``u_reg_port.u_core.u_port_gate.u_cell_1``: the net from ``wire40364`` to
  ``place27881``, both resized by round 1 and routed again, read 438 fF
  against 88.9 fF in release run 1.1 for the same 290 um between the cells. The
  round's setup repair took it from -2.185 to -1.146 ns on extraction.
- After round 2's routing, ``make signoff``: **SIGNOFF FAIL**, 25 passed;
  failed: clocks, because the pending row for the clock-pin slew had nothing
  under it (the clock-pin slew at tt read 134.5 ps, against 150 ps); open
  (under release run 1.1's pending rows): slack and electrical.

  - setup at ss, func: -0.409 ns, 245 of 10,784 endpoints, 23.12 ns in all,
    the same register-port gate enable.
  - slew at ss: 8 pins over 0.5 ns, worst 0.625 ns at the inputs of two
    copies on the output net of ``u_heap.u_cache.g_group[3].u_gate``, a
    ``sdlclkp_1`` that had taken a copy on its net in each round.
  - hold: +0.005 ns at ff, a scan path into ``u_heap.cache_stamps[815]``,
    whose clock comes late through that same gate output (0.28 ns slew at
    ff).
  - DRC, LVS and every other check passed; 89.64 mW on the workload run at tt,
    521,070 um2 of cells, 3.028 m of wire.

- Project checks on that build: ``make skew`` FAIL, 0.818 ns at ss (latest
  5.200 ns at ``u_heap.cache_stamps[813]``, under the same gate) and 0.301 ns
  at ff; read capture FAIL at one port at ss, port 1 of
  ``u_heap.u_level2_bank0``, 0.122 ns. ``make views`` stopped at ss: in 66
  figures, the earliest rise and fall of 33 outputs of the register
  interface (``reg_ack``, ``reg_rdata``), the padded model's earliest arrival
  came later than the block's by more than the check's 0.5 ps allowance, by
  up to 0.8 ps (``reg_rdata[9]``). The unpadded model already read them so,
  with its latest arrivals later than the block's too, and the pad step only
  moved tables up. Since 0a3aa11 it moves such an output's table down as far
  as its latest arrival allows; on trial B's tables at ss the check then
  passes, with 150 earliest arrivals within the allowance (the padded model
  read again with ``flow/model_ports.tcl``). ``make scan-shift`` passed on every chain; idle power 9.78%.

What the next run takes from them
---------------------------------

Committed before the next release run (781c8c6): a clock gate whose net
takes a copy is sized up to ``sdlclkp_4``, and a net above that already
reads over 0.35 ns at ss with a driver that can grow no more takes none; each
leaf family of an SRAM port whose registers come more than 0.08 ns after the
SRAM clock pin takes a smaller delay cell (on trial A's clock-step database,
port 1 of ``u_synapse_bank1`` went from +0.21 ns to -0.13 ns on the estimate);
and a third repair round, so that the second round's edits are read on
extraction and repaired before sign-off.
