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

# Cells and area by unit, from a second synthesis that keeps the modules
UNIT_DIR := $(BUILD_DIR)/units
unit-table: $(SYNTH_DIR)/$(DESIGN).v
	@mkdir -p $(UNIT_DIR)
	$(UNIT_SYNTH_CMD) > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/unit_table.py --report $(UNIT_DIR)/cells.rpt --netlist $(SYNTH_DIR)/$(DESIGN).v \
		--setup $(SETUP_DIR)/setup.json --flat-cells $$(awk '$$1 == "cells" {print $$2}' $(SYNTH_DIR)/results.rpt) \
		--expand dru_labeler > $(UNIT_DIR)/unit_table.rst
	@echo "unit-table: written $(UNIT_DIR)/unit_table.rst"
.PHONY: unit-table

# Floorplan, taps, power grid and scan flops
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).odb
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN).v flow/load.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
		flow/checks.tcl constraints/func.sdc tools/tools.mk $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,flow|floorplan|pdn)
$(FLOORPLAN_DIR)/$(DESIGN).odb: $(FLOORPLAN_DIR)/inputs.sha256
	NETLIST=$(SYNTH_DIR)/$(DESIGN).v STAGE_DIR=$(FLOORPLAN_DIR) \
		$(PNR_CMD) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E '^floorplan: (cells|core)' $(FLOORPLAN_DIR)/floorplan.log

# Global placement, design repair and detailed placement
place: $(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/$(DESIGN).png
$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/$(DESIGN).odb flow/load.tcl flow/place.tcl flow/spares.tcl flow/checks.tcl \
		constraints/func.sdc tools/tools.mk $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,flow|place|spare|floorplan)
$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.sha256
	DATABASE=$(FLOORPLAN_DIR)/$(DESIGN).odb STAGE_DIR=$(PLACE_DIR) \
		$(PNR_CMD) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^place: ' $(PLACE_DIR)/place.log

# Picture of the placed layout
picture: $(PLACE_DIR)/$(DESIGN).png
$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DIR)/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/$(DESIGN).def PICTURE_PNG=$@ \
		$(PICTURE_CMD) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# Floorplan and scan check of the placed design; make check-util judges the
# utilization
check: $(PLACE_DIR)/$(DESIGN).odb
	$(PYTHON) flow/check_floorplan.py --setup $(SETUP_DIR)/setup.json --config flow/config.tcl \
		--def $(PLACE_DIR)/$(DESIGN).def

# Equivalence of the placed netlist with the RTL
.PHONY: equiv early
define prove_equiv
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_INPUTS)
	$(EQUIV_REF_CMD) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(EQUIV_NETLIST_CMD)
	$(EQUIV_HINTS_CMD)
	$(EQUIV_JOB_CMD)
	$(EQUIV_CMD) > $(EQUIV_DIR)/equiv.log 2>&1 || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@grep -h 'Verdict:' $(EQUIV_DIR)/equiv.log
endef
equiv: $(PLACE_DIR)/$(DESIGN).odb
	$(prove_equiv)

# Constraints and taps of the placed design, judged before the clock tree
CI_SIGNOFF_DIR ?= build/signoff
EARLY_THREADS ?= 4
early: $(PLACE_DIR)/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/$(DESIGN).def -j $(EARLY_THREADS) \
		--out $(CI_SIGNOFF_DIR)/ci-early | tee $(BUILD_DIR)/early.log
	@grep -q '^SIGNOFF PARTIAL' $(BUILD_DIR)/early.log

# Continuous integration
# Every step runs in turn and the first failure stops the run, unless
# tb/pending lists the step's name. The flow is held to 4 threads, so
# that the whole run takes about 20 minutes. The last step runs the ECO's
# patched bench on its patched copy.
FUNCTION_THREADS ?= 8
CI_MAKE = $(MAKE) --no-print-directory THREADS=4
ci:
	@bash flow/ci.sh \
		function "signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(FUNCTION_THREADS) --out $(CI_SIGNOFF_DIR)/ci-function" \
		model "$(PYTHON) model/test_model.py" \
		flow "$(CI_MAKE) place" \
		rdc "$(CI_MAKE) check-rdc" \
		equiv "$(CI_MAKE) equiv" \
		early "$(CI_MAKE) early" \
		check "$(CI_MAKE) check" \
		check-util "$(CI_MAKE) check-util" \
		eco-bench "$(CI_MAKE) eco-source && signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench -j $(FUNCTION_THREADS) --out $(CI_SIGNOFF_DIR)/ci-eco"

