Rubythroat-DPE specification
============================

Rubythroat-DPE is the dendritic delay and spike-ordering engine of one group of
256 neurons on the neuromorphic emulation chip. It takes spikes from the on-chip
router, expands each one through an eight-entry synapse table, adds synaptic and
dendritic delay to form an arrival stamp, and keeps the pending events of each
neuron in a seven-entry min-heap. A due arbiter compares the heap roots with the
engine timestep and sends due events to the neuron accumulation block, in stamp
order for each neuron. The event model is the one of the event-driven SNN
simulation paper, section 2.3 (Algorithm 2): an event is scheduled at firing
time plus delay and processed in timestamp order. Its neuron update and its
queue are outside this block.

The block is closed on sky130hd at 75 MHz with the new SRAM release, in which
the 512x32 macro is withdrawn. Every cycle count of the six-macro plan is kept.
What the block shows at its pins and registers is specified in
Rubythroat-DPE interface. This document covers how it works and why it is sized as
it is.

Data flow
---------

A spike passes through these units, west to east across the die:

* ``u_frontend``: the two-entry ingress buffer, the expansion sequencer, the two
  synapse banks, the dendritic delay table and the delay adder.
* ``u_heap`` (``rt_heap_engine``): the seven heap banks, the root-stamp cache,
  the subtree counts, the due vector and round-robin arbiter, and the four-entry
  egress buffer.
* ``u_timestep`` (``rt_timestep``): the engine timestep T, its target and the
  step timer.
* ``u_reg_port`` (``rt_reg_port``): the register port, with its reg_clk side and
  its core_clk side.
* ``u_core_reset_sync`` and ``u_reg_reset_sync``: one reset synchronizer per
  clock.

The number of neurons is the parameter ``NEURONS``. We plan 256, and any value
from 192 to 256 is legal. Every per-neuron structure, the arbiter included, is
sized from it. A synapse entry whose neuron is ``NEURONS`` or above is dropped at
expansion and counted in DROPPED, so a smaller build never indexes a missing
heap. Event throughput does not depend on ``NEURONS``.

Memories
--------

Every memory is a kit macro behind a wrapper (``rt_sram_256x32`` or
``rt_sram_1024x8``). Port 1 (read only) carries every functional read. Port 0
carries every heap write, and on the two tables it also carries the register
port's reads and writes.

.. list-table::
   :header-rows: 1

   * - Function
     - Banks
     - Address
     - Word
     - Instance
   * - Heap root payloads
     - 1 x 256x32
     - neuron
     - heap entry
     - ``u_heap.u_root_bank``
   * - Heap level 1
     - 2 x 256x32, bank = child
     - neuron
     - heap entry with its children's valid bits
     - ``u_heap.u_level1_bank0``, ``u_heap.u_level1_bank1``
   * - Heap level 2
     - 4 x 256x32, bank = grandchild
     - neuron
     - heap entry
     - ``u_heap.u_level2_bank0`` to ``u_heap.u_level2_bank3``
   * - Synapse table
     - 2 x 256x32, bank = entry bit 0
     - {axon, entry[2:1]}
     - synapse word
     - ``u_frontend.u_synapse_bank0``, ``u_frontend.u_synapse_bank1``
   * - Dendritic delays
     - 1 x 1024x8
     - {neuron, compartment}
     - delay, 4.4 fixed point
     - ``u_frontend.u_dendrite_table``

The 256x32 banks are ``sky130_sram_1kbyte_1rw1r_32x256_8`` and the delay table
is ``sky130_sram_1kbyte_1rw1r_8x1024_8``. The flow's setup step builds its macro
list from the kit without the 32x512 shape and stops on any instance of it.

A heap entry is {stamp[15:0], weight[11:0], compartment[1:0], two bits}. The two
bits are the children's valid bits in level 1 and zero elsewhere. The synapse
word is {neuron[7:0], compartment[1:0], weight[11:0], delay[9:0]}, where the
delay is 6.4 fixed point.

Withdrawn macros and their replacement banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 512-word memory of the old plan became two 256-word banks. We chose the
bank split so that every access of the old plan touches exactly one new bank in
the same cycle, so no cycle count changes. The macro map (Macro map: withdrawn
512x32 banks to 256x32 banks) is the one-page version for hand-off.

.. list-table::
   :header-rows: 1

   * - Old macro
     - Old address
     - New banks
     - Why the split keeps the timing
   * - heap level 1, one 512x32
     - {neuron, child}
     - level 1 bank ``child``
     - an extract reads both children of the root in one cycle, now one per bank
   * - heap level 2, two 512x32
     - macro ``grandchild[1]``, address {neuron, grandchild[0]}
     - level 2 bank ``grandchild``
     - an extract reads grandchildren 2c and 2c+1 in one cycle, which sit in
       different banks for either c
   * - synapse table, one 512x32
     - {axon, entry}
     - synapse bank ``entry[0]``
     - consecutive entries alternate banks, so each bank is read at most once
       every four cycles

The root bank (256x32) and the delay table (1024x8) keep their shape.

Read capture
~~~~~~~~~~~~

Port 1 data is valid from the falling edge plus 0.34 to 0.48 ns until a short
hold time after the next rising edge, when the macro precharges. The Liberty
view has only the falling-edge arc, so it does not show that hold. Every wrapper
captures its read data at the rising edge after the read edge and holds it until
the next read. Each capture register is clocked from the same clock-tree leaf as
its macro, and the skew script bounds the difference at both corners.

Pipeline
--------

Edges are counted from the rising edge of core_clk named in each table. A free
running phase flop marks insert edges and extract edges, which alternate. It
drives ``insert_slot``, which is high when the next edge is an insert edge. The
core reset sets it high, so the first edge after the reset releases is an insert
edge. Every port-1 table read is issued at an extract edge, so the register port
uses port 0 of a table only at insert edges.

Front end
~~~~~~~~~

