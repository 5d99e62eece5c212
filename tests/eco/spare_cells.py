import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Add a spare group to copies of a level's netlist and DEF, tied and then "
                                             "with one fault each, and run the scan shift and layout checks on them.")
parser.add_argument("--level", choices=("port", "top"), default="port")
parser.add_argument("--netlist", required=True, help="the level's final netlist")
parser.add_argument("--def", dest="layout", help="the partition's final DEF, for the layout check")
parser.add_argument("--floorplan", help="the partition's floorplan DEF, for the layout check")
parser.add_argument("--record", required=True, help="the level's chain record")
parser.add_argument("--work", required=True, help="scratch folder for the copies and their logs")
parser.add_argument("--make", nargs=argparse.REMAINDER, default=[], help="settings passed on to make")
args = parser.parse_args()
if args.level == "port" and not (args.layout and args.floorplan):
    parser.error("the partition needs --def and --floorplan")

# SPARE GROUP
# One group as the ECO adds it: a tie-low cell whose net holds every input, a tie-high cell left open and
# one cell of each kind with its outputs open.
GROUP = "spare_g00"
LOW = f"{GROUP}_lo"
HIGH = f"{GROUP}_hi"
CELLS = [
    ("TIELOx1_ASAP7_75t_R", f"{GROUP}_tie_lo", {"L": LOW}),
    ("TIEHIx1_ASAP7_75t_R", f"{GROUP}_tie_hi", {"H": HIGH}),
    ("SDFHx1_ASAP7_75t_R", f"{GROUP}_dff_0", {"CLK": LOW, "D": LOW, "SE": LOW, "SI": LOW}),
    ("INVx1_ASAP7_75t_R", f"{GROUP}_inv_0", {"A": LOW}),
    ("NAND2x1_ASAP7_75t_R", f"{GROUP}_nand2_0", {"A": LOW, "B": LOW}),
    ("NOR2x1_ASAP7_75t_R", f"{GROUP}_nor2_0", {"A": LOW, "B": LOW}),
    ("AOI21x1_ASAP7_75t_R", f"{GROUP}_aoi21_0", {"A1": LOW, "A2": LOW, "B": LOW}),
    ("BUFx2_ASAP7_75t_R", f"{GROUP}_buf_0", {"A": LOW}),
]


def group(changes):
    """The group's cells with each (cell, pin) of changes moved to the net given, or left open for None."""
    cells = []
    for master, name, pins in CELLS:
        pins = dict(pins)
        for (cell, pin), net in changes.items():
            if cell == name:
                if net is None:
                    pins.pop(pin, None)
                else:
                    pins[pin] = net
        cells.append((master, name, pins))
    return cells


def write_netlist(cells, path):
    with open(args.netlist) as stream:
        text = stream.read()
    end = text.rfind("endmodule")
    if end < 0:
        raise SystemExit(f"{args.netlist}: no endmodule")
    nets = sorted({net for _, _, pins in cells for net in pins.values() if net.startswith(GROUP)})
    lines = [f" wire {net};\n" for net in nets]
    for master, name, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f" {master} {name} ({connections});\n")
    with open(path, "w") as stream:
        stream.write(text[:end] + "".join(lines) + text[end:])


def write_def(cells, path):
    with open(args.layout) as stream:
        text = stream.read()
    # The cells sit on the first placed logic cell: the layout check reads connections and the core, not overlaps.
    start = re.search(r"^COMPONENTS \d+ ;", text, flags=re.M).start()
    place = re.compile(r"^\s+- \S+ (?!FILLER|TAPCELL|DECAP)\S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$",
                       flags=re.M).search(text, start)
    if not place:
        raise SystemExit(f"{args.layout}: no placed cell")
    components = "".join(f"    - {name} {master} + PLACED ( {place.group(1)} {place.group(2)} ) {place.group(3)} ;\n"
                         for master, name, _ in cells)
    own = {}
    joined = {}
    for _, name, pins in cells:
        for pin, net in pins.items():
            (own if net.startswith(GROUP) else joined).setdefault(net, []).append(f"( {name} {pin} )")
    nets = "".join(f"    - {net} {' '.join(ends)} + USE SIGNAL ;\n" for net, ends in sorted(own.items()))
    start = re.search(r"^NETS \d+ ;", text, flags=re.M).start()
    for net, ends in joined.items():
        head, count = re.subn(rf"^(\s+- {re.escape(net)} )", lambda match: match.group(1) + " ".join(ends) + " ",
                              text[start:], count=1, flags=re.M)
        if not count:
            raise SystemExit(f"{args.layout}: no net {net}")
        text = text[:start] + head
    for name, added in (("COMPONENTS", components), ("NETS", nets)):
        count = int(re.search(rf"^{name} (\d+) ;", text, flags=re.M).group(1))
        text = re.sub(rf"^{name} \d+ ;", f"{name} {count + added.count(chr(10))} ;", text, count=1, flags=re.M)
        text = text.replace(f"END {name}\n", added + f"END {name}\n", 1)
    with open(path, "w") as stream:
        stream.write(text)


