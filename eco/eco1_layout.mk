# Gallarate-FDE ECO 1 layout

# ECO 1 runs on the final database of release 1.0, which stays as the release build left it. ECO1_SYNTH is the
# synthesized netlist of the patched RTL, and ECO1_BUILD takes every output of the stage.
ECO1_SYNTH ?= build/eco1/synth/$(DESIGN).v
ECO1_BUILD ?= build/eco1/$(DESIGN)
ECO1_STAMPS = $(ECO1_BUILD)/stamps
ECO1_LOGS = $(ECO1_BUILD)/logs
ECO1_REPORTS = $(ECO1_BUILD)/reports
ECO1_FINAL = $(ECO1_BUILD)/final
ECO1_CHANGES = $(ECO1_BUILD)/eco_changes.tcl
ECO1_START = $(BUILD)/6_final.odb
ECO1_START_NETLIST = $(FINAL)/$(DESIGN).v
ECO1_DIFF_SCRIPTS = scripts/eco_netlist_diff.py scripts/netlist.py
ECO1_SETTINGS = $(ROUTE_SETTINGS) $(FINAL_SETTINGS)

.PHONY: eco1-layout eco1-diff eco1-picture

# Netlist difference
$(ECO1_STAMPS)/diff: $(NETLIST) $(ECO1_SYNTH) $(ECO1_START) FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp_inputs,$@,$(NETLIST) $(ECO1_SYNTH) $(ECO1_START_NETLIST) $(ECO1_DIFF_SCRIPTS),LIB_FILES)

$(ECO1_CHANGES): $(ECO1_STAMPS)/diff
	@mkdir -p $(ECO1_LOGS)
	@echo "Comparing $(ECO1_SYNTH) with the release netlist"
	@python3 scripts/eco_netlist_diff.py --release $(NETLIST) --patched $(ECO1_SYNTH) \
	  --database $(ECO1_START_NETLIST) --liberty $(LIB_FILES) --changes $@.tmp \
	  --summary $(ECO1_BUILD)/eco_summary.json > $(ECO1_LOGS)/eco1_diff.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/eco1_diff.log; exit 1; }
	@mv $@.tmp $@
	@tail -2 $(ECO1_LOGS)/eco1_diff.log | head -1

eco1-diff: $(ECO1_CHANGES)

# Edit, place, route and fill
$(ECO1_STAMPS)/eco1: $(ECO1_START) $(ECO1_CHANGES) FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp_inputs,$@,$(ECO1_START) $(ECO1_CHANGES) $(REPORTS)/scan_chains.tsv $(SDC_FILES) $(COMMON) \
	  $(FLOW_DIR)/eco1.tcl,$(ECO1_SETTINGS))

$(ECO1_BUILD)/6_final.odb: $(ECO1_STAMPS)/eco1
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS) $(ECO1_FINAL)
	@echo "Running eco1.tcl"
	@start=$$(date +%s); \
	INPUT_ODB=$(ECO1_START) OUTPUT_ODB=$@.tmp ECO_CHANGES=$(ECO1_CHANGES) SCAN_REPORT_IN=$(REPORTS)/scan_chains.tsv \
	  SCAN_REPORT=$(ECO1_REPORTS)/scan_chains.tsv ROUTE_DRC_REPORT=$(ECO1_REPORTS)/eco1_drc.rpt ECO_CELL_REPORT=$(ECO1_REPORTS)/eco1_cells.tsv \
	  OUTPUT_DEF=$(ECO1_FINAL)/$(DESIGN).def OUTPUT_NETLIST=$(ECO1_FINAL)/$(DESIGN).v OUTPUT_SPEF=$(ECO1_FINAL)/$(DESIGN).spef \
	  $(LAYOUT_RUN) -log $(ECO1_LOGS)/6_eco1.log $(FLOW_DIR)/eco1.tcl > /dev/null \
	  || { tail -20 $(ECO1_LOGS)/6_eco1.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "6_eco1 $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_REPORTS)/stage_times.txt
	@grep -E "^ECO( figures| wire|:.*(added|removed|route again))" $(ECO1_LOGS)/6_eco1.log

# GDS merge
$(ECO1_FINAL)/$(DESIGN).gds: $(ECO1_BUILD)/6_final.odb $(FLOW_DIR)/stream_gds.py
	@echo "Running the GDS merge of ECO 1"
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(FLOW_DIR)/stream_gds.py --def $(ECO1_FINAL)/$(DESIGN).def --tech $(KLAYOUT_TECH) --top $(DESIGN) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --out $@.tmp > $(ECO1_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/6_gds.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "6_eco1_gds $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_REPORTS)/stage_times.txt

eco1-layout: $(ECO1_FINAL)/$(DESIGN).gds

# Picture of the ECO's layout with the changed cells marked
# It draws the final DEF as it stands and never rebuilds it. The picture is copied to doc/eco1_layout.png.
ECO1_PICTURE = $(ECO1_REPORTS)/eco1.png
eco1-picture: $(ECO1_PICTURE)
$(ECO1_PICTURE): $(ECO1_FINAL)/$(DESIGN).def $(ECO1_REPORTS)/eco1_cells.tsv scripts/eco_picture.tcl
	@echo "Drawing the changed cells of ECO 1"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ ECO_CELLS=$(ECO1_REPORTS)/eco1_cells.tsv PICTURE_RESOLUTION=0.2 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/eco_picture.tcl > $(ECO1_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/picture.log; exit 1; }
	@grep "^Changed cells" $(ECO1_LOGS)/picture.log
