#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

UTILIZATION_BAND = (48.0, 58.0)
ASPECT_BAND = (1.0, 1.25)
RESERVED_SIDE = 400.0
BLOCKED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BANK_ORIENTATIONS = {"N", "FS"}
CHAIN_COUNT = 8
CHAIN_SPREAD = 10
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LEF_FILES = ["sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"]

Component = collections.namedtuple("Component", "name master x y orientation")


def read_masters():
    masters = {}
    for name in LEF_FILES:
        with open(os.path.join(PLATFORM, name)) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components.append(Component(name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orientation))
    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        match = re.search(r"-\s+(LAYER (\w+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            layer = match.group(2) or "placement"
            blockages.append((layer, [float(value) / scale for value in match.groups()[2:]]))
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            pins[match.group(1).replace("\\", "")] = (float(match.group(2)) / scale, float(match.group(3)) / scale)
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            body = re.split(r"\+\s+(?:ROUTED|USE)", match.group(2))[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
            nets[match.group(1).replace("\\", "")] = ([(inst.replace("\\", ""), pin) for inst, pin in connections], layers)
    return die, components, blockages, pins, nets


def read_settings(flow_dir):
    with open(os.path.join(flow_dir, "floorplan.tcl")) as handle:
        floorplan = handle.read()
    die = [float(value) for value in re.search(r"-die_area \{([^}]*)\}", floorplan).group(1).split()]
    core = [float(value) for value in re.search(r"-core_area \{([^}]*)\}", floorplan).group(1).split()]
    layer_ranges = []
    for name in sorted(os.listdir(flow_dir)):
        if name.endswith(".tcl"):
            with open(os.path.join(flow_dir, name)) as handle:
                layer_ranges += re.findall(r"set_routing_layers\b.*?-signal\s+(\w+)-(\w+)", handle.read())
    pads = []
    with open(os.path.join(flow_dir, "pads.tsv")) as handle:
        next(handle)
        for line in handle:
            side, position, instance, port = line.rstrip("\n").split("\t")
            pads.append((side, int(position), instance, port))
    return die, core, layer_ranges, pads


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other, slack=0.005):
    return (box[0] <= other[0] + slack and box[1] <= other[1] + slack and
            box[2] >= other[2] - slack and box[3] >= other[3] - slack)


def outline(component, masters):
    width, height, _ = masters[component.master]
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_chains(components, nets, faults, notes):
    flops = {component.name: component for component in components if component.master.startswith("sg13g2_sdf")}
    plain = [component.name for component in components if re.match(r"sg13g2_(df|dl)", component.master)]
    if plain:
        faults.append(f"{len(plain)} registers have no scan twin, such as {plain[0]}")
    scan_input = {}
    driver = {}
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            if inst in flops and pin == "SCD":
                scan_input[inst] = name
            if inst in flops and pin == "Q":
                driver[name] = inst
    if not scan_input:
        notes.append(f"scan chains: {len(flops)} scan flops, not stitched yet")
        return
    if len(scan_input) != len(flops):
        faults.append(f"{len(flops) - len(scan_input)} of {len(flops)} scan flops have an open scan input")
    previous = {inst: driver.get(net) for inst, net in scan_input.items()}
    followers = {flop for flop in previous.values() if flop}
    lengths = []
    for head in (inst for inst, before in previous.items() if before is None):
        length, flop = 1, head
        while True:
            following = [inst for inst, before in previous.items() if before == flop]
            if not following:
                break
            flop = following[0]
            length += 1
        lengths.append(length)
    if len(lengths) != CHAIN_COUNT:
        faults.append(f"{len(lengths)} scan chains, expected {CHAIN_COUNT}")
    elif max(lengths) - min(lengths) > CHAIN_SPREAD:
        faults.append(f"scan chains of {min(lengths)} to {max(lengths)} flops differ by more than {CHAIN_SPREAD}")
    notes.append(f"scan chains: {len(lengths)} of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(followers)} links")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    arguments = parser.parse_args()

    masters = read_masters()
    die, components, blockages, pins, nets = read_def(arguments.def_file)
    set_die, core, layer_ranges, pads = read_settings(arguments.flow)
    faults, notes = [], []

    # OUTLINE
    if any(abs(a - b) > 0.01 for a, b in zip(die, set_die)):
        faults.append(f"die {die} differs from the floorplan setting {set_die}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = max(width, height) / min(width, height)
    if not ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1]:
        faults.append(f"core aspect {aspect:.3f} lies outside {ASPECT_BAND[0]} to {ASPECT_BAND[1]}")
    notes.append(f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")

    # UTILIZATION
    reserved = (core[2] - RESERVED_SIDE, core[3] - RESERVED_SIDE, core[2], core[3])
    placeable = width * height - RESERVED_SIDE * RESERVED_SIDE
    used = 0.0
    for component in components:
        master = masters.get(component.master)
        if master is None:
            faults.append(f"{component.name} has an unknown master {component.master}")
            continue
        if master[2] in ("CORE", "BLOCK"):
            used += master[0] * master[1]
            if overlaps(outline(component, masters), reserved):
                faults.append(f"{component.name} lies in the reserved square")
    utilization = 100.0 * used / placeable
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        faults.append(f"utilization {utilization:.1f}% lies outside {UTILIZATION_BAND[0]} to {UTILIZATION_BAND[1]}%")
    notes.append(f"utilization {utilization:.1f}% of {placeable / 1e6:.3f} mm2 placeable")

    # RESERVED SQUARE
    blocked = {layer for layer, box in blockages if covers(box, reserved)}
    for layer in sorted((BLOCKED_LAYERS | {"placement"}) - blocked):
        faults.append(f"the reserved square has no {layer} blockage")

    # BANKS
    banks = [component for component in components if masters.get(component.master, (0, 0, ""))[2] == "BLOCK"]
    if len(banks) != 12:
        faults.append(f"{len(banks)} SRAM banks, expected 12")
    for bank in banks:
        if bank.orientation not in BANK_ORIENTATIONS:
            faults.append(f"{bank.name} has orientation {bank.orientation}")
        box = outline(bank, masters)
        if not covers(core, box):
            faults.append(f"{bank.name} lies outside the core")
        for other in banks:
            if other.name < bank.name and overlaps(box, outline(other, masters)):
                faults.append(f"{bank.name} overlaps {other.name}")

    # PADS
    placed = {component.name: component for component in components}
    for side, _, instance, port in pads:
        component = placed.get(instance)
        if component is None:
            faults.append(f"pad {instance} is missing")
            continue
        box = outline(component, masters)
        found = side_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, die)
        if found != side:
            faults.append(f"pad {instance} is on the {found} side, the pad table says {side}")
        if port != "-" and (port not in pins or side_of(*pins[port], die) != side):
            faults.append(f"port {port} is not on the {side} side")

    # ROUTING LAYERS
    if not layer_ranges:
        faults.append("no flow script sets the signal routing layers")
    for low, high in layer_ranges:
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            faults.append(f"signal routing layers {low}-{high} reach beyond Metal1-Metal5")
    for name, (_, layers) in nets.items():
        if layers - set(SIGNAL_LAYERS):
            faults.append(f"net {name} is routed on {sorted(layers - set(SIGNAL_LAYERS))}")

    # SCAN
    check_chains(components, nets, faults, notes)

    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAIL: {fault}")
    print("floorplan check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
