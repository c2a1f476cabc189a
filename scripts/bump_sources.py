#!/usr/bin/env python3
import sys

# die and keep-out, as in the floorplan
die_width = 512.784
die_height = 256.40
keepout = (241.392, 0.0, 271.392, 25.0)

# bump map: columns alternate VSS and VDD, symmetric about the die's middle
column_pitch = 26.0
columns = 20
row_pitch = 50.0
rows = 5
pad = 16.0
points = 5


def bumps():
    first_column = (die_width - (columns - 1) * column_pitch) / 2
    first_row = (die_height - (rows - 1) * row_pitch) / 2
    for column in range(columns):
        x = round(first_column + column * column_pitch, 3)
        net = "VSS" if column % 2 == 0 else "VDD"
        for row in range(rows):
            y = round(first_row + row * row_pitch, 3)
            yield net, x, y


def over_keepout(x, y):
    x0, y0, x1, y1 = keepout
    return x + pad / 2 > x0 and x - pad / 2 < x1 and y - pad / 2 < y1


def main():
    sites = {"VDD": [], "VSS": []}
    skipped = []
    for net, x, y in bumps():
        if over_keepout(x, y):
            skipped.append((net, x, y))
            continue
        step = pad / (points - 1)
        sites[net].append([(x, round(y - pad / 2 + index * step, 3)) for index in range(points)])

    lines = ["# supply bumps",
             f"# written by scripts/bump_sources.py. Each bump is a {pad:g} um pad on its M9",
             f"# strap, given as {points} points along the strap from one edge of the pad to the other."]
    for net, x, y in skipped:
        lines.append(f"# no {net} bump at ({x:g}, {y:g}), whose pad would cover the PLL keep-out")
    lines.append("[power]")
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for pad_points in sites[net]:
            lines.append("  " + ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in pad_points) + ",")
        lines.append("]")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
