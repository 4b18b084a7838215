# Gallarate-FDE project checks

CHECK_BUILD ?= build/fde_rx
CHECKS_DIR ?= build/checks
CHECK_CASES = tests/cases

# Layout views
# Each view defaults to the latest layout stage that exists, so the checks follow the flow as it grows.
LAYOUT_STAGES = 3_3_detail_place 4_1_cts 5_1_grt 5_2_route 6_final
latest_view = $(lastword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(CHECK_BUILD)/$(stage).$(1)) $(CHECK_BUILD)/final/fde_rx.$(1)))
SCAN_NETLIST ?= $(or $(call latest_view,v),$(CHECK_BUILD)/3_3_detail_place.v)
SCAN_REPORT ?= $(CHECK_BUILD)/reports/scan_chains.tsv
X_NETLIST ?= $(CHECK_BUILD)/synth/fde_rx.v
CTS_DEF ?= $(CHECK_BUILD)/4_1_cts.def
CTS_NETLIST ?= $(CTS_DEF:.def=.v)
CTS_SPEF_SS ?=
CTS_SPEF_FF ?=
CLOCK_SDC ?= constraints/fde_rx_func.sdc
VT_DEF ?= $(or $(call latest_view,def),$(CHECK_BUILD)/3_3_detail_place.def)
VT_START_NETLIST ?= $(CHECK_BUILD)/synth/fde_rx.v

.PHONY: checks checks-bad check-scan check-scan-bad check-scan-spares-bad check-x check-x-bad check-clocks check-clocks-bad check-clocks-multicycle-bad check-vt \
  check-vt-bad

checks: check-scan check-x check-clocks check-vt
checks-bad: check-scan-bad check-scan-spares-bad check-x-bad check-clocks-bad check-clocks-multicycle-bad check-vt-bad

# Expect a check to fail: log, command; the case folder's expected.txt lists lines that its output must hold
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(1) 2>&1; then echo "FAIL: the check passed its bad input, see $(1)"; exit 1; fi
	@grep "^FAIL" $(1) | head -5
	@while read -r line; do grep -qF -- "$$line" $(1) || { echo "FAIL: missing '$$line' in $(1)"; exit 1; }; \
	  done < $(3)/expected.txt
	@echo "The check failed its bad input as expected"
endef

# Scan shift
check-scan:
	scripts/check_scan.sh --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --work $(CHECKS_DIR)/scan

# The shift must fail on a copy of the netlist with one scan input left open.
check-scan-bad:
	$(call expect_failure,$(CHECKS_DIR)/scan_bad.log,scripts/check_scan.sh --netlist $(SCAN_NETLIST) \
	  --report $(SCAN_REPORT) --work $(CHECKS_DIR)/scan_bad --cut $(CHECK_CASES)/check_scan/cut.txt,$(CHECK_CASES)/check_scan)

# Control outputs after reset, on the RTL and the synthesized netlist
check-x:
	scripts/check_x.sh --work $(CHECKS_DIR)/x_rtl
	scripts/check_x.sh --netlist $(X_NETLIST) --work $(CHECKS_DIR)/x_synth

# The run must fail when one control register misses its reset.
check-x-bad:
	$(call expect_failure,$(CHECKS_DIR)/x_bad.log,scripts/check_x.sh --work $(CHECKS_DIR)/x_bad \
	  --fault $(CHECK_CASES)/check_x/missing_reset.f,$(CHECK_CASES)/check_x)

# Clock tree and crossings
cts_spef = $(if $(CTS_SPEF_SS),--spef-ss $(CTS_SPEF_SS)) $(if $(CTS_SPEF_FF),--spef-ff $(CTS_SPEF_FF))
check-clocks:
	scripts/check_clocks.sh --def $(CTS_DEF) --netlist $(CTS_NETLIST) $(cts_spef) --sdc $(CLOCK_SDC) --work $(CHECKS_DIR)/clocks

# The report must fail when one crossing register's clock comes late.
check-clocks-bad:
	$(call expect_failure,$(CHECKS_DIR)/clocks_bad.log,scripts/check_clocks.sh --def $(CTS_DEF) \
	  --netlist $(CTS_NETLIST) $(cts_spef) --sdc $(CLOCK_SDC) --work $(CHECKS_DIR)/clocks_bad \
	  --delay $(CHECK_CASES)/check_clocks/delay_register.txt,$(CHECK_CASES)/check_clocks)

# The report must also fail when the clock of one endpoint of a multicycle path comes late.
check-clocks-multicycle-bad:
	$(call expect_failure,$(CHECKS_DIR)/clocks_multicycle_bad.log,scripts/check_clocks.sh --def $(CTS_DEF) \
	  --netlist $(CTS_NETLIST) $(cts_spef) --sdc $(CLOCK_SDC) --work $(CHECKS_DIR)/clocks_multicycle_bad \
	  --delay $(CHECK_CASES)/check_clocks_multicycle/delay_register.txt,$(CHECK_CASES)/check_clocks_multicycle)

# Threshold mix and utilization
check-vt:
	python3 scripts/check_vt.py --def $(VT_DEF) --start-netlist $(VT_START_NETLIST)

# The check must fail on a small layout with too many SLVT cells.
check-vt-bad:
	$(call expect_failure,$(CHECKS_DIR)/vt_bad.log,python3 scripts/check_vt.py \
	  --def $(CHECK_CASES)/check_vt/too_many_slvt.def,$(CHECK_CASES)/check_vt)

# The chain trace must fail on a small netlist whose chain runs through a spare flip-flop.
check-scan-spares-bad:
	$(call expect_failure,$(CHECKS_DIR)/scan_spares_bad.log,python3 scripts/scan_chains.py \
	  --netlist $(CHECK_CASES)/check_scan_spares/netlist.v --report $(CHECK_CASES)/check_scan_spares/scan_chains.tsv, \
	  $(CHECK_CASES)/check_scan_spares)
