#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py  sign-off power sources under the top's bumps
# ==============================================================================

import argparse
import math
import re
import sys


def first_bump(die_edge):
    # Same centring as pdn_top.tcl: the bump grid, 25 um between the two
    # nets, sits in the middle of the die
    span = math.floor((die_edge - 16) / 25) * 25
    return math.floor(10 * (die_edge - span) / 2 + 0.5) / 10


# Each bump's 16 um pad lands on three M9 straps of its net, nine strap
# pairs to about each 50 um bump pitch (pdn_top.tcl)
STRAP_PITCH = 5.556


def sources(net, die_x, die_y):
    offset = 0.0 if net == "VDD" else 25.0
    x0 = first_bump(die_x) + offset
    y0 = first_bump(die_y) + offset
    lines = []
    y = y0
    while y < die_y:
        x = x0
        while x < die_x:
            for strap in (x - STRAP_PITCH, x, x + STRAP_PITCH):
                points = [f'["M9", {strap:7.2f}, {pad:6.1f}]' for pad in (y - 6, y, y + 6)]
                lines.append("    " + ", ".join(points) + ",")
            x += 50
        y += 50
    lines[-1] = lines[-1].rstrip(",")
    return f"sources.{net} = [\n" + "\n".join(lines) + "\n]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.config) as handle:
        text = handle.read()
    updated = text
    for net in ("VDD", "VSS"):
        pattern = re.compile(rf"sources\.{net} = \[\n.*?\n\]", re.S)
        if not pattern.search(updated):
            sys.exit(f"bump_sources: no sources.{net} list in {args.config}")
        updated = pattern.sub(lambda match: sources(net, *args.die), updated)

    if args.check:
        if updated != text:
            sys.exit(f"bump_sources: {args.config} does not match a die of {args.die[0]} x {args.die[1]} um")
        print(f"bump_sources: {args.config} matches the bumps")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)


if __name__ == "__main__":
    main()