# Clock tree, routing and final layout
CTS_DIR := $(BUILD_DIR)/cts
ROUTE_DIR := $(BUILD_DIR)/route
ECO_DIR := $(BUILD_DIR)/eco
FINAL_DIR := $(BUILD_DIR)/final
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
ROUTE_THREADS ?= 8
SIGNOFF_THREADS ?= 8
export ROUTE_THREADS
.PHONY: cts route eco final signoff

# Scan chains, clock trees and timing repair
cts: $(CTS_DIR)/$(DESIGN).odb
$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/$(DESIGN).odb flow/load.tcl flow/cts.tcl flow/scan_stitch.tcl \
		constraints/func.sdc tools/tools.mk $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,flow|scan|cts)
$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.sha256
	DATABASE=$(PLACE_DIR)/$(DESIGN).odb STAGE_DIR=$(CTS_DIR) \
		$(PNR_CMD) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E '^cts: (WNS|.* mean latency)' $(CTS_DIR)/cts.log

# Global routing, repair on the global routes, fill and detailed routing
route: $(ROUTE_DIR)/$(DESIGN).odb
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/$(DESIGN).odb flow/load.tcl flow/route.tcl \
		constraints/func.sdc tools/tools.mk $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,flow|cts|route|groute|droute)
$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/inputs.sha256
	DATABASE=$(CTS_DIR)/$(DESIGN).odb STAGE_DIR=$(ROUTE_DIR) \
		$(PNR_CMD) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E '^route: (global route WNS|after repair|detailed route done)|GRT-9010|GRT-9011' $(ROUTE_DIR)/route.log

# Maps of placement density, units and routing use of the routed layout
maps: $(ROUTE_DIR)/$(DESIGN).odb
	$(PYTHON) flow/layout_maps.py --setup $(SETUP_DIR)/setup.json --placed $(PLACE_DIR)/$(DESIGN).def \
		--routed $(ROUTE_DIR)/$(DESIGN).def --congestion $(ROUTE_DIR)/congestion.rpt --out $(BUILD_DIR)/maps \
		--name "$(LAYOUT)"
.PHONY: maps

# Register bits by unit and clock, with their load rates on the workload
POWER_DIR := $(BUILD_DIR)/power
register-table: $(SYNTH_DIR)/$(DESIGN).v
	@mkdir -p $(POWER_DIR)
	$(PYTHON) flow/register_table.py --design design.json --models $(MACRO_MODELS) --kit-model $(KIT_SEQ_MODEL) \
		--builder "$(COVERAGE_BENCH_CMD)" --work $(POWER_DIR) --netlist $(SYNTH_DIR)/$(DESIGN).v --threads $(THREADS)
.PHONY: register-table

