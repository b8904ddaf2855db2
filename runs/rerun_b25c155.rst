Clean-clone run of b25c155 to detailed route
============================================

``make route THREADS=8`` ran on a clean clone of main at b25c155 with
``build/`` a link to an empty folder under ``/var/cache``, on a new machine of
the same kind (15 cores, 47 GiB). Nothing was reused from an earlier build.
Every figure that the stages print equals release run 1.1's (`release_1_1`_),
whose placement and routing came from the same flow files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (this run)
     - Release run 1.1
     - Time (this run)
   * - placement
     - 358 read-data loads in front of the SRAM output pins, 0 buffers,
       farthest 19.6 um (``u_frontend.u_synapse_bank0`` ``dout1[21]``);
       WNS -0.38 ns, TNS -32.77 ns (ideal clocks)
     - the same
     - 568 s
   * - clock trees
     - WNS +0.03 ns, hold +0.10 ns, TNS 0
     - the same
     - 168 s
   * - global route
     - WNS -2.53 ns, TNS -4,063.59 ns, hold -0.30 ns (global-route
       estimate); SRAM output capacitance 23.28 / 20.13 / 20.16 fF at
       ss / tt / ff, ``u_heap.u_level2_bank1`` ``dout1[13]``
     - the same
     - 378 s
   * - detailed route
     - no marker, no antenna violation after the diode round
     - the same
     - 1,355 s

From synthesis to the routed database the run took 41 minutes (07:53 to
08:56), against about 1 h 45 min for the same stages in release run 1.1 on
a machine of the same kind. The routed database's SHA-256 begins 7f561c85.

The ECO stage, sign-off and the project's checks were not run to their end
in this build: the ECO stage was started at 14:10 and the session closed
before it finished, so this run gives no sign-off reading and no figure
after detailed routing.

.. _release_1_1: release_1_1.rst
