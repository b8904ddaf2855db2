Release run 1.2
===============

The first layout of the RTL with the two mends of release 1.2: the due
arbiter's mask of a neuron that the last extract emptied or left not due
(design review row R4-2), and the ingress lag taken at the timestep pins
(R4-1). The shift mode now times ``scan_en``, and the ECO stage ends with a
mend by sizing. ``make signoff THREADS=6`` ran on a clean clone of main with
``build/`` an empty folder, on a machine of 15 cores, beside a second run and
the testbench work.

- The clone was made at c0751b8. Placement stopped on the scan stitch
  (``u_reg_port.u_acknowledge_sync.stage1`` drove a ``buf_2`` that
  timing-driven placement had left between the synchronizer's stages), so the
  clone was brought to d906200, whose placement removes such a buffer, and
  ``make signoff`` started again; synthesis, the floorplan and the grid kept
  their stamps. Before the ECO stage the clone was brought to 3fc8b74, which
  changes only the testbench, its bad inputs, the README and CI, so no stage
  ran twice and sign-off's bench runs are those of 3fc8b74.

Attempts before it
------------------

Two builds of earlier commits were stopped, and their figures decided the
structure of the lag test:

.. list-table::
   :header-rows: 1

   * - RTL
     - Where it stopped
     - What it showed
   * - 1eedc3d, the lag taken from a mux of the pins and the captured count
       into the single ``spike_ready`` flop, whose change also opened the
       front end's clock gate
     - clock-tree stage, stopped by hand
     - setup repair started at -4.10 ns on ``u_frontend.u_frontend_gate``'s
       enable: ``ts_count`` reached it through the lag adder and the
       spike_ready change term, from the far end of the south edge (x =
       3,172 um) to the west edge, against the gate's early clock (2.18 ns
       against 5.46 ns at the registers)
   * - 9bbdafc then 25180f1: the ready flop on an always-open gate of its
       own, then the lag test as an equality with T or T + 1
     - run to the ECO stage beside this one (THREADS=8)
     - placement +0.09 ns on the path from ``ts_count`` to the ready flop
       (3.3 ns of wire, 2.9 ns of logic); global routing's setup repair ran
       2,100 iterations on that path and left it at -0.91 ns, the worst of
       the block, in a stage of 2,455 s against about 400 s
