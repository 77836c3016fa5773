#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIDES = (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min"))
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
LARGEST = 3
CLOCK_TERMS = ("clock uncertainty", "clock reconvergence pessimism", "clock network delay (propagated)")
ROUNDING = 0.00006  # the reports carry four digits, the timer's own figure six

LABELS = {"clock source latency", "clock network delay (propagated)", "clock uncertainty",
          "clock reconvergence pessimism", "input external delay", "output external delay", "library setup time",
          "library hold time", "library recovery time", "library removal time", "max_delay", "min_delay",
          "time borrowed from endpoint"}
TOTALS = {"data arrival time", "data required time"}

ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:([v^])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \((\w+)\)$")
BORROW = re.compile(r"^[A-Za-z_][\w' .]*?\s+-?\d+\.\d+$")
RULE = re.compile(r"^-+$")
TABLE_HEAD = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


class Failure(Exception):
    pass


class Row:
    def __init__(self, numbers, edge, text):
        self.numbers = numbers
        self.edge = edge
        self.text = text
        self.time = numbers[-1]
        self.delay = numbers[-2] if len(numbers) >= 2 else None
        self.fanout = int(numbers[0]) if len(numbers) == 5 else None
        match = PIN.match(text)
        self.pin, self.cell = match.groups() if match else (None, None)

    @property
    def instance(self):
        if self.cell in ("in", "out") or "/" not in self.pin:
            return self.pin
        return self.pin.rsplit("/", 1)[0]


def parse_row(line, where):
    match = ROW.match(line)
    if not match:
        raise Failure(f"{where}: unparsed line: {line.strip()}")
    row = Row([float(word) for word in match.group(1).split()], match.group(2), match.group(3))
    if len(row.numbers) in (3, 5):
        known = row.pin is not None and row.edge is not None
    elif len(row.numbers) == 2:
        known = row.pin is None and (row.text in LABELS or re.match(r"^clock \S+ \((rise|fall) edge\)$", row.text))
    else:
        known = len(row.numbers) == 1 and (row.text in TOTALS or re.match(r"^slack \((MET|VIOLATED)\)$", row.text))
    if not known:
        raise Failure(f"{where}: unparsed line: {line.strip()}")
    return row


# REPORT
def read_paths(path, path_type):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as report:
        lines = report.read().split("\n")
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise Failure(f"{path}: no path in the report")
    for number in range(starts[0]):
        if lines[number].strip():
            raise Failure(f"{path}:{number + 1}: unparsed line: {lines[number].strip()}")
    paths = []
    for index, first in enumerate(starts):
        last = starts[index + 1] if index + 1 < len(starts) else len(lines)
        paths.append(parse_path(lines, first, last, path, path_type))
    return paths


