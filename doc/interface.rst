Rubythroat-DPE interface
========================

The engine has four functional interfaces: spike ingress from the router on the
west edge, event egress to the neuron accumulation block on the east edge, the
timestep strobe and count on the south edge, and the register port on the south
edge. Everything on the first three is sampled at the rising edge of core_clk,
and the register port at the rising edge of reg_clk. Every input but
``event_ready`` is registered at the pins before use (``ts_count`` is captured
with ``ts_strobe``), and every output comes from a flop. ``spike_ready``'s
flop is loaded at every edge with the ingress buffer's room and the lag test,
which takes ``ts_strobe`` and ``ts_count`` through a compare with T, so that
``spike_ready`` falls at the edge after a strobe that moves the count ahead.

Ports
-----

=============== === ===== ======== ====== ===============================================================
Name            Dir Width Clock    Budget Description
=============== === ===== ======== ====== ===============================================================
``core_clk``    in  1                     75 MHz (13.333 ns)
``reg_clk``     in  1                     25 MHz (40 ns), asynchronous to core_clk
``core_rst_n``  in  1     async           core reset, active low
``reg_rst_n``   in  1     async           register-port reset, active low
``spike_valid`` in  1     core_clk 6.7 ns a spike is offered
``spike_ready`` out 1     core_clk 6.7 ns a spike can be accepted at this edge
``spike_axon``  in  6     core_clk 6.7 ns source axon
``spike_stamp`` in  16    core_clk 6.7 ns source stamp, 8.8 fixed point, [15:8] timestep modulo 256
``event_valid`` out 1     core_clk 5.3 ns an event is offered
``event_ready`` in  1     core_clk 5.3 ns the neuron block takes the event at this edge
``event_data``  out 40    core_clk 5.3 ns event, layout below
``ts_strobe``   in  1     core_clk 6.0 ns one-cycle pulse, ``ts_count`` valid with it. Every edge that samples it high is a strobe, so strobes may come on consecutive edges
``ts_count``    in  8     core_clk 6.0 ns chip timestep modulo 256
``reg_req``     in  1     reg_clk  16 ns  request level
``reg_ack``     out 1     reg_clk  16 ns  acknowledge level
``reg_write``   in  1     reg_clk  16 ns  1 for a write, 0 for a read
``reg_addr``    in  12    reg_clk  16 ns  word address
``reg_wdata``   in  32    reg_clk  16 ns  write data
``reg_rdata``   out 32    reg_clk  16 ns  read data, valid while ``reg_ack`` is high
``scan_en``     in  1     both     static shift enable and clock gate test enable, low in functional mode
``scan_mode``   in  1     static         selects the raw reset pins, low in functional mode
``scan_in``     in  8     both     10 ns  chain inputs, seven chains on core_clk, one on reg_clk
``scan_out``    out 8     both     10 ns  chain outputs
=============== === ===== ======== ====== ===============================================================

The scan ports are on the north edge and the clocks and resets on the south
edge. A budget is the external delay on that port against its clock, in both
directions, and the scan budgets apply in the shift mode, whose clocks run at
50 ns. ``scan_en`` and ``scan_mode`` are held in each mode and have no budget:
no mode times the change of ``scan_en`` at a capture step. Both resets are
asserted asynchronously and released through a synchronizer.

Spike ingress
-------------

A spike transfers at a core_clk edge at which ``spike_valid`` and
``spike_ready`` are both high. The engine expands each spike into eight synapse
entries, one every two cycles, so it accepts at most one spike per 16 cycles in
steady state. ``spike_ready`` comes from one flop, and each condition below is
taken at the edge that loads it. ``spike_ready`` is low when any of these holds:

* The core is in reset, or its timestep is not loaded yet (no ``ts_strobe``
  since the core reset).
* The engine timestep T, as it stands before that edge, lags the last
  ``ts_count`` by two or more steps, counting a strobe sampled at that edge.
* The two-entry ingress buffer is full, which happens when a heap is full or the
  expansion is busy.
* The ingress buffer holds a spike and ``spike_ready`` was high in the previous
  cycle. The engine cannot yet tell whether a spike transferred at that edge, so
  it keeps room for it and drops ``spike_ready`` for one cycle whether or not a
  transfer took place.

Otherwise ``spike_ready`` is high. The router may withdraw or change an offer
that has not transferred.

With the buffer empty, ``spike_ready`` can stay high and take a spike at two
consecutive edges. While the buffer holds a spike, ``spike_ready`` is high at
most every other cycle.

The router must offer a spike within 127 timesteps of its source stamp and must
stamp it no later than ``ts_count``. At the accepting edge,
(C - ``spike_stamp[15:8]``) modulo 256 must lie in 0 to 127, where C is the last
``ts_count`` strobed in before the accepting edge. The engine does not check
this, and a spike outside it can leave early, late or out of order.

