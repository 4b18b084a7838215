# Gallarate-FDE ECO 7 checks

# The quarter turns a few symbols into frame 0's pilot A on the copy, where each must pass the testbench and the
# port judge, and on release 1.9's copy with release 1.9's streams, where the port judge must fail each one.
ECO7_CASES_DIR = $(ECO7_DIR)/cases
ECO7_BAD_CASES = quarter_a16_qam64 quarter_a16_qam256
.PHONY: eco7-cases eco7-cases-bad eco7-model eco7-model-bad eco7-faded eco7-ci
eco7-cases: $(ECO7_COPY)
	@bash tests/eco7/run_cases.sh --source $(ECO7_SRC) --build $(ECO7_CASES_DIR)/eco7 --expect pass

eco7-cases-bad: $(ECO6_COPY)
	@rm -rf $(ECO7_CASES_DIR)/streams_1_9 && mkdir -p $(ECO7_CASES_DIR)/streams_1_9
	@cd model && python3 gen_cases.py --release 1.9 --out $(abspath $(ECO7_CASES_DIR))/streams_1_9 \
	  $(ECO7_BAD_CASES) > $(abspath $(ECO7_CASES_DIR))/streams_1_9/gen_cases.log
	@bash tests/eco7/run_cases.sh --source $(ECO6_SRC) --build $(ECO7_CASES_DIR)/release_1_9 \
	  --cases $(ECO7_CASES_DIR)/streams_1_9/eco7 --expect fail

# The model's checks at release 1.10, the jumps a few symbols into frame 0's pilot A at release 1.9, which must
# fail, and the fading runs of the floor of faded bins
ECO7_MODEL_JOBS = 4
eco7-model:
	@cd model && python3 check_first_frame.py --release 1.10 --jobs $(ECO7_MODEL_JOBS)
	@cd model && python3 check_reacquire.py --release 1.10 --jobs $(ECO7_MODEL_JOBS)

eco7-model-bad:
	@if cd model && python3 check_reacquire.py --release 1.9 --only pilot-a --jobs $(ECO7_MODEL_JOBS) > /dev/null; then \
	  echo "FAIL: check_reacquire passed release 1.9's jumps a few symbols into frame 0's pilot A"; exit 1; fi
	@echo "check_reacquire failed release 1.9's jumps a few symbols into frame 0's pilot A as expected"

eco7-faded:
	@cd model && python3 check_faded.py --release 1.10 --jobs $(ECO7_MODEL_JOBS)

# Continuous integration: lock, design and bench of the copy at the grade's period, and the two cases on the copy and
# on release 1.9's
eco7-ci: g1250g-design
	signoff run $(G1250G_CONFIG) --only lock,design,bench
	@$(MAKE) --no-print-directory eco7-cases eco7-cases-bad
