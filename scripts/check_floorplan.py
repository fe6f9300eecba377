#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

# utilization band and layers of each level
TARGETS = {
    "attn_tile": {"utilization": 68.0, "top_layer": "M6"},
    "daejeon_attn": {"utilization": 62.0, "top_layer": "M7"},
}
BAND = 2.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# pin sides: first pattern that matches names the edge
PIN_SIDES = {
    "attn_tile": [(r".*", "south")],
    "daejeon_attn": [
        (r"^in_", "west"),
        (r"^out_", "east"),
        (r"^(apb_|clk$|pclk$|rst_n$|presetn$|scan_|test_mode$)", "south"),
    ],
}
# the top's south pins stay this close to the middle of the edge
SOUTH_SPREAD_UM = {"daejeon_attn": 60.0}
SCAN_CHAINS = {"attn_tile": 4, "daejeon_attn": 8}
CORNER_KEEPOUT_UM = 1.0
MACRO_HALO_UM = 0.5

failures = []
warnings = []


def fail(text):
    failures.append(text)


def warn(text):
    warnings.append(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS" and not sizes[name]["class"]:
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "units": 1000}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, count_x, count_y, step_x, step_y))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        if "+ USE POWER" in rest or "+ USE GROUND" in rest:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    return design


def flow_settings(level):
    settings = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def outline_frozen(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = {goal.get("figure") for goal in limits.get("goal", [])}
    return "outline" in limits or "die" in limits.get("limits", {}) or "die_area_um2" in goals


def edge_of(point, die, units):
    x, y = point
    distances = {
        "west": x - die[0],
        "east": die[2] - x,
        "south": y - die[1],
        "north": die[3] - y,
    }
    edge = min(distances, key=distances.get)
    return edge, distances[edge] / units


def core_area_less_tiles(design, sizes, settings):
    left, bottom, right, top = (float(value) for value in settings["CORE_AREA"].split())
    core = (right - left) * (top - bottom)
    for component in design["components"].values():
        if component["master"] == "attn_tile":
            width, height = sizes["attn_tile"]["size"]
            core -= width * height
    return core


def check_utilization(level, design, sizes, settings):
    cells = 0.0
    srams = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            fail(f"no LEF for {master} ({name})")
            continue
        width, height = sizes[master]["size"]
        if master == "attn_tile" or re.match(r"(FILLER|DECAP)", master):
            continue
        if sizes[master]["class"].startswith("BLOCK"):
            srams += width * height
        else:
            cells += width * height
    available = core_area_less_tiles(design, sizes, settings)
    figure = 100.0 * (cells + srams) / available
    target = TARGETS[level]["utilization"]
    print(f"utilization {figure:.1f}% (cells {cells:.0f} um2, SRAMs {srams:.0f} um2, "
          f"core less tiles {available:.0f} um2; target {target:.0f} +- {BAND:.0f})")
    if abs(figure - target) > BAND:
        text = f"utilization {figure:.1f}% is outside {target:.0f} +- {BAND:.0f}"
        if outline_frozen(level):
            # The frozen outline puts the routed cells at the target; placement
            # lacks the tree, hold and routing repairs, so the band is judged
            # on the final layout (make sta-area).
            warn(text + " at placement; the final layout is held to the band by make sta-area")
        else:
            warn(text + " (outline not frozen yet)")


def check_pins(level, design):
    units = design["units"]
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            fail(f"pin {name} is not placed")
            continue
        want = next(side for pattern, side in PIN_SIDES[level] if re.search(pattern, name))
        edge, offset = edge_of(pin["at"], die, units)
        if edge != want or offset > 1.0:
            fail(f"pin {name} is on the {edge} edge ({offset:.2f} um in), not the {want}")
        middle = (die[0] + die[2]) / 2
        spread = SOUTH_SPREAD_UM.get(level)
        if edge == "south" and spread and abs(pin["at"][0] - middle) / units > spread:
            fail(f"pin {name} lies {abs(pin['at'][0] - middle) / units:.1f} um from the middle of the south edge")
        along = pin["at"][0] if edge in ("south", "north") else pin["at"][1]
        low = die[0] if edge in ("south", "north") else die[1]
        high = die[2] if edge in ("south", "north") else die[3]
        if min(along - low, high - along) / units < CORNER_KEEPOUT_UM:
            fail(f"pin {name} lies within {CORNER_KEEPOUT_UM} um of a corner")
        top = TARGETS[level]["top_layer"]
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(top):
            fail(f"pin {name} is on {pin['layer']}, above {top}")
    print(f"pins: {len(design['pins'])} signal pins checked")


def check_layers(level, settings):
    top = TARGETS[level]["top_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top}")
    print(f"routing layers: {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def check_macros(level, design, sizes):
    units = design["units"]
    boxes = []
    for name, component in design["components"].items():
        master = component["master"]
        if not sizes.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        if component["status"] not in ("FIXED", "PLACED"):
            fail(f"macro {name} is not placed")
            continue
        width, height = sizes[master]["size"]
        x, y = component["at"]
        boxes.append((name, x / units, y / units, x / units + width, y / units + height))
        if master == "attn_tile":
            match = re.search(r"(\d+)\D*$", name)
            index = int(match.group(1)) if match else -1
            want = "N" if index % 2 == 0 else "FS"
            if component["orient"] != want:
                fail(f"tile {name} is {component['orient']}, not {want}")
        elif master.startswith("fakeram"):
            # upright; bank 0 and the seed table mirrored, so that pin edges face a shared channel
            want = "N" if re.search(r"g_bank\\?\[1\\?\]", name) else "FN"
            if component["orient"] != want:
                fail(f"SRAM {name} is {component['orient']}, not {want}")
    for name, component in design["components"].items():
        master = component["master"]
        if sizes.get(master, {}).get("class", "").startswith("BLOCK") or component["at"] is None:
            continue
        x, y = (value / units for value in component["at"])
        for macro, left, bottom, right, top in boxes:
            if left - MACRO_HALO_UM < x < right + MACRO_HALO_UM and bottom - MACRO_HALO_UM < y < top + MACRO_HALO_UM:
                fail(f"cell {name} lies in the keep-out of {macro}")
                break
    print(f"macros: {len(boxes)} checked")


def check_chains(level, design):
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    by_pin = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    loads = {}
    for net, pins in design["nets"].items():
        loads[net] = pins

    stitched = [flop for flop in scan_flops if (flop, "SI") in by_pin]
    if not stitched:
        warn(f"scan chains not stitched yet ({len(scan_flops)} scan flops)")
        return
    def reach(net):
        # scan inputs and ports behind a net, through the buffers and inverters
        # of repair, lockup latches, and the chains of a hardened tile
        found_flops, found_ports, pending, visited = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found_ports.append(pin)
                    continue
                master = components[inst]["master"]
                tile_input = re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", pin)
                if pin == "SI" and inst in scan_flops:
                    found_flops.append(inst)
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    pending.append(by_pin.get((inst, "Y")))
                elif pin == "D" and master.startswith("DLL"):
                    latches.add(inst)
                    pending.append(by_pin.get((inst, "Q")))
                elif master == "attn_tile" and tile_input:
                    tile_chains.add((inst, tile_input.group(1)))
                    pending.append(by_pin.get((inst, f"scan_out[{tile_input.group(1)}]")))
        return found_flops, found_ports

    latches = set()
    tile_chains = set()

    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS[level]):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        length = 0
        while True:
            flops, ports = reach(net)
            if len(flops) > 1:
                fail(f"chain {chain} forks after {length} flops")
                break
            if not flops:
                if f"scan_out[{chain}]" not in ports:
                    fail(f"chain {chain} stops after {length} flops without reaching scan_out[{chain}]")
                break
            flop = flops[0]
            if flop in seen:
                fail(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            length += 1
            net = by_pin.get((flop, "QN"))
        lengths.append(length)
    spares = {flop for flop in scan_flops if re.match(r"spare_\d+_", flop)}
    if spares & seen:
        fail(f"{len(spares & seen)} spare flops are on a chain, such as {sorted(spares & seen)[0]}")
    missing = scan_flops - spares - seen
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    tiles = {inst for inst, _ in tile_chains}
    expected_tiles = [name for name, component in components.items() if component["master"] == "attn_tile"]
    if len(tile_chains) != 4 * len(expected_tiles):
        fail(f"the chains pass {len(tile_chains)} tile chains, not {4 * len(expected_tiles)}")
    print(f"scan chains: lengths {lengths} (own flops), {len(tile_chains)} tile chains in {len(tiles)} tiles, "
          f"{len(latches)} lockup latches, {len(spares)} spare flops off the chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: build/LEVEL/results/3_place.def)")
    arguments = parser.parse_args()

    def_file = arguments.def_file or os.path.join(ROOT, "build", arguments.level, "results", "3_place.def")
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))
    lefs += glob.glob(os.path.join(ROOT, "build", "attn_tile", "views", "*.lef"))
    sizes = read_lef_sizes(lefs)
    design = read_def(def_file)
    settings = flow_settings(arguments.level)

    check_layers(arguments.level, settings)
    check_utilization(arguments.level, design, sizes, settings)
    check_pins(arguments.level, design)
    check_macros(arguments.level, design, sizes)
    check_chains(arguments.level, design)

    for text in warnings:
        print(f"warning: {text}")
    for text in failures:
        print(f"FAIL: {text}")
    print(f"{arguments.level}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
