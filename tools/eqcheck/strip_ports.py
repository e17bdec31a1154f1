#!/usr/bin/env python3

import re
import sys


def main():
    top, ports, source, target = sys.argv[1], sys.argv[2].split(","), sys.argv[3], sys.argv[4]
    text = open(source).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"strip_ports: no module {top} in {source}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {missing}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    open(target, "w").write(text[:start.end()] + kept + body)


if __name__ == "__main__":
    main()
