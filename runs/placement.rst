First placements and global route
=================================

Floorplan
---------

The floorplan stage computes the core from the netlist: macros 1,919,686 um2,
cells 309,380 um2 with every flop counted at its scan twin's area, and taps at
0.46 um every 28 um of row (1.64% of the area the macros leave). At 45% this
gives a 3,188.26 x 1,593.92 um core and a 3,228.74 x 1,615.68 um die, and a
utilization of 44.88% at the floorplan (build/rubythroat/floorplan/floorplan.txt,
RTL 345e48b). The two macro rows sit 100 um from the core edge with 60 um
channels, north row flipped, south row unflipped, each top edge 0.8 um above a
multiple of 6.9 um.

Timing-driven placement
-----------------------

The first full-size placement used plain global placement and missed by
1.23 ns after placement. The worst paths ran from the extract stage's neuron
register through the 256:1 selects of cache valid bits and subtree counts to the
cache write data, which is broadcast to all 256 entries. With
``global_placement -timing_driven`` the same netlist placed at +1.24 ns, and the
heap datapath and the cache pulled together in the centre band under the heap
banks. We kept timing-driven placement.

Parasitic estimates
-------------------

Our first reading of sky130A's calibre RC rules made the design read about 1 ns
slower at global route than it is. We checked the per-unit values of
flow/rc.tcl against OpenRCX on a small routed block (-4.33 ns estimated against
-4.16 ns extracted), so the estimate is now slightly pessimistic.

Tie cells
---------

Synthesis left one tie cell driving 25 to 40 SRAM pins across the die, with
slews up to 2.15 ns. ``repair_tie_fanout`` now gives every load its own tie cell,
and the worst slew fell to 1.08 ns.

Result on the current RTL (345e48b)
-----------------------------------

::

    Design area 2376492 um^2 47% utilization.
    worst slack max 0.91          (placement, estimated parasitics)
    worst slack max -0.01         (global route)
    tns max -0.01
    Total          2091805        343676           16.43%             0 /  0 /  0

The worst path at global route is the extract-stage path above. It is within
the milestone's bound of -0.67 ns. It can be cut in the RTL by selecting the
neuron's cache valid bit and counts one cycle earlier, at the pick, with
forwarding from that edge's writes.

Open
----

* 495 lines of slew and capacitance violations at global route
  (build/rubythroat/groute/electrical.rpt). The level 2 banks' ``dout1`` pins
  drive about 0.06 pF against their 0.0276 pF limit, because the capture
  registers sit in the centre band, and repair-buffer chains reach 1.08 ns of
  slew. Both are for repair after global routing in the next stage.
* Not run: clock tree, hold, the fast corner, IR drop, scan stitching, detailed
  routing.
* The standard cells cluster in the centre. The west and east ends of the band
  are nearly empty.
