import argparse
import re
import sys

ABSOLUTE = 0.010
SHARE = 0.01
# Hold at the pins does not grow with the 40 ns shift period, so no figure may differ by more than 1% of the
# 135 MHz core period.
CEILING = 0.074

# The reset pins are bounded from pin to clear without clock latency, which a model cannot carry: its check
# arcs hold the latency of the synchronizer's clock, so it reads that much more slack.
NOT_JUDGED = {
    "func": {("reset", "input", "setup"): "not judged, bound without clock latency"},
    "shift": {},
}

# Functional mode holds scan off and the reset pins have no hold check there. Shift mode holds scan_en and
# scan_mode at 1, so they have no paths.
UNTIMED = {
    "func": {("scan", "input", "setup"), ("scan", "input", "hold"), ("scan", "output", "setup"),
             ("scan", "output", "hold"), ("reset", "input", "hold")},
    "shift": {("test", "input", "setup"), ("test", "input", "hold")},
}


class Unreadable(Exception):
    pass


def read(path):
    mode = None
    slacks = {}
    latencies = {}
    notes = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for line in lines:
        if line.startswith("#"):
            continue
        words = line.split("\t")
        if words[0] == "mode" and len(words) == 2 and words[1] in UNTIMED:
            mode = words[1]
        elif words[0] == "slack" and len(words) == 6:
            value = None if words[4] == "-" else (float(words[4]), float(words[5]))
            slacks[tuple(words[1:4])] = value
        elif words[0] == "latency" and len(words) == 7:
            period = float(words[6])
            latencies[words[1], "early"] = (float(words[3]), period)
            latencies[words[1], "late"] = (float(words[5]), period)
        elif words[0] == "mean" and len(words) == 3:
            notes.append(f"mean register arrival of {words[1]} {float(words[2]):.3f}")
        elif words[0] == "sram" and len(words) == 6:
            notes.append(f"SRAM A_CLK of {words[1]} {float(words[3]):.3f} to {float(words[5]):.3f}")
        else:
            raise Unreadable(f"{path}: unreadable line '{line}'")
    if mode is None:
        raise Unreadable(f"{path}: no mode line")
    if not slacks or not latencies:
        raise Unreadable(f"{path}: no slack or no latency")
    return mode, slacks, latencies, notes


# group names in order, with the bits of a bus (scan_in[0] ...) as one name and a count
def port_names(groups):
    buses = {}
    for group in groups:
        match = re.fullmatch(r"(\w+)\[\d+\]", group)
        name = f"{match.group(1)}[]" if match else group
        buses[name] = buses.get(name, 0) + 1
    return ", ".join(f"{name[:-2]} ({count} ports)" if name.endswith("[]") else name for name, count in buses.items())


def main():
    parser = argparse.ArgumentParser(description="port timing of the Liberty model against the flat routed block")
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    args = parser.parse_args()

    print(f"{'case':<11} {'group':<11} {'port':<7} {'figure':<16} {'flat':>8} {'model':>8} {'diff':>8} {'limit':>6}  result")
    compared = {}
    over = []
    for name, flat_path, model_path in args.case:
        try:
            mode, flat, flat_latency, notes = read(flat_path)
            model_mode, model, model_latency, _ = read(model_path)
            if model_mode != mode:
                raise Unreadable(f"{flat_path} is of {mode} mode, {model_path} of {model_mode} mode")
        except Unreadable as error:
            print(f"model check: FAIL, cannot compare {name}: {error}")
            sys.exit(2)
        summary = compared.setdefault(mode, {"cases": [], "figures": 0, "groups": [], "clocks": [], "worst": None})
        summary["cases"].append(name)
        figures = summary["figures"]

        rows = [(key, flat[key], model.get(key, "missing")) for key in flat]
        rows += [(key, "missing", model[key]) for key in model if key not in flat]
        rows += [((clock, "clock", f"insertion {side}"), flat_latency[clock, side],
                  model_latency.get((clock, side), "missing")) for clock, side in flat_latency]
        rows += [((clock, "clock", f"insertion {side}"), "missing", model_latency[clock, side])
                 for clock, side in model_latency if (clock, side) not in flat_latency]

        for key, flat_value, model_value in rows:
            group, port, figure = key
            label = f"{name:<11} {group:<11} {port:<7} {figure:<16}"
            if "missing" in (flat_value, model_value):
                over.append(f"{name} {group} {port} {figure} missing on one side")
                summary["figures"] += 1
                print(f"{label} {'':>8} {'':>8} {'':>8} {'':>6}  missing on one side")
                continue
            if flat_value is None or model_value is None:
                result = "untimed on both sides"
                if flat_value is not model_value:
                    result = "timed on one side only"
                elif key not in UNTIMED[mode]:
                    result = "untimed, but should be timed"
                if result != "untimed on both sides":
                    over.append(f"{name} {group} {port} {figure} {result}")
                    summary["figures"] += 1
                flat_text, model_text = (f"{value[0]:8.3f}" if value else f"{'-':>8}" for value in (flat_value, model_value))
                print(f"{label} {flat_text} {model_text} {'':>8} {'':>6}  {result}")
                continue
            difference = model_value[0] - flat_value[0]
            if key in NOT_JUDGED[mode]:
                print(f"{label} {flat_value[0]:8.3f} {model_value[0]:8.3f} {difference:+8.3f} {'':>6}  {NOT_JUDGED[mode][key]}")
                continue
            limit = max(ABSOLUTE, min(CEILING, SHARE * flat_value[1]))
            summary["figures"] += 1
            kind = "clocks" if port == "clock" else "groups"
            if group not in summary[kind]:
                summary[kind].append(group)
            if summary["worst"] is None or abs(difference) > abs(summary["worst"][0]):
                summary["worst"] = (difference, limit, f"{name} {group} {port} {figure}")
            result = "ok"
            if abs(difference) > limit:
                result = "OVER"
                over.append(f"{name} {group} {port} {figure} differs by {difference:+.3f} ns")
            print(f"{label} {flat_value[0]:8.3f} {model_value[0]:8.3f} {difference:+8.3f} {limit:6.3f}  {result}")
        for note in notes:
            print(f"{name:<11} flat: {note}")
        if summary["figures"] == figures:
            over.append(f"{name} has no figure to compare")

    for mode, summary in compared.items():
        line = (f"model check: {mode} mode, {summary['figures']} figures in {' '.join(summary['cases'])}: setup and "
                f"hold slack of {port_names(summary['groups']) or 'no port group'}, insertion early and late of "
                f"{' '.join(summary['clocks']) or 'no clock'}")
        if summary["worst"]:
            difference, limit, where = summary["worst"]
            line += f"; worst difference {difference:+.3f} ns ({where}, limit {limit:.3f})"
        print(line)
    if over:
        for line in over:
            print(f"model check: {line}")
        total = sum(summary["figures"] for summary in compared.values())
        print(f"model check: FAIL, {len(over)} of {total} figures over the limit or missing")
        sys.exit(1)
    counts = " and ".join(f"{summary['figures']} {mode}" for mode, summary in compared.items())
    print(f"model check: PASS, {counts} figures within {SHARE:.0%} of the period, at most {CEILING * 1000:.0f} ps, "
          f"or {ABSOLUTE * 1000:.0f} ps")


if __name__ == "__main__":
    main()
