# Gallarate-FDE speed grade 1250, fourth layout: flow settings
# Read after flow/settings.mk when GRADE = 1250d. The fourth layout keeps the third layout's settings (constraints,
# spare clusters, clock tree, routing, power grid) and differs in its sources and its build folder.
include g1250c/settings.mk

# Sources and build
# The fourth layout builds release 1.7's function: a copy of ECO 4's patched sources, made by g1250d/g1250d.mk,
# synthesized anew. Its layout has a build folder of its own.
G1250D_SRC = build/g1250d/src
BUILD = build/g1250d/$(DESIGN)
RTL_FILES = $(G1250D_SRC)/rtl/fde_pkg.sv $(filter-out $(G1250D_SRC)/rtl/fde_pkg.sv,$(sort $(wildcard $(G1250D_SRC)/rtl/*.sv)))
RTL_INCLUDES = $(wildcard $(G1250D_SRC)/rtl/*.svh)

# Constraints
# The fourth layout times scan_en in the shift mode, so the flow bounds its setup by the shift budget and repairs its
# hold into the registers of both shift clocks.
FLOW_SDC = constraints/fde_rx_1250d_flow.sdc
MODE_SDC_shift = constraints/fde_rx_1250d_shift.sdc

# Worst paths, timed with the parasitics of the layout's last sign-off run
PATHS = build/g1250d/paths
PATHS_SPEF_DIR = build/signoff/fde_rx_1250d/parasitics

# Sign-off configuration of the fourth layout
SIGNOFF_CONFIG = signoff/fde_rx_1250d.toml
