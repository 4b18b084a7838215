include = "signoff/fde_rx.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/fde_rx/synth/fde_rx.v"
def = "build/fde_rx/final/fde_rx.def"
gds = "build/fde_rx/final/fde_rx.gds"

# Supply feed points for the static drop
# The top level lands on every other M9 strap of each rail, at a quarter and three quarters of the strap's height,
# which is a bump pitch of 20 um across and 60 um along the straps for each rail.
[power]
sources.VDD = [["M9", 9.08, 31.1], ["M9", 9.08, 91.2], ["M9", 29.08, 31.1], ["M9", 29.08, 91.2], ["M9", 49.08, 31.1], ["M9", 49.08, 91.2], ["M9", 69.08, 31.1], ["M9", 69.08, 91.2], ["M9", 89.08, 31.1], ["M9", 89.08, 91.2], ["M9", 109.08, 31.1], ["M9", 109.08, 91.2], ["M9", 129.08, 31.1], ["M9", 129.08, 91.2], ["M9", 149.08, 31.1], ["M9", 149.08, 91.2], ["M9", 169.08, 31.1], ["M9", 169.08, 91.2], ["M9", 189.08, 31.1], ["M9", 189.08, 91.2]]
sources.VSS = [["M9", 4.08, 31.1], ["M9", 4.08, 91.2], ["M9", 24.08, 31.1], ["M9", 24.08, 91.2], ["M9", 44.08, 31.1], ["M9", 44.08, 91.2], ["M9", 64.08, 31.1], ["M9", 64.08, 91.2], ["M9", 84.08, 31.1], ["M9", 84.08, 91.2], ["M9", 104.08, 31.1], ["M9", 104.08, 91.2], ["M9", 124.08, 31.1], ["M9", 124.08, 91.2], ["M9", 144.08, 31.1], ["M9", 144.08, 91.2], ["M9", 164.08, 31.1], ["M9", 164.08, 91.2], ["M9", 184.08, 31.1], ["M9", 184.08, 91.2]]

[[mode]]
name = "func"
sdc = ["constraints/fde_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_rx_shift.sdc"]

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
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst.u_core_sync.first"]
modes = ["func"]
reason = "the core reset input is asynchronous and enters through its two-flop synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst.u_ring_sync.first"]
modes = ["func"]
reason = "the ring reset input is asynchronous and enters through its two-flop synchronizer in clk_ring"

[[crossing]]
scheme = "reset"
from = ["u_rst.rst_core"]
modes = ["func"]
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

# The status bench plays case workload_p1 through the ports and reads HP_STATUS, HEADER_COUNT and FRAME_SNR after it,
# against the model's registers in the case's status.hex. Its run counts for coverage and mutants.
[[extra_bench]]
top = "fde_rx_status_tb"
files = ["tb/fde_te_model.sv", "tb/fde_decoder_model.sv", "tb/fde_ring_bfm.sv", "tb/fde_prof_monitor.sv",
         "tests/case_status/fde_rx_status_tb.sv"]
plusargs = ["+case=workload_p1"]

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

# Faults of this design
# Crossings reads the final layout, so its fault takes the flow from synthesis to the final database.
[[fault]]
patch = "tests/cases/faults/hold_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pilot_b_no_advance.patch"
fails = "bench:run/test=cfo"

[[fault]]
patch = "tests/cases/faults/ring_request_unsynchronized.patch"
build = "make final"
fails = "crossings"

[[fault]]
patch = "tests/cases/faults/prof_phase_from_qtr.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_request_over_reset.patch"
fails = "bench:run/test=ring"
