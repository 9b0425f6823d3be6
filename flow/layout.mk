# ----------------------------------------------------------------------------
# layout.mk
# Floorplan, grid, scan, placement, clock tree and routing stages
# ----------------------------------------------------------------------------

# The including Makefile gives the platform (TECH_LEF, SC_LEFS, MACRO_LEF, LIB_FILES,
# SET_RC_TCL, TRACKS_TCL), the netlist (SYNTH_NETLIST), the SDC (SDC_FILE) and the
# place-and-route command (PNR, which runs a Tcl script and exits).

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

LAYOUT_DIR     ?= $(BUILD)/flow
LAYOUT_THREADS ?= $(if $(THREADS),$(THREADS),4)
OPENROAD       ?= openroad

export SC_LEF              = $(SC_LEFS)
export ADDITIONAL_LEFS     = $(MACRO_LEF)
export MAKE_TRACKS         = $(TRACKS_TCL)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export RESULTS_DIR         = $(LAYOUT_DIR)
export NUM_CORES           = $(LAYOUT_THREADS)
export TAP_CELL_NAME       = TAPCELL_ASAP7_75t_L
export DONT_USE_CELLS      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export TECH_LEF LIB_FILES SET_RC_TCL SDC_FILE

LAYOUT_SETTINGS  = flow/layout_common.tcl flow/layout_settings.tcl
LAYOUT_PLATFORM  = $(TECH_LEF) $(SET_RC_TCL) $(MAKE_TRACKS)
LAYOUT_TIMING    = $(LAYOUT_SETTINGS) $(SDC_FILE) $(LAYOUT_PLATFORM) $(LIB_FILES)
LAYOUT_VARIABLES = $(TAP_CELL_NAME) $(DONT_USE_CELLS) $(LAYOUT_VERSION)
STAMP_DIR        = $(LAYOUT_DIR)/stamps
LOG_DIR          = $(LAYOUT_DIR)/logs

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and settings. It is rewritten only when
# that hash changes, so a stage reruns when the content of its inputs changes, not
# their dates.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(LAYOUT_VARIABLES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script and shows the end of its log on failure
define run_stage
	$(if $(PNR),,$(error PNR is not set by the tools' make include))
	@mkdir -p $(LOG_DIR)
	@echo "layout: $(1)"
	@$(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
	@! grep -E 'STA-[0-9]+\] .*( not found|does nothing)' $(LOG_DIR)/$(2).log || { echo "a constraint matches nothing at $(2)"; exit 1; }
endef

$(STAMP_DIR)/floorplan.sum:   flow/floorplan.tcl $(SYNTH_NETLIST) $(SC_LEFS) $(MACRO_LEF) $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/taps.sum:        flow/taps.tcl $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/scan_swap.sum:   flow/scan_swap.tcl $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/pdn.sum:         flow/pdn.tcl $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/global_place.sum: flow/global_place.tcl $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/scan_stitch.sum: flow/scan_stitch.tcl $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/place.sum:       flow/place.tcl $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/picture.sum:     flow/picture.tcl FORCE
	$(content_stamp)

# From the clock tree on, both corners are loaded
LAYOUT_CORNERS = flow/layout_corners.tcl $(FAST_LIB_FILES) $(RCX_RULES)

$(STAMP_DIR)/cts.sum:         flow/cts.tcl $(LAYOUT_CORNERS) $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/route.sum:       flow/route.tcl $(LAYOUT_CORNERS) $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/eco.sum:         flow/eco.tcl $(LAYOUT_CORNERS) $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/final.sum:       flow/final.tcl $(LAYOUT_CORNERS) $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/gds.sum:         $(KLAYOUT_TECH_FILE) $(GDS_FILES) $(GDS_MERGE) FORCE
	$(content_stamp)
$(STAMP_DIR)/gds_check.sum:   scripts/check_gds_layers.py $(KIT_LAYER_MAP) FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan)

$(LAYOUT_DIR)/2_2_taps.odb: $(STAMP_DIR)/taps.sum $(LAYOUT_DIR)/2_1_floorplan.odb
	$(call run_stage,flow/taps.tcl,2_2_taps)

$(LAYOUT_DIR)/2_3_scan_swap.odb: $(STAMP_DIR)/scan_swap.sum $(LAYOUT_DIR)/2_2_taps.odb
	$(call run_stage,flow/scan_swap.tcl,2_3_scan_swap)

$(LAYOUT_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sum $(LAYOUT_DIR)/2_3_scan_swap.odb
	$(call run_stage,flow/pdn.tcl,3_pdn)

$(LAYOUT_DIR)/4_1_gpl.odb: $(STAMP_DIR)/global_place.sum $(LAYOUT_DIR)/3_pdn.odb
	$(call run_stage,flow/global_place.tcl,4_1_gpl)

$(LAYOUT_DIR)/4_2_scan.odb: $(STAMP_DIR)/scan_stitch.sum $(LAYOUT_DIR)/4_1_gpl.odb
	$(call run_stage,flow/scan_stitch.tcl,4_2_scan)

$(LAYOUT_DIR)/4_3_place.odb: $(STAMP_DIR)/place.sum $(LAYOUT_DIR)/4_2_scan.odb
	$(call run_stage,flow/place.tcl,4_3_place)

$(LAYOUT_DIR)/4_4_cts.odb: $(STAMP_DIR)/cts.sum $(LAYOUT_DIR)/4_3_place.odb
	$(call run_stage,flow/cts.tcl,4_4_cts)

# Routing runs on more threads than the other stages
ROUTE_THREADS ?= 8

$(LAYOUT_DIR)/5_route.odb: export NUM_CORES = $(ROUTE_THREADS)
$(LAYOUT_DIR)/5_route.odb: $(STAMP_DIR)/route.sum $(LAYOUT_DIR)/4_4_cts.odb
	$(call run_stage,flow/route.tcl,5_route)

$(LAYOUT_DIR)/5_3_eco.odb: export NUM_CORES = $(ROUTE_THREADS)
$(LAYOUT_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.sum $(LAYOUT_DIR)/5_route.odb
	$(call run_stage,flow/eco.tcl,5_3_eco)

$(LAYOUT_DIR)/6_final.odb: $(STAMP_DIR)/final.sum $(LAYOUT_DIR)/5_3_eco.odb
	$(call run_stage,flow/final.tcl,6_final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The deskew macro has no layout in the kit and streams as an empty cell,
# which the decks take as a black box
GDS_FILES       = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_MERGE       = $(FLOW_HOME)/util/def2stream.py
GDS_ALLOW_EMPTY = $(MACRO_NAME).*
MACRO_NAME      = fakeregfile_128x64
KIT_LAYER_MAP   = $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
PDK_ROOT       ?= /opt/pdk
KLAYOUT        ?= klayout
PYTHON_EXE     ?= python3

$(LAYOUT_DIR)/6_final.gds: $(STAMP_DIR)/gds.sum $(LAYOUT_DIR)/6_final.odb
	@echo "layout: GDS merge"
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(LAYOUT_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd tech_file=$(KLAYOUT_TECH_FILE) \
	  -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -r $(GDS_MERGE) > $(LOG_DIR)/6_gds.log 2>&1 || { tail -30 $(LOG_DIR)/6_gds.log; rm -f $@; exit 1; }

# Layer check of the stream: nothing on the dropped layers
$(LAYOUT_DIR)/6_final_layers.txt: $(STAMP_DIR)/gds_check.sum $(LAYOUT_DIR)/6_final.gds
	@echo "layout: scripts/check_gds_layers.py"
	@$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(LAYOUT_DIR)/6_final.gds \
	  --layer-map $(KIT_LAYER_MAP) > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR      = $(LAYOUT_DIR)/views
VIEWS_SDC_FILE = constraints/views.sdc
VIEW_CORNERS   = ss tt ff
VIEW_MODELS    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_COPIES    = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef)
VIEW_SDCS      = $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc
VIEW_FILES     = $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_SDCS)

$(STAMP_DIR)/views_lef.sum:     flow/views_lef.tcl $(LAYOUT_SETTINGS) FORCE
	$(content_stamp)
$(STAMP_DIR)/views_liberty.sum: flow/views_liberty.tcl $(VIEWS_SDC_FILE) $(LAYOUT_TIMING) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) FORCE
	$(content_stamp)
$(STAMP_DIR)/views_sdc.sum:     flow/views_sdc.tcl $(SHIFT_SDC_FILE) $(LAYOUT_TIMING) FORCE
	$(content_stamp)
$(STAMP_DIR)/views_check.sum:   flow/views_check.tcl scripts/check_gds_view.py scripts/check_gds_layers.py \
                                flow/layout_settings.tcl $(TECH_LEF) $(RCX_RULES) FORCE
	$(content_stamp)

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMP_DIR)/views_lef.sum $(LAYOUT_DIR)/6_final.odb
	$(call run_stage,flow/views_lef.tcl,views_lef)

# Each corner's model is written in a session that holds that corner's
# libraries alone. The settings are private, so that a stage rebuilt on the
# way keeps its own.
$(VIEWS_DIR)/$(DESIGN)_ss.lib: private export LIB_FILES = $(SLOW_LIB_FILES)
$(VIEWS_DIR)/$(DESIGN)_tt.lib: private export LIB_FILES = $(TYPICAL_LIB_FILES)
$(VIEWS_DIR)/$(DESIGN)_ff.lib: private export LIB_FILES = $(FAST_LIB_FILES)
$(VIEW_MODELS): private export VIEW_CORNER = $(patsubst $(DESIGN)_%.lib,%,$(@F))
$(VIEW_MODELS): private export SDC_FILE    = $(VIEWS_SDC_FILE)

# One model session at a time, for memory
$(VIEWS_DIR)/$(DESIGN)_tt.lib: | $(VIEWS_DIR)/$(DESIGN)_ss.lib
$(VIEWS_DIR)/$(DESIGN)_ff.lib: | $(VIEWS_DIR)/$(DESIGN)_tt.lib

$(VIEW_MODELS): $(STAMP_DIR)/views_liberty.sum $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef
	$(call run_stage,flow/views_liberty.tcl,views_liberty_$(VIEW_CORNER))

# Netlist, parasitics and GDS as the flow wrote them. The GDS is
# handed off only once its layer check has passed. The extraction rules
# hold one process corner, so one SPEF serves SS, TT and FF.
$(VIEWS_DIR)/$(DESIGN).gds:       $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/6_final_layers.txt
$(VIEWS_DIR)/$(DESIGN).v:         $(LAYOUT_DIR)/6_final.v
$(VIEWS_DIR)/$(DESIGN).spef:      $(LAYOUT_DIR)/6_final.spef

$(VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints written out from the routed block
$(VIEWS_DIR)/$(DESIGN)_func.sdc:  private export VIEW_MODE = func
$(VIEWS_DIR)/$(DESIGN)_shift.sdc: private export VIEW_MODE = shift
$(VIEWS_DIR)/$(DESIGN)_shift.sdc: private export SDC_FILE  = $(SHIFT_SDC_FILE)
$(VIEWS_DIR)/$(DESIGN)_shift.sdc: | $(VIEWS_DIR)/$(DESIGN)_func.sdc

$(VIEW_SDCS): $(STAMP_DIR)/views_sdc.sum $(LAYOUT_DIR)/6_final.odb
	$(call run_stage,flow/views_sdc.tcl,views_sdc_$(VIEW_MODE))

# Every view read back in fresh sessions: the GDS against the abstract, the
# netlist with its parasitics and both modes' constraints, then the abstract
# with each model, SS first, since each later corner compares its arcs with
# the slower ones. CHECK_VIEWS_DIR points the check at copies of the views.
# Seen to fail on such copies: the SS model cut off halfway (a string without
# end), no TT model (missing), the shift SDC given as the functional one
# (core_clk at 10 ns, scan_en at 1), and an abstract with a VDD shape on M8
# and lane_data[7] on M5.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR ?= $(LAYOUT_DIR)/views_check

$(VIEWS_CHECK_DIR)/report.txt: $(STAMP_DIR)/views_check.sum $(VIEW_FILES)
	@$(MAKE) --no-print-directory check-views

check-views:
	$(if $(PNR),,$(error PNR is not set by the tools' make include))
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "layout: flow/views_check.tcl on $(CHECK_VIEWS_DIR)"
	@rm -f $(VIEWS_CHECK_DIR)/report.txt $(VIEWS_CHECK_DIR)/report.txt.new $(VIEWS_CHECK_DIR)/arcs_*.txt
	@$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(CHECK_VIEWS_DIR)/$(DESIGN).gds \
	  --layer-map $(KIT_LAYER_MAP) > $(VIEWS_CHECK_DIR)/check_gds.log 2>&1; status=$$?; \
	  $(PYTHON_EXE) scripts/check_gds_view.py --gds $(CHECK_VIEWS_DIR)/$(DESIGN).gds --top $(DESIGN) \
	  --lef $(CHECK_VIEWS_DIR)/$(DESIGN).lef --layer-map $(KIT_LAYER_MAP) >> $(VIEWS_CHECK_DIR)/check_gds.log 2>&1 \
	  || status=1; sed -E 's/^(PASS|FAIL): /\1 gds layers: /' $(VIEWS_CHECK_DIR)/check_gds.log \
	  | tee $(VIEWS_CHECK_DIR)/report.txt.new; \
	  if [ $$status -ne 0 ]; then rm -f $(VIEWS_CHECK_DIR)/report.txt.new; exit 1; fi
	@for part in netlist $(VIEW_CORNERS); do \
	  VIEW_CHECK=$$part VIEWS_DIR=$(CHECK_VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	    $(PNR) flow/views_check.tcl > $(VIEWS_CHECK_DIR)/check_$$part.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|     )' $(VIEWS_CHECK_DIR)/check_$$part.log | tee -a $(VIEWS_CHECK_DIR)/report.txt.new; \
	  if [ $$status -ne 0 ]; then grep -vE '^(PASS|FAIL|     )' $(VIEWS_CHECK_DIR)/check_$$part.log | tail -3; \
	    rm -f $(VIEWS_CHECK_DIR)/report.txt.new; exit 1; fi; \
	done; mv $(VIEWS_CHECK_DIR)/report.txt.new $(VIEWS_CHECK_DIR)/report.txt

# Pin map of the integration notes, written from the abstract. RUN names the
# run whose layout it shows.
pin-map: $(VIEWS_DIR)/$(DESIGN).lef
	$(if $(RUN),,$(error give RUN, the run whose abstract the pin map shows))
	$(PYTHON_EXE) scripts/pin_map.py --lef $< --top $(DESIGN) --run $(RUN) > doc/pin_map.rst.new
	mv doc/pin_map.rst.new doc/pin_map.rst

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The viewer reads the DEF, since it cannot read the placer's database
$(LAYOUT_DIR)/%.png: $(STAMP_DIR)/picture.sum $(LAYOUT_DIR)/%.def
	@echo "layout: flow/picture.tcl for $*"
	@PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(LOG_DIR)/$*_picture.log 2>&1 || { tail -30 $(LOG_DIR)/$*_picture.log; exit 1; }

$(LAYOUT_DIR)/2_1_floorplan.def:   $(LAYOUT_DIR)/2_1_floorplan.odb
$(LAYOUT_DIR)/4_2_scan.def:        $(LAYOUT_DIR)/4_2_scan.odb
$(LAYOUT_DIR)/4_3_place.def:       $(LAYOUT_DIR)/4_3_place.odb
$(LAYOUT_DIR)/4_4_cts.def:         $(LAYOUT_DIR)/4_4_cts.odb
$(LAYOUT_DIR)/5_route.def:         $(LAYOUT_DIR)/5_route.odb
$(LAYOUT_DIR)/5_3_eco.def:         $(LAYOUT_DIR)/5_3_eco.odb
$(LAYOUT_DIR)/6_final.def:         $(LAYOUT_DIR)/6_final.odb
$(LAYOUT_DIR)/6_final.v:           $(LAYOUT_DIR)/6_final.odb
$(LAYOUT_DIR)/6_final.spef:        $(LAYOUT_DIR)/6_final.odb
$(LAYOUT_DIR)/bump_feeds.tcl:      $(LAYOUT_DIR)/3_pdn.odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan pdn scan place cts route eco final gds views check-views pin-map layout layout-check layout-ci clean-layout readme-picture

floorplan:    $(LAYOUT_DIR)/2_3_scan_swap.odb
pdn:          $(LAYOUT_DIR)/3_pdn.odb
scan:         $(LAYOUT_DIR)/4_2_scan.odb
place:        $(LAYOUT_DIR)/4_3_place.odb
cts:          $(LAYOUT_DIR)/4_4_cts.odb
route:        $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.png
eco:          $(LAYOUT_DIR)/5_3_eco.odb
final:        $(LAYOUT_DIR)/6_final.odb
gds:          $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/6_final_layers.txt
views:        $(VIEW_FILES) $(VIEWS_CHECK_DIR)/report.txt
layout:       $(LAYOUT_DIR)/4_3_place.odb $(LAYOUT_DIR)/4_3_place.png layout-check

# The floorplan check on the placed design, or in CI on the stitched one.
# Seen to fail on a bad input: a copy of the stitched DEF with scan_en taken off
# the AND at the end of chain 0 failed the chain check (chain 0 ends at '').
CHECK_PLACED_DEF ?= $(LAYOUT_DIR)/4_3_place.def

layout-check: $(LAYOUT_DIR)/2_1_floorplan.def $(CHECK_PLACED_DEF)
	$(if $(PNR),,$(error PNR is not set by the tools' make include))
	@FLOORPLAN_DEF=$(LAYOUT_DIR)/2_1_floorplan.def PLACED_DEF=$(CHECK_PLACED_DEF) \
	  $(PNR) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|     |check_floorplan)' $(LOG_DIR)/check_floorplan.log; exit $$status

layout-ci:
	$(MAKE) layout-check CHECK_PLACED_DEF=$(LAYOUT_DIR)/4_2_scan.def

clean-layout:
	rm -rf $(LAYOUT_DIR)

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------

# Made from the picture without the grid; needs ImageMagick (Debian: imagemagick)
readme-picture: $(LAYOUT_DIR)/4_3_place.png
	convert $(LAYOUT_DIR)/4_3_place_cells.png -resize 640x -colors 16 PNG8:runs/layout.png
