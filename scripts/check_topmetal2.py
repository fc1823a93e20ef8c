import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL topmetal2: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("layer_properties", help="the kit's sg13g2.lyp")
args = parser.parse_args()

# LAYER NUMBERS
# Every purpose of TopMetal2 counts, and so does TopVia2, which exists only to reach TopMetal2.
try:
    with open(args.layer_properties) as properties:
        entries = re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", properties.read())
except OSError as error:
    fail(f"{args.layer_properties}: {error.strerror}")
layers = {}
for name, layer, datatype in entries:
    if name.startswith(("TopMetal2.", "TopVia2.")):
        layers.setdefault(int(layer), name.split(".")[0])
if sorted(set(layers.values())) != ["TopMetal2", "TopVia2"]:
    fail(f"{args.layer_properties} does not give the layer numbers of TopMetal2 and TopVia2")

# SHAPES
if not os.path.isfile(args.gds):
    fail(f"GDS {args.gds} is missing")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} cannot be read: {error}")
tops = list(layout.each_top_cell())
if not tops:
    fail(f"{args.gds} has no top cell")

counts = {}
first = None
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in layers:
        continue
    for top in tops:
        shapes = layout.cell(top).begin_shapes_rec(index)
        while not shapes.at_end():
            key = f"{layers[info.layer]} {info.layer}/{info.datatype}"
            counts[key] = counts.get(key, 0) + 1
            if first is None:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first = f"{key} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um in {shapes.cell().name}"
            shapes.next()

total = sum(counts.values())
top_names = ", ".join(layout.cell(top).name for top in tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
if total:
    listed = ", ".join(f"{count} on {key}" for key, count in sorted(counts.items()))
    fail(f"{total} shape{'s' if total > 1 else ''} in {args.gds} (top {top_names}): {listed}, first {first}")
numbers = ", ".join(f"{name} {layer}" for layer, name in sorted(layers.items()))
print(f"PASS topmetal2: no shape on TopMetal2 or TopVia2 (layers {numbers}, every datatype) in {args.gds}, top {top_names}")