# Power of the workload by group and by unit, from a sign-off run's power check
# POWER_RUN is the run's folder and LAYOUT names the layout in the table.
POWER_RUN ?= $(SIGNOFF_DIR)
power-table:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) flow/power_table.py --report $(POWER_RUN)/report.json --instances $(POWER_RUN)/power/instances.tsv \
		--netlist $(POWER_RUN)/layout/final.v --activity $(POWER_RUN)/activity/activity.tcl \
		--limits signoff/$(DESIGN).limits.toml --liberty $(wildcard $(SETUP_DIR)/lib/typical/*.lib) \
		$(wildcard $(SETUP_DIR)/lib/macro/*.lib) --run "$(LAYOUT)" --out $(POWER_DIR)/power_table.rst
.PHONY: power-table

# Spare cells by kind and by cluster, with the distance from the logic to
# the nearest spare of each kind. LAYOUT names the layout in the table.
SPARE_DIR ?= $(BUILD_DIR)/spares
SPARE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
spare-table:
	@mkdir -p $(SPARE_DIR)
	$(PYTHON) flow/spare_table.py --def $(SPARE_DEF) --setup $(SETUP_DIR)/setup.json --config $(FLOW_CONFIG) \
		--chains $(CTS_DIR)/scan_chains.tsv --run "$(LAYOUT)" --out $(SPARE_DIR)/spare_table.rst
.PHONY: spare-table

# Repair of the routed layout on extracted parasitics, and its report
eco: $(ECO_DIR)/$(DESIGN).odb
$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/$(DESIGN).odb flow/load.tcl flow/eco.tcl \
		constraints/func.sdc tools/tools.mk $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,flow|droute|eco)
# A kept routed database is copied with its old date, so date the output
# after the stage, or make would run it again
$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/inputs.sha256
	DATABASE=$(ROUTE_DIR)/$(DESIGN).odb STAGE_DIR=$(ECO_DIR) \
		$(PNR_CMD) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@touch $@
	@grep -E '^eco: (before|after|repairing|[0-9]+ cells|detailed route done|repair|nothing)' $(ECO_DIR)/eco.log

# Trial of a metal-only change on a copy of the final database: an
# inverter pair from the spares ahead of a register
ECO_TRIAL_DIR := $(BUILD_DIR)/eco_trial
metal-eco-trial:
	@test -f $(FINAL_DIR)/$(DESIGN).odb || { echo "metal-eco-trial: FAIL missing $(FINAL_DIR)/$(DESIGN).odb"; exit 1; }
	@mkdir -p $(ECO_TRIAL_DIR)
	DATABASE=$(FINAL_DIR)/$(DESIGN).odb STAGE_DIR=$(ECO_TRIAL_DIR) ECO_CHANGE=flow/eco_trial.tcl \
		$(PNR_CMD) flow/metal_eco.tcl > $(ECO_TRIAL_DIR)/metal_eco.log 2>&1 || { tail -20 $(ECO_TRIAL_DIR)/metal_eco.log; exit 1; }
	@grep -E '^(metal eco|eco trial):' $(ECO_TRIAL_DIR)/metal_eco.log
	sed -e '1a name = "$(DESIGN)-eco-trial"' -e 's|^def = .*|def = "$(ECO_TRIAL_DIR)/$(DESIGN).def"|' signoff/$(DESIGN).toml \
		> $(ECO_TRIAL_DIR)/frozen.toml
	printf '\n[frozen]\nstart = "%s"\nkeep = [%s]\nlayers = ["M8", "V7", "V8", "M9"]\n' $(FINAL_DIR)/$(DESIGN).def \
		'"ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"' >> $(ECO_TRIAL_DIR)/frozen.toml
	signoff run $(ECO_TRIAL_DIR)/frozen.toml --only frozen -v --out $(CI_SIGNOFF_DIR)/eco-trial | tee $(ECO_TRIAL_DIR)/frozen.log
	@grep -q '^PASS  frozen' $(ECO_TRIAL_DIR)/frozen.log
.PHONY: metal-eco-trial

# Final DEF, netlist, GDS and picture, with the worst paths and clock
# latencies of each corner
final: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).png
$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/$(DESIGN).odb flow/load.tcl flow/final.tcl \
		constraints/func.sdc tools/tools.mk $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,flow|droute)
$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DIR)/inputs.sha256
	DATABASE=$(ECO_DIR)/$(DESIGN).odb STAGE_DIR=$(FINAL_DIR) \
		$(PNR_CMD) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 || { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	@grep -E '^final: (extracted|clk_)' $(FINAL_DIR)/final.log

# The technology file names the LEF views from the DEF's folder, so that
# KLayout finds them when it reads the DEF
GDS_LEFS = $(SETUP_DIR)/lef/asap7_tech.lef $(filter-out %/asap7_tech.lef,$(sort $(wildcard $(SETUP_DIR)/lef/*.lef)))
$(FINAL_DIR)/klayout.lyt: $(FINAL_DIR)/$(DESIGN).def
	$(GDS_TECH_CMD) --output $@ --lef-files $(GDS_LEFS) --reference-dir $(FINAL_DIR)
$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/klayout.lyt
	$(GDS_CMD) -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
		-rd in_files="$(sort $(wildcard $(SETUP_DIR)/gds/*.gds))" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(FINAL_DIR)/klayout.lyt -rd out_file=$@ > $(FINAL_DIR)/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING.*ignored' $(FINAL_DIR)/gds.log || true
$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DIR)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$@ \
		$(PICTURE_CMD) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# Hand-off views: GDS, netlist, abstract LEF, and Liberty and SPEF at each
# corner, with plain constraints of each mode at each corner
# The timing model is written without the input driver, which belongs to the
# level above, and from one corner a session.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
.PHONY: views release-views
# $(1) is the layout's folder and $(2) the views' folder
define write_views
	@mkdir -p $(2)
	grep -v '^set_driving_cell' constraints/func.sdc > $(2)/timing_model.sdc
	@! grep -n 'set_driving_cell' $(2)/timing_model.sdc || { echo "views: a driving cell is left in the timing model's constraints"; exit 1; }
	for corner in $(VIEW_CORNERS); do \
		DATABASE=$(1)/$(DESIGN).odb STAGE_DIR=$(2) CORNER=$$corner VIEW_SDC=$(2)/timing_model.sdc \
			$(PNR_CMD) flow/views.tcl > $(2)/views_$$corner.log 2>&1 || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
		for mode in $(VIEW_MODES); do \
			DATABASE=$(1)/$(DESIGN).odb STAGE_DIR=$(2) CORNER=$$corner MODE=$$mode SDC=constraints/$$mode.sdc \
				SPEF=$(2)/$(DESIGN).$$corner.spef HANDOFF_SDC=$(2)/$(DESIGN).$$mode.$$corner.sdc \
				$(PNR_CMD) flow/handoff_sdc.tcl > $(2)/sdc_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(2)/sdc_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	cp $(1)/$(DESIGN).gds $(1)/$(DESIGN).v $(2)/
	@ls $(2)
endef
views: $(FINAL_DIR)/$(DESIGN).gds
	$(call write_views,$(FINAL_DIR),$(VIEWS_DIR))

# Copy the abstract and the timing models of the release's layout, the ECO
# layout since release 1.5, into views/ for the hand-off. Both sign-offs
# compare the copies with those in their build folders.
release-views: eco-views
	@mkdir -p views
	cp $(E1_VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(E1_VIEWS_DIR)/$(DESIGN).$(corner).lib) views/

# ECO E1 of release 1.5 on the final layout of release 1.4
# The patch goes onto a copy of the RTL, model, testbench and cases, and the
# cases of the copy are generated again from the patched model.
E1_DIR := $(BUILD_DIR)/e1
E1_SRC := $(E1_DIR)/src
E1_PATCH := eco/border_speckle.patch
E1_RTL := $(patsubst rtl/%,$(E1_SRC)/rtl/%,$(RTL))
E1_SYNTH_DIR := $(E1_DIR)/synth
E1_CONE_DIR := $(E1_DIR)/cone
E1_LAYOUT_DIR := $(E1_DIR)/layout
E1_VIEWS_DIR := $(E1_DIR)/views
E1_SIGNOFF_DIR ?= build/signoff/$(DESIGN)-eco
E1_THREADS := 6
.PHONY: eco-source eco-synth eco-plan eco-layout eco-views eco-equiv

eco-source: $(E1_DIR)/design.json
$(E1_DIR)/source.sha256: $(E1_PATCH) $(RTL) tb/dru_tb.sv $(wildcard model/*.py) tests/cases/README.rst design.json \
		eco/source_copy.py FORCE
	$(call stamp,,eco)
$(E1_DIR)/design.json: $(E1_DIR)/source.sha256
	rm -rf $(E1_SRC)
	@mkdir -p $(E1_SRC)/tests/cases
	cp -r rtl tb model design.json $(E1_SRC)/
	cp tests/cases/README.rst $(E1_SRC)/tests/cases/
	patch -p1 -s -d $(E1_SRC) < $(E1_PATCH)
	cd $(E1_SRC) && $(PYTHON) model/gen_cases.py > ../gen_cases.log 2>&1 || { tail -20 ../gen_cases.log; exit 1; }
	$(PYTHON) eco/source_copy.py --copy $(E1_SRC) --out $@

# Release 1.4's bench with its cases on the patched RTL, whose runs fail, and
# the proof that the patched cases differ from release 1.4's only in the
# speckle bit of border regions below S, each run's failure among them
eco-compare: $(E1_DIR)/design.json
	$(PYTHON) eco/locked_bench.py --design design.json --rtl-from $(E1_DIR)/design.json \
		--models $(MACRO_MODELS) $(KIT_SEQ_MODEL) --builder "$(RTL_BENCH_CMD)" --work $(E1_DIR)/locked --jobs $(THREADS)
	$(PYTHON) eco/compare_cases.py tests/cases $(E1_SRC)/tests/cases --bench-log $(E1_DIR)/locked/run_*.log
.PHONY: eco-compare

# Patched RTL with the release's synthesis settings
eco-synth: $(E1_SYNTH_DIR)/$(DESIGN).v
$(E1_SYNTH_DIR)/inputs.sha256: $(E1_DIR)/design.json tools/synth.tcl tools/tools.mk constraints/func.sdc \
		$(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(E1_RTL) $(SETUP_DIR)/views.sha256,flow|synth)
$(E1_SYNTH_DIR)/$(DESIGN).v: $(E1_SYNTH_DIR)/inputs.sha256
	$(E1_SYNTH_CMD) > $(E1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(E1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(E1_SYNTH_DIR)/synth.log

# The changed cone alone on the spare kinds, and its spares in the base layout
eco-plan: $(E1_CONE_DIR)/plan.tsv
$(E1_CONE_DIR)/inputs.sha256: eco/border_cone.sv eco/border_cone.sdc eco/border_cone.bind eco/spare_map.py \
		tools/cone_synth.tcl tools/tools.mk $(FINAL_DIR)/$(DESIGN).def $(SETUP_DIR)/setup.tcl FORCE
	$(call stamp,$(SETUP_DIR)/views.sha256,synth|spare)
$(E1_CONE_DIR)/plan.tsv: $(E1_CONE_DIR)/inputs.sha256
	$(CONE_SYNTH_CMD) > $(E1_CONE_DIR)/synth.log 2>&1 || { tail -20 $(E1_CONE_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|worst slack) ' $(E1_CONE_DIR)/synth.log
	$(PYTHON) eco/spare_map.py --cone $(E1_CONE_DIR)/border_cone.v --def $(FINAL_DIR)/$(DESIGN).def \
		--bind eco/border_cone.bind --liberty $(sort $(wildcard $(SETUP_DIR)/lib/slow/*.lib)) \
		$(sort $(wildcard $(SETUP_DIR)/lib/macro/*.lib)) --arrival use_context=130 use_config=130 speckle_term=240 \
		--budget 770 --out $@ > $(E1_CONE_DIR)/spare_map.log 2>&1 || { tail -20 $(E1_CONE_DIR)/spare_map.log; exit 1; }
	@grep -E 'spares in|estimated worst' $(E1_CONE_DIR)/spare_map.log

# Metal-only change of the final database, its GDS and picture
# The router runs at a thread count of its own, so that the change repeats
# exactly whatever the caller's count.
eco-layout: $(E1_LAYOUT_DIR)/$(DESIGN).gds $(E1_LAYOUT_DIR)/$(DESIGN).png
$(E1_LAYOUT_DIR)/inputs.sha256: $(FINAL_DIR)/$(DESIGN).def $(E1_CONE_DIR)/plan.tsv flow/load.tcl flow/metal_eco.tcl \
		eco/border_speckle.tcl constraints/func.sdc tools/tools.mk $(SETUP_DIR)/setup.tcl $(E1_LAYOUT_DIR)/threads FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).odb $(SETUP_DIR)/views.sha256,flow|droute)
$(E1_LAYOUT_DIR)/threads: FORCE
	@mkdir -p $(@D)
	@echo $(E1_THREADS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(E1_LAYOUT_DIR)/$(DESIGN).def: $(E1_LAYOUT_DIR)/inputs.sha256
	DATABASE=$(FINAL_DIR)/$(DESIGN).odb STAGE_DIR=$(E1_LAYOUT_DIR) ECO_CHANGE=eco/border_speckle.tcl \
		ECO_PLAN=$(E1_CONE_DIR)/plan.tsv THREADS=$(E1_THREADS) ROUTE_THREADS=$(E1_THREADS) $(PNR_CMD) flow/metal_eco.tcl > $(E1_LAYOUT_DIR)/metal_eco.log 2>&1 \
		|| { tail -20 $(E1_LAYOUT_DIR)/metal_eco.log; exit 1; }
	@grep -E '^(metal eco: (before|after|detailed|[0-9]+ antenna|every)|border eco: (before|after))' $(E1_LAYOUT_DIR)/metal_eco.log
$(E1_LAYOUT_DIR)/klayout.lyt: $(E1_LAYOUT_DIR)/$(DESIGN).def
	$(GDS_TECH_CMD) --output $@ --lef-files $(GDS_LEFS) --reference-dir $(E1_LAYOUT_DIR)
$(E1_LAYOUT_DIR)/$(DESIGN).gds: $(E1_LAYOUT_DIR)/$(DESIGN).def $(E1_LAYOUT_DIR)/klayout.lyt
	$(GDS_CMD) -rd design_name=$(DESIGN) -rd in_def=$(E1_LAYOUT_DIR)/$(DESIGN).def \
		-rd in_files="$(sort $(wildcard $(SETUP_DIR)/gds/*.gds))" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(E1_LAYOUT_DIR)/klayout.lyt -rd out_file=$@ > $(E1_LAYOUT_DIR)/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(E1_LAYOUT_DIR)/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING.*ignored' $(E1_LAYOUT_DIR)/gds.log || true
$(E1_LAYOUT_DIR)/$(DESIGN).png: $(E1_LAYOUT_DIR)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$(E1_LAYOUT_DIR)/$(DESIGN).def PICTURE_PNG=$@ \
		$(PICTURE_CMD) flow/picture.tcl > $(E1_LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(E1_LAYOUT_DIR)/picture.log; exit 1; }

# Map of the ECO layout: its changed nets and used spares over the base
eco-map: $(E1_LAYOUT_DIR)/$(DESIGN).def
	$(PYTHON) flow/layout_maps.py --setup $(SETUP_DIR)/setup.json --routed $(E1_LAYOUT_DIR)/$(DESIGN).def \
		--eco-base $(FINAL_DIR)/$(DESIGN).def --eco-plan $(E1_CONE_DIR)/plan.tsv --maps eco \
		--out $(E1_DIR)/maps --eco-png e1-eco.png --name "E1 on F25" --scale 3
.PHONY: eco-map

# Slack of the patch path and the worst paths of E1 and of the base layout,
# each with its own sign-off's parasitics, one corner a session. The pin is
# the one that the change script names in its log. Run after both sign-offs.
E1_PATH_DIR := $(E1_DIR)/paths
eco-path:
	@mkdir -p $(E1_PATH_DIR)
	@pin=$$(sed -n 's/^border eco: \([^ ]*\) takes the border gate.*/\1/p' $(E1_LAYOUT_DIR)/metal_eco.log); \
	test -n "$$pin" || { echo "eco-path: no border gate named in $(E1_LAYOUT_DIR)/metal_eco.log"; exit 1; }; \
	for corner in slow:SS fast:FF; do \
		for layout in e1:$(E1_LAYOUT_DIR):$(E1_SIGNOFF_DIR) f25:$(FINAL_DIR):$(SIGNOFF_DIR); do \
			set -- $$(echo $$layout | tr : ' '); \
			test -s $$3/parasitics/$${corner##*:}.spef || { echo "eco-path: no $$3/parasitics/$${corner##*:}.spef"; exit 1; }; \
			DATABASE=$$2/$(DESIGN).odb STAGE_DIR=$(E1_PATH_DIR)/$$1 CORNER=$${corner%%:*} PATCH_PIN=$$pin \
				SPEF=$$3/parasitics/$${corner##*:}.spef $(PNR_CMD) flow/patch_path.tcl \
				> $(E1_PATH_DIR)/$$1_$${corner%%:*}.log 2>&1 || { tail -5 $(E1_PATH_DIR)/$$1_$${corner%%:*}.log; exit 1; }; \
			grep '^patch path: ' $(E1_PATH_DIR)/$$1_$${corner%%:*}.log; \
		done; \
	done
.PHONY: eco-path

# Hand-off views of the ECO layout
eco-views: $(E1_LAYOUT_DIR)/$(DESIGN).gds
	$(call write_views,$(E1_LAYOUT_DIR),$(E1_VIEWS_DIR))

# Equivalence of the ECO layout's netlist with the patched RTL
# The settings are private, so that the stages that the prerequisites may
# run keep their own folders.
eco-equiv: private EQUIV_DIR = $(E1_DIR)/equiv
eco-equiv: private EQUIV_NETLIST = $(E1_LAYOUT_DIR)/$(DESIGN).v
eco-equiv: private RTL = $(E1_RTL)
eco-equiv: private SYNTH_DIR = $(E1_SYNTH_DIR)
eco-equiv: $(E1_LAYOUT_DIR)/$(DESIGN).def $(E1_SYNTH_DIR)/$(DESIGN).v
	$(prove_equiv)

# Sign-off of the final layout and of the ECO layout, each followed by the
# own checks. Every step runs, and the target fails if any step failed.
# The own checks of the ECO read its layout, its patched synthesis and its
# patched bench, and extract into a folder of their own.
OWN_CHECKS := check-scan check-reset check-rdc check-vt check-rc check-gr check-stages check-util check-line-budget
E1_CHECK_VARS := CHECK_DIR=$(E1_DIR)/checks SCAN_NETLIST=$(E1_LAYOUT_DIR)/$(DESIGN).v \
	RESET_NETLIST=$(E1_SYNTH_DIR)/$(DESIGN).v RDC_NETLIST=$(E1_SYNTH_DIR)/$(DESIGN).v VT_DESIGN=$(E1_LAYOUT_DIR)/$(DESIGN).def \
	ROUTED_DB=$(E1_LAYOUT_DIR)/$(DESIGN).odb ROUTED_DEF=$(E1_LAYOUT_DIR)/$(DESIGN).def UTIL_DEF=$(E1_LAYOUT_DIR)/$(DESIGN).def \
	LINE_BUDGET_DESIGN=$(E1_DIR)/design.json
signoff: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).png views eco-layout eco-synth eco-views
	KEEP_GOING=1 bash flow/ci.sh \
		signoff "signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)" \
		$(foreach check,$(OWN_CHECKS),$(check) "$(MAKE) --no-print-directory THREADS=$(THREADS) $(check)") \
		eco-signoff "signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_THREADS) --out $(E1_SIGNOFF_DIR)" \
		$(foreach check,$(OWN_CHECKS),eco-$(check) "$(MAKE) --no-print-directory THREADS=$(THREADS) $(E1_CHECK_VARS) $(check)") \
		eco-compare "$(MAKE) --no-print-directory THREADS=$(THREADS) eco-compare" \
		eco-equiv "$(MAKE) --no-print-directory THREADS=$(THREADS) eco-equiv" \
		eco-path "$(MAKE) --no-print-directory THREADS=$(THREADS) eco-path"

