# Rubythroat-DPE

Rubythroat-DPE is the dendritic delay and spike-ordering engine of one group of
256 neurons on the neuromorphic emulation chip. It takes spikes from the on-chip
router, expands each through an eight-entry synapse table, adds synaptic and
dendritic delay, keeps every neuron's pending events in a seven-entry min-heap
and sends due events to the neuron accumulation block in per-neuron stamp
order. It is built on sky130hd at 75 MHz with the new SRAM release, in which the
512x32 macro is withdrawn: the memories are rebanked onto ten macros (nine
256x32 and one 1024x8) with every cycle count of the six-macro plan kept.

![Placed layout](runs/rubythroat_placed.png)

**Status: not signed off.** The design is placed on its floorplan with no
global-route overflow. Clock tree, routing, GDS and the full sign-off run are
the next milestone. Open items are listed in `signoff/pending`.

## Targets and results

Figures name the run that gave them and the commit of the RTL or flow it ran
on. Timing before the clock tree uses ideal clocks and estimated parasitics,
and every figure that rests on the SRAMs' typical-only view is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV | slack >= 0 | -0.01 ns WNS, -0.01 ns TNS at global route (estimate, ideal clocks) | `make groute`, 345e48b, runs/placement.rst |
| hold at ss and ff | slack >= 0 | not run (no clock tree yet) | |
| ingress to insert issue | <= 7 cycles | 7 | bench `+test=latency`, 909e45f |
| extract request to egress register | <= 4 cycles | 4 | bench `+test=latency`, 909e45f |
| heap slot | 2 cycles | 2 | bench `+test=latency`, 909e45f |
| spikes in | one per 16 cycles | 16.0 cycles a spike | bench `+test=workload`, 909e45f |
| events out | one per 2 cycles | 2.0 cycles an event | bench `+test=workload`, 909e45f |
| idle standard-cell power | <= 15% of full load | 2.22% (0.186 of 8.382 mW, synthesized netlist, typical corner, estimate) | `scripts/idle_power.sh` (now `make idle-power`), 345e48b, runs/idle_power.rst |
| core_clk skew | <= 0.7 ns | not run on the flow's tree (no clock tree yet) | |
| static IR drop, 3 mW per SRAM | <= 3% per rail | not run; met5 sized for a west-only feed at about 1.4% (derivation in flow/pdn.tcl, estimate) | |
| signals on met1 to met4 | met4 and below | global route on met1 to met4, no overflow | `make groute`, 345e48b |
| utilization at the start | 45% | 44.88% at the floorplan | `make floorplan`, 345e48b |
| outline | 2:1, long side horizontal | die 3,228.74 x 1,615.68 um, core 3,188.26 x 1,593.92 um | `make floorplan`, 345e48b |
| size | about 34,000 cells | 38,274 synthesized cells at NEURONS = 256 (first synthesis 32,077) | `make synth`, 345e48b, runs/trial_synthesis.rst |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `make ci`, 909e45f |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff run --only mutants`, f67af08 |

The four-state reset simulation (`scripts/reset_xcheck.sh`) passes on 909e45f (run by hand, not in CI).
The two Murphi models pass (`make model`: heap pipeline 24,881,351 states in
186 s, register handshake 1,121,360 states in 19 s, on f982b80; runs/models.rst).

What is open: the clock tree, scan stitching, routing, GDS, the hand-off views
and the full sign-off run, and with them hold, skew, IR drop, DRC and LVS. The
idle-power figure is still to be repeated on the final netlist with its
parasitics. The locked planned size of 68,000 cells is listed in
`signoff/pending` as misstating the requirements' estimate.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
`SIGNOFF PASS` counts), Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_macros` under `$PDK_ROOT`. `make model` also needs Debian's `rumur`
and a C compiler.

## Test command

```
make ci
```

This is what CI runs (`.ci/run`). It runs `signoff run signoff/rubythroat.toml
--only lock,design,bench,coverage,mutants`, the flow from setup through
placement with its own checks (constraints that match nothing, unconstrained
endpoints, illegal macros, unconnected supply pins), `signoff run --early` on the
placed database, and the floorplan and scan check
(`scripts/check_floorplan.tcl`).

## Build

| command | result |
|---|---|
| `make synth` | netlist and cell count in `build/rubythroat/synth/` |
| `make floorplan`, `make pdn`, `make place` | a database after each stage |
| `make groute` | global route, overflow, placed timing at ss_100C_1v60, pictures |
| `make model` | the two Murphi models (outside CI) |
| `make check-withdrawn-macro` | shows the build stopping on a 32x512 instance |
| `make check-floorplan-bad` | shows the floorplan check failing on a flipped macro |

A stage is redone when the content of its inputs changes. `build/` is the
only output folder. The thread count is pinned by `THREADS` (default 8).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the four-state reset testbench and SRAM simulation models |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | directed cases and the expected results generated from the model |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | one Tcl script per flow stage |
| `scripts/` | own checks: floorplan and scan rules, reset X check, idle power, clock skew |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and macro map |
| `runs/` | run table, run records and layout pictures |
