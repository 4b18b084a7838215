# Gallarate-FDE ECO 2 sources and synthesis

# ECO 2 builds on release 1.1. Its copy takes rtl/, tb/ and tests/unit/, applies ECO 1's patches and then its own:
# eco/eco2/rtl.patch, and eco/eco2/tb.patch where it exists. A hunk that needs fuzz or does not apply stops the
# copy, as in ECO 1.
ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_SRC_STAMPS = $(ECO2_DIR)/stamps
ECO2_SRC_LOGS = $(ECO2_DIR)/logs
ECO2_RTL_PATCH ?= eco/eco2/rtl.patch
ECO2_TB_PATCH ?= $(wildcard eco/eco2/tb.patch)
ECO2_PATCHES = $(ECO1_PATCHES) $(ECO2_RTL_PATCH) $(ECO2_TB_PATCH)
ECO2_RUNS = $(or $(wildcard eco/eco2/runs.txt),$(ECO1_RUNS))
ECO2_SRC_INPUTS = $(sort $(shell find rtl tb tests/unit -type f)) $(ECO2_PATCHES)
ECO2_COPY = $(ECO2_SRC_STAMPS)/src_copy

.PHONY: eco2-src eco2-design eco2-synth

# Patched copy
$(ECO2_SRC_STAMPS)/src: FORCE
	@mkdir -p $(ECO2_SRC_STAMPS)
	@for patch in $(ECO2_PATCHES); do [ -f $$patch ] || { echo "FAIL: no patch $$patch"; exit 1; }; done
	$(call stamp_inputs,$@,$(ECO2_SRC_INPUTS),)

$(ECO2_COPY): $(ECO2_SRC_STAMPS)/src
	@echo "Copying rtl, tb and tests/unit into $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC) $(ECO2_SRC).tmp && mkdir -p $(ECO2_SRC).tmp/tests
	@cp -r rtl tb $(ECO2_SRC).tmp/ && cp -r tests/unit $(ECO2_SRC).tmp/tests/
	@for patch in $(ECO2_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO2_SRC).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply to the sources of release 1.1"; exit 1; }; \
	done
	@mv $(ECO2_SRC).tmp $(ECO2_SRC)
	@touch $@

eco2-src: $(ECO2_COPY)

# Design description of the patched copy
# The bench reads tests/cases, where ECO 2's cases lie in tests/cases/eco2. Its runs come from eco/eco2/runs.txt,
# and from ECO 1's list until that file exists.
ECO2_DESIGN_JSON = $(ECO2_DIR)/design.json
$(ECO2_DESIGN_JSON): $(ECO2_COPY) design.json scripts/eco_design.py $(ECO2_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(ECO2_SRC) --data tests/cases \
	  $(if $(ECO2_RUNS),--runs $(ECO2_RUNS)) --out $@

eco2-design: $(ECO2_DESIGN_JSON)

# Synthesis of the patched copy, with the release's script, settings and constraints
# ECO 1's synthesis choices shape the operators that the patch leaves unchanged, so that the netlist keeps ECO 1's
# form outside the change and the difference against ECO 1's netlist stays small.
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))
ECO2_SYNTH_LIKE = $(ECO1_SYNTH_DIR)/choices.txt

$(ECO2_SRC_STAMPS)/synth: $(ECO2_COPY) $(ECO1_SYNTH_DIR)/$(DESIGN).v FORCE
	$(call stamp_inputs,$@,$(ECO2_RTL_FILES) $(SDC_FILES) tools/synth.tcl $(ECO2_SYNTH_LIKE),LIB_FILES MACRO_LIB_FILES SYNTH_DONT_USE THREADS)

$(ECO2_SYNTH_DIR)/$(DESIGN).v: $(ECO2_SRC_STAMPS)/synth
	@mkdir -p $(ECO2_SRC_LOGS)
	@echo "Running synthesis of ECO 2"
	@start=$$(date +%s); \
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO2_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(ECO2_SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIB_FILES)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIKE=$(ECO2_SYNTH_LIKE) \
	  $(SYNTH_RUN) > $(ECO2_SRC_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO2_SRC_LOGS)/1_synth.log; exit 1; }; \
	cp $(FLOW_SDC) $(ECO2_SYNTH_DIR)/$(DESIGN).sdc; \
	echo "1_synth_eco2 $$(( $$(date +%s) - start )) s"
	@grep -E "^(cells|registers|area|worst slack)" $(ECO2_SYNTH_DIR)/results.txt

eco2-synth: $(ECO2_SYNTH_DIR)/$(DESIGN).v