Edge 0 is the edge at which the spike is accepted. The first synapse read waits
w = 0 or 1 cycle, so that the insert lands on an insert edge. w is 0 for a spike
accepted at an insert edge and 1 for one accepted at an extract edge.

===== =========================================================================
Edge  Action
===== =========================================================================
0     spike accepted into the ingress buffer
1 + w synapse read of entry 0 issued (bank k[0], address {axon, k[2:1]})
2 + w synapse word registered
3 + w dendritic read issued, stamp + (synaptic delay << 4) registered
4 + w dendritic delay registered
5 + w arrival registered, heap occupancy looked up
6 + w insert issued to heap stage 0
===== =========================================================================

Entry k follows entry 0 by 2k edges, so an uncontended spike issues its eighth
insert at 20 + w and the next spike can start 16 cycles after the first. The
arrival is stamp + (synaptic delay << 4) + (dendritic delay << 4) modulo 2^16.
The largest total delay is 63.9375 + 15.9375 = 79.875 timesteps.

The occupancy check uses counts that already include every insert issued before
it, because places are reserved at issue. An insert to a full heap waits in
place, expansion stops, the ingress buffer fills and ``spike_ready`` falls. Stamp
compares and the delay adder use parallel-prefix logic, because a ripple 16-bit
compare takes about 19 ns at the slow corner.

Heap insert
~~~~~~~~~~~

An insert issues at an insert edge i if the heap is not full. Each stage reads
its level at one edge, the wrapper registers the data at the next, the cycle
after that computes, and the stage writes two edges after its read. The node
that an insert reads may have a write pending from an older operation of the
same neuron, and Same-neuron forwarding below gives the source that it takes
instead of the bank data.

========= =====================================================================
Edge      Action
========= =====================================================================
i         place reserved (the root reserved bit, or the subtree with the lower
          count, left on a tie), root payload read, cache valid bit sampled
i+1..i+2  stage 0 compute: the earlier of root and new entry is kept, the other
          is carried (the root is kept on a tie)
i + 2     root bank and cache entry written, whether or not the root changed,
          and level 1 node s of the reserved subtree read
i+3..i+4  stage 1 compute: the earlier of node and carried entry is kept (the
          node on a tie), the other goes on to the free child k
i + 4     level 1 node s written (entry and child valid bits), and level 2
          child 2s + k written with the entry that goes on
========= =====================================================================

An insert that finds the root empty at stage 0 writes its entry into the root
and ends there. Stage 1 is also skipped when the extract issued at i + 1 took the
carried entry. An empty node s takes the carried entry itself, and level 2 is
then not written. The child k is child 0 when it is free and child 1 otherwise.

Heap extract
~~~~~~~~~~~~

An extract is picked at an insert edge p and issues at the extract edge
x = p + 1, but only with an egress credit (the egress count plus the extracts in
flight is 3 or less).

========= =====================================================================
Edge      Action
========= =====================================================================
x         root payload and both level 1 nodes read
x + 1     read data registered, cache valid bit and both subtree counts sampled
x+1..x+2  stage 0 compute: due check on the root against the live T, then a
          pick among four candidate slots (see Heap algorithm)
x + 2     root bank written with the promoted entry (nothing when the root
          empties), cache entry and counts written, event registered with
          ``late`` and ``last``, all four level 2 banks read
x + 3     event loaded into the egress buffer, level 2 data registered
x+3..x+4  stage 1 compute: the promoted node is refilled from the earlier valid
          child (child 0 on a tie)
x + 4     refilled level 1 node written, nothing when it empties
========= =====================================================================

A root that is no longer due at stage 0 (a stale pick) turns the extract into an
empty slot, which writes nothing and sends no event. The cache valid bit and the
counts are sampled at x + 1 rather than at issue, which keeps their 256:1
multiplexers out of the stage 0 compute. Every extract reads all four level 2
banks, so that the read does not wait for the stage 0 choice. Every bank
therefore sees at most one read on port 1 and one write on port 0 at any edge,
and each level is a two-cycle slot.

Due path and egress
~~~~~~~~~~~~~~~~~~~

===== =========================================================================
Edge  Action
===== =========================================================================
i + 2 cache entry written with the new root stamp
i + 3 due vector registered
i + 4 round-robin pick registered, which is the extract request p
i + 5 extract issued (x = p + 1)
i + 8 event loaded into the egress register (x + 3)
===== =========================================================================

For an uncontended spike whose entry is already due on arrival this gives
acceptance at 0, insert at 6 + w, request at 10 + w and the egress register at
14 + w, with ``event_valid`` high in the cycle after that edge. The testbench
reports these counts against the reference model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - ``ingress_latency`` (acceptance to insert issue)
     - 6 + w, at most 7
     - 7
   * - ``extract_latency`` (request to egress register)
     - 4
     - 4
   * - ``heap_slot``
     - 2
     - exactly 2
   * - ``cycles_per_spike``
     - 16
     - 16
   * - ``cycles_per_event``
     - 2
     - 2

The egress buffer holds four events, and an extract issues only with a credit,
counting the extract still in flight, so no event is lost while ``event_ready``
is low. A credit does not count an event that leaves at the issue edge itself.
``event_valid`` and ``event_data`` come from the head entry of the buffer, and
``event_data`` stays stable until it is accepted. While ``event_valid`` is low
``event_data`` holds stale data (an event already sent, or zero after a core
reset), which has no meaning.

``event_ready`` is not registered at the pin. It goes straight to the buffer's
pop logic and to the enable of its clock gate, so that the head entry moves at
the edge that takes the event. A registered ready would reach the buffer one
edge late, and the event just taken would be offered a second time. The path has
the 7.6 ns left inside the port budget (Timing budgets at the ports).

Due arbiter
~~~~~~~~~~~

The due vector holds one bit per neuron and is registered at every edge from
the cache. The arbiter splits the neurons into 16 groups of 16 (neuron[7:4] is
the group, neuron[3:0] the member) and keeps one group pointer and one member
pointer per group, all cleared by the core reset. A pick is formed as follows:

