Hand-off views
==============

Chip integration receives the block as an abstract LEF, a gate-level netlist,
the SDC of each mode, and a Liberty timing model and the extracted parasitics
at each corner. ``make views`` writes them from the final database into
``build/rubythroat/views/``, which is not committed. ``flow/abstract.tcl``
writes the abstract and both netlists. ``flow/timing_model.tcl`` writes the
SDC of a mode, or the functional timing model of one corner in an openroad
session of its own, because with several corners loaded the fast model takes
the slow corner's delays. The SPEF files are copies of the final stage's.

The views below are those of the release run (``make signoff THREADS=8`` on
b3b8407, see Release run). They were made in the run's clone from its final
database, after the flow and while the sign-off checks still ran::

    make views THREADS=2

The target took about 3 min 30 s. In the commands below, ``$B`` is the run's
build folder (``build/rubythroat`` of the clone), whose ``final/``, ``kit/``
and ``views/`` hold its files, and ``$R`` is a folder for the read-back's
output. An earlier read-back was made on the views of the first full sign-off
run (``make signoff ECO=0`` on 4100f0a, see First full sign-off run). The
sections below note where the release run's views behave differently.

Release 1.1 builds its timing models in a new way, which the section Timing
models of release 1.1 at the end describes with their read-back. The sections
on release 1.0's models and their read-back stay as that release's record.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size (bytes)
   * - ``rubythroat.lef``
     - abstract, 3,228.74 x 1,615.68 um
     - 47,276
   * - ``rubythroat.v``
     - netlist without supply pins
     - 6,870,078
   * - ``rubythroat_power.v``
     - netlist with the ``vccd1`` and ``vssd1`` ports and cell supply pins
     - 10,659,188
   * - ``rubythroat_func.sdc``, ``rubythroat_shift.sdc``
     - constraints as timed after the clock tree
     - 75,855 and 75,946
   * - ``rubythroat_ss_100C_1v60.lib``
     - functional model with ``rubythroat_slow.spef`` (max rules)
     - 132,491
   * - ``rubythroat_tt_025C_1v80.lib``
     - functional model with ``rubythroat_typical.spef`` (nominal rules)
     - 132,452
   * - ``rubythroat_ff_n40C_1v95.lib``
     - functional model with ``rubythroat_fast.spef`` (min rules)
     - 132,491
   * - ``rubythroat_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the final stage
     - 68,892,097, 67,970,931 and 67,230,069

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` blocks every layer that the
block uses over the whole outline (nwell, pwell, li1 and met1 to met5). The
default bloat gave a 24 MB file with 535,239 pwell rectangles and 5,589
obstruction rectangles on met1 to met5. Nothing is meant to be routed over the block, and
its own grid covers met4 and met5, so we keep the full obstructions.

The supply pins are named ``vccd1`` and ``vssd1``. The block has no ``VPWR`` or ``VGND`` port, since the cells' ``VPWR`` and ``VGND``
pins are tied to ``vccd1`` and ``vssd1`` inside it. The pins are the strap
ends that the power grid stage pins, so the chip's grid can connect only
there.

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - Edge
     - Shapes
   * - signal
     - met2
     - south, north
     - 92, 18
   * - signal
     - met3
     - west, east
     - 24, 42
   * - ``vccd1``
     - met5, met4
     - west, south and north
     - 13, 63 and 50
   * - ``vssd1``
     - met5, met4
     - west, south and north
     - 13, 64 and 50

The 176 signal pin shapes were compared with the PINS section of the release
run's final DEF, and all of them match. That comparison is not kept as a
script.

Netlists and constraints
------------------------

Both netlists leave out the fill, decap and tap cells, as the final stage's
netlist does, and keep the 1,514 antenna diodes, because the SPEF files have
their pins on the signal nets. The netlist without supply pins is
byte-identical to the final stage's ``rubythroat.v``.

Each SDC is written after ``set ::clock_tree_built 1`` and ``read_sdc``, as
``flow/timing.tcl`` reads it, so the clocks are propagated and the port budgets
carry the reference pins that ``at_mean_arrival`` picks. These are
``u_heap.cache_stamps[1855]$_DFFE_PN0P_/CLK`` for core_clk and
``table_address[0]$_DFFE_PP_/CLK`` for reg_clk. Note that the SDC is read
before the SPEF, as in ``flow/timing.tcl``, so the pins are picked on unloaded
wires. With the extracted parasitics, the core_clk pin arrives 0.12 ns after
the mean at ss, 0.07 ns at tt and 0.05 ns at ff (sign-off's sink arrivals).
Read back with the slow SPEF, the written SDCs give the worst slacks of the
release run's own timing sessions (func -0.10 ns setup and +0.51 ns hold,
shift +2.53 ns setup).

Unlike in the earlier read-back, the func SDC written at tt and at ff is not
identical to the one written at ss. It picks other reference pins
(``u_heap.count_left[65]$_DFFE_PN0P_/CLK`` and ``reg_ack$_DFFE_PN0P_/CLK``)
and is the same in every other line. ``make views`` writes the SDC at ss only.

Timing models of release 1.0
----------------------------

The models are OpenSTA's ``write_timing_model`` of the functional mode. Each
holds 89 setup and 87 hold arcs (every input but the clocks and the scan
controls, less the hold arcs of the two resets, which the SDC false-paths),
75 clock-to-output arcs (every output but ``scan_out``, which has no timed
path in functional mode) and no input-to-output arc. The writer lists ``vccd1`` and
``vssd1`` as signal inputs. ``flow/timing_model.tcl`` turns them into
``pg_pin`` groups under a ``voltage_map``. The runs print the block's worst
slack as they load it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup, hold (ns)
     - core_clk tree path, min to max (ns)
     - reg_clk tree path, min to max (ns)
   * - ss_100C_1v60
     - -0.10, +0.51
     - 3.516 to 4.681
     - 1.807 to 2.067
   * - tt_025C_1v80
     - +3.19, +0.20
     - 1.983 to 2.655
     - 1.027 to 1.163
   * - ff_n40C_1v95
     - +4.29, +0.09
     - 1.320 to 1.733
     - 0.686 to 0.776

The tree paths are the rising-edge values of the model. Sign-off recorded
+3.16 ns and +4.27 ns of setup slack at tt and ff on its own extraction, and
+0.50 ns of hold slack at ss.

The SRAMs have a typical Liberty view only, which every model session loads,
so any SRAM-dependent figure in the slow and fast models is an estimate. At ss
no port path reaches an SRAM input and none passes through an SRAM output
(``find_timing_paths`` on the SRAM pins, at ss only), so the arcs carry no
SRAM delay there. The same search finds register paths to 476 of the 547 SRAM
input pins and 358 endpoints behind the SRAM outputs, so it does see the
macros.

Read-back of release 1.0
------------------------

The abstract was read as integration would read it. ``scripts/readback_lef.tcl``
reads the technology LEF, the cell LEF and the abstract, writes a top with one
instance of the block, links it, places it at (100, 100) in a die 200 um
larger, ties its supply pins to ``VPWR`` and ``VGND`` with
``global_connect``, and fails on a missing pin shape, a pin shape off the
edges, an unconnected pin or a routing layer without an obstruction::

    LEF=$B/views/rubythroat.lef OUT=$R openroad -exit -no_splash scripts/readback_lef.tcl

    u_block FIRM R0 at (100.0, 100.0) to (3328.74, 1715.68) in a die of 3428.74 1815.68
    signal pins 176, connected to top ports 176
    vccd1 POWER 126 ports, connected to VPWR
    vssd1 GROUND 127 ports, connected to VGND
    PASS abstract read back: 176 signal pins, supply pins, obstructions on met1 to met5

``scripts/readback_model.tcl`` (removed since; ``flow/model_ports.tcl`` took its place) read each model in OpenSTA 3.1.0 with the
corner's cell library, links a top with one instance, reads
``constraints/rubythroat_func.sdc`` unchanged with ``::clock_tree_built`` set,
and reports the worst slack of the port paths per interface. With
``VIEW=block`` it times the final database with the corner's SPEF, as
``flow/timing.tcl`` does, and reports the same figures::

    VIEW=model CORNER=ss_100C_1v60 MODEL=$B/views/rubythroat_ss_100C_1v60.lib OUT=$R \
        sta -no_splash -exit scripts/readback_model.tcl
    VIEW=block CORNER=ss_100C_1v60 DB=$B/final/rubythroat.odb SPEF=$B/final/rubythroat_slow.spef \
        KIT=$B/kit THREADS=1 openroad -exit -no_splash scripts/readback_model.tcl

The same ran at tt_025C_1v80 with the typical SPEF and at ff_n40C_1v95 with
the fast SPEF. Each cell of the tables gives the block's figure, then the
model's, in ns. Setup and hold are worst slacks, and clock to output is the
latest arrival at the interface's outputs.

ss_100C_1v60 (mean clock arrival 4.289 ns on core_clk, 2.050 ns on reg_clk):

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Clock to output
   * - spike ingress
     - +0.366 / +5.327
     - +1.194 / -2.727
     - +5.145 / +0.482
     - +0.754 / +4.980
     - 5.719 / 5.795
   * - event egress
     - +1.927 / +6.938
     - +1.164 / -2.712
     - +5.802 / +1.138
     - +1.283 / +5.509
     - 6.462 / 6.539
   * - timestep
     - +0.321 / +5.337
     - +2.782 / -1.008
     - n/a
     - n/a
     - n/a
   * - register port
     - +19.816 / +22.114
     - +0.510 / -1.298
     - +21.932 / +19.733
     - +1.002 / +2.998
     - 3.833 / 3.911
   * - scan
     - +2.732 / +7.587
     - +1.098 / -2.708
     - n/a
     - n/a
     - n/a
   * - resets
     - +13.027 / +15.231
     - n/a
     - n/a
     - n/a
     - n/a

tt_025C_1v80 (mean clock arrival 2.408 ns on core_clk, 1.153 ns on reg_clk):

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Clock to output
   * - spike ingress
     - +3.194 / +5.874
     - +0.504 / -1.605
     - +5.600 / +3.082
     - +0.438 / +2.721
     - 3.131 / 3.177
   * - event egress
     - +4.739 / +7.444
     - +0.495 / -1.590
     - +6.589 / +4.070
     - +0.741 / +3.023
     - 3.543 / 3.588
   * - timestep
     - +3.395 / +6.110
     - +1.400 / -0.636
     - n/a
     - n/a
     - n/a
   * - register port
     - +21.690 / +22.968
     - +0.230 / -0.782
     - +22.759 / +21.527
     - +0.483 / +1.601
     - 2.053 / 2.099
   * - scan
     - +4.440 / +7.065
     - +0.470 / -1.624
     - n/a
     - n/a
     - n/a
   * - resets
     - +13.167 / +14.388
     - n/a
     - n/a
     - n/a
     - n/a

ff_n40C_1v95 (mean clock arrival 1.592 ns on core_clk, 0.769 ns on reg_clk):

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Clock to output
   * - spike ingress
     - +4.287 / +6.060
     - +0.299 / -1.097
     - +5.823 / +4.154
     - +0.261 / +1.774
     - 2.065 / 2.097
   * - event egress
     - +5.819 / +7.604
     - +0.293 / -1.087
     - +6.946 / +5.277
     - +0.469 / +1.982
     - 2.342 / 2.374
   * - timestep
     - +4.608 / +6.406
     - +0.893 / -0.455
     - n/a
     - n/a
     - n/a
   * - register port
     - +22.371 / +23.223
     - +0.100 / -0.576
     - +23.062 / +22.239
     - +0.290 / +1.036
     - 1.346 / 1.378
   * - scan
     - +5.069 / +6.807
     - +0.300 / -1.087
     - n/a
     - n/a
     - n/a
   * - resets
     - +13.223 / +14.024
     - n/a
     - n/a
     - n/a
     - n/a

The block's budgets count from the mean clock arrival at its registers, while
in the read-back the clock reaches the model's pin with no latency and the
model's arcs hold the whole insertion delay. The model's figures therefore
differ from the block's by about the mean arrival, gaining it on input setup
and output hold and losing it on input hold and output setup. The negative
input hold slacks of the model come from this offset alone. In the chip, the
ports meet the block's budgets only if the chip clocks its own port registers
at about the block's mean arrival, which the tree path arcs above bound.

With the mean arrival taken out, the model differs from the block by:

.. list-table::
   :header-rows: 1

   * - Figure
     - Model against block (ns)
   * - input setup
     - +0.08 to +0.73 (optimistic)
   * - input hold
     - +0.09 to +0.50 (optimistic)
   * - output setup
     - -0.05 to -0.38 (pessimistic)
   * - output hold
     - -0.02 to -0.13 (pessimistic)
   * - clock to output
     - +0.03 to +0.08

The input arcs are optimistic because OpenSTA's model writer sets the SDC
derates aside while it builds the model, so the setup and hold arcs hold
neither the 5% on the data path nor the 5% on the capture clock. A chip
derate without ``-cell_check`` does not reach check arcs either. The worst
case is now the timestep setup at ss, 0.73 ns, where the earlier read-back's
worst was the timestep hold at 0.74 ns. At ss ``ts_count[0]`` passes 16
buffers and two gates on its way to its register, 5.1 ns without derates, so
the 5% weighs more than on the other inputs.

To see how much of this the derates explain, we timed the block at ss once
more in a session that removed them (``unset_timing_derate`` after the
read-back, not kept as a script). The input setup and hold figures of the model
then come within 0.09 ns of the block's, less the mean arrival, except the
scan hold at 0.22 ns. The clock-to-output arcs behave the other way. They come
within 0.08 ns of the block's derated arrivals and 0.26 to 0.39 ns above its
arrivals without derates, so they seem to carry the late derate already, and a
chip derate on them counts it twice. Output setup is pessimistic by up to
0.38 ns at ss, against 0.15 ns in the earlier read-back. We did not trace that
difference further.

The resets are not comparable. The block bounds them by ``set_max_delay
-ignore_clock_latency``, and the model turns that into a setup arc against the
clock (``core_rst_n`` -4.578 ns at ss), to which the same bound applies in the
chip.

Both read-back scripts were run once on a bad input and failed with exit
code 1. An abstract without the ``vccd1`` pin and without the met3
obstruction gave ``FAIL no POWER pin vccd1`` and ``FAIL no obstruction on
met3``. A model without ``event_ready`` gave ``FAIL no port event_ready of the
event interface``.

Not checked
-----------

- Chip-level routing to the abstract's pins, pin access under the full
  obstructions, and abutment DRC. The abstract was only read, placed and
  connected to supply nets, in OpenROAD alone.
- A model of the shift mode. Scan timing in the chip needs the block's shift
  SDC and netlist.
- Power. The models have no leakage or internal power.
- The netlists in simulation, LVS or equivalence against the final database.
- The SRAM arcs at ss and ff, for which no Liberty view exists, and the port
  paths through SRAMs at tt and ff, which were looked for at ss only.
- Whether the model writer keeps the derates aside in the installed OpenROAD
  build. We read this in OpenSTA's public source. The block timed without
  derates at ss agrees with it for the setup and hold arcs, but not for the
  clock-to-output arcs, which look derated.
- The Liberty models were parsed by Yosys (``read_liberty -lib``) and read by
  OpenSTA, and by no other tool.

Timing models of release 1.1
----------------------------

The models of release 1.1 are built by ``make views`` in five steps a corner,
each in a session of its own, and the files of each step stay in
``views/model/``:

1. ``flow/model_ports.tcl`` with ``VIEW=block`` times the final database with
   the corner's SPEF and the functional SDC, as ``flow/timing.tcl`` does (5%
   OCV, the SRAMs' 10%, 0.4 ns setup and 0.05 ns hold uncertainty), with every
   port budget set to zero against its clock's edge at the block's clock port
   and no reference pin. For each port and for a rising and a falling signal
   it writes the input setup and hold slack, or the latest and earliest output
   arrival, and whether any path of the port reaches or passes an SRAM
   (``block_CORNER.txt``). It also writes the slew that the SDC's driving
   cell gives each clock port.
2. ``flow/timing_model.tcl`` writes the model with OpenSTA's
   ``write_timing_model`` (``raw_CORNER.lib``), from the SDC with the clock
   ports' driving cell replaced by those slews.
3. ``flow/model_ports.tcl`` with ``VIEW=model`` reads that model in OpenSTA
   with the corner's cell library, links a top with one instance whose ports
   carry the block's names, reads the same SDC with the same zero budgets and
   writes the same figures (``raw_CORNER.txt``).
4. ``flow/model_margin.tcl pad`` raises each input's setup and hold arcs, per
   transition, by what the model's slack exceeds the block's, plus 1 ps, and
   moves each output's clock-to-output table up until its latest arrival is
   no earlier than the block's, plus 0.1 ps (``margins_CORNER.txt``,
   ``padded_CORNER.lib``).
5. ``flow/model_ports.tcl`` reads the padded model again (``padded_CORNER.txt``)
   and ``flow/model_margin.tcl check`` fails the target if any figure of any
   port and transition is more optimistic than the block's
   (``check_CORNER.txt``).

Both views see the same SDC, so the chip's clock reaches the model's clock
pins through the same driving cell as it reaches the block's, and the
figures mean the same thing in both: the slack that a port leaves when its
signal changes exactly at the clock edge at the block's pin.

Why the clock ports: written with the SDC's driving cell on the clock ports,
as release 1.0's models were, the clock-to-output arcs held that cell's delay
at the block's clock input load, 0.08 ns at ss in a trial on closure run 3's
database, and the chip counts its own driver once more. Written with no
driving cell, the clock ports had no slew and the arcs came out 0.03 ns early.
With the slew alone, the outputs' latest and earliest arrivals came within
0.2 ps of the block's in that trial. The writer also runs before any report:
with the worst slacks reported first, the same session wrote clock-to-output
arcs 0.03 to 0.07 ns later, with a spread between latest and earliest
arrival that no longer matched the block's.

One table serves an arc's latest and its earliest arrival, and the chip's
derates set the spread between them, so an output cannot be made pessimistic
on both by moving its table. After step 4 every output's earliest arrival is
later than the block's by at most the margin that its latest needed; the
check allows that by 0.5 ps and counts the figures where it is used. That is
the one place where the models are allowed to be more optimistic than the
block.

Read-back of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release run 1.1 (e8eeba7) built the models in its ``make views``, in the
order above, after sign-off. Each cell of the tables below gives the block's
figure, the padded model's and the model's as written, in ns: for input setup
and hold the worst slack over the interface's inputs and both transitions,
for the outputs the latest and the earliest arrival after the clock edge at
the block's clock port. The margin column gives the largest amount added to
any arc of the interface. No port of any interface has a path that reaches
or passes an SRAM at any corner.

.. Generated by scripts/model_table.py from the views of release run 1.1 (e8eeba7).

ss_100C_1v60 (block / padded model / model as written, ns):

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup slack
     - Input hold slack
     - Latest output arrival
     - Earliest output arrival
     - Margin added (setup, hold, output)
     - Paths through an SRAM
   * - spike
     - +12.252 / +12.251 / +12.407
     - -3.772 / -3.773 / -3.465
     - +6.690 / +6.690 / +6.690
     - +5.873 / +5.873 / +5.873
     - 0.242, 0.330, 0.000
     - 0 of 24 ports
   * - event
     - +11.885 / +11.884 / +12.296
     - -3.393 / -3.394 / -3.060
     - +6.825 / +6.825 / +6.825
     - +5.855 / +5.855 / +5.855
     - 0.412, 0.349, 0.000
     - 0 of 42 ports
   * - timestep
     - +11.902 / +11.901 / +12.291
     - -1.592 / -1.593 / -1.178
     - n/a
     - n/a
     - 0.405, 0.588, 0
     - 0 of 9 ports
   * - register
     - +37.933 / +37.932 / +38.073
     - -1.418 / -1.419 / -1.268
     - +3.827 / +3.827 / +3.827
     - +2.992 / +2.992 / +2.992
     - 0.190, 0.221, 0.000
     - 0 of 79 ports
   * - scan
     - +14.273 / +14.272 / +14.508
     - -3.588 / -3.589 / -3.186
     - n/a
     - n/a
     - 0.286, 0.414, 0
     - 0 of 16 ports

tt_025C_1v80 (block / padded model / model as written, ns):

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup slack
     - Input hold slack
     - Latest output arrival
     - Earliest output arrival
     - Margin added (setup, hold, output)
     - Paths through an SRAM
   * - spike
     - +12.659 / +12.658 / +12.743
     - -2.190 / -2.191 / -2.016
     - +3.665 / +3.665 / +3.665
     - +3.231 / +3.231 / +3.231
     - 0.137, 0.187, 0.000
     - 0 of 24 ports
   * - event
     - +12.581 / +12.580 / +12.804
     - -1.981 / -1.982 / -1.793
     - +3.751 / +3.751 / +3.751
     - +3.240 / +3.240 / +3.240
     - 0.224, 0.197, 0.000
     - 0 of 42 ports
   * - timestep
     - +12.463 / +12.462 / +12.675
     - -0.943 / -0.944 / -0.712
     - n/a
     - n/a
     - 0.224, 0.330, 0
     - 0 of 9 ports
   * - register
     - +38.855 / +38.854 / +38.927
     - -0.861 / -0.861 / -0.777
     - +2.052 / +2.052 / +2.052
     - +1.618 / +1.618 / +1.618
     - 0.098, 0.116, 0.000
     - 0 of 79 ports
   * - scan
     - +13.753 / +13.752 / +13.887
     - -2.085 / -2.086 / -1.852
     - n/a
     - n/a
     - 0.157, 0.234, 0
     - 0 of 16 ports

ff_n40C_1v95 (block / padded model / model as written, ns):

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup slack
     - Input hold slack
     - Latest output arrival
     - Earliest output arrival
     - Margin added (setup, hold, output)
     - Paths through an SRAM
   * - spike
     - +12.796 / +12.795 / +12.850
     - -1.483 / -1.484 / -1.368
     - +2.405 / +2.405 / +2.405
     - +2.116 / +2.116 / +2.116
     - 0.090, 0.125, 0.000
     - 0 of 24 ports
   * - event
     - +12.758 / +12.757 / +12.905
     - -1.348 / -1.349 / -1.223
     - +2.477 / +2.478 / +2.478
     - +2.141 / +2.141 / +2.141
     - 0.148, 0.131, 0.000
     - 0 of 42 ports
   * - timestep
     - +12.642 / +12.641 / +12.781
     - -0.663 / -0.664 / -0.509
     - n/a
     - n/a
     - 0.147, 0.219, 0
     - 0 of 9 ports
   * - register
     - +39.144 / +39.143 / +39.191
     - -0.610 / -0.611 / -0.555
     - +1.345 / +1.345 / +1.345
     - +1.064 / +1.064 / +1.064
     - 0.063, 0.075, 0.000
     - 0 of 79 ports
   * - scan
     - +13.505 / +13.504 / +13.592
     - -1.419 / -1.420 / -1.263
     - n/a
     - n/a
     - 0.104, 0.157, 0
     - 0 of 16 ports

The check passed at every corner: 648 figures of 170 ports, none more
optimistic than the block's; every output's earliest arrival used the 0.5 ps
allowance, by at most 0.2 ps (``check_CORNER.txt``). The scan outputs have
no timed path in functional mode, and the resets are bounded by a maximum
delay that ignores clock latency, so neither is compared.

The check was seen to fail on a bad input: ``make check-model-bad`` runs it
on the model as written at ss, which gave ``FAIL model more optimistic than
the block in 433 figures`` (the first ``spike_valid`` setup, 0.122 ns), and
``make check-model-tables`` does the same on committed fixtures in CI.

Not checked for release 1.1's models: any tool but OpenSTA 3.1.0 reading
them; timing with other derates at the top than the block's SDC applies; the
shift mode, which has no model.

Timing models of release run 1.1b
---------------------------------

Release run 1.1b (flow of 781c8c6, models padded by the pad step of 0a3aa11)
built the models in the same way, with one change to the pad step: an output
whose unpadded earliest arrival comes later than the block's, while its latest
arrival is later than the block's too, has its table moved down, as far as
the earliest needs and the latest allows with its 0.1 ps guard. The views of
ECO trial B, made with the earlier pad step, had stopped at ss on 66 such
figures (33 outputs of the register interface, by up to 0.8 ps; run record ECO
trials on release run 1.1's routed database).

At every corner the check passed: ``PASS model no more optimistic than the
block: 648 figures of 170 ports``; 498 tables of 162 ports were padded, and
150 earliest output arrivals used the 0.5 ps allowance. The largest margins
(``margins_CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup, largest
     - Input hold, largest
     - Output tables moved up, largest
     - Output tables moved down, largest
   * - ss_100C_1v60
     - +0.413 ns (``event_ready``)
     - +0.588 ns (``ts_count[0]``)
     - +0.3 ps (``event_valid``)
     - -1.1 ps (``reg_rdata[26]``)
   * - tt_025C_1v80
     - +0.225 ns (``event_ready``)
     - +0.330 ns (``ts_count[0]``)
     - +0.2 ps (``spike_ready``)
     - -0.6 ps (``reg_ack``)
   * - ff_n40C_1v95
     - +0.148 ns (``event_ready``)
     - +0.219 ns (``ts_count[0]``)
     - +0.1 ps (``spike_ready``)
     - -0.4 ps (``reg_ack``)

The check's own failure on a bad input is as for release 1.1 (``make
check-model-tables`` passed here on the committed fixtures). Not checked: as
for release 1.1's models.