# The own checks on the ECO layout alone
eco-checks:
	KEEP_GOING=1 bash flow/ci.sh \
		$(foreach check,$(OWN_CHECKS),eco-$(check) "$(MAKE) --no-print-directory THREADS=$(THREADS) $(E1_CHECK_VARS) $(check)")
.PHONY: eco-checks

clean:
	rm -rf $(SETUP_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(CHECK_DIR)

# Own checks
# Each reads what the stages have left and fails when a file is missing. No
# stage output is a prerequisite, so that a check never starts a stage. The
# routed checks extract the route stage's layout into CHECK_DIR each time.
CHECK_DIR ?= $(BUILD_DIR)/checks
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECK_DIR)/cells.v
MACRO_MODELS := $(sort $(wildcard models/*.v))
KIT_SEQ_MODEL := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_STAGE ?= final
SCAN_NETLIST ?= $(if $(filter final,$(SCAN_STAGE)),$(FINAL_DIR)/$(DESIGN).v,$(CHECK_DIR)/$(SCAN_STAGE).v)
SCAN_CHAINS ?= $(CTS_DIR)/scan_chains.tsv
RESET_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
VT_DESIGN ?= $(FINAL_DIR)/$(DESIGN).def
UTIL_DEF ?= $(PLACE_DIR)/$(DESIGN).def
ROUTED_DB ?= $(ROUTE_DIR)/$(DESIGN).odb
ROUTED_DEF ?= $(ROUTE_DIR)/$(DESIGN).def
EXTRACTED_SPEF := $(CHECK_DIR)/$(DESIGN).spef
EXTRACTED_SLACK := $(CHECK_DIR)/extracted_slack.txt
.PHONY: check-scan check-reset check-rdc check-vt check-rc check-gr check-stages check-util check-extracted check-line-budget

# Cell models of every threshold flavor, for gate-level simulation
$(CELL_MODELS): flow/cell_models.py
	$(PYTHON) flow/cell_models.py $(KIT_MODELS) $@

# Parasitics of the routed layout, and the slack that they give
check-extracted:
	@test -f $(ROUTED_DB) || { echo "extract: FAIL missing $(ROUTED_DB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	DATABASE=$(ROUTED_DB) SPEF=$(EXTRACTED_SPEF) $(PNR_CMD) flow/extract.tcl > $(CHECK_DIR)/extract.log 2>&1 \
		|| { rm -f $(EXTRACTED_SPEF); tail -5 $(CHECK_DIR)/extract.log; echo "extract: FAIL no parasitics from $(ROUTED_DB), see $(CHECK_DIR)/extract.log"; exit 1; }
	DATABASE=$(ROUTED_DB) SPEF=$(EXTRACTED_SPEF) SLACK_OUT=$(EXTRACTED_SLACK) $(PNR_CMD) flow/time_spef.tcl \
		> $(CHECK_DIR)/time_spef.log 2>&1 || { rm -f $(EXTRACTED_SLACK); tail -5 $(CHECK_DIR)/time_spef.log; echo "time spef: FAIL see $(CHECK_DIR)/time_spef.log"; exit 1; }
	@grep -E '^time spef: extracted' $(CHECK_DIR)/time_spef.log

# Scan shift through all 16 chains of the stitched netlist
# SCAN_STAGE=cts first writes the netlist of that stage's database.
check-scan: $(CELL_MODELS)
ifneq ($(SCAN_STAGE),final)
	@test -f $(BUILD_DIR)/$(SCAN_STAGE)/$(DESIGN).odb || { echo "check-scan: FAIL missing $(BUILD_DIR)/$(SCAN_STAGE)/$(DESIGN).odb"; exit 1; }
	DATABASE=$(BUILD_DIR)/$(SCAN_STAGE)/$(DESIGN).odb NETLIST_OUT=$(SCAN_NETLIST) $(PNR_CMD) flow/stage_netlist.tcl \
		> $(CHECK_DIR)/$(SCAN_STAGE)_netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/$(SCAN_STAGE)_netlist.log; exit 1; }
endif
	$(PYTHON) flow/check_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) \
		--macros $(MACRO_MODELS) --work $(CHECK_DIR)/scan --simulator "$(GATE_SIM_CMD)"

# Control outputs after each reset, from an unknown state
check-reset: $(CELL_MODELS)
	$(PYTHON) flow/check_reset.py --netlist $(RESET_NETLIST) --cells $(CELL_MODELS) \
		--macros $(MACRO_MODELS) --work $(CHECK_DIR)/reset --simulator "$(GATE_SIM_CMD)"

# Line slot of the directed worst rows and the random fields on the RTL
LINE_BUDGET_CASES := bank_lattice bank_cycle merge_stretch follow_stretch follow_chain follow_chain_long random_two random_eight
LINE_BUDGET_DESIGN ?= design.json
LINE_BUDGET_PLUSARGS ?=
check-line-budget:
	$(PYTHON) flow/check_line_budget.py --design $(LINE_BUDGET_DESIGN) --models $(MACRO_MODELS) $(KIT_SEQ_MODEL) \
		--work $(CHECK_DIR)/line_budget --builder "$(RTL_BENCH_CMD)" $(foreach arg,$(LINE_BUDGET_PLUSARGS),--plusarg $(arg)) \
		$(LINE_BUDGET_CASES)

# Reset assertion across the clock domains
RDC_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
check-rdc:
	$(PYTHON) flow/check_rdc.py --netlist $(RDC_NETLIST) \
		--liberty $(wildcard $(SETUP_DIR)/lib/slow/*.lib) $(wildcard $(SETUP_DIR)/lib/macro/*.lib) \
		--domain clk_pix=rst_pix_n --domain clk_fab=rst_fab_n --static test_mode

# SLVT share of the cells
check-vt:
	$(PYTHON) flow/check_vt.py $(VT_DESIGN) --setup $(SETUP_DIR)/setup.json

# Layer capacitance of the wire estimate against extraction
check-rc: check-extracted
	$(PYTHON) flow/check_rc.py --def $(ROUTED_DEF) --spef $(EXTRACTED_SPEF) --setup $(SETUP_DIR)/setup.json \
		--fitted $(CHECK_DIR)/fitted_rc.tcl --config flow/config.tcl

# Setup slack at global route against extraction
check-gr: check-extracted
	$(PYTHON) flow/check_gr.py --groute $(ROUTE_DIR)/global_route_slack.txt --extracted $(EXTRACTED_SLACK)

# Stage margins against the slack that each next stage loses
check-stages:
	$(PYTHON) flow/check_stages.py --config flow/config.tcl --synth $(SYNTH_DIR)/results.rpt \
		--place $(PLACE_DIR)/place.log --cts $(CTS_DIR)/cts.log --groute $(ROUTE_DIR)/global_route_slack.txt \
		--eco $(ECO_DIR)/eco_slack.txt --out $(ECO_DIR)/slack_by_stage.rst

# Utilization of the core at the start and after placement
check-util:
	$(PYTHON) flow/check_util.py --def $(UTIL_DEF) --netlist $(SYNTH_DIR)/$(DESIGN).v \
		--setup $(SETUP_DIR)/setup.json --config flow/config.tcl