* A group requests when any of its members is due. The chosen group is the
  lowest requesting group above the group pointer, or, when there is none above
  it, the lowest requesting group, the pointer's own group included.
* In the chosen group, the chosen member is the lowest due member above that
  group's member pointer, or, when there is none, the lowest due member.

A pick is registered at every insert edge. The pointers move only when the
extract issues at the next edge: the group pointer to the picked group and that
group's member pointer to the picked member. A pick without a credit is dropped
and made again at the next insert edge with the same pointers.

The cache is written two edges after an extract issues, and the due bits follow
it one edge later, so the pick made at the insert edge after the write still
sees the old root. At that edge the extract's stage 0 result is registered, and
when the extract emptied the heap or promoted a root that is not due against the
arbiter's copy of T, its neuron is masked out of the pick. A pick can still land
on a neuron that the extract issued just before it empties or moves to a later
stamp, but the pointers rule that neuron out while any other neuron is due, so
such a pick is made only when no other due bit is set. It becomes an empty slot
at stage 0.

While the egress buffer gives a credit at every extract edge, an extract issues
every two cycles. A neuron that stays due is then picked before any other member
of its group is picked twice, and between two picks of its group every other
group is picked at most once. At most 15 + 15 x 16 = 255 other picks, stale ones
included, come before it (16 x ceil(``NEURONS`` / 16) - 1 in general), so its
extract issues at most 510 cycles later than it would with no other neuron due.

Heap algorithm
--------------

Each neuron has a min-heap of seven entries: the root, two level 1 nodes and four
level 2 nodes. Node c of level 1 has the level 2 children 2c and 2c + 1. The
heap stays a valid heap but need not be complete. Per-neuron state in flops:

* The root-stamp cache entry, which feeds the due compare. It is written with
  the whole 16-bit stamp and a valid bit, but only the valid bit and the integer
  part (stamp[15:8]) are ever read, so synthesis removes the eight fraction
  flops of every entry and keeps 9 of its 17 bits.
* A root reserved bit, which counts the root for occupancy from the issue edge
  of the insert that fills it.
* A count of 0 to 3 for each level 1 subtree.

A stamp a is earlier than b when (a - b) modulo 2^16 has bit 15 set. Equal
stamps may leave in either order.

**Insert.** At the root, the insert keeps the earlier of the new entry and the
root and carries the later one into the subtree with the lower count (left on a
tie). At level 1 it does the same against the node and carries the later one
into a free child. At level 2 it writes. The place is reserved at issue,
because the choice depends only on the counts: the root reserved bit or the
chosen subtree count changes on the issue edge, and the next occupancy check
already sees it.

**Extract.** The extract sends the root out and moves the earliest of up to four
candidates into its place:

* Slots 0 and 1 hold the two level 1 nodes. If the extract two cycles older on
  the same neuron has a refill still in flight, they hold instead the two
  children of that refill, with any entry carried into them swapped in.
* Slot 2 holds the other level 1 node in that case, and is empty otherwise.
* Slot 3 holds the entry carried by an insert of the same neuron issued one
  cycle earlier. It loses every tie.

Ties go to the lower slot. A level 1 node that moves up is refilled from the
earlier of its valid children, and the emptied position is marked by the counts
and valid bits and never written. ``last`` is set when nothing moves up, that is
when the extract leaves its neuron with no entry, counting every insert issued
before the extract.

**Release of a reservation.** When an extract takes the entry that an insert is
carrying, the insert ends there and its reservation is released. When an extract
empties a neuron while a younger insert of that neuron holds a subtree
reservation, the insert writes the root instead and the extract's count update
keeps the root reserved and releases the subtree count.

Same-neuron forwarding
~~~~~~~~~~~~~~~~~~~~~~

Operations on one neuron are never stalled. A younger operation that reads a
node with a write still pending from an older one takes the older one's
registered result instead of the bank data. The older result is registered in
time in every case but two:

* An extract two cycles after an extract of the same neuron needs the level 1
  node that the older one refills in that very cycle. It compares instead
  against the older one's candidate set (slots 0 and 1 above), the other level 1
  node and the entry carried by an insert issued one cycle before it. These four
  slots are compared pairwise in parallel, so each cycle still holds one compare
  and one select.
* An extract one cycle after an insert of the same neuron computes before the
  insert reaches level 1. It takes the insert's carried entry as slot 3, and
  treats a subtree as holding a node only when its count exceeds that insert's
  reservation. If the extract takes the carried entry, the insert stops after
  stage 0. If it takes the node that the insert goes into, the insert keeps that
  node, passes its entry to a free child, and the extract's refill counts that
  child as a candidate.

The table lists every pair of operations on one neuron by the distance between
their issue edges. In each row the older operation has a write pending when the
younger one reads, and the younger one takes the named register instead of the
bank. Pairs further apart than the table shows read the banks.

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Pair (distance)
     - Pending write of the older
     - Read of the younger
     - Source taken instead of the bank
   * - insert, insert (2)
     - root at i + 2 of the older
     - stage 0 root read
     - older insert's stage 0 result, registered at the same edge
   * - insert, insert (2)
     - level 1 node at i + 4 of the older
     - stage 1 read of the same node
     - older insert's stage 1 result, registered at the same edge
   * - extract, insert (1)
     - root at x + 2
     - stage 0 root read and cache valid bit
     - extract's stage 0 result, including whether it left a root. If not,
       the insert writes the root and stops.
   * - extract, insert (1)
     - refilled level 1 node at x + 4
     - stage 1 read of the same node
     - extract's stage 1 result. The subtree that the extract took from counts
       as holding a node only if it held two or more entries.
   * - insert, extract (1)
     - root and cache valid bit at i + 2
     - stage 0 root read and cache valid bit
     - insert's stage 0 result, root taken as valid
   * - insert, extract (1)
     - level 1 node and level 2 child at i + 4
     - stage 0 candidates, stage 1 refill
     - insert's carried entry as slot 3, then its stage 1 result in place of
       child k of the refill
   * - insert, extract (3)
     - level 1 node at i + 4
     - stage 0 read of the level 1 nodes
     - insert's stage 1 result
   * - extract, extract (2)
     - root at x + 2 of the older
     - stage 0 root read
     - older extract's stage 0 result, registered at the same edge
   * - extract, extract (2)
     - refilled level 1 node at x + 4 of the older
     - stage 0 read of the level 1 nodes
     - older extract's stage 1 candidates in slots 0 and 1 (DR-1)
   * - extract, extract (4)
     - refilled level 1 node at x + 4 of the older
     - stage 0 read of the level 1 nodes
     - older extract's stage 1 result, registered at the same edge

