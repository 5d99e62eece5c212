#!/usr/bin/env python3
"""Trace the stitched scan chains of a netlist, write the shift patterns, and judge the simulated shift."""

import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d\w*_ASAP7_75t_(R|L|SL)$")
LOCKUP = re.compile(r"^DLLx\d\w*_ASAP7_75t_(R|L|SL)$")
FALLING_FLOP = re.compile(r"^SDFLx\d\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
TIE_LOW = re.compile(r"^TIELOx\w+_ASAP7_75t_(R|L|SL)$")
TIE_HIGH = re.compile(r"^TIEHIx\w+_ASAP7_75t_(R|L|SL)$")
SPARE = "spare_*"
PARTITION = "arda_port"
KIT_LEF = "platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef"
SHOWN = 5                     # names shown of each list
CHECKED_BITS = 256            # pattern bits compared after each chain's length
TAIL_STEPS = 16


class Failure(Exception):
    pass


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def split_concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [identifier(part) for part in re.split(r",(?![^\[]*\])", expression[1:-1])]
    return [identifier(expression)]


class Netlist:
    """One module of a flat netlist: instances, port widths, and the nets behind each pin."""

    def __init__(self, path, stripped=None):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.loads = {}
        text = Path(path).read_text()
        kept = []
        for statement in text.split(";"):
            body = statement.strip()
            if not body:
                kept.append(statement)
                continue
            head = body.split(None, 1)[0]
            if head == "module":
                self.module = body.split()[1].split("(")[0]
            elif head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", body)
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
                self.ports[identifier(match.group(5))] = (match.group(1), width)
            elif head == "assign":
                left, right = body[len("assign"):].split("=", 1)
                self.alias(identifier(left), identifier(right))
            elif head not in ("wire", "endmodule") and not head.startswith("//"):
                if PHYSICAL.match(head):
                    continue
                self.instance(body)
            kept.append(statement)
        if self.module is None:
            raise Failure(f"{path}: no module")
        if stripped:
            Path(stripped).write_text(";".join(kept))

    def instance(self, body):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, flags=re.S)
        if not match:
            return
        master, name = match.group(1), identifier(match.group(2))
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            nets = split_concatenation(expression) if expression.strip() else []
            for index, net in enumerate(nets):
                key = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 or master == PARTITION else pin
                pins[key] = net
                self.loads.setdefault(net, []).append((name, key))
        self.instances[name] = (master, pins)

    def alias(self, left, right):
        self.aliases.setdefault(left, {left}).add(right)
        self.aliases.setdefault(right, {right}).add(left)

    def same_net(self, net):
        # Every name that an assign joins to this net.
        names = {net}
        pending = [net]
        while pending:
            for other in self.aliases.get(pending.pop(), ()):
                if other not in names:
                    names.add(other)
                    pending.append(other)
        return names

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


