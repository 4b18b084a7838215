# Gallarate-FDE ECO 3 case on the final netlists

# ECO 3's case runs with ECO 3's testbench on each final netlist, in four states with zero delays. Neither target
# rebuilds a layout, so a netlist that is missing stops the run.
ECO3_GATE_CASE_DIR = $(ECO3_DIR)/gate_case
.PHONY: eco3-gate-case eco3-gate-case-bad

# ECO 3's final netlist, with the spares in use, must pass.
eco3-gate-case: $(ECO3_COPY)
	@test -s $(ECO3_FINAL)/$(DESIGN).v || { echo "FAIL: no netlist $(ECO3_FINAL)/$(DESIGN).v, make eco3-final writes it"; exit 1; }
	@bash tests/eco3/run_cases.sh --source $(ECO3_SRC) --netlist $(ECO3_FINAL)/$(DESIGN).v \
	  --build $(ECO3_GATE_CASE_DIR)/eco3 --expect pass

# Release 1.4's final netlist must fail at the ports.
eco3-gate-case-bad: $(ECO3_COPY)
	@test -s $(G1250B_FINAL)/$(DESIGN).v || { echo "FAIL: no netlist $(G1250B_FINAL)/$(DESIGN).v, make g1250b-final writes it"; exit 1; }
	@bash tests/eco3/run_cases.sh --source $(ECO3_SRC) --netlist $(G1250B_FINAL)/$(DESIGN).v \
	  --build $(ECO3_GATE_CASE_DIR)/release_1_4 --expect fail
