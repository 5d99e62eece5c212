#!/usr/bin/env python3
"""Placed cells of a DEF: standard cells with logic, apart from fillers, taps, decaps and macros."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Cells without signal pins, which the count leaves out
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
# Kinds for --kinds, in the order they are tried
KINDS = (("hold cells", r"^HB"), ("buffers", r"^BUF"), ("inverters", r"^INV"), ("clock gates", r"^ICG"),
         ("AO32", r"^AO32x"), ("flops", r"^(DFF|SDF|ASYNC_DFF)"), ("latches", r"^(DLL|DHL)"))


class Unreadable(Exception):
    pass


def count(path):
    masters = Counter()
    declared, in_components = None, False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            if not in_components:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    in_components = True
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise Unreadable(f"{path}:{number}: component without a master")
                masters[words[2]] += 1
        else:
            raise Unreadable(f"{path}: no component section" if declared is None else f"{path}: components do not end")
    if sum(masters.values()) != declared:
        raise Unreadable(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", type=Path)
    parser.add_argument("--kinds", action="store_true", help="also count the placed cells by kind")
    args = parser.parse_args()

    try:
        for path in args.defs:
            if not path.is_file():
                raise Unreadable(f"{path}: missing")
            masters = count(path)
            groups = Counter()
            macros = Counter()
            for master, number in masters.items():
                if not KIT_CELL.search(master):
                    macros[master] += number
                elif master.startswith(PHYSICAL):
                    groups[master.split("_")[0].rstrip("0123456789xp")] += number
                else:
                    groups["cells"] += number
                    if FLOP.match(master):
                        groups["flops"] += number
                    elif LATCH.match(master):
                        groups["latches"] += number
            print(f"{path}: {sum(masters.values())} components")
            print(f"  placed cells {groups['cells']} (flops {groups['flops']}, latches {groups['latches']})")
            print("  left out: " + ", ".join(f"{name} {groups[name]}" for name in PHYSICAL)
                  + "".join(f", {name} {number}" for name, number in sorted(macros.items())))
            if args.kinds:
                kinds = Counter()
                for master, number in masters.items():
                    if KIT_CELL.search(master) and not master.startswith(PHYSICAL):
                        kind = next((name for name, pattern in KINDS if re.match(pattern, master)), "other logic")
                        kinds[kind] += number
                print("  by kind: " + ", ".join(f"{name} {kinds[name]}" for name, _ in KINDS + (("other logic", ""),)))
    except Unreadable as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
