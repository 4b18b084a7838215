# Gallarate-FDE ECO 6 sources

# ECO 6 repairs the recovery after a jump in frame 0's pilots at long round trips: the phase loop coasts from the
# write of a block of scale 0 to the first block of the new weights, so that the first refreshes after a
# re-acquisition are referred to the phase at which the loop meets the blocks that they equalize. It is laid out as
# the grade's sixth layout (g1250f/g1250f.mk), not on a routed database. Its copy takes ECO 5's sources and applies
# eco/eco6/rtl.patch and eco/eco6/tb.patch. A hunk that needs fuzz or does not apply stops the copy.
ECO6_DIR = build/eco6
ECO6_SRC = $(ECO6_DIR)/src
ECO6_SRC_STAMPS = $(ECO6_DIR)/stamps
ECO6_RTL_PATCH = eco/eco6/rtl.patch
ECO6_TB_PATCH = $(wildcard eco/eco6/tb.patch)
ECO6_PATCHES = $(ECO6_RTL_PATCH) $(ECO6_TB_PATCH)
ECO6_RUNS = $(or $(wildcard eco/eco6/runs.txt),$(ECO5_RUNS))
ECO6_COPY = $(ECO6_SRC_STAMPS)/src_copy
ECO6_DESIGN_JSON = $(ECO6_DIR)/design.json
ECO6_PERIOD_NS = 0.8

.PHONY: eco6-src eco6-design eco6-bench

# Patched copy
$(ECO6_SRC_STAMPS)/src: FORCE
	@mkdir -p $(ECO6_SRC_STAMPS)
	@for patch in $(ECO6_PATCHES); do [ -f $$patch ] || { echo "FAIL: no patch $$patch"; exit 1; }; done
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) $(ECO6_PATCHES),)

$(ECO6_COPY): $(ECO6_SRC_STAMPS)/src $(ECO5_COPY)
	@echo "Copying ECO 5's sources into $(ECO6_SRC)"
	@rm -rf $(ECO6_SRC) $(ECO6_SRC).tmp && cp -r $(ECO5_SRC) $(ECO6_SRC).tmp
	@for patch in $(ECO6_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO6_SRC).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply to the sources of release 1.8"; exit 1; }; \
	done
	@mv $(ECO6_SRC).tmp $(ECO6_SRC)
	@touch $@

eco6-src: $(ECO6_COPY)

# Design description: the copy's sources and ECO 6's bench runs, each at the grade's core period
$(ECO6_DESIGN_JSON): $(ECO6_COPY) design.json scripts/eco_design.py $(ECO6_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(ECO6_SRC) --data tests/cases \
	  $(if $(ECO6_RUNS),--runs $(ECO6_RUNS)) --period-ns $(ECO6_PERIOD_NS) --flow-config g1250f/settings.mk \
	  --flow-sdc $(G1250F_MODE_SDC) --out $@

eco6-design: $(ECO6_DESIGN_JSON)

# Every bench run of the copy in both simulators, at the grade's period
ECO6_BENCH = $(ECO6_DIR)/bench
eco6-bench: $(ECO6_DESIGN_JSON)
	@rm -rf $(ECO6_BENCH) && mkdir -p $(ECO6_BENCH)/tb $(ECO6_BENCH)/build
	@ln -s $(abspath scripts) $(abspath tools) $(abspath tests) $(ECO6_BENCH)/
	@ln -s $(abspath $(ECO6_DIR)) $(ECO6_BENCH)/build/eco6
	@ln -s $(abspath $(ECO6_SRC))/tb/models $(ECO6_BENCH)/tb/models
	@cp $(ECO6_DESIGN_JSON) $(ECO6_BENCH)/design.json
	@grep -v '^\s*\(#\|$$\)' $(ECO6_RUNS) > $(ECO6_BENCH)/tb/runs.txt
	@$(ECO6_BENCH)/scripts/run_bench.sh
