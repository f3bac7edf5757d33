#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# LIMITS
CHANGED_SHARE_LIMIT = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("base_def")
parser.add_argument("eco_def")
parser.add_argument("--moved-pins", nargs="+", required=True, help="patterns of the ports that move north")
parser.add_argument("--fill", nargs="+", required=True, help="patterns of fill cell masters")
parser.add_argument("--macros", nargs="+", required=True, help="patterns of macro masters")
arguments = parser.parse_args()

misses = 0


def miss(message):
    global misses
    print(f"FAIL {message}")
    misses += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# DEF READING
# Only the die, the components and the pins are read. A statement runs from its dash to its semicolon and
# may span lines.
def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if found is None:
        sys.exit(f"FAIL {path} has no {name} section")
    statements = [" ".join(part.split()) for part in found.group(2).split(";") if part.strip()]
    if len(statements) != int(found.group(1)):
        sys.exit(f"FAIL {path} declares {found.group(1)} {name} but holds {len(statements)}")
    return statements


def read_def(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if die is None:
        sys.exit(f"FAIL {path} has no rectangular DIEAREA")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        sys.exit(f"FAIL {path} has no UNITS")

    components = {}
    for statement in section(text, "COMPONENTS", path):
        found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if found is None:
            sys.exit(f"FAIL {path}: unplaced or unread component: {statement[:120]}")
        name, master, _, x, y, orientation = found.groups()
        components[name] = (master, int(x), int(y), orientation)

    pins = {}
    for statement in section(text, "PINS", path):
        name = re.match(r"- (\S+)", statement).group(1)
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(shapes) != 1 or len(places) != 1:
            sys.exit(f"FAIL {path}: pin {name} has {len(shapes)} shapes and {len(places)} places, one of each "
                     f"is read")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y, orientation = places[0]
        if orientation != "N":
            sys.exit(f"FAIL {path}: pin {name} is turned {orientation}, only N is read")
        box = (int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1))
        pins[name] = (layer, box)
    return {"die": tuple(int(value) for value in die.groups()), "dbu": int(units.group(1)),
            "components": components, "pins": pins}


base = read_def(arguments.base_def)
eco = read_def(arguments.eco_def)
dbu = eco["dbu"]
if base["die"] != eco["die"] or base["dbu"] != dbu:
    miss(f"die {eco['die']} at {dbu} units differs from the base's {base['die']} at {base['dbu']}")
die_x0, die_y0, die_x1, die_y1 = eco["die"]

# PINS
if set(base["pins"]) != set(eco["pins"]):
    miss(f"pins differ from the base: {len(set(base['pins']) ^ set(eco['pins']))} names on one side only")
moved = sorted(name for name in eco["pins"] if matches(name, arguments.moved_pins))
if not moved:
    miss(f"no pin matches {' '.join(arguments.moved_pins)}")
middle_x = (die_x0 + die_x1) / 2
for name in moved:
    layer, (x0, y0, x1, y1) = eco["pins"][name]
    if y1 != die_y1 or x0 < middle_x or x1 > die_x1:
        miss(f"pin {name} at ({x0 / dbu:.2f} {y0 / dbu:.2f}) ({x1 / dbu:.2f} {y1 / dbu:.2f}) is not on the east half "
             f"of the north edge")
print(f"{len(moved)} moved pins, from x {min(eco['pins'][name][1][0] for name in moved) / dbu:.2f} to "
      f"{max(eco['pins'][name][1][2] for name in moved) / dbu:.2f} um on the north edge")

unchanged = 0
for name, (layer, box) in sorted(base["pins"].items()):
    if name in moved or name not in eco["pins"]:
        continue
    if eco["pins"][name] != (layer, box):
        miss(f"pin {name} moved from {layer} {box} to {eco['pins'][name][0]} {eco['pins'][name][1]}")
    else:
        unchanged += 1
print(f"{unchanged} other pins keep their layer, shape and place")

# INSTANCES
# Fill is left out, and the macros are counted apart, as sign-off's placed cells are.
def cells(layout):
    return {name: place for name, place in layout["components"].items()
            if not matches(place[0], arguments.fill) and not matches(place[0], arguments.macros)}


def macros(layout):
    return {name: place for name, place in layout["components"].items() if matches(place[0], arguments.macros)}


if not macros(base):
    miss(f"no macro matches {' '.join(arguments.macros)} in {arguments.base_def}")
if macros(base) != macros(eco):
    changed = sorted(set(macros(base).items()) ^ set(macros(eco).items()))
    miss(f"{len(changed)} macro places differ from the base, first {changed[0]}")

base_cells = cells(base)
eco_cells = cells(eco)
added = [name for name in eco_cells if name not in base_cells]
removed = [name for name in base_cells if name not in eco_cells]
moved_cells = [name for name in eco_cells if name in base_cells and eco_cells[name][1:] != base_cells[name][1:]]
resized = [name for name in eco_cells if name in base_cells and eco_cells[name][0] != base_cells[name][0]]
changed = len(added) + len(moved_cells) + len(removed)
share = changed / len(base_cells) if base_cells else 1.0
print(f"base {len(base_cells)} cells without fill and macros; ECO adds {len(added)}, moves {len(moved_cells)}, "
      f"removes {len(removed)} and resizes {len(resized)}")
for kind, names in (("added", added), ("moved", moved_cells), ("removed", removed)):
    if names:
        print(f"  {kind}: {' '.join(sorted(names)[:8])}{' ...' if len(names) > 8 else ''}")
if share > CHANGED_SHARE_LIMIT:
    miss(f"cells added, moved or removed: {changed} of {len(base_cells)} is {100 * share:.2f}% "
         f"(limit {100 * CHANGED_SHARE_LIMIT:.0f}%)")
else:
    print(f"PASS cells added, moved or removed: {changed} of {len(base_cells)} is {100 * share:.2f}% "
          f"(limit {100 * CHANGED_SHARE_LIMIT:.0f}%)")

if misses:
    print(f"ECO CHECK FAILED: {misses} misses")
    sys.exit(1)
print("PASS pins: every moved pin lies on the east half of the north edge, every other pin is as in the base")
print("ECO CHECK PASSED")
