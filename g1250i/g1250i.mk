# Gallarate-FDE speed grade 1250, ninth layout: sources and stages

# The ninth layout carries release 1.12's function: its sources are a copy of ECO 9's patched copy (ECO 8's
# sources with ECO 9's patches), synthesized anew. rtl/, tb/ and the ECOs' patches stay as they are. Each layout
# stage runs the release's Makefile with GRADE = 1250i, which reads g1250i/settings.mk over the fourth layout's
# settings.
G1250I_DIR = build/g1250i
G1250I_SRC = $(G1250I_DIR)/src
G1250I_SRC_STAMPS = $(G1250I_DIR)/stamps
G1250I_COPY = $(G1250I_SRC_STAMPS)/src_copy
G1250I_DESIGN_JSON = $(G1250I_DIR)/design.json
G1250I_PERIOD_NS = 0.8
G1250I_CONFIG = signoff/fde_rx_1250i.toml
G1250I_MODE_SDC = $(G1250D_MODE_SDC)

.PHONY: g1250i-src g1250i-design

$(G1250I_SRC_STAMPS)/src: FORCE
	@mkdir -p $(G1250I_SRC_STAMPS)
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) $(ECO6_PATCHES) $(ECO7_PATCHES) $(ECO8_PATCHES) $(ECO9_PATCHES),)

$(G1250I_COPY): $(G1250I_SRC_STAMPS)/src $(ECO9_COPY)
	@echo "Copying ECO 9's sources into $(G1250I_SRC)"
	@rm -rf $(G1250I_SRC) && cp -r $(ECO9_SRC) $(G1250I_SRC)
	@touch $@

g1250i-src: $(G1250I_COPY)

