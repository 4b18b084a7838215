# Gallarate-FDE ECO 3 sources

# ECO 3 is a metal-only change of release 1.4. Its copy takes the second layout's sources (ECO 2's patched copy)
# and applies eco/eco3/rtl.patch, and eco/eco3/tb.patch where it exists. A hunk that needs fuzz or does not apply
# stops the copy.
ECO3_DIR = build/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_SRC_STAMPS = $(ECO3_DIR)/stamps
ECO3_RTL_PATCH = eco/eco3/rtl.patch
ECO3_TB_PATCH = $(wildcard eco/eco3/tb.patch)
ECO3_PATCHES = $(ECO3_RTL_PATCH) $(ECO3_TB_PATCH)
ECO3_RUNS = $(or $(wildcard eco/eco3/runs.txt),$(ECO2_RUNS))
ECO3_COPY = $(ECO3_SRC_STAMPS)/src_copy
ECO3_DESIGN_JSON = $(ECO3_DIR)/design.json
ECO3_PERIOD_NS = 0.8

.PHONY: eco3-src eco3-design eco3-bench eco3-thresholds eco3-thresholds-bad

# Patched copy
$(ECO3_SRC_STAMPS)/src: FORCE
	@mkdir -p $(ECO3_SRC_STAMPS)
	@for patch in $(ECO3_PATCHES); do [ -f $$patch ] || { echo "FAIL: no patch $$patch"; exit 1; }; done
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES),)

$(ECO3_COPY): $(ECO3_SRC_STAMPS)/src $(G1250B_COPY)
	@echo "Copying the second layout's sources into $(ECO3_SRC)"
	@rm -rf $(ECO3_SRC) $(ECO3_SRC).tmp && cp -r $(G1250B_SRC) $(ECO3_SRC).tmp
	@for patch in $(ECO3_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO3_SRC).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply to the sources of release 1.4"; exit 1; }; \
	done
	@mv $(ECO3_SRC).tmp $(ECO3_SRC)
	@touch $@

eco3-src: $(ECO3_COPY)

