#!/usr/bin/env python3
"""Holds a placed rake_rx layout (DEF) and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import itertools
import json
import math
import re
import sys

# targets of the plan
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.68
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.02
MACRO_EDGE = 20.0
MACRO_SPACING = 60.0
APB_GAP = 120.0
CLOCK_CORNER = 120.0
TAP_CHANNEL = 120.0
CORNER_PIN_REACH = 150.0
READ_REGISTER_REACH = 100.0
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_NETS = {"VPWR", "VGND"}
CHAINS = {"clk_core": 14, "clk_fe": 1, "pclk": 1}
ORIENTATIONS = {"north": {"N", "FN"}, "south": {"FS", "S"}, "upper": {"N", "FN"}, "lower": {"FS", "S"}}
PIN_SIDES = [
    ("west", ["samp_valid", "samp_data*", "clk_fe", "rst_fe_n"]),
    ("west", ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
    ("east", ["sym_valid", "sym_data*", "sym_ready"]),
    ("north", ["pclk", "presetn", "paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]),
]
CORNER_PINS = ["clk_core", "rst_core_n"]
ASYNCHRONOUS_INPUTS = ["rst_core_n", "rst_fe_n", "presetn"]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, group, faults, summary):
        if faults:
            self.failed += 1
            shown = "; ".join(faults[:6]) + (f"; and {len(faults) - 6} more" if len(faults) > 6 else "")
            print(f"FAIL {group}: {shown}")
        else:
            self.passed += 1
            print(f"PASS {group}: {summary}")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "rect": tuple(float(v) for v in rect.groups()) if rect else None,
                }
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": " ".join(g for g in kind.groups() if g) if kind else "",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design = {"units": units, "missing": []}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / units for v in die.groups()) if die else None
    design["rows"] = [(float(x) / units, float(y) / units, int(n), float(step) / units)
                      for x, y, n, step in re.findall(
                          r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]

    design["components"] = {}
    body = section(text, "COMPONENTS")
    if body is None:
        design["missing"].append("COMPONENTS")
    else:
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][unescape(name)] = {
                    "master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name = re.search(r"-\s+(\S+)", entry).group(1)
                design["components"][unescape(name)] = {"master": re.search(r"-\s+\S+\s+(\S+)", entry).group(1),
                                                        "status": "UNPLACED"}

    design["pins"] = {}
    body = section(text, "PINS")
    if body is None:
        design["missing"].append("PINS")
    else:
        for entry in body.split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            design["pins"][unescape(name.group(1))] = {
                "direction": direction.group(1) if direction else "INPUT",
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / units if place else None,
                "y": int(place.group(2)) / units if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }

    design["nets"] = {}
    design["net_layers"] = collections.defaultdict(set)
    body = section(text, "NETS")
    if body is None:
        design["missing"].append("NETS")
    else:
        for entry in re.split(r";\s*\n", body):
            name = re.search(r"^\s*-\s+(\S+)", entry, re.M)
            if not name:
                continue
            net = unescape(name.group(1))
            head = entry.split("+")[0]
            design["nets"][net] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                design["net_layers"][net].add(layer)

    design["special_layers"] = collections.defaultdict(set)
    body = section(text, "SPECIALNETS")
    if body is not None:
        for entry in re.split(r";\s*\n", body):
            name = re.search(r"^\s*-\s+(\S+)", entry, re.M)
            if name:
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", entry):
                    design["special_layers"][unescape(name.group(1))].add(layer)
    return design


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_point(component, master, pin):
    """Centre of a macro pin in the layout, for the orientations a macro may take."""
    x0, y0, x1, y1 = master["pins"][pin]["rect"]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    width, height = master["width"], master["height"]
    orient = component["orient"]
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return component["x"] + px, component["y"] + py


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def role_of(name):
    match = re.search(r"u_chip_buffer_(\d+)\.|g_chip_buffer\[(\d+)\]\.u_chip_buffer\.", name)
    if match:
        stream = int(match.group(1) or match.group(2))
        return ("north" if stream < 3 else "south", stream % 3)
    match = re.search(r"u_tap_ram_(\d+)\.", name)
    if match:
        return ("north" if match.group(1) == "0" else "south", 3)
    match = re.search(r"u_energy_ram_(\d+)\.", name)
    if match:
        return ("upper" if match.group(1) == "0" else "lower", 0)
    return None


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), re.sub(r"\[\d+\]$", "", name)) or
               re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def check_outline(report, design, core):
    width, height = core[2] - core[0], core[3] - core[1]
    faults = []
    if abs(width / height - ASPECT_RATIO) > ASPECT_TOLERANCE:
        faults.append(f"core {width:.1f} x {height:.1f} um is {width / height:.3f}:1, not {ASPECT_RATIO}:1")
    report.item("outline", faults, f"core {width:.1f} x {height:.1f} um, {width / height:.3f}:1")


def check_utilization(report, design, masters, core, plan):
    faults = []
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"no LEF for {component['master']}")
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = (cells + macros) / core_area
    if placed > PLACED_UTILIZATION_MAX:
        faults.append(f"placed utilization {100 * placed:.1f}% over {100 * PLACED_UTILIZATION_MAX:.0f}%")
    start = plan["utilization"]
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE and not (plan["widened"] and start < UTILIZATION):
        faults.append(f"floorplan utilization {100 * start:.1f}%, not {100 * UTILIZATION:.0f}%")
    if [round(v, 2) for v in plan["core"]] != [round(v, 2) for v in core]:
        faults.append(f"core {core} is not the planned {plan['core']}")
    note = ", core widened for the south row" if plan["widened"] else ""
    report.item("utilization", faults, f"{100 * start:.1f}% at the floorplan{note}, {100 * placed:.1f}% placed")


def check_macros(report, design, masters, core):
    faults = []
    placed = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        role = role_of(name)
        if role is None:
            faults.append(f"{name} has no place in the floorplan")
            continue
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"{name} is not placed")
            continue
        box = box_of(component, master)
        placed[role] = (name, box, component["orient"])
        if component["orient"] not in ORIENTATIONS[role[0]]:
            faults.append(f"{name} is {component['orient']}, allowed {sorted(ORIENTATIONS[role[0]])}")
        edge = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if edge < MACRO_EDGE - 1e-3:
            faults.append(f"{name} lies {edge:.2f} um from the core edge")
    expected = [(row, slot) for row in ("north", "south") for slot in range(4)] + [("upper", 0), ("lower", 0)]
    for role in expected:
        if role not in placed:
            faults.append(f"no macro for {role[0]} {role[1]}")
    for (first, a), (second, b) in itertools.combinations(placed.items(), 2):
        distance = gap(a[1], b[1])
        if distance < MACRO_SPACING - 1e-3:
            faults.append(f"{a[0]} and {b[0]} are {distance:.2f} um apart")
    if all(role in placed for role in expected):
        for row in ("north", "south"):
            xs = [placed[(row, slot)][1][0] for slot in range(4)]
            if xs != sorted(xs):
                faults.append(f"the {row} row is not in stream order from west to east")
        apb = placed[("north", 2)][1][0] - placed[("north", 1)][1][2]
        if apb < APB_GAP - 1e-3:
            faults.append(f"the apb gap is {apb:.2f} um")
        corner = placed[("south", 0)][1][0] - core[0]
        if corner < CLOCK_CORNER - 1e-3:
            faults.append(f"the clock corner is {corner:.2f} um wide")
        for tap_role, energy_role in ((("north", 3), ("upper", 0)), (("south", 3), ("lower", 0))):
            tap = placed[tap_role][1]
            energy = placed[energy_role][1]
            if tap[0] < energy[2] and energy[0] < tap[2]:
                channel = tap[1] - energy[3] if tap_role[0] == "north" else energy[1] - tap[3]
                if channel < TAP_CHANNEL - 1e-3:
                    faults.append(f"the tap channel between {placed[tap_role][0]} and {placed[energy_role][0]} "
                                  f"is {channel:.2f} um")
                elif not rows_cross(design, channel_area(tap, energy)):
                    faults.append(f"the tap channel beside {placed[tap_role][0]} has no rows for cells")
    report.item("macros", faults, f"{len(placed)} macros, {MACRO_EDGE:.0f} um inside the core, "
                f"{MACRO_SPACING:.0f} um apart, tap channels of {TAP_CHANNEL:.0f} um, none rotated")
    return placed


def channel_area(tap, energy):
    bottom, top = sorted([tap, energy], key=lambda box: box[1])
    return (max(tap[0], energy[0]), bottom[3], min(tap[2], energy[2]), top[1])


def rows_cross(design, area):
    x0, y0, x1, y1 = area
    for rx, ry, count, step in design["rows"]:
        if y0 <= ry < y1 and rx < x1 and rx + count * step > x0:
            return True
    return False


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, die):
    faults = []
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
        elif pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"{name} is on {pin['layer']}")
    placed = {name: pin for name, pin in signals.items() if pin["x"] is not None}
    groups = []
    for side, patterns in PIN_SIDES:
        group = [name for name in placed if matches(name, patterns)]
        if not group:
            faults.append(f"no pins of {patterns[0]}")
        groups.append(group)
        for name in group:
            if side_of(placed[name], die) != side:
                faults.append(f"{name} is on the {side_of(placed[name], die)} side, not the {side}")
    if groups[0] and groups[1] and min(placed[n]["y"] for n in groups[0]) < max(placed[n]["y"] for n in groups[1]):
        faults.append("scan pins are not south of the sample pins")
    for name in CORNER_PINS:
        pin = placed.get(name)
        if pin is None:
            faults.append(f"{name} is missing")
        elif pin["x"] - die[0] > CORNER_PIN_REACH or pin["y"] - die[1] > CORNER_PIN_REACH:
            faults.append(f"{name} at ({pin['x']:.1f}, {pin['y']:.1f}) is not at the southwest corner")
    listed = set(itertools.chain(*groups)) | set(CORNER_PINS)
    for name in placed:
        if name not in listed:
            faults.append(f"{name} has no side in the plan")
    report.item("pins", faults, f"{len(placed)} signal pins on their sides, on {'/'.join(SIGNAL_LAYERS)}")


def check_layers(report, design, top_layer):
    faults = []
    if top_layer not in SIGNAL_LAYERS:
        faults.append(f"the flow routes signals up to {top_layer}")
    for net, layers in design["net_layers"].items():
        above = layers - set(SIGNAL_LAYERS) - {"li1"}
        if above and net not in SUPPLY_NETS:
            faults.append(f"{net} is routed on {sorted(above)}")
    for net, layers in design["special_layers"].items():
        if "met5" in layers and net not in SUPPLY_NETS:
            faults.append(f"{net} has met5")
    supplies = sorted(n for n, layers in design["special_layers"].items() if "met5" in layers)
    if not supplies:
        faults.append("no supply straps on met5")
    report.item("layers", faults, f"signals up to {top_layer}, met5 only for {', '.join(supplies)}")


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.nets = design["nets"]
        self.pin_net = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.port_direction = {name: pin["direction"] for name, pin in design["pins"].items()}
        self.port_nets = collections.defaultdict(list)
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_nets[pin].append(net)

    def master(self, inst):
        return self.masters.get(self.components.get(inst, {}).get("master"), {"pins": {}})

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, {}).get("direction", "INPUT")

    def is_buffer(self, inst):
        name = self.components[inst]["master"]
        return bool(re.search(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)\w*_\d+$", name))

    def output_of(self, inst):
        return self.pin_net.get((inst, "X"), self.pin_net.get((inst, "Y")))

    def clock_port(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in self.nets[net] if i == "PIN"]
            if ports:
                return ports[0]
            driver = self.driver.get(net)
            if driver is None:
                return None
            pins = self.master(driver[0])["pins"]
            source = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            net = self.pin_net.get((driver[0], source)) if source else None
        return None

    def through_buffers(self, net):
        """Loads of a net, seen through buffers and inverters."""
        found = []
        pending = [net]
        for _ in range(10000):
            if not pending:
                break
            current = pending.pop()
            for inst, pin in self.loads.get(current, []):
                if self.is_buffer(inst):
                    pending.append(self.output_of(inst))
                else:
                    found.append((inst, pin))
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN" and self.port_direction.get(pin) == "OUTPUT":
                    found.append(("PIN", pin))
        return found


def check_scan(report, design, masters, settings):
    faults = []
    if settings != CHAINS:
        faults.append(f"the flow asks for chains {settings}, the plan for {CHAINS}")
    netlist = Netlist(design, masters)
    flops = {}
    for name, component in design["components"].items():
        pins = masters.get(component["master"], {}).get("pins", {})
        if "CLK" in pins and ("Q" in pins or "Q_N" in pins) and "GCLK" not in pins:
            if "SCD" not in pins:
                faults.append(f"{name} ({component['master']}) is not a scan flip-flop")
            else:
                flops[name] = netlist.clock_port(name)
    if not flops:
        faults.append("no scan flip-flops")

    # a synchronizer's first stage takes its data from a flip-flop of another domain or from a reset input
    first_stages = set()
    for name, domain in flops.items():
        net = netlist.pin_net.get((name, "D"))
        driver = netlist.driver.get(net)
        for _ in range(8):
            if driver is None or not netlist.is_buffer(driver[0]):
                break
            net = netlist.pin_net.get((driver[0], "A"))
            driver = netlist.driver.get(net)
        ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
        if driver and driver[0] in flops and flops[driver[0]] != domain or set(ports) & set(ASYNCHRONOUS_INPUTS):
            first_stages.add(name)

    chains = collections.Counter()
    in_chain = set()
    index = 0
    while f"scan_in[{index}]" in design["pins"]:
        port = f"scan_in[{index}]"
        nets = netlist.port_nets.get(port, [])
        members = []
        current = nets[0] if nets else None
        ended = False
        while current is not None and len(members) <= len(flops):
            loads = netlist.through_buffers(current)
            following = [inst for inst, pin in loads if pin == "SCD"]
            if any(inst == "PIN" and pin == f"scan_out[{index}]" for inst, pin in loads):
                ended = True
            if len(following) != 1:
                if len(following) > 1:
                    faults.append(f"chain {index} forks after {members[-1] if members else port}")
                break
            members.append(following[0])
            current = netlist.pin_net.get((following[0], "Q"))
        if not members:
            faults.append(f"chain {index} has no flip-flops")
        elif not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        domains = {flops.get(member) for member in members}
        if len(domains) > 1:
            faults.append(f"chain {index} crosses domains {sorted(str(d) for d in domains)}")
        if members and members[-1] in first_stages:
            faults.append(f"chain {index} ends on the synchronizer first stage {members[-1]}")
        if members and len(domains) == 1:
            chains[domains.pop()] += 1
        in_chain.update(members)
        index += 1
    for domain, count in CHAINS.items():
        if chains[domain] != count:
            faults.append(f"{chains[domain]} chains in {domain}, {count} planned")
    left = [name for name in flops if name not in in_chain]
    if left:
        faults.append(f"{len(left)} flip-flops in no chain, as {left[0]}")
    summary = ", ".join(f"{chains[d]} in {d}" for d in CHAINS)
    report.item("scan", faults, f"{len(flops)} scan flip-flops in {index} chains ({summary}), "
                f"{len(first_stages)} synchronizer first stages, none at a chain's end")


def check_read_registers(report, design, masters):
    faults = []
    netlist = Netlist(design, masters)
    count = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        for pin in master["pins"]:
            if not pin.startswith("dout0"):
                continue
            net = netlist.pin_net.get((name, pin))
            if net is None:
                continue
            pin_x, pin_y = pin_point(component, master, pin)
            for load, load_pin in netlist.loads.get(net, []):
                load_master = netlist.master(load)
                if "CLK" not in load_master["pins"]:
                    faults.append(f"{name}/{pin} drives {load} ({design['components'][load]['master']}), not a register")
                    continue
                box = box_of(design["components"][load], load_master)
                distance = math.hypot((box[0] + box[2]) / 2 - pin_x, (box[1] + box[3]) / 2 - pin_y)
                if distance > READ_REGISTER_REACH:
                    faults.append(f"{load} lies {distance:.1f} um from {name}/{pin}")
                count += 1
    if not count:
        faults.append("no register on any dout0")
    report.item("read registers", faults, f"{count} dout0 registers unbuffered and within {READ_REGISTER_REACH:.0f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True, help="the floorplan script's JSON")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top-layer", required=True, help="the flow's top signal layer")
    parser.add_argument("--chains", required=True, help="the flow's chains per clock, as 'clk_core 14 clk_fe 1 pclk 1'")
    args = parser.parse_args()

    report = Report()
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    plan = json.load(open(args.plan))
    if design["missing"] or not design["rows"] or not design["die"]:
        report.item("def", [f"no {name} section" for name in design["missing"]] +
                    (["no rows"] if not design["rows"] else []) + (["no die area"] if not design["die"] else []), "")
    core = tuple(plan["core"])
    if design["rows"]:
        left = min(r[0] for r in design["rows"])
        bottom = min(r[1] for r in design["rows"])
        right = max(r[0] + r[2] * r[3] for r in design["rows"])
        top = max(r[1] for r in design["rows"])
        if abs(left - core[0]) > 0.5 or abs(bottom - core[1]) > 0.5 or abs(right - core[2]) > 0.5 or not top < core[3]:
            report.item("core", [f"rows span ({left}, {bottom}) to ({right}, {top}), the plan's core is {core}"], "")
    if not design["die"]:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    check_outline(report, design, core)
    check_utilization(report, design, masters, core, plan)
    check_macros(report, design, masters, core)
    check_pins(report, design, design["die"])
    check_layers(report, design, args.top_layer)
    words = args.chains.split()
    check_scan(report, design, masters, {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)})
    check_read_registers(report, design, masters)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