def next_stage(netlist, net, ends):
    """Follow a net through repeaters and inverters to the next scan input, lockup latch or end.
    Returns the stage and the count of inverters passed."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        for name in netlist.same_net(net):
            if name in seen:
                continue
            seen.add(name)
            if name in ends:
                found.append((("END", name), inversions))
            for owner, pin in netlist.loads.get(name, []):
                master = netlist.master(owner)
                if REPEATER.match(master) and pin == "A":
                    pending.append((netlist.pin(owner, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((netlist.pin(owner, "Y"), inversions + 1))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(((owner, "flop"), inversions))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(((owner, "lockup"), inversions))
                elif master == PARTITION and pin.startswith("scan_in["):
                    found.append(((owner, pin), inversions))
    return found


def trace(netlist, start, ends):
    """The stages from a start net to one of the end nets."""
    stages = []
    net = start
    inversions = 0
    visited = set()
    while True:
        found = next_stage(netlist, net, ends)
        where = stages[-1][0] if stages else start
        if len(found) != 1:
            raise Failure(f"{netlist.module}: the chain from {start} {'breaks' if not found else 'branches'} "
                          f"after {where} ({len(found)} next stages)")
        (owner, kind), passed = found[0]
        inversions += passed
        if owner == "END":
            return stages, inversions, kind
        if owner in visited:
            raise Failure(f"{netlist.module}: the chain from {start} loops at {owner}")
        visited.add(owner)
        if kind == "flop":
            stages.append((owner, "flop"))
            inversions += 1
            net = netlist.pin(owner, "QN")
        elif kind == "lockup":
            stages.append((owner, "lockup"))
            net = netlist.pin(owner, "Q")
        else:
            return stages, inversions, (owner, kind)
        if net is None:
            raise Failure(f"{netlist.module}: the output of {owner} is open")


def port_bits(netlist, name):
    direction, width = netlist.ports.get(name, (None, None))
    if direction is None:
        raise Failure(f"{netlist.module}: no port {name}")
    return [f"{name}[{bit}]" for bit in range(width)] if width else [name]


def latch_junctions(netlist, stages, next_master=None):
    """Every negative-level lockup latch that drives a falling-edge flop's scan input: the latch opens on
    the edge on which that flop captures, so only the skew between their clocks would hold the bit.
    next_master is the cell after the last stage where the chain goes on in another netlist."""
    problems = []
    for index, (owner, kind) in enumerate(stages):
        if kind != "lockup":
            continue
        if index + 1 < len(stages):
            after = stages[index + 1][0]
            master = netlist.master(after)
        else:
            after, master = "the first flop of the next netlist", next_master
        if master is not None and FALLING_FLOP.match(master):
            problems.append(f"{netlist.module}: lockup latch {owner} drives the scan input of the falling-edge "
                            f"flop {after}")
    return problems


def edges(netlist, stages):
    """The clocking of each stage: R for a rising-edge flop, F for a falling-edge flop, L for a lockup latch."""
    return ["L" if kind == "lockup" else "F" if FALLING_FLOP.match(netlist.master(owner)) else "R"
            for owner, kind in stages]


def shift_cycles(sequence):
    """Shift cycles from scan_in, driven after a rising edge, to scan_out, read before the next one.
    A link between flops of one edge takes a cycle and a link between a rising-edge and a falling-edge
    flop half a cycle, so a run of falling-edge flops between rising-edge ones shifts one cycle fewer
    than it has flops. A negative-level lockup latch passes the bit on in the low phase."""
    half_cycles = 0
    phase = "R"
    for edge in sequence:
        if edge == "L":
            half_cycles += 1 if phase == "R" else 0
            phase = "F"
        else:
            half_cycles += 2 if edge == phase else 1
            phase = edge
    half_cycles += 1 if phase == "F" else 0
    return half_cycles // 2


def flop_count(stages):
    return sum(1 for _, kind in stages if kind != "lockup")


def is_spare(name):
    return fnmatch.fnmatchcase(name, SPARE)


def scan_flops(netlist):
    return {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master) and not is_spare(name)}


def shown(names):
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


# SPARE CELLS
def cell_pins(paths):
    """Direction of every signal pin of every cell in the kit's LEF."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path}: missing, and the spare cells' pins are read from it")
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            cells[name] = {pin: direction for pin, direction in
                           re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, flags=re.S)
                           if direction in ("INPUT", "OUTPUT")}
    return cells


def tie_level(netlist, net):
    """low or high where a tie cell drives the net, else None."""
    if net is None:
        return None
    for name in netlist.same_net(net):
        for owner, pin in netlist.loads.get(name, []):
            master = netlist.master(owner)
            if TIE_LOW.match(master) and pin == "L":
                return "low"
            if TIE_HIGH.match(master) and pin == "H":
                return "high"
    return None


