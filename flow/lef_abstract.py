import re
import sys


def fail(message):
    sys.exit(f"abstract: {message}")


def add_options(parser, apron_help):
    parser.add_argument("lef")
    parser.add_argument("--clearance", type=float, default=0.036, help="um from a pin's centre line to the obstruction beside it")
    parser.add_argument("--rule-width", type=float, default=0.024, help="um; the width that spacing rules take for the obstruction")
    parser.add_argument("--apron", type=float, default=0.1, help=apron_help)
    parser.add_argument("--out", required=True)


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        fail(f"{path} has no SIZE")
    return text, float(size.group(1)), float(size.group(2))


def layer_obstruction(obstruction, layer, path):
    """The single RECT of the layer in the OBS section."""
    pattern = r"(\n    LAYER " + re.escape(layer) + r" ;\n)     RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\n"
    found = re.search(pattern, obstruction)
    if not found:
        fail(f"{path} has no single {layer} obstruction")
    return found


def between_tracks(centres, first, last, clearance):
    """Spans from first to last that stay closed beside the tracks at the sorted centres."""
    spans = []
    left = first
    for centre in centres:
        if centre - clearance > left:
            spans.append((left, centre - clearance))
        left = centre + clearance
    if left < last:
        spans.append((left, last))
    return spans


def close_layer(obstruction, found, layer, rule_width, boxes):
    """The OBS section with the layer's RECT replaced by the boxes."""
    lines = "".join("     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*box) for box in boxes)
    header = f"\n    LAYER {layer} DESIGNRULEWIDTH {rule_width} ;\n"
    return obstruction[:found.start()] + header + lines + obstruction[found.end():]
