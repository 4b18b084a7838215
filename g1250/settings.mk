# Gallarate-FDE speed grade 1250: flow settings
# Read after flow/settings.mk when GRADE = 1250. Only the settings that differ from the release stand here.

# Sources and build
# The grade builds release 1.1's function: a copy of rtl/ with ECO 1's patch and the grade's own, made by
# g1250/g1250.mk. Its layout has a build folder of its own.
G1250_SRC = build/g1250/src
BUILD = build/g1250/$(DESIGN)
RTL_FILES = $(G1250_SRC)/rtl/fde_pkg.sv $(filter-out $(G1250_SRC)/rtl/fde_pkg.sv,$(sort $(wildcard $(G1250_SRC)/rtl/*.sv)))
RTL_INCLUDES = $(wildcard $(G1250_SRC)/rtl/*.svh)

# Constraints at a 1.25 GHz core clock
FLOW_SDC = constraints/fde_rx_1250_flow.sdc
FUNC_SDC = constraints/fde_rx_1250_func.sdc
MODEL_SDC = constraints/fde_rx_1250_model.sdc

# Worst paths, timed with the parasitics of the grade's last sign-off run
PATHS = build/g1250/paths
PATHS_SPEF_DIR = build/signoff/fde_rx_1250/parasitics

# Sign-off configuration of the grade
SIGNOFF_CONFIG = signoff/fde_rx_1250.toml
