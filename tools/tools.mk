# ----------------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTHESIS_TOOL   = gatesyn
LAYOUT_TOOL      = laypnr
SIMULATION_TOOL  = poppy
EQUIVALENCE_TOOL = eqcheck

THREADS         ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A run record makes a failed SDC command end the run with a non-zero status
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_COMMAND  = $(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Layout, simulation and equivalence
# ----------------------------------------------------------------------------

# Layout stages: $(PNR) STAGE.tcl
PNR               = $(LAYOUT_TOOL) -exit
LAYOUT_VERSION   := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)

# Four-state simulation: $(SIMULATE_COMMAND) -f FILES.f --top TOP --seed N
SIMULATE_COMMAND  = $(SIMULATION_TOOL) sim

# Equivalence: $(EQUIVALENCE_COMMAND) JOB
EQUIVALENCE_COMMAND = $(EQUIVALENCE_TOOL) --config
