#!/usr/bin/env python3
"""Idle-to-full-load standard-cell power of the whole chip, from the sign-off's power figures of both levels.

The full-load figures are those of each level's whole sign-off, on the sustained workload's throughput window. The
idle ones come from a power run of the same layout on the idle run, with every port disabled, over its idle window.
Standard-cell power is a level's power less its macros and pads; the chip's is the top's own plus one partition's
times the number of partitions. The specification (Targets) allows the idle figure 15% of full load.
"""

import argparse
import json
import sys
from pathlib import Path

IDLE_LIMIT_PCT = 15.0
PARTITIONS = 8
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")


class Missing(Exception):
    pass


def standard_cell_mw(path, run):
    """A level's standard-cell power in one report, and the run that the power check names."""
    if not Path(path).is_file():
        raise Missing(f"{path}: missing")
    report = json.loads(Path(path).read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        raise Missing(f"{path}: no power check")
    if power.get("status") != "pass":
        raise Missing(f"{path}: the power check did not pass ({power.get('status')})")
    figures = power.get("figures", {})
    values = {}
    for name in FIGURES:
        if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
            raise Missing(f"{path}: no figure {name}")
        values[name] = figures[name]["value"]
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if len(total) != 1 or f"run {run}," not in total[0]:
        raise Missing(f"{path}: the power check's total is not on the run {run}: {total}")
    return values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"], total[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--port-full", required=True, help="report.json of the partition's whole sign-off")
    parser.add_argument("--port-idle", required=True, help="report.json of the partition's power run on the idle run")
    parser.add_argument("--top-full", required=True, help="report.json of the top's whole sign-off")
    parser.add_argument("--top-idle", required=True, help="report.json of the top's power run on the idle run")
    parser.add_argument("--full-run", default="test=workload,seed=1")
    parser.add_argument("--idle-run", default="test=idle,seed=2")
    args = parser.parse_args()

    try:
        port_full, port_full_text = standard_cell_mw(args.port_full, args.full_run)
        port_idle, port_idle_text = standard_cell_mw(args.port_idle, args.idle_run)
        top_full, top_full_text = standard_cell_mw(args.top_full, args.full_run)
        top_idle, top_idle_text = standard_cell_mw(args.top_idle, args.idle_run)
    except Missing as error:
        print(f"FAIL {error}")
        return 2

    for name, value, text in (("partition full", port_full, port_full_text), ("partition idle", port_idle, port_idle_text),
                              ("top full", top_full, top_full_text), ("top idle", top_idle, top_idle_text)):
        print(f"{name:15s} {value:9.3f} mW standard cells ({text})")
    full = top_full + PARTITIONS * port_full
    idle = top_idle + PARTITIONS * port_idle
    if full <= 0:
        print(f"FAIL full-load standard-cell power is {full:.3f} mW")
        return 2
    ratio = 100.0 * idle / full
    print(f"partition ratio {100.0 * port_idle / port_full:9.2f} %")
    print(f"top ratio       {100.0 * top_idle / top_full:9.2f} %")
    print(f"chip            idle {idle:.3f} mW, full load {full:.3f} mW (top plus {PARTITIONS} partitions)")
    verdict = "PASS" if ratio <= IDLE_LIMIT_PCT else "FAIL"
    print(f"{verdict} idle-to-full-load standard-cell power {ratio:.2f} % (at most {IDLE_LIMIT_PCT:g})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
