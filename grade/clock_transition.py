import argparse
import sys

parser = argparse.ArgumentParser(description="clock-network transition against the grade's clock limit")
parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("CORNER", "MODE", "TABLE"),
                    help="one session's table, written by grade/clock_transition.tcl")
parser.add_argument("--report", required=True)
parser.add_argument("--limit", type=float, help="limit in ns in place of the grade's, which it may only tighten")
parser.add_argument("--listed", type=int, default=10, help="pins over the limit printed for each case")
args = parser.parse_args()

SINGLE = ("corner", "mode", "limit", "registers", "end")
FIELDS = {"corner": 1, "mode": 1, "limit": 1, "registers": 2, "stray": 1, "unannotated": 1, "pin": 7, "end": 1}


def read_table(path, corner, mode):
    table = {"pins": [], "stray": [], "unannotated": [], "problems": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        table["problems"].append(f"no table ({error.strerror})")
        return table
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        try:
            kind = words[0]
            if kind not in FIELDS or len(words) != FIELDS[kind] + 1 or "end" in table:
                raise ValueError
            if kind in SINGLE and kind in table:
                raise ValueError
            if kind == "pin":
                name, cell, rise, fall, net, loads, length = words[1:]
                table["pins"].append((name, cell, float(rise), float(fall), net, int(loads), float(length)))
            elif kind in ("stray", "unannotated"):
                table[kind].append(words[1])
            elif kind == "registers":
                table[kind] = (int(words[1]), int(words[2]))
            elif kind == "limit":
                table[kind] = float(words[1])
            elif kind == "end":
                table[kind] = int(words[1])
            else:
                table[kind] = words[1]
        except ValueError:
            table["problems"].append(f"line {number} not understood: {line!r}")
    for key in SINGLE:
        if key not in table:
            table["problems"].append(f"no {key} line")
    if table.get("corner", corner) != corner or table.get("mode", mode) != mode:
        table["problems"].append(f"table is for {table.get('corner')} {table.get('mode')}")
    if "end" in table and table["end"] != len(table["pins"]):
        table["problems"].append(f"{len(table['pins'])} pin lines where the table counts {table['end']}")
    return table


cases = [(corner, mode, read_table(path, corner, mode)) for corner, mode, path in args.case]
grade_limits = {table["limit"] for corner, mode, table in cases if "limit" in table}
failures = []
if len(grade_limits) > 1:
    failures.append(f"the sessions read different grade limits: {sorted(grade_limits)}")
if args.limit is not None:
    if any(args.limit > grade for grade in grade_limits):
        sys.exit(f"clock transition: a limit of {args.limit} ns would loosen the grade's")
    limit = args.limit
    limit_source = f"given on the command line, the grade's is {', '.join(map(str, sorted(grade_limits)))} ns"
elif len(grade_limits) == 1:
    limit = grade_limits.pop()
    limit_source = "the grade's clock limit"
else:
    sys.exit("clock transition: no grade limit in any table")

report = [f"Clock-network transition, max of rise and fall at each pin, against {limit:.3f} ns ({limit_source})", ""]
worst = None
over_pins = set()
for corner, mode, table in cases:
    where = f"{corner} {mode}"
    report.append(where)
    problems = list(table["problems"])
    pins = table["pins"]
    registers, clocked = table.get("registers", (0, 0))
    if not problems:
        if not pins:
            problems.append("no clock pins found")
        # Only the spare flops, about 1% of the registers, have their clock pins tied off.
        elif clocked < 0.9 * registers or len(pins) < clocked:
            problems.append(f"{len(pins)} clock pins with {clocked} of {registers} register clock pins clocked")
    problems += [f"register clock pin {name} lies outside the clock network but is driven" for name in table["stray"]]
    problems += [f"clock net driver {name} has no parasitics" for name in table["unannotated"]]
    for problem in problems:
        report.append(f"  problem: {problem}")
        failures.append(f"{where}: {problem}")
    if not pins:
        report.append("")
        print(f"clock transition: {where}, {len(problems)} problems, no pins checked")
        continue

    ranked = sorted(pins, key=lambda pin: -max(pin[2], pin[3]))
    over = [pin for pin in ranked if max(pin[2], pin[3]) > limit]
    over_pins.update(pin[0] for pin in over)
    top = ranked[0]
    slew = max(top[2], top[3])
    if worst is None or slew > worst[0]:
        worst = (slew, top[0], corner, mode)
    report.append(f"  clock pins checked {len(pins)}, register clock pins {clocked} of {registers} clocked")
    report.append(f"  worst {slew:.3f} ns at {top[0]} ({top[1]})")
    report.append(f"  over the limit {len(over)}")
    if over:
        report.append(f"  {'pin':<60} {'cell':<18} {'rise':>7} {'fall':>7} {'loads':>5} {'wire_um':>8}  net")
        for name, cell, rise, fall, net, loads, length in over:
            report.append(f"  {name:<60} {cell:<18} {rise:7.3f} {fall:7.3f} {loads:5d} {length:8.1f}  {net}")
    report.append("")
    print(f"clock transition: {where}, {len(pins)} clock pins, worst {slew:.3f} ns at {top[0]}, "
          f"{len(over)} over {limit:g} ns")
    for name, cell, rise, fall, net, loads, length in over[:args.listed]:
        print(f"  over: {name} ({cell}) rise {rise:.3f} fall {fall:.3f} ns, net {net}, {loads} loads, "
              f"{length:.1f} um")
    if len(over) > args.listed:
        print(f"  over: {len(over) - args.listed} more in {args.report}")
    if over:
        failures.append(f"{where}: {len(over)} pins over {limit:g} ns")

with open(args.report, "w") as out:
    out.write("\n".join(report + [f"failure: {failure}" for failure in failures]) + "\n")
if worst:
    print(f"clock transition: worst {worst[0]:.3f} ns at {worst[1]} ({worst[2]}, {worst[3]}), "
          f"{len(over_pins)} pins over {limit:g} ns")
for failure in failures:
    print(f"clock transition: FAIL {failure}")
sys.exit(1 if failures or worst is None else 0)
