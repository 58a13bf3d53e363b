# Llanes-DRU build

THREADS ?= 4
BUILD_DIR ?= build/dru
PYTHON ?= python3

DESIGN := dru
RTL := $(sort $(wildcard rtl/*.sv))
SETUP_DIR := $(BUILD_DIR)/setup
SETUP_TCL := $(abspath $(SETUP_DIR))/setup.tcl
SYNTH_DIR := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR := $(BUILD_DIR)/place

include tools/tools.mk

# Variables that the layout scripts read
export SETUP_TCL THREADS
export FLOW_CONFIG := flow/config.tcl
export SDC := constraints/func.sdc

.PHONY: all setup synth floorplan place picture check ci clean FORCE
all: place

# Stage stamps
# A stamp lists the sha256 of a stage's input files and the settings of its
# arrays in flow/config.tcl. It is rewritten only when that content changes,
# so a stage reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(1); grep -E '^set ($(2))\(' flow/config.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Technology set-up
setup: $(SETUP_DIR)/setup.tcl
$(SETUP_DIR)/inputs.sha256: flow/setup.py FORCE
	$(call stamp,$(shell $(PYTHON) flow/setup.py --inputs),flow)
$(SETUP_DIR)/setup.tcl: $(SETUP_DIR)/inputs.sha256
	$(PYTHON) flow/setup.py $(SETUP_DIR)

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v
$(SYNTH_DIR)/inputs.sha256: $(RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,flow|synth)
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/synth.log

# Floorplan, taps, power grid and scan flops
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).odb
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN).v flow/load.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
		constraints/func.sdc tools/tools.mk $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,flow|floorplan|pdn)
$(FLOORPLAN_DIR)/$(DESIGN).odb: $(FLOORPLAN_DIR)/inputs.sha256
	NETLIST=$(SYNTH_DIR)/$(DESIGN).v STAGE_DIR=$(FLOORPLAN_DIR) \
		$(PNR_CMD) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E '^floorplan: (cells|core)' $(FLOORPLAN_DIR)/floorplan.log

# Global placement, design repair and detailed placement
place: $(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/$(DESIGN).png
$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/$(DESIGN).odb flow/load.tcl flow/place.tcl \
		constraints/func.sdc tools/tools.mk $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,flow|place)
$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.sha256
	DATABASE=$(FLOORPLAN_DIR)/$(DESIGN).odb STAGE_DIR=$(PLACE_DIR) \
		$(PNR_CMD) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^place: ' $(PLACE_DIR)/place.log

# Picture of the placed layout
picture: $(PLACE_DIR)/$(DESIGN).png
$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DIR)/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/$(DESIGN).def PICTURE_PNG=$@ \
		$(PICTURE_CMD) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# Floorplan and scan targets on the placed design
check: $(PLACE_DIR)/$(DESIGN).odb
	$(PYTHON) flow/check_floorplan.py --setup $(SETUP_DIR)/setup.json --config flow/config.tcl \
		--def $(PLACE_DIR)/$(DESIGN).def --floorplan-log $(FLOORPLAN_DIR)/floorplan.log

ci: place check

clean:
	rm -rf $(SETUP_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR)
