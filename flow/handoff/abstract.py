#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from lef_abstract import add_options, between_tracks, close_layer, fail, layer_obstruction, read_abstract  # noqa: E402


def read_pins(text, width, height):
    """Signal pin rectangles that touch the outline, as {layer: [(edge, rect)]}."""
    pins = defaultdict(list)
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                x0, y0, x1, y1 = map(float, rect)
                edges = [edge for edge, touch in (("W", x0 <= 1e-6), ("E", abs(x1 - width) < 1e-6),
                                                  ("S", y0 <= 1e-6), ("N", abs(y1 - height) < 1e-6)) if touch]
                if len(edges) != 1:
                    fail(f"pin {name} on {layer} touches {len(edges)} edges")
                pins[layer].append((edges[0], name, (x0, y0, x1, y1)))
    return pins


def read_metal(path, layers, wire_half, via_reach, directions):
    """Wires and via landings of every net on the given layers, as
    {layer: [(net, wide, x0, y0, x1, y1)]} in um, and the net of each pin. A
    landing is taken as a wire of the least width that reaches via_reach along
    the layer's direction."""
    metal = defaultdict(list)
    port_nets = {}
    scale = None
    section = None
    net = None
    element = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s*(\d+)?[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)(\S*)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif re.match(r"(PINS|SPECIALNETS|NETS) \d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            if section == "PINS":
                pin = re.match(r"- (\S+) \+ NET (\S+)", stripped)
                if pin:
                    port_nets[pin.group(1).replace("\\", "")] = pin.group(2)
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
            for found in element.finditer(stripped):
                layer, width, points, via = found.groups()
                xs, ys = [], []
                x = y = None
                for px, py in point.findall(points):
                    x = x if px == "*" else int(px) / scale
                    y = y if py == "*" else int(py) / scale
                    xs.append(x)
                    ys.append(y)
                if layer in layers:
                    half = int(width) / scale / 2 if width else wire_half
                    metal[layer].append((net, half > wire_half + 1e-6, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
                # A via at the element's end lands on this layer and the next.
                if re.search("via", via, re.I):
                    for name in (layer, f"M{int(layer[1:]) + 1}"):
                        if name in layers:
                            reach_x, reach_y = (via_reach, wire_half) if directions[name] == "HORIZONTAL" else (wire_half, via_reach)
                            metal[name].append((net, False, xs[-1] - reach_x, ys[-1] - reach_y, xs[-1] + reach_x, ys[-1] + reach_y))
    if scale is None:
        fail(f"{path} has no units")
    return metal, port_nets


def main():
    parser = argparse.ArgumentParser(description="Opens the top abstract's obstruction along the track of each pin on the outline, so that a router outside can reach the pins.")
    add_options(parser, "um of the layer kept closed past the obstruction where it reaches past the outline")
    parser.add_argument("--def", dest="def_file", required=True, help="the finished layout, whose metal beside the opened tracks is checked")
    parser.add_argument("--wide-spacing", type=float, default=0.072, help="um that wide metal keeps from a wire on the opened track")
    parser.add_argument("--via-reach", type=float, default=0.04, help="um that a via landing reaches from its centre")
    args = parser.parse_args()

    text, width, height = read_abstract(args.lef)
    pins = read_pins(text, width, height)
    if not pins:
        fail(f"no signal pin of {args.lef} touches the outline")
    start = text.index("\n  OBS")
    obstruction = text[start:]

    # OPEN TRACKS
    # On each pin layer the pins' band along their edge is closed between the
    # pins and open along each pin's own track, from the deepest pin end out.
    # The rest of the layer stays closed, as does the apron past the outline.
    slots = defaultdict(list)
    for layer, found in sorted(pins.items()):
        edges = {edge for edge, _, _ in found}
        if edges & {"N", "S"} and edges & {"W", "E"}:
            fail(f"{layer} has pins on crossing edges {sorted(edges)}")
        match = layer_obstruction(obstruction, layer, args.lef)
        low = [float(match.group(2)), float(match.group(3))]
        high = [float(match.group(4)), float(match.group(5))]
        if low[0] < -1e-6:
            low[0] -= args.apron
        if low[1] < -1e-6:
            low[1] -= args.apron
        if high[0] > width + 1e-6:
            high[0] += args.apron
        if high[1] > height + 1e-6:
            high[1] += args.apron

        # Along north and south edges the tracks run in y, along west and east in x.
        across = 0 if edges & {"N", "S"} else 1
        along = 1 - across
        rects = []
        bands = {}
        for edge in sorted(edges):
            on_edge = [(name, rect) for e, name, rect in found if e == edge]
            if edge == "N":
                span = (min(rect[1] for _, rect in on_edge), high[1])
            elif edge == "S":
                span = (low[1], max(rect[3] for _, rect in on_edge))
            elif edge == "W":
                span = (low[0], max(rect[2] for _, rect in on_edge))
            else:
                span = (min(rect[0] for _, rect in on_edge), high[0])
            bands[edge] = span
            tracks = sorted((round((rect[across] + rect[across + 2]) / 2, 4), name) for name, rect in on_edge)
            slots[layer] += [(edge, name, centre, span, across) for centre, name in tracks]
            closed = between_tracks([centre for centre, _ in tracks], low[across], high[across], args.clearance)
            rects += [(across, first, last, span) for first, last in closed]
        inner_low = max([bands[e][1] for e in bands if e in ("S", "W")], default=low[along])
        inner_high = min([bands[e][0] for e in bands if e in ("N", "E")], default=high[along])
        rects.append((across, low[across], high[across], (inner_low, inner_high)))

        boxes = []
        for axis, first, last, (start_along, end_along) in rects:
            if axis == 0:
                boxes.append((first, start_along, last, end_along))
            else:
                boxes.append((start_along, first, end_along, last))
        obstruction = close_layer(obstruction, match, layer, args.rule_width, boxes)
        print(f"abstract: {layer} open along {len(slots[layer])} pin tracks on edges {''.join(sorted(edges))}, {len(boxes)} obstructions")

    # METAL BESIDE THE OPEN TRACKS
    # A wire on an opened track keeps the least spacing from the obstruction
    # beside it, so no metal of another net may lie in the track's opening, and
    # no wide metal within the wide spacing of the wire.
    directions = {layer: ("VERTICAL" if across == 0 else "HORIZONTAL") for layer, layer_slots in slots.items() for *_, across in layer_slots}
    metal, port_nets = read_metal(args.def_file, set(slots), args.rule_width / 2, args.via_reach, directions)
    # Only metal in an edge's band can come near its tracks.
    for layer, layer_slots in slots.items():
        for edge, _, _, (start_along, end_along), across in layer_slots:
            if (layer, edge) in metal:
                continue
            along = 1 - across
            metal[(layer, edge)] = [shape for shape in metal.get(layer, [])
                                    if shape[2 + along + 2] > start_along - 1 and shape[2 + along] < end_along + 1]
    faults = []
    for layer, layer_slots in slots.items():
        for edge, name, centre, (start_along, end_along), across in layer_slots:
            along = 1 - across
            own = port_nets.get(name.replace("\\", ""))
            if own is None:
                fail(f"the layout has no pin {name}")
            for net, wide, *box in metal.get((layer, edge), []):
                if net == own:
                    continue
                # Coordinates are compared to the nanometre, so that metal on
                # the next track, which ends exactly at the opening, is not
                # counted inside it.
                reach = args.clearance + (args.wide_spacing - args.rule_width if wide else 0.0)
                if round(box[across + 2] - (centre - reach), 3) <= 0 or round(box[across] - (centre + reach), 3) >= 0:
                    continue
                if round(box[along + 2] - start_along, 3) <= 0 or round(box[along] - end_along, 3) >= 0:
                    continue
                faults.append(f"{layer} track of {name} on the {edge} edge: net {net} at ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")
    if faults:
        for fault in faults[:20]:
            print(f"abstract: {fault}")
        fail(f"{len(faults)} shapes of other nets beside the opened tracks; the abstract is not written")

    with open(args.out, "w") as out:
        out.write(text[:start] + obstruction)
    print(f"abstract: {sum(len(s) for s in slots.values())} pin tracks open, no other metal beside them in {args.def_file}")


if __name__ == "__main__":
    main()
