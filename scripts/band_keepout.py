#!/usr/bin/env python3
"""Blockages that keep a partition ECO's wires from closing the abstract over
the frozen top's wires.

The partition's abstract merges each layer's shapes that lie closer than
twice the growth of its writer (a factor of the layer's pitch), so a new
wire near a top wire that crosses the partition through a gap can fill the
gap. Inside that reach around each top wire, the places that the base
abstract leaves free are blocked, kept two pitches away from the base
abstract's blockages and pins, in which the partition's own wires lie. Cut shapes of the
top are blocked as drawn.
"""
import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"FAIL {message}")


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    routing = False
    with open(tech_lef) as stream:
        for line in stream:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                routing = False
                continue
            if layer is None:
                continue
            if re.match(r"\s*TYPE\s+ROUTING\s*;", line):
                routing = True
            match = re.match(r"\s*PITCH\s+([0-9.]+)(?:\s+([0-9.]+))?\s*;", line)
            if match and routing and layer not in pitches:
                pitches[layer] = max(float(value) for value in match.groups() if value)
            if re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
                layer = None
    if not pitches:
        fail(f"{tech_lef}: no routing layer pitch")
    return pitches


def read_abstract(abstract, dbu):
    """Each layer's shapes of the abstract, blockages and pins together."""
    regions = {}
    section = None
    layer = None
    with open(abstract) as stream:
        for line in stream:
            if re.match(r"\s*(OBS|PORT)\s*$", line):
                section = line.split()[0]
                continue
            if section and re.match(r"\s*END\s*$", line):
                section = None
                continue
            if not section:
                continue
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in match.groups())
                regions.setdefault(layer, kdb.Region()).insert(kdb.Box(x0, y0, x1, y1))
                continue
            if line.strip():
                fail(f"{abstract}: unparsed line in {section}: {line.strip()}")
    if not regions:
        fail(f"{abstract}: no blockage or pin")
    return regions


def read_wires(path):
    wires = {}
    frame = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not all(re.fullmatch(r"-?[0-9]+", value) for value in fields[1:]):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            x0, y0, x1, y1 = (int(value) for value in fields[1:])
            if fields[0] == "frame":
                frame = kdb.Box(x0, y0, x1, y1)
                continue
            wires.setdefault(fields[0], kdb.Region()).insert(kdb.Box(x0, y0, x1, y1))
    if frame is None:
        fail(f"{path}: no frame")
    if not wires:
        fail(f"{path}: no wire of the top")
    return frame, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True, help="the top's shapes in the partition's frame")
    parser.add_argument("--abstract", required=True, help="the base partition's abstract LEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--bloat-factor", type=int, default=10, help="the abstract writer's growth, in pitches")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pitches = read_pitches(args.tech_lef)
    abstract = read_abstract(args.abstract, args.dbu)
    frame, wires = read_wires(args.wires)

    lines = []
    for layer in sorted(wires):
        shapes = wires[layer].merged()
        if layer in pitches:
            pitch = round(pitches[layer] * args.dbu)
            reach = 2 * args.bloat_factor * pitch + pitch
            base = abstract.get(layer, kdb.Region()).merged()
            keepout = shapes.sized(reach) - base.sized(2 * pitch)
            keepout = keepout + shapes
        else:
            keepout = shapes
        count = 0
        keepout = keepout & kdb.Region(frame)
        for polygon in keepout.merged().decompose_trapezoids_to_region(0).each():
            box = polygon.bbox()
            if polygon.area() != box.area():
                fail(f"{layer}: a blockage is not a rectangle: {polygon}")
            lines.append(f"{layer} {box.left} {box.bottom} {box.right} {box.top}")
            count += 1
        print(f"{layer}: {shapes.count()} shapes of the top, {count} blockages")

    with open(args.out, "w") as stream:
        stream.write("# written by scripts/band_keepout.py: layer and box in database units\n")
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
