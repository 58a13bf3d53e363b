# Tool commands

# Synthesis: gatesyn runs tools/synth.tcl on the slow corner
SYNTH_TOOL ?= gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl setup $(SETUP_TCL) config flow/config.tcl \
	out $(SYNTH_DIR) threads $(THREADS) sdc constraints/func.sdc rtl "$(RTL)"

# Floorplan and placement: laypnr runs the OpenROAD scripts in flow/
PNR_TOOL ?= laypnr
PNR_CMD = $(PNR_TOOL) -exit

# Layout picture: laypnr draws none, so openroad renders the DEF off screen
PICTURE_TOOL ?= openroad
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit

# Versions for tools/README.rst
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(PICTURE_TOOL) -version
	@eqcheck --version
	@poppy --version
.PHONY: tool-versions
