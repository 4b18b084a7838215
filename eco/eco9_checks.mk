# Gallarate-FDE ECO 9 checks

# The frames at the reset loop setting and -10 kHz and the QPSK frames through a two-path channel on the copy, where
# each must pass the testbench and its port judge, and on release 1.11's copy with release 1.11's streams, where the
# port judge must fail each one.
ECO9_CASES_DIR = $(ECO9_DIR)/cases
ECO9_BAD_CASES = reset_loop_offset two_path_quarter
.PHONY: eco9-cases eco9-cases-bad eco9-model eco9-model-bad eco9-ci
eco9-cases: $(ECO9_COPY)
	@bash tests/eco9/run_cases.sh --source $(ECO9_SRC) --build $(ECO9_CASES_DIR)/eco9 --expect pass

eco9-cases-bad: $(ECO8_COPY)
	@rm -rf $(ECO9_CASES_DIR)/streams_1_11 && mkdir -p $(ECO9_CASES_DIR)/streams_1_11
	@cd model && python3 gen_cases.py --release 1.11 --out $(abspath $(ECO9_CASES_DIR))/streams_1_11 \
	  $(ECO9_BAD_CASES) > $(abspath $(ECO9_CASES_DIR))/streams_1_11/gen_cases.log
	@bash tests/eco9/run_cases.sh --source $(ECO8_SRC) --build $(ECO9_CASES_DIR)/release_1_11 \
	  --cases $(ECO9_CASES_DIR)/streams_1_11/eco9 --expect fail

# The model's checks at release 1.12, the runs through two-path channels among them, and at release 1.11 the runs at
# the reset loop setting with an offset and the runs through two-path channels, each of which must fail
ECO9_MODEL_JOBS = 4
eco9-model:
	@cd model && python3 check_first_frame.py --release 1.12 --jobs $(ECO9_MODEL_JOBS)
	@cd model && python3 check_reacquire.py --release 1.12 --jobs $(ECO9_MODEL_JOBS)
	@cd model && python3 check_offset.py --release 1.12 --jobs $(ECO9_MODEL_JOBS)
	@cd model && python3 check_pilot_counts.py --release 1.12 --jobs $(ECO9_MODEL_JOBS)
	@cd model && python3 check_pilot_counts.py --release 1.12 --two-path --jobs $(ECO9_MODEL_JOBS)

# Each check must fail on its verdict line, so that a crash is no expected failure.
eco9-model-bad:
	@mkdir -p $(ECO9_DIR)/model
	@log=$(ECO9_DIR)/model/release_1_11_offset.log; \
	echo "Running check_offset.py --release 1.11, log $$log"; \
	if (cd model && python3 check_offset.py --release 1.11 --jobs $(ECO9_MODEL_JOBS)) > $$log 2>&1; then \
	  echo "FAIL: check_offset passed release 1.11"; exit 1; fi; \
	grep -q '^check_offset: FAIL' $$log || { tail -n 5 $$log; echo "FAIL: check_offset gave no verdict"; exit 1; }; \
	grep -E '^check_offset: [0-9]+ of [0-9]+ ' $$log; \
	echo "check_offset failed release 1.11 as expected"
	@log=$(ECO9_DIR)/model/release_1_11_two_path.log; \
	echo "Running check_pilot_counts.py --release 1.11 --two-path, log $$log"; \
	if (cd model && python3 check_pilot_counts.py --release 1.11 --two-path --jobs $(ECO9_MODEL_JOBS)) > $$log 2>&1; then \
	  echo "FAIL: check_pilot_counts passed release 1.11 through two-path channels"; exit 1; fi; \
	grep -q '^check_pilot_counts: FAIL' $$log \
	  || { tail -n 5 $$log; echo "FAIL: check_pilot_counts gave no verdict"; exit 1; }; \
	grep -E '^check_pilot_counts: [0-9]+ of [0-9]+ runs through two-path' $$log; \
	echo "check_pilot_counts failed release 1.11 through two-path channels as expected"

# Continuous integration: lock, design and bench of the copy at the grade's period, and the two cases on the copy and
# on release 1.11's
eco9-ci: g1250i-design
	signoff run $(G1250I_CONFIG) --only lock,design,bench
	@$(MAKE) --no-print-directory eco9-cases eco9-cases-bad
