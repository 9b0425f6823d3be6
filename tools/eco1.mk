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

# ----------------------------------------------------------------------------
# Equivalence of the ECO's final netlist to the patched RTL
# ----------------------------------------------------------------------------

# The job of tools/equiv.mk, on the ECO's routed netlist and the copy's RTL
ECO1_EQUIV_DIR     = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eco1/equiv
ECO1_EQUIV_NETLIST = $(ECO1_FLOW)/6_final.v
ECO1_EQUIV_HINTS   = $(ECO1_SYNTH_DIR)/stages
ECO1_EQUIV_BUDGET_S ?= 1800

ECO1_EQUIV_REF_COMMAND = $(SYNTHESIS_TOOL) ref --top $(DESIGN) --threads $(EQUIV_THREADS) \
                         $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
                         $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))

$(ECO1_EQUIV_DIR)/inputs.sha256: FORCE | $(ECO1_EQUIV_NETLIST) $(ECO1_SYNTH_NETLIST)
	$(call input_stamp,$(ECO1_SRC)/design.json $(ECO1_SYNTH_FILES) $(ECO1_EQUIV_NETLIST) $(EQUIV_LIBS) \
	  $(wildcard $(ECO1_EQUIV_HINTS)/*) tools/eco1.mk tools/equiv_job.tcl,$(EQUIV_SETTINGS) "$(ECO1_EQUIV_BUDGET_S)")

# Only exit 0 passes, as for the release's job
$(ECO1_EQUIV_DIR)/equivalent: $(ECO1_EQUIV_DIR)/inputs.sha256
	@rm -rf $(ECO1_EQUIV_DIR)/in $@
	@mkdir -p $(ECO1_EQUIV_DIR)/in
	@echo "equivalence: reference from the patched RTL, log in $(ECO1_EQUIV_DIR)/reference.log"
	@$(ECO1_EQUIV_REF_COMMAND) -o $(ECO1_EQUIV_DIR)/in/ref.v --findings $(ECO1_EQUIV_DIR)/in/ref.findings \
	  $(ECO1_SYNTH_FILES) > $(ECO1_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(ECO1_EQUIV_DIR)/reference.log; exit 1; }

	@tclsh tools/equiv_job.tcl -design $(ECO1_SRC)/design.json -work $(ECO1_EQUIV_DIR) \
	  -netlist $(ECO1_EQUIV_NETLIST) -libraries "$(EQUIV_LIBS)" -hints $(ECO1_EQUIV_HINTS) \
	  -remove_ports "$(EQUIV_REMOVED_PORTS)" -constants "$(EQUIV_CONSTANTS)" -golden_x $(EQUIV_GOLDEN_X) \
	  -threads $(EQUIV_THREADS) -budget $(ECO1_EQUIV_BUDGET_S)

	@echo "equivalence: $(ECO1_EQUIV_NETLIST) against the patched RTL, in $(ECO1_EQUIV_DIR)"
	@cd $(ECO1_EQUIV_DIR) || exit 1; start=$$(date +%s); \
	  $(EQUIVALENCE_COMMAND) job.yaml > checker.out 2>&1; status=$$?; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then tail -20 checker.out; exit 1; fi; \
	  grep -h -o 'Verdict: .*' checker.out > $@.new || { tail -20 checker.out; echo "no verdict line"; exit 1; }; \
	  mv $@.new $@

eco1-equiv: $(ECO1_EQUIV_DIR)/equivalent
	@cat $<
