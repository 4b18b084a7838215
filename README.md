# Gallarate-FDE

Gallarate-FDE (`fde_rx`) is the receive equalizer and demapper of one carrier
of an E-band backhaul modem. It multiplies each frequency bin from the
transform engine by its MMSE weight, tracks the carrier phase on the symbols
that return from the inverse transform, and turns every data symbol into
5-bit LLRs for the LDPC decoder, at two symbols per 1.125 GHz core cycle. It
is built flat in ASAP7 with eight SRAM macros and on-block 2:1 and 4:1
divided clocks, on a 194.6 um by 122.3 um die.

<img src="doc/layout.png" alt="Routed layout" width="400">

The routed layout of release 1.0, drawn by `make picture-final` from the
final layout of run `release-1.0` and copied to `doc/`. The same layout with
each unit's cells in its own colour, and the macros, the divider gates and
the north pin groups marked, is [doc/floorplan.png](doc/floorplan.png)
(`make picture-units`, specification, section Floorplan).

## Targets and results

Each release column comes from that release's run, in which `make signoff`
and then `signoff run` of its configuration with `--release` ran on a clean
checkout of the release commit with an empty build. For release 1.5,
`make signoff` ran on `ec5c891` and failed only ECO 3's sign-off, on a
reference netlist that no rule built. After the fix (`3ad8f3b`, which
changes only ECO 3's make rules) that synthesis and the `--release` run
passed on the same checkout (run records, section release-1.5). For release 1.6,
`make signoff` ran its sign-off runs in four lanes and the third layout's
run was stopped by hand when the machine ran short of memory, so `make
signoff` ended with exit 1 on that run alone. Every other level and every
project check passed in it, and the third layout's `--release` run on the
same checkout gave SIGNOFF PASS (run records, section release-1.6). For
release 1.7, `make signoff` ran whole in three lanes and passed every level,
and the `--release` run followed on the same checkout (run records, section
release-1.7). For release 1.8, the release run signed off the fifth layout
alone: its `--release` run and its project checks ran on a clean checkout of
the release commit, and `make signoff` was not run whole on it (run records,
section release-1.8). For release 1.9, `make signoff` ran whole on a
clean checkout of the release commit and failed two levels, the fifth
layout's faults and release 1.3's DRC, on writes to a full disk. Both levels
passed when run again in the same checkout, and the sixth layout's
`--release` run passed there too (run records, section release-1.9).
For release 1.10, `make signoff` ran whole on a clean checkout of the
release commit and every one of its eleven levels gave SIGNOFF PASS, and
the seventh layout's `--release` run passed on the same checkout (run
records, section release-1.10). Release 1.11's column comes from run
`g1250h-closure` and from its `--release` run on a clean checkout of the
release commit (run records, section release-1.11). `make signoff` has not
run on that commit, so release 1.11 is not signed off. Release 1.12's column
(ECO 9, the grade's ninth layout, level `fde_rx_1250i`) comes from run
`g1250i-closure` and from the `--release` run of its level inside `make
signoff` on a clean checkout of the release commit (run records, section
release-1.12). That `make signoff` did not finish: it was stopped after
5 hours, with nine of its 13 levels passed and none failed, so release 1.12
is not signed off either, and the last release that is signed off is
release 1.10 (`45d8f9b`).

| Column | Run | Commit | Configuration |
|---|---|---|---|---|
| Release 1.0 | `release-1.0` | `f830034` | `signoff/fde_rx.toml` |
| Release 1.1 | `release-1.1` | `31346b1` | `signoff/fde_rx_eco1.toml` |
| 1250 MHz grade, release 1.2 | `release-1.2` | `155139d` | `signoff/fde_rx_1250.toml` |
| Release 1.3 | `release-1.3` | `433500c` | `signoff/fde_rx_eco2.toml` |
| 1250 MHz grade, second layout, release 1.4 | `release-1.4` | `6a82b54` | `signoff/fde_rx_1250b.toml` |
| ECO 3 on the second layout, release 1.5 | `release-1.5` | `3ad8f3b` | `signoff/fde_rx_eco3.toml` |
| 1250 MHz grade, third layout, release 1.6 | `release-1.6` | `68e3c38` | `signoff/fde_rx_1250c.toml` |
| 1250 MHz grade, fourth layout, release 1.7 | `release-1.7` | `bbd181b` | `signoff/fde_rx_1250d.toml` |
| 1250 MHz grade, fifth layout, release 1.8 | `release-1.8` | `1497345` | `signoff/fde_rx_1250e.toml` |
| 1250 MHz grade, sixth layout, release 1.9 | `release-1.9` | `c5e57a4` | `signoff/fde_rx_1250f.toml` |
| 1250 MHz grade, seventh layout, release 1.10 | `release-1.10` | `45d8f9b` | `signoff/fde_rx_1250g.toml` |
| 1250 MHz grade, eighth layout, release 1.11, not signed off | `release-1.11` (`--release` only) | `0e2f0af` | `signoff/fde_rx_1250h.toml` |
| 1250 MHz grade, ninth layout, release 1.12, not signed off | `release-1.12` (`--release` inside an unfinished `make signoff`) | `10b16e1` | `signoff/fde_rx_1250i.toml` |

The runs of releases 1.2 to 1.10 had the locked files beside the checkout,
and they rebuilt the layouts of runs `g1250-closure`, `eco2-closure`,
`g1250b-closure`, `eco3-closure`, `g1250c-closure`, `g1250d-closure`,
`g1250e-closure`, `g1250f-closure` and `g1250g-closure` byte for byte. The runs are recorded in the run records ([Runs](runs/runs.rst))
and in `runs/signoff.csv`. The last column below names the part of the run
that made a figure. For release 1.1 the project's checks are the `eco1-`
targets of the same names, for the grade the `g1250-` targets, for release
1.3 the `eco2-` targets, for release 1.4 the `g1250b-` targets and for
release 1.5 the `eco3-` targets, for release 1.6 the `g1250c-` targets, for release 1.7 the `g1250d-` targets, for release 1.8 the `g1250e-` targets, for release 1.9 the `g1250f-` targets, for release 1.10 the `g1250g-` targets and for release 1.11 the `g1250h-` targets.

<img src="doc/drop_1250c_vdd.png" alt="Static VDD drop of releases 1.5 and 1.6" width="800">

The static drop on VDD over the die, release 1.5 (run `eco3-closure`) beside
release 1.6 (run `g1250c-closure`), on one colour scale, drawn from
sign-off's voltage files by `make drop-picture`. Release 1.6's grid takes
the block from 2.77% to 0.93% on VDD and from 2.10% to 1.08% on VSS
([the VSS picture](doc/drop_1250c_vss.png)), below the block's share of
2.0% (specification, section Speed grade 1250, third layout).

| Target | Limit | Release 1.0 | Release 1.1 | 1250 MHz grade, release 1.2 | Release 1.3 | 1250 MHz grade, second layout, release 1.4 | Release 1.5 | 1250 MHz grade, third layout, release 1.6 | 1250 MHz grade, fourth layout, release 1.7 | 1250 MHz grade, fifth layout, release 1.8 | 1250 MHz grade, sixth layout, release 1.9 | 1250 MHz grade, seventh layout, release 1.10 | 1250 MHz grade, eighth layout, release 1.11 | 1250 MHz grade, ninth layout, release 1.12 | From |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Core clock | | 1.125 GHz | 1.125 GHz | 1.25 GHz | 1.125 GHz | 1.25 GHz | 1.25 GHz | 1.25 GHz | 1.25 GHz | 1.25 GHz | 1.25 GHz | 1.25 GHz | 1.25 GHz | 1.25 GHz | constraints |
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 30 checks, also with `--release` | SIGNOFF PASS, 29 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 30 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 31 checks, with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 31 checks, also with `--release` | SIGNOFF PASS, 31 checks with `--release`; `make signoff` not run, so not signed off | SIGNOFF PASS, 31 checks with `--release`; `make signoff` not finished, so not signed off | `signoff` |
| Planted faults of the design | every one caught | 5 of 5 | none listed (see Release 1.1) | 7 of 7 | 10 of 10 | 10 of 10 | 12 of 12 | 12 of 12 (11 of the function and the grid fault, caught by the grid check) | 15 of 15 (the third layout's twelve and three of ECO 4's repairs) | 16 of 16 (the fourth layout's fifteen and one of ECO 5's repair) | 17 of 17 (the fifth layout's sixteen and one of ECO 6's repair) | 18 of 18 (the sixth layout's seventeen and one of ECO 7's repair) | 20 of 20 (the seventh layout's eighteen and one of each of ECO 8's two repairs) | 22 of 22 (the eighth layout's twenty and one of each of ECO 9's two repairs) | `signoff`, faults |
| Throughput | 2 symbols per core cycle | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | 2.0 in both clk_half phases | bench `test=workload`, `test=workload_p1` |
| Phase loop, decision to corrected rotation | 9 core cycles | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 | bench `test=latency` |
| Last header symbol to new profile | 28 core cycles | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | 11 to 14 | bench `test=latency` |
| Cells | about 50,000 | 58,606 synthesized | 59,789 synthesized | 60,556 synthesized | 59,485 synthesized | 61,201 synthesized, and 1,728 spares | release 1.4's, 6 spares in use, none added | 60,985 synthesized, with ECO 3's fix, and 1,728 spares | 60,831 synthesized, with ECO 4's repairs, and 1,728 spares | 61,781 synthesized, with ECO 5's repair, and 1,728 spares | 61,859 synthesized, with ECO 6's repair, and 1,728 spares | 60,955 synthesized, with ECO 7's repair, and 1,728 spares | 61,370 synthesized, with ECO 8's repairs, and 1,728 spares | 61,432 synthesized, with ECO 9's repairs, and 1,728 spares | `signoff` |
| Starting utilization | 53% | 53.15% | 53.15%, the outline of release 1.0 (the patched netlist fills 53.83%) | 53.15%, the outline of release 1.0 (the grade's netlist fills 54.26%) | 53.15%, the outline of release 1.0 | 53.15%, the outline of release 1.0 | 53.15%, the outline of release 1.0 | 53.15%, the outline of release 1.0 | 53.15%, the outline of release 1.0 | 53.15%, the outline of release 1.0 | 53.15%, the outline of release 1.0 | 53.15%, the outline of release 1.0 | 53.15%, the outline of release 1.0 | 53.15%, the outline of release 1.0 | `make check-vt` |
| Setup at SS, func, 5% OCV | 0 ps | +35.8 ps | +12.9 ps | +23.2 ps at 800 ps | +7.6 ps | +18.7 ps at 800 ps | +18.7 ps at 800 ps | +23.6 ps at 800 ps | +29.1 ps at 800 ps | +29.6 ps at 800 ps | +25.5 ps at 800 ps | +20.9 ps at 800 ps | +16.9 ps at 800 ps | +7.7 ps at 800 ps | `signoff` |
| Hold at FF, func and shift | 0 ps | +13.5 ps | +13.3 ps | +12.4 ps | +10.6 ps | +15.4 ps | +15.4 ps | +16.9 ps | +12.3 ps, with `scan_en` timed in shift | +14.5 ps, with `scan_en` timed in shift | +15.9 ps, with `scan_en` timed in shift | +12.9 ps, with `scan_en` timed in shift | +9.4 ps, with `scan_en` timed in shift | +14.5 ps, with `scan_en` timed in shift | `signoff` |
| Skew in each domain, SS and FF | 80 ps | 39.7 ps (clk_core, SS) | 41.0 ps (clk_core, SS) | 40.8 ps (clk_core, SS) | 48.5 ps (clk_core, SS) | 42.0 ps (clk_core, SS) | 42.0 ps (clk_core, SS) | 49.8 ps (clk_core, SS) | 39.0 ps (clk_core, SS) | 38.8 ps (clk_core, SS) | 53.4 ps (clk_core, SS) | 50.1 ps (clk_core, SS) | 52.7 ps (clk_core, SS) | 41.7 ps (clk_core, SS) | `make check-clocks` |
| Insertion, clk_core | 350 ps | 279.4 ps (SS) | 280.8 ps (SS) | 281.1 ps (SS) | 282.3 ps (SS) | 283.7 ps (SS) | 283.7 ps (SS) | 287.5 ps (SS) | 276.4 ps (SS) | 282.2 ps (SS) | 295.8 ps (SS) | 284.7 ps (SS) | 290.5 ps (SS) | 283.3 ps (SS) | `make check-clocks` |
| Insertion, clk_half and clk_qtr | 420 ps | 256.0 ps (SS) | 261.2 ps (SS) | 262.2 ps (SS) | 264.8 ps (SS) | 262.5 ps (SS) | 262.5 ps (SS) | 254.6 ps (SS) | 261.6 ps (SS) | 264.0 ps (SS) | 260.4 ps (SS) | 256.7 ps (SS) | 268.8 ps (SS) | 263.5 ps (SS) | `make check-clocks` |
| Edge alignment at crossing registers, SS and FF | 80 ps | 36.8 ps (SS), 16.2 ps (FF) | 37.6 ps (SS), 16.4 ps (FF) | 27.7 ps (SS), 21.0 ps (FF) | 38.6 ps (SS), 19.2 ps (FF) | 29.0 ps (SS), 24.2 ps (FF) | 29.0 ps (SS), 24.2 ps (FF) | 45.0 ps (SS), 22.5 ps (FF) | 33.1 ps (SS), 14.1 ps (FF) | 34.1 ps (SS), 20.1 ps (FF) | 47.7 ps (SS), 21.1 ps (FF) | 41.0 ps (SS), 20.3 ps (FF) | 42.4 ps (SS), 20.0 ps (FF) | 34.9 ps (SS), 19.2 ps (FF) | `make check-clocks` |
| Static drop, each rail | 3% | 2.34% | 2.34% | 2.59% | 2.35% | 2.77% | 2.77% | 1.08% (VSS), 0.93% (VDD) | 1.08% (VSS), 0.94% (VDD) | 1.11% (VSS), 0.99% (VDD) | 1.09% (VSS), 1.00% (VDD) | 1.08% (VSS), 0.94% (VDD) | 1.18% (VSS), 1.02% (VDD) | 1.16% (VSS), 1.02% (VDD) | `signoff` |
| Block's share of the drop, worst rail, and what the top level keeps of 21 mV | 2.0% from release 1.6 | 2.34%, 4.6 mV | 2.34%, 4.6 mV | 2.59%, 2.9 mV | 2.35%, 4.5 mV | 2.77%, 1.6 mV | 2.77%, 1.6 mV | 1.08%, 13.4 mV | 1.08%, 13.5 mV | 1.11%, 13.2 mV | 1.09%, 13.4 mV | 1.08%, 13.4 mV | 1.18%, 12.8 mV | 1.16%, 12.9 mV | `signoff` |
| SLVT share | 32% | 0% | 0% | 0% | 0% | 0% | 0% | 0% | 0% | 0% | 0% | 0% | 0% | 0% | `make check-vt` |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | `signoff` |
| RTL line and branch coverage | 90% | 99.9% and 97.7% | 99.9% and 97.7% | 99.9% and 97.7% | 100% and 98.7% | 100% and 98.7% | 100% and 98.7% | 100% and 98.7% | 100% and 99.1% | 100% and 99.1% | 100% and 99.1% | 100% and 99.1% | 100% and 99.1% | 100% and 99.3% | `signoff` |
| Mutants caught, all and control | 85% and 70% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | `signoff` |
| Scan shift through all eight chains | every chain | no mismatch | no mismatch | no mismatch, on the grade's own chains | no mismatch | no mismatch, on its own chains | no mismatch, on release 1.4's chains | no mismatch, on its own chains | no mismatch, on its own chains | no mismatch, on its own chains | no mismatch, on its own chains | no mismatch, on its own chains | no mismatch, on its own chains | no mismatch, on its own chains | `make check-scan` |
| Control outputs after reset | none unknown | none | none, RTL and netlist | none, RTL and netlist | none, RTL and netlist | none, RTL and netlist | none, RTL and the final netlist with its spares in use | none, RTL and the final netlist | none, RTL and the final netlist | none, RTL and the final netlist | none, RTL and the final netlist | none, RTL and the final netlist | none, RTL and the final netlist | none, RTL and the final netlist | `make check-x` |
| Timing models against the flat block, SS and FF | 2 ps or 2% | within 0.82 ps, all 2,416 times | within 0.82 ps, all 2,416 times | within 0.54 ps, all 2,416 times | within 0.82 ps, all 2,416 times | within 0.88 ps, all 2,416 times | within 0.89 ps, all 2,416 times | within 0.60 ps, all 2,416 times | within 0.76 ps, all 2,416 times | within 0.87 ps, all 2,416 times | within 0.66 ps, all 2,416 times | within 0.52 ps, all 2,416 times | within 0.56 ps, all 2,416 times | within 0.60 ps, all 2,416 times | `make check-views` |

The make targets in the last column ran on the final layout of the same run,
as part of `make signoff`. The grade's port budgets and uncertainties are the
same shares of its shorter periods (specification, section Speed grade 1250).

## Status

Releases 1.0, 1.1 and 1.3 run at 1.125 GHz. Release 1.1 is a functional ECO
on release 1.0's routed database that recovers from a carrier phase jump
inside a pilot block, and release 1.3 is one on release 1.1's that
re-acquires the channel estimates after a jump in the first frame after a
core reset. Releases 1.2 and 1.4 are the two layouts of the 1250 MHz
speed grade, with release 1.1's and release 1.3's function, and release 1.5
is a metal-only ECO on release 1.4's final layout (ECO 3, level
`fde_rx_eco3`): a bank of weights whose frame SNR is 0 now carries scale 1,
so the phase loop no longer loses its frequency estimate at the next bank.
Release 1.3 keeps that case, because it runs at 1.125 GHz on a layout
without spares. Release 1.6 is the grade's third layout (level
`fde_rx_1250c`): release 1.5's function, synthesized anew, on a power grid
with M8 pairs every 6 um and M5 straps at the ends of the channel rails,
which brings the block's static drop from 2.77% to 1.08% on the worst rail
and leaves the top level 13.4 mV of the 21 mV. Release 1.7 is the grade's
fourth layout (level `fde_rx_1250d`, ECO 4's function on the third layout's
settings and grid). It repairs faults of release 1.6's function: a jump in
frame 0's pilots that long frames left unrecovered, false re-acquisitions
through fading channels, late errors after a jump in frame 0 with short
frames, a QAM frame 0 after a core reset, and nonzero LLRs in blocks of
scale 0. Its shift mode times `scan_en`, which no earlier release signs off.
Release 1.8 is the grade's fifth layout (level `fde_rx_1250e`, ECO 5's
function on the fourth layout's settings) and repairs the last of those
faults, a slip outside the pilots that could leave an error in the next
frame: the phase loop flags the pull of a slip, and a pilot refreshed under
the flag keeps its estimates. Release 1.9 is the grade's sixth layout (level
`fde_rx_1250f`, ECO 6's function on the fourth layout's settings). Releases
1.7 and 1.8 meet the bound of frame 5 after a jump in frame 0's pilots only
at some round trips of the transform engine, and release 1.9 meets it at
every round trip from 256 to 1024 cycles: while the first refreshes after a
re-acquisition take their reference, the phase loop hands out a coasting
phase and starts the first block of the new weights at it. Release 1.10 is
the grade's seventh layout (level `fde_rx_1250g`, ECO 7's function on the
fourth layout's settings). Releases 1.7 to 1.9 may never re-acquire a
quarter or half turn a few symbols into frame 0's pilot A, because the check
refresh's floor of faded bins drops the bins that the jump mixed, and then
every later header fails until a core reset. Release 1.10's floor takes only
the bins whose observation is small as well. Release 1.11 is the grade's
eighth layout (level `fde_rx_1250h`, ECO 8's function on the fourth layout's
settings). Through a multipath channel, releases up to 1.10 may never
re-acquire a quarter turn of either sign a few symbols into frame 0's pilot
A, and release 1.11's check re-acquires when one pilot's observations alone
fill the half count. At the reset loop setting, the integrator's kick after a
slip outlasts the pull flag of releases 1.8 to 1.10, and a later frame
carries bit errors. Release 1.11's flag waits until the kick has gone, and
the weight unit extrapolates with the frequency from before the pull.
Release 1.12 is the grade's ninth layout (level `fde_rx_1250i`, ECO 9's
function on the fourth layout's settings). At the reset loop setting and a
carrier offset near 10 kHz, releases up to 1.11 can refer a frame's two
pilots to phases several degrees apart, and 256-QAM frames then carry bit
errors frame after frame. Through a two-path channel whose second path is
the stronger, noise alone can fill frame 1's quarter count, and releases 1.3
to 1.11 then re-acquire without a jump. Release 1.12's weight unit takes an
average of the loop's frequency, and its quarter count re-acquires from an
`S` of 120 instead of 116. Each release, its sign-off and what stays open
in it are described in
[Gallarate-FDE releases](doc/releases.rst), which also names each fault of
release 1.6 in every earlier release that has it.

