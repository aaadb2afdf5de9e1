#!/usr/bin/env python3
"""Hold a placed level and the layout flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# pin edges of each level, first matching pattern wins
PIN_EDGES = {
    "hsb_lane": [
        ("slot_in_*", "west"), ("slot_out_*", "east"), ("axi_*", "north"),
        ("pm_*", "south"), ("cfg_*", "south"), ("stat_*", "south"),
        ("clk", "south"), ("rst_n", "south"), ("scan_*", "south"),
    ],
    "hsb_page_manager": [
        ("lane_*", "north"), ("msg_*", "south"), ("stat_*", "south"),
        ("clk", "south"), ("rst_n", "south"), ("scan_*", "south"),
    ],
    "hsb_top": [
        ("demap_*", "west"), ("decoder_*", "east"), ("axi_*", "north"),
        ("ahb_*", "south"), ("feedback_*", "south"), ("clk", "south"), ("hclk", "south"),
        ("rst_n", "south"), ("hresetn", "south"), ("scan_*", "south"),
    ],
}

# scan chains of each level: chain number and clock port
SCAN_CHAINS = {
    "hsb_lane": {0: "clk", 1: "clk", 2: "clk", 3: "clk"},
    "hsb_page_manager": {0: "clk", 1: "clk", 2: "clk", 3: "clk"},
    "hsb_top": {20: "clk", 21: "clk", 22: "clk", 23: "clk", 24: "hclk"},
}

OUTLINE_SIZE = {"hsb_lane": "lane_size", "hsb_page_manager": "page_manager_size", "hsb_top": "die_size"}
SUPPLY_PIN_LAYER = {"hsb_lane": "M6", "hsb_page_manager": "M6", "hsb_top": "M9"}
HORIZONTAL = {"M2", "M4", "M6", "M8"}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

START_UTILIZATION = 62.0
START_TOLERANCE = 1.5
PLACED_UTILIZATION_MAX = 70.0
MACRO_HALO_UM = 2.0
CHANNEL_MAX_UM = 12.0
PIN_CLEARANCE_UM = 4.0
CHANNEL_REACH_UM = 16.0


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    """Size, class and pin directions of every master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, pins, blockages and nets of a DEF file."""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise InputError(f"{path}: no DIEAREA")
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": {},
        "pins": {},
        "blockages": [],
        "nets": {},
    }

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design["components"][unescape(words[1])] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no PINS section")
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"use": "SIGNAL", "layer": None, "location": None, "direction": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"][unescape(words[1])] = pin

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if box:
                design["blockages"].append({
                    "soft": "SOFT" in entry,
                    "box": tuple(int(value) / scale for value in box.groups()),
                })

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no NETS section")
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = unescape(entry.split()[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][name] = connections
    return design


def read_outline(path):
    outline = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set outline\((\w+)\) (.*)$", line)
        if match:
            value = match.group(2).strip()
            numbers = re.findall(r"-?\d+(?:\.\d+)?", value)
            outline[match.group(1)] = [float(number) for number in numbers]
    if not outline:
        raise InputError(f"{path}: no outline values")
    return outline


def read_flow_settings(flow_dir, level):
    path = os.path.join(flow_dir, level, "settings.tcl")
    text = read_text(path)
    layer = re.search(r"^set top_layer (\w+)", text, re.M)
    chains = re.search(r"^set scan_chains \{(.*)\}$", text, re.M)
    if not layer or not chains:
        raise InputError(f"{path}: no top_layer or scan_chains setting")
    return {
        "top_layer": layer.group(1),
        "scan_chains": {int(number): clock for number, clock in re.findall(r"\{(\d+) (\w+)\}", chains.group(1))},
    }


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def check(level, design, masters, outline, settings, limits):
    faults = []
    x_low, y_low, x_high, y_high = design["die"]
    components = design["components"]
    margin = outline.get("core_margin", [0.0])[0]
    core = (x_low + margin, y_low + margin, x_high - margin, y_high - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    unknown = sorted({component["master"] for component in components.values() if component["master"] not in masters})
    if unknown:
        raise InputError(f"masters without a LEF: {', '.join(unknown[:5])}")

    # outline
    expected = outline.get(OUTLINE_SIZE[level])
    if not expected or abs(expected[0] - (x_high - x_low)) > 0.001 or abs(expected[1] - (y_high - y_low)) > 0.001:
        faults.append(f"outline: die {x_high - x_low:.3f} x {y_high - y_low:.3f} um, derived outline {expected}")
    if level == "hsb_top" and abs((x_high - x_low) - 2 * (y_high - y_low)) > 0.001:
        faults.append("outline: the die is not 2:1")

    # utilization
    blocks = {name: component for name, component in components.items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    cell_area = 0.0
    for component in components.values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and master["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            cell_area += master["size"][0] * master["size"][1]
    macro_area = sum(masters[block["master"]]["size"][0] * masters[block["master"]]["size"][1] for block in blocks.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if level != "hsb_top":
        start = 100.0 * outline[{"hsb_lane": "lane_utilization", "hsb_page_manager": "page_manager_utilization"}[level]][0]
        if abs(start - START_UTILIZATION) > START_TOLERANCE:
            faults.append(f"utilization: outline starts at {start:.1f}%, target {START_UTILIZATION}%")
        if utilization > PLACED_UTILIZATION_MAX:
            faults.append(f"utilization: {utilization:.1f}% placed, above {PLACED_UTILIZATION_MAX}%")
    print(f"{level}: die {x_high - x_low:.1f} x {y_high - y_low:.1f} um, utilization {utilization:.1f}%, "
          f"{len(blocks)} macros, {len(components)} instances, {len(design['pins'])} pins")

    # placement and keep-outs
    unplaced = [name for name, component in components.items() if component["location"] is None]
    if unplaced:
        faults.append(f"placement: {len(unplaced)} instances unplaced, first {unplaced[0]}")
    block_boxes = {name: box_of(block, masters) for name, block in blocks.items() if block["location"]}
    halo = 0.0 if level == "hsb_top" else MACRO_HALO_UM - 0.001
    for name, box in block_boxes.items():
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            faults.append(f"keep-out: {name} leaves the core")
        for other, other_box in block_boxes.items():
            if other < name and overlaps(box, other_box):
                faults.append(f"keep-out: {name} overlaps {other}")
    intruders = 0
    first_intruder = None
    for name, component in components.items():
        if name in blocks or component["location"] is None:
            continue
        box = box_of(component, masters)
        for block_name, block_box in block_boxes.items():
            if overlaps(box, grow(block_box, halo)):
                intruders += 1
                first_intruder = first_intruder or f"{name} at {block_name}"
                break
    if intruders:
        faults.append(f"keep-out: {intruders} cells inside a macro halo, first {first_intruder}")

    # macro orientation: pins face the logic, never flipped upside down
    facing = 0
    for name, block in blocks.items():
        master = masters[block["master"]]
        if master["class"] != "BLOCK" or level == "hsb_top":
            continue
        orient = block["orient"]
        if orient not in ("N", "FN"):
            faults.append(f"orientation: {name} is {orient}, only R0 and MY keep the pins on m4 tracks")
            continue
        box = block_boxes[name]
        side = box[0] if orient == "N" else box[2]
        strip = (side - PIN_CLEARANCE_UM, box[1], side, box[3]) if orient == "N" else (side, box[1], side + PIN_CLEARANCE_UM, box[3])
        if strip[0] < core[0] - 0.001 or strip[2] > core[2] + 0.001:
            faults.append(f"orientation: the pins of {name} face the core edge")
            continue
        blocked = [other for other, other_box in block_boxes.items() if other != name and overlaps(strip, other_box)]
        if blocked:
            faults.append(f"orientation: the pins of {name} face {blocked[0]}")
            continue
        facing += 1
        # a channel between two macros keeps a soft blockage against global placement
        reach = (side - CHANNEL_REACH_UM, box[1], side, box[3]) if orient == "N" else (side, box[1], side + CHANNEL_REACH_UM, box[3])
        across = [other for other, other_box in block_boxes.items() if other != name and overlaps(reach, other_box)]
        soft = [blockage for blockage in design["blockages"] if blockage["soft"] and overlaps(strip, blockage["box"])]
        if across and not soft:
            faults.append(f"keep-out: no soft blockage in the channel between {name} and {across[0]}")

    # channels between the top's partitions
    if level == "hsb_top":
        lanes = sorted((box for name, box in block_boxes.items() if blocks[name]["master"] == "hsb_lane"), key=lambda box: box[0])
        if len(lanes) != 4:
            faults.append(f"channels: {len(lanes)} lanes placed, 4 expected")
        edges = [x_low] + [value for box in lanes for value in (box[0], box[2])] + [x_high]
        for left, right in zip(edges[0::2], edges[1::2]):
            if right - left > CHANNEL_MAX_UM + 0.001:
                faults.append(f"channels: {right - left:.2f} um wide between x {left:.1f} and {right:.1f}")
        for name, block in blocks.items():
            if block["orient"] != "N":
                faults.append(f"orientation: partition {name} is {block['orient']}")

    # pin sides and layers
    rules = PIN_EDGES[level]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_PIN_LAYER[level]:
                faults.append(f"supply: pin {name} on {pin['layer']}, expected {SUPPLY_PIN_LAYER[level]}")
            continue
        base = name.split("[")[0]
        edge = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(base, pattern)), None)
        if edge is None:
            faults.append(f"pins: {name} matches no edge rule")
            continue
        if pin["location"] is None:
            faults.append(f"pins: {name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        actual = min(distances, key=distances.get)
        if actual != edge or distances[actual] > 1.0:
            faults.append(f"pins: {name} on the {actual} edge, expected {edge}")
        layers = HORIZONTAL if edge in ("west", "east") else VERTICAL
        if pin["layer"] not in layers:
            faults.append(f"pins: {name} on {pin['layer']}, which does not run across the {edge} edge")
        if pin["layer"] in LAYER_ORDER and settings["top_layer"] in LAYER_ORDER and \
                LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(settings["top_layer"]):
            faults.append(f"layers: pin {name} on {pin['layer']}, above {settings['top_layer']}")

    # routing layers of the flow against the limits
    wanted = limits.get("routing", {}).get("top_layer")
    if wanted is None:
        raise InputError("limits: no [routing] top_layer")
    if settings["top_layer"] != wanted:
        faults.append(f"layers: the flow routes {level} to {settings['top_layer']}, the limits say {wanted}")
    if settings["scan_chains"] != SCAN_CHAINS[level]:
        faults.append(f"scan: the flow plans chains {settings['scan_chains']}, the specification {SCAN_CHAINS[level]}")

    faults += check_chains(level, design, masters)
    return faults


def check_chains(level, design, masters):
    faults = []
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "OUTPUT"
        return masters[components[inst]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and direction(inst, pin) == "INPUT":
                return inst, pin
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        root = None
        source = driver(net)
        if source and source[0] == "PIN":
            root = source[1]
        elif source and depth < 64:
            master = masters[components[source[0]]["master"]]
            for pin in ("CLK", "A"):
                if pin in master["pins"] and (source[0], pin) in net_of:
                    root = clock_root(net_of[(source[0], pin)], depth + 1)
                    break
        roots[net] = root
        return root

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}

    # scan inputs and output ports that a net reaches, also through the buffers that repair put in
    def scan_loads(net):
        loads, ends, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if direction(inst, pin) == "OUTPUT":
                        ends.append(pin)
                elif pin == "SI" and inst in scan_flops:
                    loads.append(inst)
                elif pin == "A" and re.match(r"(BUF|HB\dx|INV|CKINV)", components[inst]["master"]):
                    output = net_of.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return loads, ends
    chained = set()
    for chain, clock in SCAN_CHAINS[level].items():
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            faults.append(f"scan: scan_in[{chain}] drives nothing")
            continue
        net = start
        members = []
        while True:
            loads, ends = scan_loads(net)
            if f"scan_out[{chain}]" in ends and not loads:
                break
            if len(loads) != 1:
                faults.append(f"scan: chain {chain} breaks after {len(members)} flops at net {net}")
                members = None
                break
            flop = loads[0]
            if flop in chained or flop in members:
                faults.append(f"scan: chain {chain} runs into {flop} a second time")
                members = None
                break
            members.append(flop)
            net = net_of.get((flop, "QN"))
            if net is None:
                faults.append(f"scan: chain {chain} ends at {flop}, whose output is open")
                members = None
                break
        if members is None:
            continue
        if not members:
            faults.append(f"scan: chain {chain} is empty")
            continue
        chained.update(members)
        clocks = {clock_root(net_of.get((flop, "CLK"), "")) for flop in members}
        if clocks != {clock}:
            faults.append(f"scan: chain {chain} runs on {sorted(map(str, clocks))}, expected {clock}")
        if fnmatch.fnmatchcase(members[-1].lower(), "*sync*stage1*"):
            faults.append(f"scan: chain {chain} ends on the synchronizer stage {members[-1]}")
        print(f"{level}: chain {chain} on {clock}, {len(members)} flops")
    # every scan flop and clock gate takes its test enable from scan_en
    unenabled = [name for name, component in components.items()
                 if re.match(r"(SDF|ICG)", component["master"]) and clock_root(net_of.get((name, "SE"), "")) != "scan_en"]
    if unenabled:
        faults.append(f"scan: {len(unenabled)} scan flops or clock gates with SE off scan_en, first {unenabled[0]}")
    loose = scan_flops - chained
    if loose:
        faults.append(f"scan: {len(loose)} scan flops on no chain, first {sorted(loose)[0]}")
    plain = [name for name, component in components.items()
             if re.match(r"(DFF|DHL|DLL)", component["master"])]
    if plain:
        faults.append(f"scan: {len(plain)} registers without scan, first {plain[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(PIN_EDGES))
    parser.add_argument("def_file")
    parser.add_argument("--outline", default="flow/outline_frozen.tcl")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--limits")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts, for the top")
    arguments = parser.parse_args()

    try:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
        if not lefs:
            raise InputError(f"no kit LEFs under {platform}")
        if arguments.level == "hsb_top" and not arguments.lef:
            arguments.lef = [f"build/{part}/{part}.lef" for part in ("hsb_lane", "hsb_page_manager")]
        masters = read_lefs(lefs + arguments.lef)
        design = read_def(arguments.def_file)
        outline = read_outline(arguments.outline)
        settings = read_flow_settings(arguments.flow, arguments.level)
        limits_path = arguments.limits or f"signoff/{arguments.level}.limits.toml"
        try:
            limits = tomllib.loads(read_text(limits_path))
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{limits_path}: {error}")
        faults = check(arguments.level, design, masters, outline, settings, limits)
    except InputError as error:
        print(f"check_floorplan: {error}", file=sys.stderr)
        return 2

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{arguments.level}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
