# Gallarate-FDE limits of the 1250 MHz speed grade, from the specification

kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Macro power scaled from the 1125 MHz figures by the clock ratio 1250/1125, rounded up
[power]
macro_mw.fakeram_256x64 = 3.334
macro_mw.fakeram7_256x34 = 2.223
macro_mw.fakeram7_256x32 = 2.223

# Functional clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift at 100 MHz with the dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Transform engine, abutting: 40% of the period outside the block
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# LLRs and credit, across a channel to the decoder
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 20

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 10

# Profile report, on the quarter-rate clock
[[timing.port]]
name = "prof_*"
modes = ["func"]
output_pct = [0, 45]
load_ff = 10

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput of the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# The outline of release 1.0, so that the grade drops into the same place at the top level
[[goal]]
figure = "die_area_um2"
min = 23800.0
max = 23807.0
