#!/usr/bin/env python3
"""Power estimates at the fast and slow corners from the flow's power reports and the sign-off figure.

The flow's report at each corner uses the sign-off run's activity. Its typical figure differs from the
sign-off command's, so the fast corner is estimated as the sign-off figure scaled by the flow's fast over
typical ratio. Leakage at the slow corner is the flow's own figure.
"""
import json
import re
import sys

TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)


def totals(path):
    text = open(path).read()
    match = TOTAL.search(text)
    if not match:
        sys.exit(f"power corners: no total in {path}")
    internal, switching, leakage, total = (float(value) * 1e3 for value in match.groups())
    return {"internal": internal, "switching": switching, "leakage": leakage, "total": total}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: power_corners.py REPORT.json FAST.rpt TYP.rpt SLOW.rpt")
    figures = json.load(open(sys.argv[1])).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power corners: no power_mw in {sys.argv[1]}")
    fast, typ, slow = (totals(path) for path in sys.argv[2:])
    signoff = figures["power_mw"]
    print(f"sign-off, typical corner        {signoff:8.3f} mW")
    print(f"flow, typical corner            {typ['total']:8.3f} mW, leakage {typ['leakage']:.4f} mW")
    print(f"flow, fast corner               {fast['total']:8.3f} mW, leakage {fast['leakage']:.4f} mW")
    print(f"flow, slow corner               {slow['total']:8.3f} mW, leakage {slow['leakage']:.4f} mW")
    print(f"estimate, fast corner           {signoff * fast['total'] / typ['total']:8.3f} mW "
          f"(sign-off figure times {fast['total'] / typ['total']:.3f})")
    print(f"estimate, slow corner leakage   {slow['leakage']:8.4f} mW")


if __name__ == "__main__":
    main()
