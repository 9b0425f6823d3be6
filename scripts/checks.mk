# ----------------------------------------------------------------------------
# checks.mk
# The project's own checks beside sign-off
# ----------------------------------------------------------------------------

include tools/checks.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The layout under check: the placed design until the final one exists
CHECK_LAYOUT        ?= 4_3_place
CHECK_DIR            = $(BUILD)/checks
CHECK_DB             = $(LAYOUT_DIR)/$(CHECK_LAYOUT).odb
CHECK_DEF            = $(LAYOUT_DIR)/$(CHECK_LAYOUT).def
CHECK_NETLIST        = $(CHECK_DIR)/$(CHECK_LAYOUT).v
CHECK_CHAINS         = $(CHECK_DIR)/$(CHECK_LAYOUT)_chains.txt
FLOORPLAN_DEF        = $(LAYOUT_DIR)/2_1_floorplan.def

CELL_MODELS          = $(CHECK_DIR)/cell_models.v
CELL_MODEL_LIBS      = $(filter-out $(MACRO_LIB),$(LIB_FILES))
RESET_CHECK_SOURCES ?= $(SYNTH_FILES)
GATE_CHECK_SOURCES  ?= $(SYNTH_FILES)
GATE_CHECK_RUNS     ?= resets reconfigure
GATE_CHECK_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

BUMP_FEEDS           = $(LAYOUT_DIR)/bump_feeds.toml
POWER_SOURCES        = signoff/power_sources.toml

# Testbench folder and defines, those of a patched copy for its checks
TB_DIR              ?= tb
BENCH_DEFINES       ?=
export TB_DIR BENCH_DEFINES

CLEAN_DIRS          += $(CHECK_DIR)

.PHONY: checks check-ring check-reset check-reset-netlist check-scan check-shares check-latency-entry
.PHONY: check-gates power-sources check-power-sources check-quad-wait

checks: check-ring check-reset check-reset-netlist check-gates check-scan check-shares check-power-sources check-latency-entry

# ----------------------------------------------------------------------------
# Netlist, scan chains and cell models
# ----------------------------------------------------------------------------

$(CHECK_NETLIST) $(CHECK_CHAINS) &: $(CHECK_DB) scripts/scan_chains.tcl flow/layout_settings.tcl
	@mkdir -p $(CHECK_DIR)
	@echo "checks: netlist and scan chains of $(CHECK_DB)"
	@SCAN_DB=$(CHECK_DB) SCAN_NETLIST=$(CHECK_NETLIST) SCAN_CHAINS=$(CHECK_CHAINS) \
	  $(PNR) scripts/scan_chains.tcl > $(CHECK_DIR)/$(CHECK_LAYOUT)_chains.log 2>&1 \
	  || { tail -30 $(CHECK_DIR)/$(CHECK_LAYOUT)_chains.log; exit 1; }
	@grep '^scan chains:' $(CHECK_DIR)/$(CHECK_LAYOUT)_chains.log

# The kit's Verilog models cover RVT alone, so the models of the LVT and SLVT
# cells come from their Liberty. That leaves out the clock-gate cell, whose
# model is in tb/.
$(CELL_MODELS): $(CELL_MODEL_LIBS)
	@mkdir -p $(@D)
	@echo "checks: cell models from Liberty"
	@yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# ----------------------------------------------------------------------------
# Ring crossing unit bench
# ----------------------------------------------------------------------------

# Ring periods from 0.93 to 201 ns against the 909 ps core clock. Seen to fail
# at 10 of the 12 periods on the RTL of 92f9f7d, whose fixed 64-cycle stretch
# of the core reset let the core replay a write after a core pulse inside a
# ring reset from 37.1 ns, let the node miss a one-cycle core reset from
# 97.7 ns, and answered the first access after a joint reset with an error.
check-ring:
	@$(TB_DIR)/unit/control_ring_run.sh

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# Seen to fail on bad inputs, each a copy given in RESET_CHECK_SOURCES in place
# of the original: out_stage.sv without the reset of blk_valid left blk0_valid
# and blk1_valid unknown for 137 cycles; reg_file.sv without the reset of the
# group mode left 42 clock-gate enables unknown after the reset ended. On the
# final netlist of run v7 all 50 gates of both cells were unknown (run n2).
check-reset:
	@SIMULATE="$(RESET_CHECK_SIMULATE)" CHECK_DIR=$(CHECK_DIR)/reset_rtl \
	  DESIGN_FILES="$(RESET_CHECK_SOURCES)" scripts/reset_check.sh

check-reset-netlist: $(CELL_MODELS) $(CHECK_NETLIST)
	@SIMULATE="$(RESET_CHECK_SIMULATE)" CHECK_DIR=$(CHECK_DIR)/reset_$(CHECK_LAYOUT) \
	  DESIGN_FILES="$(CELL_MODELS) $(CHECK_NETLIST)" scripts/reset_check.sh

# ----------------------------------------------------------------------------
# Queue entry against the specification
# ----------------------------------------------------------------------------

