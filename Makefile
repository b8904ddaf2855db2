DESIGN = rubythroat
BUILD = build/$(DESIGN)
THREADS ?= 8
NEURONS ?=
PLACE_DENSITY ?= 0.50
RTL ?= $(sort $(wildcard rtl/*.v))
SDC = constraints/$(DESIGN)_func.sdc
SHIFT_SDC = constraints/$(DESIGN)_shift.sdc
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export KIT = $(BUILD)/kit
export THREADS
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

OPENROAD = /usr/bin/time -f "elapsed %e s, %M kB" openroad -exit -no_splash

PYTHON_EXE ?= python3


.PHONY: all setup synth floorplan pdn power-sources place cts groute route eco final gds picture timing skew idle-power-final scan-shift scan-shift-placed check-scan-bad signoff ci ci-function ci-placed ci-flow check-floorplan \
	check-floorplan-bad check-pins-bad check-withdrawn-macro idle-power model clean FORCE

all: gds

# INPUT STAMPS
# A stage is redone when the content of its inputs changes. Each stamp holds the hashes of a stage's inputs
# and settings, and is rewritten only when they differ, so its date moves only then.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Expanded by the shell, once the setup step has written them.
KIT_FILES = $(KIT)/macros.txt $(KIT)/withdrawn.txt $(KIT)/*.lef $(KIT)/*.lib

# SETUP
setup: $(KIT)/macros.txt

$(KIT)/inputs.sha: FORCE
	$(call stamp,flow/setup.tcl $(wildcard $(SRAM_KIT)/lef/*.lef $(SRAM_KIT)/lib/*.lib))

$(KIT)/macros.txt: $(KIT)/inputs.sha
	tclsh flow/setup.tcl $(KIT) | tee $(KIT)/log.txt

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha: $(KIT)/macros.txt FORCE
	$(call stamp,flow/synth.tcl flow/macro_check.tcl $(RTL) $(KIT_FILES),NEURONS=$(NEURONS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	tclsh flow/macro_check.tcl $(KIT) $(RTL)
	OUT=$(BUILD)/synth RTL="$(RTL)" NEURONS=$(NEURONS) /usr/bin/time -f "elapsed %e s, %M kB" \
		yosys -q -l $(BUILD)/synth/log.txt -c flow/synth.tcl
	tclsh flow/macro_check.tcl $(KIT) $@
	@grep -m1 "cells$$" $(BUILD)/synth/stat.txt

# FLOORPLAN
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,flow/floorplan.tcl flow/views.tcl constraints/$(DESIGN)_pins.csv $(BUILD)/synth/$(DESIGN).v $(KIT_FILES))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	NETLIST=$(BUILD)/synth/$(DESIGN).v OUT=$(BUILD)/floorplan $(OPENROAD) flow/floorplan.tcl \
		> $(BUILD)/floorplan/log.txt 2>&1 || (tail -20 $(BUILD)/floorplan/log.txt; false)
	@cat $(BUILD)/floorplan/floorplan.txt

# POWER GRID
pdn: $(BUILD)/pdn/$(DESIGN).odb

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,flow/pdn.tcl flow/views.tcl $(BUILD)/floorplan/$(DESIGN).odb)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	IN=$(BUILD)/floorplan/$(DESIGN).odb OUT=$(BUILD)/pdn $(OPENROAD) flow/pdn.tcl \
		> $(BUILD)/pdn/log.txt 2>&1 || (tail -20 $(BUILD)/pdn/log.txt; false)

# POWER SOURCES
# The IR check feeds the grid at the strap ends that pdn.tcl lists in feeds.txt.
power-sources: signoff/$(DESIGN).power.toml

signoff/$(DESIGN).power.toml: $(BUILD)/pdn/$(DESIGN).odb scripts/power_sources.tcl
	tclsh scripts/power_sources.tcl $(BUILD)/pdn/feeds.txt $@

# PLACEMENT
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,flow/place.tcl flow/read_capture.tcl flow/scan_stitch.tcl flow/views.tcl flow/rc.tcl $(SDC) $(BUILD)/pdn/$(DESIGN).odb,DENSITY=$(PLACE_DENSITY))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	IN=$(BUILD)/pdn/$(DESIGN).odb OUT=$(BUILD)/place SDC=$(SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
		$(OPENROAD) flow/place.tcl > $(BUILD)/place/log.txt 2>&1 || (tail -20 $(BUILD)/place/log.txt; false)
	@grep -E "^(worst slack|tns|read data)" $(BUILD)/place/log.txt

# CLOCK TREES
cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,flow/cts.tcl flow/corners.tcl flow/rc_corners.tcl $(SDC) $(BUILD)/place/$(DESIGN).odb)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	IN=$(BUILD)/place/$(DESIGN).odb OUT=$(BUILD)/cts SDC=$(SDC) \
		$(OPENROAD) flow/cts.tcl > $(BUILD)/cts/log.txt 2>&1 || (tail -20 $(BUILD)/cts/log.txt; false)
	@grep -E "^(worst slack|tns)" $(BUILD)/cts/log.txt | tail -4

# GLOBAL ROUTE
groute: $(BUILD)/groute/$(DESIGN).odb

$(BUILD)/groute/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,flow/groute.tcl flow/macro_caps.tcl flow/corners.tcl flow/rc_corners.tcl $(SDC) $(BUILD)/cts/$(DESIGN).odb)

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha
	IN=$(BUILD)/cts/$(DESIGN).odb OUT=$(BUILD)/groute SDC=$(SDC) $(OPENROAD) flow/groute.tcl \
		> $(BUILD)/groute/log.txt 2>&1 || (tail -20 $(BUILD)/groute/log.txt; false)
	@grep -E "^(worst slack|tns)" $(BUILD)/groute/log.txt | tail -4
	@grep -E "^sram output capacitance" $(BUILD)/groute/log.txt
	@grep -q "GRT-0119\|GRT-0116" $(BUILD)/groute/log.txt && (echo "global route overflows"; false) || true

# DETAILED ROUTE
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/inputs.sha: $(BUILD)/groute/$(DESIGN).odb FORCE
	$(call stamp,flow/route.tcl flow/views.tcl $(BUILD)/groute/$(DESIGN).odb)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	IN=$(BUILD)/groute/$(DESIGN).odb OUT=$(BUILD)/route $(OPENROAD) flow/route.tcl \
		> $(BUILD)/route/log.txt 2>&1 || (tail -20 $(BUILD)/route/log.txt; false)
	@grep -E "Number of violations|antenna" $(BUILD)/route/log.txt | tail -3

# ECO
# Seven steps on the routed database, each routed again before the next: the clock ECO (flow/eco_clock.tcl),
# three rounds of repair on freshly extracted parasitics of every corner (flow/eco.tcl), the skew mend
# (flow/eco_skew.tcl), and two mends by sizing on the extraction before each (flow/eco_mend.tcl). The first ECO
# stage had one round, after which the new wires left setup 0.10 ns short and 84 pins over the slew limit;
# with two rounds, the second round's own edits went unchecked: in one trial its extraction read a net of the
# register port gate's enable rerouted from 89 to 438 fF, at -2.09 ns, and its repair ended at -1.15 ns.
eco: $(BUILD)/eco/$(DESIGN).odb

ECO_TCL = flow/extract.tcl flow/eco_nets.tcl flow/eco_repair.tcl flow/eco_balance.tcl flow/eco_route.tcl flow/views.tcl flow/corners.tcl \
	flow/rc_corners.tcl $(SDC)

$(BUILD)/eco/clock/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,flow/eco_clock.tcl $(ECO_TCL) $(BUILD)/route/$(DESIGN).odb)

$(BUILD)/eco/clock/$(DESIGN).odb: $(BUILD)/eco/clock/inputs.sha
	IN=$(BUILD)/route/$(DESIGN).odb OUT=$(BUILD)/eco/clock SDC=$(SDC) $(OPENROAD) flow/eco_clock.tcl \
		> $(BUILD)/eco/clock/log.txt 2>&1 || (tail -20 $(BUILD)/eco/clock/log.txt; false)
	@grep -E "^(dead|registers moved|leaf clones|buffers taken|delay|before|after|clock ECO|early leaves|wide branch)" \
		$(BUILD)/eco/clock/clock_eco.txt

$(BUILD)/eco/round1/inputs.sha: $(BUILD)/eco/clock/$(DESIGN).odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_data.tcl flow/eco_routing.tcl $(ECO_TCL) $(BUILD)/eco/clock/$(DESIGN).odb)

$(BUILD)/eco/round1/$(DESIGN).odb: $(BUILD)/eco/round1/inputs.sha
	IN=$(BUILD)/eco/clock/$(DESIGN).odb OUT=$(BUILD)/eco/round1 $(OPENROAD) flow/extract.tcl \
		> $(BUILD)/eco/round1/extract.txt 2>&1 || (tail -20 $(BUILD)/eco/round1/extract.txt; false)
	IN=$(BUILD)/eco/clock/$(DESIGN).odb OUT=$(BUILD)/eco/round1 SDC=$(SDC) $(OPENROAD) flow/eco.tcl \
		> $(BUILD)/eco/round1/log.txt 2>&1 || (tail -20 $(BUILD)/eco/round1/log.txt; false)
	IN=$(BUILD)/eco/round1/placed.odb OUT=$(BUILD)/eco/round1 $(OPENROAD) flow/eco_routing.tcl \
		> $(BUILD)/eco/round1/route.txt 2>&1 || (tail -20 $(BUILD)/eco/round1/route.txt; false)
	@grep -E "^(worst slack|tns|eco:)|delay cells added" $(BUILD)/eco/round1/log.txt
	@grep -E "^eco:" $(BUILD)/eco/round1/route.txt || true

$(BUILD)/eco/round2/inputs.sha: $(BUILD)/eco/round1/$(DESIGN).odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_data.tcl flow/eco_routing.tcl $(ECO_TCL) $(BUILD)/eco/round1/$(DESIGN).odb)

$(BUILD)/eco/round2/$(DESIGN).odb: $(BUILD)/eco/round2/inputs.sha
	IN=$(BUILD)/eco/round1/$(DESIGN).odb OUT=$(BUILD)/eco/round2 $(OPENROAD) flow/extract.tcl \
		> $(BUILD)/eco/round2/extract.txt 2>&1 || (tail -20 $(BUILD)/eco/round2/extract.txt; false)
	IN=$(BUILD)/eco/round1/$(DESIGN).odb OUT=$(BUILD)/eco/round2 SDC=$(SDC) $(OPENROAD) flow/eco.tcl \
		> $(BUILD)/eco/round2/log.txt 2>&1 || (tail -20 $(BUILD)/eco/round2/log.txt; false)
	IN=$(BUILD)/eco/round2/placed.odb OUT=$(BUILD)/eco/round2 $(OPENROAD) flow/eco_routing.tcl \
		> $(BUILD)/eco/round2/route.txt 2>&1 || (tail -20 $(BUILD)/eco/round2/route.txt; false)
	@grep -E "^(worst slack|tns|eco:)|delay cells added" $(BUILD)/eco/round2/log.txt
	@grep -E "^eco:" $(BUILD)/eco/round2/route.txt || true

$(BUILD)/eco/round3/inputs.sha: $(BUILD)/eco/round2/$(DESIGN).odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_data.tcl flow/eco_routing.tcl $(ECO_TCL) $(BUILD)/eco/round2/$(DESIGN).odb)

$(BUILD)/eco/round3/$(DESIGN).odb: $(BUILD)/eco/round3/inputs.sha
	IN=$(BUILD)/eco/round2/$(DESIGN).odb OUT=$(BUILD)/eco/round3 $(OPENROAD) flow/extract.tcl \
		> $(BUILD)/eco/round3/extract.txt 2>&1 || (tail -20 $(BUILD)/eco/round3/extract.txt; false)
	IN=$(BUILD)/eco/round2/$(DESIGN).odb OUT=$(BUILD)/eco/round3 SDC=$(SDC) $(OPENROAD) flow/eco.tcl \
		> $(BUILD)/eco/round3/log.txt 2>&1 || (tail -20 $(BUILD)/eco/round3/log.txt; false)
	IN=$(BUILD)/eco/round3/placed.odb OUT=$(BUILD)/eco/round3 $(OPENROAD) flow/eco_routing.tcl \
		> $(BUILD)/eco/round3/route.txt 2>&1 || (tail -20 $(BUILD)/eco/round3/route.txt; false)
	@grep -E "^(worst slack|tns|eco:)|delay cells added" $(BUILD)/eco/round3/log.txt
	@grep -E "^eco:" $(BUILD)/eco/round3/route.txt || true

# Two mends on the extraction of the routing before them (flow/eco_mend.tcl): sizes, and a cell beside a
# driver that no size brings within the slew bar. In a trial from release run 1.2's round 1, one mend left a
# net at 0.59 ns that its own routing had made: the second mend reads the first one's routing.
# The skew mend (flow/eco_skew.tcl) on the extraction of round 3's routing: late clock gates hung higher where
# the design's slack allows, then the early leaves and read captures balanced again, after the last round's
# clock-net splits. The two mends after it read its routing and mend by sizing what it costs setup.
$(BUILD)/eco/skew/inputs.sha: $(BUILD)/eco/round3/$(DESIGN).odb FORCE
	$(call stamp,flow/eco_skew.tcl flow/eco_data.tcl flow/eco_routing.tcl $(ECO_TCL) $(BUILD)/eco/round3/$(DESIGN).odb)

$(BUILD)/eco/skew/$(DESIGN).odb: $(BUILD)/eco/skew/inputs.sha
	IN=$(BUILD)/eco/round3/$(DESIGN).odb OUT=$(BUILD)/eco/skew $(OPENROAD) flow/extract.tcl \
		> $(BUILD)/eco/skew/extract.txt 2>&1 || (tail -20 $(BUILD)/eco/skew/extract.txt; false)
	IN=$(BUILD)/eco/round3/$(DESIGN).odb OUT=$(BUILD)/eco/skew SDC=$(SDC) $(OPENROAD) flow/eco_skew.tcl \
		> $(BUILD)/eco/skew/log.txt 2>&1 || (tail -20 $(BUILD)/eco/skew/log.txt; false)
	IN=$(BUILD)/eco/skew/placed.odb OUT=$(BUILD)/eco/skew $(OPENROAD) flow/eco_routing.tcl \
		> $(BUILD)/eco/skew/route.txt 2>&1 || (tail -20 $(BUILD)/eco/skew/route.txt; false)
	@grep -E "^(skew|eco:)|spread" $(BUILD)/eco/skew/log.txt
	@grep -E "^eco:" $(BUILD)/eco/skew/route.txt || true

$(BUILD)/eco/mend1/inputs.sha: $(BUILD)/eco/skew/$(DESIGN).odb FORCE
	$(call stamp,flow/eco_mend.tcl flow/eco_routing.tcl $(ECO_TCL) $(BUILD)/eco/skew/$(DESIGN).odb)

$(BUILD)/eco/mend1/$(DESIGN).odb: $(BUILD)/eco/mend1/inputs.sha
	IN=$(BUILD)/eco/skew/$(DESIGN).odb OUT=$(BUILD)/eco/mend1 $(OPENROAD) flow/extract.tcl \
		> $(BUILD)/eco/mend1/extract.txt 2>&1 || (tail -20 $(BUILD)/eco/mend1/extract.txt; false)
	IN=$(BUILD)/eco/skew/$(DESIGN).odb OUT=$(BUILD)/eco/mend1 SDC=$(SDC) $(OPENROAD) flow/eco_mend.tcl \
		> $(BUILD)/eco/mend1/log.txt 2>&1 || (tail -20 $(BUILD)/eco/mend1/log.txt; false)
	IN=$(BUILD)/eco/mend1/placed.odb OUT=$(BUILD)/eco/mend1 $(OPENROAD) flow/eco_routing.tcl \
		> $(BUILD)/eco/mend1/route.txt 2>&1 || (tail -20 $(BUILD)/eco/mend1/route.txt; false)
	@grep -E "^(worst slack|tns|eco:|mend:.*drivers)" $(BUILD)/eco/mend1/log.txt
	@grep -E "^eco:" $(BUILD)/eco/mend1/route.txt || true

$(BUILD)/eco/inputs.sha: $(BUILD)/eco/mend1/$(DESIGN).odb FORCE
	$(call stamp,flow/eco_mend.tcl flow/eco_routing.tcl $(ECO_TCL) $(BUILD)/eco/mend1/$(DESIGN).odb)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	IN=$(BUILD)/eco/mend1/$(DESIGN).odb OUT=$(BUILD)/eco $(OPENROAD) flow/extract.tcl \
		> $(BUILD)/eco/extract.txt 2>&1 || (tail -20 $(BUILD)/eco/extract.txt; false)
	IN=$(BUILD)/eco/mend1/$(DESIGN).odb OUT=$(BUILD)/eco SDC=$(SDC) $(OPENROAD) flow/eco_mend.tcl \
		> $(BUILD)/eco/log.txt 2>&1 || (tail -20 $(BUILD)/eco/log.txt; false)
	IN=$(BUILD)/eco/placed.odb OUT=$(BUILD)/eco $(OPENROAD) flow/eco_routing.tcl \
		> $(BUILD)/eco/route.txt 2>&1 || (tail -20 $(BUILD)/eco/route.txt; false)
	@grep -E "^(worst slack|tns|eco:|mend:.*drivers)" $(BUILD)/eco/log.txt
	@grep -E "^eco:" $(BUILD)/eco/route.txt || true

# FINAL VIEWS
# The database, DEF, netlist and extracted parasitics at both corners. With ECO=0 they come straight from
# detailed routing, which saves a second detailed route.
final: $(BUILD)/final/$(DESIGN).odb

ECO ?= 1
ROUTED = $(if $(filter 1,$(ECO)),$(BUILD)/eco/$(DESIGN).odb,$(BUILD)/route/$(DESIGN).odb)

$(BUILD)/final/inputs.sha: $(ROUTED) FORCE
	$(call stamp,flow/final.tcl flow/views.tcl $(ROUTED),ECO=$(ECO))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	IN=$(ROUTED) OUT=$(BUILD)/final $(OPENROAD) flow/final.tcl \
		> $(BUILD)/final/log.txt 2>&1 || (tail -20 $(BUILD)/final/log.txt; false)

# GDS
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final/$(DESIGN).def $@ > $(BUILD)/final/gds.txt 2>&1 \
		|| (cat $(BUILD)/final/gds.txt; false)
	@tail -2 $(BUILD)/final/gds.txt

# The picture of the routed layout in runs/.
picture: $(BUILD)/final/$(DESIGN).odb
	IN=$(BUILD)/final/$(DESIGN).odb OUT=runs/$(DESIGN)_routed.png $(OPENROAD) flow/picture.tcl > $(BUILD)/final/picture.txt 2>&1

# TIMING
# Each mode at each corner with the extracted parasitics, one corner per session.
timing: $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(BUILD)/timing
	for mode in func shift; do for corner in slow fast typical; do \
		DB=$(BUILD)/final/$(DESIGN).odb SPEF=$(BUILD)/final/$(DESIGN)_$$corner.spef MODE=$$mode CORNER=$$corner \
		OUT=$(BUILD)/timing $(OPENROAD) flow/timing.tcl > $(BUILD)/timing/$${mode}_$$corner.log 2>&1 || exit 1; \
		grep -E "^(mode|worst slack|tns|sram output capacitance|scan_en to)" $(BUILD)/timing/$${mode}_$$corner.log; done; done

# Clock skew of core_clk and the read capture registers, at both corners.
skew: $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(BUILD)/timing
	status=0; for corner in slow fast; do \
		DB=$(BUILD)/final/$(DESIGN).odb SPEF=$(BUILD)/final/$(DESIGN)_$$corner.spef SDC=$(SDC) CORNER=$$corner \
		openroad -exit -no_splash scripts/clock_skew.tcl > $(BUILD)/timing/skew_$$corner.log 2>&1 || status=1; \
		grep -v "^\[" $(BUILD)/timing/skew_$$corner.log; \
	done; exit $$status

# Every chain of the netlist returns its scan_in at its scan_out exactly its length later.
scan-shift: $(BUILD)/final/$(DESIGN).odb
	scripts/scan_shift.sh $(BUILD)/final/$(DESIGN).v $(BUILD)/place/chains.txt

scan-shift-placed: $(BUILD)/place/$(DESIGN).odb
	scripts/scan_shift.sh $(BUILD)/place/$(DESIGN).v $(BUILD)/place/chains.txt

# The shift must fail on a netlist whose chain 3 skips its first flop.
check-scan-bad: $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(BUILD)/bad
	IN=$(BUILD)/place/$(DESIGN).v OUT=$(BUILD)/bad/$(DESIGN)_scan.v tclsh tests/cases/skip_scan_flop.tcl
	! scripts/scan_shift.sh $(BUILD)/bad/$(DESIGN)_scan.v $(BUILD)/place/chains.txt > $(BUILD)/bad/scan_shift.txt
	cat $(BUILD)/bad/scan_shift.txt
	grep -q "^FAIL chain 3 .* follows the input by" $(BUILD)/bad/scan_shift.txt

# Idle against full-load standard-cell power on the final netlist with its typical parasitics.
idle-power-final: $(BUILD)/final/$(DESIGN).odb
	OUT=$(BUILD)/power_final scripts/idle_power.sh $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN)_typical.spef

# HAND-OFF VIEWS
# What chip integration receives, all from the final database: the abstract, the netlists with and without
# supply pins, the SDC of each mode as timed after the clock tree, and the timing model and the extracted
# parasitics at each corner.
VIEWS = $(BUILD)/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_ss_100C_1v60 = slow
RC_tt_025C_1v80 = typical
RC_ff_n40C_1v95 = fast

.PHONY: views
views: $(BUILD)/final/$(DESIGN).odb $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
		$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(RC_$(corner)).spef)
	@cd $(VIEWS) && ls -l *.lef *.v *.sdc *.lib *.spef

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v &: $(BUILD)/final/$(DESIGN).odb flow/abstract.tcl flow/views.tcl
	@mkdir -p $(VIEWS)
	DB=$< OUT=$(VIEWS) $(OPENROAD) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 || (tail -20 $(VIEWS)/abstract.log; false)

# The reference pins of the port budgets are those that the SDC picks at the slow corner.
$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/final/$(DESIGN).odb flow/timing_model.tcl constraints/$(DESIGN)_%.sdc
	@mkdir -p $(VIEWS)
	DB=$< MODE=$* CORNER=ss_100C_1v60 CONSTRAINTS=$@ $(OPENROAD) flow/timing_model.tcl > $(VIEWS)/sdc_$*.log 2>&1 \
		|| (tail -20 $(VIEWS)/sdc_$*.log; false)

# The timing model of a corner: the block's port figures (flow/model_ports.tcl), the model as OpenSTA writes it
# (flow/timing_model.tcl), the same figures of that model, the model padded until it is no more optimistic than
# the block (flow/model_margin.tcl), and the check of the padded model's figures. The steps' files stay in
# views/model/.
MODEL_TCL = flow/timing_model.tcl flow/model_ports.tcl flow/model_margin.tcl $(SDC)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb $(MODEL_TCL)
	@mkdir -p $(VIEWS)/model
	VIEW=block CORNER=$* DB=$< SPEF=$(BUILD)/final/$(DESIGN)_$(RC_$*).spef TABLE=$(VIEWS)/model/block_$*.txt \
		$(OPENROAD) flow/model_ports.tcl > $(VIEWS)/model/block_$*.log 2>&1 || (tail -20 $(VIEWS)/model/block_$*.log; false)
	DB=$< SPEF=$(BUILD)/final/$(DESIGN)_$(RC_$*).spef MODE=func CORNER=$* PORTS=$(VIEWS)/model/block_$*.txt \
		MODEL=$(VIEWS)/model/raw_$*.lib $(OPENROAD) flow/timing_model.tcl \
		> $(VIEWS)/func_$*.log 2>&1 || (tail -20 $(VIEWS)/func_$*.log; false)
	@grep -E "^(mode|worst slack)" $(VIEWS)/func_$*.log
	VIEW=model CORNER=$* MODEL=$(VIEWS)/model/raw_$*.lib TABLE=$(VIEWS)/model/raw_$*.txt \
		sta -no_splash -exit flow/model_ports.tcl > $(VIEWS)/model/raw_$*.log 2>&1 || (tail -20 $(VIEWS)/model/raw_$*.log; false)
	tclsh flow/model_margin.tcl pad $(VIEWS)/model/block_$*.txt $(VIEWS)/model/raw_$*.txt $(VIEWS)/model/raw_$*.lib \
		$(VIEWS)/model/padded_$*.lib > $(VIEWS)/model/margins_$*.txt
	@tail -1 $(VIEWS)/model/margins_$*.txt
	VIEW=model CORNER=$* MODEL=$(VIEWS)/model/padded_$*.lib TABLE=$(VIEWS)/model/padded_$*.txt \
		sta -no_splash -exit flow/model_ports.tcl > $(VIEWS)/model/padded_$*.log 2>&1 || (tail -20 $(VIEWS)/model/padded_$*.log; false)
	tclsh flow/model_margin.tcl check $(VIEWS)/model/block_$*.txt $(VIEWS)/model/padded_$*.txt \
		> $(VIEWS)/model/check_$*.txt || (cat $(VIEWS)/model/check_$*.txt; false)
	@tail -1 $(VIEWS)/model/check_$*.txt
	cp $(VIEWS)/model/padded_$*.lib $@

# The model check passes the padded model's figures and fails those of the model as written (fixtures).
.PHONY: check-model-tables
check-model-tables:
	mkdir -p $(BUILD)/bad
	tclsh flow/model_margin.tcl check tests/cases/model_block.txt tests/cases/model_padded.txt
	! tclsh flow/model_margin.tcl check tests/cases/model_block.txt tests/cases/model_raw.txt > $(BUILD)/bad/model_tables.txt
	cat $(BUILD)/bad/model_tables.txt
	grep -q "^FAIL spike_valid setup_rise: model" $(BUILD)/bad/model_tables.txt
	grep -q "^FAIL model more optimistic than the block" $(BUILD)/bad/model_tables.txt

# The model check must fail on the model as OpenSTA writes it, whose setup and hold arcs lack the derates.
.PHONY: check-model-bad
check-model-bad: $(VIEWS)/$(DESIGN)_ss_100C_1v60.lib
	mkdir -p $(BUILD)/bad
	! tclsh flow/model_margin.tcl check $(VIEWS)/model/block_ss_100C_1v60.txt $(VIEWS)/model/raw_ss_100C_1v60.txt \
		> $(BUILD)/bad/check_model.txt
	grep -q "^FAIL model more optimistic than the block" $(BUILD)/bad/check_model.txt

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final/$(DESIGN)_$*.spef $@

# SIGN-OFF
# Every stage from a clean checkout to GDS, the sign-off command, then the project's own checks. Each check
# runs even when an earlier one fails, and the target fails if any did.
signoff: $(BUILD)/final/$(DESIGN).gds signoff/$(DESIGN).power.toml
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) timing || status=1; \
	$(MAKE) skew || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) idle-power-final || status=1; \
	scripts/reset_xcheck.sh || status=1; \
	exit $$status

# CI
# The function checks and the flow run side by side: mutants on 4 cores, the flow on THREADS.
ci:
	$(MAKE) -j2 ci-function ci-placed

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function
	$(MAKE) check-latency-probe

# Constraints and taps of the placed database, in both modes at every corner.
ci-placed: ci-flow
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).odb --out build/signoff/early

# Setup through placement, then the constraints in both modes, the macros, the supply pins and the floorplan.
ci-flow: $(BUILD)/place/$(DESIGN).odb
	DB=$< SDC=$(SDC) $(OPENROAD) flow/checks.tcl
	DB=$< SDC=$(SHIFT_SDC) $(OPENROAD) flow/checks.tcl
	$(MAKE) check-floorplan
	$(MAKE) scan-shift-placed
	$(MAKE) check-model-tables

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	DB=$< FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with the root bank flipped.
check-floorplan-bad: $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(BUILD)/bad
	IN=$< OUT=$(BUILD)/bad/$(DESIGN).odb $(OPENROAD) tests/cases/flip_macro.tcl
	! DB=$(BUILD)/bad/$(DESIGN).odb FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb \
		$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with event_valid and event_ready swapped, and name the swap.
check-pins-bad: $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(BUILD)/bad
	IN=$< OUT=$(BUILD)/bad/$(DESIGN)_pins.odb $(OPENROAD) tests/cases/swap_pins.tcl
	! DB=$(BUILD)/bad/$(DESIGN)_pins.odb FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/bad/check_pins.txt
	cat $(BUILD)/bad/check_pins.txt
	grep -q "^FAIL pin edges" $(BUILD)/bad/check_pins.txt
	grep -q "east edge, place 42: event_ready, where the pin order has event_valid" $(BUILD)/bad/check_pins.txt

# The build must stop on a netlist that holds a withdrawn macro.
check-withdrawn-macro: $(KIT)/macros.txt
	! tclsh flow/macro_check.tcl $(KIT) tests/cases/withdrawn_macro.v

# BENCH ON A BAD NETLIST
# Sign-off's gate-level runs must fail on a final netlist whose scan_out[3] is not gated by scan_mode.
.PHONY: check-scan-out-bad

check-scan-out-bad: $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(BUILD)/scan_out_bad
	IN=$< OUT=$(BUILD)/scan_out_bad/$(DESIGN).odb $(OPENROAD) tests/cases/ungate_scan_out.tcl \
		> $(BUILD)/scan_out_bad/log.txt 2>&1 || (tail -20 $(BUILD)/scan_out_bad/log.txt; false)
	! signoff run signoff/$(DESIGN).toml --only gatesim -D stage=scan_out_bad -j $(THREADS) \
		--out $(BUILD)/scan_out_bad/signoff > $(BUILD)/scan_out_bad/gatesim.txt
	cat $(BUILD)/scan_out_bad/gatesim.txt
	for run in core_reset reg_reset; do \
		grep -H "scan_out is 08 in functional mode" $(BUILD)/scan_out_bad/signoff/gatesim/final/run.test=$$run.seed1.log \
			|| exit 1; \
	done

# BENCH ON BAD RTL
# Each patch in tests/cases/bad_rtl breaks one rule of the RTL and names the bench run that must catch it and
# the messages that run must print. The script patches a copy of rtl/ under BENCH_BAD, builds the bench on it
# with Verilator and runs it; the target passes only if every patched run fails with its messages.
BENCH_BAD ?= $(BUILD)/bench_bad

.PHONY: check-bench-bad
check-bench-bad:
	scripts/bench_bad.sh $(BENCH_BAD) tests/cases/bad_rtl/*.patch

# LATENCY FROM INSIDE
# The latency run under tb/latency_probe_tb.sv, which reads the insert issue, the extract request and issue and
# the egress register load off the RTL and holds them against the edges that the port sweeps locate.
LATENCY_PROBE ?= $(BUILD)/latency_probe

.PHONY: check-latency-probe
check-latency-probe:
	scripts/bench_build.sh latency_probe_tb $(LATENCY_PROBE) rtl tb/latency_probe_tb.sv
	$(LATENCY_PROBE)/obj/bench +test=latency +period_ns=13.333 > $(LATENCY_PROBE)/run.log 2>&1 || true
	grep -E "^(acceptance parity|probe|PROBE|BENCH)|FIGURE .*_latency" $(LATENCY_PROBE)/run.log
	grep -q "^PROBE PASS" $(LATENCY_PROBE)/run.log
	grep -q "^BENCH PASS" $(LATENCY_PROBE)/run.log

# Idle against full-load standard-cell power on the synthesized netlist (typical corner, no clock tree).
idle-power: $(BUILD)/synth/$(DESIGN).v
	OUT=$(BUILD)/power scripts/idle_power.sh $<

model:
	model/murphi/run.sh

clean:
	rm -rf $(BUILD)

FORCE:

.DELETE_ON_ERROR:
