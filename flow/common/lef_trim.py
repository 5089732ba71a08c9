#!/usr/bin/env python3
"""Replace the thin obstruction strips on a block's pins by the wires that they stand for.

The abstract writer merges the ends of the pins' own access wires into one obstruction strip along each row of
pins. The top's router counts its wire into a pin, or the pin's own jog, as a spacing fault against that strip, and
a strip dropped whole hides real metal, which the top then shorts. Each strip that overlaps a pin or lies within
NEAR_UM of one is therefore replaced by the block's metal inside it: a wire of a pin's own net joins that pin's
port where it touches the port's shapes, directly or through other such wires, and any other wire stays an
obstruction. A piece of the pin's net that the strip cuts off from the port would otherwise offer the top's router
an access point that only the block's other wires surround, and the router shorts them to reach it. So is any
obstruction near a pin that lies wholly within REACH_UM of the edge, where the list holds every shape on the pins'
layers, supplies and macros included. An obstruction near a pin that reaches past that band from the top or the
bottom edge keeps its part beyond the band, and its part within the band is replaced in the same way: the pins'
own jogs come within the minimum spacing of such an obstruction, and the top's router counts its wire into the pin,
with the jog, as a spacing fault against it.
"""
import sys

THIN_UM = 0.5
NEAR_UM = 0.5
REACH_UM = 4.0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b):
    return overlaps((a[0] - NEAR_UM, a[1] - NEAR_UM, a[2] + NEAR_UM, a[3] + NEAR_UM), b)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def read_wires(path):
    """Each line, tab-separated: net, its pins joined by commas, layer, and the corners in um."""
    wires = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields == [""]:
            continue
        if len(fields) != 7:
            sys.exit(f"lef_trim: cannot read the wire line '{line.strip()}'")
        net, pins, layer = fields[:3]
        wires.append((net, [pin for pin in pins.split(",") if pin], layer, tuple(float(value) for value in fields[3:])))
    return wires


def main(source, wires_path, target):
    lines = open(source).read().splitlines()
    wires = read_wires(wires_path)
    sizes = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
    if len(sizes) != 1:
        sys.exit(f"lef_trim: {len(sizes)} SIZE lines in {source}, expected one")
    width, height = float(sizes[0][1]), float(sizes[0][3])

    def replaced(box, layer):
        thin = min(box[2] - box[0], box[3] - box[1]) < THIN_UM
        in_band = (box[0] >= width - REACH_UM or box[2] <= REACH_UM or
                   box[1] >= height - REACH_UM or box[3] <= REACH_UM)
        return (thin or in_band) and any(near(box, shape) for _, shape in pins.get(layer, []))

    def split(box, layer):
        """For an obstruction near a pin that crosses the band of the bottom or the top edge, and reaches neither
        side's band: its part within the band, and its part beyond it. None for any other obstruction."""
        if replaced(box, layer) or not any(near(box, shape) for _, shape in pins.get(layer, [])):
            return None
        if box[0] < REACH_UM or box[2] > width - REACH_UM:
            return None
        if box[1] < REACH_UM < box[3] <= height - REACH_UM:
            return (box[0], box[1], box[2], REACH_UM), (box[0], REACH_UM, box[2], box[3])
        if REACH_UM <= box[1] < height - REACH_UM < box[3]:
            return (box[0], height - REACH_UM, box[2], box[3]), (box[0], box[1], box[2], height - REACH_UM)
        return None

    # Collect the pins' rectangles by layer
    pins = {}
    pin = None
    in_port = False
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port and len(words) == 1:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            pins.setdefault(layer, []).append((pin, tuple(float(value) for value in words[1:5])))

    # Find the strips and the wires inside each
    added = {}
    kept_obstructions = []
    strips = 0
    cut = 0
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"]:
            box = tuple(float(value) for value in words[1:5])
            parts = split(box, layer)
            if parts:
                box, beyond = parts
                kept_obstructions.append((layer, beyond))
                cut += 1
            elif not replaced(box, layer):
                continue
            strips += 1
            for net, net_pins, wire_layer, wire in wires:
                if wire_layer != layer or not overlaps(wire, box):
                    continue
                part = clip(wire, box)
                owners = [name for name, shape in pins.get(layer, []) if name in net_pins]
                if owners:
                    added.setdefault((owners[0], layer), set()).add(part)
                else:
                    kept_obstructions.append((layer, part))

    # Keep on each port the wires that touch its shapes, directly or through each other; the rest are obstructions
    detached = 0
    for (owner, layer), parts in added.items():
        reached = [shape for name, shape in pins.get(layer, []) if name == owner]
        joined = set()
        grown = True
        while grown:
            grown = False
            for part in parts - joined:
                if any(touches(part, shape) for shape in reached):
                    joined.add(part)
                    reached.append(part)
                    grown = True
        for part in parts - joined:
            kept_obstructions.append((layer, part))
            detached += 1
        added[(owner, layer)] = joined

    # Copy the abstract, without the strips, with the wires added to the ports and the obstructions
    kept = []
    in_obs = False
    in_port = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["PORT"]:
            in_port = True
        elif words[:1] == ["END"] and in_port and len(words) == 1:
            in_port = False
        elif in_port and words[:1] == ["LAYER"]:
            kept.append(line)
            indent = line[:len(line) - len(line.lstrip())] + "  "
            for part in sorted(added.pop((pin, words[1]), ())):
                kept.append(indent + "RECT  %.3f %.3f %.3f %.3f ;" % part)
            continue
        elif words[:1] == ["OBS"]:
            in_obs = True
            kept.append(line)
            for layer, part in kept_obstructions:
                kept.append("    LAYER %s ;" % layer)
                kept.append("     RECT  %.3f %.3f %.3f %.3f ;" % part)
            continue
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"]:
            box = tuple(float(value) for value in words[1:5])
            if replaced(box, layer) or split(box, layer):
                continue
        kept.append(line)

    added = {key: parts for key, parts in added.items() if parts}
    if added:
        sys.exit(f"lef_trim: no port on the layer of {len(added)} wires, for example {next(iter(added))}")
    open(target, "w").write("\n".join(kept) + "\n")
    print(f"lef_trim: {strips} obstructions on or near pins replaced by their metal, {cut} of them within the "
          f"edge's band only, "
          f"{len(kept_obstructions) - detached - cut} wires of other nets and {detached} pieces cut off from their "
          f"pins' ports kept as obstructions, {target} written")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: lef_trim.py ABSTRACT.lef EDGE_WIRES.txt OUT.lef")
    main(sys.argv[1], sys.argv[2], sys.argv[3])
