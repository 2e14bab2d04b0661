"""Timing arcs whose values differ between two Liberty models of the block, with the largest change."""

import argparse
import re


def arcs(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        start = pin.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            depth += char == "{"
            depth -= char == "}"
            index += 1
        body = text[start:index]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            section = body[timing.end():]
            end = section.find("\n      }")
            section = section if end < 0 else section[:end]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)', section)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", section)
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{[^}]*?values\s*\(([^)]*)\)", section, re.S):
                values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(2))]
                key = (pin.group(1), related.group(1) if related else "-", kind.group(1) if kind else "combinational",
                       table.group(1))
                found.setdefault(key, []).extend(values)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--least-ps", type=float, default=1.0)
    args = parser.parse_args()

    before = arcs(args.before)
    after = arcs(args.after)
    if not before or not after:
        raise SystemExit("model diff: a model without timing arcs")
    if set(before) != set(after):
        raise SystemExit(f"model diff: the arcs differ, such as {sorted(set(before) ^ set(after))[:3]}")
    rows = []
    regridded = 0
    for key in sorted(before):
        if len(before[key]) == len(after[key]):
            change = max(abs(a - b) for a, b in zip(before[key], after[key])) * 1000
        else:
            # tables on other index points are compared at their least and greatest entries
            regridded += 1
            change = max(abs(min(before[key]) - min(after[key])), abs(max(before[key]) - max(after[key]))) * 1000
        if change >= args.least_ps:
            rows.append((change, key))
    print(f"{'pin':24} {'related':10} {'type':18} {'table':18} change_ps")
    for change, (pin, related, kind, table) in sorted(rows, reverse=True):
        print(f"{pin:24} {related:10} {kind:18} {table:18} {change:8.1f}")
    print(f"model diff: {len(before)} tables, {len(rows)} changed by {args.least_ps} ps or more, "
          f"{regridded} on other index points compared at their ends")


if __name__ == "__main__":
    main()
