#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

BENCH = "tests/xcheck/xcheck_tb.sv"


def fail(message):
    print(f"xcheck: {message}", file=sys.stderr)
    sys.exit(1)


def kit_models(macros):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell/verilog")
    srams = os.path.join(kit, "sg13g2_sram/verilog")
    models = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    for macro in macros:
        models.append(os.path.join(srams, macro + ".v"))
        kind = "1P" if "_1P_" in macro else "2P"
        models.append(os.path.join(srams, f"RM_IHPSG13_{kind}_core_behavioral_bm_bist.v"))
    return list(dict.fromkeys(models))


def rtl_sources(design_file, replacements):
    with open(design_file) as file:
        design = json.load(file)
    sources = [replacements.pop(path, path) for path in design["files"]]
    if replacements:
        fail(f"not in the RTL file list: {', '.join(replacements)}")
    return sources, design["macros"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", default=os.environ.get("SIM"),
                        help="simulator command line that compiles and runs in four states (default $SIM)")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--netlist", help="gate netlist to run instead of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="run COPY in place of one RTL file")
    parser.add_argument("--design", default="design.json",
                        help="design description whose RTL file list and macros are run (default design.json)")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    if not args.sim or not args.sim.strip():
        fail("no simulator command (give --sim or set SIM)")
    if not os.path.isfile(args.design):
        fail(f"run from the repository root, {args.design} is missing")

    if args.netlist:
        if args.replace:
            fail("--replace applies to the RTL only")
        if not os.path.isfile(args.netlist):
            fail(f"missing {args.netlist}")
        sources = [args.netlist]
        with open(args.netlist) as file:
            macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", file.read(), re.MULTILINE)))
        options = ["+define+FUNCTIONAL", "-nospecify"]
    else:
        replacements = {}
        for item in args.replace:
            original, _, copy = item.partition("=")
            if not copy:
                fail(f"--replace {item}: expected RTL=COPY")
            replacements[original] = copy
        sources, macros = rtl_sources(args.design, replacements)
        options = ["+define+FUNCTIONAL"]

    models = kit_models(macros)
    for path in [BENCH] + sources + models:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as file:
        file.writelines(f"{line}\n" for line in options + sources + [BENCH])
        file.writelines(f"-v {path}\n" for path in models)

    command = shlex.split(args.sim) + ["-f", file_list, f"+cycles={args.cycles}"]
    log_path = os.path.join(args.work, "xcheck.log")
    print("xcheck: " + " ".join(command))
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    except OSError as error:
        fail(f"cannot start the simulator: {error}")
    with open(log_path, "w") as file:
        file.write(run.stdout)

    lines = [line for line in run.stdout.splitlines() if "xcheck:" in line]
    for line in lines:
        print(line)
    errors = [line for line in run.stdout.splitlines() if "error" in line.lower() and "xcheck:" not in line]
    for line in errors[:5]:
        print(f"xcheck: simulator: {line}")
    if len(errors) > 5:
        print(f"xcheck: simulator: {len(errors) - 5} more error lines")
    passed = [re.search(r"xcheck: passed, (\d+) samples in reset and (\d+) after", line) for line in lines]
    samples = max((int(match.group(2)) for match in passed if match), default=0)
    if run.returncode != 0:
        fail(f"FAILED, simulator exit {run.returncode}, log {log_path}")
    if any("FAILED" in line for line in lines):
        fail(f"FAILED, simulator exit 0 but the bench reported faults, log {log_path}")
    if samples < args.cycles:
        fail(f"FAILED, the run did not reach its end ({samples} of {args.cycles} samples), log {log_path}")
    print(f"xcheck: control outputs known over {samples} cycles after reset, log {log_path}")


if __name__ == "__main__":
    main()