An extract, insert pair three cycles apart needs nothing, because the extract's
writes land before the insert's reads. A second insert two cycles after the
first also sees the first's reservation at its occupancy check.

Where a read matches two older operations, the younger of them wins, because
its write lands later.

Three operations fall out of the pairs. With an insert at i, an extract at
i + 1 and another at i + 3, the second extract is the DR-1 case against the
first, and the first's candidate set already holds the insert's carried entry
when the insert goes into the node that the first extract took. If the first
extract took the carried entry, the insert writes nothing below the root, and
the second extract sees the released count at its sample.

Timestep and lateness
---------------------

The engine keeps its own timestep T (8 bits) with a valid flag. ``ts_strobe`` and
``ts_count`` are registered at the pins, and on a registered strobe the target
is loaded from the registered count. The first strobe after a core reset loads T
directly and sets it valid. After that T never jumps. It steps by one (modulo
256) toward the target when T differs from the target, no root is stale, and at
least 8 core_clk cycles have passed since the last step. After a stall T
therefore catches up at one step per 8 cycles, between strobes. Its clock gate
is open on a strobe and while T differs from the target.

``spike_ready`` is one flop, in the ingress buffer, behind a clock gate that is
always open. At each edge it is loaded low when the ingress buffer cannot take
a spike in its pin registers and one more, when T is not valid, or when
(C - T) modulo 256 is 2 or more, with T as it stands before the edge. C is
``ts_count`` at the pins while ``ts_strobe`` is high and the captured count
otherwise, because the target loads one edge after the capture and a spike can
transfer at the edge after a strobe. The lag test is an equality of C with T or
with T + 1, which is kept in flops beside T. A lag of one step right after a
strobe is normal and does not stop ingress. ``spike_ready`` is also low during
a core reset. Since one flop drives the port, its earliest and latest arrival
come from one clock pin.

Ages
~~~~

All compares use integer parts. The age of a stamp s is (T - s[15:8]) modulo
256.

===== =========================================================================
Term  Rule
===== =========================================================================
due   root valid and 1 <= age <= 127, so the stamp's own timestep has ended
late  2 <= age <= 127 with the live T at the extract's stage 0 compute, fixed
      at extraction
stale a valid root with 33 <= age <= 127, and while any root is stale T does
      not step
===== =========================================================================

An event is never due during its own timestep. It is due from the next
timestep on, and it leaves with ``late`` set only if it is still in the heap a
full timestep after that.

The due vector and the stale flag are computed against a copy of T registered
one edge after T, so they follow a step of T two edges later. The extract's own
due check and ``late`` use the live T.

Clamps
~~~~~~

Lateness is bounded at 32 timesteps. The front end applies these clamps every
cycle against the live T to every waiting value, and again at the adder output:

