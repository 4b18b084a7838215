#!/usr/bin/env python3
# Generate the metal-only and base-layer GDS cases of the layer XOR

import argparse
import os
import sys

import klayout.db as db

# ASAP7 layer numbers, as the kit's layer properties give them
METAL_SHAPES = {"M3": (30, 0), "V2": (25, 0)}
BASE_SHAPES = {"Active": (11, 0)}

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="layout to copy")
parser.add_argument("out_dir")
parser.add_argument("--top", default="fde_rx")
args = parser.parse_args()


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    top = layout.cell(args.top)
    if top is None:
        fail("%s has no cell %s" % (path, args.top))
    return layout, top


# Put the new shapes in the die's margin below the core, where no layer has a shape.
box = db.DBox(0.2, 0.2, 0.6, 0.3)


def add_shapes(shapes, name):
    layout, top = read(args.gds)
    for layer_name, (layer, datatype) in shapes.items():
        index = layout.layer(layer, datatype)
        covering = db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
        if not covering.is_empty():
            fail("%s already has shapes at %s in %s" % (layer_name, box, args.gds))
        top.shapes(index).insert(box)
        print("make_cases: %s gets a %s box on %s (%d/%d)" % (name, box, layer_name, layer, datatype))
    path = os.path.join(args.out_dir, name + ".gds")
    layout.write(path)
    print("make_cases: wrote " + path)


os.makedirs(args.out_dir, exist_ok=True)
add_shapes(METAL_SHAPES, "metal_only")
add_shapes(BASE_SHAPES, "base_layer")
