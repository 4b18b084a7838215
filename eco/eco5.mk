# Gallarate-FDE ECO 5 sources

# ECO 5 repairs the slip outside the pilots: the phase loop flags the pull of a slip, and a pilot sampled under the
# flag keeps its estimates. It is laid out as the grade's fifth layout (g1250e/g1250e.mk), not on a routed
# database. Its copy takes ECO 4's sources and applies eco/eco5/rtl.patch and eco/eco5/tb.patch. A hunk that needs
# fuzz or does not apply stops the copy.
ECO5_DIR = build/eco5
ECO5_SRC = $(ECO5_DIR)/src
ECO5_SRC_STAMPS = $(ECO5_DIR)/stamps
ECO5_RTL_PATCH = eco/eco5/rtl.patch
ECO5_TB_PATCH = $(wildcard eco/eco5/tb.patch)
ECO5_PATCHES = $(ECO5_RTL_PATCH) $(ECO5_TB_PATCH)
ECO5_RUNS = $(or $(wildcard eco/eco5/runs.txt),$(ECO4_RUNS))
ECO5_COPY = $(ECO5_SRC_STAMPS)/src_copy
ECO5_DESIGN_JSON = $(ECO5_DIR)/design.json
ECO5_PERIOD_NS = 0.8

.PHONY: eco5-src eco5-design eco5-bench

# Patched copy
$(ECO5_SRC_STAMPS)/src: FORCE
	@mkdir -p $(ECO5_SRC_STAMPS)
	@for patch in $(ECO5_PATCHES); do [ -f $$patch ] || { echo "FAIL: no patch $$patch"; exit 1; }; done
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES),)

$(ECO5_COPY): $(ECO5_SRC_STAMPS)/src $(ECO4_COPY)
	@echo "Copying ECO 4's sources into $(ECO5_SRC)"
	@rm -rf $(ECO5_SRC) $(ECO5_SRC).tmp && cp -r $(ECO4_SRC) $(ECO5_SRC).tmp
	@for patch in $(ECO5_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO5_SRC).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply to the sources of release 1.7"; exit 1; }; \
	done
	@mv $(ECO5_SRC).tmp $(ECO5_SRC)
	@touch $@

eco5-src: $(ECO5_COPY)

# Design description: the copy's sources and ECO 5's bench runs, each at the grade's core period
$(ECO5_DESIGN_JSON): $(ECO5_COPY) design.json scripts/eco_design.py $(ECO5_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(ECO5_SRC) --data tests/cases \
	  $(if $(ECO5_RUNS),--runs $(ECO5_RUNS)) --period-ns $(ECO5_PERIOD_NS) --flow-config g1250e/settings.mk \
	  --flow-sdc $(G1250E_MODE_SDC) --out $@

eco5-design: $(ECO5_DESIGN_JSON)

# Every bench run of the copy in both simulators, at the grade's period
ECO5_BENCH = $(ECO5_DIR)/bench
eco5-bench: $(ECO5_DESIGN_JSON)
	@rm -rf $(ECO5_BENCH) && mkdir -p $(ECO5_BENCH)/tb $(ECO5_BENCH)/build
	@ln -s $(abspath scripts) $(abspath tools) $(abspath tests) $(ECO5_BENCH)/
	@ln -s $(abspath $(ECO5_DIR)) $(ECO5_BENCH)/build/eco5
	@ln -s $(abspath $(ECO5_SRC))/tb/models $(ECO5_BENCH)/tb/models
	@cp $(ECO5_DESIGN_JSON) $(ECO5_BENCH)/design.json
	@grep -v '^\s*\(#\|$$\)' $(ECO5_RUNS) > $(ECO5_BENCH)/tb/runs.txt
	@$(ECO5_BENCH)/scripts/run_bench.sh