The RTL is frozen, with the outline above (specification, section RTL
freeze). A level is signed off only when `signoff` ends with SIGNOFF PASS.
Each of releases 1.0 to 1.10 has that verdict with `--release` and nothing
open, and run `release-1.10` rebuilt releases 1.0 to 1.9 with the same final
layouts, so every release stays buildable as it was. Release 1.11 is not
signed off until one run of `make signoff` on a clean checkout of its commit
passes every level, and that run has not been made. Nor is release 1.12:
its run of `make signoff` was stopped before its last levels had run.
Release 1.5 joins six
spare cells of release 1.4 to the fix and changes only the masks of V1 to V5
and M2 to M6.

What stays open is listed with its figures under each release in the
releases document, in the specification's verification section under Not
covered, and in the run records under Not run. The main points are these:

- Release 1.2 carries release 1.1's function, without the re-acquisition
  of release 1.3, which release 1.4 brings to the grade. Each layout of the
  grade has scan chains of its own.
- ECO 3's top-level case shows only a few symbol errors of its own on
  release 1.4's function (it fails at the ports from frame 2), and no
  top-level case has a measured frame SNR of 0. ECO 3 used no spare
  flip-flop, so the rules for one rest on release 1.4's what-if.
- The spares serve a fix of up to about 30 gates and 4 flip-flops in one
  place, on paths with about 60 ps of setup slack. A change of the phase
  loop's sum and limit, of a near-critical product cone, or of the size of
  ECO 1 or ECO 2 still needs new base layers.
