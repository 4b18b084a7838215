# Gallarate-FDE speed grade 1250, sixth layout: flow settings
# Read after flow/settings.mk when GRADE = 1250f. The sixth layout keeps the fourth layout's settings (constraints,
# spare clusters, clock tree, routing, power grid) and differs in its sources and its build folder.
include g1250d/settings.mk

# Sources and build
# The sixth layout builds release 1.9's function: a copy of ECO 6's patched sources, made by g1250f/g1250f.mk,
# synthesized anew. Its layout has a build folder of its own.
G1250F_SRC = build/g1250f/src
BUILD = build/g1250f/$(DESIGN)
RTL_FILES = $(G1250F_SRC)/rtl/fde_pkg.sv $(filter-out $(G1250F_SRC)/rtl/fde_pkg.sv,$(sort $(wildcard $(G1250F_SRC)/rtl/*.sv)))
RTL_INCLUDES = $(wildcard $(G1250F_SRC)/rtl/*.svh)

# Worst paths, timed with the parasitics of the layout's last sign-off run
PATHS = build/g1250f/paths
PATHS_SPEF_DIR = build/signoff/fde_rx_1250f/parasitics

# Sign-off configuration of the sixth layout
SIGNOFF_CONFIG = signoff/fde_rx_1250f.toml
