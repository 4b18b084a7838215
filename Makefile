# Gallarate-FDE build

include flow/settings.mk
# A speed grade's settings follow the release's and override those that differ.
ifdef GRADE
include g$(GRADE)/settings.mk
endif
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
BUILD ?= build/$(DESIGN)
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOW_DIR = flow

export DESIGN FLOW_SDC THREADS PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEF LIB_FILES MACRO_LIB_FILES PLACE_SITE FLOW_DIR
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_PAIRS MACRO_CHANNEL TAP_CELL TAP_DISTANCE
export PIN_LAYER PIN_GROUP_GAP PIN_EDGE_KEEPOUT PIN_MACRO_KEEPOUT PIN_MIN_PITCH
export PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_WIDTH PDN_M6_SPACING PDN_M6_PITCH PDN_M6_OFFSET
export PDN_M7_WIDTH PDN_M7_SPACING PDN_M7_PITCH PDN_M7_OFFSET PDN_M8_WIDTH PDN_M8_SPACING PDN_M8_PITCH PDN_M8_OFFSET
export PDN_M9_WIDTH PDN_M9_SPACING PDN_M9_PITCH PDN_M9_OFFSET
export PDN_MACRO_M5_WIDTH PDN_MACRO_M5_SPACING PDN_MACRO_M5_PITCH PDN_MACRO_M5_OFFSET PDN_FEED_RAIL_ENDS
export SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY CELL_PAD_SITES LAYOUT_DONT_USE SCAN_CHAINS SCAN_BAND
export NETLIST_REMOVE_CELLS NETLIST LIB_FILES_FF CTS_DIVIDER_GATE CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW HOLD_MARGIN
export MIN_CLOCK_LAYER GRT_ADJUSTMENT FILL_CELLS FINAL_REMOVE_CELLS PORT_BUFFER
export SPARE_CELLS SPARE_TIE SPARE_ROWS SPARE_PITCH SPARE_MACRO_KEEPOUT SPARE_UNITS CHECK_SPARE_CLUSTERS CHECK_SPARE_REACH

.PHONY: all synth floorplan place cts route final gds eco views check-bad-run check-views check-views-run check-views-bad signoff ci ci-flow signoff-function case-status check check-bad flow-bad equivalence equivalence-bad early picture picture-final picture-units outline versions clean FORCE
all: place
FORCE:

include scripts/checks.mk

# Stage inputs
# A stage's stamp holds the hashes of its input files and its settings, and is rewritten only when they change,
# so a stage runs again only when the content of its inputs changes. Each make writes its own temporary file, so
# that makes side by side never share one.
define stamp_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } > $(1).new.$$$$$$$$; \
	if cmp -s $(1).new.$$$$$$$$ $(1); then rm $(1).new.$$$$$$$$; else mv $(1).new.$$$$$$$$ $(1); echo "Inputs of $(notdir $(1)) changed"; fi
endef

# Run one layout stage: script, input checkpoint, output checkpoint, further settings
define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "Running $(1)"
	@start=$$(date +%s); \
	INPUT_ODB=$(2) OUTPUT_ODB=$(3).tmp $(4) $(LAYOUT_RUN) -log $(LOGS)/$(notdir $(basename $(3))).log $(FLOW_DIR)/$(1) > /dev/null \
	  || { tail -20 $(LOGS)/$(notdir $(basename $(3))).log; exit 1; }; \
	mv $(3).tmp $(3); \
	echo "$(notdir $(basename $(3))) $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/stage_times.txt
endef

FUNC_SDC ?= constraints/fde_rx_func.sdc
SDC_FILES = $(FLOW_SDC) $(FUNC_SDC)
MODE_SDC_func ?= $(FUNC_SDC)
MODE_SDC_shift ?= constraints/$(DESIGN)_shift.sdc
COMMON = $(FLOW_DIR)/common.tcl
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_PAIRS MACRO_CHANNEL \
  TAP_CELL TAP_DISTANCE PIN_LAYER PIN_GROUP_GAP PIN_EDGE_KEEPOUT PIN_MACRO_KEEPOUT PIN_MIN_PITCH LIB_FILES
PDN_SETTINGS = PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_WIDTH PDN_M6_SPACING PDN_M6_PITCH \
  PDN_M6_OFFSET PDN_M7_WIDTH PDN_M7_SPACING PDN_M7_PITCH PDN_M7_OFFSET PDN_M8_WIDTH PDN_M8_SPACING PDN_M8_PITCH \
  PDN_M8_OFFSET PDN_M9_WIDTH PDN_M9_SPACING PDN_M9_PITCH PDN_M9_OFFSET PDN_MACRO_M5_WIDTH PDN_MACRO_M5_SPACING \
  PDN_MACRO_M5_PITCH PDN_MACRO_M5_OFFSET
