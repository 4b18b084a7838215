# Gallarate-FDE speed grade 1250, fifth layout: sources and stages

# The fifth layout carries release 1.8's function: its sources are a copy of ECO 5's patched copy (ECO 4's
# sources with ECO 5's patches), synthesized anew. rtl/, tb/ and the ECOs' patches stay as they are. Each layout
# stage runs the release's Makefile with GRADE = 1250e, which reads g1250e/settings.mk over the fourth layout's
# settings.
G1250E_DIR = build/g1250e
G1250E_SRC = $(G1250E_DIR)/src
G1250E_SRC_STAMPS = $(G1250E_DIR)/stamps
G1250E_COPY = $(G1250E_SRC_STAMPS)/src_copy
G1250E_DESIGN_JSON = $(G1250E_DIR)/design.json
G1250E_PERIOD_NS = 0.8
G1250E_CONFIG = signoff/fde_rx_1250e.toml
G1250E_MODE_SDC = $(G1250D_MODE_SDC)

.PHONY: g1250e-src g1250e-design

$(G1250E_SRC_STAMPS)/src: FORCE
	@mkdir -p $(G1250E_SRC_STAMPS)
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES),)

$(G1250E_COPY): $(G1250E_SRC_STAMPS)/src $(ECO5_COPY)
	@echo "Copying ECO 5's sources into $(G1250E_SRC)"
	@rm -rf $(G1250E_SRC) && cp -r $(ECO5_SRC) $(G1250E_SRC)
	@touch $@

g1250e-src: $(G1250E_COPY)

