# ----------------------------------------------------------------------------
# Makefile
# Build of waveney_pcs from RTL to sign-off
# ----------------------------------------------------------------------------

DESIGN     = waveney_pcs
BUILD      = build
FLOW_HOME ?= /opt/orfs/flow
KIT        = $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := synth
.PHONY: platform synth signoff clean FORCE
.DELETE_ON_ERROR:

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the sha256 of every input and the settings, and is rewritten
# only when that differs, so make sees a newer stamp only after a real change.
define input_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Seven-layer platform
# ----------------------------------------------------------------------------

PLATFORM_DIR      = $(BUILD)/platform
TECH_LEF          = $(PLATFORM_DIR)/asap7_tech_7m.lef
SET_RC_TCL        = $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL        = $(PLATFORM_DIR)/make_tracks.tcl
RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/asap7_7m.lyt
LIB_DIR           = $(PLATFORM_DIR)/lib

SC_LEFS   = $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF = $(KIT)/lef/fakeregfile_128x64.lef
MACRO_LIB = $(LIB_DIR)/fakeregfile_128x64.lib

lib_files = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

SLOW_LIB_FILES    = $(call lib_files,LVT,SS) $(call lib_files,SLVT,SS) $(MACRO_LIB)
TYPICAL_LIB_FILES = $(call lib_files,LVT,TT) $(call lib_files,SLVT,TT) $(MACRO_LIB)
FAST_LIB_FILES    = $(call lib_files,LVT,FF) $(call lib_files,SLVT,FF) $(MACRO_LIB)
LIB_FILES         = $(SLOW_LIB_FILES)

PLATFORM_OUTPUTS = $(TECH_LEF) $(SET_RC_TCL) $(TRACKS_TCL) $(RCX_RULES) $(KLAYOUT_TECH_FILE) \
                   $(sort $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))
PLATFORM_INPUTS  = platform/reduce_stack.py platform/check_stack.py \
                   $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl \
                   $(KIT)/openRoad/make_tracks.tcl $(KIT)/rcx_patterns.rules \
                   $(KIT)/KLayout/asap7.lyt \
                   $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_LVT_*) \
                   $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_*) \
                   $(KIT)/lib/NLDM/fakeregfile_128x64.lib

platform: $(PLATFORM_OUTPUTS)

$(PLATFORM_DIR)/inputs.sha256: FORCE
	$(call input_stamp,$(PLATFORM_INPUTS),$(abspath $(PLATFORM_DIR)))

# Stack check: exactly M1..M7 routing and V0..V6 cut layers
$(PLATFORM_OUTPUTS) &: $(PLATFORM_DIR)/inputs.sha256
	python3 platform/reduce_stack.py --kit $(KIT) --out $(PLATFORM_DIR)
	python3 platform/check_stack.py $(TECH_LEF)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR    ?= $(BUILD)/synth
SYNTH_TOP    ?= $(DESIGN)
SYNTH_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC    ?= constraints/func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v

# Slow corner, LVT only: SLVT is left to the layout's repair, within its share
SYNTH_LIBS = $(call lib_files,LVT,SS) $(MACRO_LIB)

SIGNOFF_SDC_DIR = /opt/signoff

SYNTH_INPUTS = $(SYNTH_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
               $(SIGNOFF_SDC_DIR)/sdc.tcl $(TECH_LEF) $(SET_RC_TCL) $(SYNTH_LIBS)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(PLATFORM_OUTPUTS)
	$(call input_stamp,$(SYNTH_INPUTS),"$(SYNTH_TOP)" "$(SYNTH_FILES)" "$(SYNTH_VERSION)" "$(THREADS)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(SYNTH_TOP), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(SC_LEFS) $(MACRO_LEF)" SET_RC_TCL=$(SET_RC_TCL) \
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

SDC_FILE       = constraints/func.sdc
SHIFT_SDC_FILE = constraints/shift.sdc

export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEF SET_RC_TCL TRACKS_TCL RCX_RULES
export KLAYOUT_TECH_FILE LIB_DIR LIB_FILES SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES
export SDC_FILE SHIFT_SDC_FILE SYNTH_NETLIST

CLEAN_DIRS = $(PLATFORM_DIR) $(SYNTH_DIR)

# Checks of the function group run in CI
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

-include flow/layout.mk

# Equivalence of the scan-stitched netlist to the RTL (make equiv)
include tools/equiv.mk

# The project's own checks (make checks)
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT    = $(BUILD)/signoff
SIGNOFF_FLAGS ?=

# The layout's sign-off, then its hand-off views and the project's own checks on
# the final layout
signoff: gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) ; status=$$? ; \
	$(MAKE) views || status=1 ; \
	$(MAKE) -k checks CHECK_LAYOUT=6_final || status=1 ; \
	exit $$status

# README picture: the placed cells by unit, without wires, so that macros,
# regions and pin sides show
.PHONY: placed-picture

placed-picture: $(LAYOUT_DIR)/6_final.def
	python3 scripts/placed_picture.py --def $< --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEF) \
	  --title "Placed block, release 1.5" --out runs/layout.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-parts ci-function ci-layout ci-early

# Bench, design and lock on the RTL; the ring crossing's unit bench and the
# clock gates under the bench; the flow through scan stitching with the floorplan check; equivalence of its netlist; early
# sign-off on its DEF. The function checks, the two unit checks and the layout
# chain are independent and run side by side.
CI_JOBS ?= 4

ci:
	$(MAKE) -j $(CI_JOBS) ci-parts

ci-parts: ci-function check-ring check-gates ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_function

ci-layout:
	$(MAKE) layout-ci
	$(MAKE) equiv
	$(MAKE) ci-early

ci-early: $(LAYOUT_DIR)/4_2_scan.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/4_2_scan.def --out $(SIGNOFF_OUT)/ci_early

clean:
	rm -rf $(CLEAN_DIRS)

FORCE:
