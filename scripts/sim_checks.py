#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "sim_checks"
DEFAULT_NETLIST = "build/flow/final/pyr_chip.v"

# KIT MODELS
SRAM_MODELS = ["sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"]
CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v",
               "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               "sg13g2_io/verilog/sg13g2_io.v"]

# BENCHES
CHECKS = {
    "reset": {"top": "reset_x_tb", "tag": "RESET_X", "bench": ["tb/reset_x_tb.sv"]},
    "latency": {"top": "latency_tb", "tag": "LATENCY", "revision": True,
                "bench": ["tb/pyr_tb_pkg.sv", "tb/sram_model.sv", "tb/latency_tb.sv"]},
    "sumstore": {"top": "sumstore_tb", "tag": "SUMSTORE",
                 "bench": ["tb/pyr_tb_pkg.sv", "tb/sram_model.sv", "tb/sumstore_tb.sv"]},
    "pclk": {"top": "pclk_tb", "tag": "PCLK",
             "bench": ["tb/pyr_tb_pkg.sv", "tb/sram_model.sv", "tests/pclk/pclk_tb.sv"]},
}

# BAD INPUTS
# Each edits a copy of one RTL file, or of the netlist for the reset check. An anchor that is no longer found
# fails the run, so a demonstration can never pass by editing nothing.
MUTANTS = {
    "reset": {
        "file": "rtl/pyr_seq.sv",
        "what": "reset value of the sequencer's stream_owner register removed",
        "edits": [("            stream_owner <= 1'b0;\n", "")],
    },
    "reset-netlist": {
        "what": "reset pin of the sequencer's stream_owner register tied high",
        "cell": r"\\u_core/u_seq/stream_owner\$\S*\s+\(",
        "edit": (r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)"),
    },
    "latency": {
        "file": "rtl/pyr_vout.sv",
        "what": "extra register stage in front of the output registers",
        "edits": [
            ("    logic        lv_q;\n",
             "    logic        lv_q;\n    logic [13:0] late_data_q;\n    logic        late_fv_q;\n"
             "    logic        late_lv_q;\n"),
            ("            data_q <= out_pixel;\n            fv_q <= out_fv;\n            lv_q <= out_lv;\n",
             "            late_data_q <= out_pixel;\n            late_fv_q <= out_fv;\n"
             "            late_lv_q <= out_lv;\n            data_q <= late_data_q;\n"
             "            fv_q <= late_fv_q;\n            lv_q <= late_lv_q;\n"),
        ],
    },
    "sumstore": {
        "file": "rtl/pyr_accum.sv",
        "what": "accumulator stalls for two cycles after every 32nd pixel",
        "edits": [("!accepted_q[1] && !accepted_q[3] && !hazard;",
                   "!accepted_q[1] && !accepted_q[3] && !hazard\n"
                   "                       && !(accepted_q[2] && taken_q[4:0] == 5'd0);")],
    },
    "pclk": {
        "file": "rtl/pyr_vin.sv",
        "what": "extra pixel clock stage behind the port's open synchronizer",
        "edits": [
            ("    logic open_sync;\n", "    logic open_sync;\n    logic open_early;\n    logic open_late_q;\n"),
            ("        .d     (port_open),\n        .q     (open_sync)\n    );\n",
             "        .d     (port_open),\n        .q     (open_early)\n    );\n\n"
             "    always_ff @(posedge pclk or negedge prst_n) begin\n"
             "        if (!prst_n) begin\n            open_late_q <= 1'b0;\n"
             "        end else begin\n            open_late_q <= open_early;\n        end\n    end\n\n"
             "    assign open_sync = open_late_q;\n"),
        ],
    },
}


class CheckError(Exception):
    pass


DESIGN = "design.json"
TREE = "."


def set_sources(design, tree, build):
    global DESIGN, TREE, BUILD
    DESIGN, TREE = design, tree
    if build:
        BUILD = Path(build).resolve()