# Design description: the copy's sources and ECO 5's bench runs, each at the grade's core period
$(G1250E_DESIGN_JSON): $(G1250E_COPY) design.json scripts/eco_design.py $(ECO5_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(G1250E_SRC) --data tests/cases \
	  $(if $(ECO5_RUNS),--runs $(ECO5_RUNS)) --period-ns $(G1250E_PERIOD_NS) --flow-config g1250e/settings.mk \
	  --flow-sdc $(G1250E_MODE_SDC) --out $@

g1250e-design: $(G1250E_DESIGN_JSON)

# Layout stages, run by the release's rules with the fifth layout's settings
G1250E_STAGES = synth floorplan place cts route eco final gds outline check check-bad equivalence early picture \
  picture-final picture-units paths drop
.PHONY: $(addprefix g1250e-,$(G1250E_STAGES))
$(addprefix g1250e-,$(G1250E_STAGES)): g1250e-%: $(G1250E_COPY)
	@$(MAKE) --no-print-directory GRADE=1250e $*

# The floorplan check must fail on a layout with a cluster removed, one cell missing from another, a spare
# flip-flop on a clock net, a spare driving a functional input and a cluster left unfixed.
.PHONY: g1250e-check-spares-bad
g1250e-check-spares-bad: $(G1250E_COPY)
	@$(MAKE) --no-print-directory GRADE=1250e check-bad BAD_CASE=tests/cases/spare_check BAD_EDIT=bad_spares.tcl

# Hand-off views, each corner's timing model in a session of its own
G1250E_BUILD = $(G1250E_DIR)/$(DESIGN)
G1250E_FINAL = $(G1250E_BUILD)/final
G1250E_VIEWS = $(G1250E_BUILD)/views
G1250E_VIEW_FILES = $(foreach view,SS.lib FF.lib func.sdc shift.sdc,$(G1250E_VIEWS)/$(DESIGN)_$(view))
.PHONY: g1250e-views g1250e-check-views g1250e-checks g1250e-signoff g1250e-ci g1250e-check-lef g1250e-check-lef-bad \
  g1250e-pictures check-g1250e-def

g1250e-views: g1250e-gds
	@$(MAKE) --no-print-directory GRADE=1250e $(G1250E_VIEW_FILES)
	@cp $(G1250E_BUILD)/reports/scan_chains.tsv $(G1250E_VIEWS)/$(DESIGN)_scan_chains.tsv
	@cp $(G1250E_BUILD)/reports/spares.tsv $(G1250E_VIEWS)/$(DESIGN)_spares.tsv
	@ls -l $(G1250E_VIEWS)

g1250e-check-views: g1250e-views
	@$(MAKE) --no-print-directory GRADE=1250e check-views-run

# Project checks on the layout
G1250E_CHECKS_DIR = $(G1250E_DIR)/checks
G1250E_CHECK_SETTINGS = CHECK_BUILD=$(G1250E_BUILD) CHECKS_DIR=$(G1250E_CHECKS_DIR) \
  SCAN_NETLIST=$(G1250E_FINAL)/$(DESIGN).v SCAN_REPORT=$(G1250E_BUILD)/reports/scan_chains.tsv \
  X_NETLIST=$(G1250E_BUILD)/synth/$(DESIGN).v CTS_DEF=$(G1250E_FINAL)/$(DESIGN).def \
  CTS_NETLIST=$(G1250E_FINAL)/$(DESIGN).v CTS_SPEF_SS=$(G1250E_FINAL)/$(DESIGN).spef \
  CTS_SPEF_FF=$(G1250E_FINAL)/$(DESIGN).spef CLOCK_SDC=constraints/fde_rx_1250_func.sdc \
  VT_DEF=$(G1250E_FINAL)/$(DESIGN).def VT_START_NETLIST=$(NETLIST)

g1250e-checks: g1250e-gds g1250e-design
	@status=0; \
	$(MAKE) --no-print-directory GRADE=1250e check || status=1; \
	$(MAKE) --no-print-directory g1250e-check-grid g1250c-check-grid-bad || status=1; \
	$(MAKE) --no-print-directory check-scan check-clocks check-vt $(G1250E_CHECK_SETTINGS) || status=1; \
	scripts/check_x.sh --design $(G1250E_DESIGN_JSON) --work $(G1250E_CHECKS_DIR)/x_rtl || status=1; \
	scripts/check_x.sh --design $(G1250E_DESIGN_JSON) --netlist $(G1250E_FINAL)/$(DESIGN).v \
	  --work $(G1250E_CHECKS_DIR)/x_final || status=1; \
	exit $$status

# Power grid check, as for the third layout, whose grid this layout keeps. The check's bad case is the third
# layout's (g1250c-check-grid-bad).
.PHONY: g1250e-check-grid
g1250e-check-grid: g1250e-final
	@$(G1250C_CHECK_GRID) --config $(G1250E_CONFIG) --def $(G1250E_FINAL)/$(DESIGN).def

# Sign-off of the layout, with its checks and views
g1250e-signoff: g1250e-gds g1250e-design
	@status=0; \
	signoff run $(G1250E_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory g1250e-checks || status=1; \
	$(MAKE) --no-print-directory g1250e-check-views || status=1; \
	$(MAKE) --no-print-directory g1250e-check-lef g1250e-check-lef-bad || status=1; \
	$(MAKE) --no-print-directory check-g1250e-def || status=1; \
	exit $$status

# The final DEF must hash as in the layout's closure run.
G1250E_DEF_HASH = runs/release_1_8_def.sha256
check-g1250e-def: g1250e-gds
	@scripts/check_hash.sh $(G1250E_DEF_HASH) $(G1250E_FINAL)/$(DESIGN).def

# The LEF must keep release 1.0's outline, signal pins and pin order, and each of release 1.0's M9 supply pins
# must lie inside one of the layout's. The supply pins' shapes are listed, because the grid changes them.
G1250E_CHECK_LEF = python3 scripts/check_lef_pins.py --reference $(VIEWS)/$(DESIGN).lef --supply-may-change
g1250e-check-lef: g1250e-views $(VIEWS)/$(DESIGN)_SS.lib
	@$(G1250E_CHECK_LEF) --lef $(G1250E_VIEWS)/$(DESIGN).lef

# The comparison must fail on a copy with one signal pin moved and the outline widened, and on one with an M9
# supply pin narrowed off release 1.0's strap.
g1250e-check-lef-bad: g1250e-views $(VIEWS)/$(DESIGN)_SS.lib
	@mkdir -p $(G1250E_CHECKS_DIR)
	@sed -f tests/cases/check_lef/move_pin.sed $(G1250E_VIEWS)/$(DESIGN).lef > $(G1250E_CHECKS_DIR)/moved_pin.lef
	$(call expect_failure,$(G1250E_CHECKS_DIR)/lef_bad.log,$(G1250E_CHECK_LEF) \
	  --lef $(G1250E_CHECKS_DIR)/moved_pin.lef,tests/cases/check_lef)
	@sed -f tests/cases/check_lef_supply/narrow_m9.sed $(G1250E_VIEWS)/$(DESIGN).lef > $(G1250E_CHECKS_DIR)/narrow_m9.lef
	$(call expect_failure,$(G1250E_CHECKS_DIR)/lef_supply_bad.log,$(G1250E_CHECK_LEF) \
	  --lef $(G1250E_CHECKS_DIR)/narrow_m9.lef,tests/cases/check_lef_supply)

# Continuous integration: the lock, the flow through placement with the floorplan check and the early sign-off on
# what it placed. The design and bench checks of these sources run in eco5-ci, because the copy is ECO 5's.
g1250e-ci: g1250e-design
	signoff run $(G1250E_CONFIG) --only lock
	@$(MAKE) --no-print-directory g1250e-check g1250e-early

# Pictures of the final layout: the routed block and the units
g1250e-pictures: g1250e-gds
	@$(MAKE) --no-print-directory GRADE=1250e picture-units
