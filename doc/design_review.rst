Design review
=============

The plan was reviewed against the requirements alone before design work started.
Each finding below came with a failing case, and the plan was changed as shown.
Rows DR-1 to DR-12 are from the first review, and rows R2-1 to R2-4 from a
second review of the changed plan. Each R2 finding held for the plan and is
fixed in the specification.

Bench runs are named by their ``+test`` argument, and the models are in
``model/murphi/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Insert 105 at edge 10 into a heap with root 99 and node 100 (child 110),
       then extracts at 11 and 13. The second extract misses the carried 105,
       writes root 110 above it, and 110 can leave twice.
     - high
     - The younger extract compares against the older one's registered
       refill set (level 2 data with any carried entry swapped in), the other
       level 1 node and a younger insert's carried entry: four candidates
       compared pairwise in parallel.
     - ``heap_pipeline.m``, ``forwarding``
   * - DR-2
     - Entries 0 and 1 of one spike go to a neuron that holds six. Both see six
       at their occupancy check, because counts changed only at stage 0, and an
       entry is overwritten.
     - high
     - Place reserved at issue and released if an extract takes the carried
       entry.
     - ``heap_pipeline.m``, ``fullheap``
   * - DR-3
     - Port 1 data goes invalid a short hold after the next rising edge, which
       the Liberty view does not show, so timing reports 6 ns of hold slack on a
       late-clocked capture register.
     - medium
     - Each capture register on its macro's clock-tree leaf, difference bounded
       by script.
     - skew script after the clock tree and on the final database, both corners
   * - DR-4
     - With egress stalled from T = 10, an event stamped 10.0 stops being due at
       T = 138 and returns at 266 with ``late`` clear. A spike held 79 steps by
       a full heap compares as later than one stamped after it.
     - high
     - Lateness bounded at 32 timesteps by clamps and by holding T while a root
       is stale. Spikes offered within 127 timesteps of their stamp.
     - ``stall``, ``fullheap``, ``wrap``
   * - DR-5
     - A core reset alone at chip timestep 200 leaves T at 0. A spike stamped
       200.0 with 10.0 of delay leaves at once, ten timesteps early.
     - high
     - ``spike_ready`` low and due vector clear until the first strobe loads T.
     - ``core_reset``, ``scripts/reset_xcheck.sh``
   * - DR-6
     - At NEURONS = 192 a synapse entry for neuron 200 reads a count and cache
       entry that do not exist, and equivalence passes on the X.
     - medium
     - Such entries dropped at expansion and counted in DROPPED. Every
       per-neuron structure sized from NEURONS.
     - none at NEURONS = 256, where every destination exists. A simulation at
       the smaller size with destination 200 if NEURONS is lowered.
   * - DR-7
     - A 30 ns core reset just after the core raised its acknowledge clears the
       read data register while the acknowledge still crosses, so the master
       reads 0.
     - medium
     - Crossing data held in registers without reset. An access in flight
       returns its real result, and a write may be applied twice.
     - ``reg_handshake.m``, ``core_reset``, ``reg_reset``,
       ``scripts/reset_xcheck.sh``
   * - DR-8
     - An event stamped 10.5 waits on ``event_ready`` while a strobe moves T to
       11. A ``late`` defined at departure changes the payload while valid is
       high.
     - medium
     - Both flags fixed at extraction, ``event_data`` stable until accepted.
     - bench assertion in every run, ``stall`` with a strobe during the stall
   * - DR-9
     - Cache flops behind two gates, ports behind one and timestep registers
       behind none give 0.85 ns of gate delay against the 0.7 ns skew limit.
     - medium
     - Every core_clk register behind exactly one gate. Only synchronizers run
       free.
     - skew script after the clock tree, both corners, and sign-off clocks check
   * - DR-10
     - 23 mA per rail through 8 um of met5 fed from the west only drops 7.3%,
       and the east edge abuts the neuron block.
     - medium
     - Supply only from the west (met5) and the north and south (met4), met5
       sized for it (about 20 um per net for 3%).
     - sign-off IR drop check with those sources
   * - DR-11
     - ``addr1[7:4]`` and ``addr1[3:1]`` sit on the edges facing away from the
       band, so about 70 address nets use channels budgeted for port 0 only.
     - medium
     - Channel budget counts both ports, outer strips of about 100 um.
     - global route overflow at the first placement, sign-off routing
   * - DR-12
     - 1.92 + 0.40 mm2 at 45% needs a 5.16 mm2 core, and 3,200 x 1,600 um was the
       die, so the start would be about 48%.
     - medium
     - Core sized from macros, cells with scan flops and taps, then the die
       margin added. Outline fixed at RTL freeze.
     - floorplan check script, sign-off placement
   * - R2-1
     - The arrival clamp acted once, at the delay adder. A stamp waiting in the
       ingress buffer, or an arrival waiting behind a full heap after its
       clamp, kept ageing and wrapped past 127 into the future.
     - high
     - Clamps applied every cycle to every waiting value against the live T, as
       well as at the adder output.
     - ``fullheap``, ``stall``, ``wrap``
   * - R2-2
     - T's clock gate opened only on ``ts_strobe``. After a stall that held T,
       T could step at most once per strobe and never caught up, so
       ``spike_ready`` stayed low.
     - high
     - Gate open while T differs from the target, and T steps once per 8
       core_clk cycles until it catches up.
     - ``stall``
   * - R2-3
     - A stamp was due during its own timestep. An event could leave before a
       later-inserted event of the same timestep with an earlier stamp, out of
       order and with ``late`` clear.
     - high
     - Due from age 1, late from age 2.
     - ``workload``, ``latency``, ``soak``
   * - R2-4
     - An insert issued one cycle after the extract of a neuron's last event
       reserved a subtree under a root that the extract then emptied, so the
       event was lost or an empty entry was sent.
     - high
     - The insert writes the root and releases its subtree reservation.
     - ``heap_pipeline.m``, ``forwarding``
   * - R3-1
     - The plan's 512 per-entry clock gates of the cache and counts were fed
       from the tree and saw the clock in every idle cycle, and the buses
       shared by insert and extract edges followed the phase with nothing in
       flight. Idle standard-cell power came to 27.9% of full load (estimate).
     - medium
     - One gate per group of 16 entries with a load enable per entry, and the
       shared buses qualified by their stage's valid: 2.2% (estimate).
     - ``scripts/idle_power.sh``, ``workload``
   * - R4-1
     - After a strobe moves ``ts_count`` two or more steps ahead of T,
       ``spike_ready`` stayed high for two more edges, because its lag came
       from the target, which loads one edge after the capture. A spike
       stamped near the new count was clamped as past when it was 17 or more
       timesteps ahead of T and left at once, late, with a clamped stamp, and
       with a long delay it could arrive outside the window [T - 33, T + 81).
     - high
     - The lag is taken against ``ts_count`` at the pins while ``ts_strobe``
       is high and against the captured count after it, so ``spike_ready``
       falls at the edge after such a strobe. ``spike_ready`` is one flop,
       loaded at every edge with the lag test and the ingress buffer's room.
     - ``arbiter`` judges ``spike_ready`` at every edge around jumps of 2 to
       100 steps and checks the events of a spike held across the jump.
   * - R4-2
     - The due bits trail the cache, so the pick made just after an extract's
       stage 0 still showed a neuron that the extract had emptied or moved to
       a root that is not due, and the next extract became an empty slot while
       other neurons were due. A neuron alone in its group and fed a fifth of
       the entries lost a slot after almost every event: 18.4 cycles a spike
       instead of 16.
     - high
     - The arbiter masks that neuron out of the pick when the registered
       result shows an emptied heap or a promoted root that is not due.
     - ``forwarding`` measures the sustained rate over pools of three to five
       neurons spread over groups.

Row R3-1 came from the first idle-power run rather than a review, row R4-1
from a test written to kill a surviving mutant, and row R4-2 from a throughput
test with a small neuron pool. Each of these changes keeps every register
behind exactly one gate (DR-9) and changes no cycle count.

The register-port model then found three faults in the first version of the
handshake, all in one-sided resets. They are listed with their fixes in the
specification (Model checking) and covered by ``reg_handshake.m`` and the
``core_reset`` and ``reg_reset`` runs.