def rtl_files():
    try:
        design = json.loads((ROOT / DESIGN).read_text())
        return list(design["files"])
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the RTL file list from {DESIGN} ({error})")


# The benches take the core clock period from the design's first clock.
def core_period():
    try:
        design = json.loads((ROOT / DESIGN).read_text())
        clock = design["clocks"][0]
        period = float(clock["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckError(f"cannot read the core clock period from {DESIGN} ({error})")
    if clock.get("port") != "clk" or not (math.isfinite(period) and period > 0.0):
        raise CheckError(f"the first clock of {DESIGN} is not clk with a positive period ({clock})")
    return period


# The expected silicon revision stands in a file of the release, which the design file lists among the bench files.
REVISION_FILE = "pyr_release_pkg.sv"


def revision_file():
    try:
        design = json.loads((ROOT / DESIGN).read_text())
        names = list(design["bench"]["files"])
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the bench file list from {DESIGN} ({error})")
    found = [name for name in names if Path(name).name == REVISION_FILE]
    if not found:
        raise CheckError(f"{DESIGN} names no revision file {REVISION_FILE} among the bench files")
    return existing(found[0])


def existing(path):
    path = Path(path)
    if not path.is_absolute():
        path = ROOT / path
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path.resolve()


def kit_file(name):
    root = os.environ.get("PDK_ROOT", "")
    if not root:
        raise CheckError("PDK_ROOT is not set, so the kit models cannot be found")
    return existing(Path(root) / "ihp-sg13g2" / "libs.ref" / name)


def bad_copy(check, folder):
    mutant = MUTANTS[check]
    copy = folder / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    files = []
    for name in rtl_files():
        target = copy / Path(name).name
        shutil.copyfile(existing(name), target)
        files.append(target)
    target = copy / Path(mutant["file"]).name
    if not target.is_file():
        raise CheckError(f"bad-input file {mutant['file']} is not in the design")
    text = target.read_text()
    for old, new in mutant["edits"]:
        if old not in text:
            raise CheckError(f"bad-input edit no longer applies to {mutant['file']}")
        text = text.replace(old, new, 1)
    target.write_text(text)
    return files


def bad_netlist(netlist, folder):
    mutant = MUTANTS["reset-netlist"]
    text = existing(netlist).read_text()
    cell = re.search(mutant["cell"], text)
    pin = re.compile(mutant["edit"][0]).search(text, cell.end()) if cell else None
    if not pin or ";" in text[cell.end():pin.start()]:
        raise CheckError("bad-input edit no longer applies to the netlist")
    copy = folder / "netlist.v"
    copy.write_text(text[:pin.start()] + mutant["edit"][1] + text[pin.end():])
    return copy


def file_list(check, folder, bad, netlist):
    defines = ["`define FUNCTIONAL", f"`define PYR_CORE_PERIOD_NS {core_period()!r}"]
    if netlist:
        defines.append("`define PYR_NETLIST")
    header = folder / "defines.svh"
    header.write_text("\n".join(defines) + "\n")
    files = [header]
    if netlist:
        files += [kit_file(name) for name in CELL_MODELS]
        files += [kit_file(name) for name in SRAM_MODELS]
        files.append(bad_netlist(netlist, folder) if bad else existing(netlist))
    else:
        files += bad_copy(check, folder) if bad else [existing(name) for name in rtl_files()]
        files.append(existing(Path(TREE) / "tb/kit_cells.sv"))
        # The reset check takes the kit's SRAM model, whose contents and output start unknown, where the
        # project's model starts them random.
        if check == "reset":
            files += [kit_file(name) for name in SRAM_MODELS]
    if CHECKS[check].get("revision"):
        files.append(revision_file())
    files += [existing(Path(TREE) / name) for name in CHECKS[check]["bench"]]
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing


def command(template, top, listing):
    if "@TOP@" not in template or "@FILES@" not in template:
        raise CheckError("the simulator command lacks @TOP@ or @FILES@")
    words = shlex.split(template.replace("@TOP@", top).replace("@FILES@", str(listing)))
    if not words or shutil.which(words[0]) is None:
        raise CheckError(f"simulator {words[0] if words else '(empty)'} not found")
    return words


def run(words, log, timeout):
    with open(log, "w") as out:
        process = subprocess.Popen(words, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def first_error(lines):
    for line in lines:
        if re.search(r"\berror\b", line, re.IGNORECASE):
            return line.strip()
    return ""


def judge(check, lines, status, timeout):
    tag = CHECKS[check]["tag"]
    verdicts = [match for match in (re.match(rf"^{tag} (PASS|FAIL): (.*)$", line) for line in lines) if match]
    if status is None:
        return False, f"time-out after {timeout} s"
    if not verdicts:
        error = first_error(lines)
        if error:
            return False, f"compile or run error: {error}"
        return False, f"no verdict from the bench, exit {status}"
    if len(verdicts) > 1:
        return False, f"{len(verdicts)} verdicts from one run"
    verdict, text = verdicts[0].groups()
    if verdict == "PASS":
        if status != 0:
            return False, f"simulator exit {status} after a PASS verdict: {first_error(lines)}"
        return True, text
    unknown = [line[len("UNKNOWN "):].strip() for line in lines if line.startswith("UNKNOWN ")]
    if unknown:
        shown = "; ".join(unknown[:6])
        more = f"; and {len(unknown) - 6} more" if len(unknown) > 6 else ""
        text = f"{text}: {shown}{more}"
    return False, text


def run_check(check, args):
    label = check
    if args.netlist:
        label += "-netlist"
    if args.bad:
        label += "-bad"
    folder = BUILD / label if TREE == "." else BUILD / Path(TREE).name / label
    try:
        if args.netlist and check != "reset":
            raise CheckError("only the reset check runs on a netlist")
        folder.mkdir(parents=True, exist_ok=True)
        listing = file_list(check, folder, args.bad, args.netlist)
        variable = "FOURSTATE_SIM_GATES" if args.netlist else "FOURSTATE_SIM"
        template = args.sim or os.environ.get(variable, "")
        if not template:
            raise CheckError(f"no simulator command: set {variable} (tools/tools.mk)")
        words = command(template, CHECKS[check]["top"], listing)
        log = folder / "run.log"
        status = run(words, log, args.timeout)
        passed, text = judge(check, log.read_text(errors="replace").splitlines(), status, args.timeout)
        if not passed:
            shown = log.relative_to(ROOT) if log.is_relative_to(ROOT) else log
            text += f" (log {shown})"
    except CheckError as error:
        passed, text = False, str(error)
    if args.bad:
        mutant = MUTANTS.get(check + ("-netlist" if args.netlist else ""))
        text = f"{text} [bad input: {mutant['what'] if mutant else 'none'}]"
    print(f"{label}: {'PASS' if passed else 'FAIL'} {text}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(
        description="Reset, pixel latency, sum-store and pixel clock restart simulation checks.")
    parser.add_argument("checks", nargs="+", choices=sorted(CHECKS), help="checks to run, in order")
    parser.add_argument("--bad", action="store_true", help="run on a copy of the design with the check's known fault")
    parser.add_argument("--netlist", nargs="?", const=DEFAULT_NETLIST, default=None,
                        help=f"run the reset check on a netlist (default {DEFAULT_NETLIST})")
    parser.add_argument("--design", default=DESIGN,
                        help=f"design file with the RTL list and the core clock (default {DESIGN})")
    parser.add_argument("--tree", default=TREE, help="folder that holds the benches' tb/ (default the project)")
    parser.add_argument("--sim", help="simulator command with @TOP@ and @FILES@, instead of the environment's")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run (default 600)")
    parser.add_argument("--build", help="folder for the checks' files and logs (default build/sim_checks)")
    args = parser.parse_args()
    set_sources(args.design, args.tree, args.build)

    results = [run_check(check, args) for check in args.checks]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
