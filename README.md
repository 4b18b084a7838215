# Gallarate-FDE

Gallarate-FDE (`fde_rx`) is the receive equalizer and demapper of one carrier
of an E-band backhaul modem. It multiplies each frequency bin from the
transform engine by its MMSE weight, tracks the carrier phase on the symbols
that return from the inverse transform, and turns every data symbol into
5-bit LLRs for the LDPC decoder, at two symbols per 1.125 GHz core cycle. It
is built flat in ASAP7 with eight SRAM macros and on-block 2:1 and 4:1
divided clocks, on a 194.6 um by 122.3 um die.

<img src="doc/layout.png" alt="Routed layout" width="560"> <img src="doc/floorplan.png" alt="Floorplan with each unit in its own colour" width="270">

The routed layout of release 1.0, on the left, and the same layout with each
unit's cells in its own colour, with the macros, the divider gates and the
north pin groups marked (specification, section Floorplan). Both are drawn
from the final layout of run `release-1.0` by `make picture-final` and
`make picture-units` and copied to `doc/`.

## Targets and results

Release 1.0's figures come from run `release-1.0`: `make signoff` and
`signoff run signoff/fde_rx.toml --release` from a clean checkout of commit
`f830034` with an empty build. Release 1.1's come from run `release-1.1`:
`make signoff` and `signoff run signoff/fde_rx_eco1.toml --release` from a
clean checkout of commit `31346b1` with an empty build. The 1250 MHz
grade's (release 1.2) come from run `release-1.2`: `make signoff` and
`signoff run signoff/fde_rx_1250.toml --release` from a clean checkout of
commit `155139d` with an empty build and the locked files beside it, which
rebuilt the layout of run `g1250-closure` byte for byte.
All are recorded in [runs/runs.rst](runs/runs.rst) and `runs/signoff.csv`.
The last column names the part of the run that made a figure; for release
1.1 the project's checks are the `eco1-` targets of the same names, and for
the grade the `g1250-` targets. Release 1.3's come from run `release-1.3`: `make signoff` and
`signoff run signoff/fde_rx_eco2.toml --release` from a clean checkout of commit
`433500c` with an empty build and the locked files beside it, which rebuilt the
layout of run `eco2-closure` byte for byte; its checks are the `eco2-` targets.

