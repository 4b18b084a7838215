# Gallarate-FDE speed grade 1250, fifth layout: flow settings
# Read after flow/settings.mk when GRADE = 1250e. The fifth layout keeps the fourth layout's settings (constraints,
# spare clusters, clock tree, routing, power grid) and differs in its sources and its build folder.
include g1250d/settings.mk

# Sources and build
# The fifth layout builds release 1.8's function: a copy of ECO 5's patched sources, made by g1250e/g1250e.mk,
# synthesized anew. Its layout has a build folder of its own.
G1250E_SRC = build/g1250e/src
BUILD = build/g1250e/$(DESIGN)
RTL_FILES = $(G1250E_SRC)/rtl/fde_pkg.sv $(filter-out $(G1250E_SRC)/rtl/fde_pkg.sv,$(sort $(wildcard $(G1250E_SRC)/rtl/*.sv)))
RTL_INCLUDES = $(wildcard $(G1250E_SRC)/rtl/*.svh)

# Worst paths, timed with the parasitics of the layout's last sign-off run
PATHS = build/g1250e/paths
PATHS_SPEF_DIR = build/signoff/fde_rx_1250e/parasitics

# Sign-off configuration of the fifth layout
SIGNOFF_CONFIG = signoff/fde_rx_1250e.toml