def check_spares(netlist, lef_paths):
    """The spare cells, which stay off the chains. Every input of one must hang on a tie cell, a spare flop's
    SE and SI on a low one, and no output but a spare tie cell's may drive anything."""
    spares = sorted(name for name in netlist.instances if is_spare(name))
    problems = []
    if not spares:
        return spares, problems
    pins_of = cell_pins(lef_paths)
    for name in spares:
        master, pins = netlist.instances[name]
        if master not in pins_of:
            problems.append(f"{netlist.module}: spare cell {name} is a {master}, a cell the kit's LEF does not hold")
            continue
        tie = TIE_LOW.match(master) or TIE_HIGH.match(master)
        for pin, direction in sorted(pins_of[master].items()):
            net = pins.get(pin)
            if direction == "INPUT":
                level = tie_level(netlist, net)
                if level is None:
                    problems.append(f"{netlist.module}: spare cell {name} ({master}) has input {pin} on "
                                    f"{net if net else 'no net'}, not on a tie cell")
                elif SCAN_FLOP.match(master) and pin in ("SE", "SI") and level != "low":
                    problems.append(f"{netlist.module}: spare flop {name} has {pin} tied {level}, not low")
                continue
            if net is None:
                continue
            names = netlist.same_net(net)
            loads = [(owner, other) for each in names for owner, other in netlist.loads.get(each, [])
                     if (owner, other) != (name, pin)]
            ports = [each for each in names if each.split("[")[0] in netlist.ports]
            if tie:
                loads = [(owner, other) for owner, other in loads if not is_spare(owner)]
            if loads or ports:
                where = f"{loads[0][0]} {loads[0][1]}" if loads else f"port {ports[0]}"
                problems.append(f"{netlist.module}: spare cell {name} ({master}) drives {where} from {pin}"
                                f"{', a spare tie may drive only spare cells' if tie else ''}")
    return spares, problems


def spare_summary(module, spares, problems):
    if not spares:
        return f"spare cells left out of the chains in {module}: 0"
    return (f"spare cells left out of the chains in {module}: {len(spares)} ({shown(spares)}), "
            f"{len(problems)} tie fault{'' if len(problems) == 1 else 's'}")


# RECORDS OF THE STITCHING
def port_record(path):
    counts = {}
    for chain, flops in re.findall(r"^chain (\d+): (\d+) flops", Path(path).read_text(), flags=re.M):
        counts[int(chain)] = int(flops)
    if not counts:
        raise Failure(f"{path}: no chain lengths")
    return counts


def top_record(path):
    counts = {}
    for chain, flops, partition in re.findall(r"^chain\s+(\d+):\s+(\d+) top flops .* before (\S+)",
                                              Path(path).read_text(), flags=re.M):
        counts[int(chain)] = (int(flops), partition)
    if not counts:
        raise Failure(f"{path}: no chain lengths")
    return counts


