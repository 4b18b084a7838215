#!/usr/bin/env python3
# Before-and-after table of two signed-off layouts

import argparse
import json
import re
import sys


def fail(message):
    print("FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))
    figures = {}
    for check in report["checks"].values():
        for name, figure in check.get("figures", {}).items():
            figures[name] = figure["value"]
    for check in ("slack", "power", "ir", "routing", "drc", "placement", "size"):
        if check not in report["checks"]:
            fail("%s has no %s check" % (path, check))
    return figures


def read_clocks(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    clocks = {}
    for corner, clock, skew, insertion in re.findall(
            r"RESULT corner (\w+) clock (\w+) sinks \d+ skew_ps ([\d.]+) insertion_ps ([\d.]+)", text):
        clocks[(corner, clock)] = (float(skew), float(insertion))
    alignment = {}
    for corner, clock, worst in re.findall(r"RESULT corner (\w+) alignment (\w+) registers \d+ worst_ps ([\d.]+)", text):
        alignment[(corner, clock)] = float(worst)
    if not clocks or not alignment:
        fail("%s has no clock results" % path)
    return clocks, alignment


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("%s has no COMPONENTS" % path)
    flavours = {"R": 0, "L": 0, "SL": 0}
    slvt_units = {}
    hold = 0
    spares = 0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        if master.startswith(("TAPCELL", "FILLER")):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            continue
        flavours[match.group(1)] += 1
        if name.startswith("hold"):
            hold += 1
        if name.startswith("spare_"):
            spares += 1
        if match.group(1) == "SL":
            unit = name.split(".")[0] if "." in name else "gates and buffers without a unit name"
            slvt_units[unit] = slvt_units.get(unit, 0) + 1
    return flavours, slvt_units, hold, spares


def row(label, before, after):
    return "   * - %s\n     - %s\n     - %s\n" % (label, before, after)


parser = argparse.ArgumentParser()
parser.add_argument("--labels", nargs=2, required=True)
parser.add_argument("--reports", nargs=2, required=True, help="report.json of each layout's sign-off run")
parser.add_argument("--clocks", nargs=2, required=True, help="clock_report.txt of each layout")
parser.add_argument("--defs", nargs=2, required=True, help="final DEF of each layout")
args = parser.parse_args()

# read both layouts
layouts = []
for index in range(2):
    print("compare_layouts: reading %s" % args.labels[index], file=sys.stderr)
    figures = read_report(args.reports[index])
    clocks, alignment = read_clocks(args.clocks[index])
    flavours, slvt_units, hold, spares = read_def(args.defs[index])
    layouts.append((figures, clocks, alignment, flavours, slvt_units, hold, spares))

# build the rows
rows = []
def add(label, function):
    rows.append((label, [function(*layout) for layout in layouts]))

add("Core clock period", lambda f, *rest: "%.1f ps" % (f["period_ns"] * 1000))
add("Synthesized cells", lambda f, *rest: "{:,}".format(int(f["synth_cells"])))
add("Placed cells", lambda f, *rest: "{:,}".format(int(f["placed_cells"])))
add("RVT, LVT, SLVT cells", lambda f, c, a, v, *rest: "{:,}, {:,}, {:,}".format(v["R"], v["L"], v["SL"]))
add("SLVT share", lambda f, c, a, v, *rest: "%.1f%%" % (100.0 * v["SL"] / sum(v.values())))
add("LVT share", lambda f, c, a, v, *rest: "%.1f%%" % (100.0 * v["L"] / sum(v.values())))
add("SLVT cells by unit", lambda f, c, a, v, units, *rest: ", ".join(
    "%s %d" % item for item in sorted(units.items())) or "none")
add("Cell area", lambda f, *rest: "{:,.0f} um2".format(f["cell_area_um2"]))
add("Utilization of the core", lambda f, *rest: "%.1f%%" % f["utilisation_pct"])
add("Spare cells", lambda f, c, a, v, units, h, spares: "{:,}".format(spares))
add("Hold buffers", lambda f, c, a, v, units, h, spares: "{:,}".format(h))
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        add("Setup, %s, %s" % (mode, corner), lambda f, *rest, m=mode, k=corner: "%+.1f ps" % (
            f["setup_slack_%s_%s_ns" % (m, k)] * 1000))
        add("Hold, %s, %s" % (mode, corner), lambda f, *rest, m=mode, k=corner: "%+.1f ps" % (
            f["hold_slack_%s_%s_ns" % (m, k)] * 1000))
for corner in ("SS", "FF"):
    add("Skew, clk_core, clk_half, clk_qtr, %s" % corner, lambda f, c, *rest, k=corner: "%.1f, %.1f, %.1f ps" % tuple(
        c[(k, clock)][0] for clock in ("clk_core", "clk_half", "clk_qtr")))
    add("Insertion, clk_core, clk_half, clk_qtr, %s" % corner, lambda f, c, *rest, k=corner: "%.1f, %.1f, %.1f ps" % tuple(
        c[(k, clock)][1] for clock in ("clk_core", "clk_half", "clk_qtr")))
    add("Edge alignment, clk_half, clk_qtr, %s" % corner, lambda f, c, a, *rest, k=corner: "%.1f, %.1f ps" % (
        a[(k, "clk_half")], a[(k, "clk_qtr")]))
add("Power on the workload, TT", lambda f, *rest: "%.1f mW" % f["power_mw"])
add("Internal, switching, leakage, macros included", lambda f, *rest: "%.1f, %.2f, %.2f mW" % (
    f["internal_power_mw"], f["switching_power_mw"], f["leakage_power_mw"]))
add("Macros", lambda f, *rest: "%.1f mW" % f["macro_power_mw"])
add("Static drop, worst rail", lambda f, *rest: "%.2f%%" % f["ir_drop_pct"])
add("Wire length", lambda f, *rest: "{:,.0f} um".format(f["wire_length_um"]))
add("DRC violations judged", lambda f, *rest: "%d" % f["drc_violations"])

# write the table
print(".. list-table::\n   :header-rows: 1\n")
print(row("Figure", args.labels[0], args.labels[1]), end="")
for label, values in rows:
    print(row(label, values[0], values[1]), end="")
print("compare_layouts: %d rows" % len(rows), file=sys.stderr)
