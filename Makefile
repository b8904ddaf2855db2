DESIGN = rubythroat
BUILD = build/$(DESIGN)
THREADS ?= 8
NEURONS ?=
PLACE_DENSITY ?= 0.60
RTL ?= $(sort $(wildcard rtl/*.v))
SDC = constraints/$(DESIGN)_func.sdc
SHIFT_SDC = constraints/$(DESIGN)_shift.sdc
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export KIT = $(BUILD)/kit
export THREADS
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

OPENROAD = /usr/bin/time -f "elapsed %e s, %M kB" openroad -exit -no_splash

.PHONY: all setup synth floorplan pdn place groute ci ci-function ci-placed ci-flow check-floorplan \
	check-floorplan-bad check-withdrawn-macro idle-power model clean FORCE

all: groute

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
	$(call stamp,flow/floorplan.tcl flow/views.tcl $(BUILD)/synth/$(DESIGN).v $(KIT_FILES))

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

# PLACEMENT
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,flow/place.tcl flow/views.tcl flow/rc.tcl $(SDC) $(BUILD)/pdn/$(DESIGN).odb,DENSITY=$(PLACE_DENSITY))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	IN=$(BUILD)/pdn/$(DESIGN).odb OUT=$(BUILD)/place SDC=$(SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
		$(OPENROAD) flow/place.tcl > $(BUILD)/place/log.txt 2>&1 || (tail -20 $(BUILD)/place/log.txt; false)
	@grep -E "^(worst slack|tns)" $(BUILD)/place/log.txt

# GLOBAL ROUTE
groute: $(BUILD)/groute/$(DESIGN).odb

$(BUILD)/groute/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,flow/groute.tcl flow/views.tcl flow/rc.tcl $(SDC) $(BUILD)/place/$(DESIGN).odb)

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha
	IN=$(BUILD)/place/$(DESIGN).odb OUT=$(BUILD)/groute SDC=$(SDC) $(OPENROAD) flow/groute.tcl \
		> $(BUILD)/groute/log.txt 2>&1 || (tail -20 $(BUILD)/groute/log.txt; false)
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/groute/log.txt
	@grep -E "^(worst slack|tns)" $(BUILD)/groute/log.txt
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/groute/log.txt | grep -q "^Total .* 0$$" \
		|| (echo "global route overflows"; false)

# CI
# The function checks and the flow run side by side: mutants on 4 cores, the flow on THREADS.
ci:
	$(MAKE) -j2 ci-function ci-placed

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Constraints and taps of the placed database, in both modes at every corner.
ci-placed: ci-flow
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).odb --out build/signoff/early

# Setup through placement, then the constraints in both modes, the macros, the supply pins and the floorplan.
ci-flow: $(BUILD)/place/$(DESIGN).odb
	DB=$< SDC=$(SDC) $(OPENROAD) flow/checks.tcl
	DB=$< SDC=$(SHIFT_SDC) $(OPENROAD) flow/checks.tcl
	$(MAKE) check-floorplan

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	DB=$< FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with the root bank flipped.
check-floorplan-bad: $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(BUILD)/bad
	IN=$< OUT=$(BUILD)/bad/$(DESIGN).odb $(OPENROAD) tests/cases/flip_macro.tcl
	! DB=$(BUILD)/bad/$(DESIGN).odb FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb \
		$(OPENROAD) scripts/check_floorplan.tcl

# The build must stop on a netlist that holds a withdrawn macro.
check-withdrawn-macro: $(KIT)/macros.txt
	! tclsh flow/macro_check.tcl $(KIT) tests/cases/withdrawn_macro.v

# Idle against full-load standard-cell power on the synthesized netlist (typical corner, no clock tree).
idle-power: $(BUILD)/synth/$(DESIGN).v
	OUT=$(BUILD)/power scripts/idle_power.sh $<

model:
	model/murphi/run.sh

clean:
	rm -rf $(BUILD)

FORCE:

.DELETE_ON_ERROR:
