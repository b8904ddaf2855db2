Rubythroat-DPE integration notes
================================

Rubythroat-DPE is one flat hard block on sky130hd: the dendritic delay and
spike-ordering engine of one group of 256 neurons, with ten SRAM macros, two
clocks (core_clk at 75 MHz and reg_clk at 25 MHz) and one supply pair. It sits
between the spike router on its west side and the neuron accumulation block,
which abuts its east edge. These notes give what the chip needs to place it,
feed it, clock it, reset it and test it.

The block is not signed off. The current RTL, release 1.3, in which
``spike_ready`` is one flop, has no closed layout: release run 1.3 missed
setup by about 6 ns after its ECO rounds, and release run 1.3b was stopped
before a final database (Open items). The views and the
timing figures in these notes are those of release run 1.2b (``make signoff
THREADS=7`` on a clean clone, flow of 24bf711), the layout of release 1.2's
RTL, on which sign-off's ``--release`` run passes and the project's skew
check and timing model check fail; the ports, their budgets and the cycle
counts are the same in both releases. The pins, the supply and grid tables, scan, idle behaviour and
the clock input figures come from earlier runs, named in their sections and
listed at the end under Figures from earlier runs; the pins, the outline and
the grid are the same in release run 1.2b, whose floorplan check passes.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (the block's outline)
     - 3,228.74 x 1,615.68 um, origin at its south-west corner
   * - core (standard-cell rows)
     - 3,188.26 x 1,593.92 um, from (20.24, 10.88) to (3,208.50, 1,604.80) um
   * - margin between outline and core
     - 20.24 um (44 sites) west and east, 10.88 um (4 rows) north and south
   * - orientation
     - R0 only, long side horizontal (2:1)
   * - metal used
     - met1 to met4 for signals, met4 and met5 for supply, over the whole outline

The outline is fixed. It comes from 45% utilization of the macros, the cells
with their scan flops and the taps, at 2:1 (Rubythroat-DPE specification,
section Sizes and margins). The block is placed in R0 and never flipped or
rotated, because each edge faces its own neighbour and the grid is fed only
from the west, north and south.

Halo
----

The chip places and routes nothing inside the outline. The block's own shapes
reach the outline on every metal layer:

* signal pins on met3 (west and east) and met2 (north and south), 1.2 um deep,
* signal wires on met1 to met3, which come within about 0.5 um of the outline
  where they reach the pins,
* met4 supply straps at the north and south edges,
* met5 supply straps at the west edge and at the east edge, where they end
  without pins.

We ask the chip to keep a halo of 1.6 um around the whole outline on met1 to
met5, except for the wires that land on the pins. That is the met5 spacing, the
widest of the five layers. The chip's cells may stand right at the outline,
because the block's rows and wells begin 20.24 um inside it on the west and
east and 10.88 um inside it on the north and south.

Note that the met5 strap ends on the east edge carry vccd1 and vssd1 alternately
every 60 um and have no pins. The neuron block that abuts the east edge must
keep the same 1.6 um from the outline on met5 and connect nothing to them.

Pins
----

Every signal pin is placed from the committed pin order
``constraints/rubythroat_pins.csv``, which is the reference if it and these
tables ever differ. It gives each pin or bus bit its edge, its order along the
edge, its layer, its centre along the edge and its size. The floorplan stage
places the pins from it, and the floorplan check (``make check-floorplan``)
fails when a placed pin leaves its edge, layer, position or order.

* Order counts from the south end of the west and east edges and from the west
  end of the north and south edges.
* The centre is measured along the edge from the die's south-west corner.
* West and east pins are 0.30 um wide on met3, north and south pins 0.28 um wide
  on met2. Every pin is 1.2 um deep.
* Within a group, pins stand on every fourth routing track of their layer
  (2.72 um apart on met3, 1.84 um on met2).

West edge, met3, spike ingress from the router, centred on the middle of the
core height:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
     - Centre (um)
   * - 1 to 16
     - ``spike_stamp[15:0]``
     - 775.540 to 816.340
   * - 17 to 22
     - ``spike_axon[5:0]``
     - 819.060 to 832.660
   * - 23
     - ``spike_ready``
     - 835.380
   * - 24
     - ``spike_valid``
     - 838.100

East edge, met3, event egress to the neuron block, centred on the middle of the
core height:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
     - Centre (um)
   * - 1 to 40
     - ``event_data[39:0]``
     - 751.060 to 857.140
   * - 41
     - ``event_ready``
     - 859.860
   * - 42
     - ``event_valid``
     - 862.580

South edge, met2, the register port at the west end, clocks and resets at the
middle and the timestep at the east end:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
     - Centre (um)
     - Interface
   * - 1
     - ``reg_req``
     - 40.250
     - register port
   * - 2
     - ``reg_ack``
     - 42.090
     - register port
   * - 3
     - ``reg_write``
     - 43.930
     - register port
   * - 4 to 15
     - ``reg_addr[0]`` to ``reg_addr[11]``
     - 45.770 to 66.010
     - register port
   * - 16 to 47
     - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 67.850 to 124.890
     - register port
   * - 48 to 79
     - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 126.730 to 183.770
     - register port
   * - 80
     - ``core_clk``
     - 1614.370
     - clocks and resets
   * - 81
     - ``core_rst_n``
     - 1616.210
     - clocks and resets
   * - 82
     - ``reg_clk``
     - 1618.050
     - clocks and resets
   * - 83
     - ``reg_rst_n``
     - 1619.890
     - clocks and resets
   * - 84
     - ``ts_strobe``
     - 3172.390
     - timestep
   * - 85 to 92
     - ``ts_count[0]`` to ``ts_count[7]``
     - 3174.230 to 3187.110
     - timestep

North edge, met2, scan at the west end:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
     - Centre (um)
   * - 1
     - ``scan_en``
     - 40.250
   * - 2
     - ``scan_mode``
     - 42.090
   * - 3 to 10
     - ``scan_in[0]`` to ``scan_in[7]``
     - 43.930 to 56.810
   * - 11 to 18
     - ``scan_out[0]`` to ``scan_out[7]``
     - 58.650 to 71.530

The pin order is written by ``scripts/pin_order.tcl`` from its pin groups. A
change of pin order is made there, and the floorplan is built again from the
new file.

What the pins connect to inside, in the final netlist and DEF of the release
run:

* Each clock pin drives one ``sky130_fd_sc_hd__clkbuf_16`` within 16 um of it
  (7.4 fF at tt_025C_1v80).
* Each other input drives exactly one cell (``buf_4`` to ``buf_8``, a
  ``clkbuf_8`` or, after hold repair, a ``dlygate4sd3_1``) and no antenna
  diode. For 66 of the 91 inputs the cell stands within 30 um of the pin. For
  the other 25, most of them ``spike_stamp`` and ``scan_in`` bits, it is a
  buffer that repair placed further in, up to 281 um (``scan_in[7]``).
* Each output is driven by a ``sky130_fd_sc_hd__buf_4`` within 24 um of it.

The Liberty model gives the pin capacitances that the chip should time with.

Clock inputs
------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
     - Relation
   * - ``core_clk``
     - 13.333 ns (75 MHz), 50 ns in the shift mode
     - 5,035 flops and the 20 SRAM clock pins
     - asynchronous to reg_clk
   * - ``reg_clk``
     - 40 ns (25 MHz), 50 ns in the shift mode
     - 88 flops of the register port's reg side
     - asynchronous to core_clk

The block's clock trees are built. Its port budgets count from the mean
arrival of each clock at the block's own port registers (the registers that
launch to or capture from a pin), not from the clock pin. The insertion delay
that the chip sees is therefore that mean arrival, measured from the pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay (mean at the port registers)
     - Port register furthest from the mean
     - Distance from the mean
   * - ``core_clk``
     - ss_100C_1v60
     - 4.302 ns
     - 4.101 ns
     - 0.200 ns
   * - ``core_clk``
     - tt_025C_1v80
     - 2.416 ns
     - 2.293 ns
     - 0.123 ns
   * - ``core_clk``
     - ff_n40C_1v95
     - 1.598 ns
     - 1.528 ns
     - 0.070 ns
   * - ``reg_clk``
     - ss_100C_1v60
     - 2.050 ns
     - 2.067 ns
     - 0.018 ns
   * - ``reg_clk``
     - tt_025C_1v80
     - 1.152 ns
     - 1.163 ns
     - 0.010 ns
   * - ``reg_clk``
     - ff_n40C_1v95
     - 0.769 ns
     - 0.776 ns
     - 0.007 ns

Closure run 3: sign-off's clocks check in ``make signoff THREADS=8`` with the
ECO stage of 290dfec (run record Clock ECO and repair rounds), extracted
parasitics, func mode (the shift mode gives the same figures). Every port
register lies within 0.200 ns of the mean at ss_100C_1v60, against the
specification's 0.5 ns. The skew over all sinks is 0.580 ns at ss_100C_1v60 and
0.227 ns at ff_n40C_1v95 against 0.7 ns (``scripts/clock_skew.tcl``), and the
clock-pin slew at tt_025C_1v80 is at most 147 ps against 150 ps. In closure run
2 (68babbf) the figures were 0.209 ns, 0.545 ns and 146 ps; in the release run
(b3b8407) 0.755 ns, 1.165 ns and 607 ps, with a mean of 4.289 ns at
ss_100C_1v60.

The chip's tree should meet the block as follows:

* Treat each clock pin as a sink whose own insertion delay is the figure
  above at the same corner, and balance the chip's registers that talk to the
  block to the pin arrival plus that delay.
* Any skew between those chip registers and the block's mean comes out of the
  budgets below. The spread of the block's own port registers about the mean
  is covered by them up to 0.5 ns, which closure run 3 meets at every corner.
* Drive each clock pin at least as strongly as a ``sky130_fd_sc_hd__buf_4``,
  which is the driver the block was timed with.
