#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys

# MACRO PLAN
# Instance prefix, DEF orientation with the pins facing the canyon, and the edge
# that the column stands against ("west", "east" or "" for the middle columns).
MACRO_PLAN = {
    "u_sram_f0": ("FN", "west"),
    "u_sram_f1": ("FN", "west"),
    "u_sram_f2": ("N", ""),
    "u_sram_f3": ("N", ""),
    "u_sram_s": ("FN", ""),
    "u_sram_a": ("FN", ""),
    "u_sram_c": ("N", "east"),
}

# PIN ORDER
# Port groups on the north edge, west to east.
PIN_GROUPS = [
    ("samples in", r"rx_data\[\d+\]|rx_valid"),
    ("sequencer", r"seq_\w+"),
    ("mask", r"avoid_mask\[\d+\]"),
    ("configuration", r"cfg_\w+(\[\d+\])?"),
    ("clock and reset", r"core_clk|core_rst_n"),
    ("status", r"status_\w+(\[\d+\])?"),
    ("peak map", r"peak_map\[\d+\]|peak_any"),
    ("samples out", r"corrected_data\[\d+\]|corrected_valid"),
    ("scan", r"scan_\w+(\[\d+\])?"),
]

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Utilization window of a placed partition: the floor catches a die that has
# outgrown its netlist, the ceiling one that will not route on M2 to M6.
UTILIZATION = (0.45, 0.68)
SPARE_KINDS = ("NAND2", "NOR2", "INV", "AND2", "OR2", "OR4", "NOR4", "AOI22", "OAI22", "XOR2", "AO22", "SDFH")


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|ROWS)\b.*?;\s*$(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    parts = sections(text)
    design["rows"] = [tuple(int(v) for v in m.groups()) for m in
                      re.finditer(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)]

    components = {}
    for record in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x), int(y), orient)
        elif re.search(r"-\s+\S+\s+\S+", record):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", record).groups()
            components[unescape(name)] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for record in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        shapes = []
        for port in re.split(r"\+\s+PORT", record)[1:] or [record]:
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            px, py = int(place.group(2)), int(place.group(3))
            for layer in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                shapes.append((layer.group(1), px + x0, py + y0, px + x1, py + y1))
        pins[unescape(match.group(1))] = {"net": unescape(match.group(2)), "shapes": shapes,
                                          "use": (re.search(r"\+\s+USE\s+(\S+)", record) or [None, "SIGNAL"])[1]}
    design["pins"] = pins

    nets = {}
    for record in parts.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)", record)
        if not match:
            continue
        body = record.split("+ ROUTED")[0]
        nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    design["nets"] = nets

    wires = []
    for record in parts.get("SPECIALNETS", "").split(";"):
        match = re.search(r"-\s+(\S+)", record)
        if not match:
            continue
        net = match.group(1)
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\s+NEW\s|\Z)", record, re.S):
            layer, width, rest = segment.group(1), int(segment.group(2)), segment.group(3)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
            x = y = None
            path = []
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                path.append((x, y))
            wires.append((net, layer, width, path, via.group(1) if via and not via.group(1).startswith("(") else None))
    design["wires"] = wires

    blockages = []
    for record in parts.get("BLOCKAGES", "").split(";"):
        match = re.search(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
        if match:
            blockages.append((match.group(1),) + tuple(int(v) for v in match.groups()[1:]))
    design["blockages"] = blockages
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:14s} {text}")
        if not passed:
            self.failures += 1


