# Gallarate-FDE ECO 5 checks

# The slips outside the pilots on the copy, where each must pass the testbench and the port judge, and on release
# 1.7's copy with release 1.7's streams, where the port judge must fail each one.
ECO5_CASES_DIR = $(ECO5_DIR)/cases
ECO5_BAD_CASES = slip_uw slip_header_three slip_header_filler
.PHONY: eco5-cases eco5-cases-bad eco5-model eco5-model-bad eco5-ci
eco5-cases: $(ECO5_COPY)
	@bash tests/eco5/run_cases.sh --source $(ECO5_SRC) --build $(ECO5_CASES_DIR)/eco5 --expect pass

eco5-cases-bad: $(ECO4_COPY)
	@rm -rf $(ECO5_CASES_DIR)/streams_1_7 && mkdir -p $(ECO5_CASES_DIR)/streams_1_7
	@cd model && python3 gen_cases.py --release 1.7 --out $(abspath $(ECO5_CASES_DIR))/streams_1_7 \
	  $(ECO5_BAD_CASES) > $(abspath $(ECO5_CASES_DIR))/streams_1_7/gen_cases.log
	@mv $(ECO5_CASES_DIR)/streams_1_7/eco4/slip_uw $(ECO5_CASES_DIR)/streams_1_7/eco5/
	@bash tests/eco5/run_cases.sh --source $(ECO4_SRC) --build $(ECO5_CASES_DIR)/release_1_7 \
	  --cases $(ECO5_CASES_DIR)/streams_1_7/eco5 --expect fail

# The model's checks at release 1.8, and the re-acquisition check at release 1.7, which must fail on the slips
ECO5_MODEL_JOBS = 4
eco5-model:
	@cd model && python3 check_first_frame.py --release 1.8 --jobs $(ECO5_MODEL_JOBS)
	@cd model && python3 check_reacquire.py --release 1.8 --jobs $(ECO5_MODEL_JOBS)

eco5-model-bad:
	@if cd model && python3 check_reacquire.py --release 1.7 --only slips --jobs $(ECO5_MODEL_JOBS) > /dev/null; then \
	  echo "FAIL: check_reacquire passed release 1.7's slips"; exit 1; fi
	@echo "check_reacquire failed release 1.7's slips as expected"

# Continuous integration: lock, design and bench of the copy at the grade's period, and the slips on the copy and on
# release 1.7's
eco5-ci: g1250e-design
	signoff run $(G1250E_CONFIG) --only lock,design,bench
	@$(MAKE) --no-print-directory eco5-cases eco5-cases-bad
