#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import resource
import sys
import time

# Keeps the import from leaving a bytecode folder in scripts/
sys.dont_write_bytecode = True
from base_digest import digest, kit_layers

RECORD_TITLE = re.compile(r"^Layers of (\S+)$")


def write_record(path, top, layers, total):
    with open(path, "w") as output:
        output.write(f"Layers of {top}\n")
        for pair, name, value in layers:
            output.write(f"layer {pair} {name} {value}\n")
        output.write(f"total {total}\n")


def read_record(path):
    top = None
    layers = {}
    total = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            title = RECORD_TITLE.match(line.strip())
            if not fields or line.startswith("#"):
                continue
            if title and top is None:
                top = title.group(1)
            elif fields[0] == "layer" and len(fields) == 4 and fields[1] not in layers:
                layers[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "total" and len(fields) == 2 and total is None:
                total = fields[1]
            else:
                sys.exit(f"layer digest: {path} line {number} not understood: {line.rstrip()}")
    if top is None or total is None or not layers:
        sys.exit(f"layer digest: {path} lacks its title, its layers or its total")

    # The record must be whole, so its total is taken again from its own lines
    pairs = sorted(layers, key=pair_order)
    text = "\n".join(f"{pair} {layers[pair][0]} {layers[pair][1]}" for pair in pairs)
    if hashlib.sha256(text.encode()).hexdigest() != total:
        sys.exit(f"layer digest: the layers of {path} do not add up to its total")
    return top, layers, total


def pair_order(pair):
    return tuple(int(number) for number in pair.split("/"))


def declared_names(text, names):
    declared = {name.strip() for name in text.split(",") if name.strip()}
    known = {name.split(".")[0] for name in names.values()}
    unknown = sorted(declared - known)
    if unknown:
        sys.exit(f"layer digest: no layer of the kit is named {', '.join(unknown)}")
    return declared


def compare(recorded, layers, declared):
    current = {pair: (name, value) for pair, name, value in layers}
    pairs = sorted(set(recorded) | set(current), key=pair_order)
    passed = True
    differing = 0
    for pair in pairs:
        if pair in recorded and pair in current and recorded[pair][1] == current[pair][1]:
            continue
        name = (current.get(pair) or recorded.get(pair))[0]
        status = "declared" if name.split(".")[0] in declared else "undeclared"
        if pair not in current:
            verdict, what = "FAIL", "only in the record"
        elif pair not in recorded:
            verdict, what = "FAIL", "only in the GDS"
        else:
            verdict, what = ("PASS" if status == "declared" else "FAIL"), "differs"
        passed = passed and verdict == "PASS"
        differing += 1
        print(f"{verdict} layer {pair} {name} {what}, {status}")
    return passed, differing, len(pairs)


def main():
    parser = argparse.ArgumentParser(description="Digest of every layer of a GDS, layer by layer")
    parser.add_argument("gds")
    parser.add_argument("--output", help="record to write")
    parser.add_argument("--compare", help="record that the GDS must match")
    parser.add_argument("--declared", default="",
                        help="layer names, such as Metal1,Via1,Metal2, whose datatypes may differ from the record")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2", "libs.tech", "klayout", "tech"))
    arguments = parser.parse_args()
    if arguments.declared and not arguments.compare:
        parser.error("--declared needs --compare")

    declared = declared_names(arguments.declared, kit_layers(arguments.tech)[1])
    if arguments.compare:
        recorded_top, recorded, _ = read_record(arguments.compare)

    start = time.time()
    top, layers, _, total = digest(arguments.gds, arguments.tech, every_layer=True)
    seconds = time.time() - start
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2
    if arguments.output:
        write_record(arguments.output, top, layers, total)
    print(f"layers of {top}: {len(layers)} layers, total {total}, {seconds:.1f} s, peak {peak:.1f} GiB")

    if arguments.compare:
        if recorded_top != top:
            print(f"FAIL layers: top cell {top} in {arguments.gds}, {recorded_top} in {arguments.compare}")
            sys.exit(1)
        passed, differing, count = compare(recorded, layers, declared)
        declared_text = ",".join(sorted(declared)) or "none"
        if not passed:
            print(f"FAIL layers: {arguments.gds} differs from {arguments.compare} beyond the declared layers "
                  f"({declared_text})")
            sys.exit(1)
        print(f"PASS layers: {arguments.gds} matches {arguments.compare} on {count - differing} of {count} layers "
              f"(declared {declared_text})")


if __name__ == "__main__":
    main()
