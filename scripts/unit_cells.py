#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|[\w$]+)\s*[(;#].*?^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
REGISTER = re.compile(r"^sg13g2_(s?df|dl[lh]|sdf)")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
PAD = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)")


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        body = match.group(0).split(";", 1)[1]
        instances = []
        for found in INSTANCE.finditer(body):
            master = found.group(1).lstrip("\\")
            if master not in KEYWORDS:
                instances.append((master, found.group(2).lstrip("\\")))
        modules[name] = instances
    if not modules:
        sys.exit(f"no module in {path}")
    return modules


def totals(name, modules, memo):
    if name in memo:
        return memo[name]
    count = collections.Counter()
    for master, _ in modules[name]:
        if master in modules:
            count.update(totals(master, modules, memo))
        elif PAD.match(master):
            count["pads"] += 1
        elif master.startswith("RM_"):
            count["banks"] += 1
        else:
            count["cells"] += 1
            if REGISTER.match(master):
                count["registers"] += 1
            elif BUFFER.match(master):
                count["buffers"] += 1
    memo[name] = count
    return count


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit under the core in a netlist that keeps modules.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pyr_chip")
    parser.add_argument("--core", default="u_core")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    memo = {}
    chip = totals(arguments.top, modules, memo)
    core_master = next((master for master, name in modules[arguments.top] if name == arguments.core), None)
    if core_master is None:
        sys.exit(f"no instance {arguments.core} in {arguments.top}")

    # Units are the core's module instances, merged by module; glue is the core's own cells.
    units = collections.defaultdict(lambda: [0, collections.Counter()])
    glue = collections.Counter()
    for master, name in modules[core_master]:
        if master in modules:
            unit = re.sub(r"\$\d+$", "", master)
            units[unit][0] += 1
            units[unit][1].update(totals(master, modules, memo))
        elif not master.startswith("RM_"):
            glue["cells"] += 1
            glue["registers"] += 1 if REGISTER.match(master) else 0
            glue["buffers"] += 1 if BUFFER.match(master) else 0
    print("unit\tinstances\tcells\tregisters\tbuffers")
    for master, (instances, count) in sorted(units.items(), key=lambda item: -item[1][1]["cells"]):
        print(f"{master}\t{instances}\t{count['cells']}\t{count['registers']}\t{count['buffers']}")
    print(f"core glue\t1\t{glue['cells']}\t{glue['registers']}\t{glue['buffers']}")
    print(f"chip\t1\t{chip['cells']}\t{chip['registers']}\t{chip['buffers']}")


if __name__ == "__main__":
    main()