* core_clk and reg_clk need no phase relation. Every crossing between them is
  inside the block.

Port budgets
------------

A budget is the external delay on a port against its clock at the block's mean
port-register arrival (Clock inputs). For an input it is the time that the chip
takes from its launching clock edge to the pin, and for an output the time from
the pin to the chip's capturing register, setup included. Every minimum
external delay is 0 ns, so an input may change no earlier than the block's mean
arrival. The chip's shortest path to an input pin must cover any time by which
its launching register's clock leads that mean. The block was timed with each
input driven by a ``sky130_fd_sc_hd__buf_4`` and each output loaded with 10 fF,
in every mode. Setup uncertainty is
0.4 ns and hold uncertainty 0.05 ns on both clocks, with 5% on-chip variation
on cells and wires (10% on the SRAMs).

Functional mode (``scan_en`` and ``scan_mode`` held low):

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input budget
     - Output budget
   * - spike ingress
     - ``spike_valid``, ``spike_axon``, ``spike_stamp`` in, ``spike_ready`` out
     - core_clk
     - 6.7 ns
     - 6.7 ns
   * - event egress
     - ``event_ready`` in, ``event_valid``, ``event_data`` out
     - core_clk
     - 5.3 ns
     - 5.3 ns
   * - timestep
     - ``ts_strobe``, ``ts_count`` in
     - core_clk
     - 6.0 ns
     -
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - reg_clk
     - 16 ns
     - 16 ns
   * - scan chains 0 to 6
     - ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - core_clk
     - 6.7 ns
     - 6.7 ns
   * - scan chain 7
     - ``scan_in[7]`` in, ``scan_out[7]`` out
     - reg_clk
     - 6.7 ns
     - 6.7 ns

In the shift mode (``scan_en`` and ``scan_mode`` high, both clocks at 50 ns)
every port but those two has a budget of 10 ns in both directions, the scan
ports on their chain's clock and the functional ports on their own clock.
``scan_en`` and ``scan_mode`` are held in each mode and have no budget.

Both resets are asynchronous. Each reaches only its reset synchronizer in the
functional mode, with a maximum delay of 13.333 ns from the pin, clock latency
aside, and no hold check. In the shift mode the same bound holds to every reset
flop.

These budgets are the ones of the functional and shift SDC
(``constraints/rubythroat_func.sdc``, ``constraints/rubythroat_shift.sdc``) and
of the port entries of the locked limits (``signoff/rubythroat.limits.toml``),
which hold each port to the same driver, load and delays.

Every input but ``event_ready`` is registered at the pins before use
(``ts_count`` is captured with ``ts_strobe``), and every output comes from a
flop, so the time left inside the block covers only buffers and wire. The exceptions
are ``event_ready``, which acts on the egress buffer in the same cycle
(Rubythroat-DPE interface, section Event egress), ``ts_strobe`` and
``ts_count``, which also load ``spike_ready``'s flop through the ingress lag
compare (Rubythroat-DPE interface, section Spike ingress).

