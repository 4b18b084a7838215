# Gallarate-FDE ECO 9 sources

# ECO 9 repairs two faults of release 1.11. The weight unit takes an average of the phase loop's frequency, so that
# at the reset loop setting the integrator's kicks at the start of each bank and each pilot no longer enter the
# pilots' references. The check refresh's quarter count re-acquires from an S of 120 instead of 116, above noise
# alone through a two-path channel whose second path is the stronger. It is laid out as the grade's ninth layout
# (g1250i/g1250i.mk), not on a routed database. Its copy takes ECO 8's sources and applies eco/eco9/rtl.patch and
# eco/eco9/tb.patch. A hunk that needs fuzz or does not apply stops the copy.
ECO9_DIR = build/eco9
ECO9_SRC = $(ECO9_DIR)/src
ECO9_SRC_STAMPS = $(ECO9_DIR)/stamps
ECO9_RTL_PATCH = eco/eco9/rtl.patch
ECO9_TB_PATCH = $(wildcard eco/eco9/tb.patch)
ECO9_PATCHES = $(ECO9_RTL_PATCH) $(ECO9_TB_PATCH)
ECO9_RUNS = $(or $(wildcard eco/eco9/runs.txt),$(ECO8_RUNS))
ECO9_COPY = $(ECO9_SRC_STAMPS)/src_copy
ECO9_DESIGN_JSON = $(ECO9_DIR)/design.json
ECO9_PERIOD_NS = 0.8

.PHONY: eco9-src eco9-design eco9-bench

# Patched copy
$(ECO9_SRC_STAMPS)/src: FORCE
	@mkdir -p $(ECO9_SRC_STAMPS)
	@for patch in $(ECO9_PATCHES); do [ -f $$patch ] || { echo "FAIL: no patch $$patch"; exit 1; }; done
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) $(ECO6_PATCHES) $(ECO7_PATCHES) $(ECO8_PATCHES) $(ECO9_PATCHES),)

$(ECO9_COPY): $(ECO9_SRC_STAMPS)/src $(ECO8_COPY)
	@echo "Copying ECO 8's sources into $(ECO9_SRC)"
	@rm -rf $(ECO9_SRC) $(ECO9_SRC).tmp && cp -r $(ECO8_SRC) $(ECO9_SRC).tmp
	@for patch in $(ECO9_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO9_SRC).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply to the sources of release 1.11"; exit 1; }; \
	done
	@mv $(ECO9_SRC).tmp $(ECO9_SRC)
	@touch $@

eco9-src: $(ECO9_COPY)

# Design description: the copy's sources and ECO 9's bench runs, each at the grade's core period
$(ECO9_DESIGN_JSON): $(ECO9_COPY) design.json scripts/eco_design.py $(ECO9_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(ECO9_SRC) --data tests/cases \
	  $(if $(ECO9_RUNS),--runs $(ECO9_RUNS)) --period-ns $(ECO9_PERIOD_NS) --flow-config g1250i/settings.mk \
	  --flow-sdc $(G1250I_MODE_SDC) --out $@

eco9-design: $(ECO9_DESIGN_JSON)

# Every bench run of the copy in both simulators, at the grade's period
ECO9_BENCH = $(ECO9_DIR)/bench
eco9-bench: $(ECO9_DESIGN_JSON)
	@rm -rf $(ECO9_BENCH) && mkdir -p $(ECO9_BENCH)/tb $(ECO9_BENCH)/build
	@ln -s $(abspath scripts) $(abspath tools) $(abspath tests) $(ECO9_BENCH)/
	@ln -s $(abspath $(ECO9_DIR)) $(ECO9_BENCH)/build/eco9
	@ln -s $(abspath $(ECO9_SRC))/tb/models $(ECO9_BENCH)/tb/models
	@cp $(ECO9_DESIGN_JSON) $(ECO9_BENCH)/design.json
	@grep -v '^\s*\(#\|$$\)' $(ECO9_RUNS) > $(ECO9_BENCH)/tb/runs.txt
	@$(ECO9_BENCH)/scripts/run_bench.sh
