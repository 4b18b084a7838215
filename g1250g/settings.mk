# Gallarate-FDE speed grade 1250, seventh layout: flow settings
# Read after flow/settings.mk when GRADE = 1250g. The seventh layout keeps the fourth layout's settings (constraints,
# spare clusters, clock tree, routing, power grid) and differs in its sources and its build folder.
include g1250d/settings.mk

# Sources and build
# The seventh layout builds release 1.10's function: a copy of ECO 7's patched sources, made by g1250g/g1250g.mk,
# synthesized anew. Its layout has a build folder of its own.
G1250G_SRC = build/g1250g/src
BUILD = build/g1250g/$(DESIGN)
RTL_FILES = $(G1250G_SRC)/rtl/fde_pkg.sv $(filter-out $(G1250G_SRC)/rtl/fde_pkg.sv,$(sort $(wildcard $(G1250G_SRC)/rtl/*.sv)))
RTL_INCLUDES = $(wildcard $(G1250G_SRC)/rtl/*.svh)

# Worst paths, timed with the parasitics of the layout's last sign-off run
PATHS = build/g1250g/paths
PATHS_SPEF_DIR = build/signoff/fde_rx_1250g/parasitics

# Sign-off configuration of the seventh layout
SIGNOFF_CONFIG = signoff/fde_rx_1250g.toml
