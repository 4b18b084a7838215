#!/usr/bin/env python3
# Worst drop point of two signed-off layouts

import argparse
import csv
import hashlib
import json
import os
import re
import sys

import numpy as np


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def progress(message):
    print("compare_drop: " + message, file=sys.stderr, flush=True)


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail("%s line %d: cannot parse '%s' as a number" % (path, line, text))


def read_columns(path, delimiter, wanted):
    # Return the wanted columns as lists of strings, the header naming them.
    with open_text(path) as handle:
        reader = csv.reader(handle, delimiter=delimiter)
        header = next(reader, None)
        if header is None:
            fail("%s is empty" % path)
        missing = [name for name in wanted if name not in header]
        if missing:
            fail("%s has no column %s (header: %s)" % (path, ", ".join(missing), ", ".join(header)))
        positions = [header.index(name) for name in wanted]
        columns = [[] for _ in wanted]
        for line, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail("%s line %d has %d fields, the header %d" % (path, line, len(row), len(header)))
            for column, position in zip(columns, positions):
                column.append(row[position])
    if not columns[0]:
        fail("%s has no rows" % path)
    return columns


def floats(values, path):
    try:
        return np.array(values, dtype=float)
    except ValueError:
        for line, text in enumerate(values, 2):
            number(text, path, line)
        raise


def plain(name):
    return name.replace("\\", "")


def read_signoff(folder, net):
    layout = {"name": os.path.basename(os.path.normpath(folder))}
    if not os.path.isdir(folder):
        fail("no sign-off folder %s" % folder)

    # Read the drop analysis's log
    path = os.path.join(folder, "ir", net + ".log")
    text = open_text(path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("average", "Average IR drop"),
                       ("total", "Total power"), ("percent", "Percentage drop")):
        match = re.search(r"^%s\s*:\s*(\S+)" % label, text, re.M)
        if not match:
            fail("%s has no line '%s'" % (path, label))
        figures[key] = number(match.group(1), path, text[:match.start()].count("\n") + 1)
    layout["log"] = figures

    # Read the sign-off's own line for the rail
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open_text(path))
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        fail("%s has no drop check: %s" % (path, error))
    lines = [item.get("text", "") for item in items if item.get("name") == "drop/" + net]
    if not lines:
        fail("%s has no item drop/%s" % (path, net))
    layout["report_line"] = lines[0]

    # Read the voltage at every cell's supply pin
    path = os.path.join(folder, "ir", net + ".voltage.csv")
    progress("reading " + path)
    names, x, y, volts = read_columns(path, ",", ["Instance", "X location", "Y location", "Voltage"])
    layout["pin_names"] = [plain(name) for name in names]
    layout["pin_x"] = floats(x, path)
    layout["pin_y"] = floats(y, path)
    layout["pin_drop_mv"] = (figures["supply"] - floats(volts, path)) * 1e3

    # Read the power of every instance
    path = os.path.join(folder, "power", "instances.tsv")
    progress("reading " + path)
    names, cells, watts = read_columns(path, "\t", ["instance", "cell", "total_w"])
    layout["power_w"] = dict(zip((plain(name) for name in names), floats(watts, path)))

    # Read placement, masters, rows and supply wires from the sign-off's survey
    path = os.path.join(folder, "placement", "survey.tsv")
    progress("reading " + path)
    masters = {}
    instances = []
    wires = []
    rows = []
    dbu = None
    widths = {"block": 11, "master": 5, "instance": 8, "wire": 7, "row": 5}
    with open_text(path) as handle:
        for line, text in enumerate(handle, 1):
            fields = text.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in widths and len(fields) < widths[kind]:
                fail("%s line %d: a %s row needs %d fields, it has %d" % (path, line, kind, widths[kind], len(fields)))
            if kind == "block":
                dbu = number(fields[1], path, line)
            elif kind == "master":
                masters[fields[1]] = fields[2]
            elif kind == "instance":
                instances.append((plain(fields[1]), fields[2], *(number(value, path, line) for value in fields[4:8])))
            elif kind == "wire":
                wires.append((fields[1], fields[2], *(number(value, path, line) for value in fields[3:7])))
            elif kind == "row":
                rows.append(tuple(number(value, path, line) for value in fields[1:5]))
    if dbu is None or not instances or not wires or not rows:
        fail("%s lacks block, instance, wire or row lines" % path)
    unknown = sorted({master for name, master, *box in instances if master not in masters})
    if unknown:
        fail("%s places masters it does not list: %s" % (path, ", ".join(unknown[:5])))
    layout["inst_names"] = [name for name, *rest in instances]
    layout["inst_master"] = [master for name, master, *rest in instances]
    layout["inst_class"] = [masters[master] for master in layout["inst_master"]]
    layout["inst_box"] = np.array([box for name, master, *box in instances]) / dbu
    layout["inst_power"] = np.array([layout["power_w"].get(name, 0.0) for name in layout["inst_names"]])
    layout["wires"] = [(net_name, layer, *(np.array(box) / dbu)) for net_name, layer, *box in wires]
    layout["wire_rows"] = sorted("\t".join(map(str, wire)) for wire in wires)
    layout["rows"] = np.array(rows) / dbu

    # Read the grid's resistors and their currents
    path = os.path.join(folder, "ir", net + ".current.csv")
    progress("reading " + path)
    columns = read_columns(path, ",", ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                                       "Node1 X location", "Node1 Y location", "Current"])
    layout["edge_layers"] = ["%s-%s" % pair for pair in zip(columns[0], columns[3])]
    layout["edge_x"] = (floats(columns[1], path) + floats(columns[4], path)) / 2
    layout["edge_y"] = (floats(columns[2], path) + floats(columns[5], path)) / 2
    layout["edge_current"] = np.abs(floats(columns[6], path))
    return layout


