#!/usr/bin/env python3
import argparse

# CHIP GRID
# M9 straps of each rail every 50 um, VSS at 13.58 um and VDD at 38.58 um from the die's origin, in both
# directions (M8 likewise). Each rail's bumps sit on the crossings of its own M8 and M9 straps.
STRAP_PITCH = 50.0
FIRST_STRAP = {"VSS": 13.58, "VDD": 38.58}
PAD = 16.0
POINT_STEP = 2.0


def feed_points(net, die_width, die_height):
    first = FIRST_STRAP[net]
    points = []
    x = first
    while x < die_width:
        y = first
        while y < die_height:
            offset = -PAD / 2
            while offset <= PAD / 2 + 1e-9:
                point_y = y + offset
                if 0.0 <= point_y <= die_height:
                    points.append(("M9", round(x, 3), round(point_y, 3)))
                offset += POINT_STEP
            y += STRAP_PITCH
        x += STRAP_PITCH
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, default=[239.760, 199.800])
    args = parser.parse_args()
    for net in ("VDD", "VSS"):
        points = feed_points(net, *args.die)
        text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()