Timestep
--------

``ts_strobe`` and ``ts_count`` are sampled together. A strobe may move
``ts_count`` by any number of steps, and T steps toward it modulo 256. With the
strobe sampled at edge s, the target is loaded at s + 1. After a core reset the first strobe also
loads T at s + 1 and makes it valid. Every later strobe moves only the target,
and T steps toward it by one at a time, at s + 2 at the earliest and at least 8
core_clk edges after its previous step. T does not step while any heap root is
33 or more timesteps old. A strobe while the core is in reset is ignored.

Event egress
------------

An event transfers at a core_clk edge at which ``event_valid`` and
``event_ready`` are both high. Once ``event_valid`` is high, it and
``event_data`` stay unchanged until that edge. ``event_data`` is undefined while
``event_valid`` is low. Extracts issue at most one per two cycles. After
``event_ready`` has been low, the egress buffer sends the events that it holds
on consecutive edges.

``event_ready`` is the one input that is not registered at the pin. It acts on
the egress buffer at the same edge, so that the next event can be offered in the
cycle after a transfer without offering the same one twice. Its 5.3 ns budget
leaves 7.6 ns inside for that path.

When several neurons are due, the engine picks them round robin, first among 16
groups of 16 neurons and then within the group. While ``event_ready`` stays
high, a due neuron waits for at most 255 events of other neurons (at
``NEURONS`` = 256), so its event leaves at most 510 cycles later than it would
alone.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:32]
     - neuron
     - destination neuron, below ``NEURONS``
   * - [31:30]
     - compartment
     - from the synapse entry
   * - [29:18]
     - weight
     - signed, from the synapse entry
   * - [17:2]
     - stamp
     - arrival, 8.8 fixed point
   * - [1]
     - late
     - the event was extracted two or more timesteps after its stamp's timestep
   * - [0]
     - last
     - the neuron had no other entry when this event was extracted

The arrival stamp is source stamp + (synaptic delay << 4) + (dendritic delay
<< 4) modulo 2^16, unless it was clamped (see Lateness). Events of one neuron
leave in the order of their stamps as sent, counting the entries present when
each extract issues. A stamp a is earlier than b when (a - b) modulo 2^16 has
bit 15 set. Events of different neurons leave in any order.

Both flags are fixed by the extract, against T as it stands one edge after the
extract issues, and the event is loaded into the egress register three core_clk
edges after the issue. The flags do not change while the event waits. ``last`` counts every insert issued before that extract, so an
entry inserted later can still follow an event with ``last`` set.

Lateness
--------

With the age of a stamp s defined as (T - s[15:8]) modulo 256:

* An event is never sent while its age is 0, that is during its own timestep.
  It becomes due at age 1.
