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

CHAIN_COUNT = 8
CHAIN_SPREAD = 10
TESTER_MHZ = 25.0
FILL_MARGIN = 256
MIN_WINDOW = 64
LOCK_AGREEMENT = 0.9
BENCH_TOP = "scan_shift_tb"
KINDS = ("scan_in", "flop", "lockup", "scan_out")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_FILES = ["tb/pyr_tb_pkg.sv", "tb/sram_model.sv", "tb/scan_shift_tb.sv"]
KIT_MODELS = ["libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v", "libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              "libs.ref/sg13g2_io/verilog/sg13g2_io.v"]

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
ANY_FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);[ \t]*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", re.S)


class Failure(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


# CHAIN REPORT
def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain report {path}")
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "kind", "instance"]:
        raise Failure(f"{path}: header is not 'chain position kind instance'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in KINDS \
                or not fields[3]:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        if int(fields[0]) >= CHAIN_COUNT:
            raise Failure(f"{path}:{number}: chain {fields[0]} has no scan port on vin_data[{CHAIN_COUNT - 1}:0]")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3]))

    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _, _ in entries] != list(range(len(entries))):
            raise Failure(f"chain {chain}: positions are not 0 to {len(entries) - 1} without gaps")
        kinds = [kind for _, kind, _ in entries]
        if kinds[0] != "scan_in" or kinds[-1] != "scan_out" or kinds.count("scan_in") != 1 \
                or kinds.count("scan_out") != 1:
            raise Failure(f"chain {chain}: does not run from one scan_in to one scan_out")
        if entries[0][2] != f"vin_data[{chain}]" or entries[-1][2] != f"vout_data[{chain}]":
            raise Failure(f"chain {chain}: runs from {entries[0][2]} to {entries[-1][2]}, "
                          f"not vin_data[{chain}] to vout_data[{chain}]")
    return chains


# NETLIST
def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin.group(1): pin.group(2) for pin in PIN.finditer(body)}
        instances[plain(name)] = (cell, pins, match.span(3))
    if not instances:
        raise Failure(f"{path}: no cell instances found")
    return text, instances


def check_cells(chains, instances):
    problems = {"missing": [], "flop": [], "latch": []}
    listed = set()
    for chain, entries in sorted(chains.items()):
        for position, kind, name in entries:
            if kind not in ("flop", "lockup"):
                continue
            listed.add(name)
            where = f"chain {chain} position {position}: {name}"
            if name not in instances:
                problems["missing"].append(where)
            elif kind == "flop" and not SCAN_FLOP.match(instances[name][0]):
                problems["flop"].append(f"{where} ({instances[name][0]})")
            elif kind == "lockup" and not LATCH.match(instances[name][0]):
                problems["latch"].append(f"{where} ({instances[name][0]})")
    # Spare flops (spare_*) are tied off and in no chain by design, so they are counted apart; a listed one fails.
    spares = [name for name, (cell, _, _) in instances.items() if ANY_FLOP.match(cell) and name.startswith("spare_")]
    problems["spare"] = sorted(name for name in spares if name in listed)
    flops = [name for name, (cell, _, _) in instances.items() if ANY_FLOP.match(cell) and not name.startswith("spare_")]
    problems["plain"] = [f"{name} ({instances[name][0]})" for name in flops if not SCAN_FLOP.match(instances[name][0])]
    problems["unlisted"] = [name for name in flops if name not in listed]
    texts = {"missing": "listed instances are not in the netlist",
             "flop": "listed flops are not scan flops",
             "latch": "listed lockups are not latches",
             "plain": "flops of the netlist are not scan flops",
             "unlisted": "flops of the netlist are in no chain",
             "spare": "spare flops are listed in a chain"}
    faults = [f"{len(names)} {texts[key]}, first {names[0]}" for key, names in problems.items() if names]
    return len(flops), len(spares), faults