- Some carrier jumps near either end of frame 0's pilots still leave symbol
  errors after frame 4, and phase steps of 20 to 45 degrees there are not
  re-acquired.
- Sign-off's goals check cannot catch a planted fault, and its drop check
  judges the grade's 3%. The grid fault of release 1.6 is therefore caught
  by the project's grid check (`make g1250c-check-grid`), which stands in
  for the 2.0% goal. With the fault's grid sign-off reads 2.32%, so the goal
  would catch it too.
- The kit's DRC deck does not flag M8 or M9 wider than the 2 um that the
  kit allows, so the grid check checks every supply strap's width.
- The router's own drop analysis does not reproduce sign-off's figure (it
  read VDD low by a factor of 1.46 on release 1.5 and high by 1.41 on
  release 1.6), so it only ranks grids, and sign-off judged each one.
- No top-level DRC was run with the transform engine abutted against the
  new M8 supply pins, which stay inside the core.
- Every macro figure is an estimate, because the SRAM macros have a typical
  timing and power view only.
- Release 1.7 does not repair the slip outside the pilots: 2 of 192 random
  slips in the model leave one symbol error in the next frame, and the case
  `slip_uw` is a listed miss of release 1.7. At 10 kHz and the reset loop
  gains, one restart with one data block a frame keeps symbol errors in
  frames 4 to 6 where release 1.6 keeps none. Release 1.8 leaves both clean.