# Design description: the copy's sources and ECO 3's bench runs, each at the grade's core period
$(ECO3_DESIGN_JSON): $(ECO3_COPY) design.json scripts/eco_design.py $(ECO3_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(ECO3_SRC) --data tests/cases \
	  $(if $(ECO3_RUNS),--runs $(ECO3_RUNS)) --period-ns $(ECO3_PERIOD_NS) --flow-config g1250b/settings.mk \
	  --flow-sdc $(G1250_MODE_SDC) --out $@

eco3-design: $(ECO3_DESIGN_JSON)

# Every bench run of the copy in both simulators, at the grade's period
ECO3_BENCH = $(ECO3_DIR)/bench
eco3-bench: $(ECO3_DESIGN_JSON)
	@rm -rf $(ECO3_BENCH) && mkdir -p $(ECO3_BENCH)/tb $(ECO3_BENCH)/build
	@ln -s $(abspath scripts) $(abspath tools) $(abspath tests) $(ECO3_BENCH)/
	@ln -s $(abspath $(ECO3_DIR)) $(ECO3_BENCH)/build/eco3
	@ln -s $(abspath $(ECO3_SRC))/tb/models $(ECO3_BENCH)/tb/models
	@cp $(ECO3_DESIGN_JSON) $(ECO3_BENCH)/design.json
	@grep -v '^\s*\(#\|$$\)' $(ECO3_RUNS) > $(ECO3_BENCH)/tb/runs.txt
	@$(ECO3_BENCH)/scripts/run_bench.sh

# ECO 2's threshold cases on the copy, and their check on bad thresholds
ECO3_THRESHOLDS_DIR = build/eco3_thresholds
eco3-thresholds: $(ECO3_COPY)
	@tests/eco2_thresholds/run.sh --source $(ECO3_SRC) --build $(ECO3_THRESHOLDS_DIR)/test

eco3-thresholds-bad: $(ECO3_COPY)
	@tests/eco2_thresholds/mutants.sh --source $(ECO3_SRC) --build $(ECO3_THRESHOLDS_DIR)/mutants

# Spares in reach of the fix, and the slack of each path that it touches, on release 1.4's final layout with the
# parasitics of its last sign-off run
ECO3_GATES = eco/eco3/gates.tcl
ECO3_REACH = $(ECO3_DIR)/reach
G1250B_SIGNOFF_SPEF ?= build/signoff/fde_rx_1250b/parasitics
.PHONY: eco3-reach
eco3-reach:
	@mkdir -p $(ECO3_REACH)
	$(call eco3_reach_session,func,SS,constraints/fde_rx_1250_func.sdc,$(LIB_FILES))
	$(call eco3_reach_session,func,FF,constraints/fde_rx_1250_func.sdc,$(LIB_FILES_FF))
	$(call eco3_reach_session,shift,FF,constraints/fde_rx_shift.sdc,$(LIB_FILES_FF))

define eco3_reach_session
	@INPUT_ODB=$(or $(5),$(G1250B_BUILD)/6_final.odb) REACH_SPEF=$(or $(6),$(G1250B_SIGNOFF_SPEF))/$(2).spef \
	  FLOW_SDC=$(3) LIB_FILES="$(4)" REACH_MODE=$(1) REACH_CORNER=$(2) ECO_GATES=$(ECO3_GATES) REACH_AFTER=$(7) \
	  REACH_NETS=$(wildcard $(ECO3_REPORTS)/nets_rerouted.tsv) \
	  $(LAYOUT_RUN) -log $(ECO3_REACH)$(8)/$(1)_$(2).log scripts/spare_reach.tcl > /dev/null \
	  || { tail -20 $(ECO3_REACH)$(8)/$(1)_$(2).log; exit 1; }
	@grep "^reach" $(ECO3_REACH)$(8)/$(1)_$(2).log | tee $(ECO3_REACH)$(8)/$(1)_$(2).txt
endef

# The same paths on the ECO's final layout, with the parasitics of its last sign-off run
ECO3_SIGNOFF_SPEF ?= build/signoff/fde_rx_eco3/parasitics
.PHONY: eco3-reach-after
eco3-reach-after:
	@mkdir -p $(ECO3_REACH)_after
	$(call eco3_reach_session,func,SS,constraints/fde_rx_1250_func.sdc,$(LIB_FILES),$(ECO3_BUILD)/6_final.odb,$(ECO3_SIGNOFF_SPEF),1,_after)
	$(call eco3_reach_session,func,FF,constraints/fde_rx_1250_func.sdc,$(LIB_FILES_FF),$(ECO3_BUILD)/6_final.odb,$(ECO3_SIGNOFF_SPEF),1,_after)
	$(call eco3_reach_session,shift,FF,constraints/fde_rx_shift.sdc,$(LIB_FILES_FF),$(ECO3_BUILD)/6_final.odb,$(ECO3_SIGNOFF_SPEF),1,_after)

# Metal-only ECO on release 1.4's final database
# The stage runs with the second layout's settings, so make calls itself with GRADE = 1250b. It joins spare cells
# to the fix and routes the touched nets, and adds, removes, moves or resizes no cell.
ECO3_BUILD = $(ECO3_DIR)/$(DESIGN)
ECO3_STAMPS = $(ECO3_BUILD)/stamps
ECO3_LOGS = $(ECO3_BUILD)/logs
ECO3_REPORTS = $(ECO3_BUILD)/reports
ECO3_FINAL = $(ECO3_BUILD)/final
ECO3_START = $(G1250B_BUILD)/6_final.odb
ECO3_SETTINGS = $(ROUTE_SETTINGS) FINAL_REMOVE_CELLS
.PHONY: eco3-final eco3-layout eco3-run eco3-gds

eco3-final: $(G1250B_COPY)
	@$(MAKE) --no-print-directory GRADE=1250b $(ECO3_BUILD)/6_final.odb

eco3-layout: $(G1250B_COPY)
	@$(MAKE) --no-print-directory GRADE=1250b $(ECO3_FINAL)/$(DESIGN).gds

$(ECO3_STAMPS)/eco3: $(ECO3_START) FORCE
	@mkdir -p $(ECO3_STAMPS)
	$(call stamp_inputs,$@,$(ECO3_START) $(ECO3_GATES) $(SDC_FILES) $(COMMON) $(FLOW_DIR)/spare_eco.tcl \
	  $(FLOW_DIR)/spare_map.tcl,$(ECO3_SETTINGS))

$(ECO3_BUILD)/6_final.odb: $(ECO3_STAMPS)/eco3
	@mkdir -p $(ECO3_LOGS) $(ECO3_REPORTS) $(ECO3_FINAL)
	@echo "Running spare_eco.tcl on release 1.4"
	@start=$$(date +%s); \
	INPUT_ODB=$(ECO3_START) OUTPUT_ODB=$@.tmp ECO_GATES=$(ECO3_GATES) ECO_PREFIX=eco3_ \
	  ECO_MAP_REPORT=$(ECO3_REPORTS)/spares_used.tsv ECO_NET_REPORT=$(ECO3_REPORTS)/nets_rerouted.tsv \
	  ROUTE_DRC_REPORT=$(ECO3_REPORTS)/eco3_drc.rpt OUTPUT_DEF=$(ECO3_FINAL)/$(DESIGN).def \
	  OUTPUT_NETLIST=$(ECO3_FINAL)/$(DESIGN).v OUTPUT_SPEF=$(ECO3_FINAL)/$(DESIGN).spef \
	  $(LAYOUT_RUN) -log $(ECO3_LOGS)/6_eco3.log $(FLOW_DIR)/spare_eco.tcl > /dev/null \
	  || { tail -20 $(ECO3_LOGS)/6_eco3.log; exit 1; }; \
	mv $@.tmp $@; \
	cp $(G1250B_BUILD)/reports/scan_chains.tsv $(G1250B_BUILD)/reports/spares.tsv $(ECO3_REPORTS)/; \
	echo "6_eco3 $$(( $$(date +%s) - start )) s" | tee -a $(ECO3_REPORTS)/stage_times.txt
	@grep -E "^ECO( figures|:.*(takes|moves|route again)| path)" $(ECO3_LOGS)/6_eco3.log

# GDS merge
$(ECO3_FINAL)/$(DESIGN).gds: $(ECO3_BUILD)/6_final.odb $(FLOW_DIR)/stream_gds.py
	@echo "Running the GDS merge of ECO 3"
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(FLOW_DIR)/stream_gds.py --def $(ECO3_FINAL)/$(DESIGN).def --tech $(KLAYOUT_TECH) --top $(DESIGN) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --out $@.tmp > $(ECO3_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(ECO3_LOGS)/6_gds.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "6_eco3_gds $$(( $$(date +%s) - start )) s" | tee -a $(ECO3_REPORTS)/stage_times.txt

# Synthesis of the patched copy, with the grade's script, settings and constraints
# Sign-off's equivalence check compares the ECO's final netlist with this netlist, which proves the hand mapping
# onto the spares against the patched RTL. Release 1.4's synthesis choices shape the operators that the patch
# leaves unchanged, as for ECO 2.
ECO3_SYNTH_DIR = $(ECO3_DIR)/synth
ECO3_RTL_FILES = $(ECO3_SRC)/rtl/fde_pkg.sv $(filter-out $(ECO3_SRC)/rtl/fde_pkg.sv,$(sort $(wildcard $(ECO3_SRC)/rtl/*.sv)))
.PHONY: eco3-synth
eco3-synth: $(ECO3_COPY)
	@$(MAKE) --no-print-directory GRADE=1250b $(ECO3_SYNTH_DIR)/$(DESIGN).v

ECO3_SYNTH_LIKE = $(G1250B_BUILD)/synth/choices.txt
$(ECO3_SRC_STAMPS)/synth: $(ECO3_COPY) $(G1250B_BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp_inputs,$@,$(ECO3_RTL_FILES) $(SDC_FILES) tools/synth.tcl $(ECO3_SYNTH_LIKE),LIB_FILES MACRO_LIB_FILES SYNTH_DONT_USE THREADS)

$(ECO3_SYNTH_DIR)/$(DESIGN).v: $(ECO3_SRC_STAMPS)/synth
	@mkdir -p $(ECO3_DIR)/logs
	@echo "Running synthesis of ECO 3"
	@start=$$(date +%s); \
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO3_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(ECO3_SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIB_FILES)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIKE=$(ECO3_SYNTH_LIKE) \
	  $(SYNTH_RUN) > $(ECO3_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(ECO3_DIR)/logs/1_synth.log; exit 1; }; \
	cp $(FLOW_SDC) $(ECO3_SYNTH_DIR)/$(DESIGN).sdc; \
	echo "1_synth_eco3 $$(( $$(date +%s) - start )) s"
	@grep -E "^(cells|registers|area|worst slack)" $(ECO3_SYNTH_DIR)/results.txt

# Floorplan and scan check of the ECO layout
# It reads the final DEF, with the spares that the ECO took into use counted apart as its list names them.
ECO3_CHECK_ENV = CHECK_DEF=$(ECO3_FINAL)/$(DESIGN).def CHECK_UTILIZATION_MAX=$(CHECK_UTILIZATION_MAX) \
  CHECK_SPARES_USED=$(ECO3_REPORTS)/spares_used.tsv
.PHONY: eco3-check eco3-check-run eco3-check-spares-bad eco3-check-spares-bad-run
eco3-check: eco3-final
	@$(MAKE) --no-print-directory GRADE=1250b eco3-check-run

eco3-check-run:
	@$(ECO3_CHECK_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl | grep -E "^(pass|FAIL|Floorplan)"

# The check must fail on the ECO layout with a used spare left on its tie net, one not in the list and a free
# spare that drives a net.
eco3-check-spares-bad: eco3-final
	@$(MAKE) --no-print-directory GRADE=1250b eco3-check-spares-bad-run

eco3-check-spares-bad-run:
	@$(MAKE) --no-print-directory check-bad-run CHECK_ENV="$(ECO3_CHECK_ENV)" REPORTS=$(ECO3_REPORTS) BAD_CASE=tests/cases/eco3_spare_check \
	  BAD_EDIT=bad_spares.tcl

# Picture of the ECO around the fix, with the spares in use and the nets with new wires marked
# It draws the final DEF as it stands and never rebuilds it.
ECO3_PICTURE = $(ECO3_REPORTS)/eco3.png
.PHONY: eco3-picture
eco3-picture: $(ECO3_PICTURE)
$(ECO3_PICTURE): $(ECO3_FINAL)/$(DESIGN).def $(ECO3_REPORTS)/spares_used.tsv $(ECO3_REPORTS)/nets_rerouted.tsv \
  scripts/spare_eco_picture.tcl
	@echo "Drawing the spares and nets of ECO 3"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ ECO_SPARES=$(ECO3_REPORTS)/spares_used.tsv \
	  ECO_NETS=$(ECO3_REPORTS)/nets_rerouted.tsv PICTURE_RESOLUTION=0.02 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/spare_eco_picture.tcl > $(ECO3_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(ECO3_LOGS)/picture.log; exit 1; }
	@grep "^ECO picture" $(ECO3_LOGS)/picture.log

# ECO 3's top-level case on the copy, where it must pass, and on release 1.4's copy, where it must fail at the ports
ECO3_CASES_DIR = $(ECO3_DIR)/cases
.PHONY: eco3-cases eco3-cases-bad eco3-units eco3-units-bad
eco3-cases: $(ECO3_COPY)
	@bash tests/eco3/run_cases.sh --source $(ECO3_SRC) --build $(ECO3_CASES_DIR)/eco3 --expect pass

eco3-cases-bad: $(ECO3_COPY)
	@bash tests/eco3/run_cases.sh --source $(G1250B_SRC) --build $(ECO3_CASES_DIR)/release_1_4 --expect fail

# Unit tests of the scale that the weight unit sends and of the phase loop's restart, in the copy
eco3-units: $(ECO3_COPY)
	@cd $(ECO3_SRC) && PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(abspath $(ECO3_DIR))/units/frequency_path \
	  bash tests/unit/frequency_path/run.sh
	@cd $(ECO3_SRC) && PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(abspath $(ECO3_DIR))/units/restart bash tests/unit/restart/run.sh

# The weight unit's test must fail on release 1.4's RTL with ECO 3's testbench, which sends scale 0 where the model
# sends 1.
ECO3_UNITS_BAD = $(ECO3_DIR)/units_bad
eco3-units-bad: $(ECO3_COPY)
	@rm -rf $(ECO3_UNITS_BAD) && mkdir -p $(ECO3_UNITS_BAD) && cp -r $(G1250B_SRC) $(ECO3_UNITS_BAD)/src
	@patch -d $(ECO3_UNITS_BAD)/src -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -s \
	  < $(ECO3_TB_PATCH)
	@if cd $(ECO3_UNITS_BAD)/src && PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(abspath $(ECO3_UNITS_BAD))/frequency_path \
	    bash tests/unit/frequency_path/run.sh > $(abspath $(ECO3_UNITS_BAD))/frequency_path.log 2>&1; then \
	  echo "FAIL: the weight unit's test passed release 1.4's RTL"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(ECO3_UNITS_BAD)/frequency_path.log \
	  || { echo "FAIL: missing '$$line' in $(ECO3_UNITS_BAD)/frequency_path.log"; exit 1; }; done < tests/cases/eco3_units/expected.txt
	@grep -h "Assertion failed" $(ECO3_UNITS_BAD)/frequency_path.log | head -2
	@echo "The weight unit's test failed release 1.4's RTL as expected"
