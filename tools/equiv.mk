# Equivalence check

# eqcheck proves the placed netlist equal to the RTL, with the macros
# compared at their pins. It refuses a path through a symbolic link and inputs
# in its working folder, so it runs in the resolved folder, with every input
# copied one folder below.
EQUIV_TOOL ?= eqcheck
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/in
EQUIV_NETLIST = $(PLACE_DIR)/$(DESIGN).v
EQUIV_CLOCKS := clk_pix clk_fab
EQUIV_CONSTANTS := scan_en: 0
EQUIV_BUDGET ?= 900

# The scan outputs are tied low in the RTL and driven by the chains once they
# are stitched, so they are left out of both designs
EQUIV_REMOVED_PORTS := scan_out

# Libraries of the slow corner, every Vt that repair may use, macros last.
# These are shell patterns, resolved when the recipe runs.
EQUIV_LIBS = $(SETUP_DIR)/lib/slow/*.lib $(SETUP_DIR)/lib/macro/*.lib
EQUIV_REAL_LIBS = $$(for lib in $(EQUIV_LIBS); do readlink -f $$lib; done)

# Reference: the RTL as word-level cells
EQUIV_REF_CMD = $(SYNTH_TOOL) ref --top $(DESIGN) $$(printf -- '--lib %s ' $(EQUIV_REAL_LIBS)) \
	$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_INPUTS)/ref.findings \
	-o $(EQUIV_INPUTS)/ref.v $(RTL)

# Netlist: the placed netlist with the same ports
EQUIV_NETLIST_CMD = $(PYTHON) tools/remove_ports.py --top $(DESIGN) $(EQUIV_NETLIST) $(EQUIV_INPUTS)/$(DESIGN).v \
	$(EQUIV_REMOVED_PORTS)

# Hints: the synthesis stages
EQUIV_HINTS_CMD = cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages

# Job file. An x of the reference may take any value only where its findings
# name x, undriven nets or case statements taken as full or parallel.
EQUIV_GOLDEN_X = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_INPUTS)/ref.findings && echo dont_care || echo free)
EQUIV_JOB_CMD = sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@TOP@|$(DESIGN)|' \
	-e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_REAL_LIBS) | sed 's/, $$//')|" \
	-e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	-e "s|@CLOCKS@|$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')|" \
	-e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	tools/equiv_job.yaml.in > $(EQUIV_DIR)/job.yaml

# Proof, in the resolved folder
EQUIV_CMD = (cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml)
