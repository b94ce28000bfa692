#!/usr/bin/env python3
"""Outline, macro places, pin regions and blockages of rake_rx, from the netlist's inventory."""
import argparse
import json
import math
import re
import sys


def snap(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 3)


def role_of(name):
    """The macro's place in the floorplan, from its instance path."""
    name = name.replace("\\", "")
    match = re.search(r"u_chip_buffer_(\d+)\.|g_chip_buffer\[(\d+)\]\.u_chip_buffer\.", name)
    if match:
        stream = int(match.group(1) or match.group(2))
        return ("north" if stream < 3 else "south", stream % 3)
    match = re.search(r"u_tap_ram_(\d+)\.", name)
    if match:
        return ("north" if match.group(1) == "0" else "south", 3)
    match = re.search(r"u_energy_ram_(\d+)\.", name)
    if match:
        return ("east", int(match.group(1)))
    return None


def plan(inventory, settings):
    site_width = inventory["site_width"]
    row_height = inventory["row_height"]
    # macro placement aligns pins to the tracks and may move a macro by up to a micron
    allowance = settings["snap_allowance"]
    edge = settings["macro_edge"] + allowance
    spacing = settings["macro_spacing"] + allowance
    apb_gap = settings["apb_gap"] + allowance
    clock_corner = settings["clock_corner"] + allowance
    tap_channel = settings["tap_channel"] + allowance
    margin = settings["core_margin"]

    macros = {}
    for macro in inventory["macros"]:
        role = role_of(macro["name"])
        if role is None:
            sys.exit(f"floorplan: no place for macro {macro['name']}")
        if role in macros:
            sys.exit(f"floorplan: two macros for {role}: {macros[role]['name']} and {macro['name']}")
        macros[role] = macro
    expected = [(row, slot) for row in ("north", "south") for slot in range(4)] + [("east", 0), ("east", 1)]
    missing = [role for role in expected if role not in macros]
    if missing:
        sys.exit(f"floorplan: macros missing for {missing}")

    # outline from the utilization, widened where the south row needs more
    macro_area = sum(m["width"] * m["height"] for m in macros.values())
    core_area = (inventory["cell_area"] + macro_area) / settings["utilization"]
    width = math.sqrt(core_area * settings["aspect_ratio"])
    north = [macros[("north", slot)] for slot in range(4)]
    south = [macros[("south", slot)] for slot in range(4)]
    north_span = edge + sum(m["width"] for m in north) + 2 * spacing + apb_gap + edge
    south_span = clock_corner + sum(m["width"] for m in south) + 3 * spacing + edge
    row_width = max(north_span, south_span)
    widened = row_width > width
    width = max(width, row_width)
    height = width / settings["aspect_ratio"]
    if widened:
        height = max(height, core_area / width)
    width = snap(width + site_width, site_width)
    height = snap(height + row_height, row_height)
    x0 = snap_up(margin, site_width)
    y0 = snap_up(margin, row_height)
    x1 = round(x0 + width, 3)
    y1 = round(y0 + height, 3)

    places = []

    def put(macro, x, y, orientation):
        places.append({"name": macro["name"], "master": macro["master"], "x": round(x, 3), "y": round(y, 3),
                       "width": macro["width"], "height": macro["height"], "orientation": orientation})
        return places[-1]

    # north row: pin faces south, top edges on one line, the apb gap after the second macro
    x = x0 + edge
    north_places = []
    for slot, macro in enumerate(north):
        north_places.append(put(macro, x, y1 - edge - macro["height"], "R0"))
        x += macro["width"] + (apb_gap if slot == 1 else spacing)

    # south row: pin faces north, after the clock corner
    x = x0 + clock_corner
    south_places = []
    for macro in south:
        south_places.append(put(macro, x, y0 + edge, "MX"))
        x += macro["width"] + spacing

    # energy rams at the east edge, each a tap channel away from its tap ram's pin face
    energy_top = macros[("east", 0)]
    energy_bottom = macros[("east", 1)]
    tap_north = north_places[3]
    tap_south = south_places[3]
    upper = put(energy_top, x1 - edge - energy_top["width"], tap_north["y"] - tap_channel - energy_top["height"], "R0")
    lower = put(energy_bottom, x1 - edge - energy_bottom["width"], tap_south["y"] + tap_south["height"] + tap_channel, "MX")
    symbol_channel = upper["y"] - (lower["y"] + lower["height"])
    if symbol_channel < settings["symbol_channel_min"]:
        sys.exit(f"floorplan: {symbol_channel:.1f} um between the energy rams, {settings['symbol_channel_min']} needed")

    band_bottom = max(p["y"] + p["height"] for p in south_places)
    band_top = min(p["y"] for p in north_places)
    apb_left = north_places[1]["x"] + north_places[1]["width"]
    apb_right = north_places[2]["x"]
    band_middle = (band_bottom + band_top) / 2

    regions = [
        {"side": "bottom", "low": x0 + 10, "high": x0 + clock_corner - 10, "pins": ["clk_core", "rst_core_n"]},
        {"side": "left", "low": band_middle, "high": band_top - 20,
         "pins": ["clk_fe", "rst_fe_n", "samp_valid", "samp_data*"]},
        {"side": "left", "low": band_bottom + 20, "high": band_middle - 20,
         "pins": ["scan_en", "test_mode", "scan_in*", "scan_out*"]},
        {"side": "top", "low": apb_left + 10, "high": apb_right - 10,
         "pins": ["pclk", "presetn", "paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]},
        {"side": "right", "low": lower["y"] + lower["height"] + 20, "high": upper["y"] - 20,
         "pins": ["sym_valid", "sym_data*", "sym_ready"]},
    ]

    # strips between macros and the core edge, and the gaps inside each row, hold no cells
    blockages = []
    for row in (north_places, south_places):
        top_row = row is north_places
        for index, place in enumerate(row):
            if top_row:
                blockages.append([place["x"], place["y"] + place["height"], place["x"] + place["width"], y1])
            else:
                blockages.append([place["x"], y0, place["x"] + place["width"], place["y"]])
            if index + 1 < len(row):
                following = row[index + 1]
                if top_row:
                    blockages.append([place["x"] + place["width"], min(place["y"], following["y"]), following["x"], y1])
                else:
                    blockages.append([place["x"] + place["width"], y0, following["x"],
                                      max(place["y"] + place["height"], following["y"] + following["height"])])
        first = row[0]
        if top_row:
            blockages.append([x0, first["y"], first["x"], y1])
    for place in (upper, lower):
        blockages.append([place["x"] + place["width"], place["y"], x1, place["y"] + place["height"]])

    # the energy rams' pins and the symbol ports share the channel between them, and each tap ram's pins the
    # channel to its energy ram, so global placement keeps logic out of all three, and only the registers
    # moved to the ram pins are legalized there
    channels = [
        [min(upper["x"], lower["x"]), lower["y"] + lower["height"], x1, upper["y"]],
        [min(tap_north["x"], upper["x"]), upper["y"] + upper["height"], x1, tap_north["y"]],
        [min(tap_south["x"], lower["x"]), tap_south["y"] + tap_south["height"], x1, lower["y"]],
    ]

    return {
        "die": [0.0, 0.0, round(x1 + x0, 3), round(y1 + y0, 3)],
        "core": [x0, y0, x1, y1],
        "utilization": round((inventory["cell_area"] + macro_area) / (width * height), 4),
        "widened": widened,
        "macros": places,
        "regions": regions,
        "blockages": [[round(v, 3) for v in box] for box in blockages],
        "soft_blockages": [[round(v, 3) for v in box] for box in channels],
        "symbol_channel": round(symbol_channel, 3),
        "site": inventory["site"],
    }


def outline_tcl(layout):
    die = " ".join(f"{v}" for v in layout["die"])
    core = " ".join(f"{v}" for v in layout["core"])
    return f"initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site {layout['site']}\n"


def placement_tcl(layout):
    lines = []
    for place in layout["macros"]:
        lines.append(f"place_macro -macro_name {{{place['name']}}} -location {{{place['x']} {place['y']}}} "
                     f"-orientation {place['orientation']}")
    lines.append("")
    for box in layout["blockages"]:
        lines.append(f"create_blockage -region {{{' '.join(str(v) for v in box)}}}")
    for box in layout["soft_blockages"]:
        lines.append(f"create_blockage -region {{{' '.join(str(v) for v in box)}}} -soft")
    lines.append("")
    for region in layout["regions"]:
        pins = " ".join(region["pins"])
        lines.append(f"set_io_pin_constraint -region {region['side']}:{region['low']:.2f}-{region['high']:.2f} "
                     f"-pin_names [get_ports {{{pins}}}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inventory")
    parser.add_argument("--outline", required=True, help="Tcl that makes the outline and rows")
    parser.add_argument("--placement", required=True, help="Tcl that places macros and sets pin regions")
    parser.add_argument("--json", required=True)
    parser.add_argument("--settings", required=True, help="JSON of the floorplan settings")
    args = parser.parse_args()
    inventory = json.load(open(args.inventory))
    settings = json.loads(args.settings)
    layout = plan(inventory, settings)
    layout["settings"] = settings
    with open(args.json, "w") as out:
        json.dump(layout, out, indent=1)
    with open(args.outline, "w") as out:
        out.write(outline_tcl(layout))
    with open(args.placement, "w") as out:
        out.write(placement_tcl(layout))
    print(f"floorplan: core {layout['core'][2] - layout['core'][0]:.1f} x {layout['core'][3] - layout['core'][1]:.1f} um, "
          f"utilization {100 * layout['utilization']:.1f}%, {layout['symbol_channel']:.1f} um between the energy rams"
          + (", widened for the south row" if layout["widened"] else ""))


if __name__ == "__main__":
    main()
