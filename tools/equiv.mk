# ----------------------------------------------------------------------------
# equiv.mk
# eqcheck of the scan-stitched netlist against the RTL
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, and build/ is one
EQUIV_DIR           = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/equiv
EQUIV_NETLIST       = $(LAYOUT_DIR)/4_2_scan.v
EQUIV_HINTS         = $(SYNTH_DIR)/stages
EQUIV_LIBS          = $(LIB_FILES)
EQUIV_BOXES         = fakeregfile_128x64
EQUIV_THREADS      ?= 4
EQUIV_BUDGET_S     ?= 900

# The RTL ties the scan outputs low; the chains only shift with scan_en high
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CONSTANTS     = scan_en=0

# The reference holds x where the RTL leaves a value open; with free the netlist
# must agree whatever the x holds, which the design meets without dont_care
EQUIV_GOLDEN_X     ?= free

EQUIV_VERSION      := $(shell $(EQUIVALENCE_TOOL) --version 2>/dev/null)

EQUIV_REF_COMMAND   = $(SYNTHESIS_TOOL) ref --top $(DESIGN) --threads $(EQUIV_THREADS) \
                      $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
                      $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))

EQUIV_INPUTS        = design.json $(SYNTH_FILES) $(EQUIV_NETLIST) $(EQUIV_LIBS) \
                      $(wildcard $(EQUIV_HINTS)/*) tools/equiv.mk tools/equiv_job.tcl
EQUIV_SETTINGS      = "$(EQUIV_REMOVED_PORTS)" "$(EQUIV_CONSTANTS)" "$(EQUIV_BOXES)" \
                      "$(EQUIV_GOLDEN_X)" "$(EQUIV_THREADS)" "$(EQUIV_BUDGET_S)" \
                      "$(SYNTH_VERSION)" "$(EQUIV_VERSION)"

CLEAN_DIRS         += $(EQUIV_DIR)

# ----------------------------------------------------------------------------
# Netlist of the scan-stitched design
# ----------------------------------------------------------------------------

$(STAMP_DIR)/write_netlist.sum: flow/write_netlist.tcl $(LAYOUT_SETTINGS) $(LIB_FILES) FORCE
	$(content_stamp)

$(EQUIV_NETLIST): $(STAMP_DIR)/write_netlist.sum $(LAYOUT_DIR)/4_2_scan.odb
	$(call run_stage,flow/write_netlist.tcl,4_2_netlist)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

.PHONY: equiv

$(EQUIV_DIR)/inputs.sha256: FORCE | $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(PLATFORM_OUTPUTS)
	$(call input_stamp,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

# Only exit 0 passes: 1 is a difference, 2 no answer (a real fault can end so),
# 3 to 5 a refused input or a failed run. Seen to fail on a bad input: in a copy
# of build/equiv whose in/net.v had the INVx1 driving blk0_valid[0] made a BUFx2,
# the same job ended with exit 1, a difference at that port, after 310 s.
$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	@rm -rf $(EQUIV_DIR)/in $@
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference from the RTL, log in $(EQUIV_DIR)/reference.log"
	@$(EQUIV_REF_COMMAND) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings \
	  $(SYNTH_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

	@tclsh tools/equiv_job.tcl -design design.json -work $(EQUIV_DIR) -netlist $(EQUIV_NETLIST) \
	  -libraries "$(EQUIV_LIBS)" -hints $(EQUIV_HINTS) -remove_ports "$(EQUIV_REMOVED_PORTS)" \
	  -constants "$(EQUIV_CONSTANTS)" -golden_x $(EQUIV_GOLDEN_X) \
	  -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET_S)

	@echo "equivalence: $(EQUIV_NETLIST) against the RTL, in $(EQUIV_DIR)"
	@cd $(EQUIV_DIR) || exit 1; start=$$(date +%s); \
	  $(EQUIVALENCE_COMMAND) job.yaml > checker.out 2>&1; status=$$?; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then tail -20 checker.out; exit 1; fi; \
	  grep -h -o 'Verdict: .*' checker.out > $@.new || { tail -20 checker.out; echo "no verdict line"; exit 1; }; \
	  mv $@.new $@

equiv: $(EQUIV_DIR)/equivalent
	@cat $<
