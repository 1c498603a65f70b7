#!/usr/bin/env python3
"""usage: strip_ports.py NETLIST COPY PORT..

Copies a flat netlist with the named output ports of its top turned into inner wires.
"""

import re
import sys


def strip(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("strip_ports: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"strip_ports: {port} is not a port of the top")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"strip_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
