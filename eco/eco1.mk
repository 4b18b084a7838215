# Gallarate-FDE ECO 1 sources and synthesis

# The RTL of release 1.0 stays as it is. ECO 1 copies rtl/, tb/ and tests/unit/ into ECO1_SRC and applies its
# patches there: eco/eco1/rtl.patch, and eco/eco1/tb.patch where it exists. A hunk that needs fuzz or does not
# apply stops the copy.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_SRC_STAMPS = $(ECO1_DIR)/stamps
ECO1_SRC_LOGS = $(ECO1_DIR)/logs
ECO1_PATCHES = eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)
ECO1_RUNS = $(wildcard eco/eco1/runs.txt)
ECO1_SRC_INPUTS = $(sort $(shell find rtl tb tests/unit -type f)) $(ECO1_PATCHES)
ECO1_COPY = $(ECO1_SRC_STAMPS)/src_copy

.PHONY: eco1-src eco1-synth

# Patched copy
$(ECO1_SRC_STAMPS)/src: FORCE
	@mkdir -p $(ECO1_SRC_STAMPS)
	$(call stamp_inputs,$@,$(ECO1_SRC_INPUTS),)

$(ECO1_COPY): $(ECO1_SRC_STAMPS)/src
	@echo "Copying rtl, tb and tests/unit into $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) $(ECO1_SRC).tmp && mkdir -p $(ECO1_SRC).tmp/tests
	@cp -r rtl tb $(ECO1_SRC).tmp/ && cp -r tests/unit $(ECO1_SRC).tmp/tests/
	@for patch in $(ECO1_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO1_SRC).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply to the release sources"; exit 1; }; \
	done
	@mv $(ECO1_SRC).tmp $(ECO1_SRC)
	@touch $@

eco1-src: $(ECO1_COPY)

# Design description of the patched copy
# Generated from design.json: the sources point into ECO1_SRC, the bench reads tests/cases, where the cases of
# the ECO lie in tests/cases/eco1, and the runs come from eco/eco1/runs.txt where it exists.
$(ECO1_DIR)/design.json: $(ECO1_COPY) design.json scripts/eco_design.py $(ECO1_RUNS)
	@python3 scripts/eco_design.py --design design.json --source $(ECO1_SRC) --data tests/cases \
	  $(if $(ECO1_RUNS),--runs $(ECO1_RUNS)) --out $@

# Synthesis of the patched copy, with the release's script, settings and constraints
# The release's synthesis choices shape the operators that the patch leaves unchanged.
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

$(ECO1_SRC_STAMPS)/synth: $(ECO1_COPY) $(NETLIST) FORCE
	$(call stamp_inputs,$@,$(ECO1_RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_DIR)/choices.txt,LIB_FILES MACRO_LIB_FILES SYNTH_DONT_USE THREADS)

$(ECO1_SYNTH_DIR)/$(DESIGN).v: $(ECO1_SRC_STAMPS)/synth
	@mkdir -p $(ECO1_SRC_LOGS)
	@echo "Running synthesis of ECO 1"
	@start=$$(date +%s); \
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO1_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(ECO1_SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIB_FILES)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIKE=$(SYNTH_DIR)/choices.txt \
	  $(SYNTH_RUN) > $(ECO1_SRC_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO1_SRC_LOGS)/1_synth.log; exit 1; }; \
	cp $(FLOW_SDC) $(ECO1_SYNTH_DIR)/$(DESIGN).sdc; \
	echo "1_synth_eco1 $$(( $$(date +%s) - start )) s"
	@grep -E "^(cells|registers|area|worst slack)" $(ECO1_SYNTH_DIR)/results.txt

eco1-synth: $(ECO1_SYNTH_DIR)/$(DESIGN).v
