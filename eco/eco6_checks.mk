# Gallarate-FDE ECO 6 checks

# The jumps in frame 0's pilots at long round trips on the copy, where each must pass the testbench and the port
# judge, and on release 1.8's copy with release 1.8's streams, where the port judge must fail each one.
ECO6_CASES_DIR = $(ECO6_DIR)/cases
ECO6_BAD_CASES = jump_one_block_1024 jump_three_blocks_640
.PHONY: eco6-cases eco6-cases-bad eco6-model eco6-model-bad eco6-ci
eco6-cases: $(ECO6_COPY)
	@bash tests/eco6/run_cases.sh --source $(ECO6_SRC) --build $(ECO6_CASES_DIR)/eco6 --expect pass

eco6-cases-bad: $(ECO5_COPY)
	@rm -rf $(ECO6_CASES_DIR)/streams_1_8 && mkdir -p $(ECO6_CASES_DIR)/streams_1_8
	@cd model && python3 gen_cases.py --release 1.8 --out $(abspath $(ECO6_CASES_DIR))/streams_1_8 \
	  $(ECO6_BAD_CASES) > $(abspath $(ECO6_CASES_DIR))/streams_1_8/gen_cases.log
	@bash tests/eco6/run_cases.sh --source $(ECO5_SRC) --build $(ECO6_CASES_DIR)/release_1_8 \
	  --cases $(ECO6_CASES_DIR)/streams_1_8/eco6 --expect fail

# The model's checks at release 1.9, and the re-acquisition check's jumps in frame 0 with short frames at release
# 1.8, which must fail at the long round trips
ECO6_MODEL_JOBS = 4
eco6-model:
	@cd model && python3 check_first_frame.py --release 1.9 --jobs $(ECO6_MODEL_JOBS)
	@cd model && python3 check_reacquire.py --release 1.9 --jobs $(ECO6_MODEL_JOBS)

eco6-model-bad:
	@if cd model && python3 check_reacquire.py --release 1.8 --only short --jobs $(ECO6_MODEL_JOBS) > /dev/null; then \
	  echo "FAIL: check_reacquire passed release 1.8's jumps in frame 0 with short frames"; exit 1; fi
	@echo "check_reacquire failed release 1.8's jumps in frame 0 with short frames as expected"

# Continuous integration: lock, design and bench of the copy at the grade's period, and the two cases on the copy and
# on release 1.8's
eco6-ci: g1250f-design
	signoff run $(G1250F_CONFIG) --only lock,design,bench
	@$(MAKE) --no-print-directory eco6-cases eco6-cases-bad
