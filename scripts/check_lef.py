#!/usr/bin/env python3
"""Holds the block's LEF abstract to the placed pins of its final DEF."""
import argparse
import sys

EDGE_TOLERANCE = 0.001  # um


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="rake_rx")
    parser.add_argument("--signal-layers", default="met1 met2 met3 met4",
                        help="layers that the abstract must block over the block")
    parser.add_argument("--strap-layer", default="met5", help="layer of the supply straps, left free of blockages")
    parser.add_argument("--fault", action="append", default=[], metavar="side:PIN | layer:PIN:LAYER",
                        help="check a copy of the LEF with the pin moved to the opposite side, or onto another layer")
    parser.add_argument("--fault-lef", help="where the copy with the faults is written")
    return parser.parse_args()


def add_faults(text, faults, size):
    """The LEF text with each fault applied to its pin's shapes."""
    lines = text.splitlines(keepends=True)
    for fault in faults:
        kind, pin, *rest = fault.split(":")
        start = next((at for at, line in enumerate(lines) if line.split()[:2] == ["PIN", pin]), None)
        if start is None:
            raise ValueError(f"fault: no pin {pin} in the LEF")
        end = next(at for at in range(start, len(lines)) if lines[at].split()[:2] == ["END", pin])
        for at in range(start, end):
            words = lines[at].split()
            if kind == "layer" and words[:1] == ["LAYER"]:
                lines[at] = lines[at].replace(words[1], rest[0])
            elif kind == "side" and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                if x1 <= EDGE_TOLERANCE or x2 >= size[0] - EDGE_TOLERANCE:
                    x1, x2 = size[0] - x2, size[0] - x1
                else:
                    y1, y2 = size[1] - y2, size[1] - y1
                lines[at] = f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n"
            elif kind not in ("layer", "side"):
                raise ValueError(f"fault: unknown kind {kind}")
    return "".join(lines)


