#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from lef_abstract import add_options, between_tracks, close_layer, fail, layer_obstruction, read_abstract  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Opens the partition abstract's M5 obstruction over the pins of its pin edge, so that the top can reach them.")
    add_options(parser, "um of the layer kept closed past the obstruction on the north and south edges")
    parser.add_argument("--layer", default="M5")
    args = parser.parse_args()

    text, width, height = read_abstract(args.lef)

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
        fail(f"no {args.layer} pin ends on the top edge of {args.lef}")
    centres.sort()

    # OBSTRUCTION
    # Below the pins the layer stays closed. From the pins' lower end up, it
    # is closed between the pins and left open along each pin's own track.
    # Beside a pin the partition has only signal wires of the least width, and
    # its supply pairs keep a track clear of every pin, so the obstruction is
    # given the least width for spacing. As one wide shape it would ask for
    # the wide-metal spacing and close the pin's own track.
    start = text.index("\n  OBS")
    obstruction = text[start:]
    found = layer_obstruction(obstruction, args.layer, args.lef)
    # The supply vias on the north and south edges reach past the outline,
    # 23 nm on M5, as far as the obstruction does. The router ends a wire's
    # via enclosure flush with an obstruction, so the layer is closed 100 nm
    # further out on both edges: the deck's 40 nm between line ends, and the
    # enclosure of a via on the nearest M6 track.
    low, high = float(found.group(3)), float(found.group(5))
    outer = high + args.apron
    rects = [(0.0, low - args.apron, width, bottom)]
    rects += [(x0, bottom, x1, outer) for x0, x1 in between_tracks(centres, 0.0, width, args.clearance)]
    obstruction = close_layer(obstruction, found, args.layer, args.rule_width, rects)

    with open(args.out, "w") as out:
        out.write(text[:start] + obstruction)
    print(f"abstract: {args.layer} open over {len(centres)} pins from y = {bottom:.3f} um, {len(rects)} obstructions")


if __name__ == "__main__":
    main()
