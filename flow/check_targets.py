#!/usr/bin/env python3
"""Hold the built layouts to the specification's targets that the sign-off does not measure."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# TARGETS
SLVT_SHARE_PCT = 28.0
START_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0   # percentage points
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 12.0
IR_DROP_PCT = 3.0             # per rail, both levels together

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PARTITION = "arda_port"
BANK = "fakeram_256x128"


class Missing(Exception):
    pass


def need(path):
    if not path or not Path(path).is_file():
        raise Missing(f"{path}: missing")
    return path


def read_sizes(paths):
    sizes, sites = {}, {}
    for path in paths:
        text = Path(need(path)).read_text()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_def(path):
    """Die, rows and components of a DEF, read line by line, since a top with its fillers runs to millions."""
    units, die, rows, components = None, None, [], {}
    section = None
    with open(need(path)) as lines:
        for line in lines:
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                                 line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    location = (int(x) / units, int(y) / units) if x is not None else None
                    components[name] = (master, location, orientation)
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) / units for value in re.findall(r"-?\d+", line)]
                die = values[:4]
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((fields[2], int(fields[7]), int(fields[9])))
            elif line.startswith("COMPONENTS"):
                section = "COMPONENTS"
    if units is None or die is None or not components:
        raise Missing(f"{path}: no units, die or components")
    return {"die": die, "rows": rows, "components": components}


def logic_cells(layout):
    return [master for master, _, _ in layout["components"].values()
            if STANDARD_CELL.search(master) and not PHYSICAL.match(master)]


def slvt(masters):
    return sum(1 for master in masters if master.endswith("_ASAP7_75t_SL")), len(masters)


def box(component, sizes):
    master, location, orientation = component
    if location is None:
        raise Missing(f"{master} is not placed")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return location[0], location[1], location[0] + width, location[1] + height


results = []


def report(name, figure, limit, passed):
    results.append(passed)
    print(f"{name}: {figure} (limit {limit}): {'pass' if passed else 'FAIL'}")


# SLVT SHARE
def check_slvt(port, top):
    port_slvt, port_cells = slvt(logic_cells(port))
    top_slvt, top_cells = slvt(logic_cells(top))
    copies = sum(1 for master, _, _ in top["components"].values() if master == PARTITION)
    if copies == 0:
        raise Missing("the top holds no partition")
    for name, count, total in (("SLVT share, partition", port_slvt, port_cells),
                               ("SLVT share, top's own cells", top_slvt, top_cells),
                               (f"SLVT share, {copies} partitions and top", copies * port_slvt + top_slvt,
                                copies * port_cells + top_cells)):
        share = 100.0 * count / total
        report(name, f"{share:.2f}% ({count:,} of {total:,} cells)", f"{SLVT_SHARE_PCT:g}%", share <= SLVT_SHARE_PCT)


# PARTITION FLOORPLAN
def check_partition(floorplan, final, sizes, sites):
    core = sum(count_x * count_y * sites[site][0] * sites[site][1] for site, count_x, count_y in floorplan["rows"])
    if not core:
        raise Missing("the partition's floorplan has no rows")
    area = sum(sizes[master][0] * sizes[master][1] for master in logic_cells(floorplan))
    utilization = 100.0 * area / core
    report("partition start utilization", f"{utilization:.2f}% ({area:.0f} of {core:.0f} um2)",
           f"{START_UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g}%",
           abs(utilization - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE)
    left, bottom, right, top = final["die"]
    ratio = (right - left) / (top - bottom)
    report("partition outline", f"{right - left:.3f} x {top - bottom:.3f} um, {ratio:.3f}:1",
           f"{ASPECT_RATIO:g}:1 +- {ASPECT_TOLERANCE:g}", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE)


# TOP CHANNELS
def check_channels(top, sizes):
    middle = (top["die"][1] + top["die"][3]) / 2
    partitions = {name: box(component, sizes) for name, component in top["components"].items()
                  if component[0] == PARTITION}
    banks = [box(component, sizes) for component in top["components"].values() if component[0] == BANK]
    if not partitions or not banks:
        raise Missing("the top holds no partition or no bank")
    between, to_band = [], []
    for north in (True, False):
        row = sorted((outline[0], name) for name, outline in partitions.items()
                     if ((outline[1] + outline[3]) / 2 > middle) == north)
        for (_, west), (_, east) in zip(row, row[1:]):
            between.append((partitions[east][0] - partitions[west][2], f"{west} to {east}"))
        band = [bank for bank in banks if ((bank[1] + bank[3]) / 2 > middle) == north]
        if not band:
            raise Missing(f"the {'north' if north else 'south'} bank row is empty")
        edge = max(bank[3] for bank in band) if north else min(bank[1] for bank in band)
        for _, name in row:
            outline = partitions[name]
            gap = outline[1] - edge if north else edge - outline[3]
            to_band.append((gap, f"{name} to the band"))
    for name, channels in (("top channels between partitions", between),
                           ("top channels from partition to band", to_band)):
        if not channels:
            raise Missing(f"{name}: none found")
        widest, narrowest = max(channels), min(channels)
        report(name, f"{len(channels)} channels, widest {widest[0]:.3f} um ({widest[1]}), narrowest "
               f"{narrowest[0]:.3f} um ({narrowest[1]})", f"0 to {CHANNEL_UM:g} um",
               widest[0] <= CHANNEL_UM and narrowest[0] >= 0)


# IR DROP
def check_ir(reports, limits):
    figures = []
    for level, path in reports:
        data = json.loads(Path(need(path)).read_text())
        figure = data.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            status = data.get("checks", {}).get("ir", {}).get("status", "not run")
            raise Missing(f"{path}: no ir_drop_pct (the ir check: {status})")
        share = tomllib.loads(Path(need(limits[level])).read_text())["limits"]["ir_drop_pct"]
        figures.append((level, figure, share))
    total = sum(figure for _, figure, _ in figures)
    parts = " + ".join(f"{level} {figure:.3f}% (share {share:g}%)" for level, figure, share in figures)
    report("static IR drop of both levels", f"{parts} = {total:.3f}%", f"{IR_DROP_PCT:g}%", total <= IR_DROP_PCT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-floorplan", required=True, help="the partition's DEF after the floorplan")
    parser.add_argument("--port-def", required=True, help="the partition's final DEF")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, bank and partition LEF")
    parser.add_argument("--port-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--port-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    args = parser.parse_args()

    failures = 0
    try:
        sizes, sites = read_sizes(args.lef)
        port = read_def(args.port_def)
        top = read_def(args.top_def)
    except Missing as missing:
        print(f"FAIL {missing}")
        return 1
    checks = [
        lambda: check_slvt(port, top),
        lambda: check_partition(read_def(args.port_floorplan), port, sizes, sites),
        lambda: check_channels(top, sizes),
        lambda: check_ir([("partition", args.port_report), ("top", args.top_report)],
                         {"partition": args.port_limits, "top": args.top_limits}),
    ]
    for check in checks:
        try:
            check()
        except Missing as missing:
            print(f"FAIL {missing}")
            failures += 1
        except KeyError as name:
            print(f"FAIL no size or limit for {name}")
            failures += 1
    failures += results.count(False)
    print(f"targets: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
