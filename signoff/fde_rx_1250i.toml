include = "signoff/fde_rx_1250.limits.toml"
name = "fde_rx_1250i"
design = "$grade/design.json"
patience = 3.0

# The ninth layout's build: release 1.12's sources (ECO 8's with ECO 9's patches), the design description at the
# grade's period, the layout
[vars]
grade = "build/g1250i"

[files]
synth = "$grade/fde_rx/synth/fde_rx.v"
def = "$grade/fde_rx/final/fde_rx.def"
gds = "$grade/fde_rx/final/fde_rx.gds"

# Kept from release 1.0, so that the grade drops into the same place at the top level
# The ninth layout is laid out afresh from its own netlist, with spare-cell clusters and the third layout's power
# grid, so netlist, logic, placement, clock tree, grid and every layer change. The ports, their signal pins and
# order and the outline stay as release 1.0 has them.
[frozen]
start = "build/fde_rx/final/fde_rx.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ninth layout of the grade is a new layout of release 1.12's function with the third layout's power grid, on release 1.0's die, core, pins and pin order"

# Supply feed points for the static drop, as in release 1.0
# The top level lands on every other M9 strap of each rail, at a quarter and three quarters of the strap's height,
# which is a bump pitch of 20 um across and 60 um along the straps for each rail.
[power]
sources.VDD = [["M9", 9.08, 31.1], ["M9", 9.08, 91.2], ["M9", 29.08, 31.1], ["M9", 29.08, 91.2], ["M9", 49.08, 31.1], ["M9", 49.08, 91.2], ["M9", 69.08, 31.1], ["M9", 69.08, 91.2], ["M9", 89.08, 31.1], ["M9", 89.08, 91.2], ["M9", 109.08, 31.1], ["M9", 109.08, 91.2], ["M9", 129.08, 31.1], ["M9", 129.08, 91.2], ["M9", 149.08, 31.1], ["M9", 149.08, 91.2], ["M9", 169.08, 31.1], ["M9", 169.08, 91.2], ["M9", 189.08, 31.1], ["M9", 189.08, 91.2]]
sources.VSS = [["M9", 4.08, 31.1], ["M9", 4.08, 91.2], ["M9", 24.08, 31.1], ["M9", 24.08, 91.2], ["M9", 44.08, 31.1], ["M9", 44.08, 91.2], ["M9", 64.08, 31.1], ["M9", 64.08, 91.2], ["M9", 84.08, 31.1], ["M9", 84.08, 91.2], ["M9", 104.08, 31.1], ["M9", 104.08, 91.2], ["M9", 124.08, 31.1], ["M9", 124.08, 91.2], ["M9", 144.08, 31.1], ["M9", 144.08, 91.2], ["M9", 164.08, 31.1], ["M9", 164.08, 91.2], ["M9", 184.08, 31.1], ["M9", 184.08, 91.2]]

[[mode]]
name = "func"
sdc = ["constraints/fde_rx_1250_func.sdc"]

# Scan shift runs at 10 ns as in release 1.0. scan_en is timed as an input with the 40% port budget on both shift
# clocks, not held at 1.
[[mode]]
name = "shift"
sdc = ["constraints/fde_rx_1250d_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis"

# Crossings
# The shift mode times scan_en and so searches the capture paths as well, where the reset synchronizers take
# their functional inputs, so the three reset crossings stand in both modes.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst.u_core_sync.first"]
modes = ["func", "shift"]
reason = "the core reset input is asynchronous and enters through its two-flop synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst.u_ring_sync.first"]
modes = ["func", "shift"]
reason = "the ring reset input is asynchronous and enters through its two-flop synchronizer in clk_ring"

[[crossing]]
scheme = "reset"
from = ["u_rst.rst_core"]
modes = ["func", "shift"]
reason = "the registered core reset reaches the ring node only through u_ring.u_core_reset_sync, so that the node can answer an access with a reset status"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.req", "u_ring.u_core_port.ack"]
reason = "four-phase level request and acknowledge of the ring handshake, each through a sync_2ff in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.req_write", "u_ring.u_node.req_address", "u_ring.u_node.req_data"]
to = ["u_ring.u_core_port.access_write", "u_ring.u_core_port.access_address", "u_ring.u_core_port.access_data"]
reason = "the request fields are held while req is high, and the core port loads them only in IDLE with the synchronized request high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_port.answer_data", "u_ring.u_core_port.answer_address_error"]
to = ["u_ring.u_node.answer_word", "u_ring.u_node.answer_status"]
reason = "the answer is held while ack is high, and the ring node loads it only with req high and the synchronized acknowledge high"

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 194.615
max = 194.617

[[goal]]
figure = "die_height_um"
min = 122.309
max = 122.311

[[goal]]
figure = "core_width_um"
min = 192.455
max = 192.457

[[goal]]
figure = "core_height_um"
min = 120.149
max = 120.151


