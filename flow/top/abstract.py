#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Opens the partition abstract's M5 obstruction over the pins of its pin edge, so that the top can reach them.")
    parser.add_argument("lef")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--clearance", type=float, default=0.036, help="um from a pin's centre line to the obstruction beside it")
    parser.add_argument("--rule-width", type=float, default=0.024, help="um; the width that spacing rules take for the obstruction")
    parser.add_argument("--apron", type=float, default=0.1, help="um of the layer kept closed past the obstruction on the north and south edges")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        sys.exit(f"abstract: {args.lef} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # PINS ON THE EDGE
    # Pins on the layer that end on the top edge, by the x of their centre
    # line, and the lowest point that any of them reaches.
    centres = []
    bottom = height
    for body in re.findall(r"\n  PIN .*?\n  END ", text, re.S):
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", body):
            if layer != args.layer:
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                if abs(float(y1) - height) < 1e-6:
                    centres.append((float(x0) + float(x1)) / 2)
                    bottom = min(bottom, float(y0))
    if not centres:
        sys.exit(f"abstract: no {args.layer} pin ends on the top edge of {args.lef}")
    centres.sort()

    # OBSTRUCTION
    # Below the pins the layer stays closed. From the pins' lower end up, it
    # is closed between the pins and left open along each pin's own track.
    # Beside a pin the partition has only signal wires of the least width, and
    # its supply pairs keep a track clear of every pin, so the obstruction is
    # given the least width for spacing. As one wide shape it would ask for
    # the wide-metal spacing and close the pin's own track.
    pattern = re.compile(r"(\n    LAYER " + re.escape(args.layer) + r" ;\n)     RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\n")
    found = pattern.search(text[text.index("\n  OBS"):])
    if not found:
        sys.exit(f"abstract: {args.lef} has no single {args.layer} obstruction")
    # The supply vias on the north and south edges reach past the outline,
    # 23 nm on M5, as far as the obstruction does. The router ends a wire's
    # via enclosure flush with an obstruction, so the layer is closed 100 nm
    # further out on both edges: the deck's 40 nm between line ends, and the
    # enclosure of a via on the nearest M6 track.
    low, high = float(found.group(3)), float(found.group(5))
    outer = high + args.apron
    rects = [(0.0, low - args.apron, width, bottom)]
    left = 0.0
    for centre in centres:
        if centre - args.clearance > left:
            rects.append((left, bottom, centre - args.clearance, outer))
        left = centre + args.clearance
    if left < width:
        rects.append((left, bottom, width, outer))
    lines = "".join(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in rects)
    header = f"\n    LAYER {args.layer} DESIGNRULEWIDTH {args.rule_width} ;\n"
    start = text.index("\n  OBS")
    obstruction = text[start:]
    obstruction = pattern.sub(lambda match: header + lines, obstruction, count=1)
    with open(args.out, "w") as out:
        out.write(text[:start] + obstruction)
    print(f"abstract: {args.layer} open over {len(centres)} pins from y = {bottom:.3f} um, {len(rects)} obstructions")


if __name__ == "__main__":
    main()
