# Tool commands

# Synthesis: gatesyn runs tools/synth.tcl on the slow corner
SYNTH_TOOL ?= gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl setup $(SETUP_TCL) config flow/config.tcl \
	out $(SYNTH_DIR) threads $(THREADS) sdc constraints/func.sdc rtl "$(RTL)"

# Synthesis kept by module, for the table of units in the plan
UNIT_SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl setup $(SETUP_TCL) config flow/config.tcl \
	out $(UNIT_DIR) threads $(THREADS) sdc constraints/func.sdc rtl "$(RTL)" keep_modules 1

# Floorplan and placement: laypnr runs the OpenROAD scripts in flow/
PNR_TOOL ?= laypnr
PNR_CMD = $(PNR_TOOL) -exit

# Layout picture: laypnr draws none, so openroad renders the DEF off screen
PICTURE_TOOL ?= openroad
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit

# GDS: KLayout merges the kit's cell layouts into the final DEF with the
# stock flow's script and the platform's layer map. The SRAM models have no
# layout, so their cells may stay empty.
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
GDS_TOOL ?= klayout
GDS_TECH_CMD = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt
GDS_CMD = GDS_ALLOW_EMPTY='fake.*' $(GDS_TOOL) -zz -r $(FLOW_HOME)/util/def2stream.py

# Versions for tools/README.rst
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(PICTURE_TOOL) -version
	@eqcheck --version
	@poppy --version
.PHONY: tool-versions

# Equivalence check of the placed netlist
include tools/equiv.mk

# Gate-level simulation for the own checks: poppy runs a netlist in four
# states from an unknown start, with the cells' timing left out
SIM_TOOL ?= poppy
GATE_SIM_CMD = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --build-threads $(THREADS)

# RTL simulation of the testbench for the own checks: poppy builds it with
# Verilator's options, as the sign-off's bench runs are built
RTL_BENCH_CMD = $(SIM_TOOL) verilate --binary --timing -Wno-fatal -j $(THREADS) --top-module dru_tb

# RTL simulation with line coverage for the register table: poppy verilate
# writes the coverage file without points (warning PVCOVER), so Verilator
# builds this one itself
COVERAGE_TOOL ?= verilator
COVERAGE_BENCH_CMD = $(COVERAGE_TOOL) --binary --timing -Wno-fatal -j $(THREADS) --top-module dru_tb --coverage-line
