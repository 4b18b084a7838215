#!/usr/bin/env python3
# Threshold mix and utilization

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
parser.add_argument("--start-netlist", help="synthesized netlist that sized the floorplan")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
parser.add_argument("--slvt-max-pct", type=float, default=32.0)
parser.add_argument("--start-pct", type=float, default=53.0)
parser.add_argument("--start-tolerance-pct", type=float, default=0.5)
args = parser.parse_args()

findings = []


def fail(message):
    print("FAIL: " + message)
    print("check_vt: FAIL")
    sys.exit(1)


# Read cell sizes and classes from the kit's LEF
sizes = {}
classes = {}
lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
lefs += sorted(glob.glob(os.path.join(args.lef_dir, "fakeram*.lef")))
if len(lefs) < 4:
    fail("no cell LEF in %s" % args.lef_dir)
for lef in lefs:
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", open(lef).read(), re.S | re.M):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
        if size:
            sizes[name] = float(size.group(1)) * float(size.group(2))
            classes[name] = kind.group(1).strip() if kind else ""
print("LEF: %d cells and macros from %d files" % (len(sizes), len(lefs)))


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None


def tally(masters, source):
    """Sum cell and macro area, and count logic cells by flavour."""
    counts = {"R": 0, "L": 0, "SL": 0}
    cell_area = 0.0
    macro_area = 0.0
    spacers = 0
    for master in masters:
        if master not in sizes:
            fail("%s: cell %s is in no LEF" % (source, master))
        if classes[master].startswith("BLOCK"):
            macro_area += sizes[master]
            continue
        if classes[master] == "CORE SPACER":
            spacers += 1
            continue
        cell_area += sizes[master]
        if classes[master] == "CORE WELLTAP":
            continue
        kind = flavour(master)
        if kind is None:
            fail("%s: no threshold flavour in %s" % (source, master))
        counts[kind] += 1
    return counts, cell_area, macro_area, spacers


# Read the DEF's core and components
try:
    text = open(args.def_file).read()
except OSError as error:
    fail("cannot read %s: %s" % (args.def_file, error))
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not units or not rows or not section:
    fail("%s lacks UNITS, ROW or COMPONENTS" % args.def_file)
dbu = float(units.group(1))
site_height = {}
for lef in glob.glob(os.path.join(args.lef_dir, "asap7_tech*.lef")) + lefs:
    for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        site_height.setdefault(name, float(height))
left = bottom = float("inf")
right = top = float("-inf")
for site, x, y, count_x, count_y, step_x, step_y in rows:
    if site not in site_height:
        fail("row site %s is in no LEF" % site)
    x, y = int(x) / dbu, int(y) / dbu
    width = max(int(count_x) - 1, 0) * int(step_x) / dbu
    height = max(int(count_y) - 1, 0) * int(step_y) / dbu
    site_width = int(step_x) / dbu if int(step_x) else 0.054
    left, bottom = min(left, x), min(bottom, y)
    right, top = max(right, x + width + site_width), max(top, y + height + site_height[site])
core_area = (right - left) * (top - bottom)
masters = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
if len(masters) != int(section.group(1)):
    fail("%s declares %s components and lists %d" % (args.def_file, section.group(1), len(masters)))
print("DEF %s: core %.3f x %.3f um (%.1f um2), %d components" % (
    args.def_file, right - left, top - bottom, core_area, len(masters)))

# Threshold mix
counts, cell_area, macro_area, spacers = tally(masters, args.def_file)
logic_cells = sum(counts.values())
if logic_cells == 0:
    fail("no logic cells in %s" % args.def_file)
print("Flavour  Cells   Share")
for kind in ("R", "L", "SL"):
    print("%-7s %6d  %5.1f%%" % (kind, counts[kind], 100.0 * counts[kind] / logic_cells))
print("(taps, fill and decap cells are not counted; %d spacer cells left out)" % spacers)
slvt_pct = 100.0 * counts["SL"] / logic_cells
print("SLVT share: %.1f%% of %d cells (limit %.1f%%)" % (slvt_pct, logic_cells, args.slvt_max_pct))
if slvt_pct > args.slvt_max_pct:
    findings.append("SLVT share %.1f%% is over the limit of %.1f%%" % (slvt_pct, args.slvt_max_pct))

# Final utilization
final_pct = 100.0 * (cell_area + macro_area) / core_area
print("Utilization of this layout: %.1f%% (cells %.1f um2, macros %.1f um2)" % (final_pct, cell_area, macro_area))

# Starting utilization, from the netlist that sized the floorplan
if args.start_netlist:
    try:
        netlist = open(args.start_netlist).read()
    except OSError as error:
        fail("cannot read %s: %s" % (args.start_netlist, error))
    start_masters = re.findall(r"^\s+(\w+_ASAP7_75t_(?:R|L|SL)|fakeram\w+) ", netlist, re.M)
    if not start_masters:
        fail("no cells found in %s" % args.start_netlist)
    _, start_cells, start_macros, _ = tally(start_masters, args.start_netlist)
    start_pct = 100.0 * (start_cells + start_macros) / core_area
    print("Starting utilization: %.2f%% (cells %.1f um2, macros %.1f um2 of %s; target %.1f%% +- %.1f)" % (
        start_pct, start_cells, start_macros, args.start_netlist, args.start_pct, args.start_tolerance_pct))
    if abs(start_pct - args.start_pct) > args.start_tolerance_pct:
        findings.append("starting utilization %.2f%% is %.2f points from %.1f%%" % (
            start_pct, start_pct - args.start_pct, args.start_pct))
else:
    print("Starting utilization: not measured, no --start-netlist given")

for finding in findings:
    print("FAIL: " + finding)
print("check_vt: %s" % ("FAIL" if findings else "pass"))
sys.exit(1 if findings else 0)
