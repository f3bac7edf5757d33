#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

STACK_NAME = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")
VIA_NAME = re.compile(r"^(Via[1-4]|TopVia[12]|Vmim)$")


def kit_layers(tech_dir):
    map_file = os.path.join(tech_dir, "sg13g2.map")
    properties_file = os.path.join(tech_dir, "sg13g2.lyp")

    # Metal and via layer numbers from the stream map
    stack = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and STACK_NAME.match(fields[0]):
                stack.add(int(fields[2]))
    if not stack:
        sys.exit(f"base digest: no metal or via layer found in {map_file}")

    # Names of every layer and datatype from the layer properties
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        sys.exit(f"base digest: no layer names found in {properties_file}")
    for (layer, datatype), name in names.items():
        if VIA_NAME.match(name.split(".")[0]):
            stack.add(layer)
    return stack, names


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"polygon {shape.polygon}"
    return f"shape {shape}"


def instance_text(layout, instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    text = f"{layout.cell(instance.cell_index).name} {trans}"
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def digest(path, tech_dir, every_layer=False):
    stack, names = kit_layers(tech_dir)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"base digest: {path} has {len(tops)} top cells, one is expected")
    top = tops[0]

    taken = {}
    left_out = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        name = names.get(pair, "unnamed")
        if info.layer in stack and not every_layer:
            left_out.append((pair, name))
        else:
            taken[index] = (pair, name)

    # Digests bottom up, one a layer. A cell without shapes of a layer in its tree has none, so cells of
    # metal and vias alone and their placements take no part.
    cell_digests = {index: {} for index in taken}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        children = []
        for instance in cell.each_inst():
            child = instance.cell_index
            if any(child in digests for digests in cell_digests.values()):
                children.append((child, instance_text(layout, instance)))
        for index, digests in cell_digests.items():
            lines = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            lines += sorted(f"cell {text} {digests[child]}" for child, text in children if child in digests)
            if lines:
                digests[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()

    layers = []
    for index, (pair, name) in sorted(taken.items(), key=lambda item: item[1][0]):
        layers.append((f"{pair[0]}/{pair[1]}", name, cell_digests[index].get(top.cell_index(), "empty")))
    total = hashlib.sha256("\n".join(" ".join(layer) for layer in layers).encode()).hexdigest()
    return top.name, layers, sorted(left_out), total


def write_digest(path, gds, top, layers, left_out, total):
    with open(path, "w") as output:
        output.write(f"Base layers of {top} in {gds}\n")
        for pair, name, value in layers:
            output.write(f"layer {pair} {name} {value}\n")
        for (layer, datatype), name in left_out:
            output.write(f"left out {layer}/{datatype} {name}\n")
        output.write(f"total {total}\n")


def read_digest(path):
    layers = {}
    total = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["layer"] and len(fields) == 4:
                layers[fields[1]] = (fields[2], fields[3])
            elif fields[:1] == ["total"] and len(fields) == 2:
                total = fields[1]
    if total is None or not layers:
        sys.exit(f"base digest: {path} holds no layer digests and total")
    return layers, total


def main():
    parser = argparse.ArgumentParser(description="Digest of the layers below Metal1 in a GDS")
    parser.add_argument("gds")
    parser.add_argument("--output", help="digest file to write")
    parser.add_argument("--compare", help="recorded digest file that the GDS must match")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2", "libs.tech", "klayout", "tech"))
    arguments = parser.parse_args()

    start = time.time()
    top, layers, left_out, total = digest(arguments.gds, arguments.tech)
    seconds = time.time() - start
    if arguments.output:
        write_digest(arguments.output, arguments.gds, top, layers, left_out, total)
    print(f"base layers of {top}: {len(layers)} layers taken, {len(left_out)} left out, "
          f"total {total}, {seconds:.1f} s")

    if arguments.compare:
        recorded, recorded_total = read_digest(arguments.compare)
        current = {pair: (name, value) for pair, name, value in layers}
        order = lambda pair: tuple(int(number) for number in pair.split("/"))
        differing = [pair for pair in sorted(set(recorded) | set(current), key=order)
                     if recorded.get(pair, ("", "absent"))[1] != current.get(pair, ("", "absent"))[1]]
        if differing or total != recorded_total:
            print(f"FAIL base layers: {len(differing)} layers differ from {arguments.compare}")
            for pair in differing:
                name = current.get(pair, recorded.get(pair))[0]
                print(f"  {pair} {name}: recorded {recorded.get(pair, ('', 'absent'))[1]}, "
                      f"now {current.get(pair, ('', 'absent'))[1]}")
            sys.exit(1)
        print(f"PASS base layers: {arguments.gds} matches {arguments.compare}")


if __name__ == "__main__":
    main()
