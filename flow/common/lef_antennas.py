#!/usr/bin/env python3
"""Antenna areas at a block's pins, in its abstract LEF.

The abstract writer gives a pin's gate and diffusion areas on the layer where the block's own route first reaches
them, often Metal5 for a pin on Metal4. The router's check then charges the top's Metal4 wire to no gate, while
sign-off's check charges it to the pin's gate whatever layer is given. Each pin therefore gets the areas that its
net reaches inside the block, on the pin's own layer, as the kit's cells give theirs on Metal1. The abstract
writer's partial metal areas and ratios stay as they are.
"""
import sys


def read_areas(path):
    """Each line, tab-separated: pin, direction, gate area, diffusion area, gates, diodes."""
    areas = {}
    lines = open(path).read().splitlines()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"lef_antennas: cannot read the line '{line}' of {path}")
        areas[fields[0]] = (float(fields[2]), float(fields[3]))
    return areas


def main(source, areas_path, target):
    lines = open(source).read().splitlines()
    areas = read_areas(areas_path)

    # Find each signal pin's first port layer
    layers = {}
    pin = None
    in_port = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["PORT"]:
            in_port = True
        elif in_port and words[:1] == ["LAYER"]:
            layers.setdefault(pin, words[1])
        elif words[:1] == ["END"] and len(words) == 1:
            in_port = False
    signal_pins = [name for name in layers if name in areas]
    missing = [name for name in areas if name not in layers]
    if missing:
        sys.exit(f"lef_antennas: {len(missing)} pins of the database have no port in {source}, such as {missing[0]}")

    # Copy the abstract with each signal pin's areas replaced
    kept = []
    pin = None
    placed = False
    gates = diffs = 0
    for line in lines:
        words = line.split()
        indent = line[:len(line) - len(line.lstrip())]
        if words[:1] == ["PIN"]:
            pin = words[1] if words[1] in areas else None
            placed = False
        elif pin and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
            continue
        elif pin and not placed and words[:1] in (["ANTENNAMODEL"], ["PORT"]):
            gate, diff = areas[pin]
            if words[0] == "ANTENNAMODEL":
                kept.append(line)
            elif gate > 0:
                kept.append(indent + "ANTENNAMODEL OXIDE1 ;")
            if gate > 0:
                kept.append(indent + "ANTENNAGATEAREA %.4f LAYER %s ;" % (gate, layers[pin]))
                gates += 1
            if diff > 0:
                kept.append(indent + "ANTENNADIFFAREA %.4f LAYER %s ;" % (diff, layers[pin]))
                diffs += 1
            placed = True
            if words[0] == "ANTENNAMODEL":
                continue
        kept.append(line)

    open(target, "w").write("\n".join(kept) + "\n")
    print(f"lef_antennas: {len(signal_pins)} pins, {gates} with gate area and {diffs} with diffusion area on their "
          f"own layer, {target} written")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: lef_antennas.py ABSTRACT.lef PIN_AREAS.tsv OUT.lef")
    main(sys.argv[1], sys.argv[2], sys.argv[3])