# CASES
# Each case gives the group's changes and, for each check, the lines that its output must hold. A level that has
# spare cells of its own keeps them, and the count holds them too.
with open(args.netlist) as stream:
    present = len(set(re.findall(r"^\s*\w+\s+\\?(spare_\S+)\s*\(", stream.read(), flags=re.M)))
dff, nand, inv = f"{GROUP}_dff_0", f"{GROUP}_nand2_0", f"{GROUP}_inv_0"
CASES = [
    ("tied", {}, True,
     {"scan": [f"spare cells left out of the chains in {{module}}: {present + len(CELLS)} (", "0 tie faults",
               f"scan shift {args.level}: pass"],
      "layout": [f"spare cells left out of the scan checks: {present + len(CELLS)} (", "layout check: pass"]}),
    ("input_open", {(nand, "B"): None}, False,
     {"scan": [f"FAIL {{module}}: spare cell {nand} (NAND2x1_ASAP7_75t_R) has input B on no net, not on a tie cell"],
      "layout": [f"FAIL spares: input B of {nand} (NAND2x1_ASAP7_75t_R) is on no net, not on a tie cell"]}),
    ("input_on_logic", {(nand, "B"): "scan_en"}, False,
     {"scan": [f"FAIL {{module}}: spare cell {nand} (NAND2x1_ASAP7_75t_R) has input B on scan_en, not on a tie cell"],
      "layout": [f"FAIL spares: input B of {nand} (NAND2x1_ASAP7_75t_R) is on scan_en, not on a tie cell"]}),
    ("flop_enable_high", {(dff, "SE"): HIGH}, False,
     {"scan": [f"FAIL {{module}}: spare flop {dff} has SE tied high, not low"],
      "layout": [f"FAIL spares: SE of the spare flop {dff} is tied high, not low"]}),
    ("output_driving", {(inv, "Y"): f"{GROUP}_inv_y", (nand, "B"): f"{GROUP}_inv_y"}, False,
     {"scan": [f"FAIL {{module}}: spare cell {inv} (INVx1_ASAP7_75t_R) drives {nand} B from Y"],
      "layout": [f"FAIL spares: {inv} (INVx1_ASAP7_75t_R) drives {nand} B from Y"]}),
]

module = "arda_port" if args.level == "port" else "arda_mlse"
checks_build = os.path.join(args.work, f"checks_{args.level}")
passed = failed = 0
for case, changes, should_pass, expected in CASES:
    folder = os.path.join(args.work, args.level, case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    cells = group(changes)
    write_netlist(cells, os.path.join(folder, "final.v"))
    runs = {"scan": ["make", "--no-print-directory", f"check-scan-{args.level}", f"CHECKS_BUILD={checks_build}",
                     f"SCAN_{args.level.upper()}_NETLIST={os.path.join(folder, 'final.v')}",
                     f"SCAN_{args.level.upper()}_RECORD={args.record}", *args.make]}
    if args.level == "port":
        write_def(cells, os.path.join(folder, "final.def"))
        runs["layout"] = ["make", "--no-print-directory", "check-layout-eco",
                          f"LAYOUT_CHECK_FLOORPLAN={args.floorplan}",
                          f"LAYOUT_CHECK_PLACED={os.path.join(folder, 'final.def')}", *args.make]
    case_failed = False
    for check, command in runs.items():
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        with open(os.path.join(folder, f"{check}.log"), "w") as stream:
            stream.write(output)
        missing = [line.format(module=module) for line in expected[check] if line.format(module=module) not in output]
        if (run.returncode == 0) == should_pass and not missing:
            passed += 1
            print(f"PASS {args.level} {case} {check}: the check {'passed' if should_pass else 'failed'}, "
                  f"exit {run.returncode}")
        else:
            failed += 1
            print(f"FAIL {args.level} {case} {check}: exit {run.returncode}, lines not seen: {missing}")
        for line in output.splitlines():
            if line.startswith(("FAIL", "spare cells", "scan shift", "layout check")):
                print(f"    {line}")
        case_failed = case_failed or bool(missing) or (run.returncode == 0) != should_pass
    # The copies are kept only where a case went other than expected.
    if not case_failed:
        for name in ("final.v", "final.def"):
            if os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
