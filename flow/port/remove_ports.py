#!/usr/bin/env python3
"""Copy a flat netlist with some output ports made into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to take off")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"{args.netlist}: no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", flags=re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")
    kept = ", ".join(name for name in names if name not in args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
