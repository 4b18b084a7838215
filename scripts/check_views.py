#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import sys
from collections import defaultdict

# The carriers share only their test pins. Each has clock ports of its own, so that the SDC's driving cell sees one
# block's clock pin, as it does in the flat block.
SHARED = {"test_mode", "scan_en"}
UNMEASURED = {"clk_core", "clk_ring", "test_mode", "scan_en", "rst_core_n", "rst_ring_n"}
GROUPS = ["fbin", "eqbin", "tsym", "llr", "prof", "ring", "scan"]
# Pick one port per group
TABLE_PORTS = [
    ("fbin", "fbin_data[0]"), ("eqbin", "eqbin_data[0]"), ("tsym", "tsym_data[0]"), ("llr", "llr_credit"),
    ("llr", "llr_data[0]"), ("prof", "prof_data[0]"), ("ring", "ring_in_data[0]"), ("ring", "ring_out_data[0]"),
    ("scan", "scan_in[0]"), ("scan", "scan_out[0]"),
]
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
CARRIERS = ["c0_", "c1_"]
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02
failures = []


# Report a finding as FAIL
# Any finding fails the step at its end.
def fail(message):
    failures.append(message)
    print("FAIL: " + message)


# Stop on a broken input
def stop(message):
    print("FAIL: " + message)
    sys.exit(1)


# Read a headed table
def read_tsv(path, header):
    if not os.path.isfile(path):
        stop("missing file %s" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        stop("unexpected header in %s" % path)
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            stop("unparsed line in %s: %s" % (path, line))
        rows.append(dict(zip(header, fields)))
    if not rows:
        stop("no rows in %s" % path)
    return rows


# Build the two-carrier top
def lef_pins(path):
    """(name, direction, use) of every pin of the one macro in a LEF, in file order."""
    if not os.path.isfile(path):
        stop("missing LEF %s" % path)
    pins = []
    name = None
    direction = use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name, direction, use = words[1], None, "SIGNAL"
        elif name and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif name and words[0] == "USE":
            use = words[1]
        elif name and words == ["END", name]:
            if use not in ("POWER", "GROUND") and direction not in ("input", "output"):
                stop("pin %s has direction %s" % (name, direction))
            pins.append((name, direction, use))
            name = None
    if not pins:
        stop("no pins in %s" % path)
    return pins


def port_group(name):
    group = name.split("_")[0]
    if group not in GROUPS:
        stop("port %s belongs to no group" % name)
    return group


def port_clock(name):
    if name.startswith("ring_") or name in ("scan_in[7]", "scan_out[7]"):
        return "clk_ring"
    return "clk_core"


# Write ports and top netlist
# The port table and the netlist both come from the block's LEF.
def pair(args):
    pins = [pin for pin in lef_pins(args.lef) if pin[2] not in ("POWER", "GROUND")]
    buses = defaultdict(list)
    directions = {}
    for name, direction, _ in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append(index)
        directions[base] = direction
    with open(os.path.join(args.out, "ports.tsv"), "w") as table:
        table.write("port\tdirection\tgroup\tclock\n")
        for name, direction, _ in sorted(pins):
            if name not in UNMEASURED:
                table.write("%s\t%s\t%s\t%s\n" % (name, direction, port_group(name), port_clock(name)))
    ports, declarations, connections = [], [], {carrier: [] for carrier in CARRIERS}
    for base in sorted(buses):
        indices = buses[base]
        if None in indices and len(indices) > 1:
            stop("pin %s is both a bus and a bit" % base)
        width = "" if None in indices else "[%d:%d] " % (max(indices), min(indices))
        if base in SHARED:
            ports.append(base)
            declarations.append("  %s %s%s;" % (directions[base], width, base))
            for carrier in CARRIERS:
                connections[carrier].append("    .%s(%s)" % (base, base))
        else:
            for carrier in CARRIERS:
                ports.append(carrier + base)
                declarations.append("  %s %s%s%s;" % (directions[base], width, carrier, base))
                connections[carrier].append("    .%s(%s%s)" % (base, carrier, base))
    with open(os.path.join(args.out, "fde_pair.v"), "w") as netlist:
        netlist.write("// Two carriers of fde_rx, written by scripts/check_views.py from the block's LEF\n")
        netlist.write("module fde_pair (\n  %s\n);\n" % ",\n  ".join(ports))
        netlist.write("\n".join(declarations) + "\n")
        for index, carrier in enumerate(CARRIERS):
            netlist.write("  fde_rx u_carrier%d (\n%s\n  );\n" % (index, ",\n".join(connections[carrier])))
        netlist.write("endmodule\n")
    print("Top netlist written: %d block pins, %d top ports" % (len(pins), len(ports)))


# Check the layout views
def kit_layer_map(lyt):
    """GDS (layer, datatype) to name, from the kit's KLayout technology."""
    text = open(lyt).read()
    names = {}
    entries = [entry for found in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text)
               for entry in re.findall(r"'([^']+)'", found)]
    if not entries:
        stop("no layer map in %s" % lyt)
    for entry in entries:
        name, number = [part.strip() for part in entry.split(":")]
        layer, datatype = number.split("/")
        names[(int(layer), int(datatype))] = name
    return names


