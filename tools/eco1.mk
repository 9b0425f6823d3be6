# ----------------------------------------------------------------------------
# eco1.mk
# gatesyn and eqcheck runs of ECO 1
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The release's script and settings, on the copy's files, in a folder of its
# own. The synthesis stage keeps its own content stamp, so this call reruns
# nothing while the copy is unchanged.
ECO1_SYNTH_DIR     = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/$(DESIGN).v
ECO1_SYNTH_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)

eco1-synth: $(ECO1_SYNTH_NETLIST)

# Inside the call, the release's rule makes the netlist
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_SYNTH_NETLIST): $(ECO1_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_FILES="$(ECO1_SYNTH_FILES)"
endif

# ----------------------------------------------------------------------------
# Patch of the routed release
# ----------------------------------------------------------------------------

ECO1_PATCH_FILE = $(ECO1_FLOW)/patch.tcl

$(ECO1_FLOW)/stamps/patch.sum: private STAMP_DIR = $(ECO1_FLOW)/stamps
$(ECO1_FLOW)/stamps/patch.sum: tools/eco1_patch.tcl $(ECO1_SYNTH_NETLIST) $(ECO1_START_DB) $(SLOW_LIB_FILES) FORCE
	$(content_stamp)

$(ECO1_PATCH_FILE): private LOG_DIR = $(ECO1_FLOW)/logs
$(ECO1_PATCH_FILE): export ECO_START_DB     = $(ECO1_START_DB)
$(ECO1_PATCH_FILE): export ECO_NETLIST      = $(ECO1_SYNTH_NETLIST)
$(ECO1_PATCH_FILE): export ECO_PATCH        = $(ECO1_PATCH_FILE)
$(ECO1_PATCH_FILE): export ECO_LAYOUT_PORTS = $(SCAN_OUTPUT_PORTS)
$(ECO1_PATCH_FILE): $(ECO1_FLOW)/stamps/patch.sum
	$(call run_stage,tools/eco1_patch.tcl,eco1_patch)
	@grep -h '^eco1 patch:' $(ECO1_FLOW)/logs/eco1_patch.log
