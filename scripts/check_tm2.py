#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# KIT RULE TM2.bR
SPACE_UM = 5.0
WIDE_UM = 5.0
PARALLEL_RUN_UM = 50.0

METAL1 = (8, 0)
TOP_METAL2 = [(134, 0), (134, 2)]


def fail(message):
    print(f"FAIL {message}")
    print("TM2 CHECK FAILED")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, needed when the file has several")
arguments = parser.parse_args()

# LAYOUT
layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    fail(f"cannot read {arguments.gds}: {error}")

if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells; name one with --top")
    top = tops[0]


def shapes_on(layers):
    region = db.Region()
    count = 0
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        part = db.Region(top.begin_shapes_rec(index))
        count += part.count()
        region += part
    return region, count


# A layout without Metal1 means the wrong file or layer numbers, and would pass for the wrong reason
_, metal1_count = shapes_on([METAL1])
if metal1_count == 0:
    fail(f"no Metal1 shape under {top.name} in {arguments.gds}")

# TOPMETAL2 LINES
# Pin shapes are included because the layout's stream-out may draw a pin on its pin purpose alone.
dbu = layout.dbu
lines, shape_count = shapes_on(TOP_METAL2)
lines.merge()
layers = ", ".join(f"{layer}/{datatype}" for layer, datatype in TOP_METAL2)
print(f"{top.name}: {metal1_count} Metal1 shapes, {shape_count} TopMetal2 shapes on {layers}, "
      f"{lines.count()} merged TopMetal2 polygons")

if shape_count == 0:
    print(f"PASS TM2.bR: zero TopMetal2 shapes checked. Nothing is drawn on TopMetal2, power straps and rings "
          f"included, so no pair of lines can be closer than {SPACE_UM} um.")
    print("TM2 CHECK PASSED")
    sys.exit(0)

# SPACING TO WIDE LINES
# Shrinking by half the width and growing back keeps only the parts wider than 5 um. A wide part of a line
# may sit next to a narrow part of the same line, so the check runs from every line to the wide parts.
half_width = round(WIDE_UM / 2 / dbu)
wide = lines.sized(-half_width).sized(half_width)
print(f"{wide.count()} TopMetal2 parts wider than {WIDE_UM} um")

violations = lines.separation_check(
    wide,
    round(SPACE_UM / dbu),
    False,
    db.Metrics.Projection,
    None,
    round(PARALLEL_RUN_UM / dbu) + 1,
    None,
)
if violations.count() > 0:
    for pair in list(violations.each())[:20]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um between ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"and ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    errors = "error" if violations.count() == 1 else "errors"
    fail(f"TM2.bR: {violations.count()} spacing {errors}, TopMetal2 closer than {SPACE_UM} um to a line wider than "
         f"{WIDE_UM} um over a parallel run above {PARALLEL_RUN_UM} um")

print(f"PASS TM2.bR: {shape_count} TopMetal2 shapes checked, no line within {SPACE_UM} um of a line wider than "
      f"{WIDE_UM} um over a parallel run above {PARALLEL_RUN_UM} um")
print("TM2 CHECK PASSED")