| Target | Limit | Release 1.0 | Release 1.1 | 1250 MHz grade, release 1.2 | Release 1.3 | From |
|---|---|---|---|---|---|---|
| Core clock | | 1.125 GHz | 1.125 GHz | 1.25 GHz | 1.125 GHz | constraints |
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 30 checks, also with `--release` | SIGNOFF PASS, 29 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | `signoff` |
| Planted faults of the design | every one caught | 5 of 5 | none listed (see Release 1.1) | 7 of 7 | 10 of 10 | `signoff`, faults |
| Throughput | 2 symbols per core cycle | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | bench `test=workload`, `test=workload_p1` |
| Phase loop, decision to corrected rotation | 9 core cycles | 7 | 7 | 7 | 7 | bench `test=latency` |
| Last header symbol to new profile | 28 core cycles | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | bench `test=latency` |
| Cells | about 50,000 | 58,606 synthesized | 59,789 synthesized | 60,556 synthesized | 59,485 synthesized | `signoff` |
| Starting utilization | 53% | 53.15% | 53.15%, the outline of release 1.0 (the patched netlist fills 53.83%) | 53.15%, the outline of release 1.0 (the grade's netlist fills 54.26%) | 53.15%, the outline of release 1.0 | `make check-vt` |
| Setup at SS, func, 5% OCV | 0 ps | +35.8 ps | +12.9 ps | +23.2 ps at 800 ps | +7.6 ps | `signoff` |
| Hold at FF, func and shift | 0 ps | +13.5 ps | +13.3 ps | +12.4 ps | +10.6 ps | `signoff` |
| Skew in each domain, SS and FF | 80 ps | 39.7 ps (clk_core, SS) | 41.0 ps (clk_core, SS) | 40.8 ps (clk_core, SS) | 48.5 ps (clk_core, SS) | `make check-clocks` |
| Insertion, clk_core | 350 ps | 279.4 ps (SS) | 280.8 ps (SS) | 281.1 ps (SS) | 282.3 ps (SS) | `make check-clocks` |
| Insertion, clk_half and clk_qtr | 420 ps | 256.0 ps (SS) | 261.2 ps (SS) | 262.2 ps (SS) | 264.8 ps (SS) | `make check-clocks` |
| Edge alignment at crossing registers, SS and FF | 80 ps | 36.8 ps (SS), 16.2 ps (FF) | 37.6 ps (SS), 16.4 ps (FF) | 27.7 ps (SS), 21.0 ps (FF) | 38.6 ps (SS), 19.2 ps (FF) | `make check-clocks` |
| Static drop, each rail | 3% | 2.34% | 2.34% | 2.59% | 2.35% | `signoff` |
| SLVT share | 32% | 0% | 0% | 0% | 0% | `make check-vt` |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | `signoff` |
| RTL line and branch coverage | 90% | 99.9% and 97.7% | 99.9% and 97.7% | 99.9% and 97.7% | 100% and 98.7% | `signoff` |
| Mutants caught, all and control | 85% and 70% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | `signoff` |
| Scan shift through all eight chains | every chain | no mismatch | no mismatch | no mismatch, on the grade's own chains | no mismatch | `make check-scan` |
| Control outputs after reset | none unknown | none | none, RTL and netlist | none, RTL and netlist | none, RTL and netlist | `make check-x` |
| Timing models against the flat block, SS and FF | 2 ps or 2% | within 0.82 ps, all 2,416 times | within 0.82 ps, all 2,416 times | within 0.54 ps, all 2,416 times | within 0.82 ps, all 2,416 times | `make check-views` |

The make targets in the last column ran on the final layout of the same run,
as part of `make signoff`. The grade's port budgets and uncertainties are the
same shares of its shorter periods (specification, section Speed grade 1250).

## Release 1.3

Release 1.3 is a second functional ECO, on release 1.1's routed database at
1.125 GHz, that removes release 1.1's one open case of high severity: a
carrier jump inside the pilots of the first frame after a core reset used to
leave both phases in the channel estimates until the next core reset
(specification, section Release 1.3). The refreshes of the next frame now
check the first ones, and where their quarter turns or outliers show a
mixed estimate, both pilots are refreshed anew in the frame after, with the
equalizer sending zero bins (and the demapper zero LLRs) until the new bank
is in. Its sign-off level is `fde_rx_eco2`. The RTL and testbench changes
are patches in `eco/eco2/`, applied after ECO 1's to a copy, and the ECO
stage (`make eco2-layout`) runs ECO 1's stage script on release 1.1's final
database with two caps on the clock leaves that new registers join.

<img src="doc/eco2_layout.png" alt="ECO 2 layout with changed cells marked" width="560">

The ECO layout with the new gates (green), the new registers (yellow) and
the resized (cyan) and moved (magenta) release 1.1 cells marked, drawn by
`make eco2-picture` from the final layout of run `eco2-closure`.

| Figure | Release 1.1 (`release-1.1`) | Release 1.3 (`eco2-closure`) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, 10 of 10 planted faults caught (not yet with `--release`) |
| Jumps in frame 0 free of symbol errors from frame 5, 288 on a grid of places (model) | 24 of 288 | 288 of 288 |
| Failing case, symbol errors in frames 1 to 5 (model, 256-QAM) | 1,337, 1,334, 1,340, 1,341, 1,341 | 1,336 (zero LLRs), 1,322, 0, 0, 0 |
| Re-acquisitions without a jump, 110 runs (model) | | 0 |
| Synthesized cells | 59,789 | 59,485 |
| Cells added, removed, resized, moved by the ECO | | 1,939 (1,831 gates, 108 registers), 751, 8, 1 |
| Setup at SS, hold at FF | +12.9 ps, +13.3 ps | +7.6 ps, +10.6 ps |
| Static drop, power | 2.34%, 64.1 mW | 2.35%, 64.2 mW |
| Throughput, loop latency, longest header latency (bench) | 2.0, 7, 14 cycles | 2.0, 7, 14 cycles |
| Line and branch coverage, mutants caught | 99.87%, 97.73%, 100% | 100%, 98.73%, 100% |
| Planted faults caught | none listed | 10 of 10 |

The full before-and-after table is in the run records
([runs/runs.rst](runs/runs.rst), section eco2-closure), and the review of
the plan and what covers each case are in the design review, section
Release 1.3 review. The hand-off views and what changes in them for the top
level are in [doc/integration.rst](doc/integration.rst), section Release 1.3.

Release 1.3 is commit `433500c`, the commit that run `release-1.3` was made
on (there are no tags). On a clean checkout with an empty build and the
locked files beside it:

- `make signoff`: the lock comparison passed; release 1.0, ECO 1 and the
  grade rebuilt with their final DEFs hashing as in their release runs and
  all three signed off again; ECO 2 rebuilt byte for byte as in run
  `eco2-closure` (`runs/release_1_3_def.sha256`), SIGNOFF PASS for
  `signoff/fde_rx_eco2.toml` with 31 checks and its ten planted faults
  caught, and ECO 2's frozen exceptions, floorplan, scan, four-state,
  clock, Vt and hand-off view checks passed.
- `signoff run signoff/fde_rx_eco2.toml --release`: SIGNOFF PASS with
  nothing open (`signoff/pending` is absent).

What stays open in release 1.3:

- The 1250 MHz grade (release 1.2) still carries release 1.1's function,
  without the re-acquisition.
- Jumps within 12 symbols of either end of frame 0's pilots: 13 of 207 at
  256-QAM and 19 of 207 at QPSK at 18 dB still have symbol errors after
  frame 4 (at most 7 and 18 in a frame), as the smoothing removes the few
  mixed bins slowly (model, reported and not judged).
- Phase steps of 20 to 45 degrees inside frame 0's pilots are not
  re-acquired, as in release 1.1.
- A jump inside the check refresh (frame 1) costs that frame as zero LLRs,
  where release 1.1 left 16 to 25 symbol errors in it.
- The frame after a re-acquisition is demapped with the last good header's
  profile, so a profile change there costs that frame.
- Release 1.1's hazard rows E2 to E4, E7 and E8 are unchanged: 5 errors
  after a jump in frame 3 at 20 kHz (seed 31), 4 and 25 errors after phase
  steps of 16 and 17 degrees, 51 to 59 of 60 jumps at other `cfg_wu` and
  `cfg_pl` settings, the integrator's pull-in at a low SNR, and a gain step
  ending one frame later.
- `snr_init` of 0 (`cfg_wu[15:8]`) makes the loop also clear its integrator
  without a re-acquisition, and the streams then differ from release 1.1's.
- No top-level bench case lies near a threshold of the decision. Unit
  cases at each limit and one step short of it (`make eco2-thresholds`, 14
  cases, part of `make ci`) catch 32 of 32 off-by-one edits of the limits
  (`make eco2-thresholds-bad`). Other `cfg_wu` settings and a check frame cut
  short have no threshold case.
- A frame without data blocks or without a header around a re-acquisition
  has no case, and no gate-level run covers the ECO's netlist.
- One release 1.1 cell was shifted by legalization (within the frozen
  check's exceptions), and 8 were resized by repair.

## Speed grade 1250 (release 1.2)

The 1250 MHz grade is release 1.1's function with `clk_core` at 1.25 GHz,
`clk_half` at 625 MHz and `clk_qtr` at 312.5 MHz, on release 1.0's die,
pins and pin order, so it drops into the same place at the top level
(specification, section Speed grade 1250). Its sign-off level is
`fde_rx_1250`. The grade builds the same RTL as release 1.1, with ECO 1's
patch and none of its own, and lays it out anew with the release's stage
scripts and settings. Only the constraints change, with the core period set
once at 800 ps. A trial with these settings met every sign-off check, so the
grade has no SLVT cell and no RTL or flow change (run `g1250-trial`).

<img src="doc/g1250_layout.png" alt="Routed layout of the 1250 MHz grade" width="409"> <img src="doc/g1250_vt.png" alt="Cells of the 1250 MHz grade by threshold flavour" width="420">

The grade's routed layout, on the left, and its cells by flavour, with the
LVT cells marked and no SLVT cell, drawn by `make g1250-pictures` from the
final layout of run `g1250-closure`.

| Figure | Release 1.1 (`release-1.1`) | 1250 MHz grade (`g1250-closure`) |
|---|---|---|
| Core clock | 1.125 GHz | 1.25 GHz |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 7 of 7 planted faults caught |
| Synthesized cells, cell area, utilization | 59,789, 10,804 um2, 62.5% | 60,556, 10,892 um2, 62.9% |
| Hold buffers, SLVT share | 8,755, 0% | 8,529, 0% |
| Setup at SS, hold at FF | +12.9 ps, +13.3 ps | +23.2 ps, +12.4 ps |
| Power on the workload (TT), static drop | 64.1 mW, 2.34% | 71.4 mW, 2.59% |

Release 1.2 is commit `155139d`, the commit that run `release-1.2` was made
on (there are no tags). On a clean checkout with an empty build and the
locked files beside it:

- `make signoff`: the lock comparison passed; release 1.0 and ECO 1 rebuilt
  with their final DEFs hashing as in their release runs and both signed off
  again; the grade rebuilt byte for byte as in run `g1250-closure`, SIGNOFF
  PASS for `signoff/fde_rx_1250.toml` with 31 checks and its seven planted
  faults caught, and the grade's floorplan, scan, four-state, clock, Vt,
  hand-off view and LEF checks passed.
- `signoff run signoff/fde_rx_1250.toml --release`: SIGNOFF PASS with nothing
  open (`signoff/pending` is absent).
- The grade's hand-off views (`make views`, in `build/g1250/fde_rx/views/`),
  and what changes in them for the top level
  ([doc/integration.rst](doc/integration.rst), section Speed grade 1250).

The full before-and-after table, by mode and corner, is in the run records
([runs/runs.rst](runs/runs.rst), section g1250-closure). The review of the
grade's plan and what covers each case are in the design review, section
Speed grade 1250 review.

What stays open in the grade, besides release 1.1's open items below, which
it carries unchanged:

- The drop. The block takes 2.59% (18.1 mV) of the 3%, so the top level's
  grid keeps 2.9 mV instead of the 4.6 mV of release 1.1. Power and drop are
  estimates, because the macros' 48 mW come from their typical view and the
  limits' scaled figures, and glitch power is left out.
- The scan chains are the grade's own, in another order than release 1.0's
  or 1.1's, so test patterns must be made again from the grade's netlist.
- ECO 1's two planted faults (swapped outlier limits, an integrator limit on
  positive errors only) are each caught by two bench runs only
  (`test=multipath` with `workload_jump`, and `test=slip`).
- The SLVT fallback of the closure plan exists only as a timing what-if with
  cells swapped in place (`make g1250-slvt-whatif`), not as a layout step.
  The review's figure that SLVT launch flip-flops would cut scan-in hold to
  +6.0 ps came from its own timing session and was not rerun here.
- The margins are thinner than release 1.0's: +23.2 ps of setup at 800 ps
  against +35.8 ps at 889 ps, and +12.4 ps of hold at FF on a macro write
  pin whose hold time comes from a typical view.
- The sign-off's RTL comparison proves 36,855 of 37,968 compare points and
  checks the other 1,113, the demapper's products, over 20,000 random
  cycles.

## Release 1.1

Release 1.1 is a functional ECO on release 1.0's routed database that makes
the receiver recover from a carrier phase jump of a quarter or a half turn
inside a pilot block (specification, section Release 1.1). The weight unit
rejects a pilot observation that lies far from its stored estimate, and the
phase loop's integrator takes each lane's known-symbol error clipped to 32.
The RTL and testbench changes are patches in `eco/eco1/` that make applies to
a copy, so `rtl/` and `tb/` stay as release 1.0 froze them. The ECO stage
(`make eco1-layout`) edits release 1.0's final database: it adds the new
cells and registers next to the logic that they join, stitches the registers
into the existing scan chains and clock leaves, repairs the new logic,
routes it and fills, without moving a macro, pin or release cell.

<img src="doc/eco1_layout.png" alt="ECO layout with changed cells marked" width="560">

The ECO layout with the new gates (green), the new registers (yellow) and the
resized release cells (cyan) marked, drawn by `make eco1-picture` from the
final layout of run `eco1-closure`, which run `release-1.1` rebuilt byte for
byte.

Release 1.1 is commit `31346b1`, the commit that run `release-1.1` was made
on (there are no tags). On a clean checkout with an empty build:

- `make signoff`: release 1.0 rebuilt with its final DEF hashing as in run
  `release-1.0`, SIGNOFF PASS for `signoff/fde_rx.toml`; then the ECO,
  SIGNOFF PASS for `signoff/fde_rx_eco1.toml` with equivalence against the
  patched RTL's synthesized netlist and the RTL, release 1.0's ports, pins,
  pin order, outline, clock tree and placement frozen, and the size goals;
  and the project's scan, four-state, clock, Vt and hand-off view checks on
  both layouts. The clone had no copy of the locked limits beside it in this
  step, so the lock check did not apply; it passed in the next.
- `signoff run signoff/fde_rx_eco1.toml --release`: SIGNOFF PASS with 30
  checks and nothing open (`signoff/pending` is absent).
- The hand-off views of release 1.1 (`make views`, in
  `build/eco1/fde_rx/views/`), and what changed in them for the top level
  ([doc/integration.rst](doc/integration.rst), section Release 1.1).

The records are in [runs/runs.rst](runs/runs.rst), sections ECO 1 closure
and release-1.1.

| Figure | Release 1.0 (`release-1.0`) | Release 1.1 (`release-1.1`) |
|---|---|---|
| Sign-off with `--release` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks (no planted faults listed) |
| Jumps inside a pilot recovered within their frame, 256-QAM at 44 dB (model) | 22 of 60 | 60 of 60 |
| Synthesized cells | 58,606 | 59,789 |
| Cells added, removed, resized, moved by the ECO | | 2,205, 590, 3, 0 |
| Setup at SS, func | +35.8 ps | +12.9 ps |
| Hold at FF, func and shift | +13.5 ps | +13.3 ps |
| Static drop, power | 2.34%, 63.6 mW | 2.34%, 64.1 mW |
| Throughput, loop latency, longest header latency (bench) | 2.0, 7, 14 cycles | 2.0, 7, 14 cycles |
| Line and branch coverage, mutants caught | 99.9%, 97.7%, 100% | 99.87%, 97.73%, 100% |
| Timing models against the flat block | within 0.82 ps | within 0.82 ps |

What stays open in release 1.1:

- A jump inside frame 0's pilots after a core reset, already in release 1.0:
  with no earlier estimate there is nothing to test against, and about
  1,340 symbol errors per frame follow until the next reset (design review,
  row E1).
- Design review rows E2 to E4, E7 and E8, each without a fix in this ECO:
  the SNR that sets the threshold also falls with a common phase error, so
  at 20 kHz a jump in pilot B of frame 3 leaves 5 errors, as in release 1.0;
  a phase step of 16 or 17 degrees is partly rejected and leaves 4 and 25
  errors; other `cfg_wu` and `cfg_pl` settings recover from 51 to 59 of the
  60 jumps; a +2 dB gain step ends one frame later; and the integrator limit
  changes the pull-in at a low SNR.
- No case rejects an observation at the half threshold, and none reaches two
  rejecting refreshes in a row, so the branch that holds that count is never
  taken (specification, section Verification, Not covered in release 1.1).
- The ECO's sign-off configuration lists no planted faults. Release 1.0's
  five fault patches change the frozen `rtl/`, which the patched copy does
  not read, so its faults check does not apply; no fault was planted in the
  patched copy.
- The synthesized cells grew by 2.0%, at the edge of the plan's estimate of
  about 2%, and the layout by 2.3%, since the ECO replaces the release's
  cells of each cone that synthesis built anew.

## Release 1.0

Release 1.0 is commit `f830034`, the commit that run `release-1.0` was made
on. The repository keeps no tags, so there is no `v1.0` tag: that commit is
the release.

What is signed off, in run `release-1.0` on a clean checkout with an empty
build:

- `make signoff`: SIGNOFF PASS with 30 checks, the functional and shift
  modes at SS, TT and FF, with the design's 5 planted faults caught, and the
  project's scan, four-state, clock, Vt and hand-off view checks passed.
- `signoff run signoff/fde_rx.toml --release`: SIGNOFF PASS, with nothing
  open (`signoff/pending` is absent).
- `make check-views-bad`: the hand-off view check failed its broken views.
- The hand-off views of `make views`, which
  [doc/integration.rst](doc/integration.rst) describes.

What is open, each with its figure and reason:

- A phase jump inside pilot B at 256-QAM. In the model's 256-QAM frames at
  44 dB SNR, a jump at symbol 200 of pilot B leaves 2, 4 and 12 symbol errors
  in the next frame for the three seeds, because it mixes both carrier phases
  into every bin of that pilot, which neither the phase loop nor the
  quarter-turn correction undoes. Every other place of the jump recovers
  within its frame (specification, section Reference model and test
  cases, Open points). Release 1.1 fixes it.
- No assertion checks that every estimate address is written once per frame
  (release 1.1 adds one).
  The three multicycles out of clk_half into the macros rest on their written
  reasons, tied to the 2:1 ratio (specification, section Verification, Not
  covered).
- Two mutants that sign-off drew in earlier runs change nothing that a port
  can show: the ring's core side leaving reset in its answer state, and a
  weight-unit pair queue entry keeping its valid bit over a reset. No bench
  run can catch them. In the release run's sample, 30 of 30 mutants were
  caught and 1 more was proved equivalent.
- Equivalence on broken netlists. `make equivalence-bad` refutes an
  inverted data input of the `eqbin_valid` register in about 2 minutes, but
  no broken data bit has been refuted (swapped `eqbin_data` bits ended with
  no answer after 13 minutes), and the target is not part of CI.
- Every macro figure is an estimate. The fakeram macros have a typical
  timing and power view only, so every path into or out of a macro is timed
  with the typical tables and a 10% derate of its own at SS and FF, and the
  macro power and drop figures come from the same view.
- The timing models leave out the driving cell, the macros' SS and FF
  timing and the divided clocks' own setup uncertainty, and they need the
  top's propagated clocks and 5% derate (integration guide, section Timing
  models).