# Static drop of the ninth layout
# The block may take at most 2.0% of the supply on each rail, so that the top level keeps 1.0% of the 3% limit.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Faults of the ninth layout
# Each patch plants its fault in the copy of the sources that the layout builds, with ECO 3's to ECO 9's
# patches applied. The first fifteen are the fourth layout's, the sixteenth takes out ECO 5's pull flag, the
# seventeenth ECO 6's coast of the phase loop, the eighteenth ECO 7's observation floor of faded bins, the next two
# ECO 8's repairs (the check refresh's decision on a half count that one pilot filled alone, and the pull flag's
# wait for the loop's frequency after a slip) and the last two ECO 9's: the average of the loop's frequency that the
# weight unit takes, and the S limit of the quarter count.
# Crossings reads the final layout, so its fault runs the layout's flow from synthesis to the final database. The
# grid fault takes the grid's main measure out, the denser M8, and lays the block out again from the grid stage
# on. Sign-off's goals check cannot catch a fault, and its drop check judges the grade's 3%, so the project's grid
# check stands in for the drop goal.
[[fault]]
patch = "tests/cases/faults/g1250i/hold_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/g1250i/pilot_b_no_advance.patch"
fails = "bench:run/test=cfo,then=qam256_cfo,snr_init_0,two_path_floor,slip_reset_loop_12,period_ns=0.8"

[[fault]]
patch = "tests/cases/faults/g1250i/ring_request_unsynchronized.patch"
build = "make g1250i-final"
fails = "crossings"

[[fault]]
patch = "tests/cases/faults/g1250i/prof_phase_from_qtr.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/g1250i/ring_request_over_reset.patch"
fails = "bench:run/test=ring,period_ns=0.8"

[[fault]]
patch = "tests/cases/faults/g1250i/outlier_limits_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/g1250i/integrator_unlimited_behind_q.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/g1250i/reacquire_never_reported.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/g1250i/refresh_count_held_at_1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/g1250i/integrator_kept_after_reacquire.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/g1250i/scale_zero_kept.patch"
fails = "bench:run/test=cfo,then=qam256_cfo,snr_init_0,two_path_floor,slip_reset_loop_12,period_ns=0.8"

[[fault]]
patch = "tests/cases/faults/g1250i/m8_of_release_1_5.patch"
build = "make g1250i-final"
command = "make g1250i-check-grid"
says = "check_grid: FAIL"

[[fault]]
patch = "tests/cases/faults/g1250i/loop_runs_on_first_bank.patch"
fails = "bench:run/test=cfo_p1,then=first_pilot_b_p1,frame_0_qam256,frame_0_qam256_long,frame_0_qam64,period_ns=0.8"

[[fault]]
patch = "tests/cases/faults/g1250i/scale_zero_llr_nonzero.patch"
fails = "bench:run/test=workload_p1,then=echo_quiet,two_path_quarter,zero_scale_llr,zero_scale_llr_64,period_ns=0.8"

[[fault]]
patch = "tests/cases/faults/g1250i/faded_bins_counted.patch"
fails = "bench:run/test=cfo,then=qam256_cfo,snr_init_0,two_path_floor,slip_reset_loop_12,period_ns=0.8"

[[fault]]
patch = "tests/cases/faults/g1250i/pull_never_flagged.patch"
# The bench names a run by its first 100 characters, which cut this one's name after "slip_header".
fails = "bench:run/test=multipath,then=workload_jump,check_pilot_b,slip_one_block,slip_uw,slip_default_loop,slip_header"

[[fault]]
patch = "tests/cases/faults/g1250i/loop_never_coasts.patch"
# The bench names a run by its first 100 characters, which cut this one's name after "reset_loop_offset,period".
fails = "bench:run/test=latency,then=jump_one_block_1024,jump_three_blocks_640,slip_reset_loop,reset_loop_offset,period"

[[fault]]
patch = "tests/cases/faults/g1250i/faded_observation_ignored.patch"
# The bench names a run by its first 100 characters, which end this one's name before its period.
fails = "bench:run/test=profile,then=first_cut_a,check_cut_b,quarter_a16_qam64,quarter_a16_qam256,quarter_a13_multipath"

[[fault]]
patch = "tests/cases/faults/g1250i/one_pilot_never_taken.patch"
fails = "bench:run/test=profile,then=first_cut_a,check_cut_b,quarter_a16_qam64,quarter_a16_qam256,quarter_a13_multipath"

[[fault]]
patch = "tests/cases/faults/g1250i/pull_hold_not_extended.patch"
fails = "bench:run/test=cfo,then=qam256_cfo,snr_init_0,two_path_floor,slip_reset_loop_12,period_ns=0.8"

[[fault]]
patch = "tests/cases/faults/g1250i/frequency_not_averaged.patch"
# The bench names a run by its first 100 characters, which cut this one's name after "reset_loop_offset,period".
fails = "bench:run/test=latency,then=jump_one_block_1024,jump_three_blocks_640,slip_reset_loop,reset_loop_offset,period"

[[fault]]
patch = "tests/cases/faults/g1250i/quarter_limit_116.patch"
fails = "bench:run/test=workload_p1,then=echo_quiet,two_path_quarter,zero_scale_llr,zero_scale_llr_64,period_ns=0.8"