- No top-level case reaches the full-counts condition of the check refresh
  (releases 1.7 to 1.9), and the pull flag of releases 1.8 and 1.9 rests on
  the model's slips and jumps alone.
- After a jump in frame 0's pilots, releases 1.3 to 1.8 keep symbol errors
  past frame 4 at some round trips (in release 1.8's model with one to five
  data blocks a frame, for example three at 512 to 704 cycles and one at
  1024). Release 1.9 meets the bound at every round trip in the model, swept
  with one to six data blocks, one place of the jump and no offset.
- `make signoff` on release 1.9's commit failed the fifth layout's faults
  and release 1.3's DRC when the build's disk filled up. Both levels passed
  when run again in the same checkout, so every level passed on that
  checkout, though not in one run of `make signoff`. `make signoff` now
  stops at once with less than 105 GB free where the build goes (90 GB up
  to release 1.10 and 100 GB for release 1.11), and run `release-1.10`
  passed all eleven levels, release 1.9's among them, in one run.
- After a quarter or half turn a few symbols into frame 0's pilot A,
  releases 1.7 to 1.9 may never re-acquire and lose every later header until
  a core reset. Release 1.10 re-acquires every such jump of the model's
  group on a flat channel. Through the multipath case's channel at 10 kHz,
  releases 1.0 to 1.10 miss quarter turns of either sign at symbols 13 to
  22 (release 1.10 29 of the group's 168 runs there), and release 1.11 meets
  the bound in all 672 runs of the group.
- After a slip outside the pilots at the reset loop setting, releases 1.0
  to 1.10 can leave bit errors in a frame after the slip's (release 1.10 in
  25 of the model's 528 slips of the wider set). Release 1.11 meets the bound
  in all 528, and one slip of a further draw of 2,000 stays late, as in
  release 1.10. Release 1.12 leaves that slip clean too.
- At the reset loop setting and offsets near 10 kHz, releases 1.0 to 1.11
  can leave bit errors frame after frame at round trips of about 912 to 992
  cycles (release 1.11 in 42 of the 1,188 runs of `model/check_offset.py`,
  release 1.0 in 3), and release 1.12 passes all 1,188. Its average's time
  constant and its quarter count's limit of 120 rest on the model, and a
  jump that fills only the quarter count at an `S` of 116 to 119 is no
  longer re-acquired on it (none of the model's jump groups has one).
- `make signoff` now runs 13 levels. In run `release-1.12` it built the
  layouts in 56 minutes and each level's sign-off took about 60 to 80
  minutes in three lanes on 15 cores, so a whole run takes about 6.5 to 7
  hours (an estimate: that run was stopped after 5 hours with nine levels
  passed).
- The status registers after a case are compared with the model's after
  case `workload_p1` alone, on the RTL, whose SNR history has its minimum
  in the fifth newest summary. A fault of the history minimum that drops
  another summary passes (verification, section Not covered).
- In releases 1.0 to 1.6 no sign-off mode times `scan_en`. Release 1.6's
  layout meets release 1.7's shift mode with 33.0 ps of hold slack at FF.

## Building and testing

You need the sign-off command `signoff`, the ASAP7 platform of the installed
OpenROAD flow scripts, OpenROAD, KLayout's Python module, Verilator, Python 3
with NumPy and matplotlib (for the drop pictures), and the synthesis,
layout, simulation and equivalence tools. The parts that are specific to those four tools are in `tools/`, and its guide
([Tools](tools/README.rst)) gives their versions and which tool runs each
step.

| Command | What it does |
|---|---|---|
| `make ci` | The test command: sign-off of the lock, design, testbench, coverage and mutants, then the status registers after case `workload_p1` against the model's, then the flow through placement with the floorplan check, equivalence and early sign-off, then the lock, design and testbench checks of release 1.1's and release 1.3's patched copies with release 1.3's threshold cases, then each layout of the grade: its lock, design and testbench checks, its flow through placement with the early sign-off and the equivalence of its placed netlist, and for the second layout also release 1.3's threshold cases and the floorplan and scan check with its spares, on a good and a bad layout, then release 1.5's lock, design and testbench checks, its case on its copy and on release 1.4's, its unit tests, release 1.3's threshold cases on its copy and the LLR check of scale 1 over every profile, then the third layout's lock, its flow through placement with the floorplan check, the early sign-off and the router's drop analysis, and the drop scripts on bad inputs, then release 1.7's lock, design and testbench checks of ECO 4's copy at the grade's period, ECO 4's cases on its copy and on release 1.6's with the port judge, its unit tests and the demapper's on release 1.6's RTL, and the fourth layout's flow through placement with the floorplan check and the early sign-off, then release 1.8's lock, design and testbench checks of ECO 5's copy, the three slips outside the pilots on its copy and on release 1.7's with the port judge, and the fifth layout's flow through placement with the floorplan check and the early sign-off, then release 1.9's lock, design and testbench checks of ECO 6's copy, the two jumps at long round trips on its copy and on release 1.8's with the port judge, and the sixth layout's flow through placement with the floorplan check and the early sign-off, then release 1.10's lock, design and testbench checks of ECO 7's copy, the two quarter turns into frame 0's pilot A on its copy and on release 1.9's with the port judge, and the seventh layout's flow through placement with the floorplan check and the early sign-off, then release 1.11's lock, design and testbench checks of ECO 8's copy, its two cases on its copy and on release 1.10's with the port judge, and the eighth layout's flow through placement with the floorplan check and the early sign-off, then release 1.12's lock, design and testbench checks of ECO 9's copy, its two cases on its copy and on release 1.11's with the port judge, and the ninth layout's flow through placement with the floorplan check and the early sign-off |
| `make case-status` | The status registers after case `workload_p1`: the committed `status.hex` against the model (`model/case_status.py --check`) and on a changed file, then the status bench (`tests/case_status/fde_rx_status_tb.sv`) in both simulators on the RTL, on bad case files and on a copy with a fault in the SNR history minimum, where it must fail on `FRAME_SNR` alone (part of `make ci`; sign-off also counts the bench's run for coverage and mutants) |
| `make gds` | Synthesis through routing, ECO, fill and the GDS merge |
| `make signoff` | The free-space check, the lock comparison, then every layout from a clean checkout to GDS and its views, one after the other, then in three lanes side by side the whole sign-off, the project's own checks and the hand-off view check, for release 1.0, the ECO of release 1.1, the ECO of release 1.3, the nine layouts of the 1250 MHz grade and the ECO of release 1.5, with the final DEF hash of each release; the ninth layout, the newest release's, is judged with `--release` |
| `make views` | The hand-off views of release 1.0, ECO 1 (release 1.1), ECO 2 (release 1.3), both layouts of the 1250 MHz grade (release 1.2 and the second layout) and ECO 3 (release 1.5), which the [integration guide](doc/integration.rst) describes |
| `make check-views`, `make check-views-bad` | The hand-off views read as the top level reads them, and the same on broken views |
| `make checks`, `make checks-bad` | The project's own checks, and each of them on a bad input |
| `make equivalence-bad` | The equivalence job on a netlist with a planted fault, which it must refute |
| `make paths`, `make picture-units` | The worst paths and the floorplan by unit of the final layout |
| `scripts/run_bench.sh` | Every testbench run in both simulators |
| `make eco1-src`, `make eco1-synth` | Release 1.1: the patched copy of the RTL and testbench, and its synthesis |
| `make eco1-layout`, `make eco1-picture` | Release 1.1: the ECO on release 1.0's final database through fill and the GDS merge, and its picture with the changed cells marked |
| `make eco1-signoff` | Release 1.1: the whole sign-off of `signoff/fde_rx_eco1.toml`, the project's checks and the hand-off view check on the ECO layout (part of `make signoff`) |
| `make eco2-thresholds`, `make eco2-thresholds-bad` | Release 1.3: unit cases at each threshold of the re-acquisition decision on the patched copy, and the same cases against 32 copies with one threshold moved by one (both part of `make ci`) |
| `make check-release-def`, `make check-eco1-def`, `make check-g1250-def`, `make check-eco2-def`, `make check-g1250b-def`, `make check-eco3-def`, `make check-g1250c-def`, `make check-g1250d-def`, `make check-g1250e-def`, `make check-g1250f-def`, `make check-g1250g-def`, `make check-g1250h-def`, `make check-g1250i-def` | Release 1.0's, ECO 1's, the grade's, ECO 2's, the grade's second, ECO 3's, the grade's third, fourth, fifth, sixth, seventh, eighth and ninth final DEFs against their hashes from runs `release-1.0`, `release-1.1`, `release-1.2`, `eco2-closure`, `g1250b-closure`, `eco3-closure`, `g1250c-closure`, `g1250d-closure`, `g1250e-closure`, `g1250f-closure`, `g1250g-closure`, `g1250h-closure` and `g1250i-closure` (part of `make signoff`) |
| `make eco2-src`, `make eco2-synth`, `make eco2-layout`, `make eco2-picture` | Release 1.3: the patched copy (ECO 1's patches, then ECO 2's), its synthesis, the ECO on release 1.1's final database through fill and the GDS merge, and its picture |
| `make eco2-signoff` | Release 1.3: release 1.1's DEF hash, the frozen exceptions, the whole sign-off of `signoff/fde_rx_eco2.toml`, the project's checks, the hand-off view check on the ECO layout and ECO 2's DEF hash (part of `make signoff`) |
| `make g1250-design`, `make g1250-gds` | The grade: its copy of the sources and design description, and its flow through the GDS merge in `build/g1250/` |
| `make g1250-signoff` | The grade's whole sign-off with `signoff/fde_rx_1250.toml`, its checks (`g1250-checks`), views and their check, and the LEF against release 1.0's (part of `make signoff`) |
| `make g1250-paths`, `make g1250-slvt-whatif`, `make g1250-pictures` | The grade's worst paths, the timing of the SLVT fallback, and its pictures |
| `make g1250b-design`, `make g1250b-gds`, `make g1250b-bench` | The grade's second layout: its copy of the sources (ECO 1's and ECO 2's patches) and design description, its flow through the GDS merge in `build/g1250b/`, and every bench run of the copy in both simulators at 0.8 ns |
| `make g1250b-signoff` | The second layout's whole sign-off with `signoff/fde_rx_1250b.toml`, its checks (`g1250b-checks`), views and their check, and the LEF against release 1.0's (part of `make signoff`) |
| `make g1250b-paths`, `make g1250b-spare-whatif`, `make g1250b-pictures`, `make g1250b-check-spares-bad` | The second layout's worst paths, the timing of a metal-only fix with its spares, its picture by unit with the clusters marked, and the floorplan check on bad spares |
| `make eco3-src`, `make eco3-reach`, `make eco3-layout`, `make eco3-picture` | Release 1.5: the patched copy of release 1.4's sources, the spares in reach and the slack of every touched path, the metal-only ECO on release 1.4's final database through the GDS merge, and its picture |
| `make eco3-signoff` | Release 1.5: release 1.4's DEF hash, the whole sign-off of `signoff/fde_rx_eco3.toml`, the project's checks (`eco3-checks`), views and their check, the LEF against release 1.0's, the case on both final netlists, the masks that differ and ECO 3's DEF hash (part of `make signoff`) |
| `make eco3-cases`, `make eco3-units`, `make eco3-masks-bad`, `make eco3-check-spares-bad` | Release 1.5: the case on the copy and on release 1.4's copy, the unit tests and the weight unit's on release 1.4's RTL, the layer comparison on good and bad copies, and the floorplan check on bad used spares |
| `make g1250c-design`, `make g1250c-gds` | Release 1.6: the copy of ECO 3's sources and its design description, and the third layout's flow through the GDS merge in `build/g1250c/` |
| `make g1250c-signoff` | Release 1.6: the whole sign-off with `signoff/fde_rx_1250c.toml`, its checks (`g1250c-checks`, with the grid check on the layout and on release 1.5's), views and their check, the LEF against release 1.0's and the DEF hash (part of `make signoff`) |
| `make drop`, `make drop-stages`, `make drop-whatif`, `make drop-picture` | The router's static drop of a layout, its split by grid stage at the hot points, a grid built in place of a finished layout's and analyzed, and the drop pictures of releases 1.5 and 1.6 from sign-off's voltage files |
| `make eco3-scale-one`, `make eco3-scale-one-bad` | The LLRs of a bank at scale 1 against scale 0 over every profile, in the model, the RTL's gain rule and the RTL demapper, and the check on two broken gains (release 1.6's demapper; from release 1.7 scale 0 gives zero LLRs) |
| `make eco4-src`, `make eco4-bench` | Release 1.7: ECO 4's patched copy of ECO 3's sources, and every bench run of the copy in both simulators at 0.8 ns |
| `make eco4-cases`, `make eco4-cases-bad` | Release 1.7: ECO 4's 14 top-level cases on the copy, each held to its demand at the ports apart from the model's streams, and on release 1.6's copy with release 1.6's streams, where each must fail the port judge (`slip_uw` is a listed miss) |
| `make eco4-units`, `make eco4-units-bad` | Release 1.7: the demapper's unit test with blocks of scale 0 and the phase loop's restart on the copy, and the demapper's test on release 1.6's demapper, which must fail |
| `make eco4-model`, `make eco4-model-bad` | Release 1.7: `model/check_first_frame.py` and `model/check_reacquire.py` at release 1.7 (the second fails on its slips, which release 1.8 repairs), and the first on release 1.6's function, which must fail |
| `make g1250d-design`, `make g1250d-gds` | Release 1.7: the copy of ECO 4's sources and its design description, and the fourth layout's flow through the GDS merge in `build/g1250d/` |
| `make g1250d-signoff` | Release 1.7: the whole sign-off with `signoff/fde_rx_1250d.toml`, its checks (`g1250d-checks`, with the third layout's grid check), views and their check, the LEF against release 1.0's and the DEF hash (part of `make signoff`) |
| `make eco5-src`, `make eco5-bench` | Release 1.8: ECO 5's patched copy of ECO 4's sources, and every bench run of the copy in both simulators at 0.8 ns |
| `make eco5-cases`, `make eco5-cases-bad` | Release 1.8: the three slips outside the pilots (`slip_uw`, `slip_header_three`, `slip_header_filler`) on the copy, each held at the ports to no symbol error after the slip's frame, and on release 1.7's copy with release 1.7's streams, where each must fail the port judge |
| `make eco5-model`, `make eco5-model-bad` | Release 1.8: `model/check_first_frame.py` and `model/check_reacquire.py` at release 1.8, and the slips of the second at release 1.7, which must fail |
| `make g1250e-design`, `make g1250e-gds` | Release 1.8: the copy of ECO 5's sources and its design description, and the fifth layout's flow through the GDS merge in `build/g1250e/` |
| `make g1250e-signoff` | Release 1.8: the whole sign-off with `signoff/fde_rx_1250e.toml`, its checks (`g1250e-checks`, with the third layout's grid check), views and their check, the LEF against release 1.0's and the DEF hash (part of `make signoff`) |
| `make eco6-src`, `make eco6-bench` | Release 1.9: ECO 6's patched copy of ECO 5's sources, and every bench run of the copy in both simulators at 0.8 ns |
| `make eco6-cases`, `make eco6-cases-bad` | Release 1.9: the jumps in frame 0's pilots at long round trips (`jump_one_block_1024`, `jump_three_blocks_640`) on the copy, each held at the ports to no symbol error from frame 5, and on release 1.8's copy with release 1.8's streams, where each must fail the port judge |
| `make eco6-model`, `make eco6-model-bad` | Release 1.9: `model/check_first_frame.py` and `model/check_reacquire.py` at release 1.9, and the jumps in frame 0 with short frames of the second at release 1.8, which must fail |
| `make g1250f-design`, `make g1250f-gds` | Release 1.9: the copy of ECO 6's sources and its design description, and the sixth layout's flow through the GDS merge in `build/g1250f/` |
| `make g1250f-signoff` | Release 1.9: the whole sign-off with `signoff/fde_rx_1250f.toml`, its checks (`g1250f-checks`, with the third layout's grid check), views and their check, the LEF against release 1.0's and the DEF hash (part of `make signoff`) |
| `make eco7-src`, `make eco7-bench` | Release 1.10: ECO 7's patched copy of ECO 6's sources, and every bench run of the copy in both simulators at 0.8 ns |
| `make eco7-cases`, `make eco7-cases-bad` | Release 1.10: the quarter turns at symbol 16 of frame 0's pilot A (`quarter_a16_qam64`, `quarter_a16_qam256`) on the copy, each held at the ports to no symbol error and no bad header from frame 5, and on release 1.9's copy with release 1.9's streams, where each must fail the port judge |
| `make eco7-model`, `make eco7-model-bad`, `make eco7-faded` | Release 1.10: `model/check_first_frame.py` and `model/check_reacquire.py` at release 1.10, the jumps into frame 0's pilot A of the second at release 1.9, which must fail, and `model/check_faded.py`, the fading runs without a jump at release 1.10's floor |
| `make g1250g-design`, `make g1250g-gds` | Release 1.10: the copy of ECO 7's sources and its design description, and the seventh layout's flow through the GDS merge in `build/g1250g/` |
| `make g1250g-signoff` | Release 1.10: the whole sign-off with `signoff/fde_rx_1250g.toml`, its checks (`g1250g-checks`, with the third layout's grid check), views and their check, the LEF against release 1.0's and the DEF hash (part of `make signoff`) |
| `make eco8-src`, `make eco8-bench` | Release 1.11: ECO 8's patched copy of ECO 7's sources, and every bench run of the copy in both simulators at 0.8 ns |
| `make eco8-cases`, `make eco8-cases-bad` | Release 1.11: the quarter turn at symbol 13 of frame 0's pilot A through the multipath case's channel (`quarter_a13_multipath`), held at the ports to no symbol error and no bad header from frame 5, and the slip in frame 4's header at the reset loop setting (`slip_reset_loop`), held to no symbol error after frame 4, on the copy, and on release 1.10's copy with release 1.10's streams, where each must fail the port judge |
| `make eco8-model`, `make eco8-model-bad`, `make eco8-faded`, `make eco8-pilot-counts`, `make eco8-pilot-counts-bad` | Release 1.11: `model/check_first_frame.py` and `model/check_reacquire.py` at release 1.11, the jumps into frame 0's pilot A without listed misses and the wider set of slips of the second at release 1.10, each of which must fail, `model/check_faded.py` at release 1.11, and `model/check_pilot_counts.py`, with and without a clean limit of 40, which must fail |
| `make g1250h-design`, `make g1250h-gds` | Release 1.11: the copy of ECO 8's sources and its design description, and the eighth layout's flow through the GDS merge in `build/g1250h/` |
| `make g1250h-signoff` | Release 1.11: the whole sign-off with `signoff/fde_rx_1250h.toml`, its checks (`g1250h-checks`, with the third layout's grid check), views and their check, the LEF against release 1.0's and the DEF hash (part of `make signoff`) |
| `make eco9-src`, `make eco9-bench` | Release 1.12: ECO 9's patched copy of ECO 8's sources, and every bench run of the copy in both simulators at 0.8 ns |
| `make eco9-cases`, `make eco9-cases-bad` | Release 1.12: the frames at the reset loop setting and -10 kHz (`reset_loop_offset`), held at the ports to no symbol error and no bad header from frame 1, and the QPSK frames through a two-path channel whose second path is the stronger (`two_path_quarter`), held to no block of zero LLRs and no bad header from frame 1, on the copy, and on release 1.11's copy with release 1.11's streams, where each must fail the port judge |
| `make eco9-model`, `make eco9-model-bad` | Release 1.12: `model/check_first_frame.py`, `model/check_reacquire.py`, `model/check_offset.py` and `model/check_pilot_counts.py`, with and without `--two-path`, at release 1.12, and `check_offset.py` and `check_pilot_counts.py --two-path` at release 1.11, each of which must fail |
| `make g1250i-design`, `make g1250i-gds` | Release 1.12: the copy of ECO 9's sources and its design description, and the ninth layout's flow through the GDS merge in `build/g1250i/` |
| `make g1250i-signoff` | Release 1.12: the whole sign-off with `signoff/fde_rx_1250i.toml` and `--release`, its checks (`g1250i-checks`, with the third layout's grid check), views and their check, the LEF against release 1.0's and the DEF hash (part of `make signoff`) |
| `make signoff-disk` | The free space where the build goes, which `make signoff` requires to be at least 105 GB before it starts |

`.ci/run` calls `make ci`, which took 56 minutes in run `release-1.12`.
To stay within an hour, CI leaves out the layouts after placement, so also
ECO 3's stage, its case on the final netlists and its mask comparison,
which need release 1.4's routed layout, the whole sign-off runs and the
project's checks on final layouts, the coverage and mutants of the patched
copies (run `eco2-closure` and the release runs cover them), and the model
checks (`model/check_reacquire.py --release 1.12` takes about 20 minutes on
6 processes, `model/check_first_frame.py` about 5 and
`model/check_slip.py --variants` several). Make `build/` a link to a
scratch folder before the first run if you want the outputs elsewhere.

The fourth to ninth layouts are laid out anew and need none of the ECO
stages. The functional ECOs' stages on routed databases (`flow/eco1.tcl`,
`eco/eco1_layout.mk`, `eco/eco2_layout.mk`, `scripts/eco_picture.tcl`) and
ECO 3's metal-only fix (`eco/eco3/gates.tcl`, `eco/eco3_gates.mk`,
`flow/spare_eco.tcl`, `flow/spare_map.tcl`, `scripts/spare_reach.tcl`,
`scripts/spare_eco_picture.tcl`) stay in the tree for
releases 1.1, 1.3 and 1.5, whose release commits `31346b1`, `433500c` and
`3ad8f3b` run them. They are outside the build and CI of the later layouts, and
`make signoff` still runs them to rebuild those releases.

## Documents

- [Specification](doc/specification.rst): function, pipelines, clocks,
  crossings, resets, sizes and margins, floorplan, RTL freeze.
- [Interface](doc/interface.rst): ports, pin order, streams, registers and the
  ring protocol.
- [Releases](doc/releases.rst): each release, how it was signed off, its
  pictures and what stays open in it.
- [Design review](doc/design_review.rst): the review cases and what covers
  each.
- [Integration](doc/integration.rst): the hand-off views and how to use them.
- [Layout flow](flow/README.rst) and the run records in [runs/](runs/).
