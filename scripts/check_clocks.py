import argparse
import re
import sys

parser = argparse.ArgumentParser(description="clock tree targets from the final clock report")
parser.add_argument("report")
parser.add_argument("--balance", type=float, default=0.150, help="largest axi_clk offset from clk, ns")
parser.add_argument("--lead", type=float, nargs=2, default=[0.8, 1.2], help="SRAM clock lead at slow, ns")
parser.add_argument("--banks", type=int, help="SRAM banks the report must hold, by default its highest bank plus one")
args = parser.parse_args()

try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    sys.exit(f"check_clocks: {error}")

trees = {}
leads = {}
for line in lines:
    words = line.split()
    if len(words) == 7 and words[0] in ("clk", "axi_clk") and words[1] in ("slow", "fast"):
        trees[words[0], words[1]] = [float(word) for word in words[3:]]
    elif len(words) == 5 and words[0].isdigit() and words[1] in ("slow", "fast"):
        leads[int(words[0]), words[1]] = float(words[4])

failures = []
for scene in ("slow", "fast"):
    if ("clk", scene) not in trees or ("axi_clk", scene) not in trees:
        failures.append(f"no tree figures at {scene}")
        continue
    for clock in ("clk", "axi_clk"):
        mean, early, late, spread = trees[clock, scene]
        print(f"check_clocks: {clock} at {scene}: insertion {mean:.3f} ns, skew {spread:.3f} ns")
    offset = trees["axi_clk", scene][0] - trees["clk", scene][0]
    print(f"check_clocks: axi_clk against clk at {scene}: {offset:+.3f} ns")
    if abs(offset) > args.balance:
        failures.append(f"axi_clk {offset:+.3f} ns from clk at {scene}, over {args.balance:.3f}")

# The bank count is taken from the report, so a missing last bank shows only when --banks is given.
found_banks = sorted({bank for bank, scene in leads})
banks = args.banks if args.banks is not None else (found_banks[-1] + 1 if found_banks else 0)
if banks < 1:
    failures.append("no SRAM clock lead lines")
else:
    slow_leads = [leads[bank, "slow"] for bank in range(banks) if (bank, "slow") in leads]
    fast_count = len([bank for bank in range(banks) if (bank, "fast") in leads])
    extra = [bank for bank in found_banks if bank >= banks]
    if extra:
        failures.append(f"SRAM clock lead found for bank {extra[0]}, beyond the {banks} banks")
    if len(slow_leads) != banks:
        failures.append(f"SRAM clock lead found for {len(slow_leads)} of {banks} banks")
    else:
        print(f"check_clocks: SRAM clock lead at slow {min(slow_leads):.3f} to {max(slow_leads):.3f} ns")
        low, high = args.lead
        if min(slow_leads) < low or max(slow_leads) > high:
            failures.append(f"SRAM clock lead outside {low} to {high} ns")
    if fast_count != banks:
        failures.append(f"SRAM clock lead at fast found for {fast_count} of {banks} banks")

for failure in failures:
    print(f"check_clocks: FAIL {failure}")
sys.exit(1 if failures else 0)
