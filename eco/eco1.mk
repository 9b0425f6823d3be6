# ----------------------------------------------------------------------------
# eco1.mk
# ECO 1 on the routed database of release 1.1
# ----------------------------------------------------------------------------

.PHONY: eco1-src eco1-synth eco1 eco1-equiv eco1-frozen

ECO1_DIR   = $(BUILD)/eco1
ECO1_SRC   = $(ECO1_DIR)/src
ECO1_PATCH = eco/waveney_pcs_eco1.patch

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The release's sources stay as they are, so that make still rebuilds its
# database. The change is a patch, applied to a copy whose design description
# names the copy's files.
ECO1_COPIED      = rtl tb model tests design.json
ECO1_SRC_INPUTS  = $(sort $(shell find rtl tb model tests -type f)) design.json \
                   $(ECO1_PATCH) eco/eco1_design.py
ECO1_BENCH_CASES = tests/cases
ECO1_BENCH_DEFINE ?= BENCH_CASES

eco1-src: $(ECO1_SRC)/design.json

$(ECO1_DIR)/src.sha256: FORCE
	$(call input_stamp,$(ECO1_SRC_INPUTS),"$(ECO1_BENCH_DEFINE)=$(ECO1_BENCH_CASES)")

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.sha256
	@echo "eco1: patched copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -a $(ECO1_COPIED) $(ECO1_SRC)/
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	@python3 eco/eco1_design.py --design $(ECO1_SRC)/design.json --root $(ECO1_SRC) \
	  --define $(ECO1_BENCH_DEFINE)=$(ECO1_BENCH_CASES) > $@.new
	@mv $@.new $@


# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------

ECO1_FLOW         = $(ECO1_DIR)/flow
ECO1_START_DB     = $(LAYOUT_DIR)/6_final.odb
SCAN_OUTPUT_PORTS = scan_out*

# Synthesis of the copy, the patch and the equivalence job
include tools/eco1.mk

ECO1_STAMPS = $(ECO1_FLOW)/stamps/edit.sum $(ECO1_FLOW)/stamps/repair.sum $(ECO1_FLOW)/stamps/final.sum

$(ECO1_STAMPS): private STAMP_DIR = $(ECO1_FLOW)/stamps
$(ECO1_FLOW)/stamps/edit.sum:   eco/eco1_edit.tcl $(LAYOUT_CORNERS) $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(ECO1_FLOW)/stamps/repair.sum: eco/eco1_repair.tcl $(LAYOUT_CORNERS) $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(ECO1_FLOW)/stamps/final.sum:  eco/eco1_final.tcl $(LAYOUT_CORNERS) $(LAYOUT_TIMING) FORCE
	$(content_stamp)

ECO1_FINAL  = $(addprefix $(ECO1_FLOW)/6_final,.odb .def .v .spef)
ECO1_LAYOUT = $(ECO1_FLOW)/eco1_route.odb $(ECO1_FLOW)/eco1_repair.odb $(ECO1_FINAL)

$(ECO1_LAYOUT): private LOG_DIR = $(ECO1_FLOW)/logs
$(ECO1_LAYOUT): export RESULTS_DIR = $(ECO1_FLOW)
$(ECO1_LAYOUT): export NUM_CORES = $(ROUTE_THREADS)

# Logic change, scan, placement of the new cells and routing of the touched nets
$(ECO1_FLOW)/eco1_route.odb: export ECO_START_DB = $(ECO1_START_DB)
$(ECO1_FLOW)/eco1_route.odb: export ECO_PATCH    = $(ECO1_PATCH_FILE)
$(ECO1_FLOW)/eco1_route.odb: $(ECO1_FLOW)/stamps/edit.sum $(ECO1_PATCH_FILE) $(ECO1_START_DB)
	$(call run_stage,eco/eco1_edit.tcl,eco1_route)

# Setup and hold repair on extracted wires, in rounds
$(ECO1_FLOW)/eco1_repair.odb: $(ECO1_FLOW)/stamps/repair.sum $(ECO1_FLOW)/eco1_route.odb
	$(call run_stage,eco/eco1_repair.tcl,eco1_repair)

$(ECO1_FINAL) &: $(ECO1_FLOW)/stamps/final.sum $(ECO1_FLOW)/eco1_repair.odb
	$(call run_stage,eco/eco1_final.tcl,eco1_final)

# The release's merge rule on the ECO's DEF
$(ECO1_FLOW)/stamps/gds.sum: private STAMP_DIR = $(ECO1_FLOW)/stamps
$(ECO1_FLOW)/stamps/gds.sum: $(KLAYOUT_TECH_FILE) $(GDS_FILES) $(GDS_MERGE) FORCE
	$(content_stamp)

$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/stamps/gds.sum $(ECO1_FLOW)/6_final.def
	@echo "eco1: GDS merge"
	@mkdir -p $(ECO1_FLOW)/logs
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(ECO1_FLOW)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd tech_file=$(KLAYOUT_TECH_FILE) \
	  -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -r $(GDS_MERGE) > $(ECO1_FLOW)/logs/6_gds.log 2>&1 || { tail -30 $(ECO1_FLOW)/logs/6_gds.log; rm -f $@; exit 1; }

eco1: $(ECO1_FLOW)/6_final.gds

# ----------------------------------------------------------------------------
# Exceptions of the frozen check
# ----------------------------------------------------------------------------

# Rewrites the list in the ECO's sign-off configuration from the reports of
# the last ECO run, for review and commit
eco1-frozen:
	python3 eco/eco1_frozen.py --reports $(ECO1_FLOW)/reports --start-def $(LAYOUT_DIR)/6_final.def \
	  --final-def $(ECO1_FLOW)/6_final.def --config signoff/waveney_pcs_eco1.toml
