"""Feed points at both ends of each met5 strap of the power grid, as the sign-off configuration's [power] sources."""
import argparse
import re
import sys


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--layer", default="met5")
parser.add_argument("--nets", nargs="+", default=["VPWR", "VGND"])
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

points = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in args.nets:
        continue
    ends = []
    for match in re.finditer(rf"{args.layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        x0, y0, x1, y1 = (int(v) / units for v in match.groups())
        ends += [(x0, y0), (x1, y1)]
    points[net] = ends

for net in args.nets:
    if not points.get(net):
        sys.exit(f"power sources: no {args.layer} strap of {net} in {args.def_file}")
    print(f"sources.{net} = [")
    for x, y in points[net]:
        print(f'    ["{args.layer}", {x:.2f}, {y:.2f}],')
    print("]")
