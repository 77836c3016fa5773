#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LEF_FILES = ["sg13g2_stdcell.lef", "sg13g2_io.lef", "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"]
# Cone walks stop at state, at macros and pads, and at constants.
BOUNDARY = re.compile(r"sg13g2_(s?df|dl[lh]|s?lgcp|sighold|tie|IOPad)|RM_IHPSG13")
# Cells that load a net without reading it.
NO_READ = re.compile(r"sg13g2_antennanp")
SUPPLY_PINS = {"VDD", "VSS", "iovdd", "iovss", "vdd", "vss", "VDDARRAY", "VDD!", "VSS!", "VDDARRAY!"}

Instance = collections.namedtuple("Instance", "name master pins")


def read_directions():
    directions = {}
    for name in LEF_FILES:
        with open(os.path.join(PLATFORM, name)) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[macro.group(1)] = pins
    return directions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+\]|\d+'[bhd][0-9a-fA-F]+|[(){},.;:\[\]]", text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        kind, high, low, names = match.groups()
        for name in (plain(name.strip()) for name in names.split(",")):
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
    words = tokens(text)
    instances = {}
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("module", "wire", "input", "output", "inout"):
            position = words.index(";", position) + 1
        elif word == "endmodule":
            position += 1
        elif word == "assign":
            raise SystemExit(f"eco patch: FAIL {path} holds an assign, which this patch does not follow")
        else:
            master, name = word, plain(words[position + 1])
            if words[position + 2] != "(":
                raise SystemExit(f"eco patch: FAIL unparsed instance near {words[position:position + 6]}")
            pins = {}
            position += 3
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != "." or words[position + 2] != "(":
                    raise SystemExit(f"eco patch: FAIL unparsed pin of {name} near {words[position:position + 6]}")
                pin = words[position + 1]
                if words[position + 3] == ")":
                    net = None
                    position += 4
                elif words[position + 3] == "{":
                    end = words.index("}", position)
                    bits = [plain(word) for word in words[position + 4:end] if word != ","]
                    if words[end + 1] != ")":
                        raise SystemExit(f"eco patch: FAIL unparsed bus of {name}/{pin}")
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = None if re.fullmatch(r"\d+'[bhd]\w+", bit) else bit
                    position = end + 2
                    continue
                else:
                    net = plain(words[position + 3])
                    if words[position + 4] != ")":
                        raise SystemExit(f"eco patch: FAIL unparsed net of {name}/{pin}")
                    position += 5
                if net is not None and re.fullmatch(r"\d+'[bhd]\w+", net):
                    raise SystemExit(f"eco patch: FAIL constant on {name}/{pin}")
                pins[pin] = net
            if words[position + 1] != ";":
                raise SystemExit(f"eco patch: FAIL no end of instance {name}")
            position += 2
            instances[name] = Instance(name, master, pins)
    return instances, ports


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(set)
        for instance in self.instances.values():
            if instance.master not in directions:
                raise SystemExit(f"eco patch: FAIL no LEF view of {instance.master}")
            for pin, net in instance.pins.items():
                if net is None or pin in SUPPLY_PINS:
                    continue
                direction = directions[instance.master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco patch: FAIL {instance.master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco patch: FAIL net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].add((instance.name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = (None, port)

    def is_boundary(self, name):
        return BOUNDARY.match(self.instances[name].master) is not None

    def cone(self, net):
        """Combinational cells behind a net, and the nets where the walk stopped."""
        cells, leaves, todo = set(), set(), [net]
        while todo:
            net = todo.pop()
            if net not in self.driver:
                raise SystemExit(f"eco patch: FAIL net {net} has no driver")
            name, pin = self.driver[net]
            if name is None or self.is_boundary(name):
                leaves.add(net)
                continue
            if name in cells:
                continue
            cells.add(name)
            for input_pin, input_net in self.instances[name].pins.items():
                if input_pin != pin and input_net is not None and input_pin not in SUPPLY_PINS:
                    todo.append(input_net)
        return cells, leaves


def read_locations(path):
    locations = {}
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return locations


def braced(name):
    if any(character in name for character in "{}\\ "):
        raise SystemExit(f"eco patch: FAIL name {name} can't be written to Tcl")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description="Netlist patch that turns the routed layout's logic into the new synthesis")
    parser.add_argument("--synth", required=True, help="netlist of the new RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the cells' places")
    parser.add_argument("--changed-by", required=True, action="append",
                        help="instance pattern of the new sources: a register whose cone reaches one has changed")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions()
    synth = Netlist(arguments.synth, directions)
    layout = Netlist(arguments.layout, directions)
    locations = read_locations(arguments.def_path)
    sources = {name for name in synth.instances
               if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in arguments.changed_by)}
    if not sources:
        raise SystemExit("eco patch: FAIL no instance of the synthesis matches --changed-by")

    # CHANGED REGISTERS
    # Register names are the same in both netlists; gate and net names are not.
    changed, cones = [], {}
    for name, instance in sorted(synth.instances.items()):
        if not synth.is_boundary(name) or "D" not in instance.pins or not re.match(r"sg13g2_(s?df)", instance.master):
            continue
        cells, leaves = synth.cone(instance.pins["D"])
        if any(synth.driver[leaf][0] in sources for leaf in leaves):
            if name not in layout.instances:
                raise SystemExit(f"eco patch: FAIL changed register {name} is not in the layout")
            changed.append(name)
            cones[name] = (cells, leaves)
    if not changed:
        raise SystemExit("eco patch: FAIL no register reads the new sources")

    # NEW CELLS
    cells = set().union(*(cones[name][0] for name in changed))
    leaves = set().union(*(cones[name][1] for name in changed))
    new_instances = sorted(cells | sources | {synth.driver[leaf][0] for leaf in leaves
                                    if synth.driver[leaf][0] in sources
                                    or (synth.driver[leaf][0] is not None
                                        and re.match(r"sg13g2_tie", synth.instances[synth.driver[leaf][0]].master))})
    new_names = {}
    for name in new_instances:
        if name in sources:
            if name in layout.instances:
                raise SystemExit(f"eco patch: FAIL new source {name} is in the layout already")
            new_names[name] = name
        else:
            new_names[name] = f"{arguments.prefix}u{len(new_names)}"
    net_map = {}
    for leaf in sorted(leaves):
        name, pin = synth.driver[leaf]
        if name is None:
            raise SystemExit(f"eco patch: FAIL a changed cone reads port {pin} directly")
        if name in new_names:
            continue
        if name not in layout.instances:
            raise SystemExit(f"eco patch: FAIL boundary cell {name} of a changed cone is not in the layout")
        net = layout.instances[name].pins.get(pin)
        if net is None:
            raise SystemExit(f"eco patch: FAIL boundary pin {name}/{pin} is open in the layout")
        net_map[leaf] = net
    for name in new_instances:
        for pin, net in synth.instances[name].pins.items():
            if net is not None and pin not in SUPPLY_PINS and net not in net_map:
                net_map[net] = f"{arguments.prefix}n{len([value for value in net_map.values() if value.startswith(arguments.prefix + 'n')])}"

    # PLACES
    # A new cell starts at the mean of the layout cells that it joins, or of its placed neighbours in the patch.
    placed = {}
    layout_pins = collections.defaultdict(list)
    for instance in layout.instances.values():
        for pin, net in instance.pins.items():
            if net is not None and instance.name in locations and not NO_READ.match(instance.master):
                layout_pins[net].append(locations[instance.name])
    d_targets = {synth.instances[name].pins["D"]: locations[name] for name in changed}
    for _ in range(20):
        for name in new_instances:
            points = []
            for pin, net in synth.instances[name].pins.items():
                if net is None or pin in SUPPLY_PINS:
                    continue
                mapped = net_map[net]
                if not mapped.startswith(arguments.prefix):
                    points += layout_pins.get(mapped, [])
                if net in d_targets:
                    points.append(d_targets[net])
                for other, _pin in synth.loads.get(net, ()):
                    if other in placed and other != name:
                        points.append(placed[other])
                driver = synth.driver.get(net, (None, None))[0]
                if driver in placed and driver != name:
                    points.append(placed[driver])
            if points:
                placed[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    # An unloaded source goes beside the one that shares its name but for the last part (u_rev0_lo by u_rev0_hi).
    for name in sorted(sources - set(placed)):
        partners = [other for other in placed if other.rsplit("_", 1)[0] == name.rsplit("_", 1)[0]]
        if partners:
            placed[name] = placed[partners[0]]
    unplaced = [name for name in new_instances if name not in placed]
    if unplaced:
        raise SystemExit(f"eco patch: FAIL no place for {len(unplaced)} new cells, such as {unplaced[0]}")

    # SWEEP
    # The old cones lose their registers' D pins; every layout cell left without a reader goes with its nets.
    loads = {net: set(pins) for net, pins in layout.loads.items()}
    old_nets = []
    for name in changed:
        net = layout.instances[name].pins["D"]
        loads[net].discard((name, "D"))
        old_nets.append(net)
    removed, removed_nets, todo = [], [], list(old_nets)
    while todo:
        net = todo.pop()
        if net in removed_nets or net in layout.ports:
            continue
        readers = {(inst, pin) for inst, pin in loads.get(net, set()) if not NO_READ.match(layout.instances[inst].master)}
        if readers:
            continue
        name, pin = layout.driver.get(net, (None, None))
        if name is None or layout.is_boundary(name):
            continue
        removed_nets.append(net)
        removed.append(name)
        removed += [inst for inst, _pin in loads.get(net, set()) if inst not in removed]
        for input_pin, input_net in layout.instances[name].pins.items():
            if input_pin != pin and input_net is not None and input_pin not in SUPPLY_PINS:
                loads[input_net].discard((name, input_pin))
                todo.append(input_net)

    # PATCH
    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py: the netlist patch for flow/eco.tcl.\n")
        for net in sorted({value for value in net_map.values() if value.startswith(arguments.prefix)}):
            out.write(f"eco_net {braced(net)}\n")
        for name in new_instances:
            instance = synth.instances[name]
            x, y = placed[name]
            pins = " ".join(f"{pin} {braced(net_map[net])}" for pin, net in sorted(instance.pins.items())
                            if net is not None and pin not in SUPPLY_PINS)
            out.write(f"eco_cell {braced(new_names[name])} {instance.master} {x:.3f} {y:.3f} {{{pins}}}\n")
        for name in changed:
            out.write(f"eco_connect {braced(name)} D {braced(net_map[synth.instances[name].pins['D']])}\n")
        for name in removed:
            out.write(f"eco_remove {braced(name)}\n")

    with open(arguments.report, "w") as report:
        report.write("kind\tname\tdetail\n")
        for name in changed:
            report.write(f"changed_register\t{name}\t{len(cones[name][0])} cells in its new cone\n")
        for name in new_instances:
            report.write(f"added\t{new_names[name]}\t{synth.instances[name].master} from {name}\n")
        for name in removed:
            report.write(f"removed\t{name}\t{layout.instances[name].master}\n")
    print(f"eco patch: {len(changed)} changed registers, {len(new_instances)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