Supply pins and the grid
------------------------

The block has one supply pair, ``vccd1`` (1.8 V nominal, 1.60 V at ss_100C_1v60
and 1.95 V at ff_n40C_1v95) and ``vssd1``. The grid inside is met1 rails, met4
straps every 25 um (alternating nets) and met5 straps every 60 um (alternating
nets), and it is fed only at its feed pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Layer
     - Pins
     - Size
     - Centres
   * - ``vccd1``
     - west
     - met5
     - 13
     - 3.2 x 3.2 um
     - y = 130.88 to 1,570.88 um, every 120 um
   * - ``vssd1``
     - west
     - met5
     - 13
     - 3.2 x 3.2 um
     - y = 70.88 to 1,510.88 um, every 120 um
   * - ``vccd1``
     - north
     - met4
     - 50
     - 1.6 x 1.6 um
     - x = 320.24 to 2,920.24 um, on a 50 um grid
   * - ``vssd1``
     - north
     - met4
     - 50
     - 1.6 x 1.6 um
     - x = 295.24 to 2,895.24 um, on a 50 um grid
   * - ``vccd1``
     - south
     - met4
     - 63
     - 1.6 x 1.6 um
     - x = 70.24 to 3,170.24 um, on a 50 um grid
   * - ``vssd1``
     - south
     - met4
     - 64
     - 1.6 x 1.6 um
     - x = 45.24 to 3,195.24 um, on a 50 um grid
   * - either
     - east
     -
     - none
     -
     -

The pins were read from the abstract of the release run, and sign-off's power
sources list the same 126 ``vccd1`` and 127 ``vssd1`` points. A met4 strap that
runs the whole height of the block has its pin at the south end only, so the
north pins stand only where the north macro row cuts the straps (x = 295 to
2,920 um). The IR figures below assume supply at the pins and nowhere else. The
chip's grid must connect to the west met5 pins and to the north and south met4
pins, and it must feed nothing from the east, where the neuron block abuts.

Static IR drop in the block, measured from these feed points as ideal sources,
at the locked 3 mW per SRAM and the cell power of the bench's full-load
workload at tt_025C_1v80:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
   * - ``vssd1``
     - 0.80% (14.5 mV)
     - 3%
   * - ``vccd1``
     - 0.79% (14.2 mV)
     - 3%

Release run: sign-off's ir check in ``make signoff THREADS=8`` on b3b8407. The
3% is the specification's limit for the block alone. The drop of the chip's own
grid up to the feed points comes on top of it. The SRAM current rests on the
locked figure, not on a model of the macro, so both drops are estimates.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through two flops on its own clock. Each domain can be reset alone,
and the other keeps running.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Leaves reset
     - What the chip sees after release
   * - core
     - ``core_rst_n``
     - at the second core_clk rising edge after the pin rises
     - ``spike_ready`` low until a ``ts_strobe`` has loaded the timestep.
       Register requests wait 32 core_clk cycles.
   * - register port
     - ``reg_rst_n``
     - at the second reg_clk rising edge after the pin rises
     - The port starts no access for 8 reg_clk cycles. A request held high
       through the reset is served after that.

A core reset empties every heap, the ingress and egress buffers and the
counters, and drops ``spike_ready`` and ``event_valid``. The synapse and
dendritic tables are SRAM and keep their contents through either reset.
A register-port reset drops ``reg_ack``, and the master must then hold
``reg_req`` until ``reg_ack`` rises again (Rubythroat-DPE interface, section
Resets).

The start-up sequence follows from that:

1. Hold ``core_rst_n`` and ``reg_rst_n`` low, with ``scan_en`` and
   ``scan_mode`` low, until the supply is up and both clocks run, because the
   synchronizers release only on clock edges.
2. Release both resets, in either order.
3. Write the synapse table and the dendritic table through the register port.
   Their contents are undefined after power-up.
4. Start ``ts_strobe``. The first strobe loads the engine timestep and lets
   ``spike_ready`` rise.
5. Offer spikes.

Scan
----