def read_def(path, layout):
    # Hash the grid sections and find the spare cells.
    progress("reading " + path)
    digests = {"VIAS": hashlib.sha256(), "SPECIALNETS": hashlib.sha256()}
    section = None
    components = 0
    spares = []
    with open_text(path) as handle:
        for text in handle:
            if section is None:
                match = re.match(r"(VIAS|SPECIALNETS|COMPONENTS) (\d+) ;", text)
                if match:
                    section = match.group(1)
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section in digests:
                digests[section].update(text.encode())
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) ", text)
                if match:
                    components += 1
                    if match.group(1).startswith("spare_"):
                        spares.append(plain(match.group(1)))
    if components == 0:
        fail("%s has no COMPONENTS" % path)
    if components != len(layout["inst_names"]):
        fail("%s has %d components, the sign-off of %s placed %d" % (
            path, components, layout["name"], len(layout["inst_names"])))
    layout["def_digests"] = {name: digest.hexdigest() for name, digest in digests.items()}
    layout["spares"] = spares


# Classify an instance by the unit that owns it
def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    if name.startswith("clkbuf"):
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    return "top level"


def centres(layout):
    box = layout["inst_box"]
    return (box[:, 0] + box[:, 2]) / 2, (box[:, 1] + box[:, 3]) / 2


def within(layout, point, radius):
    x, y = centres(layout)
    cells = np.array([kind != "BLOCK" for kind in layout["inst_class"]])
    return cells & (np.hypot(x - point[0], y - point[1]) <= radius)


def box_overlap(boxes, window):
    width = np.clip(np.minimum(boxes[:, 2], window[2]) - np.maximum(boxes[:, 0], window[0]), 0, None)
    height = np.clip(np.minimum(boxes[:, 3], window[3]) - np.maximum(boxes[:, 1], window[1]), 0, None)
    return width * height


def print_table(header, rows):
    texts = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in texts) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.]+%?|-|nan", row[column]) for row in texts[1:])
               for column in range(len(header))]
    for row in texts:
        print("  " + "  ".join(value.rjust(width) if right else value.ljust(width)
                               for value, width, right in zip(row, widths, numeric)).rstrip())


parser = argparse.ArgumentParser(description="Compare the worst static drop point of two signed-off layouts.")
parser.add_argument("first_signoff")
parser.add_argument("second_signoff")
parser.add_argument("first_def")
parser.add_argument("second_def")
parser.add_argument("--net", default="VDD")
parser.add_argument("--radii", type=float, nargs="+", default=[20.0, 50.0], help="um")
parser.add_argument("--macros", nargs=2, default=["u_eq.u_wgt_even_a.u_macro", "u_eq.u_wgt_even_b.u_macro"],
                    help="the two macros whose channel holds the worst point")
parser.add_argument("--top", type=int, default=10)
args = parser.parse_args()

# Read both layouts
layouts = []
for folder, def_path in ((args.first_signoff, args.first_def), (args.second_signoff, args.second_def)):
    layout = read_signoff(folder, args.net)
    read_def(def_path, layout)
    layouts.append(layout)
first, second = layouts
labels = [layout["name"] for layout in layouts]
supply = first["log"]["supply"]