# A layout that feeds the rail ends stamps that setting too; the older layouts' stamps stay as they were.
PDN_SETTINGS += $(if $(PDN_FEED_RAIL_ENDS),PDN_FEED_RAIL_ENDS)
PDN_BUILD_OPTIONS = $(if $(PDN_FEED_RAIL_ENDS),$(PDN_RAIL_END_OPTION))
PLACE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY CELL_PAD_SITES THREADS
SCAN_SETTINGS = SCAN_CHAINS SCAN_BAND
DETAIL_SETTINGS = SETUP_MARGIN PORT_BUFFER LAYOUT_DONT_USE NETLIST_REMOVE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_SETTINGS = CTS_DIVIDER_GATE CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW LAYOUT_DONT_USE NETLIST_REMOVE_CELLS
REPAIR_SETTINGS = SETUP_MARGIN HOLD_MARGIN LAYOUT_DONT_USE LIB_FILES_FF MIN_CLOCK_LAYER
ROUTE_SETTINGS = $(REPAIR_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENT THREADS
FINAL_SETTINGS = FILL_CELLS FINAL_REMOVE_CELLS LIB_FILES_FF
FINAL = $(BUILD)/final

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp_inputs,$@,$(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) tools/synth.tcl,LIB_FILES MACRO_LIB_FILES SYNTH_DONT_USE THREADS)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "Running synthesis"
	@start=$$(date +%s); \
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIB_FILES)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	cp $(FLOW_SDC) $(SYNTH_DIR)/$(DESIGN).sdc; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/stage_times.txt
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.txt

synth: $(NETLIST)

# Floorplan
$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp_inputs,$@,$(NETLIST) $(SDC_FILES) $(COMMON) $(FLOW_DIR)/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,floorplan.tcl,,$@)

# Power grid
$(STAMPS)/pdn: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp_inputs,$@,$< $(COMMON) $(FLOW_DIR)/pdn.tcl,$(PDN_SETTINGS))

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn
	$(call layout_stage,pdn.tcl,$(BUILD)/2_1_floorplan.odb,$@,PDN_BUILD_OPTIONS="$(PDN_BUILD_OPTIONS)")

# Scan flop swap
$(STAMPS)/scan_swap: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp_inputs,$@,$< $(COMMON) $(FLOW_DIR)/scan_swap.tcl,)

$(BUILD)/2_3_scan_swap.odb: $(STAMPS)/scan_swap
	$(call layout_stage,scan_swap.tcl,$(BUILD)/2_2_pdn.odb,$@)

floorplan: $(BUILD)/2_3_scan_swap.odb

# Global placement
$(STAMPS)/global_place: $(BUILD)/2_3_scan_swap.odb FORCE
	$(call stamp_inputs,$@,$< $(SDC_FILES) $(COMMON) $(FLOW_DIR)/global_place.tcl,$(PLACE_SETTINGS))

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place
	$(call layout_stage,global_place.tcl,$(BUILD)/2_3_scan_swap.odb,$@)

# Scan stitching
$(STAMPS)/scan_stitch: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp_inputs,$@,$< $(COMMON) $(FLOW_DIR)/scan_stitch.tcl,$(SCAN_SETTINGS))

$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call layout_stage,scan_stitch.tcl,$(BUILD)/3_1_global_place.odb,$@,SCAN_REPORT=$(REPORTS)/scan_chains.tsv)

# Spare-cell clusters
# A layout whose settings name spare cells gets them between scan stitching and detailed placement.
ifdef SPARE_CELLS
DETAIL_PLACE_INPUT = $(BUILD)/3_2_1_spares.odb
SPARE_SETTINGS = SPARE_CELLS SPARE_TIE SPARE_ROWS SPARE_PITCH SPARE_MACRO_KEEPOUT SPARE_UNITS
$(STAMPS)/spares: $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp_inputs,$@,$< $(SDC_FILES) $(COMMON) $(FLOW_DIR)/spares.tcl,$(SPARE_SETTINGS))

$(BUILD)/3_2_1_spares.odb: $(STAMPS)/spares
	$(call layout_stage,spares.tcl,$(BUILD)/3_2_scan_stitch.odb,$@,SPARE_REPORT=$(REPORTS)/spares.tsv)
else
DETAIL_PLACE_INPUT = $(BUILD)/3_2_scan_stitch.odb
endif