def parse_path(lines, first, last, path, path_type):
    found = {}
    arrival, required = [], []
    section = "header"
    for number in range(first, last):
        line = lines[number]
        where = f"{path}:{number + 1}"
        text = line.strip()
        if section == "header":
            header = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+)$", line)
            if header:
                key, value = header.groups()
                if key in ("Startpoint", "Endpoint"):
                    value = re.sub(r" \(.*\)$", "", value)
                found[key] = value
            elif text.startswith("(") and text.endswith(")") and "Endpoint" not in found:
                found["start_kind"] = text[1:-1]
            elif text.startswith("(") and text.endswith(")"):
                found["end_kind"] = text[1:-1]
            elif TABLE_HEAD.match(text):
                section = "arrival"
            elif text:
                raise Failure(f"{where}: unparsed line: {text}")
            continue
        if not text or RULE.match(text):
            if section == "required" and "required" in found and not text:
                section = "summary"
            continue
        if section == "borrow":
            if not BORROW.match(text):
                raise Failure(f"{where}: unparsed line: {text}")
            continue
        if text == "Time Borrowing Information":
            section = "borrow"
            continue
        row = parse_row(line, where)
        if section == "arrival":
            if row.text == "data arrival time":
                found["arrival"] = row.time
                section = "required"
            else:
                arrival.append(row)
        elif section == "required":
            if row.text == "data required time":
                found["required"] = row.time
            elif "required" not in found:
                required.append(row)
            elif row.text == "data arrival time" or row.text == "data required time":
                pass
            elif row.text.startswith("slack ("):
                found["slack"] = row.time
                found["status"] = row.text[len("slack ("):-1]
                section = "summary"
            else:
                raise Failure(f"{where}: unparsed line: {text}")
        elif section == "summary":
            if row.text.startswith("slack ("):
                found["slack"] = row.time
                found["status"] = row.text[len("slack ("):-1]
            elif row.text not in ("data arrival time", "data required time"):
                raise Failure(f"{where}: unparsed line: {text}")

    where = f"{path}:{first + 1}"
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type", "arrival", "required", "slack"):
        if key not in found:
            raise Failure(f"{where}: path without {key.lower()}")
    if found["Path Type"] != path_type:
        raise Failure(f"{where}: path type {found['Path Type']} in a {path_type} report")
    if not arrival or not required:
        raise Failure(f"{where}: path without its arrival or required rows")
    computed = found["required"] - found["arrival"] if path_type == "max" else found["arrival"] - found["required"]
    if abs(computed - found["slack"]) > 2 * ROUNDING:
        raise Failure(f"{where}: slack {found['slack']} does not follow from its arrival and required times")
    return describe(found, arrival, required, where)


# PATH FIGURES
def describe(found, arrival, required, where):
    start = found["Startpoint"]
    launch = next((index for index, row in enumerate(arrival)
                   if row.pin is not None and (row.pin == start or row.pin.startswith(start + "/"))), None)
    if launch is None:
        raise Failure(f"{where}: start point {start} not found on its path")
    end_row = arrival[-1]
    if end_row.pin is None:
        raise Failure(f"{where}: path does not end on a pin")
    edge = next((row for row in arrival if row.pin is None and row.text.startswith("clock ")), None)
    origin_row = arrival[launch]
    if origin_row.cell == "in":
        origin = origin_row.time - origin_row.delay
        network = next((row.delay for row in arrival if row.text == "clock network delay (propagated)"), 0.0)
        launch_clock = network
    else:
        origin = origin_row.time
        launch_clock = origin_row.time - (edge.time if edge else 0.0)

    stages = []
    for row in arrival[launch + 1:-1]:
        if row.pin is None:
            raise Failure(f"{where}: unparsed data path row: {row.text}")
        if stages and stages[-1]["instance"] == row.instance:
            stages[-1]["delay"] += row.delay
        else:
            stages.append({"instance": row.instance, "cell": row.cell, "delay": row.delay})
    cells = [stage for stage in stages if stage["instance"] not in (start, end_row.instance)]

    capture_edge = next((row for row in required if row.pin is None and row.text.startswith("clock ")), None)
    capture_pins = [row for row in required if row.pin is not None]
    if capture_pins:
        capture_clock = capture_pins[-1].time - (capture_edge.time if capture_edge else 0.0)
    else:
        capture_clock = next((row.delay for row in required if row.text == "clock network delay (propagated)"), 0.0)
    terms = [(row.text, row.delay) for row in required if row.pin is None and row.delay is not None
             and (row.text in CLOCK_TERMS or not row.text.startswith("clock "))]

    run, best = [], []
    for stage in cells:
        run = run + [stage] if REPEATER.match(stage["cell"]) else []
        if len(run) > len(best):
            best = run
    return {
        "group": found["Path Group"], "start": start, "start_kind": found.get("start_kind", ""),
        "start_cell": origin_row.cell, "end": end_row.pin, "end_cell": end_row.cell,
        "slack": found["slack"], "status": found.get("status", ""), "cells": len(cells),
        "data": found["arrival"] - origin, "launch_clock": launch_clock, "capture_clock": capture_clock,
        "terms": terms, "repeaters": best,
        "largest": sorted(stages, key=lambda stage: -stage["delay"])[:LARGEST],
    }