# Find each worst point
# Several pins share the worst node, so the point is taken at the one that draws the most power.
print("Worst %s point" % args.net)
rows = []
for layout in layouts:
    drop = layout["pin_drop_mv"]
    worst = drop.max()
    ties = np.flatnonzero(drop >= worst - 1e-4)
    names = [layout["pin_names"][index] for index in ties]
    chosen = max(ties, key=lambda index: layout["power_w"].get(layout["pin_names"][index], 0.0))
    layout["point"] = (float(layout["pin_x"][chosen]), float(layout["pin_y"][chosen]))
    layout["worst_mv"] = float(worst)
    rows.append([layout["name"], "%.3f" % worst, "%.2f" % (worst / supply / 10), "%.3f" % layout["point"][0],
                 "%.3f" % layout["point"][1], "%.3f" % (layout["log"]["average"] * 1e3),
                 "%.2f" % (layout["log"]["total"] * 1e3), ", ".join(names[:4])])
print_table(["layout", "drop_mv", "drop_pct", "x_um", "y_um", "average_mv", "solver_mw", "pins at the worst node"], rows)
for layout in layouts:
    print("  sign-off of %s: %s" % (layout["name"], layout["report_line"]))
print("  difference: %+.3f mV" % (second["worst_mv"] - first["worst_mv"]))

# Check where the points lie against the macros
macro_boxes = []
for name in args.macros:
    if name not in first["inst_names"] or name not in second["inst_names"]:
        fail("macro %s is not placed in both layouts" % name)
    boxes = [layout["inst_box"][layout["inst_names"].index(name)] for layout in layouts]
    if not np.allclose(boxes[0], boxes[1]):
        fail("macro %s stands at %s in %s and at %s in %s" % (name, boxes[0], labels[0], boxes[1], labels[1]))
    macro_boxes.append(boxes[0])
macro_boxes.sort(key=lambda box: box[0])
channel = (macro_boxes[0][2], max(macro_boxes[0][1], macro_boxes[1][1]), macro_boxes[1][0],
           min(macro_boxes[0][3], macro_boxes[1][3]))
print()
print("Channel between %s: x %.3f to %.3f, y %.3f to %.3f um, %.2f um wide" % (
    " and ".join(args.macros), channel[0], channel[2], channel[1], channel[3], channel[2] - channel[0]))
for layout in layouts:
    x, y = layout["point"]
    inside = channel[0] <= x <= channel[2] and channel[1] <= y <= channel[3]
    print("  %s: worst point %s the channel, %.3f um from its west edge and %.3f um from its east edge" % (
        layout["name"], "inside" if inside else "outside", x - channel[0], channel[2] - x))

# Sum the cell power around both points
print()
print("Standard-cell power around each worst point, the same point in both layouts (mW, current in mA at %.2f V)" % supply)
rows = []
for point_owner in layouts:
    for radius in args.radii:
        row = ["%s point, %g um" % (point_owner["name"], radius)]
        sums = []
        for layout in layouts:
            mask = within(layout, point_owner["point"], radius)
            total = layout["inst_power"][mask].sum() * 1e3
            sums.append(total)
            row += ["%.4f" % total, "%.4f" % (total / supply), "%d" % mask.sum()]
        row.append("%+.4f" % (sums[1] - sums[0]))
        row.append("%+.1f%%" % (100 * (sums[1] - sums[0]) / sums[0]) if sums[0] else "-")
        rows.append(row)
header = ["region"]
for label in labels:
    header += [label + " mW", "mA", "cells"]
print_table(header + ["change mW", "change"], rows)
print("  The macros are left out above. Their power in the drop analysis:")
for name in args.macros:
    print("    %s: %s" % (name, ", ".join("%.4f mW in %s" % (layout["power_w"].get(name, 0.0) * 1e3, layout["name"])
                                         for layout in layouts)))
gap = [layout["log"]["total"] * 1e3 - sum(layout["power_w"].values()) * 1e3 for layout in layouts]
print("  The drop analysis's total power exceeds the power report's sum by %s." % (
    " and ".join("%.3f mW (%s)" % (value, label) for value, label in zip(gap, labels))))

