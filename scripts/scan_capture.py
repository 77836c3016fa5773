#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (CHAIN_COUNT, KIT_MODELS, ROOT, TESTER_MHZ, Failure, check_cells, plain,  # noqa: E402
                        read_chains, read_netlist)

BENCH_TOP = "scan_capture_tb"
BENCH_FILES = ["tb/pyr_tb_pkg.sv", "tb/sram_model.sv", "tb/scan_capture_tb.sv"]
BANK_CELL = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
STATE_NET = "int_fwire_IQ"
SCAN_EN = 1 << 17
INPUT_BITS = 17
MAX_PATTERNS = 64
SHOWN = 10
PERIOD_NS = 1000.0 / TESTER_MHZ


def escaped(name):
    return f"\\{name} "


# CHAIN ORDER
def chain_flops(chains):
    order = {}
    for chain, entries in sorted(chains.items()):
        order[chain] = [(position, name) for position, kind, name in entries if kind == "flop"]
    return order


def check_state_net(models, instances, flops):
    text = ""
    for path in models:
        with open(path) as handle:
            text += handle.read()
    for cell in sorted({instances[name][0] for name in flops}):
        body = re.search(rf"^\s*module\s+{cell}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not body:
            raise Failure(f"no model of {cell} in the cell models")
        if not re.search(rf"\b{STATE_NET}\b", body.group(1)):
            raise Failure(f"model of {cell} has no state net {STATE_NET} to force")


# GENERATED CELL ACCESS
def write_cells(path, flops, banks, forcing):
    top = f"{BENCH_TOP}.dut."
    lines = ["package scan_capture_cells_pkg;", f"    localparam int FLOPS = {len(flops)};",
             f"    localparam int BANKS = {max(len(banks), 1)};", "endpackage", "",
             "module scan_capture_cells;", "    import scan_capture_cells_pkg::*;", "",
             "    logic [FLOPS-1:0] image;", "    logic [63:0] saved [0:BANKS-1];", "",
             "    task automatic force_state();"]
    if forcing:
        lines += [f"        force {top}{escaped(name)}.{STATE_NET} = image[{index}];"
                  for index, name in enumerate(flops)]
    lines += ["    endtask", "", "    task automatic release_state(input logic [FLOPS-1:0] which);"]
    if forcing:
        lines += [f"        if (which[{index}]) release {top}{escaped(name)}.{STATE_NET};"
                  for index, name in enumerate(flops)]
    lines += ["    endtask", "", "    task automatic read_state(output logic [FLOPS-1:0] state);"]
    lines += [f"        state[{index}] = {top}{escaped(name)}.Q;" for index, name in enumerate(flops)]
    lines += ["    endtask", "", "    task automatic read_clocks(output logic [FLOPS-1:0] clocks);"]
    lines += [f"        clocks[{index}] = {top}{escaped(name)}.CLK;" for index, name in enumerate(flops)]
    lines += ["    endtask", "", "    task automatic banks_unknown();"]
    for index, name in enumerate(banks):
        lines += [f"        saved[{index}] = {top}{escaped(name)}.read_data;",
                  f"        {top}{escaped(name)}.read_data = 'x;"]
    lines += ["    endtask", "", "    task automatic banks_restore();"]
    lines += [f"        {top}{escaped(name)}.read_data = saved[{index}];" for index, name in enumerate(banks)]
    lines += ["    endtask", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# PATTERNS
def make_patterns(order, count, seed):
    generator = random.Random(seed)
    images = []
    inputs = []
    for _ in range(count):
        images.append({chain: [generator.getrandbits(1) for _ in names] for chain, names in order.items()})
        inputs.append(generator.getrandbits(INPUT_BITS))
    return images, inputs


def write_program(path, order, images, inputs, longest, seed):
    # A chain of n flops takes its image in the last n of the longest shifts, so flop j (from the scan
    # input) sees the bit shifted in at cycle longest - 1 - j. The leading fill falls out of the scan output.
    filler = random.Random(seed * 7919 + 1)
    words = []
    for pattern, image in enumerate(images):
        held = inputs[pattern] & ~0xff
        for cycle in range(longest):
            word = held | SCAN_EN
            for chain, names in order.items():
                index = longest - 1 - cycle
                bit = image[chain][index] if index < len(names) else filler.getrandbits(1)
                word |= bit << chain
            words.append(word)
        words.append(inputs[pattern])
    for cycle in range(longest):
        words.append(SCAN_EN | sum(filler.getrandbits(1) << chain for chain in order))
    with open(path, "w") as handle:
        handle.write("".join(f"{word:05x}\n" for word in words))
    return len(words)


def flat(order, image):
    return [bit for chain in sorted(order) for bit in image[chain]]


def write_images(folder, order, images, inputs):
    with open(os.path.join(folder, "images.txt"), "w") as handle:
        for image in images:
            handle.write("".join(str(bit) for bit in reversed(flat(order, image))) + "\n")
    with open(os.path.join(folder, "inputs.hex"), "w") as handle:
        handle.write("".join(f"{word:05x}\n" for word in inputs))


# RESULTS
def read_lines(path, count, width):
    if not os.path.isfile(path):
        raise Failure(f"the testbench wrote no {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) != count:
        raise Failure(f"{path} has {len(lines)} lines, not {count}")
    for number, line in enumerate(lines, start=1):
        if not re.fullmatch(rf"[01xzXZ]{{{width}}}", line):
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
    return lines


def read_states(path, count, width):
    return [line[::-1] for line in read_lines(path, count, width)]


def unloaded(order, lines, patterns, longest):
    # The response line after a capture edge shows the last flop of each chain, and each shift brings the
    # next flop towards the scan input.
    states = []
    for pattern in range(patterns):
        capture = pattern * (longest + 1) + longest
        bits = []
        for chain in sorted(order):
            count = len(order[chain])
            bits += [lines[capture + 1 + count - 1 - index][7 - chain] for index in range(count)]
        states.append("".join(bits))
    return states


# SIMULATION
def simulate(command, folder, file_list, args, timeout, say, tag):
    line = command.format(files=shlex.quote(file_list), top=BENCH_TOP,
                          args=" ".join(shlex.quote(arg) for arg in args))
    log_path = os.path.join(folder, f"sim_{tag}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(line, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{tag} simulation timed out after {timeout} s, log {log_path}")
    seconds = time.monotonic() - start
    with open(log_path) as log:
        text = log.read()
    if status != 0 or not re.search(rf"^CAPTURE DONE {tag} \d+ patterns", text, re.M):
        errors = [entry for entry in text.splitlines() if re.search(r"error|fatal", entry, re.I)][:10]
        for entry in errors or text.splitlines()[-10:]:
            say(f"  {entry}")
        raise Failure(f"{tag} simulation failed (exit {status}), log {log_path}")
    return seconds


# BROKEN COPY
def tie_pin(text, instances, name, pin, value):
    start, end = instances[name][2]
    body, count = re.subn(rf"\.{pin}\(\s*(\\\S+ |[^()]*?)\s*\)", lambda _: f".{pin}({value})", text[start:end])
    if count != 1:
        raise Failure(f"{name}: no single {pin} pin to move")
    return text[:start] + body + text[end:]


def write_broken(text, instances, order, banks, kind, victim, path):
    if kind == "bank":
        victim = victim or banks[0]
        if victim not in banks:
            raise Failure(f"{victim} is not a bank of the netlist")
        pins = instances[victim][1]
        text = tie_pin(text, instances, victim, "A_MEN", "1'b1")
        what = f"A_MEN of {victim} cut from {plain(pins['A_MEN'])} and tied high, so the bank runs in test mode"
    else:
        names = [victim or order[3][len(order[3]) // 2][1]]
        if kind == "swap":
            names.append(order[4][len(order[4]) // 2][1])
        for name in names:
            if name not in instances or "D" not in instances[name][1]:
                raise Failure(f"{name} is not a flop of the netlist")
        nets = [instances[name][1]["D"] for name in names]
        if kind == "swap":
            new_nets = [nets[1], nets[0]]
            what = f"D inputs of {names[0]} ({plain(nets[0])}) and {names[1]} ({plain(nets[1])}) swapped"
        else:
            new_nets = [f"1'b{kind[-1]}"]
            what = f"D input of {names[0]} cut from {plain(nets[0])} and tied to {kind[-1]}"
        # Edit from the end of the file, so that the spans of earlier instances stay valid.
        for name, net in sorted(zip(names, new_nets), key=lambda item: instances[item[0]][2][0], reverse=True):
            text = tie_pin(text, instances, name, "D", net)
    with open(path, "w") as handle:
        handle.write(text)
    return what


def main():
    parser = argparse.ArgumentParser(description="Scan capture simulation of the routed netlist.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/final/pyr_chip.v"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/flow/reports/chains.txt"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/scan_capture"))
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="shell command that compiles and runs the testbench, with {files} for the file list, "
                             "{top} for the testbench module and {args} for its plusargs (default $SCAN_SIMULATOR)")
    parser.add_argument("--model", action="append", dest="models",
                        help="cell model file, repeated (default the kit's cell and pad models)")
    parser.add_argument("--patterns", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--break", dest="break_kind", choices=("bank", "tie0", "tie1", "tiex", "swap"),
                        help="run on a copy with a bank enabled in test mode, which the check must find, or with "
                             "one D input tied low, high or unknown or two swapped, which both runs share")
    parser.add_argument("--break-cell", metavar="NAME",
                        help="bank or flop to break (default the first bank, or the middle flop of chain 3 and "
                             "for a swap that of chain 4)")
    args = parser.parse_args()

    folder = os.path.abspath(args.build)
    if args.break_kind:
        folder = os.path.join(folder, f"break_{args.break_kind}")
    os.makedirs(folder, exist_ok=True)
    report = open(os.path.join(folder, "report.txt"), "w")

    def say(line=""):
        print(line, flush=True)
        report.write(line + "\n")

    faults = []
    try:
        run(args, folder, say, faults)
    except Failure as failure:
        say(f"FAIL: {failure}")
        faults.append(str(failure))
    except Exception as error:
        traceback.print_exc()
        say(f"FAIL: {type(error).__name__}: {error}")
        faults.append(f"{type(error).__name__}: {error}")
    more = f" and {len(faults) - 1} more" if len(faults) > 1 else ""
    say("scan capture: " + (f"FAIL {faults[0]}{more}" if faults else "PASS"))
    report.close()
    return 1 if faults else 0


def run(args, folder, say, faults):
    if not args.simulator:
        raise Failure("no simulator command (--simulator or SCAN_SIMULATOR)")
    if not 1 <= args.patterns <= MAX_PATTERNS:
        raise Failure(f"--patterns {args.patterns} outside 1 to {MAX_PATTERNS}")
    models = args.models
    if not models:
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set")
        models = [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", path) for path in KIT_MODELS]
    bench = [os.path.join(ROOT, path) for path in BENCH_FILES]
    for path in models + bench:
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")

    # INPUTS
    chains = read_chains(args.chains)
    text, instances = read_netlist(args.netlist)
    say(f"chains {args.chains}")
    netlist = os.path.abspath(args.netlist)
    order = chain_flops(chains)
    banks = sorted(name for name, (cell, _, _) in instances.items() if cell == BANK_CELL)
    if args.break_kind is None:
        say(f"netlist {args.netlist}")
    else:
        netlist = os.path.join(folder, "pyr_chip.v")
        say(f"netlist {netlist}, a copy of {args.netlist} with")
        say("  " + write_broken(text, instances, order, banks, args.break_kind, args.break_cell, netlist))
    netlist_flops, spare_flops, cell_faults = check_cells(chains, instances)
    for fault in cell_faults:
        say(f"FAIL: {fault}")
    if cell_faults:
        raise Failure(cell_faults[0])
    if len(chains) != CHAIN_COUNT:
        raise Failure(f"{len(chains)} chains, not {CHAIN_COUNT}")
    flops = [name for chain in sorted(order) for _, name in order[chain]]
    where = [(chain, position, name) for chain in sorted(order) for position, name in order[chain]]
    check_state_net(models, instances, flops)
    lockups = sum(1 for entries in chains.values() for _, kind, _ in entries if kind == "lockup")
    longest = max(len(names) for names in order.values())

    # FILES
    images, inputs = make_patterns(order, args.patterns, args.seed)
    cycles = write_program(os.path.join(folder, "program.hex"), order, images, inputs, longest, args.seed)
    write_images(folder, order, images, inputs)
    # A forced net slows the whole simulation down about a hundredfold, even before the force is applied, so
    # the tester run is compiled without the force statements.
    file_lists = {}
    for mode in ("scan", "direct"):
        cells = os.path.join(folder, f"cells_{mode}.sv")
        write_cells(cells, flops, banks, mode == "direct")
        file_lists[mode] = os.path.join(folder, f"files_{mode}.f")
        with open(file_lists[mode], "w") as handle:
            handle.write("\n".join(models + [netlist, cells] + bench) + "\n")
    outputs = ["response.txt", "loaded.txt", "clocks.txt", "direct.txt", "direct_banks_x.txt"]
    for name in outputs:
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    # RUNS
    common = [f"+folder={folder}", f"+patterns={args.patterns}"]
    seconds = simulate(args.simulator, folder, file_lists["scan"], common + ["+mode=scan", f"+cycles={cycles}"],
                       args.timeout, say, "scan")
    seconds += simulate(args.simulator, folder, file_lists["direct"], common + ["+mode=direct"], args.timeout, say,
                        "direct")
    say(f"{args.patterns} patterns, seed {args.seed}, {cycles} tester cycles, simulated in {seconds:.1f} s")

    response = read_lines(os.path.join(folder, "response.txt"), cycles, 8)
    loaded = read_states(os.path.join(folder, "loaded.txt"), args.patterns, len(flops))
    direct = read_states(os.path.join(folder, "direct.txt"), args.patterns, len(flops))
    banks_x = read_states(os.path.join(folder, "direct_banks_x.txt"), args.patterns, len(flops))
    clocks = read_states(os.path.join(folder, "clocks.txt"), 2, len(flops))
    unload = unloaded(order, response, args.patterns, longest)
    expected = ["".join(str(bit) for bit in flat(order, image)) for image in images]

    # CLOCK EDGES
    edges = {"rising": 0, "falling": 0}
    for index, (chain, position, name) in enumerate(where):
        phase = clocks[0][index] + clocks[1][index]
        if phase == "01":
            edges["rising"] += 1
        elif phase == "10":
            edges["falling"] += 1
        else:
            faults.append(f"chain {chain} position {position} {name}: CLK pin reads {phase[0]} with clk low "
                          f"and {phase[1]} with clk high, so the flop is not clocked in test mode")
            say(f"FAIL: {faults[-1]}")

    # COMPARISON
    counts = {chain: {"load": 0, "reference x": 0, "unload x": 0, "mismatch": 0} for chain in order}
    bank_fed = set()
    changed = 0
    failed = 0
    shown = []
    for pattern in range(args.patterns):
        for index, (chain, position, name) in enumerate(where):
            reference = direct[pattern][index]
            got = unload[pattern][index]
            problem = None
            if loaded[pattern][index] != expected[pattern][index]:
                counts[chain]["load"] += 1
                problem = f"loaded {loaded[pattern][index]}, meant {expected[pattern][index]}"
            if reference not in "01":
                counts[chain]["reference x"] += 1
                problem = problem or f"reference {reference}"
            if got not in "01":
                counts[chain]["unload x"] += 1
                problem = problem or f"unloaded {got}"
            elif reference in "01" and got != reference:
                counts[chain]["mismatch"] += 1
                problem = problem or f"unloaded {got}, reference {reference}"
            failed += problem is not None
            if problem and len(shown) < SHOWN:
                shown.append(f"pattern {pattern} chain {chain} position {position} {name}: {problem}")
            if banks_x[pattern][index] not in "01" and reference in "01":
                bank_fed.add(index)
            if reference != expected[pattern][index]:
                changed += 1

    say()
    say(f"{'chain':>5} {'flops':>6} {'bits':>6} {'load':>5} {'ref x':>6} {'unload x':>8} {'mismatch':>8} "
        f"{'bank-fed':>8}  verdict")
    for chain in sorted(order):
        first = sum(len(order[other]) for other in order if other < chain)
        span = range(first, first + len(order[chain]))
        fed = sum(1 for index in span if index in bank_fed)
        passed = not any(counts[chain].values())
        row = counts[chain]
        say(f"{chain:>5} {len(order[chain]):>6} {len(order[chain]) * args.patterns:>6} {row['load']:>5} "
            f"{row['reference x']:>6} {row['unload x']:>8} {row['mismatch']:>8} {fed:>8}  "
            f"{'pass' if passed else 'FAIL'}")
        if not passed:
            faults.append(f"chain {chain}: " + ", ".join(f"{value} {key}" for key, value in row.items() if value))
    if shown:
        say()
        for line in shown:
            say(f"  {line}")

    # FIGURES
    bits = len(flops) * args.patterns
    figures = [("patterns", f"{args.patterns} (seed {args.seed})"),
               ("flops compared",
                f"{len(flops)} of {netlist_flops} in the netlist, {bits} bits; {spare_flops} spare flops in no chain"),
               ("bits excluded", "0"),
               ("bits failed", failed),
               ("bits changed by capture", f"{changed} ({100 * changed / bits:.1f}%)"),
               ("bank-fed flops", f"{len(bank_fed)} (unknown when the {len(banks)} banks read unknown)"),
               ("clock edges", f"{edges['rising']} flops on the rising edge of clk, {edges['falling']} on the "
                               "falling edge"),
               ("lockup latches", f"{lockups} (hold no bit of their own)"),
               ("shift cycles per load", longest),
               ("shift cycles per unload", f"{longest} (overlapped with the next load)"),
               ("capture cycles", f"{args.patterns} (one per pattern)"),
               ("tester cycles", f"{cycles} = ({args.patterns} + 1) x {longest} + {args.patterns}"),
               (f"test time at {TESTER_MHZ:g} MHz", f"{cycles * PERIOD_NS / 1000:.2f} us")]
    say()
    for label, value in figures:
        say(f"{label:<26}{value}")
    if changed == 0:
        faults.append("no bit changed in the capture, so the reference did not clock")


if __name__ == "__main__":
    sys.exit(main())