# Design description: the copy's sources and ECO 9's bench runs, each at the grade's core period
$(G1250I_DESIGN_JSON): $(G1250I_COPY) design.json scripts/eco_design.py $(ECO9_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(G1250I_SRC) --data tests/cases \
	  $(if $(ECO9_RUNS),--runs $(ECO9_RUNS)) --period-ns $(G1250I_PERIOD_NS) --flow-config g1250i/settings.mk \
	  --flow-sdc $(G1250I_MODE_SDC) --out $@

g1250i-design: $(G1250I_DESIGN_JSON)

# Layout stages, run by the release's rules with the ninth layout's settings
G1250I_STAGES = synth floorplan place cts route eco final gds outline check check-bad equivalence early picture \
  picture-final picture-units paths drop
.PHONY: $(addprefix g1250i-,$(G1250I_STAGES))
$(addprefix g1250i-,$(G1250I_STAGES)): g1250i-%: $(G1250I_COPY)
	@$(MAKE) --no-print-directory GRADE=1250i $*

# The floorplan check must fail on a layout with a cluster removed, one cell missing from another, a spare
# flip-flop on a clock net, a spare driving a functional input and a cluster left unfixed.
.PHONY: g1250i-check-spares-bad
g1250i-check-spares-bad: $(G1250I_COPY)
	@$(MAKE) --no-print-directory GRADE=1250i check-bad BAD_CASE=tests/cases/spare_check BAD_EDIT=bad_spares.tcl

# Hand-off views, each corner's timing model in a session of its own
G1250I_BUILD = $(G1250I_DIR)/$(DESIGN)
G1250I_FINAL = $(G1250I_BUILD)/final
G1250I_VIEWS = $(G1250I_BUILD)/views
G1250I_VIEW_FILES = $(foreach view,SS.lib FF.lib func.sdc shift.sdc,$(G1250I_VIEWS)/$(DESIGN)_$(view))
.PHONY: g1250i-views g1250i-check-views g1250i-checks g1250i-signoff g1250i-ci g1250i-check-lef g1250i-check-lef-bad \
  g1250i-pictures check-g1250i-def

g1250i-views: g1250i-gds
	@$(MAKE) --no-print-directory GRADE=1250i $(G1250I_VIEW_FILES)
	@cp $(G1250I_BUILD)/reports/scan_chains.tsv $(G1250I_VIEWS)/$(DESIGN)_scan_chains.tsv
	@cp $(G1250I_BUILD)/reports/spares.tsv $(G1250I_VIEWS)/$(DESIGN)_spares.tsv
	@ls -l $(G1250I_VIEWS)

g1250i-check-views: g1250i-views
	@$(MAKE) --no-print-directory GRADE=1250i check-views-run

# Project checks on the layout
G1250I_CHECKS_DIR = $(G1250I_DIR)/checks
G1250I_CHECK_SETTINGS = CHECK_BUILD=$(G1250I_BUILD) CHECKS_DIR=$(G1250I_CHECKS_DIR) \
  SCAN_NETLIST=$(G1250I_FINAL)/$(DESIGN).v SCAN_REPORT=$(G1250I_BUILD)/reports/scan_chains.tsv \
  X_NETLIST=$(G1250I_BUILD)/synth/$(DESIGN).v CTS_DEF=$(G1250I_FINAL)/$(DESIGN).def \
  CTS_NETLIST=$(G1250I_FINAL)/$(DESIGN).v CTS_SPEF_SS=$(G1250I_FINAL)/$(DESIGN).spef \
  CTS_SPEF_FF=$(G1250I_FINAL)/$(DESIGN).spef CLOCK_SDC=constraints/fde_rx_1250_func.sdc \
  VT_DEF=$(G1250I_FINAL)/$(DESIGN).def VT_START_NETLIST=$(NETLIST)

g1250i-checks: g1250i-gds g1250i-design
	@status=0; \
	$(MAKE) --no-print-directory GRADE=1250i check || status=1; \
	$(MAKE) --no-print-directory g1250i-check-grid g1250c-check-grid-bad || status=1; \
	$(MAKE) --no-print-directory check-scan check-clocks check-vt $(G1250I_CHECK_SETTINGS) || status=1; \
	scripts/check_x.sh --design $(G1250I_DESIGN_JSON) --work $(G1250I_CHECKS_DIR)/x_rtl || status=1; \
	scripts/check_x.sh --design $(G1250I_DESIGN_JSON) --netlist $(G1250I_FINAL)/$(DESIGN).v \
	  --work $(G1250I_CHECKS_DIR)/x_final || status=1; \
	exit $$status

# Power grid check, as for the third layout, whose grid this layout keeps. The check's bad case is the third
# layout's (g1250c-check-grid-bad).
.PHONY: g1250i-check-grid
g1250i-check-grid: g1250i-final
	@$(G1250C_CHECK_GRID) --config $(G1250I_CONFIG) --def $(G1250I_FINAL)/$(DESIGN).def

# Sign-off of the layout at the release bars (nothing may be open), with its checks and views. As the newest
# release's level, make signoff runs it with --release.
g1250i-signoff: g1250i-gds g1250i-design
	@status=0; \
	signoff run $(G1250I_CONFIG) --release -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory g1250i-checks || status=1; \
	$(MAKE) --no-print-directory g1250i-check-views || status=1; \
	$(MAKE) --no-print-directory g1250i-check-lef g1250i-check-lef-bad || status=1; \
	$(MAKE) --no-print-directory check-g1250i-def || status=1; \
	exit $$status

# The final DEF must hash as in the layout's closure run.
G1250I_DEF_HASH = runs/release_1_12_def.sha256
check-g1250i-def: g1250i-gds
	@scripts/check_hash.sh $(G1250I_DEF_HASH) $(G1250I_FINAL)/$(DESIGN).def

# The LEF must keep release 1.0's outline, signal pins and pin order, and each of release 1.0's M9 supply pins
# must lie inside one of the layout's. The supply pins' shapes are listed, because the grid changes them.
G1250I_CHECK_LEF = python3 scripts/check_lef_pins.py --reference $(VIEWS)/$(DESIGN).lef --supply-may-change
g1250i-check-lef: g1250i-views $(VIEWS)/$(DESIGN)_SS.lib
	@$(G1250I_CHECK_LEF) --lef $(G1250I_VIEWS)/$(DESIGN).lef

# The comparison must fail on a copy with one signal pin moved and the outline widened, and on one with an M9
# supply pin narrowed off release 1.0's strap.
g1250i-check-lef-bad: g1250i-views $(VIEWS)/$(DESIGN)_SS.lib
	@mkdir -p $(G1250I_CHECKS_DIR)
	@sed -f tests/cases/check_lef/move_pin.sed $(G1250I_VIEWS)/$(DESIGN).lef > $(G1250I_CHECKS_DIR)/moved_pin.lef
	$(call expect_failure,$(G1250I_CHECKS_DIR)/lef_bad.log,$(G1250I_CHECK_LEF) \
	  --lef $(G1250I_CHECKS_DIR)/moved_pin.lef,tests/cases/check_lef)
	@sed -f tests/cases/check_lef_supply/narrow_m9.sed $(G1250I_VIEWS)/$(DESIGN).lef > $(G1250I_CHECKS_DIR)/narrow_m9.lef
	$(call expect_failure,$(G1250I_CHECKS_DIR)/lef_supply_bad.log,$(G1250I_CHECK_LEF) \
	  --lef $(G1250I_CHECKS_DIR)/narrow_m9.lef,tests/cases/check_lef_supply)

# Continuous integration: the lock, the flow through placement with the floorplan check and the early sign-off on
# what it placed. The design and bench checks of these sources run in eco9-ci, because the copy is ECO 9's.
g1250i-ci: g1250i-design
	signoff run $(G1250I_CONFIG) --only lock
	@$(MAKE) --no-print-directory g1250i-check g1250i-early

# Pictures of the final layout: the routed block and the units
g1250i-pictures: g1250i-gds
	@$(MAKE) --no-print-directory GRADE=1250i picture-units
