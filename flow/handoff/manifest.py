#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

REVISIONS = ("a0", "b0", "1200")
LEVELS = ("iqc_chain", "iqc_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# Functional core_clk period of each folder, in ps
PERIODS = {"a0": 892.9, "b0": 892.9, "1200": 833.3}


def expected(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


# A view whose head or body is not what its format and level ask for is as
# good as missing. A functional SDC must carry its folder's period, because a
# grade's files written without it read back cleanly at the other period.
def fault(path, level, period):
    name = os.path.basename(path)
    with open(path, "rb") as source:
        head = source.read(1 << 16)
    if name.endswith(".gds"):
        return None if head[:4] == b"\x00\x06\x00\x02" else "no GDS header"
    text = head.decode("utf-8", "replace")
    if name.endswith(".spef"):
        return None if text.startswith("*SPEF") and f'*DESIGN "{level}"' in text else "no SPEF header for the level"
    if name.endswith(".v"):
        return None if re.search(rf"^module {level}\b", text, re.M) else "no module of the level"
    with open(path, encoding="utf-8", errors="replace") as source:
        body = source.read()
    if name.endswith(".lef"):
        return None if f"MACRO {level}\n" in body and "\n  OBS" in body else "no macro of the level"
    if name.endswith(".lib"):
        return None if f'cell ("{level}")' in body else "no cell of the level"
    if name.endswith(".sdc"):
        if "-reference_pin" in body:
            return "a port delay still counts from a pin inside the block"
        if "create_clock" not in body:
            return "no clock"
        if "_func_" in name:
            clock = re.search(r"^create_clock -name core_clk -period ([\d.]+)", body, re.M)
            if not clock or abs(float(clock.group(1)) - period) > 0.05:
                return f"core_clk is not at {period} ps"
        return None
    return None


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off views with size and checksum, and fails on a missing or malformed one.")
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [
        "Howlite-IQC hand-off views",
        "",
        "Each level has one SPEF, because the ASAP7 kit has one extraction rule set,",
        "which serves the slow, typical and fast corners alike.",
        "",
        f"{'file':<44} {'bytes':>12}  sha256",
    ]
    problems = []
    for revision in REVISIONS:
        for level in LEVELS:
            for name in expected(level):
                relative = os.path.join(revision, level, name)
                path = os.path.join(args.folder, relative)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    problems.append(f"{relative}: missing or empty")
                    continue
                problem = fault(path, level, PERIODS[revision])
                if problem:
                    problems.append(f"{relative}: {problem}")
                    continue
                digest = hashlib.sha256()
                with open(path, "rb") as source:
                    for block in iter(lambda: source.read(1 << 20), b""):
                        digest.update(block)
                lines.append(f"{relative:<44} {os.path.getsize(path):>12}  {digest.hexdigest()}")
            folder = os.path.join(args.folder, revision, level)
            extra = sorted(set(os.listdir(folder)) - set(expected(level))) if os.path.isdir(folder) else []
            if extra:
                problems.append(f"{revision}/{level}: files that no rule writes: {', '.join(extra)}")
    if problems:
        for problem in problems:
            print(f"manifest: {problem}")
        sys.exit(f"manifest: {len(problems)} problems, no manifest written")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest: {len(lines) - 6} views listed in {args.out}")


if __name__ == "__main__":
    main()