# BROKEN COPY
def middle_flop(entries):
    flops = [index for index, (_, kind, _) in enumerate(entries) if kind == "flop"]
    for index in flops[len(flops) // 2:]:
        if entries[index - 1][1] == "flop" and entries[index - 2][1] == "flop":
            return index
    raise Failure("no three flops in a row to break")


def write_broken(text, instances, chains, chain, kind, path):
    if chain not in chains:
        raise Failure(f"--break-chain {chain}: no such chain")
    entries = chains[chain]
    index = middle_flop(entries)
    victim = entries[index][2]
    source = None
    if kind == "skip":
        source = entries[index - 2][2]
        what = f"so the chain skips {entries[index - 1][2]}"
    elif kind == "cross":
        other = (chain + 1) % len(chains)
        source = chains[other][middle_flop(chains[other])][2]
        what = f"so the chain takes the stream of chain {other}"
    for name in (victim, source):
        if name is not None and name not in instances:
            raise Failure(f"{name} is not in the netlist")
    if source is None:
        new_net = "scan_cut_net"
        what = "a net that nothing drives"
    else:
        new_net = instances[source][1]["Q"]
        what = f"Q of {source}, {what}"

    _, pins, (start, end) = instances[victim]
    body, count = re.subn(r"\.SCD\(\s*(\\\S+ |[^()]*?)\s*\)", lambda _: f".SCD({new_net})", text[start:end])
    if count != 1:
        raise Failure(f"{victim}: no single SCD pin to move")
    with open(path, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    return (f"chain {chain} position {entries[index][0]}: SCD of {victim} moved from {plain(pins['SCD'])} "
            f"to {plain(new_net)}, {what}")


# STIMULUS AND RESPONSE
def streams(chains, cycles, seed):
    stream_of = {}
    for chain in chains:
        generator = random.Random(seed * 7919 + chain)
        stream_of[chain] = [generator.getrandbits(1) for _ in range(cycles)]
    return stream_of


def write_stimulus(path, stream_of, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            value = sum(stream_of[chain][cycle] << chain for chain in stream_of)
            handle.write(f"{value:02x}\n")


def read_response(path, cycles):
    if not os.path.isfile(path):
        raise Failure(f"the bench wrote no response {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) != cycles:
        raise Failure(f"response has {len(lines)} lines, not {cycles}")
    for number, line in enumerate(lines, start=1):
        if not re.fullmatch(r"[01xzXZ]{8}", line):
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
    return lines


def as_integers(bits):
    value = 0
    known = 0
    for cycle, bit in enumerate(bits):
        if bit in "01":
            known |= 1 << cycle
            if bit == "1":
                value |= 1 << cycle
    return value, known


# JUDGEMENT
def measure(stream, response_bits, cycles):
    # Streams are held as integers with bit k for cycle k, so a delay is a shift and a comparison a popcount.
    stimulus = sum(bit << cycle for cycle, bit in enumerate(stream))
    value, known = as_integers(response_bits)
    best = (None, 0.0)
    for delay in range(cycles - MIN_WINDOW + 1):
        window = known & ~((1 << delay) - 1)
        total = window.bit_count()
        if total < MIN_WINDOW:
            continue
        agree = (~(value ^ (stimulus << delay)) & window).bit_count() / total
        if agree > best[1]:
            best = (delay, agree)
    if best[1] < LOCK_AGREEMENT:
        return None, best[1]
    return best


def judge(stream, response_bits, delay, cycles):
    unknown = sum(1 for cycle in range(delay, cycles) if response_bits[cycle] not in "01")
    mismatches = sum(1 for cycle in range(delay, cycles)
                     if response_bits[cycle] in "01" and int(response_bits[cycle]) != stream[cycle - delay])
    return unknown, mismatches


# SIMULATION
def simulate(command, folder, file_list, args, timeout, say):
    line = command.format(files=shlex.quote(file_list), top=BENCH_TOP,
                          args=" ".join(shlex.quote(arg) for arg in args))
    log_path = os.path.join(folder, "sim.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(line, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"simulation timed out after {timeout} s, log {log_path}")
    seconds = time.monotonic() - start
    with open(log_path) as log:
        text = log.read()
    if status != 0 or not re.search(r"^SCAN DONE \d+ cycles", text, re.M):
        errors = [entry for entry in text.splitlines() if re.search(r"error|fatal", entry, re.I)][:10]
        for entry in errors or text.splitlines()[-10:]:
            say(f"  {entry}")
        raise Failure(f"simulation failed (exit {status}), log {log_path}")
    return seconds


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the routed netlist.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/final/pyr_chip.v"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/flow/reports/chains.txt"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/scan_shift"))
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="shell command that compiles and runs the bench, with {files} for the file list, "
                             "{top} for the bench module and {args} for its plusargs (default $SCAN_SIMULATOR)")
    parser.add_argument("--model", action="append", dest="models",
                        help="cell model file, repeated (default the kit's cell and pad models)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, help="shift cycles (default twice the longest chain plus margin)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--break-chain", type=int, metavar="N", help="run on a copy with chain N broken")
    parser.add_argument("--break-kind", choices=("skip", "cross", "cut"), default="skip",
                        help="skip one flop, cross to the next chain or cut the link")
    args = parser.parse_args()

    folder = os.path.abspath(args.build)
    if args.break_chain is not None:
        folder = os.path.join(folder, f"break_{args.break_chain}_{args.break_kind}")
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
    say("scan shift: " + (f"FAIL {faults[0]}{more}" if faults else "PASS"))
    report.close()
    return 1 if faults else 0


def run(args, folder, say, faults):
    if not args.simulator:
        raise Failure("no simulator command (--simulator or SCAN_SIMULATOR)")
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
    if args.break_chain is None:
        say(f"netlist {args.netlist}")
    else:
        netlist = os.path.join(folder, "pyr_chip.v")
        say(f"netlist {netlist}, a copy of {args.netlist} in which")
        say("  " + write_broken(text, instances, chains, args.break_chain, args.break_kind, netlist))
    netlist_flops, spare_flops, cell_faults = check_cells(chains, instances)
    for fault in cell_faults:
        say(f"FAIL: {fault}")
    faults += cell_faults
    lengths = {chain: sum(1 for _, kind, _ in entries if kind == "flop") for chain, entries in chains.items()}
    lockups = {chain: sum(1 for _, kind, _ in entries if kind == "lockup") for chain, entries in chains.items()}
    longest = max(lengths.values())
    cycles = args.cycles or 2 * longest + FILL_MARGIN
    if cycles < 2 * longest:
        raise Failure(f"{cycles} cycles are fewer than twice the longest chain ({longest})")

    # RUN
    stream_of = streams(chains, cycles, args.seed)
    stimulus = os.path.join(folder, "stimulus.hex")
    response = os.path.join(folder, "response.txt")
    file_list = os.path.join(folder, "files.f")
    write_stimulus(stimulus, stream_of, cycles)
    with open(file_list, "w") as handle:
        handle.write("\n".join(models + [netlist] + bench) + "\n")
    if os.path.exists(response):
        os.remove(response)
    seconds = simulate(args.simulator, folder, file_list,
                       [f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"], args.timeout, say)
    lines = read_response(response, cycles)
    say(f"{cycles} shift cycles, seed {args.seed}, simulated in {seconds:.1f} s")

    # CHAINS
    say()
    say(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'measured':>8} {'agree':>6} {'mismatches':>10} "
        f"{'unknown':>7}  verdict")
    chain_faults = []
    for chain in sorted(chains):
        bits = [line[7 - chain] for line in lines]
        measured, agreement = measure(stream_of[chain], bits, cycles)
        unknown, mismatches = judge(stream_of[chain], bits, lengths[chain], cycles)
        shown = measured if measured is not None else "none"
        passed = measured == lengths[chain] and unknown == 0 and mismatches == 0
        if not passed:
            chain_faults.append(f"chain {chain}: {lengths[chain]} flops listed, delay measured {shown}, "
                                f"{mismatches} mismatches, {unknown} unknown bits after the fill")
        say(f"{chain:>5} {lengths[chain]:>6} {lockups[chain]:>7} {shown:>8} {100 * agreement:>5.1f}% "
            f"{mismatches:>10} {unknown:>7}  {'pass' if passed else 'FAIL'}")

    # FIGURES
    spread = longest - min(lengths.values())
    if len(chains) != CHAIN_COUNT:
        chain_faults.append(f"{len(chains)} chains, not {CHAIN_COUNT}")
    if spread > CHAIN_SPREAD:
        chain_faults.append(f"spread {spread} flops above the limit of {CHAIN_SPREAD}")
    figures = [("chains", len(chains)),
               ("flops in chains",
                f"{sum(lengths.values())} (netlist {netlist_flops}, and {spare_flops} spare flops in no chain)"),
               ("shortest chain", f"{min(lengths.values())} flops"),
               ("longest chain", f"{longest} flops"),
               ("spread", f"{spread} flop{'s' if spread != 1 else ''} (limit {CHAIN_SPREAD})"),
               ("lockup latches", sum(lockups.values())),
               ("shift cycles per pattern", longest),
               (f"shift time at {TESTER_MHZ:g} MHz", f"{longest / TESTER_MHZ:.2f} us")]
    say()
    for label, value in figures:
        say(f"{label:<26}{value}")
    for fault in chain_faults:
        say(f"FAIL: {fault}")
    faults += chain_faults


if __name__ == "__main__":
    sys.exit(main())