# The testbench sees only the ports, where the paced queue hides any variation
# before it, so this check compares the cycle in which each measured block
# becomes present in the rate-match queue with the entry that the testbench
# takes from the specification. Seen to fail on bad inputs: a copy of
# reorder.sv that spaced 100G rounds 14 cycles apart made 159,447 of 311,997
# workload blocks enter one or two cycles late while the testbench passed with
# a spread of 0 (observed then at the descrambler's output), and a copy that
# handed every single-lane block out with no wait made 3,340 of 30,472 quad
# blocks and 364 of 58,231 reconfigure blocks enter one to three cycles late.
check-latency-entry:
	@BUILD_COMMAND="$(LATENCY_ENTRY_BUILD)" CHECK_DIR=$(CHECK_DIR)/latency_entry \
	  DESIGN_FILES="$(SYNTH_FILES)" scripts/latency_entry.sh

# ----------------------------------------------------------------------------
# Quad arbitration wait bound
# ----------------------------------------------------------------------------

# Formal runs of the banks and the reorder in quad mode, each a task of
# formal/quad_wait.sby and its own run in the record. The RTL is rtl/ unless
# QUAD_WAIT_RTL names another folder. The default tasks take
# their lanes from the word spans of the interface (q38, bounded to step 30)
# and cover a counted slip for lanes outside them (q41, q42). A bounded task
# passes when it finds no trace to its depth and is reported as bounded, a
# cover task when it reaches its slip, a proof only when it closes. Seen to
# fail on a bad input: the spans widened by two words (task q43) are refuted
# at step 21. The proof tasks (q39p0 to q39p3, q40, q47) are not default,
# because none has closed.
QUAD_WAIT_RUNS ?= q38 q41 q42
QUAD_WAIT_RTL  ?= $(CURDIR)/rtl
QUAD_WAIT_JOBS ?= 4

check-quad-wait:
	@QUAD_WAIT_RUNS="$(QUAD_WAIT_RUNS)" QUAD_WAIT_RTL=$(QUAD_WAIT_RTL) QUAD_WAIT_JOBS=$(QUAD_WAIT_JOBS) \
	  CHECK_DIR=$(CHECK_DIR)/quad_wait formal/run_quad_wait.sh

# ----------------------------------------------------------------------------
# Clock gates under the bench
# ----------------------------------------------------------------------------

# The sign-off bench may not reach inside the design, so this check binds its
# watch into every clock-gate cell and repeats two of the bench's runs.
# Seen to fail on bad inputs, each a copy given in GATE_CHECK_SOURCES in place
# of the original: pcs_group.sv with the busy term of engine 4's gate enable
# stuck at 1, and rate_match.sv with the test enable of port 3's gate stuck at
# 1 (run b5).
check-gates:
	@SIMULATE="$(GATE_CHECK_SIMULATE)" CHECK_DIR=$(CHECK_DIR)/gates \
	  DESIGN_FILES="$(GATE_CHECK_SOURCES)" GATE_CHECK_RUNS="$(GATE_CHECK_RUNS)" \
	  GATE_CHECK_PERIOD_NS=$(GATE_CHECK_PERIOD_NS) scripts/gate_check.sh

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

# Seen to fail on bad inputs: a copy of the netlist with one flop's SE tied low
# gave chain 4 unknown at scan_out throughout (257 mismatches), and a chain
# table with chain 2 one flop short gave 129 mismatches on that chain.
check-scan: $(CELL_MODELS) $(CHECK_NETLIST) $(CHECK_CHAINS)
	@SIMULATE="$(SCAN_FLUSH_SIMULATE)" CHECK_DIR=$(CHECK_DIR)/scan_$(CHECK_LAYOUT) \
	  NETLIST=$(CHECK_NETLIST) CELL_MODELS=$(CELL_MODELS) CHAINS=$(CHECK_CHAINS) \
	  scripts/scan_flush.sh

# ----------------------------------------------------------------------------
# SLVT, strap and utilization shares
# ----------------------------------------------------------------------------

# Seen to fail on bad inputs: a copy of the placed DEF with every INVx1 and
# AO32x1 made SLVT and the M6 straps four times as wide failed the SLVT share
# (32.5 %) and the M6 strap share (23.4 %), and the placed DEF given as the
# floorplan failed the utilization (51.9 %).
check-shares: $(FLOORPLAN_DEF) $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@SHARES_DEF=$(CHECK_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  $(PNR) scripts/check_shares.tcl > $(CHECK_DIR)/shares_$(CHECK_LAYOUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|shares:|     )' $(CHECK_DIR)/shares_$(CHECK_LAYOUT).log \
	  || tail -20 $(CHECK_DIR)/shares_$(CHECK_LAYOUT).log; exit $$status

# ----------------------------------------------------------------------------
# Sign-off power sources
# ----------------------------------------------------------------------------

$(BUMP_FEEDS): $(LAYOUT_DIR)/3_pdn.odb

power-sources: $(BUMP_FEEDS)
	@python3 scripts/power_sources.py --feeds $(BUMP_FEEDS) --table $(POWER_SOURCES)

# Seen to fail on bad inputs: feed points with one row moved off the 40 um
# pitch, one feed point moved 10 um out of its pad, a table with one
# coordinate changed, and a configuration that does not include the table.
check-power-sources: $(BUMP_FEEDS)
	@python3 scripts/power_sources.py --feeds $(BUMP_FEEDS) --table $(POWER_SOURCES) \
	  --config $(SIGNOFF_CONFIG) --check
