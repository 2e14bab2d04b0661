import argparse
import sys

ABSOLUTE = 0.010
SHARE = 0.01

# The reset pins are bounded from pin to clear without clock latency, which a model cannot carry: its check
# arcs hold the latency of the synchronizer's clock, so it reads that much more slack.
NOT_JUDGED = {("reset", "input", "setup"): "not judged, bound without clock latency"}

# scan is held off in the functional mode, and the reset pins have no hold check
UNTIMED = {("scan", "input", "setup"), ("scan", "input", "hold"), ("scan", "output", "setup"),
           ("scan", "output", "hold"), ("reset", "input", "hold")}


class Unreadable(Exception):
    pass


def read(path):
    slacks = {}
    latencies = {}
    notes = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for line in lines:
        words = line.split("\t")
        if words[0] == "slack" and len(words) == 6:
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
    if not slacks or not latencies:
        raise Unreadable(f"{path}: no slack or no latency")
    return slacks, latencies, notes


def main():
    parser = argparse.ArgumentParser(description="port timing of the Liberty model against the flat routed block")
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    args = parser.parse_args()

    print(f"{'corner':<8} {'group':<6} {'port':<7} {'figure':<13} {'flat':>8} {'model':>8} {'diff':>8} {'limit':>6}  result")
    compared = 0
    over = []
    for name, flat_path, model_path in args.case:
        try:
            flat, flat_latency, notes = read(flat_path)
            model, model_latency, _ = read(model_path)
        except Unreadable as error:
            print(f"model check: FAIL, cannot compare {name}: {error}")
            sys.exit(2)

        rows = [(key, flat[key], model.get(key, "missing")) for key in flat]
        rows += [(key, "missing", model[key]) for key in model if key not in flat]
        rows += [((clock, "clock", f"insertion {side}"), flat_latency[clock, side],
                  model_latency.get((clock, side), "missing")) for clock, side in flat_latency]

        for key, flat_value, model_value in rows:
            group, port, figure = key
            label = f"{name:<8} {group:<6} {port:<7} {figure:<13}"
            if "missing" in (flat_value, model_value):
                over.append(f"{name} {group} {port} {figure} missing on one side")
                compared += 1
                print(f"{label} {'':>8} {'':>8} {'':>8} {'':>6}  missing on one side")
                continue
            if flat_value is None or model_value is None:
                result = "untimed on both sides"
                if flat_value is not model_value:
                    result = "timed on one side only"
                elif key not in UNTIMED:
                    result = "untimed, but should be timed"
                if result != "untimed on both sides":
                    over.append(f"{name} {group} {port} {figure} {result}")
                    compared += 1
                print(f"{label} {'-':>8} {'-':>8} {'':>8} {'':>6}  {result}")
                continue
            difference = model_value[0] - flat_value[0]
            if key in NOT_JUDGED:
                print(f"{label} {flat_value[0]:8.3f} {model_value[0]:8.3f} {difference:+8.3f} {'':>6}  {NOT_JUDGED[key]}")
                continue
            limit = max(ABSOLUTE, SHARE * flat_value[1])
            compared += 1
            result = "ok"
            if abs(difference) > limit:
                result = "OVER"
                over.append(f"{name} {group} {port} {figure} differs by {difference:+.3f} ns")
            print(f"{label} {flat_value[0]:8.3f} {model_value[0]:8.3f} {difference:+8.3f} {limit:6.3f}  {result}")
        for note in notes:
            print(f"{name:<8} flat: {note}")

    if over:
        for line in over:
            print(f"model check: {line}")
        print(f"model check: FAIL, {len(over)} of {compared} figures over the limit or missing")
        sys.exit(1)
    print(f"model check: PASS, {compared} figures within {SHARE:.0%} of the period or {ABSOLUTE * 1000:.0f} ps")


if __name__ == "__main__":
    main()