def read_lef(path, macro):
    """{'size': (w, h), 'pins': {name: {'use': USE, 'shapes': [(layer, x1, y1, x2, y2)]}}, 'obs': {layer: count}}"""
    found = {"size": None, "pins": {}, "obs": {}}
    inside = False
    pin = None
    in_obs = False
    layer = None
    with open(path) as reader:
        for line in reader:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                found["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                found["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    found["obs"].setdefault(layer, 0)
            elif words[0] == "RECT":
                x1, y1, x2, y2 = map(float, words[1:5])
                if in_obs:
                    found["obs"][layer] += 1
                elif pin is not None:
                    pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "END":
                if len(words) == 1:
                    in_obs = False
                elif words[1] == macro:
                    inside = False
                elif pin is not None and words[1] in found["pins"]:
                    pin = None
    if found["size"] is None:
        raise ValueError(f"{path}: no MACRO {macro} with a SIZE")
    return found


def place(rect, origin, orientation):
    """A pin shape moved to its placement point, turned as DEF orientations turn it."""
    x1, y1, x2, y2 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    turn = turns[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    """{'die': (x1, y1, x2, y2), 'pins': {name: {'use': USE, 'shapes': [(layer, x1, y1, x2, y2)]}}} in um"""
    units = None
    die = None
    pins = {}
    with open(path) as reader:
        lines = iter(reader)
        for line in lines:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith("PINS"):
                break
        else:
            raise ValueError(f"{path}: no PINS section")
        text = []
        for line in lines:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise ValueError(f"{path}: PINS section without its end")
    for entry in " ".join(text).split(" ;"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unread pin entry '{entry.strip()[:60]}'")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        pending = []
        at = 2
        while at < len(words):
            if words[at] == "PORT":
                pending = []
            elif words[at] == "LAYER":
                layer = words[at + 1]
                numbers = [float(word) for word in words[at + 2:at + 12] if word.lstrip("-").isdigit()][:4]
                pending.append((layer, *numbers))
            elif words[at] in ("PLACED", "FIXED", "COVER"):
                origin = (float(words[at + 2]), float(words[at + 3]))
                orientation = words[at + 5]
                for layer, *rect in pending:
                    placed = place(rect, origin, orientation)
                    shapes.append((layer, *(value / units for value in placed)))
                pending = []
            at += 1
        if pending:
            raise ValueError(f"{path}: pin {name} has shapes but no placement")
        pins[name] = {"use": use, "shapes": shapes}
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return {"die": die, "pins": pins}


def side(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = []
    if x1 <= EDGE_TOLERANCE:
        sides.append("west")
    if x2 >= width - EDGE_TOLERANCE:
        sides.append("east")
    if y1 <= EDGE_TOLERANCE:
        sides.append("south")
    if y2 >= height - EDGE_TOLERANCE:
        sides.append("north")
    return "+".join(sides) or "inside"


def describe(pin, width, height):
    return sorted((shape[0], side(shape, width, height), tuple(round(value, 3) for value in shape[1:]))
                  for shape in pin["shapes"])


def main():
    args = parse_args()
    failures = []
    try:
        if args.fault:
            if not args.fault_lef:
                raise ValueError("--fault needs --fault-lef")
            size = read_lef(args.lef, args.macro)["size"]
            with open(args.fault_lef, "w") as writer:
                writer.write(add_faults(open(args.lef).read(), args.fault, size))
            args.lef = args.fault_lef
        lef = read_lef(args.lef, args.macro)
        placed = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > EDGE_TOLERANCE or abs(lef["size"][1] - height) > EDGE_TOLERANCE:
        failures.append(f"outline: LEF {lef['size'][0]} x {lef['size'][1]}, DEF {width:.3f} x {height:.3f}")

    for pin in placed["pins"].values():
        pin["shapes"] = [(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                         for layer, x1, y1, x2, y2 in pin["shapes"]]

    for name in sorted(set(placed["pins"]) - set(lef["pins"])):
        failures.append(f"pin {name}: placed in the DEF, missing from the LEF")
    for name in sorted(set(lef["pins"]) - set(placed["pins"])):
        failures.append(f"pin {name}: in the LEF, not placed in the DEF")

    signals = 0
    for name in sorted(set(lef["pins"]) & set(placed["pins"])):
        abstract, layout = lef["pins"][name], placed["pins"][name]
        if abstract["use"] != layout["use"]:
            failures.append(f"pin {name}: use {abstract['use']} in the LEF, {layout['use']} in the DEF")
        mine, theirs = describe(abstract, width, height), describe(layout, width, height)
        if layout["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in abstract["shapes"]}
            if layers != {args.strap_layer}:
                failures.append(f"pin {name}: supply on {' '.join(sorted(layers)) or 'no layer'}, "
                                f"not on {args.strap_layer} alone")
            if mine != theirs:
                failures.append(f"pin {name}: {len(mine)} strap shapes in the LEF, {len(theirs)} in the DEF, "
                                "or shapes that differ")
            continue
        signals += 1
        if not mine:
            failures.append(f"pin {name}: no shape in the LEF")
        elif [(layer, edge) for layer, edge, _ in mine] != [(layer, edge) for layer, edge, _ in theirs]:
            failures.append(f"pin {name}: LEF {', '.join(f'{layer} {edge}' for layer, edge, _ in mine)}; "
                            f"DEF {', '.join(f'{layer} {edge}' for layer, edge, _ in theirs)}")
        elif mine != theirs:
            failures.append(f"pin {name}: shape {mine[0][2]} in the LEF, {theirs[0][2]} in the DEF")
        elif any(edge == "inside" for _, edge, _ in mine):
            failures.append(f"pin {name}: not on the block's edge")

    for layer in args.signal_layers.split():
        if not lef["obs"].get(layer):
            failures.append(f"blockage: none on {layer}")
    if args.strap_layer in lef["obs"]:
        failures.append(f"blockage: {args.strap_layer} is blocked, where the chip's straps must run")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"pass {signals} signal pins with the layers, sides and shapes placed in the DEF; supplies on "
          f"{args.strap_layer}; blockages on {args.signal_layers}, none on {args.strap_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