The block has full mux-D scan in eight chains, stitched by placement. Each chain
runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 2
     - core_clk
     - 721 each
   * - 3 to 6
     - core_clk
     - 720 each
   * - 7
     - reg_clk
     - 88

To shift, the tester holds ``scan_en`` and ``scan_mode`` high and both resets
high (inactive), and runs both clocks at up to 20 MHz (50 ns). A bit at
``scan_in[i]`` appears at ``scan_out[i]`` exactly the chain's length later,
shifted on rising edges. ``scan_en`` is also the test enable of every clock
gate, so every gate is open in shift. ``scan_mode`` connects every reset flop
straight to its reset pin, bypassing both synchronizers, and each ``scan_out``
passes through an AND with ``scan_mode``, so it stays low in functional mode.

The chain lengths come from the floorplan and scan check on the placed database,
and the shift simulation of every chain passed on the final netlist
(``make check-floorplan scan-shift`` in release run 1.2b). No mode of
the SDC times the capture step (``scan_en`` falling before a capture edge and
rising after it, with ``scan_mode`` high). ``make timing`` reports those paths
at the shift period with a 10 ns budget against each clock's own flops, as a
report and not a check. No test patterns are part of the hand-off.

Idle behaviour and power
------------------------

With no spikes offered and every heap empty, the block only keeps its timestep.
Every register but the synchronizer stages sits behind a clock gate, and only
the timestep registers, the step timer and the clock-gate enables toggle. Both clocks keep running, and the
block has no power-down state of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full load
     - Idle
   * - standard-cell power, tt_025C_1v80, typical SPEF, SRAMs left out
     - 31.177 mW
     - 4.065 mW (13.04%, limit 15%)
   * - whole block, tt_025C_1v80, sign-off power check
     - 90.04 mW (estimate for the SRAMs)
     - not measured

