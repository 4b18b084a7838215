# Gallarate-FDE speed grade 1250, eighth layout: sources and stages

# The eighth layout carries release 1.11's function: its sources are a copy of ECO 8's patched copy (ECO 7's
# sources with ECO 8's patches), synthesized anew. rtl/, tb/ and the ECOs' patches stay as they are. Each layout
# stage runs the release's Makefile with GRADE = 1250h, which reads g1250h/settings.mk over the fourth layout's
# settings.
G1250H_DIR = build/g1250h
G1250H_SRC = $(G1250H_DIR)/src
G1250H_SRC_STAMPS = $(G1250H_DIR)/stamps
G1250H_COPY = $(G1250H_SRC_STAMPS)/src_copy
G1250H_DESIGN_JSON = $(G1250H_DIR)/design.json
G1250H_PERIOD_NS = 0.8
G1250H_CONFIG = signoff/fde_rx_1250h.toml
G1250H_MODE_SDC = $(G1250D_MODE_SDC)

.PHONY: g1250h-src g1250h-design

$(G1250H_SRC_STAMPS)/src: FORCE
	@mkdir -p $(G1250H_SRC_STAMPS)
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) $(ECO6_PATCHES) $(ECO7_PATCHES) $(ECO8_PATCHES),)

$(G1250H_COPY): $(G1250H_SRC_STAMPS)/src $(ECO8_COPY)
	@echo "Copying ECO 8's sources into $(G1250H_SRC)"
	@rm -rf $(G1250H_SRC) && cp -r $(ECO8_SRC) $(G1250H_SRC)
	@touch $@

g1250h-src: $(G1250H_COPY)