def bands(config, height):
    pitch = float(config["band_pitch"])
    band = float(config["band_height"])
    offset = float(config["band_offset"])
    found = []
    y = offset
    while y + band <= height + 1e-6:
        found.append((y, y + band))
        y += pitch
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition to its floorplan and scan targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    config = read_config(args.config)
    design = read_def(args.def_file)
    lefs = args.lef or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "*.lef"))
    sizes = read_lef_sizes(lefs)
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    report = Report()
    components = design["components"]

    # DIE
    expected = (float(config["die_width"]), float(config["die_height"]))
    report.item("die", abs(width - expected[0]) < 1e-3 and abs(height - expected[1]) < 1e-3,
                f"{width:.3f} x {height:.3f} um, {width / height:.2f} to 1 (plan {expected[0]} x {expected[1]})")

    # UTILIZATION
    macro_area = 0.0
    cell_area = 0.0
    spare_area = 0.0
    unknown = set()
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if master.startswith("fakeram"):
            macro_area += w * h
        elif name.startswith("spare_"):
            spare_area += w * h
        elif not master.startswith(("TAPCELL", "FILLER")):
            cell_area += w * h
    utilization = (cell_area + spare_area + macro_area) / (width * height)
    limit_low, limit_high = UTILIZATION
    report.item("utilization", not unknown and limit_low <= utilization <= limit_high,
                f"{100 * utilization:.1f}% of the core (cells {cell_area:.0f}, spares {spare_area:.0f}, macros {macro_area:.0f} um2;"
                f" window {100 * limit_low:.0f} to {100 * limit_high:.0f}%)" + (f"; no LEF size for {sorted(unknown)}" if unknown else ""))

    # MACROS
    halo = float(config["macro_halo"]) * dbu
    macros = {name: value for name, value in components.items() if value[0].startswith("fakeram")}
    row_depth = 2 * sizes["fakeram7_128x64"][1] + float(config.get("tier_gap", 0.0))
    boxes = {}
    problems = []
    for prefix, (orient, edge) in MACRO_PLAN.items():
        matches = [name for name in macros if name.startswith(prefix + ".")]
        if len(matches) != 1:
            problems.append(f"{prefix}: {len(matches)} macros")
            continue
        master, x, y, placed = macros[matches[0]]
        w, h = (v * dbu for v in sizes[master])
        boxes[prefix] = (x, y, x + w, y + h)
        if placed != orient:
            problems.append(f"{prefix} is {placed}, not {orient}")
        if edge == "west" and x != die[0]:
            problems.append(f"{prefix} is not on the west edge")
        if edge == "east" and abs(x + w - die[2]) > 1:
            problems.append(f"{prefix} is not on the east edge")
        if y + h > die[1] + row_depth * dbu + 1:
            problems.append(f"{prefix} reaches above the macro row")
    report.item("macros", not problems and len(macros) == len(MACRO_PLAN),
                "; ".join(problems) if problems else f"{len(macros)} macros in their columns, pins toward the canyons")

    # KEEP-OUTS
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fakeram") or master not in sizes or x is None:
            continue
        w, h = (v * dbu for v in sizes[master])
        for prefix, (bx0, by0, bx1, by1) in boxes.items():
            if x < bx1 + halo and x + w > bx0 - halo and y < by1 + halo and y + h > by0 - halo:
                intruders.append(f"{name} at {prefix}")
                break
    report.item("keep-outs", not intruders,
                f"{len(intruders)} cells inside a macro halo of {config['macro_halo']} um" + (f", such as {intruders[:3]}" if intruders else ""))

    # PINS
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in signal_pins.items():
        if not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if layer != config["pin_layer"] or y1 != die[3]:
            misplaced.append(f"{name} on {layer} at y {y1 / dbu:.3f}")
    report.item("pin side", not misplaced,
                f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} ports on the north edge on {config['pin_layer']}"
                + (f"; {misplaced[:4]}" if misplaced else ""))

    spans = []
    ungrouped = []
    for name, pin in signal_pins.items():
        group = next((index for index, (label, pattern) in enumerate(PIN_GROUPS) if re.fullmatch(pattern, name)), None)
        if group is None:
            ungrouped.append(name)
        elif pin["shapes"]:
            spans.append((group, pin["shapes"][0][1]))
    order_faults = []
    for index in range(len(PIN_GROUPS) - 1):
        west = [x for group, x in spans if group == index]
        east = [x for group, x in spans if group == index + 1]
        if west and east and max(west) >= min(east):
            order_faults.append(f"{PIN_GROUPS[index][0]} overlaps {PIN_GROUPS[index + 1][0]}")
    report.item("pin order", not order_faults and not ungrouped,
                "groups in data-flow order, west to east" if not (order_faults or ungrouped)
                else "; ".join(order_faults + [f"no group for {ungrouped[:4]}"] if ungrouped else order_faults))

    # ROUTING LAYERS
    top_layer = config["signal_layers"].split("-")[1]
    top_index = LAYER_ORDER.index(top_layer)
    high = [f"{net} on {layer}" for net, layer, width, path, via in design["wires"]
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index]
    supply_layers = {shape[0] for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
    supply_ok = supply_layers == {top_layer}
    report.item("layers", not high and supply_ok,
                f"no supply or signal metal above {top_layer}; supply pins on {sorted(supply_layers) or 'none'}"
                + (f"; {high[:3]}" if high else ""))

    # M6 BANDS
    band_rects = bands(config, height)
    in_band = []
    for net, layer, width, path, via in design["wires"]:
        for index in range(len(path)):
            x, y = path[index]
            if layer == "M6" and index + 1 < len(path):
                y_low, y_high = y - width / 2, y + width / 2
            elif via and "M6" in via.upper():
                y_low = y_high = y
            else:
                continue
            for low, high_edge in band_rects:
                if y_high > low * dbu and y_low < high_edge * dbu:
                    in_band.append(f"{net} at y {y / dbu:.2f}")
    blocked = {(b[2], b[4]) for b in design["blockages"] if b[0] == "M6" and b[1] <= die[0] and b[3] >= die[2]}
    missing = [(low, high_edge) for low, high_edge in band_rects
               if (round(low * dbu), round(high_edge * dbu)) not in blocked]
    share = sum(high_edge - low for low, high_edge in band_rects) / height
    report.item("M6 bands", not in_band and not missing and len(band_rects) > 0,
                f"{len(band_rects)} full-width bands, {100 * share:.1f}% of the height, free of partition metal and blocked"
                + (f"; metal in bands: {in_band[:3]}" if in_band else "") + (f"; unblocked: {missing[:3]}" if missing else ""))

    # SCAN CHAINS
    load_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            load_of[(inst, pin)] = net
    def reach(net, pin_kind):
        """Instances whose pin of this kind the net reaches, directly or through buffers and inverters."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin_name in design["nets"].get(current, []):
                master = components.get(inst, ("",))[0]
                if pin_name == pin_kind:
                    found.append(inst)
                elif pin_name == "A" and re.match(r"(BUF|INV|HB)", master):
                    pending.append(load_of.get((inst, "Y")))
            if pin_kind == "PIN":
                found.extend(p for i, p in design["nets"].get(current, []) if i == "PIN")
        return found

    plain = [name for name, (master, *_) in components.items() if master.startswith("DFFHQN")]
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    chains = int(config["scan_chains"])
    seen = set()
    chain_faults = []
    lengths = []
    for chain in range(chains):
        pin = design["pins"].get(f"scan_in[{chain}]")
        if not pin:
            chain_faults.append(f"no scan_in[{chain}]")
            continue
        net = pin["net"]
        order = []
        while True:
            loads = reach(net, "SI")
            if len(loads) != 1:
                if len(loads) > 1:
                    chain_faults.append(f"chain {chain} branches at {net}")
                break
            flop = loads[0]
            if flop in seen:
                chain_faults.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = load_of.get((flop, "QN"))
            if net is None:
                break
        lengths.append(len(order))
        if not order:
            chain_faults.append(f"chain {chain} is empty")
            continue
        if re.search(r"\.meta(\$|$)", order[-1]):
            chain_faults.append(f"chain {chain} ends on synchronizer stage {order[-1]}")
        out_pin = f"scan_out[{chain}]"
        reached = out_pin in reach(net, "PIN")
        if not reached:
            chain_faults.append(f"chain {chain} does not reach {out_pin}")
    off_chain = scan_flops - seen
    spread = (max(lengths) - min(lengths)) if lengths else 0
    report.item("scan", not chain_faults and not off_chain and not plain and spread <= max(2, 0.02 * max(lengths or [0])),
                f"{chains} chains of {lengths} flops; {len(off_chain)} scan flops off the chains, {len(plain)} plain flops left"
                + (f"; {chain_faults[:3]}" if chain_faults else ""))

    # SPARES
    groups = {}
    for name, (master, x, y, orient) in components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match and x is not None:
            groups.setdefault(match.group(1), []).append((master, x, y))
    incomplete = [group for group, cells in groups.items()
                  if not all(any(master.startswith(kind) for master, *_ in cells) for kind in SPARE_KINDS)]
    centres = [(sum(x for _, x, _ in cells) / len(cells), sum(y for _, _, y in cells) / len(cells)) for cells in groups.values()]
    reach = float(config["spare_reach"]) * dbu
    far = 0
    worst = 0.0
    for rx, ry, count, _, step, _ in design["rows"]:
        for index in range(0, count, max(1, int(dbu / step))):
            px = rx + index * step
            nearest = min((math.hypot(px - cx, ry - cy) for cx, cy in centres), default=float("inf"))
            worst = max(worst, nearest)
            far += nearest > reach
    share = spare_area / (cell_area + spare_area) if cell_area else 0.0
    report.item("spares", groups and not incomplete and far == 0 and share >= 0.02,
                f"{len(groups)} groups, {100 * share:.2f}% of the cell area (at least 2), farthest row position"
                f" {worst / dbu:.1f} um from a group (at most {config['spare_reach']})"
                + (f"; incomplete groups {incomplete[:3]}" if incomplete else ""))

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} of the floorplan and scan targets missed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
