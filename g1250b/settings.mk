# Gallarate-FDE speed grade 1250, second layout: flow settings
# Read after flow/settings.mk when GRADE = 1250b. Only the settings that differ from the release stand here.

# Sources and build
# The second layout builds release 1.3's function: a copy of ECO 2's patched sources and the layout's own patch,
# made by g1250b/g1250b.mk. Its layout has a build folder of its own.
G1250B_SRC = build/g1250b/src
BUILD = build/g1250b/$(DESIGN)
RTL_FILES = $(G1250B_SRC)/rtl/fde_pkg.sv $(filter-out $(G1250B_SRC)/rtl/fde_pkg.sv,$(sort $(wildcard $(G1250B_SRC)/rtl/*.sv)))
RTL_INCLUDES = $(wildcard $(G1250B_SRC)/rtl/*.svh)

# Constraints at a 1.25 GHz core clock, as for the first layout of the grade
FLOW_SDC = constraints/fde_rx_1250_flow.sdc
FUNC_SDC = constraints/fde_rx_1250_func.sdc
MODEL_SDC = constraints/fde_rx_1250_model.sdc

# Spare-cell clusters
# Each cluster holds the gates of a small logic fix and two scan flip-flops, in LVT for paths near the core
# period. Clusters stand on an even grid at the pitch that a metal-only fix reaches without timing cost, and
# four more stand among the cells of each of the two units most likely to change.
SPARE_CELLS = INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
  AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 \
  AO22x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
SPARE_TIE = TIELOx1_ASAP7_75t_L
SPARE_ROWS = 2
SPARE_PITCH = 16
SPARE_MACRO_KEEPOUT = 2.0
SPARE_UNITS = u_pl 4 u_wu 4

# Worst paths, timed with the parasitics of the layout's last sign-off run
PATHS = build/g1250b/paths
PATHS_SPEF_DIR = build/signoff/fde_rx_1250b/parasitics

# Sign-off configuration of the second layout
SIGNOFF_CONFIG = signoff/fde_rx_1250b.toml

# Floorplan and scan check of the spares
CHECK_SPARE_CLUSTERS = 96
CHECK_SPARE_REACH = 17