Release run 1.2b: ``make idle-power-final`` on its final netlist and dumps
(read after the run, see the README's Known weaknesses) and sign-off's power
check in the run.
The idle window of the bench follows its full-load window, with the strobe
still running, ``event_ready`` high and every heap drained. The SRAMs' idle
power was not measured.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Files
   * - layout
     - ``make gds``
     - ``build/rubythroat/final/rubythroat.gds``, streamed by KLayout with the
       kit's cell and SRAM layouts
   * - abstract
     - ``make views``
     - ``build/rubythroat/views/rubythroat.lef``
   * - netlists
     - ``make views``
     - ``rubythroat.v`` without supply pins, ``rubythroat_power.v`` with
       ``vccd1`` and ``vssd1``
   * - timing models
     - ``make views``
     - ``rubythroat_ss_100C_1v60.lib``, ``rubythroat_tt_025C_1v80.lib``,
       ``rubythroat_ff_n40C_1v95.lib``
   * - parasitics
     - ``make views``
     - ``rubythroat_slow.spef``, ``rubythroat_typical.spef``,
       ``rubythroat_fast.spef`` (ss, tt and ff)
   * - constraints
     - ``make views``
     - ``rubythroat_func.sdc``, ``rubythroat_shift.sdc``
   * - pin order
     - committed
     - ``constraints/rubythroat_pins.csv``
   * - macro map
     - committed
     - Macro map: withdrawn 512x32 banks to 256x32 banks

``make views`` writes every view into ``build/rubythroat/views/`` from the
final database that ``make final`` builds, so the views change with every full
run. The views of the release run were made and read back as the run record
Hand-off views describes.

Timing models
-------------

The Liberty models of release run 1.2b are padded against the block at each
corner (``build/rubythroat/views/model/``), as the run record Hand-off views
describes for release run 1.1b. ``make
views`` times every port of the block and of its model with the block's
functional SDC (5% OCV, the SRAMs' 10%, 0.4 ns of setup and 0.05 ns of hold
uncertainty) and zero port budgets, and raises the model's arcs until no
figure of any port, for a rising or a falling signal, is more optimistic than
the block's:

* Input setup and hold arcs carry what OpenSTA's model writer leaves out, the
  derates on the data path and the capture clock, plus 1 ps. The largest
  margin added per interface and corner is in the run record.
* Output clock-to-output arcs are raised until the latest arrival is no
  earlier than the block's, plus 0.1 ps, or lowered, where the earliest
  arrival is later than the block's and the latest has room, as far as the
  latest allows (by up to 1.1 ps at ss). One table serves both the latest and
  the earliest arrival, so an output's earliest arrival can stay later than
  the block's; the check allows 0.5 ps there, the one place where a model may
  be more optimistic than the block.
* In release 1.2, ``spike_ready`` is the AND of two flops whose clocks arrive
  about 0.4 ns apart at ss, so its earliest arrival comes from a different
  flop than its latest, and one table cannot give both. Release run 1.2b's
  models give its latest arrival and an earliest one that is too late by the
  figures below; the check fails there, and a chip that takes those views
  must time hold at the router's input from the block's own earliest arrival.
  In release 1.3 ``spike_ready`` is one flop, and on release run 1.3's
  round-3 database the padded models met every figure of the 170 ports at
  ss, tt and ff, ``spike_ready``'s earliest arrival within 0.1 ps of the
  block's:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Block, earliest rise / fall (ns)
       - Model, earliest rise / fall (ns)
     * - ss_100C_1v60
       - 6.090 / 6.123
       - 6.477 / 6.541
     * - tt_025C_1v80
       - 3.323 / 3.350
       - 3.553 / 3.598
     * - ff_n40C_1v95
       - 2.188 / 2.214
       - 2.345 / 2.384

* The figures hold as the read-back times the model: with the block's SDC
  read at the top, so that the chip's 5% derate applies to the model's
  delay arcs, and the chip's driving cell to its clock pins. A chip that times
  the model without a late derate on its arcs reads the clock-to-output
  arcs about 5% early, and one that adds ``-cell_check`` derates counts the
  setup and hold derates twice.

Which arcs rest on the SRAMs' typical-only view: the kit ships the 32x256 and
8x1024 macros with a tt_025C_1v80 Liberty view only, which the flow derates by
10% at every corner. At each of the three corners the block's read-back
searched, for every port, for a timed path from an input to an SRAM pin or
through an SRAM output, and from an SRAM output to an output; it found none,
so no port arc of the models holds SRAM delay. Inside the block, the paths
into and out of the SRAMs, and the SRAM part of power, rest on the typical
view and are estimates at ss_100C_1v60 and ff_n40C_1v95.

Open items
----------

Release run 1.2b passes sign-off (``signoff run --release``: setup +0.004 ns
at ss, hold +0.070 ns at ff, no slew, capacitance or fanout miss). The
project's own checks miss the following, each with its row in
``signoff/pending``:

* core_clk skew 0.910 ns at ss_100C_1v60 against 0.7 ns (0.360 ns at
  ff_n40C_1v95), and the read capture registers of port 1 of
  ``u_frontend.u_synapse_bank0`` (0.124 ns) and ``u_heap.u_level1_bank0``
  (0.122 ns) after their SRAM clock pin against 0.1 ns. The capture margin
  rests on the SRAMs' read hold, which the kit does not state.
* The timing model of ``spike_ready`` in release run 1.2b's views, whose
  earliest arrival is too late (Timing models above); release 1.3's RTL
  mends it, but has no closed layout yet.
* A closed layout of release 1.3's RTL. Release run 1.3 (runs/release_1_3.rst)
  ended its ECO rounds about 6 ns short of setup at ss: the repairs' buffers
  on the long path from ``ts_count`` to ``spike_ready``'s flop, and a cache
  clock net that a round's split routed badly. Release run 1.3b
  (runs/release_1_3b.rst), with the lag compare placed beside the flop, was
  stopped during round 3 of its ECO stage, before a final database.

Outside the pending list:

* An output's earliest arrival in the timing models may be later than the
  block's by up to 0.5 ps (Timing models above).

Beyond these items, the SRAM-dependent figures rest on the typical-only view
(Timing models above).

Figures from earlier runs
-------------------------

These figures come from the release run of release 1.0 (``make signoff
THREADS=8`` on b3b8407) and its own checks, and the clock figures from closure
run 3; the timing models and the open items are release run 1.2b's:

* Pins, the cells behind the pins.
* Supply pins and the grid, the feed pin counts and the IR drop table.
* Clock inputs: closure run 3 (290dfec's ECO stage on the release run's
  routed database).
* Timing models and Open items: release run 1.2b (flow of 24bf711).
