# Gallarate-FDE ECO 8 checks

# The quarter turn a few symbols into frame 0's pilot A through the multipath case's channel and the slip in frame 4's
# header at the reset loop setting on the copy, where each must pass the testbench and its port judge, and on release
# 1.10's copy with release 1.10's streams, where the port judge must fail each one.
ECO8_CASES_DIR = $(ECO8_DIR)/cases
ECO8_BAD_CASES = quarter_a13_multipath slip_reset_loop
.PHONY: eco8-cases eco8-cases-bad eco8-model eco8-model-bad eco8-faded eco8-ci
eco8-cases: $(ECO8_COPY)
	@bash tests/eco8/run_cases.sh --source $(ECO8_SRC) --build $(ECO8_CASES_DIR)/eco8 --expect pass

eco8-cases-bad: $(ECO7_COPY)
	@rm -rf $(ECO8_CASES_DIR)/streams_1_10 && mkdir -p $(ECO8_CASES_DIR)/streams_1_10
	@cd model && python3 gen_cases.py --release 1.10 --out $(abspath $(ECO8_CASES_DIR))/streams_1_10 \
	  $(ECO8_BAD_CASES) > $(abspath $(ECO8_CASES_DIR))/streams_1_10/gen_cases.log
	@bash tests/eco8/run_cases.sh --source $(ECO7_SRC) --build $(ECO8_CASES_DIR)/release_1_10 \
	  --cases $(ECO8_CASES_DIR)/streams_1_10/eco8 --expect fail

# The model's checks at release 1.11, and at release 1.10 the jumps a few symbols into frame 0's pilot A and the wider
# set of slips outside the pilots, each of which must fail, and the fading runs of the floor of faded bins
ECO8_MODEL_JOBS = 4
eco8-model:
	@cd model && python3 check_first_frame.py --release 1.11 --jobs $(ECO8_MODEL_JOBS)
	@cd model && python3 check_reacquire.py --release 1.11 --jobs $(ECO8_MODEL_JOBS)

# Each group must fail on its verdict line, so that a crash is no expected failure.
eco8-model-bad:
	@mkdir -p $(ECO8_DIR)/model
	@for group in pilot-a wide-slips; do \
	  case $$group in pilot-a) what="jumps a few symbols into frame 0's pilot A";; \
	    wide-slips) what="slips outside the pilots of the wider set";; esac; \
	  log=$(ECO8_DIR)/model/release_1_10_$$group.log; \
	  echo "Running check_reacquire.py --release 1.10 --only $$group, log $$log"; \
	  if (cd model && python3 check_reacquire.py --release 1.10 --only $$group --no-listed-misses \
	      --jobs $(ECO8_MODEL_JOBS)) \
	      > $$log 2>&1; then \
	    echo "FAIL: check_reacquire passed release 1.10's $$what"; exit 1; fi; \
	  grep -q '^check_reacquire: FAIL' $$log \
	    || { tail -n 5 $$log; echo "FAIL: check_reacquire gave no verdict on release 1.10's $$what"; exit 1; }; \
	  grep -E '^check_reacquire: [0-9]+ of [0-9]+ ' $$log; \
	  echo "check_reacquire failed release 1.10's $$what as expected"; \
	done

eco8-faded:
	@cd model && python3 check_faded.py --release 1.11 --jobs $(ECO8_MODEL_JOBS)

# The condition of one pilot against the check refreshes without a jump, and the same check with the other pilot's
# clean limit moved to 40 observations, which must fail
.PHONY: eco8-pilot-counts eco8-pilot-counts-bad
eco8-pilot-counts:
	@cd model && python3 check_pilot_counts.py --jobs $(ECO8_MODEL_JOBS)

eco8-pilot-counts-bad:
	@if (cd model && python3 check_pilot_counts.py --jobs $(ECO8_MODEL_JOBS) --clean-quarter 40) \
	    > $(ECO8_DIR)/pilot_counts_bad.log 2>&1; then \
	  echo "FAIL: check_pilot_counts passed a clean limit of 40"; exit 1; fi
	@grep -q '^check_pilot_counts: FAIL' $(ECO8_DIR)/pilot_counts_bad.log \
	  || { tail -n 5 $(ECO8_DIR)/pilot_counts_bad.log; echo "FAIL: check_pilot_counts gave no verdict"; exit 1; }
	@echo "check_pilot_counts failed a clean limit of 40 as expected"

# Continuous integration: lock, design and bench of the copy at the grade's period, and the two cases on the copy and
# on release 1.10's
eco8-ci: g1250h-design
	signoff run $(G1250H_CONFIG) --only lock,design,bench
	@$(MAKE) --no-print-directory eco8-cases eco8-cases-bad