## Status

The RTL is frozen, with the outline above (specification, section RTL
freeze). Three clean rebuilds with `make signoff` reproduced every recorded
figure (runs `clean-rebuild`, `closure-signoff` and `release-1.0`), and run
`release-1.1` rebuilt release 1.0 and the ECO from a clean checkout with the
same final layouts. Release 1.1 is the released design at 1.125 GHz, and the
1250 MHz grade is release 1.2, signed off in runs `g1250-closure` and
`release-1.2`; releases 1.0 and 1.1 stay buildable as they were, and run
`release-1.2` rebuilt both with the same final layouts. Release 1.3, the ECO of
section Release 1.3, is signed off in runs `eco2-closure` and `release-1.3`, and that run rebuilt
releases 1.0, 1.1 and 1.2 with the same final layouts. What stays open is listed in the release sections
above, in the specification's verification section under Not covered, and
in the run records under Not run.

## Building and testing

You need the sign-off command `signoff`, the ASAP7 platform of the installed
OpenROAD flow scripts, OpenROAD, KLayout's Python module, Verilator, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the lock, design, testbench, coverage and mutants, then the flow through placement with the floorplan check, equivalence and early sign-off, then the lock, design and testbench checks of release 1.1's and release 1.3's patched copies with release 1.3's threshold cases, then the grade's lock, design and testbench checks, its flow through placement with the early sign-off and the equivalence of its placed netlist |
| `make gds` | Synthesis through routing, ECO, fill and the GDS merge |
| `make signoff` | The lock comparison, then every result from a clean checkout to GDS, the whole sign-off, the project's own checks and the hand-off view check, for release 1.0, the ECO of release 1.1, the ECO of release 1.3 and the 1250 MHz grade, with each one's final DEF hash |
| `make views` | The hand-off views of release 1.0, release 1.1 and the 1250 MHz grade (see [doc/integration.rst](doc/integration.rst)) |
| `make check-views`, `make check-views-bad` | The hand-off views read as the top level reads them, and the same on broken views |
| `make checks`, `make checks-bad` | The project's own checks, and each of them on a bad input |
| `make equivalence-bad` | The equivalence job on a netlist with a planted fault, which it must refute |
| `make paths`, `make picture-units` | The worst paths and the floorplan by unit of the final layout |
| `scripts/run_bench.sh` | Every testbench run in both simulators |
| `make eco1-src`, `make eco1-synth` | Release 1.1: the patched copy of the RTL and testbench, and its synthesis |
| `make eco1-layout`, `make eco1-picture` | Release 1.1: the ECO on release 1.0's final database through fill and the GDS merge, and its picture with the changed cells marked |
| `make eco1-signoff` | Release 1.1: the whole sign-off of `signoff/fde_rx_eco1.toml`, the project's checks and the hand-off view check on the ECO layout (part of `make signoff`) |
| `make eco2-thresholds`, `make eco2-thresholds-bad` | Release 1.3: unit cases at each threshold of the re-acquisition decision on the patched copy, and the same cases against 32 copies with one threshold moved by one (both part of `make ci`) |
| `make check-release-def`, `make check-eco1-def`, `make check-g1250-def`, `make check-eco2-def` | Release 1.0's, ECO 1's, the grade's and ECO 2's final DEFs against their hashes from runs `release-1.0`, `release-1.1`, `release-1.2` and `eco2-closure` (part of `make signoff`) |
| `make eco2-src`, `make eco2-synth`, `make eco2-layout`, `make eco2-picture` | Release 1.3: the patched copy (ECO 1's patches, then ECO 2's), its synthesis, the ECO on release 1.1's final database through fill and the GDS merge, and its picture |
| `make eco2-signoff` | Release 1.3: release 1.1's DEF hash, the frozen exceptions, the whole sign-off of `signoff/fde_rx_eco2.toml`, the project's checks, the hand-off view check on the ECO layout and ECO 2's DEF hash (part of `make signoff`) |
| `make g1250-design`, `make g1250-gds` | The grade: its copy of the sources and design description, and its flow through the GDS merge in `build/g1250/` |
| `make g1250-signoff` | The grade's whole sign-off with `signoff/fde_rx_1250.toml`, its checks (`g1250-checks`), views and their check, and the LEF against release 1.0's (part of `make signoff`) |
| `make g1250-paths`, `make g1250-slvt-whatif`, `make g1250-pictures` | The grade's worst paths, the timing of the SLVT fallback, and its pictures |

`.ci/run` calls `make ci`. CI leaves out, to stay near 20 minutes: the
layouts after placement, the whole sign-off runs and the project's checks on
final layouts, the coverage and mutants of the patched copies (run
`eco2-closure` and the release runs cover them), and the model checks
(`model/check_reacquire.py` takes about 80 s on 12 processes and
`model/check_slip.py --variants` several minutes). Make `build/` a link to a scratch folder before
the first run if you want the outputs elsewhere.

## Documents

- [Specification](doc/specification.rst): function, pipelines, clocks,
  crossings, resets, sizes and margins, floorplan, RTL freeze.
- [Interface](doc/interface.rst): ports, pin order, streams, registers and the
  ring protocol.
- [Design review](doc/design_review.rst): the review cases and what covers
  each.
- [Integration](doc/integration.rst): the hand-off views and how to use them.
- [Layout flow](flow/README.rst) and the run records in [runs/](runs/).
