# Gallarate-FDE speed grade 1250, eighth layout: flow settings
# Read after flow/settings.mk when GRADE = 1250h. The eighth layout keeps the fourth layout's settings (constraints,
# spare clusters, clock tree, routing, power grid) and differs in its sources and its build folder.
include g1250d/settings.mk

# Sources and build
# The eighth layout builds release 1.11's function: a copy of ECO 8's patched sources, made by g1250h/g1250h.mk,
# synthesized anew. Its layout has a build folder of its own.
G1250H_SRC = build/g1250h/src
BUILD = build/g1250h/$(DESIGN)
RTL_FILES = $(G1250H_SRC)/rtl/fde_pkg.sv $(filter-out $(G1250H_SRC)/rtl/fde_pkg.sv,$(sort $(wildcard $(G1250H_SRC)/rtl/*.sv)))
RTL_INCLUDES = $(wildcard $(G1250H_SRC)/rtl/*.svh)

# Worst paths, timed with the parasitics of the layout's last sign-off run
PATHS = build/g1250h/paths
PATHS_SPEF_DIR = build/signoff/fde_rx_1250h/parasitics

# Sign-off configuration of the eighth layout
SIGNOFF_CONFIG = signoff/fde_rx_1250h.toml
