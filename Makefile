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
# that the whole run takes about 20 minutes.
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
		check-util "$(CI_MAKE) check-util"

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
views: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS_DIR)/timing_model.sdc
	@! grep -n 'set_driving_cell' $(VIEWS_DIR)/timing_model.sdc || { echo "views: a driving cell is left in the timing model's constraints"; exit 1; }
	for corner in $(VIEW_CORNERS); do \
		DATABASE=$(FINAL_DIR)/$(DESIGN).odb STAGE_DIR=$(VIEWS_DIR) CORNER=$$corner VIEW_SDC=$(VIEWS_DIR)/timing_model.sdc \
			$(PNR_CMD) flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
		for mode in $(VIEW_MODES); do \
			DATABASE=$(FINAL_DIR)/$(DESIGN).odb STAGE_DIR=$(VIEWS_DIR) CORNER=$$corner MODE=$$mode SDC=constraints/$$mode.sdc \
				SPEF=$(VIEWS_DIR)/$(DESIGN).$$corner.spef HANDOFF_SDC=$(VIEWS_DIR)/$(DESIGN).$$mode.$$corner.sdc \
				$(PNR_CMD) flow/handoff_sdc.tcl > $(VIEWS_DIR)/sdc_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(VIEWS_DIR)/sdc_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	cp $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).v $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)

# Copy the abstract and the timing models of the release's layout into
# views/ for the hand-off. The sign-off compares the copies with those in
# the build folder.
release-views: views
	@mkdir -p views
	cp $(VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).lib) views/

# Arrival and slack of scan_en at the scan flops and clock gates in mode
# shift, one corner a session, with the final stage's parasitics or, given
# SCAN_ENABLE_RUN, with those of that sign-off run
SCAN_ENABLE_DIR := $(BUILD_DIR)/scan_enable
SCAN_ENABLE_RUN ?=
scan-enable-timing:
	@test -f $(FINAL_DIR)/$(DESIGN).odb || { echo "scan-enable-timing: FAIL missing $(FINAL_DIR)/$(DESIGN).odb"; exit 1; }
	@mkdir -p $(SCAN_ENABLE_DIR)
	@for corner in slow:SS fast:FF; do \
		name=$${corner%%:*}; \
		spef=$(if $(SCAN_ENABLE_RUN),$(SCAN_ENABLE_RUN)/parasitics/$${corner##*:}.spef,$(FINAL_DIR)/$(DESIGN).spef); \
		test -s $$spef || { echo "scan-enable-timing: FAIL missing $$spef"; exit 1; }; \
		DATABASE=$(FINAL_DIR)/$(DESIGN).odb STAGE_DIR=$(SCAN_ENABLE_DIR) CORNER=$$name SDC=constraints/shift.sdc SPEF=$$spef \
			$(PNR_CMD) flow/scan_enable_timing.tcl > $(SCAN_ENABLE_DIR)/scan_enable_$$name.log 2>&1; \
		status=$$?; \
		grep '^scan enable: ' $(SCAN_ENABLE_DIR)/scan_enable_$$name.log; \
		test $$status -eq 0 || { tail -5 $(SCAN_ENABLE_DIR)/scan_enable_$$name.log; echo "scan-enable-timing: FAIL at the $$name corner"; exit 1; }; \
	done
.PHONY: scan-enable-timing

# Sign-off of the final layout, followed by the own checks and the timing of
# scan_en with the sign-off's parasitics. Every step runs, and the target
# fails if any step failed.
OWN_CHECKS := check-scan check-reset check-rdc check-vt check-rc check-gr check-stages check-util check-line-budget
signoff: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).png views
	KEEP_GOING=1 bash flow/ci.sh \
		signoff "signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)" \
		$(foreach check,$(OWN_CHECKS),$(check) "$(MAKE) --no-print-directory THREADS=$(THREADS) $(check)") \
		scan-enable-timing "$(MAKE) --no-print-directory THREADS=$(THREADS) SCAN_ENABLE_RUN=$(SIGNOFF_DIR) scan-enable-timing"

clean:
	rm -rf $(SETUP_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(SCAN_ENABLE_DIR) $(CHECK_DIR)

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