def layout_contents(layout, cell, layer_name):
    """Labels {name: [(layer, x, y)]}, pin shapes {layer: [box]} and the cell's box in microns."""
    dbu = layout.dbu
    labels, shapes = defaultdict(list), defaultdict(list)
    for index in layout.layer_indexes():
        name = layer_name(layout.get_info(index))
        if name is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text() and name.endswith(".LABEL"):
                point = shape.text.trans.disp
                labels[shape.text.string].append((name[:-6], point.x * dbu, point.y * dbu))
            elif shape.is_box() and name.endswith(".PIN"):
                box = shape.box
                shapes[name[:-4]].append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    # The LEF reader draws the macro's SIZE on an OUTLINE layer; a GDS has only its cell's extent.
    box = cell.bbox()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            box = cell.bbox_per_layer(index)
    return labels, shapes, (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def same_box(first, second):
    return all(abs(a - b) < 0.0015 for a, b in zip(first, second))


def inside(box, x, y):
    return box[0] - 0.0015 <= x <= box[2] + 0.0015 and box[1] - 0.0015 <= y <= box[3] + 0.0015


def compare_view(view, labels, shapes, outline, die, signal, power):
    if not same_box(outline, die):
        fail("%s: outline %s, the database's die %s" % (view, outline, die))
    names = {name for name in labels}
    for name in sorted(set(signal) - names):
        fail("%s: pin %s of the database has no label" % (view, name))
    for name in sorted(names - set(signal) - set(power)):
        fail("%s: label %s is no pin of the database" % (view, name))
    for name, boxes in sorted(signal.items()):
        for layer, x, y in labels.get(name, []):
            if not any(layer == box_layer and inside(box, x, y) for box_layer, box in boxes):
                fail("%s: label %s on %s at (%.3f, %.3f) lies on no pin box of the database" % (view, name, layer, x, y))
        for box_layer, box in boxes:
            if not any(same_box(box, shape) for shape in shapes.get(box_layer, [])):
                fail("%s: no %s pin shape at %s for %s" % (view, box_layer, box, name))
    for name, boxes in sorted(power.items()):
        if name not in names:
            fail("%s: supply pin %s has no label" % (view, name))
        for box_layer, box in boxes:
            if not any(same_box(box, shape) for shape in shapes.get(box_layer, [])):
                fail("%s: no %s pin shape at %s for %s" % (view, box_layer, box, name))
    counted = defaultdict(int)
    for layer_boxes in signal.values():
        for box_layer, _ in layer_boxes:
            counted[box_layer] += 1
    layers = sorted({layer for _, boxes in power.items() for layer, _ in boxes} | set(counted))
    print("%s: outline %.3f um by %.3f um, %d signal pins (%s), supply pins on %s" % (
        view, outline[2] - outline[0], outline[3] - outline[1], len(set(signal) & names),
        ", ".join("%d on %s" % (count, layer) for layer, count in sorted(counted.items())), ", ".join(
            layer for layer in layers if layer not in counted)))


# Compare layout views with database
# KLayout reads the LEF with the kit's technology LEF, and the GDS, against the die and pins of the final database.
def layout(args):
    try:
        import klayout.db as db
    except ImportError as error:
        stop("the KLayout module cannot be imported: %s" % error)
    rows = read_tsv(args.db, ["name", "use", "layer", "x0", "y0", "x1", "y1"])
    die = None
    signal, power = defaultdict(list), defaultdict(list)
    for row in rows:
        box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        if row["use"] == "die":
            die = box
        elif row["use"] in ("power", "ground"):
            power[row["name"]].append((row["layer"], box))
        else:
            signal[row["name"]].append((row["layer"], box))
    if die is None or not signal or not power:
        stop("the database dump %s lacks the die, signal pins or supply pins" % args.db)

    # Read the LEF in KLayout
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [args.tech_lef]
    options.lefdef_config = config
    lef = db.Layout()
    try:
        lef.read(args.lef, options)
    except RuntimeError as error:
        stop("KLayout cannot read %s: %s" % (args.lef, error))
    if not lef.has_cell(args.top):
        stop("%s holds no cell %s" % (args.lef, args.top))

    def lef_layer(info):
        return info.name or None

    labels, shapes, outline = layout_contents(lef, lef.cell(args.top), lef_layer)
    compare_view("LEF", labels, shapes, outline, die, signal, power)

    # Read the GDS in KLayout
    names = kit_layer_map(args.lyt)
    gds = db.Layout()
    try:
        gds.read(args.gds)
    except RuntimeError as error:
        stop("KLayout cannot read %s: %s" % (args.gds, error))
    if not gds.has_cell(args.top):
        stop("%s holds no cell %s" % (args.gds, args.top))

    def gds_layer(info):
        return names.get((info.layer, info.datatype))

    labels, shapes, outline = layout_contents(gds, gds.cell(args.top), gds_layer)
    compare_view("GDS", labels, shapes, outline, die, signal, power)
    if failures:
        print("RESULT layout views: %d findings" % len(failures))
        sys.exit(1)
    print("RESULT layout views: pass")


# Compare the timing views
def times(path):
    return {(row["port"], row["kind"]): row for row in read_tsv(path, ["port", "group", "clock", "kind", "ps"])}


def deviation(flat, model):
    if flat == "untimed" or model == "untimed":
        return None if flat != model else 0.0
    return float(model) - float(flat)


def allowed(flat):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(float(flat)))


