import argparse
import re

parser = argparse.ArgumentParser(description="Give the partition's core_clk pin a clock tree delay where its view has none.")
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tree-ps", type=float, required=True)
args = parser.parse_args()

text = open(args.lib).read()
start = text.index('pin("core_clk")')
end = text.index("pin(", start + 1)
block = text[start:end]

# Only a view without a tree is changed; a view written after the partition's tree keeps its own delays.
tree = re.compile(r"timing_type : (?:min|max)_clock_tree_path;.*?\n      \}", re.S)
number = re.compile(r'values\("([0-9.]+)"\)')
arcs = tree.findall(block)
values = [float(value) for arc in arcs for value in number.findall(arc)]
if not values:
    raise SystemExit("no clock tree delay on core_clk in " + args.lib)
if max(values) == 0.0:
    block = tree.sub(lambda match: number.sub(f'values("{args.tree_ps:.5f}")', match.group(0)), block)
open(args.out, "w").write(text[:start] + block + text[end:])