# TIMER'S WORST SLACK
def timer_worst(folder):
    path = os.path.join(folder, "sta.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    worst = {}
    with open(path) as table:
        for line in table:
            if line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise Failure(f"{path}: unparsed line: {line.strip()}")
                worst[fields[1]] = float(fields[2])
    for side in ("max", "min"):
        if side not in worst:
            raise Failure(f"{path}: no worst {side} slack")
    return worst


def read_corner(folder):
    worst = timer_worst(folder)
    result = {}
    for side, name, path_type in SIDES:
        paths = read_paths(os.path.join(folder, name), path_type)
        chosen = min(paths, key=lambda path: path["slack"])
        if abs(chosen["slack"] - worst[path_type]) > ROUNDING:
            raise Failure(f"{os.path.join(folder, name)}: worst path {chosen['slack']:.4f} ns, "
                          f"but the timer's worst {side} slack is {worst[path_type]:.4f} ns")
        result[side] = chosen
    return result


# OUTPUT
def ns(value, signed=False):
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def print_path(mode, corner, side, path):
    print(f"{mode} {corner} {side}: slack {ns(path['slack'], True)} ns ({path['status']}), group {path['group']}")
    print(f"  start     {path['start']} ({path['start_cell']})")
    print(f"  end       {path['end']} ({path['end_cell']})")
    print(f"  cells     {path['cells']} between start and end, data path {ns(path['data'])} ns")
    print(f"  clocks    launch {ns(path['launch_clock'])} ns, capture {ns(path['capture_clock'])} ns")
    print("  check     " + ", ".join(f"{text} {ns(delay, True)} ns" for text, delay in path["terms"]))
    chain = path["repeaters"]
    if chain:
        print(f"  repeaters {len(chain)} in a row, {ns(sum(stage['delay'] for stage in chain))} ns, "
              f"{chain[0]['instance']} ({chain[0]['cell']}) to {chain[-1]['instance']} ({chain[-1]['cell']})")
    else:
        print("  repeaters none")
    for stage in path["largest"]:
        print(f"  largest   {ns(stage['delay'])} ns {stage['instance']} ({stage['cell']})")
    print()


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of every mode and corner, "
                                                 "from a sign-off output folder's timing reports.")
    parser.add_argument("folder", help="sign-off output folder, holding timing/MODE/CORNER/")
    arguments = parser.parse_args()

    timing = os.path.join(arguments.folder, "timing")
    try:
        if not os.path.isdir(timing):
            raise Failure(f"{timing}: missing")
        modes = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name)))
        if not modes:
            raise Failure(f"{timing}: no mode folder")
        results = {}
        for mode in modes:
            corners = sorted(name for name in os.listdir(os.path.join(timing, mode))
                             if os.path.isdir(os.path.join(timing, mode, name)))
            if not corners:
                raise Failure(f"{os.path.join(timing, mode)}: no corner folder")
            for corner in corners:
                results[mode, corner] = read_corner(os.path.join(timing, mode, corner))
    except Failure as failure:
        sys.exit(f"worst_paths: FAIL: {failure}")

    for (mode, corner), sides in results.items():
        for side, _, _ in SIDES:
            print_path(mode, corner, side, sides[side])

    print("worst corner of each mode")
    print(f"  {'mode':<6} {'side':<5} {'corner':<16} {'slack':>7} {'cells':>5}  start -> end")
    for mode in modes:
        for side, _, _ in SIDES:
            corner, path = min(((corner, sides[side]) for (name, corner), sides in results.items() if name == mode),
                               key=lambda item: item[1]["slack"])
            print(f"  {mode:<6} {side:<5} {corner:<16} {ns(path['slack'], True):>7} {path['cells']:>5}  "
                  f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
