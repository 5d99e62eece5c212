import argparse
import re

parser = argparse.ArgumentParser(description="Give a partition view without a clock tree the tree planned behind core_clk.")
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tree-ps", type=float, required=True)
args = parser.parse_args()

text = open(args.lib).read()
timing = re.compile(r"\n( +)timing\(\) \{.*?\n\1\}", re.S)
number = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
table = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\) \{.*?values\()(.*?)(\);)", re.S)


def shifted(arc, amount):
    return table.sub(lambda match: match.group(1) + number.sub(lambda value: f"{float(value.group(0)) + amount:.5f}",
                                                               match.group(2)) + match.group(3), arc)


def tree_values(arc):
    return [float(value) for value in number.findall(" ".join(match.group(2) for match in table.finditer(arc)))]


start = text.index('pin("core_clk")')
end = text.index("pin(", start + 1)
tree_arcs = [arc.group(0) for arc in timing.finditer(text[start:end]) if "_clock_tree_path" in arc.group(0)]
if not tree_arcs:
    raise SystemExit("no clock tree delay on core_clk in " + args.lib)

# A view written after the partition's tree keeps its own delays. In one without, every arc of core_clk moves by the
# planned tree: outputs switch that much later, inputs are captured that much later.
if max(value for arc in tree_arcs for value in tree_values(arc)) == 0.0:
    moves = {"rising_edge": args.tree_ps, "falling_edge": args.tree_ps, "hold_rising": args.tree_ps,
             "hold_falling": args.tree_ps, "setup_rising": -args.tree_ps, "setup_falling": -args.tree_ps}

    def move(match):
        arc = match.group(0)
        kind = re.search(r"timing_type : (\w+);", arc)
        if 'related_pin : "core_clk"' in arc and kind and kind.group(1) in moves:
            return shifted(arc, moves[kind.group(1)])
        return arc

    def move_tree(match):
        arc = match.group(0)
        return shifted(arc, args.tree_ps) if "_clock_tree_path" in arc else arc

    text = timing.sub(move, text[:start]) + timing.sub(move_tree, text[start:end]) + timing.sub(move, text[end:])
open(args.out, "w").write(text)
