# Gallarate-FDE ECO 7 sources

# ECO 7 repairs the recovery after a jump a few symbols into frame 0's pilot A: the check refresh's floor of faded
# bins takes only a bin whose observation is small as well as its estimate, so that the bins that the jump mixed
# count. It is laid out as the grade's seventh layout (g1250g/g1250g.mk), not on a routed database. Its copy takes
# ECO 6's sources and applies eco/eco7/rtl.patch and eco/eco7/tb.patch. A hunk that needs fuzz or does not apply
# stops the copy.
ECO7_DIR = build/eco7
ECO7_SRC = $(ECO7_DIR)/src
ECO7_SRC_STAMPS = $(ECO7_DIR)/stamps
ECO7_RTL_PATCH = eco/eco7/rtl.patch
ECO7_TB_PATCH = $(wildcard eco/eco7/tb.patch)
ECO7_PATCHES = $(ECO7_RTL_PATCH) $(ECO7_TB_PATCH)
ECO7_RUNS = $(or $(wildcard eco/eco7/runs.txt),$(ECO6_RUNS))
ECO7_COPY = $(ECO7_SRC_STAMPS)/src_copy
ECO7_DESIGN_JSON = $(ECO7_DIR)/design.json
ECO7_PERIOD_NS = 0.8

.PHONY: eco7-src eco7-design eco7-bench

# Patched copy
$(ECO7_SRC_STAMPS)/src: FORCE
	@mkdir -p $(ECO7_SRC_STAMPS)
	@for patch in $(ECO7_PATCHES); do [ -f $$patch ] || { echo "FAIL: no patch $$patch"; exit 1; }; done
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) $(ECO6_PATCHES) $(ECO7_PATCHES),)

$(ECO7_COPY): $(ECO7_SRC_STAMPS)/src $(ECO6_COPY)
	@echo "Copying ECO 6's sources into $(ECO7_SRC)"
	@rm -rf $(ECO7_SRC) $(ECO7_SRC).tmp && cp -r $(ECO6_SRC) $(ECO7_SRC).tmp
	@for patch in $(ECO7_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO7_SRC).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply to the sources of release 1.9"; exit 1; }; \
	done
	@mv $(ECO7_SRC).tmp $(ECO7_SRC)
	@touch $@

eco7-src: $(ECO7_COPY)

# Design description: the copy's sources and ECO 6's bench runs, each at the grade's core period
$(ECO7_DESIGN_JSON): $(ECO7_COPY) design.json scripts/eco_design.py $(ECO7_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(ECO7_SRC) --data tests/cases \
	  $(if $(ECO7_RUNS),--runs $(ECO7_RUNS)) --period-ns $(ECO7_PERIOD_NS) --flow-config g1250g/settings.mk \
	  --flow-sdc $(G1250G_MODE_SDC) --out $@

eco7-design: $(ECO7_DESIGN_JSON)

# Every bench run of the copy in both simulators, at the grade's period
ECO7_BENCH = $(ECO7_DIR)/bench
eco7-bench: $(ECO7_DESIGN_JSON)
	@rm -rf $(ECO7_BENCH) && mkdir -p $(ECO7_BENCH)/tb $(ECO7_BENCH)/build
	@ln -s $(abspath scripts) $(abspath tools) $(abspath tests) $(ECO7_BENCH)/
	@ln -s $(abspath $(ECO7_DIR)) $(ECO7_BENCH)/build/eco7
	@ln -s $(abspath $(ECO7_SRC))/tb/models $(ECO7_BENCH)/tb/models
	@cp $(ECO7_DESIGN_JSON) $(ECO7_BENCH)/design.json
	@grep -v '^\s*\(#\|$$\)' $(ECO7_RUNS) > $(ECO7_BENCH)/tb/runs.txt
	@$(ECO7_BENCH)/scripts/run_bench.sh