# Compare models with flat block
# The boundary times of both carriers must match the flat block's, and every port group's slack at the top must be
# positive in each mode.
def compare(args):
    out = args.dir
    lines = []
    worst = defaultdict(float)
    counted = 0
    for corner in CORNERS:
        flat = times(os.path.join(out, "flat_measure_%s.tsv" % corner))
        for carrier in CARRIERS:
            model = times(os.path.join(out, "top_measure_%s_%s.tsv" % (corner, carrier)))
            if set(model) != set(flat):
                fail("%s %s: the model's ports differ from the flat block's" % (corner, carrier))
                continue
            for key, row in sorted(flat.items()):
                difference = deviation(row["ps"], model[key]["ps"])
                counted += 1
                if difference is None:
                    fail("%s %s%s %s: timed in one session only (flat %s, model %s)" % (
                        corner, carrier, key[0], key[1], row["ps"], model[key]["ps"]))
                    continue
                if row["ps"] == "untimed":
                    continue
                group = row["group"]
                worst[(corner, group)] = max(worst[(corner, group)], abs(difference))
                if abs(difference) > allowed(row["ps"]):
                    fail("%s %s%s %s: model %s ps, flat %s ps, off by %.2f ps" % (
                        corner, carrier, key[0], key[1], model[key]["ps"], row["ps"], difference))

    # Tabulate one port per group
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Group", "     - Port", "     - Time",
              "     - SS flat", "     - SS model", "     - FF flat", "     - FF model"]
    flat = {corner: times(os.path.join(out, "flat_measure_%s.tsv" % corner)) for corner in CORNERS}
    model = {corner: times(os.path.join(out, "top_measure_%s_c0_.tsv" % corner)) for corner in CORNERS}
    for group, port in TABLE_PORTS:
        for kind in ("setup", "hold") if port in ("fbin_data[0]", "tsym_data[0]", "llr_credit", "ring_in_data[0]", "scan_in[0]") \
                else ("clock_to_output_max", "clock_to_output_min"):
            cells = []
            for corner in CORNERS:
                if (port, kind) not in flat[corner] or (port, kind) not in model[corner]:
                    stop("no %s time of %s at %s" % (kind, port, corner))
                cells += [flat[corner][(port, kind)]["ps"], model[corner][(port, kind)]["ps"]]
            lines += ["   * - %s" % group, "     - ``%s``" % port, "     - %s" % kind.replace("_", " ")]
            lines += ["     - %s" % cell for cell in cells]
    lines.append("")
    lines.append("Largest difference over every port of a group, both carriers (ps):")
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Group", "     - SS", "     - FF"]
    for group in GROUPS:
        lines += ["   * - %s" % group] + ["     - %.2f" % worst[(corner, group)] for corner in CORNERS]
    lines.append("")

    # Compare the port group slacks
    lines += ["Worst slack of each port group under the hand-off SDC, in ps: the flat block, the two-carrier top",
              "(both carriers alike) and the top's reading less the flat one:", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Mode", "     - Corner", "     - Group",
              "     - Check", "     - Flat block", "     - Top", "     - Top less flat"]
    header = ["group", "direction", "side", "slack_ps", "port"]
    for mode in MODES:
        for corner in CORNERS:
            flat_rows = read_tsv(os.path.join(out, "flat_%s_%s.tsv" % (mode, corner)), header)
            tops = [{(row["group"], row["direction"], row["side"]): row for row in
                     read_tsv(os.path.join(out, "top_%s_%s_%s.tsv" % (mode, corner, carrier)), header)}
                    for carrier in CARRIERS]
            for row in flat_rows:
                key = (row["group"], row["direction"], row["side"])
                values = [top[key]["slack_ps"] if key in top else "missing" for top in tops]
                if row["slack_ps"] == "untimed" and all(value == "untimed" for value in values):
                    continue
                label = "%s %s" % (row["group"], "in" if row["direction"] == "input" else "out")
                difference = "-"
                if row["slack_ps"] not in ("untimed",) and values[0] not in ("missing", "untimed"):
                    difference = "%+.1f" % (float(values[0]) - float(row["slack_ps"]))
                lines += ["   * - %s" % mode, "     - %s" % corner, "     - %s" % label, "     - %s" % row["side"],
                          "     - %s" % row["slack_ps"], "     - %s" % values[0], "     - %s" % difference]
                if values[0] != values[1]:
                    fail("%s %s %s %s: the carriers differ, %s and %s" % (mode, corner, label, row["side"], *values))
                for carrier, value in zip(CARRIERS, values):
                    if value in ("missing", "untimed"):
                        fail("%s %s %s%s %s: %s at the top, %s flat" % (
                            mode, corner, carrier, label, row["side"], value, row["slack_ps"]))
                    elif float(value) < 0:
                        fail("%s %s %s%s %s: slack %s ps at the top" % (mode, corner, carrier, label, row["side"], value))
    lines.append("")
    with open(os.path.join(out, "comparison.rst"), "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print("Boundary times compared: %d, within %.0f ps or %.0f%%" % (counted, TOLERANCE_PS, 100 * TOLERANCE_SHARE))
    if failures:
        print("RESULT timing views: %d findings" % len(failures))
        sys.exit(1)
    print("RESULT timing views: pass")


# Run the chosen step
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("pair")
command.add_argument("--lef", required=True)
command.add_argument("--out", required=True)
command = commands.add_parser("layout")
command.add_argument("--tech-lef", required=True)
command.add_argument("--lef", required=True)
command.add_argument("--gds", required=True)
command.add_argument("--lyt", required=True)
command.add_argument("--db", required=True)
command.add_argument("--top", default="fde_rx")
command = commands.add_parser("compare")
command.add_argument("--dir", required=True)
args = parser.parse_args()
{"pair": pair, "layout": layout, "compare": compare}[args.command](args)