def trace_port(netlist, record):
    chains = []
    problems = []
    scan_in = port_bits(netlist, "scan_in")
    scan_out = port_bits(netlist, "scan_out")
    for chain, start in enumerate(scan_in):
        stages, inversions, end = trace(netlist, start, {scan_out[chain]})
        if end != scan_out[chain]:
            raise Failure(f"{netlist.module}: chain {chain} ends at {end}, not {scan_out[chain]}")
        problems += latch_junctions(netlist, stages)
        flops = flop_count(stages)
        if record.get(chain) != flops:
            problems.append(f"chain {chain}: {flops} flops in the netlist, {record.get(chain)} stitched")
        chains.append({"chain": chain, "flops": flops, "stitched": record.get(chain, flops), "inversions": inversions,
                       "first_master": netlist.master(stages[0][0]) if stages else None,
                       "edges": edges(netlist, stages)})
    return chains, problems


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []
    models = set()

    port = Netlist(args.port_netlist, out / "arda_port.v")
    port_chains, port_problems = trace_port(port, port_record(args.port_record))
    problems += [f"partition {problem}" for problem in port_problems]
    spares, spare_problems = check_spares(port, args.cell_lef)
    problems += spare_problems
    summaries = [spare_summary(port.module, spares, spare_problems)]
    on_chain = sum(chain["flops"] for chain in port_chains)
    if on_chain != len(scan_flops(port)):
        problems.append(f"partition: {len(scan_flops(port))} scan flops, {on_chain} on the chains")
    models |= {master for master, _ in port.instances.values() if CLOCK_GATE.match(master) or LOCKUP.match(master)}
    netlists = [str(out / "arda_port.v")]

    if args.level == "port":
        chains = [{"chain": chain["chain"], "flops": chain["flops"], "stitched": chain["stitched"],
                   "cycles": shift_cycles(chain["edges"]),
                   "inversions": chain["inversions"],
                   "segments": [f"partition chain {chain['chain']}: {chain['flops']} flops"]}
                  for chain in port_chains]
    else:
        top = Netlist(args.netlist, out / "arda_mlse.v")
        record = top_record(args.record)
        partitions = {name for name, (master, _) in top.instances.items() if master == PARTITION}
        scan_in = port_bits(top, "scan_in")
        scan_out = port_bits(top, "scan_out")
        chains = []
        top_members = 0
        for chain, start in enumerate(scan_in):
            stages, inversions, entry = trace(top, start, set(scan_out))
            expected_partition = f"u_port{chain // 2}"
            if entry != (expected_partition, f"scan_in[{chain % 2}]"):
                raise Failure(f"top chain {chain} reaches {entry}, not {expected_partition} scan_in[{chain % 2}]")
            inner = port_chains[chain % 2]
            exit_net = top.pin(expected_partition, f"scan_out[{chain % 2}]")
            if exit_net is None:
                raise Failure(f"top: {expected_partition} scan_out[{chain % 2}] is open")
            after, after_inversions, end = trace(top, exit_net, set(scan_out))
            if end != scan_out[chain]:
                raise Failure(f"top chain {chain} leaves {expected_partition} for {end}, not {scan_out[chain]}")
            problems += latch_junctions(top, stages, inner["first_master"])
            problems += latch_junctions(top, after)
            head = flop_count(stages)
            tail = flop_count(after)
            top_members += head + tail
            stitched = record.get(chain, (None, None))
            if stitched != (head, expected_partition):
                problems.append(f"top chain {chain}: {head} top flops before {expected_partition} in the netlist, "
                                f"{stitched[0]} before {stitched[1]} stitched")
            chains.append({"chain": chain, "flops": head + inner["flops"] + tail,
                           "stitched": (stitched[0] if stitched[0] is not None else head) + inner["stitched"] + tail,
                           "cycles": shift_cycles(edges(top, stages) + inner["edges"] + edges(top, after)),
                           "inversions": inversions + inner["inversions"] + after_inversions,
                           "segments": [f"top {head} flops", f"{expected_partition} chain {chain % 2}: "
                                        f"{inner['flops']} flops", f"top {tail} flops"]})
        if top_members != len(scan_flops(top)):
            problems.append(f"top: {len(scan_flops(top))} scan flops, {top_members} on the chains")
        spares, spare_problems = check_spares(top, args.cell_lef)
        problems += spare_problems
        summaries.append(spare_summary(top.module, spares, spare_problems))
        if len(partitions) != len(scan_in) // 2:
            problems.append(f"top: {len(partitions)} partitions for {len(scan_in)} chains")
        models |= {master for master, _ in top.instances.values() if CLOCK_GATE.match(master) or LOCKUP.match(master)}
        netlists.append(str(out / "arda_mlse.v"))

    # OWN CELL MODELS
    clock_gate = Path(args.clock_gate_model).read_text()
    lockup = Path(args.lockup_model).read_text()
    (out / "cell_models.v").write_text("\n".join(
        clock_gate.replace("CLOCK_GATE_CELL", master) if CLOCK_GATE.match(master)
        else lockup.replace("LOCKUP_LATCH_CELL", master) for master in sorted(models)))
    netlists.append(str(out / "cell_models.v"))

    # PATTERNS
    steps = max(max(chain["flops"], chain["stitched"]) for chain in chains) + CHECKED_BITS + TAIL_STEPS
    words = [0] * steps
    for chain in chains:
        state = 0x5A5A ^ (chain["chain"] * 0x1F3D) or 1
        for step in range(steps):
            bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
            state = ((state << 1) | bit) & 0xFFFF
            words[step] |= bit << chain["chain"]
    width = (len(chains) + 3) // 4
    (out / "patterns.hex").write_text("".join(f"{word:0{width}x}\n" for word in words))
    (out / "netlists.f").write_text("".join(f"{Path(path).resolve()}\n" for path in netlists))
    json.dump({"level": args.level, "steps": steps, "chains": chains, "problems": problems, "spares": summaries},
              open(out / "chains.json", "w"), indent=1)
    for chain in chains:
        print(f"chain {chain['chain']:2d}: {chain['flops']} flops, {chain['cycles']} shift cycles, {chain['inversions']} inversions "
              f"({', '.join(chain['segments'])})")
    for summary in summaries:
        print(summary)
    print(f"patterns: {steps} shift cycles")
    return 0


