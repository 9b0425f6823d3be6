# ----------------------------------------------------------------------------
# eco1.mk
# ECO 1 on the routed database of release 1.1
# ----------------------------------------------------------------------------

.PHONY: eco1-src eco1-synth eco1 eco1-equiv eco1-patch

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

# The patch is the RTL, bench, model and test change of branch eco1-src
# against release 1.1
ECO1_BASE   ?= 1be7728
ECO1_BRANCH ?= eco1-src

eco1-patch:
	git diff $(ECO1_BASE) $(ECO1_BRANCH) -- $(ECO1_COPIED) > $(ECO1_PATCH)
	@echo "eco1: $(ECO1_PATCH) from $$(git rev-parse --short $(ECO1_BRANCH))"
