# Gallarate-FDE speed grade 1250, ninth layout: flow settings
# Read after flow/settings.mk when GRADE = 1250i. The ninth layout keeps the fourth layout's settings (constraints,
# spare clusters, clock tree, routing, power grid) and differs in its sources and its build folder.
include g1250d/settings.mk

# Sources and build
# The ninth layout builds release 1.12's function: a copy of ECO 9's patched sources, made by g1250i/g1250i.mk,
# synthesized anew. Its layout has a build folder of its own.
G1250I_SRC = build/g1250i/src
BUILD = build/g1250i/$(DESIGN)
RTL_FILES = $(G1250I_SRC)/rtl/fde_pkg.sv $(filter-out $(G1250I_SRC)/rtl/fde_pkg.sv,$(sort $(wildcard $(G1250I_SRC)/rtl/*.sv)))
RTL_INCLUDES = $(wildcard $(G1250I_SRC)/rtl/*.svh)

# Worst paths, timed with the parasitics of the layout's last sign-off run
PATHS = build/g1250i/paths
PATHS_SPEF_DIR = build/signoff/fde_rx_1250i/parasitics

# Sign-off configuration of the ninth layout
SIGNOFF_CONFIG = signoff/fde_rx_1250i.toml