* ``late`` is set when the age is 2 or more at extraction.
* An arrival that is 33 or more timesteps old against T as it stands two
  edges before its insert issues is clamped to {T - 32, 8'h00} with that T,
  and leaves with ``late`` set. CLAMPED counts it.
* While any root is 33 or more timesteps old, because egress is stalled or the
  arbiter is behind, T stops and STATUS[2] is set. Once it clears, T catches up
  with ``ts_count`` at one step per 8 core_clk cycles, and ``spike_ready`` stays
  low while the lag is two or more.

Register port
-------------

The register port is a four-phase level handshake on reg_clk:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until it sees ``reg_ack`` high.
2. The engine raises ``reg_ack``. ``reg_rdata`` is valid while ``reg_ack`` is
   high.
3. The master drops ``reg_req``.
4. The engine drops ``reg_ack``. The next request may start once ``reg_ack`` is
   low.

Inside, the request crosses to core_clk through a two-flop synchronizer, the
core does the access, and its acknowledge crosses back. The counts below hold
outside the settle windows and are measured from the reg_clk edge at which the
engine first samples the new ``reg_req`` level. The master must still wait for
``reg_ack`` and not count edges.

.. list-table::
   :header-rows: 1

   * - Step
     - reg_clk edges
   * - ``reg_req`` high to ``reg_ack`` high, status or counter register,
       unmapped address (0x200-0x3FF, 0x803-0xFFF), or table write
     - 4 to 6
   * - ``reg_req`` high to ``reg_ack`` high, table read
     - 5 to 7
   * - ``reg_req`` low to ``reg_ack`` low
     - 1 to 3

After a core reset the core side takes no request for 32 core_clk cycles, and
after a register-port reset the reg side starts none for 8 reg_clk cycles. A
request that arrives in a window waits and is served after it.

Register map
~~~~~~~~~~~~

``reg_addr`` is a word address and the data are 32 bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000-0x1FF
     - SYNAPSE
     - RW
     - entry k of axon a at address {a[5:0], k[2:0]}: {neuron[7:0],
       compartment[1:0], weight[11:0] signed, delay[9:0] in 6.4 fixed point}
   * - 0x200-0x3FF
     -
     - RO
     - reads 0, writes ignored
   * - 0x400-0x7FF
     - DENDRITE
     - RW
     - address[9:0] = {neuron, compartment}, data[7:0] = delay in 4.4 fixed
       point, upper bits read 0 and are ignored on write
   * - 0x800
     - STATUS
     - RO
     - bits below
   * - 0x801
     - DROPPED
     - RO, write clears
     - saturating 16-bit count of synapse entries dropped because their neuron
       is ``NEURONS`` or above
   * - 0x802
     - CLAMPED
     - RO, write clears
     - saturating 16-bit count of inserts whose arrival was clamped to T - 32
   * - 0x803-0xFFF
     -
     - RO
     - reads 0, writes ignored

.. list-table::
   :header-rows: 1

   * - STATUS bits
     - Meaning
   * - [0]
     - timestep loaded
   * - [1]
     - T differs from the target, which takes the captured count one edge
       after the strobe
   * - [2]
     - a root is stale, so T is held
   * - [15:8]
     - T
   * - [23:16]
     - ``ts_count`` captured at the last strobe
   * - others
     - 0

T and the count read 0 until the first strobe after a core reset.

Writes to read-only addresses are acknowledged like any other access. A write to
DROPPED or CLAMPED clears it whatever the data.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. No port accepts a transfer while the logic
behind it is in reset.

**Core reset alone.** ``spike_ready`` and ``event_valid`` go low. Every pending
event, every spike in the ingress buffer and every event in the egress buffer is
lost. T becomes invalid, and DROPPED and CLAMPED read 0. Table contents
survive. The register port's reg side keeps running: a request waits
unanswered and is served after release and the settle window.

**Register-port reset alone.** ``reg_ack`` goes low and the reg side forgets the
access in flight. The engine keeps accepting spikes and sending events.

If ``reg_ack`` falls while the master still holds ``reg_req``, the port was
reset. The master must then keep ``reg_req`` high until ``reg_ack`` rises again,
because the port serves that request again after its window. A master that drops
``reg_req`` at that point and starts a new access can receive the answer of the
old one.

First cycle after each reset:

* Core: ``spike_ready`` stays low until a ``ts_strobe`` has loaded T, so a spike
  offered in the first cycle waits. A strobe in the first cycle after the
  synchronizer releases is taken. A register request waits for the core's
  32-cycle window.
* Register port: a request raised in the first reg_clk cycle is registered and
  served after the 8-cycle window.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table write and a functional read of the same word
     - A functional read in the same cycle as a write to the same word returns
       the old word. A spike accepted after ``reg_ack`` rises for the write uses
       the new word. A spike accepted earlier may use the old or the new word,
       entry by entry.
   * - An insert and an extract on one neuron
     - Neither waits. An extract sees every entry whose insert issued before it,
       and the earliest of them leaves. An entry inserted after the extract
       issued is not seen by it.
   * - Two inserts on one neuron
     - Both are kept. Each takes its place when it issues, so the second waits
       only if the first filled the heap (seven entries), and then issues three
       edges after the extract that frees a place issues. A full heap stops
       expansion, and ``spike_ready`` falls once the ingress buffer is full.
   * - Events of equal stamp
     - Order free, on one neuron or across neurons.
   * - Several neurons due at once
     - Round robin over groups and then neurons, at most 255 events of other
       neurons ahead of a due one while ``event_ready`` is high.
   * - A register request while the core is in reset
     - Waits unanswered, served after release and the 32-cycle window.
   * - A register request while the reg side is in reset
     - Not taken. If ``reg_req`` is still high after release, it is served after
       the 8-cycle window.
   * - A write in flight at a one-sided reset
     - May be applied. It is applied again if the request is still presented
       after the reset, so one reset inside a handshake can apply it twice, and
       each further reset inside the same handshake can apply it once more. It
       is never applied with other data or after a later request.
   * - A read in flight at a core reset
     - Returns the real data of the word: either from the access before the
       reset, if its acknowledge was already crossing, or from a repeat of the
       access after the window.
   * - A read in flight at a register-port reset
     - Abandoned. If ``reg_req`` is still high after release, the read is done
       again and returns the real data.
   * - A write to DROPPED or CLAMPED at the edge of an event it counts
     - The count becomes 0 and that event is not counted.
   * - ``ts_strobe`` while T is still catching up
     - The target moves, and T keeps stepping at one step per 8 cycles.
   * - A strobe during an egress stall
     - ``event_data`` does not change, because both flags were fixed at
       extraction.
   * - A synapse entry for a neuron at or above ``NEURONS``
     - Dropped at expansion, counted in DROPPED, and its insert slot stays
       empty.
