#!/usr/bin/env python3
"""Copy a flat netlist with some cells and some input pins of instances held at a constant."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PIN = re.compile(r"(?:^|[\s,(])\.\w+\s*\(")
NET = re.compile(r"\\\S+|[\w$\[\]]+")
LEVELS = {0: "low", 1: "high"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def fail(text):
    sys.exit("hold netlist: " + text)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def bare_name(token):
    return token[1:] if token.startswith("\\") else token


def bits(expression):
    """The nets of a connection, most significant first."""
    if expression.startswith("{"):
        if not expression.endswith("}"):
            return None
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def split_setting(text, what):
    name, _, value = text.rpartition("=")
    if not name or value not in ("0", "1"):
        fail("%s %r is not NAME=0 or NAME=1" % (what, text))
    return name, int(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF for pin directions")
    parser.add_argument("--tie-high", required=True, help="CELL/PIN of the kit's tie-high cell")
    parser.add_argument("--tie-low", required=True, help="CELL/PIN of the kit's tie-low cell")
    parser.add_argument("--hold", action="append", default=[],
                        help="INSTANCE=VALUE: a register or tie cell replaced by a tie cell giving that state")
    parser.add_argument("--hold-pin", action="append", default=[],
                        help="INSTANCE/PIN=VALUE: input pins of the matching instances tied off (* matches any text)")
    args = parser.parse_args()

    ties = {}
    for value, setting in ((1, args.tie_high), (0, args.tie_low)):
        cell, _, pin = setting.partition("/")
        if not cell or not pin:
            fail("tie cell %r is not CELL/PIN" % setting)
        ties[value] = (cell, pin)
    directions = read_lef_directions(args.lef)
    holds = dict(split_setting(text, "hold") for text in args.hold)
    pin_holds = []
    for text in args.hold_pin:
        target, value = split_setting(text, "pin hold")
        instance, _, pin = target.rpartition("/")
        if not instance or not pin:
            fail("pin hold %r is not INSTANCE/PIN=VALUE" % text)
        pin_holds.append((instance, pin, value, []))

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, flags=re.S)
    if not header or text.count("\nendmodule") != 1:
        fail("%s is not one flat module" % args.netlist)
    if re.search(r"\bheld_(low|high)\b", text):
        fail("%s already has a net named held_low or held_high" % args.netlist)

    # INSTANCES TO EDIT
    edits = []
    held = set()
    used_values = set()
    for match in INSTANCE.finditer(text, header.end()):
        cell, token, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = bare_name(token)
        wanted = [hold for hold in pin_holds if fnmatch.fnmatchcase(name, hold[0])]
        if name not in holds and not wanted:
            continue
        connections = CONNECTION.findall(body)
        if len(connections) != len(PIN.findall(body)):
            fail("unparsed connections of %s" % name)
        wanted = [hold for hold in wanted if any(fnmatch.fnmatchcase(pin, hold[1]) for pin, _ in connections)]
        if name not in holds and not wanted:
            continue
        if cell not in directions:
            fail("no LEF gives the pins of %s, the cell of %s" % (cell, name))
        if name in holds:
            outputs = [(pin, net) for pin, net in connections if directions[cell].get(pin) == "OUTPUT"]
            if len(outputs) != 1 or len(bits(outputs[0][1])) != 1:
                fail("%s (%s) has not exactly one connected output bit" % (name, cell))
            pin, net = outputs[0]
            # The kit's flops have only a QN pin, which carries the complement of the state.
            value = holds[name] ^ (pin == "QN")
            tie_cell, tie_pin = ties[value]
            edits.append((match.start(1), match.end(), "%s %s (.%s(%s));" % (tie_cell, token, tie_pin, net)))
            held.add(name)
            print("%s (%s): %s on %s tied %s, state %d" % (name, cell, pin, net, LEVELS[value], holds[name]))
            continue
        body_start = match.start(3)
        for pattern, pin_pattern, value, found in wanted:
            for connection in CONNECTION.finditer(body):
                pin, expression = connection.groups()
                if not fnmatch.fnmatchcase(pin, pin_pattern):
                    continue
                bus = re.compile(re.escape(pin) + r"(\[\d+\])?")
                width = [bit for bit in directions[cell] if bus.fullmatch(bit)]
                if any(directions[cell][bit] != "INPUT" for bit in width):
                    fail("%s/%s is not an input of %s" % (name, pin, cell))
                nets = bits(expression)
                if nets is None or len(nets) != len(width) or not all(NET.fullmatch(net) for net in nets):
                    fail("%s/%s: connection %r does not give its %d bits" % (name, pin, expression, len(width)))
                held_net = "held_" + LEVELS[value]
                replacement = held_net if len(nets) == 1 else "{%s}" % ", ".join([held_net] * len(nets))
                edits.append((body_start + connection.start(2), body_start + connection.end(2), replacement))
                used_values.add(value)
                found.append("%s/%s" % (name, pin))
                print("%s/%s (%s): %s tied %s" % (name, pin, cell, ", ".join(nets), LEVELS[value]))

    for name in holds:
        if name not in held:
            fail("no instance %s" % name)
    for pattern, pin_pattern, value, found in pin_holds:
        if not found:
            fail("no pin matches %s/%s" % (pattern, pin_pattern))

    # TIE CELLS OF THE HELD PINS
    declarations = "".join("\n wire held_%s;" % LEVELS[value] for value in sorted(used_values))
    cells = "".join(" {0} held_{1}_cell (.{2}(held_{1}));\n".format(ties[value][0], LEVELS[value], ties[value][1])
                    for value in sorted(used_values))
    end = text.rindex("\nendmodule") + 1
    edits.append((header.end(), header.end(), declarations))
    edits.append((end, end, cells))

    pieces = []
    position = 0
    for start, stop, replacement in sorted(edits):
        if start < position:
            fail("overlapping edits at character %d" % start)
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = stop
    pieces.append(text[position:])
    with open(args.output, "w") as output:
        output.write("".join(pieces))


if __name__ == "__main__":
    main()
