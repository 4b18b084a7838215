#!/usr/bin/env python3
# Layer-by-layer XOR of two GDS files

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def progress(message):
    print("gds_layer_diff: " + message, flush=True)


def parse_pair(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    return (int(match.group(1)), int(match.group(2))) if match else None


def read_kit(tech_path, first_metal):
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read the technology file %s: %s" % (tech_path, error))
    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        fail("%s names no layer properties file" % tech_path)
    properties_path = os.path.join(os.path.dirname(tech_path), properties_name)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read the layer properties %s: %s" % (properties_path, error))

    # Name every layer/datatype pair of the kit, in the order of its layer list
    names = {}
    order = {}
    for entry in properties.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        pair = parse_pair(source)
        if pair is None or pair in names:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[pair] = label
        order[pair] = len(order)

    # Take the names that the DEF reader gives, for pairs the list leaves unnamed
    for layer_map in tech.iter("layer-map"):
        for name, source in re.findall(r"'([^':]+?)\s*:\s*(\d+\s*/\s*\d+)'", layer_map.text or ""):
            pair = parse_pair(source)
            if pair not in order:
                order[pair] = len(order)
            if not names.get(pair):
                names[pair] = name

    # Follow the via chain up from the first metal
    symbols = {}
    for symbol in tech.iter("symbols"):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", symbol.text or "")
        if match:
            symbols[match.group(1)] = int(match.group(2))
    connections = [[part.strip() for part in (connection.text or "").split(",")] for connection in tech.iter("connection")]
    if first_metal not in symbols:
        fail("the technology file %s has no layer %s in its connectivity" % (tech_path, first_metal))
    stack = [first_metal]
    while True:
        above = [parts for parts in connections if len(parts) == 3 and parts[0] == stack[-1]]
        if not above:
            break
        stack += above[0][1:]
    stack_numbers = {}
    for name in stack:
        if name in symbols:
            stack_numbers[symbols[name]] = len(stack_numbers)
    if len(stack_numbers) < 2:
        fail("no via chain above %s in %s" % (first_metal, tech_path))
    return names, order, stack_numbers


def read_gds(path, top_name):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail("cannot read %s" % path)
    layout = db.Layout()
    started = time.time()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    top = layout.cell(top_name)
    if top is None:
        found = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail("%s has no cell %s (top cells: %s)" % (path, top_name, found))
    progress("read %s in %.1f s, %d cells" % (path, time.time() - started, layout.cells()))
    return layout, top


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def placements(layout, top):
    # Count how often each cell is placed in the flat top cell.
    times = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = times.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            times[child] = times.get(child, 0) + count * instance.cell_inst.size()
    return times


def flat_shape_count(layout, times, index):
    if index is None:
        return 0
    return sum(count * layout.cell(cell_index).shapes(index).size() for cell_index, count in times.items())


def flat_texts(layout, top, index):
    if index is None:
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer; only layers from the first metal up may differ.")
parser.add_argument("first", help="reference GDS")
parser.add_argument("second", help="GDS to compare with it")
parser.add_argument("--top", default="fde_rx")
parser.add_argument("--first-metal", default="M1", help="lowest layer that may differ, as the technology file names it")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
parser.add_argument("--tech", default=os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"),
                    help="KLayout technology file of the platform")
parser.add_argument("--report", help="write the table as TSV")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
args = parser.parse_args()
if not 1 <= args.threads <= 4:
    fail("--threads must be 1 to 4")
started = time.time()

# Read the kit and both files
names, order, stack_numbers = read_kit(args.tech, args.first_metal)
first_layout, first_top = read_gds(args.first, args.top)
second_layout, second_top = read_gds(args.second, args.top)
if abs(first_layout.dbu - second_layout.dbu) > 1e-12:
    fail("the files have different database units, %g and %g um" % (first_layout.dbu, second_layout.dbu))
first_indexes = layer_indexes(first_layout)
second_indexes = layer_indexes(second_layout)

# Place every pair of either file in the layer stack
unplaced = []
placed = []
for pair in set(first_indexes) | set(second_indexes):
    if pair not in names:
        unplaced.append(pair)
    elif pair[0] in stack_numbers:
        placed.append(((1, stack_numbers[pair[0]], order[pair]), pair, "metal"))
    else:
        placed.append(((0, order[pair], 0), pair, "base"))
placed.sort()
rows = [(pair, level) for key, pair, level in placed] + [(pair, "unknown") for pair in sorted(unplaced)]
progress("%d layers, %d below %s, %d above, %d not in the kit's layer map" % (
    len(rows), sum(level == "base" for pair, level in rows), args.first_metal,
    sum(level == "metal" for pair, level in rows), len(unplaced)))

# XOR every layer over tiles of the flat top cell
# Tiles let both files feed one run although their cells differ, and they share the work among the threads.
processor = db.TilingProcessor()
processor.dbu = first_layout.dbu
processor.threads = args.threads
processor.tile_size(args.tile, args.tile)
sums = collections.defaultdict(float)


class Sum(db.TileOutputReceiver):
    def put(self, ix, iy, tile, value, dbu, clip):
        sums[self.key] += value


# Keep every receiver referenced until the run ends, since the processor holds no reference of its own.
receivers = []
script = []
for number, (pair, level) in enumerate(rows):
    for side, layout, top, indexes in (("a", first_layout, first_top, first_indexes),
                                       ("b", second_layout, second_top, second_indexes)):
        index = indexes.get(pair)
        if index is None:
            index = layout.layer()
        processor.input("%s%d" % (side, number), layout, top.cell_index(), index)
    for kind in ("a", "b", "x"):
        receiver = Sum()
        receiver.key = (pair, kind)
        receivers.append(receiver)
        processor.output("%s_out%d" % (kind, number), receiver)
    # A layout small enough for one tile gets no tile box, and its areas are taken whole.
    for kind, region in (("a", "a%d" % number), ("b", "b%d" % number), ("x", "(a%d ^ b%d)" % (number, number))):
        script.append("_output({0}_out{1}, _tile ? {2}.area(_tile.bbox) : {2}.area)".format(kind, number, region))
processor.queue("; ".join(script))
tiled = time.time()
progress("XOR over %g um tiles with %d threads" % (args.tile, args.threads))
processor.execute("gds_layer_diff")
progress("XOR done in %.1f s" % (time.time() - tiled))

# Count shapes and compare labels
table = []
first_times = placements(first_layout, first_top)
second_times = placements(second_layout, second_top)
area_unit = first_layout.dbu ** 2
for pair, level in rows:
    first_index = first_indexes.get(pair)
    second_index = second_indexes.get(pair)
    first_shapes = flat_shape_count(first_layout, first_times, first_index)
    second_shapes = flat_shape_count(second_layout, second_times, second_index)
    first_texts = flat_texts(first_layout, first_top, first_index)
    second_texts = flat_texts(second_layout, second_top, second_index)
    text_difference = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
    xor_area = sums[(pair, "x")] * area_unit
    differs = xor_area > 0 or text_difference > 0
    table.append({
        "layer": names.get(pair) or "?",
        "gds": "%d/%d" % pair,
        "level": level,
        "shapes_first": first_shapes,
        "shapes_second": second_shapes,
        "area_first_um2": sums[(pair, "a")] * area_unit,
        "area_second_um2": sums[(pair, "b")] * area_unit,
        "xor_area_um2": xor_area,
        "labels_differing": text_difference,
        "result": "differs" if differs else "same",
    })

# Print the table
columns = ["layer", "gds", "level", "shapes_first", "shapes_second", "area_first_um2", "area_second_um2",
           "xor_area_um2", "labels_differing", "result"]


def cell_text(row, column):
    value = row[column]
    return "%.3f" % value if isinstance(value, float) else str(value)


widths = [max(len(column), *(len(cell_text(row, column)) for row in table)) for column in columns]
print("  ".join(column.ljust(width) for column, width in zip(columns, widths)))
for row in table:
    print("  ".join(cell_text(row, column).ljust(width) for column, width in zip(columns, widths)))
if args.report:
    try:
        with open(args.report, "w") as report:
            report.write("\t".join(columns) + "\n")
            for row in table:
                report.write("\t".join(cell_text(row, column) for column in columns) + "\n")
    except OSError as error:
        fail("cannot write %s: %s" % (args.report, error))
    progress("wrote %s" % args.report)
progress("%.1f s in all" % (time.time() - started))

# Judge the change
failures = []
for row in table:
    if row["level"] == "unknown":
        failures.append("%s is not in the kit's layer map, so it cannot be placed in the layer stack" % row["gds"])
    elif row["level"] == "base" and row["result"] == "differs":
        failures.append("%s (%s) differs below %s: XOR %.3f um2, %d labels" % (
            row["layer"], row["gds"], args.first_metal, row["xor_area_um2"], row["labels_differing"]))
for failure in failures:
    print("FAIL: " + failure)
if failures:
    sys.exit(1)
changed = ["%s (%s)" % (row["layer"], row["gds"]) for row in table if row["result"] == "differs"]
print("PASS: only %s and above differ: %s" % (args.first_metal, ", ".join(changed) if changed else "no layer differs"))
