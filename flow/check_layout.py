#!/usr/bin/env python3
"""Hold the placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib

# TARGETS
START_UTILIZATION = 52.0      # percent of the core
UTILIZATION_TOLERANCE = 1.0   # percentage points
ASPECT_RATIO = 2.0            # width over height
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 2
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6"}
SUPPLY_PIN_LAYER = "M6"
SCAN_FLOP = "SDF*"
LOCKUP = "DLL*"
SYNCHRONIZER_FIRST_STAGE = "*meta*"
PHYSICAL_CELLS = ("TAPCELL*", "FILLER*", "DECAP*")
PASS_THROUGH = ("BUF*", "INV*", "HB*")
SPARE = "spare_*"
TIE_LOW = "TIELO*"
TIE_HIGH = "TIEHI*"

SHOWN = 5                     # failures shown of each kind

failures = {}


def fail(message, kind=None):
    failures.setdefault(kind or message, []).append(message)


def read_settings(path):
    text = re.sub(r"\\\n", " ", open(path).read())
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    sites, layers, macros = {}, [], {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = dict(re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, flags=re.S))
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return sites, layers, macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, flags=re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(row[0], int(row[1]) / units, int(row[2]) / units, int(row[3]), int(row[4]))
            for row in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, flags=re.M)]
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, flags=re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
        components[match.group(1)] = {"master": match.group(2), "location": location}
    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, flags=re.S)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        box = None
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            box = [(x + int(layer.group(2))) / units, (y + int(layer.group(3))) / units,
                   (x + int(layer.group(4))) / units, (y + int(layer.group(5))) / units]
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(3))
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "box": box,
            "direction": direction.group(1) if direction else None,
            "use": re.search(r"USE\s+(\w+)", match.group(3)).group(1) if "USE" in match.group(3) else "SIGNAL",
        }
    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, flags=re.S)
        if match:
            # The connections come before the first option; a routed net's wires follow with points in brackets.
            connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    wire = r"(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN|RING)\s+\([^)]*\)\s+\([^)]*\)"
    supply_layers = set(re.findall(wire, section(text, "SPECIALNETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def clean(name):
    return name.replace("\\", "")


# FLOORPLAN
def check_floorplan(settings, sites, macros, floorplan):
    left, bottom, right, top = floorplan["die"]
    width, height = right - left, top - bottom
    ratio = width / height
    if abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE:
        fail(f"outline: {width:.3f} x {height:.3f} um is {ratio:.3f}:1, not {ASPECT_RATIO:.0f}:1")

    if float(settings.get("CORE_UTILIZATION", "0")) != START_UTILIZATION:
        fail(f"settings: CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {START_UTILIZATION:g}")
    core = 0.0
    for site, _, _, count_x, count_y in floorplan["rows"]:
        site_width, site_height = sites[site]
        core += count_x * count_y * site_width * site_height
    if not core:
        fail("floorplan: no rows")
        return
    cells = 0.0
    for component in floorplan["components"].values():
        if matches(component["master"], PHYSICAL_CELLS):
            continue
        cell_width, cell_height = macros[component["master"]]["size"]
        cells += cell_width * cell_height
    utilization = 100.0 * cells / core
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at start: {utilization:.2f}% of a {core:.0f} um2 core, not "
             f"{START_UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}%")
    print(f"outline {width:.3f} x {height:.3f} um ({ratio:.3f}:1), start utilization {utilization:.2f}%")


# KEEP-OUTS
def check_keepouts(settings, macros, placed):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    outside = []
    for name, component in placed["components"].items():
        if component["location"] is None:
            fail(f"placement: {clean(name)} is not placed")
            continue
        x, y = component["location"]
        cell_width, cell_height = macros[component["master"]]["size"]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + cell_width > core[2] + 1e-6 or y + cell_height > core[3] + 1e-6:
            outside.append(clean(name))
    if outside:
        fail(f"keep-out: {len(outside)} cells lie in the margin outside the core, such as {outside[0]}")

    left, bottom, right, top = placed["die"]
    keepout = float(settings["PIN_CORNER_KEEPOUT"])
    for name, pin in placed["pins"].items():
        if pin["location"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["location"]
        near_x = min(x - left, right - x) < keepout
        near_y = min(y - bottom, top - y) < keepout
        if near_x and near_y:
            fail(f"keep-out: pin {clean(name)} at ({x:.3f}, {y:.3f}) lies within {keepout:g} um of a corner", "corner")


# PINS
def check_pins(settings, placed):
    left, bottom, right, top = placed["die"]
    width = right - left
    groups = []
    for group in settings["PIN_GROUPS"].split():
        interface, edge, start, end, patterns = group.split(":")
        groups.append((interface, edge, float(start) * width, float(end) * width, patterns.split(",")))
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = clean(name)
        group = next((group for group in groups if matches(port, group[4])), None)
        if group is None:
            fail(f"pins: {port} belongs to no interface of PIN_GROUPS")
            continue
        interface, edge, start, end, _ = group
        if pin["location"] is None:
            fail(f"pins: {port} is not placed")
            continue
        x, y = pin["location"]
        low_x, low_y, high_x, high_y = pin["box"]
        sides = {"bottom": abs(low_y - bottom) < 1e-3, "top": abs(high_y - top) < 1e-3,
                 "left": abs(low_x - left) < 1e-3, "right": abs(high_x - right) < 1e-3}
        side = next((side for side, on in sides.items() if on), "inside")
        if side != edge:
            fail(f"pins: {port} ({interface}) lies on the {side} edge at ({x:.3f}, {y:.3f}), not on the {edge} edge",
                 f"side {interface}")
        elif not start - 1e-3 <= x - left <= end + 1e-3:
            fail(f"pins: {port} ({interface}) at x = {x:.3f} lies outside its span {start:.3f} to {end:.3f} um",
                 f"span {interface}")


# ROUTING LAYERS
def check_layers(settings, layers, limits, placed):
    top = limits["routing"]["top_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top:
        fail(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not the specification's {top}")
    bottom = settings.get("MIN_ROUTING_LAYER")
    if bottom not in layers or layers.index(bottom) > layers.index(top):
        fail(f"settings: MIN_ROUTING_LAYER {bottom} does not lie between {layers[0]} and {top}")
    allowed = set(layers[:layers.index(top) + 1])
    for name, pin in placed["pins"].items():
        if pin["layer"] not in allowed:
            fail(f"layers: pin {clean(name)} is on {pin['layer']}, above {top}")
        if pin["use"] in ("POWER", "GROUND") and pin["layer"] != SUPPLY_PIN_LAYER:
            fail(f"layers: supply pin {clean(name)} is on {pin['layer']}, not {SUPPLY_PIN_LAYER}")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in placed["pins"].values()):
        fail("layers: the partition has no supply pins")
    extra = placed["supply_layers"] - SUPPLY_LAYERS
    if extra or not placed["supply_layers"]:
        fail(f"layers: the power grid uses {sorted(placed['supply_layers'])}, not {sorted(SUPPLY_LAYERS)}")


# SCAN CHAINS
def check_scan(settings, macros, placed):
    if int(settings.get("SCAN_CHAINS", "0")) != SCAN_CHAINS:
        fail(f"settings: SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not {SCAN_CHAINS}")
    components = placed["components"]
    net_of = {}
    loads = {}
    driver = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                direction = placed["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = (owner, pin)
                else:
                    loads.setdefault(net, []).append((owner, pin))
                continue
            master = macros[components[owner]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))

    def master(owner):
        return components[owner]["master"]

    def source_port(owner, pin):
        for _ in range(64):
            net = net_of.get((owner, pin))
            if net is None or net not in driver:
                return None
            owner, output = driver[net]
            if owner == "PIN":
                return clean(output)
            cell = master(owner)
            pin = next((name for name in ("CLK", "A1", "A") if name in macros[cell]["pins"]), None)
            if pin is None:
                return None
        return None

    def successors(net):
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in loads.get(net, []):
                if owner == "PIN":
                    found.append(("PIN", pin))
                elif matches(master(owner), PASS_THROUGH):
                    output = next(name for name, direction in macros[master(owner)]["pins"].items() if direction == "OUTPUT")
                    if (owner, output) in net_of:
                        pending.append(net_of[(owner, output)])
                elif (matches(master(owner), [SCAN_FLOP]) and pin == "SI") or (matches(master(owner), [LOCKUP]) and pin == "D"):
                    found.append((owner, pin))
        return found

    check_spares(macros, placed, net_of, loads, driver)
    scan_flops = {name for name, component in components.items()
                  if matches(component["master"], [SCAN_FLOP]) and not is_spare(name)}
    if not scan_flops:
        fail("scan: the placed partition holds no scan flops")
        return
    plain = [clean(name) for name, component in components.items()
             if re.match(r"DFF[HL]QN", component["master"]) and not is_spare(name)]
    if plain:
        fail(f"scan: {len(plain)} flops were not swapped for scan flops, such as {plain[0]}")

    on_chain = {}
    for chain in range(SCAN_CHAINS):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in placed["pins"] or end not in placed["pins"]:
            fail(f"scan: chain {chain} has no scan_in[{chain}] or scan_out[{chain}] port")
            continue
        net = placed["pins"][start]["net"]
        order, previous_port, previous_falling, lockup_seen = [], None, False, False
        while True:
            following = [item for item in successors(net) if item[0] != "PIN" or clean(item[1]) == f"scan_out[{chain}]"]
            if len(following) != 1:
                fail(f"scan: chain {chain} branches or breaks after {clean(order[-1]) if order else f'scan_in[{chain}]'} "
                     f"({len(following)} next stages)")
                break
            owner, pin = following[0]
            if owner == "PIN":
                break
            if matches(master(owner), [LOCKUP]):
                lockup_seen = True
                net = net_of.get((owner, "Q"))
                continue
            if owner in on_chain:
                fail(f"scan: {clean(owner)} is on chain {on_chain[owner]} and again on chain {chain}")
                break
            port = source_port(owner, "CLK")
            falling = master(owner).startswith("SDFL")
            # A domain change between rising-edge flops needs a lockup latch. Next to a falling-edge flop the
            # launch and the capture are half a cycle apart already, and a latch ahead of one opens on its
            # capturing edge.
            if falling and lockup_seen:
                fail(f"scan: chain {chain} has a lockup latch ahead of the falling-edge flop {clean(owner)}")
            elif previous_port is not None and port != previous_port and not lockup_seen \
                    and not falling and not previous_falling:
                fail(f"scan: chain {chain} changes from {previous_port} to {port} at {clean(owner)} without a lockup latch")
            enable = source_port(owner, "SE")
            if enable != "scan_en":
                fail(f"scan: SE of {clean(owner)} comes from {enable}, not scan_en")
            on_chain[owner] = chain
            order.append(owner)
            previous_port, previous_falling, lockup_seen = port, falling, False
            net = net_of.get((owner, "QN"))
            if net is None:
                fail(f"scan: QN of {clean(owner)} drives nothing")
                break
        if order and fnmatch.fnmatchcase(order[-1], SYNCHRONIZER_FIRST_STAGE):
            fail(f"scan: chain {chain} ends on the synchronizer stage {clean(order[-1])}")
        print(f"scan chain {chain}: {len(order)} flops from scan_in[{chain}] to scan_out[{chain}]")
    missing = scan_flops - set(on_chain)
    if missing:
        fail(f"scan: {len(missing)} scan flops are on no chain, such as {clean(sorted(missing)[0])}")


# SPARE CELLS
def is_spare(name):
    return fnmatch.fnmatchcase(clean(name), SPARE)


def check_spares(macros, placed, net_of, loads, driver):
    """Spare cells stay off the chains. Every input of one must hang on a tie cell, a spare flop's SE and SI
    on a low one, and no output but a spare tie cell's may drive anything."""
    components = placed["components"]
    spares = sorted(name for name in components if is_spare(name))
    names = ", ".join(clean(name) for name in spares[:SHOWN])
    more = f" and {len(spares) - SHOWN} more" if len(spares) > SHOWN else ""
    print(f"spare cells left out of the scan checks: {len(spares)}" + (f" ({names}{more})" if spares else ""))

    def tie_level(net):
        owner, _ = driver.get(net, (None, None))
        if owner is None or owner == "PIN":
            return None
        master = components[owner]["master"]
        return "low" if matches(master, [TIE_LOW]) else "high" if matches(master, [TIE_HIGH]) else None

    for name in spares:
        master = components[name]["master"]
        tie = matches(master, [TIE_LOW, TIE_HIGH])
        for pin, direction in sorted(macros[master]["pins"].items()):
            net = net_of.get((name, pin))
            if direction == "INPUT":
                level = tie_level(net) if net else None
                if level is None:
                    fail(f"spares: input {pin} of {clean(name)} ({master}) is on {clean(net) if net else 'no net'}, "
                         f"not on a tie cell", "spare input")
                elif matches(master, [SCAN_FLOP]) and pin in ("SE", "SI") and level != "low":
                    fail(f"spares: {pin} of the spare flop {clean(name)} is tied {level}, not low", "spare flop")
            elif direction == "OUTPUT" and net is not None:
                driven = [(owner, other) for owner, other in loads.get(net, []) if not (tie and is_spare(owner))]
                if driven:
                    owner, other = driven[0]
                    fail(f"spares: {clean(name)} ({master}) drives {clean(owner)} {clean(other)} from {pin}"
                         + (", and a spare tie may drive only spare cells" if tie else ""), "spare output")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the partition's flow settings (config.mk)")
    parser.add_argument("--limits", required=True, help="the specification's limits file")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    sites, layers, macros = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    check_floorplan(settings, sites, macros, floorplan)
    check_keepouts(settings, macros, placed)
    check_pins(settings, placed)
    check_layers(settings, layers, limits, placed)
    check_scan(settings, macros, placed)

    count = 0
    for messages in failures.values():
        for message in messages[:SHOWN]:
            print(f"FAIL {message}")
        if len(messages) > SHOWN:
            print(f"FAIL ... and {len(messages) - SHOWN} more like the last")
        count += len(messages)
    if count:
        print(f"layout check: {count} failures")
        return 1
    print("layout check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
