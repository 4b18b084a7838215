# Gallarate-FDE

Gallarate-FDE (`fde_rx`) is the receive equalizer and demapper of one carrier
of an E-band backhaul modem. It multiplies each frequency bin from the
transform engine by its MMSE weight, tracks the carrier phase on the symbols
that return from the inverse transform, and turns every data symbol into
5-bit LLRs for the LDPC decoder, at two symbols per 1.125 GHz core cycle. It
is built flat in ASAP7 with eight SRAM macros and on-block 2:1 and 4:1
divided clocks, on a 194.6 um by 122.3 um die.

<img src="doc/floorplan.png" alt="Floorplan with each unit in its own colour" width="560"> <img src="doc/layout.png" alt="Routed layout" width="270">

The floorplan on the left shows each unit's cells in its own colour, with the
macros, the divider gates and the north pin groups marked (specification,
section Floorplan). The small picture is the routed layout. Both are drawn
from the final layout of run `clean-rebuild` by `make picture-units` and
`make picture-final` and copied to `doc/`.

## Targets and results

Figures come from run `closure-signoff` (`make signoff` from an empty build at
commit `216e108`, recorded in [runs/runs.rst](runs/runs.rst) and
`runs/signoff.csv`), unless the last column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `closure-signoff` |
| Planted faults of the design | every one caught | 5 of 5 | `closure-signoff` |
| Throughput | 2 symbols per core cycle | 2.0 in both clk_half phases | bench `test=workload`, `test=workload_p1` |
| Phase loop, decision to corrected rotation | 9 core cycles | 7 | bench `test=latency` |
| Last header symbol to new profile | 28 core cycles | 11 to 14 | bench `test=latency` |
| Cells | about 50,000 | 58,606 synthesized | `closure-signoff` |
| Starting utilization | 53% | 53.15% | `make check-vt` |
| Setup at SS, func, 5% OCV | 0 ps | +35.8 ps | `closure-signoff` |
| Hold at FF, func and shift | 0 ps | +13.5 ps | `closure-signoff` |
| Skew in each domain, SS and FF | 80 ps | 39.7 ps (clk_core, SS) | `make check-clocks` |
| Insertion, clk_core | 350 ps | 279.4 ps (SS) | `make check-clocks` |
| Insertion, clk_half and clk_qtr | 420 ps | 256.0 ps (SS) | `make check-clocks` |
| Edge alignment at crossing registers, SS and FF | 80 ps | 36.8 ps (SS), 16.2 ps (FF) | `make check-clocks` |
| Static drop, each rail | 3% | 2.34% | `closure-signoff` |
| SLVT share | 32% | 0% | `make check-vt` |
| Signal routing layers | M1 to M7 | M2 to M7 | `closure-signoff` |
| RTL line and branch coverage | 90% | 99.9% and 97.7% | `closure-signoff` |
| Mutants caught, all and control | 85% and 70% | 100% and 100% | `closure-signoff` |
| Scan shift through all eight chains | every chain | no mismatch | `make check-scan` |
| Control outputs after reset | none unknown | none | `make check-x` |

The checks named by a make target ran on the final layout of `closure-signoff`.

## Status

The RTL is frozen, with the outline above (specification, section RTL
freeze). The whole sign-off passes on the final layout, with the design's
own planted faults caught, and nothing is pending (`signoff/pending` is
absent). Two clean rebuilds with `make signoff` reproduced every recorded
figure (runs `clean-rebuild` and `closure-signoff`). What stays open is listed in the
specification's verification section under Not covered, and in the run
records under Not run. Every macro figure is an estimate, because the
fakeram macros have a typical timing view only.

## Building and testing

You need the sign-off command `signoff`, the ASAP7 platform of the installed
OpenROAD flow scripts, OpenROAD, KLayout's Python module, Verilator, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the lock, design, testbench, coverage and mutants, then the flow through placement with the floorplan check, equivalence and early sign-off |
| `make gds` | Synthesis through routing, ECO, fill and the GDS merge |
| `make signoff` | Every result from a clean checkout to GDS, then the whole sign-off, the project's own checks and the hand-off view check |
| `make views` | The hand-off views (see [doc/integration.rst](doc/integration.rst)) |
| `make check-views`, `make check-views-bad` | The hand-off views read as the top level reads them, and the same on broken views |
| `make checks`, `make checks-bad` | The project's own checks, and each of them on a bad input |
| `make equivalence-bad` | The equivalence job on a netlist with a planted fault, which it must refute |
| `make paths`, `make picture-units` | The worst paths and the floorplan by unit of the final layout |
| `scripts/run_bench.sh` | Every testbench run in both simulators |

`.ci/run` calls `make ci`. Make `build/` a link to a scratch folder before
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
