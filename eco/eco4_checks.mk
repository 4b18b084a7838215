# Gallarate-FDE ECO 4 checks

# ECO 4's top-level cases on the copy, where each must pass the testbench and the port judge, and on release 1.6's
# copy with release 1.6's streams, where the port judge must fail each one. A listed miss fails the port judge on
# both.
ECO4_CASES_DIR = $(ECO4_DIR)/cases
ECO4_CASE_NAMES = $(shell cd model && python3 -c 'import gen_cases; print(" ".join(gen_cases.ECO4_CASES))')
.PHONY: eco4-cases eco4-cases-bad eco4-units eco4-units-bad eco4-model eco4-model-bad eco4-ci
eco4-cases: $(ECO4_COPY)
	@bash tests/eco4/run_cases.sh --source $(ECO4_SRC) --build $(ECO4_CASES_DIR)/eco4 --expect pass

eco4-cases-bad: $(ECO3_COPY)
	@rm -rf $(ECO4_CASES_DIR)/streams_1_6 && mkdir -p $(ECO4_CASES_DIR)/streams_1_6
	@cd model && python3 gen_cases.py --release eco3 --out $(abspath $(ECO4_CASES_DIR))/streams_1_6 \
	  $(ECO4_CASE_NAMES) > $(abspath $(ECO4_CASES_DIR))/streams_1_6/gen_cases.log
	@bash tests/eco4/run_cases.sh --source $(ECO3_SRC) --build $(ECO4_CASES_DIR)/release_1_6 \
	  --cases $(ECO4_CASES_DIR)/streams_1_6/eco4 --expect fail

# Unit tests of the copy: the demapper with blocks of scale 0, and the phase loop's restart
eco4-units: $(ECO4_COPY)
	@cd $(ECO4_SRC) && PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(abspath $(ECO4_DIR))/units/demapper bash tests/unit/demapper/run.sh
	@cd $(ECO4_SRC) && PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(abspath $(ECO4_DIR))/units/restart bash tests/unit/restart/run.sh

# The demapper's unit test must fail on release 1.6's demapper, whose blocks of scale 0 give LLRs of -2 and -1.
ECO4_UNITS_BAD = $(ECO4_DIR)/units_bad
eco4-units-bad: $(ECO4_COPY)
	@rm -rf $(ECO4_UNITS_BAD) && mkdir -p $(ECO4_UNITS_BAD) && cp -r $(ECO4_SRC) $(ECO4_UNITS_BAD)/src
	@cp $(ECO3_SRC)/rtl/fde_dm.sv $(ECO4_UNITS_BAD)/src/rtl/fde_dm.sv
	@if cd $(ECO4_UNITS_BAD)/src && PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(abspath $(ECO4_UNITS_BAD))/demapper \
	    bash tests/unit/demapper/run.sh > $(abspath $(ECO4_UNITS_BAD))/demapper.log 2>&1; then \
	  echo "FAIL: the demapper's unit test passed release 1.6's demapper"; exit 1; fi
	@grep -E "^run: FAIL|passed, .* failed" $(ECO4_UNITS_BAD)/demapper.log
	@echo "The demapper's unit test failed release 1.6's demapper as expected"

# The model's checks of the re-acquisition and of the first frames after a core reset, at release 1.7, and the same
# checks at release 1.6's function, which must fail
ECO4_MODEL_JOBS = 4
eco4-model:
	@cd model && python3 check_first_frame.py --release 1.7 --jobs $(ECO4_MODEL_JOBS)
	@cd model && python3 check_reacquire.py --release 1.7 --jobs $(ECO4_MODEL_JOBS)

eco4-model-bad:
	@if cd model && python3 check_first_frame.py --release eco3 --jobs $(ECO4_MODEL_JOBS) > /dev/null; then \
	  echo "FAIL: check_first_frame passed release 1.6's function"; exit 1; fi
	@echo "check_first_frame failed release 1.6's function as expected"

# Continuous integration: lock, design and bench of the copy at the grade's period, ECO 4's cases on the copy and
# on release 1.6's, and the unit tests and their check on release 1.6's demapper
eco4-ci: g1250d-design
	signoff run $(G1250D_CONFIG) --only lock,design,bench
	@$(MAKE) --no-print-directory eco4-cases eco4-cases-bad eco4-units eco4-units-bad