# Design description: the copy's sources and ECO 8's bench runs, each at the grade's core period
$(G1250H_DESIGN_JSON): $(G1250H_COPY) design.json scripts/eco_design.py $(ECO8_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(G1250H_SRC) --data tests/cases \
	  $(if $(ECO8_RUNS),--runs $(ECO8_RUNS)) --period-ns $(G1250H_PERIOD_NS) --flow-config g1250h/settings.mk \
	  --flow-sdc $(G1250H_MODE_SDC) --out $@

g1250h-design: $(G1250H_DESIGN_JSON)

# Layout stages, run by the release's rules with the eighth layout's settings
G1250H_STAGES = synth floorplan place cts route eco final gds outline check check-bad equivalence early picture \
  picture-final picture-units paths drop
.PHONY: $(addprefix g1250h-,$(G1250H_STAGES))
$(addprefix g1250h-,$(G1250H_STAGES)): g1250h-%: $(G1250H_COPY)
	@$(MAKE) --no-print-directory GRADE=1250h $*

# The floorplan check must fail on a layout with a cluster removed, one cell missing from another, a spare
# flip-flop on a clock net, a spare driving a functional input and a cluster left unfixed.
.PHONY: g1250h-check-spares-bad
g1250h-check-spares-bad: $(G1250H_COPY)
	@$(MAKE) --no-print-directory GRADE=1250h check-bad BAD_CASE=tests/cases/spare_check BAD_EDIT=bad_spares.tcl

# Hand-off views, each corner's timing model in a session of its own
G1250H_BUILD = $(G1250H_DIR)/$(DESIGN)
G1250H_FINAL = $(G1250H_BUILD)/final
G1250H_VIEWS = $(G1250H_BUILD)/views
G1250H_VIEW_FILES = $(foreach view,SS.lib FF.lib func.sdc shift.sdc,$(G1250H_VIEWS)/$(DESIGN)_$(view))
.PHONY: g1250h-views g1250h-check-views g1250h-checks g1250h-signoff g1250h-ci g1250h-check-lef g1250h-check-lef-bad \
  g1250h-pictures check-g1250h-def

g1250h-views: g1250h-gds
	@$(MAKE) --no-print-directory GRADE=1250h $(G1250H_VIEW_FILES)
	@cp $(G1250H_BUILD)/reports/scan_chains.tsv $(G1250H_VIEWS)/$(DESIGN)_scan_chains.tsv
	@cp $(G1250H_BUILD)/reports/spares.tsv $(G1250H_VIEWS)/$(DESIGN)_spares.tsv
	@ls -l $(G1250H_VIEWS)

g1250h-check-views: g1250h-views
	@$(MAKE) --no-print-directory GRADE=1250h check-views-run

# Project checks on the layout
G1250H_CHECKS_DIR = $(G1250H_DIR)/checks
G1250H_CHECK_SETTINGS = CHECK_BUILD=$(G1250H_BUILD) CHECKS_DIR=$(G1250H_CHECKS_DIR) \
  SCAN_NETLIST=$(G1250H_FINAL)/$(DESIGN).v SCAN_REPORT=$(G1250H_BUILD)/reports/scan_chains.tsv \
  X_NETLIST=$(G1250H_BUILD)/synth/$(DESIGN).v CTS_DEF=$(G1250H_FINAL)/$(DESIGN).def \
  CTS_NETLIST=$(G1250H_FINAL)/$(DESIGN).v CTS_SPEF_SS=$(G1250H_FINAL)/$(DESIGN).spef \
  CTS_SPEF_FF=$(G1250H_FINAL)/$(DESIGN).spef CLOCK_SDC=constraints/fde_rx_1250_func.sdc \
  VT_DEF=$(G1250H_FINAL)/$(DESIGN).def VT_START_NETLIST=$(NETLIST)

g1250h-checks: g1250h-gds g1250h-design
	@status=0; \
	$(MAKE) --no-print-directory GRADE=1250h check || status=1; \
	$(MAKE) --no-print-directory g1250h-check-grid g1250c-check-grid-bad || status=1; \
	$(MAKE) --no-print-directory check-scan check-clocks check-vt $(G1250H_CHECK_SETTINGS) || status=1; \
	scripts/check_x.sh --design $(G1250H_DESIGN_JSON) --work $(G1250H_CHECKS_DIR)/x_rtl || status=1; \
	scripts/check_x.sh --design $(G1250H_DESIGN_JSON) --netlist $(G1250H_FINAL)/$(DESIGN).v \
	  --work $(G1250H_CHECKS_DIR)/x_final || status=1; \
	exit $$status

# Power grid check, as for the third layout, whose grid this layout keeps. The check's bad case is the third
# layout's (g1250c-check-grid-bad).
.PHONY: g1250h-check-grid
g1250h-check-grid: g1250h-final
	@$(G1250C_CHECK_GRID) --config $(G1250H_CONFIG) --def $(G1250H_FINAL)/$(DESIGN).def

# Sign-off of the layout, with its checks and views
g1250h-signoff: g1250h-gds g1250h-design
	@status=0; \
	signoff run $(G1250H_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory g1250h-checks || status=1; \
	$(MAKE) --no-print-directory g1250h-check-views || status=1; \
	$(MAKE) --no-print-directory g1250h-check-lef g1250h-check-lef-bad || status=1; \
	$(MAKE) --no-print-directory check-g1250h-def || status=1; \
	exit $$status

# The final DEF must hash as in the layout's closure run.
G1250H_DEF_HASH = runs/release_1_11_def.sha256
check-g1250h-def: g1250h-gds
	@scripts/check_hash.sh $(G1250H_DEF_HASH) $(G1250H_FINAL)/$(DESIGN).def

# The LEF must keep release 1.0's outline, signal pins and pin order, and each of release 1.0's M9 supply pins
# must lie inside one of the layout's. The supply pins' shapes are listed, because the grid changes them.
G1250H_CHECK_LEF = python3 scripts/check_lef_pins.py --reference $(VIEWS)/$(DESIGN).lef --supply-may-change
g1250h-check-lef: g1250h-views $(VIEWS)/$(DESIGN)_SS.lib
	@$(G1250H_CHECK_LEF) --lef $(G1250H_VIEWS)/$(DESIGN).lef

# The comparison must fail on a copy with one signal pin moved and the outline widened, and on one with an M9
# supply pin narrowed off release 1.0's strap.
g1250h-check-lef-bad: g1250h-views $(VIEWS)/$(DESIGN)_SS.lib
	@mkdir -p $(G1250H_CHECKS_DIR)
	@sed -f tests/cases/check_lef/move_pin.sed $(G1250H_VIEWS)/$(DESIGN).lef > $(G1250H_CHECKS_DIR)/moved_pin.lef
	$(call expect_failure,$(G1250H_CHECKS_DIR)/lef_bad.log,$(G1250H_CHECK_LEF) \
	  --lef $(G1250H_CHECKS_DIR)/moved_pin.lef,tests/cases/check_lef)
	@sed -f tests/cases/check_lef_supply/narrow_m9.sed $(G1250H_VIEWS)/$(DESIGN).lef > $(G1250H_CHECKS_DIR)/narrow_m9.lef
	$(call expect_failure,$(G1250H_CHECKS_DIR)/lef_supply_bad.log,$(G1250H_CHECK_LEF) \
	  --lef $(G1250H_CHECKS_DIR)/narrow_m9.lef,tests/cases/check_lef_supply)

# Continuous integration: the lock, the flow through placement with the floorplan check and the early sign-off on
# what it placed. The design and bench checks of these sources run in eco8-ci, because the copy is ECO 8's.
g1250h-ci: g1250h-design
	signoff run $(G1250H_CONFIG) --only lock
	@$(MAKE) --no-print-directory g1250h-check g1250h-early

# Pictures of the final layout: the routed block and the units
g1250h-pictures: g1250h-gds
	@$(MAKE) --no-print-directory GRADE=1250h picture-units