.. list-table::
   :header-rows: 1

   * - Value
     - Clamped when
     - Becomes
   * - source stamp in the ingress buffer
     - 113 <= age <= 239
     - {T - 112, 8'h00}
   * - partial sum (source + synaptic delay)
     - 49 <= age <= 127
     - {T - 48, 8'h00}
   * - arrival (adder output and the waiting arrival register)
     - 33 <= age <= 127
     - {T - 32, 8'h00}

A clamped arrival sets a flag that increments CLAMPED when its insert issues.
A clamped source stamp always leads to a clamped arrival, because its partial
sum is at least 48 timesteps old.

The clamps are applied every cycle, not once. A value waiting behind a full heap
or in the ingress buffer keeps ageing while T steps, and a value clamped once and
then left to age would wrap past 127 and look like a future stamp.

Window
~~~~~~

A spike must be offered within 127 timesteps of its source stamp, and stamped no
later than ``ts_count``. With these rules every live stamp stays within
[T - 33, T + 81):

* The latest arrival is at most ts_count + 79.875, and ts_count is at most
  T + 1 while ``spike_ready`` is high.
* An arrival older than 32 timesteps is clamped to T - 32, and a root can only
  reach age 33 because T stepped, after which T stops.

That span of 114 timesteps lies inside the 128 timesteps of the wrap-aware
compare. The longest stall that the engine's own back-pressure causes is 80
timesteps.

Register port crossing
----------------------

The register port is a four-phase level handshake on reg_clk. The request and
acknowledge cross as levels through two-flop synchronizers (``rt_sync``), and the
payload and read data are held stable while they cross. The registers that hold
crossing data have no reset.

Reg side, on reg_clk:

* ``reg_req`` and the payload pins are registered at the pins.
* A crossing starts when the registered request is high, the synchronized core
  acknowledge is low and no settle window is running. At that edge the payload
  is loaded into the held registers and the crossing request rises.
* When the synchronized acknowledge is seen high, ``reg_rdata`` is loaded from
  the core's read register, ``reg_ack`` rises, and the crossing request falls at
  the same edge, without waiting for the master.
* ``reg_ack`` falls when the registered ``reg_req`` is low and the synchronized
  acknowledge is low.

Core side, on core_clk:

* When the synchronized request is high and no settle window is running, the
  core does the access. A table access waits for an insert edge and uses port 0.
  Any other address, unmapped ones included, is served at once, with read data
  from the status and counter registers (0 for an unmapped address). Read data
  goes into a register with no reset. Then the acknowledge rises.
* An access that has started always completes, even if the request falls.
* The acknowledge falls when the synchronized request is low.

The held payload changes only when a crossing starts, at least two core_clk
edges before the core can see the request. The core's read register changes
only at the edge at which its acknowledge rises, at least two reg_clk edges
before the reg side copies it. Both are therefore stable whenever they are
sampled.

Dropping the crossing request at the acknowledge, rather than when the master
drops ``reg_req``, means that a core reset can never find a request that has
already been answered and serve it again.

Settle windows
~~~~~~~~~~~~~~

A one-sided reset leaves levels already inside the other side's synchronizer.
To avoid taking one of them as part of a new handshake, each side waits after
its own reset before it takes part again:

* The core side takes no request for 32 core_clk cycles (427 ns) after its reset
  releases. An acknowledge that rose just before the reset can be caught by the
  reg side up to 3 reg_clk edges later (120 ns). The reg side drops its crossing
  request at the next reg_clk edge (40 ns), and the falling request needs up to
  3 core_clk edges (40 ns) to reach the core. That is about 200 ns, which the
  window covers about twice over, and the reset synchronizer adds two more core
  edges.
* The reg side starts no crossing for 8 reg_clk cycles (320 ns) after its reset
  releases. The core sees the falling request within 3 core_clk edges (40 ns),
  finishes an access already started within 5 more (67 ns), drops its
  acknowledge one edge later, and that low takes up to 3 reg_clk edges (120 ns)
  to arrive. That is about 240 ns, and the reset synchronizer adds two more
  reg edges.

Both windows rest on the clock periods of the requirements (core_clk 13.333 ns,
reg_clk 40 ns).

Resets
------

Each clock has its own active-low reset, asserted asynchronously and released
through ``rt_reset_sync`` (two flops on its own clock). In scan mode
``scan_mode`` selects the raw reset pin.

**Core reset alone.** Every heap becomes empty (root valid and reserved bits and
subtree counts cleared), the cache is cleared, the pipelines, ingress buffer and
egress buffer are emptied, ``event_valid`` and ``spike_ready`` go low, T becomes
invalid, DROPPED and CLAMPED are cleared and the core side of the register port
goes idle with its acknowledge low. Table contents survive. After release
``spike_ready`` stays low and the due vector stays clear until the first strobe
has loaded T. A register request waits unanswered during the reset and is served
after the core's settle window.

**Register-port reset alone.** The reg side goes idle. The registered request,
the crossing request and ``reg_ack`` go low, and the core side drops its
acknowledge once it sees the request low. The engine itself keeps running. A
write in flight may be applied, and applied again if the master still holds
``reg_req`` after the settle window. A read in flight returns its real data if
it completes.

The interface document lists what each reset shows at the pins.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Drives
   * - ``core_clk``
     - 13.333 ns (75 MHz)
     - 0.4 ns, 0.05 ns
     - everything but the reg side of the register port
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 0.4 ns, 0.05 ns
     - the reg side of the register port

The two clocks are asynchronous. They meet only at the register port, through
``rt_sync``, and at the held payload and read registers, which are stable
whenever the other side samples them. In the ``shift`` mode both clocks run at
50 ns (20 MHz).

Every core_clk register sits behind exactly one clock gate (``rt_clock_gate``,
a ``sky130_fd_sc_hd__sdlclkp`` whose test enable is ``scan_en``, sized and,
where its registers lie in distant groups, cloned by the clock-tree stage). Only the
synchronizer flops (``rt_sync`` and ``rt_reset_sync``) run free. With one gate
on every other path the gated branches match each other, and the tree builder
pads the free branches by one gate delay. That delay is 0.4 to 0.5 ns at the
slow corner, which would otherwise take most of the 0.7 ns skew limit. The gates
are:

* Near the root, one gate each for the front end, the due arbiter, the egress
  buffer and the core side of the register port, and four for the heap
  datapath: the phase flop (always open), the heap banks with their capture
  registers, the insert stages (open before insert edges) and the extract
  stages (open before extract edges).
* One gate per group of 16 cache entries and one per group of 16 count
  entries, fed straight from the tree and opened by a write to any entry of the
  group. Each entry keeps its value through a load enable. We first gave every
  entry its own gate, as the plan had it, but those 512 gates saw the clock in
  every idle cycle and idle power came to 27.9% of full load (estimate, on the
  synthesized netlist). With 32 group gates it is 2.2%.
* In the timestep unit, one gate each for the pin capture (open on
  ``ts_strobe``), for T and its target (open on a strobe or while T differs from
  the target) and for the step timer.
* In the front end, one gate for the ingress buffer, the expansion and the
  tables, and one for ``spike_ready``'s flop (always open), which follows the
  timestep pins at every edge.

The reg side of the register port has one gate of its own on reg_clk. With no
spikes and all heaps empty only the timestep registers and the gate enables
toggle, which is what keeps idle standard-cell power within 15% of full load.

Scan
----

The block has full mux-D scan with eight chains, stitched by placement. Seven
chains are on core_clk and one on reg_clk, and no chain mixes clocks. The scan
ports stand in the RTL (``scan_in[7:0]``, ``scan_out[7:0]`` tied low), and the
flow stitches them. Each chain reaches its ``scan_out`` through an AND with
``scan_mode``, so the outputs stay low in functional mode as in the RTL.
``scan_en`` is the shift enable and the clock gates' test enable, and
``scan_mode`` bypasses both reset synchronizers. Shift runs at 20 MHz with
10 ns port budgets. Both ``scan_en`` and ``scan_mode`` are held by case
analysis in each mode, so no mode times the change of ``scan_en`` at a capture
step. Its buffer tree reaches the 5,131 scan flops about 29 ns after the pin at
the slow corner, which a crossing bound of 13.333 ns between the two clocks
cannot hold, and ``make timing`` reports its paths at the shift period against
each clock's own flops instead.

The netlist has 5,131 flops. The cache keeps 2,304 of them, because its
fraction bits are removed (Heap algorithm). Chains 0 to 2 hold 721 flops,
chains 3 to 6 hold 720 and chain 7, the register port's reg side, holds 88.
Each synchronizer's first stage shifts straight into its second stage, so that
its output never gets a second load and no chain ends on it.

Floorplan
---------

The die is a 2:1 rectangle with the long side horizontal, as the chip floorplan
asks: 3,228.74 x 1,615.68 um around a core of 3,188.26 x 1,593.92 um. The core
is sized for 45% utilization, counting macros, cells with scan flops and taps
over the core, and the die adds a margin of 20.24 um on the west and east and
10.88 um on the north and south (Core and die). The figures in this section are
those of ``make floorplan`` on 717f2f5.

The macros stand in two rows with the centre band between them:

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Extent (um)
   * - north
     - synapse bank 0, synapse bank 1, level 1 bank 0, root bank, level 1
       bank 1
     - MX
     - x 294.86 to 2,933.76, y 1,100.60 to 1,498.10
   * - south
     - dendritic table, level 2 banks 0 to 3
     - R0
     - x 307.28 to 2,921.70, y 113.90 to 511.40 (113.24 to 559.70 for the
       dendritic table)

* The north row is flipped and the south row is not, so that every ``dout1``
  edge faces the centre band.
* Channels of 60 um separate the macros of a row, and each row is centred in
  the core on the site grid.
* Each macro's top edge lies 0.8 um above a multiple of 6.9 um, as close to the
  core edge as leaves a strip of at least 100 um. The strips come out at
  106.70 um in the north and 103.02 um in the south (102.36 um under the
  dendritic table).
* The centre band holds the expansion logic in the west, the heap datapath under
  the heap banks, the cache and arbiter east of the root bank, and the egress
  buffer at the east edge.

The channels and strips carry the wiring that faces away from the band: all of
port 0, and most of port 1's address. On the 32x256 macro ``addr1[7:4]`` is on
the ``dout0`` edge and ``addr1[3:1]`` on the side, and only ``addr1[0]``,
``csb1``, ``clk1`` and ``dout1`` are on the ``dout1`` edge. The channel budget
counts both ports, and the strips leave room for the drivers that the address
pins' 0.04 ns slew limit needs.

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

* No row comes within 5 um of a macro, which keeps cells off the macro pins.
  Row pieces shorter than 14 um are removed with the cut, since the tap cell
  step would leave them without a tap.
* A soft blockage fills each channel between the halos. The placer leaves the
  channels to wires and to the buffers that repair adds, because channels
  filled with logic overflowed at their mouths in global routing.
* ``sky130_fd_sc_hd__tapvpwrvgnd_1`` stands every 28 um along each row,
  staggered between rows, which meets the sign-off rule of at most 15 um from
  any cell to a tap of the same well. The floorplan has 41,132 taps.

Pins
~~~~

The floorplan places every signal pin from the committed pin order
(``constraints/rubythroat_pins.csv``, written by ``scripts/pin_order.tcl``),
which gives each pin its edge, order, layer, centre and size. The integration
notes (Rubythroat-DPE integration notes, section Pins) list them by edge.

* West edge, met3: spike ingress, centred on the middle of the core height.
* East edge, met3: event egress, centred the same way.
* South edge, met2: the register port from 40 um at the west end, core_clk,
  core_rst_n, reg_clk and reg_rst_n from the middle of the core width, and the
  timestep at the east end.
* North edge, met2: scan from 40 um at the west end, near both ends of every
  chain.

Pins stand on every fourth routing track of their layer, 2.72 um apart on met3
and 1.84 um on met2, and are 1.2 um deep. The floorplan check holds the placed
pins to the file by edge, layer, position and order, and ``make check-pins-bad``
shows it failing on a database with ``event_valid`` and ``event_ready``
swapped.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - First strap
     - Extent
   * - met1
     - rails along the rows
     - 0.48 um
     - one row (2.72 um)
     -
     - the rows
   * - met4
     - vertical
     - 1.6 um
     - 50 um, the two nets 25 um apart
     - 25 um east of the core's west edge
     - up to the north and south die edges, cut by the macros
   * - met5
     - horizontal
     - 3.2 um
     - 120 um, the two nets 60 um apart
     - 60 um above the core's south edge
     - the whole die width, across the macros

Vias join met1 to met4 and met4 to met5. The met5 straps reach each SRAM's met4
``vccd1`` and ``vssd1`` pins by via4, and the core straps keep 5 um from the
macros. Signals stay on met1 to met4.

Supply enters only at the feed pins: 13 met5 pins of each net at the west edge
(3.2 um squares) and met4 pins at the north and south ends of the straps
(1.6 um squares), 126 for ``vccd1`` and 127 for ``vssd1``. The power-grid
stage replaces the pins that the grid generator puts on every strap end, east
ones included, by these, and lists the same points as the sources of
sign-off's IR check (``make power-sources``). Nothing is fed from the east edge,
where the neuron block abuts. A met4 strap that runs the whole height of the
block gets its pin at the south end only, so the north pins stand only where the
north macro row cuts the straps.

Clock trees
-----------

The trees are built on the placed database, and their structure is set by the
SRAM read capture (Read capture) and by the rule that every core_clk register
sits behind exactly one clock gate (Clocks and clock gating).

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Count
   * - clock pin buffer, beside each clock pin one row inside the core
     - ``sky130_fd_sc_hd__clkbuf_16``
     - 2
   * - tree from the pin to the gates and free registers
     - ``clkbuf_16`` at the root, ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``
       below
     - as built
   * - gated-branch delay
     - ``sky130_fd_sc_hd__clkbuf_2`` ahead of a gate
     - 31 in the release run
   * - clock gates
     - ``sky130_fd_sc_hd__sdlclkp_1``, ``_2`` or ``_4``, the smallest that
       keeps its output slew at 0.2 ns at the slow corner
     - 44 from synthesis on core_clk and 1 on reg_clk, plus the clones
   * - SRAM leaves
     - ``sky130_fd_sc_hd__clkbuf_16``, one per SRAM port
     - 20

The core_clk tree drives 5,031 gated registers, the four free synchronizer
stages and the 20 SRAM clock pins. The reg_clk tree drives 84 gated registers
and four free synchronizer stages. The steps, in order:

* The SRAM clock pins are taken off the clock net before the tree is built.
  Left on it, they got a tree of their own that came out 0.6 ns behind the
  registers' at the slow corner.
* The tree builder builds both trees from the clock pins with sink clustering
  and no non-default rule. With the default rule on the root nets, global
  routing stayed in overflow.
* A ``clkbuf_16`` goes in at each clock pin after the tree and delays every sink
  alike. Without it core_clk drove 0.25 pF of wire at a 1.08 ns slew, and put
  in before the tree it led to a tree 1.4 ns deeper.
* A gate whose registers form groups far apart is cloned, one clone a group
  at the group's centre, with the same inputs, and each gate is sized for its
  branch. A leaf buffer that the tree builder left more than 100 um from its
  registers is moved to their centre.
* Each SRAM port whose read data is used gets a leaf buffer of its own. It is
  fed from the net one level above the leaf that clocks most of the port's
  capture registers, and it drives the port's clock pin, those capture
  registers and the port's read-pending register (9 to 33 registers a leaf).
  Port 0 of each heap bank is write only and gets a leaf of its own beside
  port 1's, fed from the same net.
* A gated branch whose registers arrive on average more than 0.1 ns before the
  median of all core_clk registers gets a ``clkbuf_2`` ahead of its gate, one a
  round and at most 12 rounds. Arrivals are read on legal placement, since
  legalizing the tree's buffers moved one branch by 0.27 ns.
* The stage stops with an error if a core_clk register is behind no gate or two,
  or if a register other than a synchronizer stage runs free.

The ECO stage changes the tree once more on the routed database
(``flow/eco_clock.tcl``, run record Clock ECO and second repair round):

* The tree builder's leaves that drive only dummy loads, after the SRAM leaves
  took their registers, are removed with their dummies (41 buffers in the
  closure run), so that the branch nets above them no longer reach the SRAM
  rows.
* A register on a branch net moves to the nearest leaf below that net.
* A leaf of 8 loads or more over more than 220 um is cut into groups of at most
  150 um, each but one on a ``clkbuf_16`` clone fed from the same net; an SRAM
  clock pin more than 150 um from its leaf gets a ``clkbuf_16`` beside it.
* A buffer that only repeats the clock above late registers, and one buffer of
  the tree builder's delay chain above the free synchronizer stages, are taken
  out where that brings the registers earlier.
* A branch net whose loads see more than 0.6 ns on the estimate over more than
  600 um is split: first in parallel (a second ``clkbuf_16`` beside the driver,
  fed from the net above), then, if that makes the branch's latest register or
  the design's later by more than 0.05 ns or the slew no better, by a level.
* A leaf more than 0.25 ns before the median core_clk register gets a delay
  cell (``clkbuf_2`` or ``clkdlybuf4s15/18/25/50_1``) ahead of it, first on
  the placement estimate and then, in each of the three repair rounds, on the
  extracted parasitics. A member of an SRAM port's leaf family whose registers
  come more than 0.08 ns after the SRAM clock pin then takes the delay cell
  size that brings them nearest the pin.
* Each repair round splits every clock net that extraction reads over 0.45 ns
  at ss on its loads, or over 140 ps at tt on its register clock pins: a copy
  of the driver beside it takes the farther half of the loads, and a clock gate
  that drives the net above is sized up to ``sdlclkp_4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - After the tree (placement parasitics, 11c54c0)
     - Extracted (release run, b3b8407)
   * - core_clk skew, ss_100C_1v60
     - 0.7 ns
     - 0.650 ns
     - 1.165 ns
   * - core_clk skew, ff_n40C_1v95
     - 0.7 ns
     - 0.326 ns
     - 0.412 ns
   * - capture register after its SRAM clock pin
     - 0.1 ns
     - not recorded
     - 0.003 ns
   * - port registers off the mean arrival, ss_100C_1v60
     - 0.5 ns
     - not recorded
     - 0.755 ns
   * - clock-pin slew, tt_025C_1v80
     - 150 ps
     - not measured
     - 607 ps

The skew and capture figures come from ``scripts/clock_skew.tcl`` on the
final database and SPEF of the release run (``make signoff THREADS=8`` on
b3b8407), the others from sign-off's clocks check in the same run. On the
extracted layout the latest sink is the ``clk0`` pin of
``u_heap.u_level2_bank3`` and the earliest a front-end register. The slowest
clock pins hang on the heap bank gate's tree and on the SRAM leaves, and the
spike ingress pin registers sit on an early leaf. The three misses stay open.

Sizes and margins
-----------------

Core and die
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - 9 x 256x32 at 479.78 x 397.50 um (190,713 um2 each)
     - 1,716,413 um2
   * - 1 x 1024x8 at 455.30 x 446.46 um
     - 203,273 um2
   * - macros
     - 1,919,686 um2
   * - 38,274 synthesized cells, every flop at its scan twin's area
     - 309,380 um2
   * - 41,132 taps (``tapvpwrvgnd_1``, 0.46 x 2.72 um)
     - 51,465 um2
   * - total at the floorplan
     - 2,280,531 um2

The taps are known only once the rows exist, so the floorplan counts them as
0.46 / 28 (1.64%) of the area that the macros leave. At 45% utilization that
gives a core of (1,919,686 x (1 - 0.0164) + 309,380) / (0.45 - 0.0164) =
5,068,434 um2. At 2:1 its height is the square root of half of it, 1,591.92 um,
rounded up to 586 rows of 2.72 um (1,593.92 um). Its width is twice that,
rounded up to 6,931 sites of 0.46 um (3,188.26 um). The core is 5,081,831 um2,
and with the taps actually placed the utilization is 44.88%.

The die adds 44 sites (20.24 um) on the west and east and 4 rows (10.88 um) on
the north and south: 3,228.74 x 1,615.68 um, 5.2166 mm2, at 1.998:1. The
margin holds the pins and the ends of the supply straps, and no cell. The
outline was fixed at RTL freeze.

The rows fit the core as follows:

* Height: 106.70 um strip + 397.50 um north row + 589.20 um band + 397.50 um
  south row + 103.02 um strip = 1,593.92 um. The dendritic table is 48.96 um
  taller than a bank, so the band above it is 540.90 um and its strip
  102.36 um.
* North row width: 5 x 479.78 + 4 x 60 = 2,638.90 um, which leaves 274.62 um
  to the west core edge and 274.74 um to the east.
* South row width: 455.30 + 4 x 479.78 + 4 x 60 = 2,614.42 um, which leaves
  287.04 um to the west core edge and 286.80 um to the east.

IR drop
~~~~~~~

The requirements allow a static drop of 3% per rail, assuming 3 mW per active
SRAM macro. The block is one flat level, so the whole 3% (54 mV at 1.8 V) is
ours, measured from the feed points.

* Ten macros at 3 mW plus about 12 mW of cells (estimate) draw 42 mW, or
  23.3 mA per rail.
* met5 has 0.0285 ohm per square. A load spread evenly along a strap of length
  L fed from one end drops I x R / 2, with R = 0.0285 x L / W.
* Fed from the west only over the die width, L = 3,228.74 um, 3% needs
  W = 23.3 mA x 0.0285 x 3,228.74 / (2 x 54 mV), about 20 um of met5 per net.
  A feed at both ends would need a quarter of that, but the east edge cannot be
  counted on.
* The grid has 13 met5 straps per net, 3.2 um wide at a pitch of 120 um, which
  is 41.6 um per net. R is 2.21 ohm, and the drop along met5 is about 26 mV
  (1.4%, estimate). That leaves about 28 mV for met4, the rails and the vias.
* met1 rails drop less than 1 mV between met4 straps at the cell current
  density of this block, so the met4 pitch is set by routing, not by IR.

Sign-off's static IR check, fed at the 126 ``vccd1`` and 127 ``vssd1`` feed
points with the SRAMs at the locked 3 mW, measured 0.79% (14.2 mV) on
``vccd1`` and 0.80% (14.5 mV) on ``vssd1`` (release run,
``make signoff THREADS=8`` on b3b8407).
That is below the met5 estimate, because the north and south met4 feeds carry
part of the current.

Timing budgets at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside (period - budget - setup uncertainty)
   * - spike ingress, west
     - 6.7 ns
     - 6.2 ns from pin to pin register, or from flop to pin
   * - event egress, east
     - 5.3 ns
     - 7.6 ns
   * - timestep, south
     - 6.0 ns
     - 6.9 ns
   * - register port, south (reg_clk)
     - 16 ns
     - 23.6 ns

Every input but ``event_ready`` and ``ts_count`` is registered at the pins
before use, and ``ts_count`` is captured at the pins with ``ts_strobe``. Every
output comes from a flop, so each budget covers only buffers and wire, except
the 7.6 ns from ``event_ready`` to the egress buffer's registers and clock gate
enable (Due path and egress), and the 6.9 ns from ``ts_strobe`` and
``ts_count`` through the ingress lag compare to ``spike_ready``'s flop
(Timestep and lateness).

Model checking
--------------

Two Murphi models, run by ``model/murphi/run.sh`` (``make model``), checked the
protocols before their RTL:

* ``heap_pipeline.m``, a cycle model of the heap pipeline at two neurons, with
  all its banks, capture registers, reservations and forwarding paths. It checks
  that every extracted entry is pending and the earliest of its neuron, the
  ``last`` flag, the counts and reservations, and that an idle heap is a valid
  heap holding exactly the pending entries. It explores 24,881,351 states with no error, in 137 s on 15 threads
  and in 186 s for the whole ``make model`` step on the build machine.
* ``reg_handshake.m``, a message model of the register port across the two
  clocks, with resets of either side at any point. It checks that every request
  gets exactly one acknowledge, that read data is the real data of that access,
  that a write is applied once plus at most once per reset inside its
  handshake, that the payload is never reloaded while the core can use it, and
  that the handshake returns to idle after the last reset. It explores about
  1.1 million states in under 30 s on one thread.

The register-port model found three faults in the first version of the
handshake, each now a directed case in the ``core_reset`` or ``reg_reset`` run:

.. list-table::
   :header-rows: 1

   * - Failing case
     - Fix
   * - A register-port reset while the core is doing a read, then a new request
       in the first reg_clk cycle after release. The core's late acknowledge of
       the old read answers the new request, so a write is acknowledged but
       never applied, or a read returns another word.
     - reg side settle window of 8 reg_clk cycles
   * - A core reset just after the core raised its acknowledge. The core comes
       out of reset, sees the request still high and serves it again, and the
       reg side receives a second acknowledge for one request.
     - core side settle window of 32 core_clk cycles
   * - A core reset after the reg side has taken the acknowledge while the master
       still holds ``reg_req``. The reg side sees the acknowledge fall and rise
       again for a request that is already answered.
     - reg side drops the crossing request at the acknowledge

What each model leaves out is written at the top of its file. The heap model
uses plain integer stamps without wrap and a few stamps per neuron, and it
makes due picks a free choice, so the timestep, arbiter, credits and egress are
not in it. The register-port model has no clock periods, so the settle windows above are derived here, not checked
there. Metastability of the held payload bits is not modelled either. The model
checks instead that the payload is never reloaded while the core can still use
it.

Estimates
---------

These figures rest on estimates or on the typical-only SRAM model and will be
replaced by measured ones:

* The cell count, cell area and tap area above.
* The current per rail and the met5 drop.
* Every SRAM timing figure (clock to ``dout``, setup and hold), because the kit
  ships the 32x256 and 8x1024 macros with a typical (tt, 25 C, 1.8 V) Liberty
  view only, which sign-off derates by 10% at the other corners.