def judge(args):
    out = Path(args.out)
    setup = json.load(open(out / "chains.json"))
    inputs = [int(line, 16) for line in (out / "patterns.hex").read_text().split()]
    captured_path = out / "captured.txt"
    if not captured_path.exists():
        raise Failure(f"{captured_path}: no capture from the simulation")
    captured = captured_path.read_text().split()
    if len(captured) != setup["steps"]:
        raise Failure(f"{captured_path}: {len(captured)} shift cycles captured, {setup['steps']} driven")
    if "spares" not in setup:
        raise Failure(f"{out / 'chains.json'}: no count of spare cells, prepare it again")
    for summary in setup["spares"]:
        print(summary)
    failures = len(setup["problems"])
    for problem in setup["problems"]:
        print(f"FAIL {problem}")
    for chain in setup["chains"]:
        index = chain["chain"]
        sent = [(word >> index) & 1 for word in inputs]
        # Captures are strings of 0, 1, x and z, one character a chain, chain 0 last.
        seen = [word[-1 - index] for word in captured]
        length = chain["cycles"]
        invert = chain["inversions"] % 2

        # Capture m is read after m shifts, so it holds the bit sent L shifts before on a chain of L shift cycles.
        def wrong_at(lag, flip):
            return [step for step in range(lag, lag + CHECKED_BITS)
                    if step >= len(seen) or seen[step] != str(sent[step - lag] ^ flip)]

        wrong = wrong_at(length, invert)
        limit = (f"limit {length} shift cycles for {chain['stitched']} flops as stitched, {CHECKED_BITS} bits, "
                 f"0 wrong")
        if not wrong:
            print(f"scan chain {index}: pattern back after {length} shifts, {'inverted' if invert else 'not inverted'}, "
                  f"0 of {CHECKED_BITS} bits wrong ({limit}): pass")
            continue
        failures += 1
        measured = next(((lag, flip) for lag in range(setup["steps"] - CHECKED_BITS) for flip in (invert, 1 - invert)
                         if not wrong_at(lag, flip)), None)
        found = (f"the pattern comes back after {measured[0]} shifts{', inverted' if measured[1] else ''}"
                 if measured else "the pattern never comes back")
        print(f"scan chain {index}: {len(wrong)} of {CHECKED_BITS} bits wrong after {length} shifts, first at shift "
              f"{wrong[0]}, {found} ({limit}): FAIL")
    print(f"scan shift {setup['level']}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=("port", "top"), required=True)
    setup.add_argument("--port-netlist", required=True, help="the partition's stitched netlist")
    setup.add_argument("--port-record", required=True, help="the partition's chain record")
    setup.add_argument("--netlist", help="the top's stitched netlist")
    setup.add_argument("--record", help="the top's placement log with its chain lines")
    setup.add_argument("--clock-gate-model", required=True)
    setup.add_argument("--lockup-model", required=True)
    setup.add_argument("--cell-lef", action="append",
                       help="the kit's cell LEF, for the spare cells' pins (default: the kit's three under $FLOW_HOME)")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            if args.level == "top" and not (args.netlist and args.record):
                raise Failure("the top needs --netlist and --record")
            if not args.cell_lef:
                if not os.environ.get("FLOW_HOME"):
                    raise Failure("no --cell-lef and no FLOW_HOME to find the kit's cell LEF")
                args.cell_lef = [str(Path(os.environ["FLOW_HOME"]) / KIT_LEF.format(vt)) for vt in ("R", "L", "SL")]
            for path in (args.port_netlist, args.port_record, args.netlist, args.record, args.clock_gate_model,
                         args.lockup_model):
                if path and not Path(path).is_file():
                    raise Failure(f"{path}: missing")
            return prepare(args)
        return judge(args)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