# Detailed placement
$(STAMPS)/detail_place: $(DETAIL_PLACE_INPUT) FORCE
	$(call stamp_inputs,$@,$< $(SDC_FILES) $(COMMON) $(FLOW_DIR)/detail_place.tcl,$(DETAIL_SETTINGS))

$(BUILD)/3_3_detail_place.odb: $(STAMPS)/detail_place
	$(call layout_stage,detail_place.tcl,$(DETAIL_PLACE_INPUT),$@,OUTPUT_DEF=$(BUILD)/3_3_detail_place.def OUTPUT_NETLIST=$(BUILD)/3_3_detail_place.v)

place: $(BUILD)/3_3_detail_place.odb
	@grep -E "^(Design area|Flavour|Setup|worst slack)" $(LOGS)/3_3_detail_place.log | tee $(REPORTS)/placed_summary.txt

# Clock tree
$(STAMPS)/cts: $(BUILD)/3_3_detail_place.odb FORCE
	$(call stamp_inputs,$@,$< $(SDC_FILES) $(COMMON) $(FLOW_DIR)/cts.tcl,$(CTS_SETTINGS))

$(BUILD)/4_1_cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts.tcl,$(BUILD)/3_3_detail_place.odb,$@,OUTPUT_DEF=$(BUILD)/4_1_cts.def OUTPUT_NETLIST=$(BUILD)/4_1_cts.v)

cts: $(BUILD)/4_1_cts.odb

# Timing repair behind the tree
$(STAMPS)/cts_repair: $(BUILD)/4_1_cts.odb FORCE
	$(call stamp_inputs,$@,$< $(SDC_FILES) $(COMMON) $(FLOW_DIR)/cts_repair.tcl,$(REPAIR_SETTINGS))

$(BUILD)/4_2_cts_repair.odb: $(STAMPS)/cts_repair
	$(call layout_stage,cts_repair.tcl,$(BUILD)/4_1_cts.odb,$@)

# Global route
$(STAMPS)/global_route: $(BUILD)/4_2_cts_repair.odb FORCE
	$(call stamp_inputs,$@,$< $(SDC_FILES) $(COMMON) $(FLOW_DIR)/global_route.tcl,$(ROUTE_SETTINGS))

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route
	$(call layout_stage,global_route.tcl,$(BUILD)/4_2_cts_repair.odb,$@,CONGESTION_REPORT=$(REPORTS)/congestion.rpt OUTPUT_GUIDES=$(BUILD)/5_1_grt.guide)

# Detailed route
$(STAMPS)/detail_route: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp_inputs,$@,$< $(COMMON) $(FLOW_DIR)/detail_route.tcl,$(ROUTE_SETTINGS))

$(BUILD)/5_2_route.odb: $(STAMPS)/detail_route
	$(call layout_stage,detail_route.tcl,$(BUILD)/5_1_grt.odb,$@,ROUTE_DRC_REPORT=$(REPORTS)/route_drc.rpt)

route: $(BUILD)/5_2_route.odb

# ECO on the routed database
$(STAMPS)/eco: $(BUILD)/5_2_route.odb FORCE
	$(call stamp_inputs,$@,$< $(SDC_FILES) $(COMMON) $(FLOW_DIR)/eco.tcl,$(ROUTE_SETTINGS))

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	$(call layout_stage,eco.tcl,$(BUILD)/5_2_route.odb,$@,ROUTE_DRC_REPORT=$(REPORTS)/eco_drc.rpt)

eco: $(BUILD)/5_3_eco.odb

# Fill and final database
$(STAMPS)/final: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp_inputs,$@,$< $(SDC_FILES) $(COMMON) $(FLOW_DIR)/final.tcl,$(FINAL_SETTINGS))

$(BUILD)/6_final.odb: $(STAMPS)/final
	@mkdir -p $(FINAL)
	$(call layout_stage,final.tcl,$(BUILD)/5_3_eco.odb,$@,OUTPUT_DEF=$(FINAL)/$(DESIGN).def OUTPUT_NETLIST=$(FINAL)/$(DESIGN).v OUTPUT_SPEF=$(FINAL)/$(DESIGN).spef)

final: $(BUILD)/6_final.odb

# GDS merge
$(FINAL)/$(DESIGN).gds: $(BUILD)/6_final.odb $(FLOW_DIR)/stream_gds.py
	@echo "Running the GDS merge"
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(FLOW_DIR)/stream_gds.py --def $(FINAL)/$(DESIGN).def --tech $(KLAYOUT_TECH) --top $(DESIGN) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --out $@.tmp > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_gds.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "6_gds $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/stage_times.txt

gds: $(FINAL)/$(DESIGN).gds