# Break the power down by unit and by cell
radius = args.radii[0]
for key, title in ((lambda layout, index: unit_of(layout["inst_names"][index]), "unit"),
                   (lambda layout, index: layout["inst_master"][index], "cell")):
    for point_owner in layouts:
        totals = [{}, {}]
        for side, layout in enumerate(layouts):
            for index in np.flatnonzero(within(layout, point_owner["point"], radius)):
                group = key(layout, index)
                totals[side][group] = totals[side].get(group, 0.0) + layout["inst_power"][index] * 1e6
        groups = sorted(set(totals[0]) | set(totals[1]),
                        key=lambda group: -abs(totals[1].get(group, 0.0) - totals[0].get(group, 0.0)))
        print()
        print("Power by %s within %g um of the %s point (uW), largest changes first" % (title, radius, point_owner["name"]))
        print_table([title] + labels + ["change"],
                    [[group, "%.2f" % totals[0].get(group, 0.0), "%.2f" % totals[1].get(group, 0.0),
                      "%+.2f" % (totals[1].get(group, 0.0) - totals[0].get(group, 0.0))]
                     for group in groups[:args.top]])

# List the largest single loads
for layout in layouts:
    mask = within(layout, layout["point"], radius)
    indexes = sorted(np.flatnonzero(mask), key=lambda index: -layout["inst_power"][index])[:args.top]
    x, y = centres(layout)
    print()
    print("Largest cells within %g um of the %s point" % (radius, layout["name"]))
    print_table(["instance", "cell", "uW", "x_um", "y_um", "distance_um"],
                [[layout["inst_names"][index], layout["inst_master"][index],
                  "%.2f" % (layout["inst_power"][index] * 1e6), "%.3f" % x[index], "%.3f" % y[index],
                  "%.2f" % np.hypot(x[index] - layout["point"][0], y[index] - layout["point"][1])]
                 for index in indexes])

# Follow the rail of each worst point
# Rail pins carry the rail's y, and the M3 landings on that rail mark where the grid feeds it.
print()
print("%s rail through each worst point, inside the channel" % args.net)
rows = []
for point_owner in layouts:
    rail_y = point_owner["point"][1]
    point_x = point_owner["point"][0]
    for layout in layouts:
        landings = sorted((x0 + x1) / 2 for net_name, layer, x0, y0, x1, y1 in layout["wires"]
                          if net_name == args.net and layer == "M3" and y0 <= rail_y <= y1
                          and channel[0] <= (x0 + x1) / 2 <= channel[2])
        west = max([x for x in landings if x <= point_x], default=channel[0])
        east = min([x for x in landings if x >= point_x], default=channel[2])
        on_rail = np.abs(layout["pin_y"] - rail_y) < 1e-4
        segment = on_rail & (layout["pin_x"] > west) & (layout["pin_x"] < east)
        feed = on_rail & (np.abs(layout["pin_x"] - west) <= 0.3)
        if not feed.any() or not segment.any():
            fail("no pins on the %s rail at y %.3f near x %.3f in %s" % (args.net, rail_y, west, layout["name"]))
        point_pins = on_rail & (np.abs(layout["pin_x"] - point_x) <= 0.3)
        feed_drop = layout["pin_drop_mv"][feed].min()
        point_drop = layout["pin_drop_mv"][point_pins].max() if point_pins.any() else float("nan")
        names = [layout["pin_names"][index] for index in np.flatnonzero(segment)]
        loads = sorted(((layout["power_w"].get(name, 0.0), name) for name in names), reverse=True)
        rows.append(["y %.3f, %s" % (rail_y, layout["name"]), " ".join("%.3f" % x for x in landings),
                     "%.3f to %.3f" % (west, east), "%.2f" % feed_drop, "%.2f" % point_drop,
                     "%.2f" % (point_drop - feed_drop), "%.2f" % (sum(power for power, name in loads) * 1e6),
                     ", ".join("%s %.1f" % (name, power * 1e6) for power, name in loads[:2])])
print_table(["rail", "M3 landings x_um", "segment_um", "feed_mv", "point_mv", "rise_mv", "segment_uW",
             "largest loads (uW)"], rows)

# Compare the grid
print()
print("Power grid")
same_wires = first["wire_rows"] == second["wire_rows"]
print("  supply wires in the sign-off's survey: %d and %d, %s" % (
    len(first["wire_rows"]), len(second["wire_rows"]), "identical" if same_wires else "different"))
for section in ("SPECIALNETS", "VIAS"):
    digests = [layout["def_digests"][section] for layout in layouts]
    print("  DEF %s: %s" % (section, "identical" if digests[0] == digests[1] else "different (%s, %s)" % (
        digests[0][:12], digests[1][:12])))
