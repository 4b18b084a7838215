#!/usr/bin/env python3
# Kit cell models for gate-level runs

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--out", required=True, help="folder for the run-time copies")
parser.add_argument("--flavours", default="R L SL")
parser.add_argument("--clock-to-q-ns", type=float, default=0.02)
args = parser.parse_args()

sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
sources.append(os.path.join(args.kit, "empty.v"))
missing = [path for path in sources if not os.path.isfile(path)]
if len(sources) < 6 or missing:
    sys.exit("cell models: kit models missing in %s %s" % (args.kit, " ".join(missing)))
os.makedirs(args.out, exist_ok=True)

primitive = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
register_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_\w+)\);", re.M)

# Keep one copy of each primitive, which several kit files define.
primitives = {}
for path in sources:
    for block in primitive.findall(open(path).read()):
        primitives.setdefault(block.split("(")[0].split()[1], block)
target = os.path.join(args.out, "primitives.v")
with open(target, "w") as handle:
    handle.write("`timescale 1ns/10ps\n" + "".join(primitives.values()))
written = [target]

for flavour in args.flavours.split():
    for path in sources:
        text = open(path).read()

        # Give every register output a small delay, so that a zero-delay clock tree never races the data.
        if "_SEQ_" in path:
            text = register_output.sub(r"\1buf #(%g) (\2, \3);" % args.clock_to_q_ns, text)

        text = primitive.sub("", text)
        if flavour != "R":
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
        name = os.path.basename(path).replace("_RVT_", "_%sVT_" % flavour).replace("empty.v", "empty_%s.v" % flavour)
        target = os.path.join(args.out, name)
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)

with open(os.path.join(args.out, "cells.f"), "w") as handle:
    for target in written:
        handle.write(target + "\n")
print("cell models: %d files in %s" % (len(written), args.out))
