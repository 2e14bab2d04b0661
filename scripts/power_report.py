#!/usr/bin/env python3
"""Power by class and by unit, and the clock gates' open share, from a power run.

Reads the sign-off command's power/instances.tsv and activity/activity.tcl of one
run and the routed DEF that the run judged. Classes: registers (flip-flops and
lockup latches), clock gates, clock buffers (cells that drive a clock net and are
no gate), SRAM macros, physical cells (fill, decap, tap and antenna cells) and
logic (the rest). A gate's open share is its GCLK toggle rate over its CLK
toggle rate. Writes classes.tsv, units.tsv, gates.tsv and gate_units.tsv into
--out and prints the tables. Any file, column or activity entry that is missing
or unparsed stops the report with an error.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?dfr\w*|dll\w*|dfrbp\w*|sdfbb\w*)$")
GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antenna\w*|\w*tap\w*)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLASSES = ("registers", "logic", "physical cells", "clock buffers", "clock gates", "SRAM macros")


def fail(message):
    sys.exit(f"power report: {message}")


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed figure")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach "):
                # the command's own annotation loop follows the table
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def clock_drivers(def_path):
    """Instances that drive a net of USE CLOCK, from the DEF's NETS section."""
    drivers = set()
    text = Path(def_path).read_text()
    start = text.find("\nNETS ")
    if start < 0:
        fail(f"{def_path}: no NETS section")
    body = text[start:text.find("\nEND NETS", start)]
    for statement in body.split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ USE", 1)[0]):
            if pin in ("X", "Y", "GCLK"):
                drivers.add(inst.replace("\\", ""))
    if not drivers:
        fail(f"{def_path}: no clock net")
    return drivers


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else "top"


def rtl_gate(name):
    # clones carry the RTL gate's name with a number
    return re.sub(r"\.u_cell(_\d+)?$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="the sign-off command's output folder of a power run")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the routed DEF the run judged")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--whole", type=Path, help="a power run of the whole workload, for a second open share by gate")
    arguments = parser.parse_args()

    rows = read_instances(arguments.run / "power" / "instances.tsv")
    activity = read_activity(arguments.run / "activity" / "activity.tcl")
    clocked = clock_drivers(arguments.def_path)
    arguments.out.mkdir(parents=True, exist_ok=True)

    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    gates = []
    for name, cell, internal, switching, leakage, total in rows:
        if GATE.match(cell):
            kind = "clock gates"
        elif REGISTER.match(cell):
            kind = "registers"
        elif MACRO.match(cell):
            kind = "SRAM macros"
        elif PHYSICAL.match(cell):
            kind = "physical cells"
        elif name in clocked:
            kind = "clock buffers"
        else:
            kind = "logic"
        entry = classes[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
        unit = "clock tree" if kind == "clock buffers" else unit_of(name)
        units[unit][kind] += total
        units[unit]["total"] += total
        if kind == "clock gates":
            try:
                clock_rate = activity[f"{name}.CLK"][0]
                gated_rate = activity[f"{name}.GCLK"][0]
            except KeyError:
                fail(f"no activity on the pins of {name}")
            if clock_rate <= 0:
                fail(f"{name}: clock pin does not toggle")
            gates.append((name, unit_of(name), rtl_gate(name), gated_rate / clock_rate, total))

    whole = sum(entry[3] for entry in classes.values())
    with open(arguments.out / "classes.tsv", "w") as table:
        table.write("class\tcells\tinternal_mw\tswitching_mw\ttotal_mw\n")
        print(f"{'class':14} {'cells':>7} {'internal':>9} {'switching':>9} {'total mW':>9}")
        for kind in CLASSES:
            count, internal, switching, total = classes[kind]
            table.write(f"{kind}\t{count}\t{internal * 1e3:.3f}\t{switching * 1e3:.3f}\t{total * 1e3:.3f}\n")
            print(f"{kind:14} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {total * 1e3:9.3f}")
        print(f"{'all':14} {len(rows):7d} {'':9} {'':9} {whole * 1e3:9.3f}")

    with open(arguments.out / "units.tsv", "w") as table:
        table.write("unit\t" + "\t".join(f"{kind}_mw" for kind in CLASSES) + "\ttotal_mw\n")
        for unit in sorted(units, key=lambda u: -units[u]["total"]):
            table.write(unit + "\t" + "\t".join(f"{units[unit][kind] * 1e3:.3f}" for kind in CLASSES)
                        + f"\t{units[unit]['total'] * 1e3:.3f}\n")
            print(f"{unit:12} " + " ".join(f"{units[unit][kind] * 1e3:8.3f}" for kind in CLASSES)
                  + f" {units[unit]['total'] * 1e3:8.3f}")

    with open(arguments.out / "gates.tsv", "w") as table:
        table.write("gate\tunit\trtl_gate\topen_share\ttotal_mw\n")
        for name, unit, rtl, share, total in sorted(gates):
            table.write(f"{name}\t{unit}\t{rtl}\t{share:.4f}\t{total * 1e3:.4f}\n")

    by_rtl = collections.defaultdict(list)
    for name, unit, rtl, share, total in gates:
        by_rtl[rtl].append(share)
    whole = {}
    if arguments.whole:
        activity = read_activity(arguments.whole / "activity" / "activity.tcl")
        for name, unit, rtl, share, total in gates:
            try:
                whole.setdefault(rtl, []).append(activity[f"{name}.GCLK"][0] / activity[f"{name}.CLK"][0])
            except (KeyError, ZeroDivisionError):
                fail(f"no activity on the pins of {name} in {arguments.whole}")
    with open(arguments.out / "gate_units.tsv", "w") as table:
        table.write("# generated by scripts/power_report.py: each RTL clock gate, its clones and the share of cycles they are open\n")
        table.write("unit\trtl_gate\tcells\topen_window\topen_window_max" + ("\topen_whole" if whole else "") + "\n")
        for rtl in sorted(by_rtl, key=lambda r: (unit_of(r + ".x"), r)):
            shares = by_rtl[rtl]
            line = f"{unit_of(rtl + '.x')}\t{rtl}\t{len(shares)}\t{sum(shares) / len(shares):.4f}\t{max(shares):.4f}"
            if whole:
                line += f"\t{sum(whole[rtl]) / len(whole[rtl]):.4f}"
            table.write(line + "\n")
    per_unit = collections.defaultdict(list)
    for name, unit, rtl, share, total in gates:
        per_unit[unit].append(share)
    for unit in sorted(per_unit):
        shares = per_unit[unit]
        print(f"gates {unit:10} {len(shares):5d} cells, open {sum(shares) / len(shares):.3f} of cycles on average")


if __name__ == "__main__":
    main()