pairs = sorted(set(first["edge_layers"]) | set(second["edge_layers"]))
counts = [{pair: 0 for pair in pairs}, {pair: 0 for pair in pairs}]
for side, layout in enumerate(layouts):
    for pair in layout["edge_layers"]:
        counts[side][pair] += 1
print("  Resistors of the %s network by layer pair:" % args.net)
print_table(["layers"] + labels + ["change"],
            [[pair, counts[0][pair], counts[1][pair], "%+d" % (counts[1][pair] - counts[0][pair])] for pair in pairs])
print("  Nearest %s wire of each layer to each worst point (um):" % args.net)
layers = sorted({layer for net_name, layer, *box in first["wires"] if net_name == args.net},
                key=lambda layer: int(layer[1:]))
rows = []
for layout in layouts:
    x, y = layout["point"]
    row = [layout["name"]]
    for layer in layers:
        distances = [np.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
                     for net_name, layer_name, x0, y0, x1, y1 in layout["wires"]
                     if net_name == args.net and layer_name == layer]
        row.append("%.2f" % min(distances))
    rows.append(row)
print_table(["point"] + layers, rows)
print("  Current that the M3 landings feed into the rails around each point (mA, the solver's):")
rows = []
for point_owner in layouts:
    for radius in args.radii:
        row = ["%s point, %g um" % (point_owner["name"], radius)]
        for layout in layouts:
            landing = np.array([pair in ("M2-M3", "M3-M2") for pair in layout["edge_layers"]])
            near = landing & (np.hypot(layout["edge_x"] - point_owner["point"][0],
                                       layout["edge_y"] - point_owner["point"][1]) <= radius)
            row.append("%.4f" % (layout["edge_current"][near].sum() * 1e3))
        rows.append(row)
print_table(["region"] + labels, rows)

# Measure the placement density
print()
print("Placement density: cell area over row area (fillers and taps left out)")
rows = []
windows = [("channel", channel)]
for layout in layouts:
    x, y = layout["point"]
    windows.append(("%g um square round the %s point" % (2 * args.radii[0], layout["name"]),
                    (x - args.radii[0], y - args.radii[0], x + args.radii[0], y + args.radii[0])))
for title, window in windows:
    row = [title]
    for layout in layouts:
        cells = np.array([kind not in ("BLOCK", "CORE_SPACER", "CORE_WELLTAP") and not master.startswith("TAPCELL")
                          for kind, master in zip(layout["inst_class"], layout["inst_master"])])
        row_area = box_overlap(layout["rows"], window).sum()
        cell_area = box_overlap(layout["inst_box"][cells], window).sum()
        clock = np.array([name.startswith("clkbuf") for name in layout["inst_names"]]) & cells
        clock_in = box_overlap(layout["inst_box"][clock], window) > 0
        row += ["%.1f%%" % (100 * cell_area / row_area) if row_area else "-", "%d" % clock_in.sum()]
    rows.append(row)
header = ["region"]
for label in labels:
    header += [label, "clock buffers"]
print_table(header, rows)

# Place the spare clusters
print()
print("Spare clusters")
for layout in layouts:
    if not layout["spares"]:
        print("  %s: no spare cells" % layout["name"])
        continue
    index_of = {name: index for index, name in enumerate(layout["inst_names"])}
    x, y = centres(layout)
    clusters = {}
    for name in layout["spares"]:
        match = re.match(r"spare_(\d+)_", name)
        if match and name in index_of:
            clusters.setdefault(int(match.group(1)), []).append(index_of[name])
    rows = []
    for point_owner in layouts:
        px, py = point_owner["point"]
        distances = sorted((np.hypot(x[members].mean() - px, y[members].mean() - py), cluster)
                           for cluster, members in clusters.items())
        counts = ["%d" % sum(distance <= radius for distance, cluster in distances) for radius in args.radii]
        nearest_distance, nearest = distances[0]
        members = clusters[nearest]
        rows.append(["%s point" % point_owner["name"], *counts, "spare_%d" % nearest, "%.2f" % nearest_distance,
                     "%.3f" % (layout["inst_power"][members].sum() * 1e6)])
    in_channel = [cluster for cluster, members in clusters.items()
                  if channel[0] <= x[members].mean() <= channel[2] and channel[1] <= y[members].mean() <= channel[3]]
    print("  %s: %d clusters, %d spare cells, %d clusters in the channel" % (
        layout["name"], len(clusters), len(layout["spares"]), len(in_channel)))
    print_table(["around"] + ["within %g um" % radius for radius in args.radii] +
                ["nearest", "distance_um", "its power uW"], rows)