# Hand-off views
# Each corner's timing model is written in a session of its own, since a session with both corners loaded
# gives the fast model the slow clock-to-output times.
VIEWS = $(BUILD)/views
VIEW_INPUTS = $(BUILD)/6_final.odb $(FINAL)/$(DESIGN).gds $(FLOW_DIR)/views.tcl $(wildcard constraints/*.sdc)
MODEL_SDC ?= constraints/$(DESIGN)_model.sdc
VIEW_ENV = INPUT_ODB=$(BUILD)/6_final.odb VIEWS_DIR=$(VIEWS) FINAL_SPEF=$(FINAL)/$(DESIGN).spef \
  FINAL_NETLIST=$(FINAL)/$(DESIGN).v FINAL_GDS=$(FINAL)/$(DESIGN).gds MODEL_SDC=$(MODEL_SDC)

define view_session
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "Writing the views: $(1)"
	@$(VIEW_ENV) $(2) $(LAYOUT_RUN) -log $(LOGS)/views_$(1).log $(FLOW_DIR)/views.tcl > /dev/null \
	  || { tail -20 $(LOGS)/views_$(1).log; exit 1; }
endef

$(VIEWS)/$(DESIGN)_SS.lib: $(VIEW_INPUTS)
	$(call view_session,SS,VIEW_CORNER=SS VIEW_MODE= VIEW_LIBS="$(LIB_FILES)")

$(VIEWS)/$(DESIGN)_FF.lib: $(VIEW_INPUTS)
	$(call view_session,FF,VIEW_CORNER=FF VIEW_MODE= VIEW_LIBS="$(LIB_FILES_FF)")

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_INPUTS)
	$(call view_session,$*,VIEW_CORNER=SS VIEW_MODE=$* VIEW_SDC=$(MODE_SDC_$*) VIEW_LIBS="$(LIB_FILES)")

views: $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc eco1-views eco2-views \
  g1250-views g1250b-views eco3-views
	@ls -l $(VIEWS)

# Hand-off view check
# The views are read as the top level will read them: the LEF with the kit's technology LEF and the GDS in the
# layout viewer against the final database, and the timing models in a two-carrier top whose boundary times must
# match those of the flat routed block within 2 ps or 2%. The flat sessions of each corner and mode run side by
# side, each with the two threads that a timing session uses. CHECK_VIEWS_SOURCE names the views to check.
CHECK_VIEWS_SOURCE ?= $(VIEWS)
CHECK_VIEWS_DIR ?= $(BUILD)/check_views
CHECK_VIEWS_ENV = CHECK_VIEWS_DIR=$(CHECK_VIEWS_DIR) VIEWS_DIR=$(CHECK_VIEWS_SOURCE) INPUT_ODB=$(BUILD)/6_final.odb \
  FINAL_SPEF=$(FINAL)/$(DESIGN).spef MODEL_SDC=$(MODEL_SDC)
CHECK_VIEWS_SESSIONS = measure func shift

# Run one kind of session for every corner and mode side by side: script, name prefix
define check_views_sessions
	@status=0; pids=""; \
	for mode in $(CHECK_VIEWS_SESSIONS); do for corner in SS FF; do \
	  libs="$(LIB_FILES)"; [ $$corner = FF ] && libs="$(LIB_FILES_FF)"; \
	  $(CHECK_VIEWS_ENV) VIEW_CORNER=$$corner CHECK_MODE=$$mode VIEW_LIBS="$$libs" \
	    $(LAYOUT_CHECK_RUN) -log $(CHECK_VIEWS_DIR)/$(2)_$${mode}_$$corner.log $(1) > /dev/null & pids="$$pids $$!:$(2)_$${mode}_$$corner"; \
	done; done; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || { status=1; echo "FAIL: session $${entry#*:} failed"; grep -h "^FAIL\|ERROR" $(CHECK_VIEWS_DIR)/$${entry#*:}.log | head -3; }; \
	done; exit $$status
endef

check-views-run:
	@rm -rf $(CHECK_VIEWS_DIR) && mkdir -p $(CHECK_VIEWS_DIR)
	@echo "Checking the views in $(CHECK_VIEWS_SOURCE)"
	@python3 scripts/check_views.py pair --lef $(CHECK_VIEWS_SOURCE)/$(DESIGN).lef --out $(CHECK_VIEWS_DIR)
	$(call check_views_sessions,scripts/check_views_flat.tcl,flat)
	$(call check_views_sessions,scripts/check_views_top.tcl,top)
	@status=0; \
	$(PYTHON_EXE) scripts/check_views.py layout --tech-lef $(TECH_LEF) --lef $(CHECK_VIEWS_SOURCE)/$(DESIGN).lef \
	  --gds $(CHECK_VIEWS_SOURCE)/$(DESIGN).gds --lyt $(KLAYOUT_TECH) --db $(CHECK_VIEWS_DIR)/db_pins.tsv || status=1; \
	python3 scripts/check_views.py compare --dir $(CHECK_VIEWS_DIR) || status=1; \
	exit $$status

check-views: views
	@$(MAKE) --no-print-directory check-views-run

# The check must fail on views with a pin moved to another layer, a narrower abstract and one slowed arc.
CHECK_VIEWS_BAD = build/check_views_bad
check-views-bad: views
	@rm -rf $(CHECK_VIEWS_BAD) && mkdir -p $(CHECK_VIEWS_BAD)/views
	@cp $(VIEWS)/* $(CHECK_VIEWS_BAD)/views/
	@tests/cases/check_views/break_views.sh $(CHECK_VIEWS_BAD)/views
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory check-views-run CHECK_VIEWS_SOURCE=$(CHECK_VIEWS_BAD)/views \
	    CHECK_VIEWS_DIR=$(CHECK_VIEWS_BAD)/check > $(CHECKS_DIR)/views_bad.log 2>&1; then \
	  echo "FAIL: the check passed bad views, see $(CHECKS_DIR)/views_bad.log"; exit 1; fi
	@grep "^FAIL" $(CHECKS_DIR)/views_bad.log | head -8
	@while read -r line; do grep -qF -- "$$line" $(CHECKS_DIR)/views_bad.log || { echo "FAIL: missing '$$line'"; exit 1; }; \
	  done < tests/cases/check_views/expected.txt
	@echo "The check failed the bad views as expected"

# Worst paths of the final layout
# The target times the final database as it stands and never rebuilds it, with the parasitics that the last
# sign-off run extracted. Each corner has a session of its own, because with both corners loaded the port budgets
# count from one reference register chosen for both corners.
.PHONY: paths
PATHS ?= build/paths
PATHS_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
define paths_session
	@echo "Timing the paths: $(1) at $(2)"
	@INPUT_ODB=$(BUILD)/6_final.odb PATHS_DIR=$(PATHS) PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_SPEF=$(PATHS_SPEF_DIR)/$(2).spef \
	  FLOW_SDC=$(MODE_SDC_$(1)) $(3) $(LAYOUT_RUN) -log $(PATHS)/$(1)_$(2).log scripts/report_paths.tcl > /dev/null \
	  || { tail -20 $(PATHS)/$(1)_$(2).log; exit 1; }
endef

paths:
	@mkdir -p $(PATHS)
	$(call paths_session,func,SS,)
	$(call paths_session,func,FF,LIB_FILES="$(LIB_FILES_FF)")
	$(call paths_session,shift,FF,LIB_FILES="$(LIB_FILES_FF)")
	@cat $(PATHS)/func_SS.txt $(PATHS)/func_FF.txt $(PATHS)/shift_FF.txt

# Sign-off of the final layouts
# Every layout of releases 1.0 to 1.12 and its views are built first, one after the other at the stamped thread
# count, so that the layouts repeat byte for byte. The sign-off runs of the thirteen levels then go in three lanes
# side by side, each run with four threads, because one after the other they took 226 minutes for six levels. The
# sign-off command holds 5 to 7 GB through a run and its timing sessions add more, so four lanes filled the
# machine's 47 GB in run release-1.6. The lanes also start five minutes apart to keep their peaks apart.
# The newest levels run first, and each lane holds four levels, the first lane five. In run release-1.10 the lanes
# took 212, 227 and 173 minutes, so the eighth layout's level joins the third lane and the ninth's the first. A lane
# only reads what the first step built. The project's checks and the hand-off view check run on each final database
# even when the sign-off command fails, and any failure fails the target. The lock comparison runs first, so that the run shows
# whether the locked files were beside the checkout.
# The ten levels' sign-off folders alone took 49 GB in run release-1.9, whose disk filled up, so the run stops at
# once where the build folder's disk has less than SIGNOFF_DISK_GB free. Run release-1.10 used 87 GB for eleven
# levels, so thirteen need about 103 GB.
FINAL_CHECKS = CTS_DEF=$(FINAL)/$(DESIGN).def CTS_NETLIST=$(FINAL)/$(DESIGN).v \
  CTS_SPEF_SS=$(FINAL)/$(DESIGN).spef CTS_SPEF_FF=$(FINAL)/$(DESIGN).spef VT_DEF=$(FINAL)/$(DESIGN).def
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_LANE_JOBS = 4
SIGNOFF_LANE_STAGGER = 300
SIGNOFF_LANES_DIR = build/signoff_lanes
SIGNOFF_LANE_1 = g1250i-signoff g1250g-signoff signoff-release eco1-signoff check-eco1-def eco2-signoff
SIGNOFF_LANE_2 = g1250f-signoff g1250d-signoff g1250-signoff g1250b-signoff
SIGNOFF_LANE_3 = g1250h-signoff eco3-signoff g1250c-signoff g1250e-signoff
SIGNOFF_BUILDS = $(FINAL)/$(DESIGN).gds $(ECO1_FINAL)/$(DESIGN).gds $(ECO1_DESIGN_JSON) $(ECO2_FINAL)/$(DESIGN).gds \
  $(ECO2_DESIGN_JSON) g1250-gds g1250-design g1250b-gds g1250b-design eco3-layout eco3-synth $(ECO3_DESIGN_JSON) \
  g1250c-gds g1250c-design views g1250c-views g1250d-gds g1250d-design g1250d-views g1250e-gds g1250e-design \
  g1250e-views g1250f-gds g1250f-design g1250f-views g1250g-gds g1250g-design g1250g-views g1250h-gds g1250h-design \
  g1250h-views g1250i-gds g1250i-design g1250i-views

.PHONY: signoff-builds signoff-release
signoff-builds:
	@for target in $(SIGNOFF_BUILDS); do $(MAKE) --no-print-directory $$target || exit 1; done

signoff-release: $(FINAL)/$(DESIGN).gds
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory check-scan check-x check-clocks check-vt $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-release-def || status=1; \
	exit $$status

SIGNOFF_DISK_GB = 105
.PHONY: signoff-disk
signoff-disk:
	@mkdir -p $(dir $(SIGNOFF_LANES_DIR))
	@free=$$(df -BG --output=avail $(dir $(SIGNOFF_LANES_DIR)) | tail -n 1 | tr -dc 0-9); \
	if [ -z "$$free" ]; then echo "signoff-disk: FAIL, no free space figure for $(dir $(SIGNOFF_LANES_DIR))"; exit 1; fi; \
	if [ $$free -lt $(SIGNOFF_DISK_GB) ]; then \
	  echo "signoff-disk: FAIL, $$free GB free where the build goes, $(SIGNOFF_DISK_GB) GB needed"; exit 1; fi; \
	echo "signoff-disk: $$free GB free where the build goes ($(SIGNOFF_DISK_GB) GB needed)"

signoff:
	@$(MAKE) --no-print-directory signoff-disk
	@status=0; \
	signoff lock || status=1; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-builds || status=1; \
	echo "Builds $$(( ($$(date +%s) - start) / 60 )) min"; \
	rm -rf $(SIGNOFF_LANES_DIR) && mkdir -p $(SIGNOFF_LANES_DIR); \
	pids=""; \
	for lane in 1 2 3; do \
	  case $$lane in 1) targets="$(SIGNOFF_LANE_1)";; 2) targets="$(SIGNOFF_LANE_2)";; \
	    3) targets="$(SIGNOFF_LANE_3)";; esac; \
	  echo "Lane $$lane: $$targets"; \
	  ( sleep $$(( (lane - 1) * $(SIGNOFF_LANE_STAGGER) )); lane_status=0; lane_start=$$(date +%s); \
	    for target in $$targets; do \
	      $(MAKE) --no-print-directory $$target SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS) || { lane_status=1; echo "FAIL: $$target"; }; \
	    done; \
	    echo "Lane $$lane $$(( ($$(date +%s) - lane_start) / 60 )) min, exit $$lane_status"; exit $$lane_status \
	  ) > $(SIGNOFF_LANES_DIR)/lane_$$lane.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for lane in 1 2 3; do echo "== Lane $$lane"; cat $(SIGNOFF_LANES_DIR)/lane_$$lane.log; done; \
	echo "make signoff $$(( ($$(date +%s) - start) / 60 )) min, exit $$status"; \
	exit $$status

# Outline and utilization at the floorplan
outline: $(BUILD)/2_1_floorplan.odb
	@grep -E "^(Cell area|Core|North pins|South pins|Taps)" $(LOGS)/2_1_floorplan.log

# Floorplan and scan check
PLACED_DEF = $(BUILD)/3_3_detail_place.def
CHECK_ENV = CHECK_DEF=$(PLACED_DEF) CHECK_UTILIZATION_MAX=$(CHECK_UTILIZATION_MAX)
BAD_CASE = tests/cases/floorplan_check
BAD_EDIT = bad_layout.tcl

check: $(BUILD)/3_3_detail_place.odb
	@$(CHECK_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl | grep -E "^(pass|FAIL|Floorplan)"

# The check must fail on a layout with a turned macro, a pin on the wrong edge and a cut chain.
check-bad: $(BUILD)/3_3_detail_place.odb
	@$(MAKE) --no-print-directory check-bad-run

check-bad-run:
	@mkdir -p $(REPORTS)
	@if $(CHECK_ENV) CHECK_EDIT=$(BAD_CASE)/$(BAD_EDIT) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(REPORTS)/check_bad.txt 2>&1; then \
	  echo "FAIL: the check passed a bad layout"; exit 1; fi
	@grep "^FAIL" $(REPORTS)/check_bad.txt
	@while read -r line; do grep -qF "$$line" $(REPORTS)/check_bad.txt || { echo "FAIL: missing '$$line'"; exit 1; }; \
	  done < $(BAD_CASE)/expected.txt
	@echo "The check failed the bad layout as expected"

# Flow checks on bad inputs
# Global placement must stop on a constraint that names nothing, and detailed placement on overlapping macros.
FLOW_CASES = tests/cases/flow_checks
FLOW_BAD = $(BUILD)/flow_bad
flow-bad: $(BUILD)/2_3_scan_swap.odb $(BUILD)/3_2_scan_stitch.odb
	@rm -rf $(FLOW_BAD) && mkdir -p $(FLOW_BAD)
	@if INPUT_ODB=$(BUILD)/2_3_scan_swap.odb OUTPUT_ODB=$(FLOW_BAD)/names_nothing.odb FLOW_SDC=$(FLOW_CASES)/names_nothing.sdc \
	    $(LAYOUT_RUN) $(FLOW_DIR)/global_place.tcl > $(FLOW_BAD)/names_nothing.log 2>&1; then \
	  echo "FAIL: global placement took a constraint that names nothing"; exit 1; fi
	@grep "^FAIL" $(FLOW_BAD)/names_nothing.log
	@INPUT_ODB=$(BUILD)/3_2_scan_stitch.odb OUTPUT_ODB=$(FLOW_BAD)/macro_overlap_input.odb \
	  $(LAYOUT_RUN) $(FLOW_CASES)/macro_overlap.tcl > $(FLOW_BAD)/macro_overlap_input.log 2>&1
	@if INPUT_ODB=$(FLOW_BAD)/macro_overlap_input.odb OUTPUT_ODB=$(FLOW_BAD)/macro_overlap.odb \
	    OUTPUT_DEF=$(FLOW_BAD)/macro_overlap.def OUTPUT_NETLIST=$(FLOW_BAD)/macro_overlap.v \
	    $(LAYOUT_RUN) $(FLOW_DIR)/detail_place.tcl > $(FLOW_BAD)/macro_overlap.log 2>&1; then \
	  echo "FAIL: detailed placement took overlapping macros"; exit 1; fi
	@grep -E "^FAIL|ERROR" $(FLOW_BAD)/macro_overlap.log | head -3
	@echo "The flow stopped on both bad inputs as expected"

# Equivalence of the placed netlist
# The scan outputs leave both designs and scan_en is held at 0, so the stitched chains are out of the proof.
EQUIV_DIR = $(BUILD)/equivalence
EQUIV_LIBS = $(LIB_FILES) $(MACRO_LIB_FILES)
comma = ,
space = $(empty) $(empty)
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))
STRIP_SCAN_OUT = -e '/^    scan_out,$$/d' -e 's/^    scan_out);$$/    );/' -e '/^ output \[7:0\] scan_out;$$/d' \
  -e '/^ assign scan_out\[[0-9]*\] = /d'

# Prove a netlist in a job folder: folder, further sed edits of the netlist, further sed edits of the job
define equivalence_job
	@rm -rf $(1) && mkdir -p $(1)/in $(LOGS)
	@echo "Writing the reference"
	@$(EQUIV_REFERENCE) --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	@sed $(STRIP_SCAN_OUT) $(2) $(BUILD)/3_3_detail_place.v > $(1)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(THREADS)|' $(3) $(EQUIV_JOB_TEMPLATE) > $(1)/job.yaml
	@echo "Running equivalence in $(1)"
	@start=$$(date +%s); status=0; \
	cd $$(realpath $(1)); \
	$(EQUIV_RUN) --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -2 run.log | cut -c1-240; echo "equivalence $$(( $$(date +%s) - start )) s, exit $$status"; echo $$status > status
endef

equivalence: $(BUILD)/3_3_detail_place.odb $(NETLIST)
	$(call equivalence_job,$(EQUIV_DIR),)
	@exit $$(cat $(EQUIV_DIR)/status)

# Refute a broken netlist
# The job must end with a counterexample, not merely with a non-zero exit, because a job without an answer also
# exits non-zero. EQUIV_BAD_CASE names a sed script in tests/cases/equivalence_check/. The default case is
# refuted in about 2 minutes. swap_eqbin_bits ends with no answer after 13 minutes, and ring_out_valid_early
# with a difference that its waves do not show, so both fail here. The target stays out of the CI targets.
EQUIV_BAD_CASE = invert_eqbin_valid
EQUIV_BAD_DIR = $(BUILD)/equivalence_bad_$(EQUIV_BAD_CASE)
equivalence-bad: $(BUILD)/3_3_detail_place.odb $(NETLIST)
	$(call equivalence_job,$(EQUIV_BAD_DIR),-f tests/cases/equivalence_check/$(EQUIV_BAD_CASE).sed,$(EQUIV_BAD_JOB_EDIT))
	@if sed $(STRIP_SCAN_OUT) $(BUILD)/3_3_detail_place.v | cmp -s - $(EQUIV_BAD_DIR)/in/netlist.v; then \
	  echo "FAIL: the edit left the netlist as it was"; exit 1; fi
	@$(EQUIV_REFUTED) $(EQUIV_BAD_DIR) || { echo "FAIL: equivalence gave no counterexample for the broken netlist"; exit 1; }
	@echo "Equivalence refuted the broken netlist with a counterexample as expected"

# Early sign-off on the placed layout
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
early: $(BUILD)/3_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Layout picture
PICTURE = $(BUILD)/reports/placed.png
picture: $(PICTURE)
$(PICTURE): $(BUILD)/3_3_detail_place.odb scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl \
	  > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# Pictures of the final layout
# Both draw the final DEF as it stands and never rebuild it. The routed picture is copied to doc/layout.png and
# the floorplan by unit to doc/floorplan.png. The viewer's highlights need its window, which runs offscreen.
PICTURE_DIR = build/picture
FINAL_PICTURE = $(REPORTS)/final.png
picture-final: $(FINAL_PICTURE)
$(FINAL_PICTURE): $(FINAL)/$(DESIGN).def scripts/layout_picture.tcl
	@mkdir -p $(dir $@) $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.5 openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl \
	  > $(PICTURE_DIR)/final.log 2>&1 || { tail -20 $(PICTURE_DIR)/final.log; exit 1; }

UNITS_PICTURE = $(REPORTS)/units.png
picture-units: $(UNITS_PICTURE)
$(UNITS_PICTURE): $(FINAL)/$(DESIGN).def scripts/floorplan_picture.tcl
	@mkdir -p $(dir $@) $(PICTURE_DIR)
	@echo "Drawing the units of $<"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_TABLE=$(PICTURE_DIR)/units.txt PICTURE_RESOLUTION=0.2 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/floorplan_picture.tcl > $(PICTURE_DIR)/units.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/units.log; exit 1; }
	@cat $(PICTURE_DIR)/units.txt

# Sign-off of the sources and the testbench
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

# The status registers after case workload_p1: the committed registers against the model's, the same check on a bad
# file, and the status bench on the RTL, on bad case files and on a copy with a fault in the SNR history minimum
case-status:
	bash tests/case_status/run.sh

# Continuous integration
ci: signoff-function case-status ci-flow eco1-ci eco2-ci g1250-ci g1250b-ci eco3-ci g1250c-ci eco4-ci g1250d-ci eco5-ci g1250e-ci eco6-ci g1250f-ci eco7-ci g1250g-ci \
  eco8-ci g1250h-ci eco9-ci g1250i-ci
ci-flow: place check check-bad flow-bad equivalence early

# Tool versions
versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

include eco/eco1_layout.mk
include eco/eco1.mk
include eco/eco1_checks.mk
include eco/eco2.mk
include eco/eco2_layout.mk
include eco/eco2_checks.mk
include g1250/g1250.mk
include g1250b/g1250b.mk
include g1250c/g1250c.mk
include eco/eco3.mk
include eco/eco3_checks.mk
include eco/eco3_gates.mk
include eco/eco4.mk
include eco/eco4_checks.mk
include g1250d/g1250d.mk
include eco/eco5.mk
include eco/eco5_checks.mk
include g1250e/g1250e.mk
include eco/eco6.mk
include eco/eco6_checks.mk
include g1250f/g1250f.mk
include eco/eco7.mk
include eco/eco7_checks.mk
include g1250g/g1250g.mk
include eco/eco8.mk
include eco/eco8_checks.mk
include g1250h/g1250h.mk
include eco/eco9.mk
include eco/eco9_checks.mk
include g1250i/g1250i.mk
include flow/drop.mk
