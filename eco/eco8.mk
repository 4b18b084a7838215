# Gallarate-FDE ECO 8 sources

# ECO 8 repairs two faults of release 1.10. Frame 1's check refresh also re-acquires where one pilot's observations
# alone fill the half count, as after a quarter turn a few symbols into frame 0's pilot A through the multipath
# case's channel. The phase loop's pull flag stays up until the loop's frequency is back from the kick of a slip, so
# that at the reset loop setting no refresh takes observations while the loop still pulls the slip in. It is laid
# out as the grade's eighth layout (g1250h/g1250h.mk), not on a routed database. Its copy takes ECO 7's sources and
# applies eco/eco8/rtl.patch and eco/eco8/tb.patch. A hunk that needs fuzz or does not apply stops the copy.
ECO8_DIR = build/eco8
ECO8_SRC = $(ECO8_DIR)/src
ECO8_SRC_STAMPS = $(ECO8_DIR)/stamps
ECO8_RTL_PATCH = eco/eco8/rtl.patch
ECO8_TB_PATCH = $(wildcard eco/eco8/tb.patch)
ECO8_PATCHES = $(ECO8_RTL_PATCH) $(ECO8_TB_PATCH)
ECO8_RUNS = $(or $(wildcard eco/eco8/runs.txt),$(ECO7_RUNS))
ECO8_COPY = $(ECO8_SRC_STAMPS)/src_copy
ECO8_DESIGN_JSON = $(ECO8_DIR)/design.json
ECO8_PERIOD_NS = 0.8

.PHONY: eco8-src eco8-design eco8-bench

# Patched copy
$(ECO8_SRC_STAMPS)/src: FORCE
	@mkdir -p $(ECO8_SRC_STAMPS)
	@for patch in $(ECO8_PATCHES); do [ -f $$patch ] || { echo "FAIL: no patch $$patch"; exit 1; }; done
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS) $(G1250B_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) $(ECO6_PATCHES) $(ECO7_PATCHES) $(ECO8_PATCHES),)

$(ECO8_COPY): $(ECO8_SRC_STAMPS)/src $(ECO7_COPY)
	@echo "Copying ECO 7's sources into $(ECO8_SRC)"
	@rm -rf $(ECO8_SRC) $(ECO8_SRC).tmp && cp -r $(ECO7_SRC) $(ECO8_SRC).tmp
	@for patch in $(ECO8_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO8_SRC).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply to the sources of release 1.10"; exit 1; }; \
	done
	@mv $(ECO8_SRC).tmp $(ECO8_SRC)
	@touch $@

eco8-src: $(ECO8_COPY)

# Design description: the copy's sources and ECO 8's bench runs, each at the grade's core period
$(ECO8_DESIGN_JSON): $(ECO8_COPY) design.json scripts/eco_design.py $(ECO8_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(ECO8_SRC) --data tests/cases \
	  $(if $(ECO8_RUNS),--runs $(ECO8_RUNS)) --period-ns $(ECO8_PERIOD_NS) --flow-config g1250h/settings.mk \
	  --flow-sdc $(G1250H_MODE_SDC) --out $@

eco8-design: $(ECO8_DESIGN_JSON)

# Every bench run of the copy in both simulators, at the grade's period
ECO8_BENCH = $(ECO8_DIR)/bench
eco8-bench: $(ECO8_DESIGN_JSON)
	@rm -rf $(ECO8_BENCH) && mkdir -p $(ECO8_BENCH)/tb $(ECO8_BENCH)/build
	@ln -s $(abspath scripts) $(abspath tools) $(abspath tests) $(ECO8_BENCH)/
	@ln -s $(abspath $(ECO8_DIR)) $(ECO8_BENCH)/build/eco8
	@ln -s $(abspath $(ECO8_SRC))/tb/models $(ECO8_BENCH)/tb/models
	@cp $(ECO8_DESIGN_JSON) $(ECO8_BENCH)/design.json
	@grep -v '^\s*\(#\|$$\)' $(ECO8_RUNS) > $(ECO8_BENCH)/tb/runs.txt
	@$(ECO8_BENCH)/scripts/run_bench.sh
