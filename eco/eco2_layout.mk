# Gallarate-FDE ECO 2 layout

# ECO 2 runs on the final database of release 1.1, which stays as ECO 1's build left it. The difference is taken
# against ECO 1's synthesized netlist, and the stage runs ECO 1's script with ECO 2's inputs and outputs.
ECO2_SYNTH ?= $(ECO2_SYNTH_DIR)/$(DESIGN).v
ECO2_BUILD ?= $(ECO2_DIR)/$(DESIGN)
ECO2_STAMPS = $(ECO2_BUILD)/stamps
ECO2_LOGS = $(ECO2_BUILD)/logs
ECO2_REPORTS = $(ECO2_BUILD)/reports
ECO2_FINAL = $(ECO2_BUILD)/final
ECO2_CHANGES = $(ECO2_BUILD)/eco_changes.tcl
ECO2_BASE = $(ECO1_SYNTH)
ECO2_START = $(ECO1_BUILD)/6_final.odb
ECO2_START_NETLIST = $(ECO1_FINAL)/$(DESIGN).v
ECO2_START_SCAN = $(ECO1_REPORTS)/scan_chains.tsv
ECO2_CELL_REPORT = $(ECO2_REPORTS)/eco2_cells.tsv

# New registers join leaf nets of at most 64 sinks, about the fullest leaf of release 1.1's tree (59), and at most 8
# of them join one leaf. Without the caps, 52 new registers of the weight unit joined one leaf of clk_half and its
# 108 sinks saw 67.6 ps of slew at TT. With the sink cap alone, a leaf of 32 sinks that took 14 saw 61.0 ps.
ECO2_LEAF_SINK_MAX = 64
ECO2_LEAF_ADD_MAX = 8

.PHONY: eco2-diff eco2-final eco2-layout eco2-picture

# Netlist difference
# New cells and nets take the prefix eco2_, since the database already holds ECO 1's eco1_ names.
$(ECO2_STAMPS)/diff: $(ECO2_BASE) $(ECO2_SYNTH) $(ECO2_START) FORCE
	@mkdir -p $(ECO2_STAMPS)
	$(call stamp_inputs,$@,$(ECO2_BASE) $(ECO2_SYNTH) $(ECO2_START_NETLIST) $(ECO1_DIFF_SCRIPTS),LIB_FILES)

$(ECO2_CHANGES): $(ECO2_STAMPS)/diff
	@mkdir -p $(ECO2_LOGS)
	@echo "Comparing $(ECO2_SYNTH) with ECO 1's netlist"
	@python3 scripts/eco_netlist_diff.py --release $(ECO2_BASE) --patched $(ECO2_SYNTH) \
	  --database $(ECO2_START_NETLIST) --liberty $(LIB_FILES) --prefix eco2_ --changes $@.tmp \
	  --summary $(ECO2_BUILD)/eco_summary.json > $(ECO2_LOGS)/eco2_diff.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/eco2_diff.log; exit 1; }
	@mv $@.tmp $@
	@tail -2 $(ECO2_LOGS)/eco2_diff.log | head -1

eco2-diff: $(ECO2_CHANGES)

# Edit, place, route and fill
$(ECO2_STAMPS)/eco2: $(ECO2_START) $(ECO2_CHANGES) FORCE
	@mkdir -p $(ECO2_STAMPS)
	$(call stamp_inputs,$@,$(ECO2_START) $(ECO2_CHANGES) $(ECO2_START_SCAN) $(SDC_FILES) $(COMMON) \
	  $(FLOW_DIR)/eco1.tcl,$(ECO1_SETTINGS) ECO2_LEAF_SINK_MAX ECO2_LEAF_ADD_MAX)

$(ECO2_BUILD)/6_final.odb: $(ECO2_STAMPS)/eco2
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_FINAL)
	@echo "Running eco1.tcl on release 1.1"
	@start=$$(date +%s); \
	ECO_LEAF_SINK_MAX=$(ECO2_LEAF_SINK_MAX) ECO_LEAF_ADD_MAX=$(ECO2_LEAF_ADD_MAX) INPUT_ODB=$(ECO2_START) OUTPUT_ODB=$@.tmp ECO_CHANGES=$(ECO2_CHANGES) \
	  SCAN_REPORT_IN=$(ECO2_START_SCAN) \
	  SCAN_REPORT=$(ECO2_REPORTS)/scan_chains.tsv ROUTE_DRC_REPORT=$(ECO2_REPORTS)/eco2_drc.rpt ECO_CELL_REPORT=$(ECO2_CELL_REPORT) \
	  OUTPUT_DEF=$(ECO2_FINAL)/$(DESIGN).def OUTPUT_NETLIST=$(ECO2_FINAL)/$(DESIGN).v OUTPUT_SPEF=$(ECO2_FINAL)/$(DESIGN).spef \
	  $(LAYOUT_RUN) -log $(ECO2_LOGS)/6_eco2.log $(FLOW_DIR)/eco1.tcl > /dev/null \
	  || { tail -20 $(ECO2_LOGS)/6_eco2.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "6_eco2 $$(( $$(date +%s) - start )) s" | tee -a $(ECO2_REPORTS)/stage_times.txt
	@grep -E "^ECO( figures| wire|:.*(added|removed|route again))" $(ECO2_LOGS)/6_eco2.log

eco2-final: $(ECO2_BUILD)/6_final.odb

# GDS merge
$(ECO2_FINAL)/$(DESIGN).gds: $(ECO2_BUILD)/6_final.odb $(FLOW_DIR)/stream_gds.py
	@echo "Running the GDS merge of ECO 2"
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(FLOW_DIR)/stream_gds.py --def $(ECO2_FINAL)/$(DESIGN).def --tech $(KLAYOUT_TECH) --top $(DESIGN) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --out $@.tmp > $(ECO2_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/6_gds.log; exit 1; }; \
	mv $@.tmp $@; \
	echo "6_eco2_gds $$(( $$(date +%s) - start )) s" | tee -a $(ECO2_REPORTS)/stage_times.txt

eco2-layout: $(ECO2_FINAL)/$(DESIGN).gds

# Picture of the ECO's layout with the changed cells marked
# It draws the final DEF as it stands and never rebuilds it.
ECO2_PICTURE = $(ECO2_REPORTS)/eco2.png
eco2-picture: $(ECO2_PICTURE)
$(ECO2_PICTURE): $(ECO2_FINAL)/$(DESIGN).def $(ECO2_CELL_REPORT) scripts/eco_picture.tcl
	@echo "Drawing the changed cells of ECO 2"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ ECO_CELLS=$(ECO2_CELL_REPORT) PICTURE_RESOLUTION=0.2 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/eco_picture.tcl > $(ECO2_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/picture.log; exit 1; }
	@grep "^Changed cells" $(ECO2_LOGS)/picture.log
