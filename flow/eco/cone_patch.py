#!/usr/bin/env python3
"""Writes the ECO patch: the input cones of the changed registers, taken from the resynthesized netlist."""
import argparse
import glob
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def fail(text):
    sys.exit("cone patch: " + text)


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
    return pins


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def read_netlist(path):
    """Flat netlist: cells by name with master and pin nets, assigns, ports."""
    source = open(path).read()
    source = re.sub(r"//[^\n]*", "", source)
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    body = source[source.index("module"):]
    cells = {}
    aliases = {}
    ports = {}
    for statement in re.split(r";(?=(?:[^\\]|\\\S+\s)*$)", body) if False else split_statements(body):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = (width.group(3) if width else rest).split(",")
            for name in names:
                name = net_name(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail("unparsed statement in %s: %.80s" % (path, statement))
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        cells[name] = (master, pins)
    return cells, aliases, ports


def split_statements(body):
    """Splits on semicolons outside escaped identifiers."""
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--changes", required=True, help="changed registers: 'changed NAME' or 'new NAME like NAME'")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins([path for pattern in args.lef for path in glob.glob(pattern)])
    cells, aliases, ports = read_netlist(args.netlist)

    # Macros and partitions end every cone, so their bus pins are not followed.
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in lef_pins:
            fail("no LEF view of %s (%s)" % (master, name))
        if not master.endswith("_ASAP7_75t_R") and not re.search(r"_ASAP7_75t_(L|SL)$", master):
            continue
        for pin, net in pins.items():
            direction = lef_pins[master].get(pin)
            if direction is None:
                fail("pin %s of %s is not in its LEF view" % (pin, master))
            if direction == "OUTPUT":
                if net in drivers:
                    fail("net %s has two drivers" % net)
                drivers[net] = (name, pin)

    changes = []
    for line in open(args.changes):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "changed" and len(words) == 2:
            changes.append((words[1], None))
        elif words[0] == "new" and len(words) == 4 and words[2] == "like":
            changes.append((words[1], words[3]))
        else:
            fail("unparsed change: %s" % line.strip())

    # CONES
    # A cone ends at a register output, a port or a constant. Its gates are copied under new names.
    copied = {}
    leaves = {}
    order = []

    def resolve(net):
        seen = set()
        while net in aliases and net not in drivers:
            if net in seen:
                fail("assign loop at %s" % net)
            seen.add(net)
            net = aliases[net]
        return net

    def walk(net):
        net = resolve(net)
        if net in copied or net in leaves:
            return
        if re.match(r"^1'b[01]$", net):
            leaves[net] = ("constant", net[-1])
            return
        if net not in drivers:
            if ports.get(net) == "input":
                leaves[net] = ("port", net)
                return
            fail("net %s has no driver" % net)
        name, pin = drivers[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            leaves[net] = ("register", name, pin)
            return
        copied[net] = name
        for input_pin, input_net in pins.items():
            if lef_pins[master][input_pin] == "INPUT":
                walk(input_net)
        if name not in order:
            order.append(name)

    roots = {}
    for register, like in changes:
        if register not in cells:
            fail("register %s is not in the netlist" % register)
        master, pins = cells[register]
        if "D" not in pins:
            fail("register %s has no D pin" % register)
        walk(pins["D"])
        roots[register] = resolve(pins["D"])

    # TCL
    new_net = {}
    for index, net in enumerate(sorted(set(copied) | {net for name in order for pin, net in cells[name][1].items()
                                                         if lef_pins[cells[name][0]][pin] == "OUTPUT"})):
        new_net[net] = "%s_net_%d" % (args.prefix, index)

    def tcl_word(text):
        return "{%s}" % text

    def source_of(net):
        net = resolve(net)
        if net in new_net:
            return "[eco_net %s]" % tcl_word(new_net[net])
        kind = leaves[net]
        if kind[0] == "register":
            return "[eco_pin_net %s %s]" % (tcl_word(kind[1]), kind[2])
        if kind[0] == "port":
            return "[eco_port_net %s]" % tcl_word(kind[1])
        return "[eco_constant %s]" % kind[1]

    lines = ["# generated by flow/eco/cone_patch.py from %s and %s, do not edit" % (args.netlist, args.changes)]
    lines.append("eco_begin")
    for register, like in changes:
        if like is not None:
            lines.append("eco_new_register %s %s %s" % (tcl_word(register), cells[register][0], tcl_word(like)))
    for index, name in enumerate(order):
        master, pins = cells[name]
        # Gates that synthesis named only by number get new names; named cells, such as the revision's tie
        # cells, keep theirs, so that a later change in metal finds them.
        cell = "%s_%d" % (args.prefix, index) if re.match(r"^_\d+_$", name) else name
        lines.append("eco_cell %s %s %s" % (tcl_word(cell), master, tcl_word(name)))
        for pin in sorted(pins):
            net = pins[pin]
            if lef_pins[master][pin] == "OUTPUT":
                lines.append("eco_connect %s %s [eco_net %s]" % (tcl_word(cell), pin, tcl_word(new_net[resolve(net)])))
            else:
                lines.append("eco_connect %s %s %s" % (tcl_word(cell), pin, source_of(net)))
    for register, like in changes:
        lines.append("eco_rewire_d %s %s" % (tcl_word(register), source_of(roots[register])))
    lines.append("eco_end")
    open(args.out, "w").write("\n".join(lines) + "\n")
    registers = sum(1 for leaf in leaves.values() if leaf[0] == "register")
    print("cone patch: %d changed registers, %d gates copied, %d register and %d port leaves" %
          (len(changes), len(order), registers, sum(1 for leaf in leaves.values() if leaf[0] == "port")))
    for register, like in changes:
        print("cone patch: %s%s" % (register, "" if like is None else " (new, clocked like %s)" % like))


if __name__ == "__main__":
    main()
