# Gallarate-FDE ECO 4 sources

# ECO 4 repairs the re-acquisition, the phase loop before the first good header and the LLRs of blocks without
# weights. It is laid out as the grade's fourth layout (g1250d/g1250d.mk), not on a routed database. Its copy takes
# ECO 3's sources and applies eco/eco4/rtl.patch and eco/eco4/tb.patch. A hunk that needs fuzz or does not apply
# stops the copy.
ECO4_DIR = build/eco4
ECO4_SRC = $(ECO4_DIR)/src
ECO4_SRC_STAMPS = $(ECO4_DIR)/stamps
ECO4_RTL_PATCH = eco/eco4/rtl.patch
ECO4_TB_PATCH = $(wildcard eco/eco4/tb.patch)
ECO4_PATCHES = $(ECO4_RTL_PATCH) $(ECO4_TB_PATCH)
ECO4_RUNS = $(or $(wildcard eco/eco4/runs.txt),$(ECO3_RUNS))
ECO4_COPY = $(ECO4_SRC_STAMPS)/src_copy
ECO4_DESIGN_JSON = $(ECO4_DIR)/design.json
ECO4_PERIOD_NS = 0.8

.PHONY: eco4-src eco4-design eco4-bench

# Patched copy
$(ECO4_SRC_STAMPS)/src: FORCE
	@mkdir -p $(ECO4_SRC_STAMPS)
	@for patch in $(ECO4_PATCHES); do [ -f $$patch ] || { echo "FAIL: no patch $$patch"; exit 1; }; done
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES),)

$(ECO4_COPY): $(ECO4_SRC_STAMPS)/src $(ECO3_COPY)
	@echo "Copying ECO 3's sources into $(ECO4_SRC)"
	@rm -rf $(ECO4_SRC) $(ECO4_SRC).tmp && cp -r $(ECO3_SRC) $(ECO4_SRC).tmp
	@for patch in $(ECO4_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO4_SRC).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply to the sources of release 1.6"; exit 1; }; \
	done
	@mv $(ECO4_SRC).tmp $(ECO4_SRC)
	@touch $@

eco4-src: $(ECO4_COPY)

# Design description: the copy's sources and ECO 4's bench runs, each at the grade's core period
$(ECO4_DESIGN_JSON): $(ECO4_COPY) design.json scripts/eco_design.py $(ECO4_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(ECO4_SRC) --data tests/cases \
	  $(if $(ECO4_RUNS),--runs $(ECO4_RUNS)) --period-ns $(ECO4_PERIOD_NS) --flow-config g1250d/settings.mk \
	  --flow-sdc $(G1250_MODE_SDC) --out $@

eco4-design: $(ECO4_DESIGN_JSON)

# Every bench run of the copy in both simulators, at the grade's period
ECO4_BENCH = $(ECO4_DIR)/bench
eco4-bench: $(ECO4_DESIGN_JSON)
	@rm -rf $(ECO4_BENCH) && mkdir -p $(ECO4_BENCH)/tb $(ECO4_BENCH)/build
	@ln -s $(abspath scripts) $(abspath tools) $(abspath tests) $(ECO4_BENCH)/
	@ln -s $(abspath $(ECO4_DIR)) $(ECO4_BENCH)/build/eco4
	@ln -s $(abspath $(ECO4_SRC))/tb/models $(ECO4_BENCH)/tb/models
	@cp $(ECO4_DESIGN_JSON) $(ECO4_BENCH)/design.json
	@grep -v '^\s*\(#\|$$\)' $(ECO4_RUNS) > $(ECO4_BENCH)/tb/runs.txt
	@$(ECO4_BENCH)/scripts/run_bench.sh
