#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

from check_floorplan import bank_count, outline, read, read_def, read_lef, read_layout_settings, setting

BANDS = {"wide": ("south", "channel", "north"), "compact": ("south", "lower", "middle", "upper", "north"),
         "1024x64": ("south", "middle", "north")}
TIES = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
KINDS = {"inv": "sg13g2_inv_", "buf": "sg13g2_buf_", "nand2": "sg13g2_nand2_", "nor2": "sg13g2_nor2_", "mux2": "sg13g2_mux2_",
         "flop": "sg13g2_sdfrbpq_"}
# kinds whose area is held to the share; the flops come on top
SHARE_KINDS = ("inv", "buf", "nand2", "nor2", "mux2", "tielo", "tiehi")
SUPPLIES = {"VDD", "VSS"}
FANOUT = 8
# spare area against the other standard cells
SHARE = 0.005
SHARE_TOLERANCE = 0.001

failures = []


def check(condition, message, examples=()):
    examples = list(examples)
    if examples:
        message += f" ({len(examples)}): " + ", ".join(str(example) for example in examples[:3])
    if not condition:
        failures.append(message)
    print(("ok    " if condition else "FAIL  ") + message)
    return condition


def pin_directions(text):
    directions = defaultdict(dict)
    for macro in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.MULTILINE | re.DOTALL):
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.MULTILINE | re.DOTALL):
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
            directions[macro.group(1)][pin.group(1)] = direction.group(1) if direction else "INOUT"
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the checkpoint before the spares")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the spares")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--layout", choices=tuple(BANDS), default="wide", help="layout of the design")
    args = parser.parse_args()
    wide = args.layout == "wide"
    memory = args.layout == "1024x64"
    bands = BANDS[args.layout]
    spare_name = re.compile(rf"spare_({'|'.join(bands)})_(\d+)_(\w+)$")

    settings = read_layout_settings(args.settings, args.layout)
    halo = setting(settings, "macro_halo", float)
    start = read_def(args.start)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    lef_text = read(os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    macros = {}
    read_lef(lef_text, macros, {}, {})
    masters = {component[0] for component in design["components"].values()}
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13"):
            read_lef(read(os.path.join(kit, f"sg13g2_sram/lef/{master}.lef")), macros, {}, {})
    directions = pin_directions(lef_text)

    # the start unchanged
    components = design["components"]
    moved = [name for name, component in start["components"].items() if components.get(name) != component]
    check(not moved, f"cells of the start in place, {len(start['components'])} of them", moved)
    rewired = [name for name, terms in start["nets"].items() if sorted(design["nets"].get(name, [])) != sorted(terms)]
    check(not rewired, f"nets of the start unchanged, scan chains included, {len(start['nets'])} of them", rewired)

    added = {name: component for name, component in components.items() if name not in start["components"]}
    spares = {}
    strangers = []
    for name, component in added.items():
        match = spare_name.match(name)
        kind = match.group(3) if match else None
        prefix = TIES.get(kind) or KINDS.get(kind)
        if not prefix or not component[0].startswith(prefix):
            strangers.append(f"{name} {component[0]}")
            continue
        spares[name] = (match.group(1), int(match.group(2)), kind, component)
    check(not strangers, f"{len(added)} cells added, every one a spare named by band, group and kind", strangers)
    new_nets = [name for name in design["nets"] if name not in start["nets"]]
    check(all(name.startswith("spare_") for name in new_nets), f"{len(new_nets)} nets added, every one a spare tie net",
          [name for name in new_nets if not name.startswith("spare_")])

    # ties and outputs
    net_of = {}
    nets_of = defaultdict(set)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            nets_of[inst].add(net)
    untied = []
    driven = []
    for name, (band, group, kind, component) in sorted(spares.items()):
        if kind in TIES:
            continue
        for pin, direction in directions[component[0]].items():
            if pin in SUPPLIES:
                continue
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                if net is not None:
                    driven.append(f"{name}/{pin} on {net}")
                continue
            drivers = [inst for inst, term in design["nets"].get(net, []) if inst.startswith(f"spare_{band}_{group}_tie")]
            if len(drivers) != 1:
                untied.append(f"{name}/{pin}")
    check(not untied, "every spare input on a tie cell of its own group", untied)
    check(not driven, "spare outputs unconnected", driven)

    crowded = []
    for name, (band, group, kind, component) in sorted(spares.items()):
        if kind not in TIES:
            continue
        loads = [(inst, pin) for net in nets_of[name] for inst, pin in design["nets"][net] if inst != name]
        foreign = [inst for inst, pin in loads if not inst.startswith(f"spare_{band}_{group}_")]
        if len(loads) > FANOUT or foreign:
            crowded.append(f"{name} drives {len(loads)}, {len(foreign)} outside its group")
    check(not crowded, f"every tie cell drives at most {FANOUT} pins of its own group", crowded)

    # bands and spread
    blocks = [component for component in components.values() if macros.get(component[0], (0, 0, ""))[2] == "BLOCK"]
    banks = bank_count(settings, args.layout)
    if len(blocks) != banks:
        print(f"check_spares: {len(blocks)} macros in {args.def_file}, the floorplan has {banks}", file=sys.stderr)
        sys.exit(1)
    bottoms = sorted({block[2][1] for block in blocks})
    tops = sorted({block[2][1] + round(macros[block[0]][1] * dbu) for block in blocks})
    rows = {"wide": 2, "compact": 4, "1024x64": 1}[args.layout]
    if len(bottoms) != rows or len(tops) != rows:
        print(f"check_spares: the macros of {args.def_file} do not form {rows} rows", file=sys.stderr)
        sys.exit(1)
    keep = round(halo * dbu)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin_x = round(setting(settings, "core_margin_x", float) * dbu)
    margin_east = round(setting(settings, "core_margin_east", float) * dbu) if memory else margin_x
    margin_y = round(setting(settings, "core_margin_y", float) * dbu)
    core = (die_x0 + margin_x, die_y0 + margin_y, die_x1 - margin_east, die_y1 - margin_y)
    open_x = []
    if wide:
        limits = {
            "south": (core[0], core[1], core[2], bottoms[0] - keep),
            "channel": (core[0], tops[0] + keep, core[2], bottoms[1] - keep),
            "north": (core[0], tops[1] + keep, core[2], core[3]),
        }
        # the channel has no macro edge beyond the macros' ends
        open_x = [(core[0], min(block[2][0] for block in blocks) - keep),
                  (max(block[2][0] + round(macros[block[0]][0] * dbu) for block in blocks) + keep, core[2])]
        settle = setting(settings, "channel_spare_reach", float)
        placed_in = (f"every spare placed inside the band its name gives, channel spares beyond the macros' ends"
                     f" within {settle} um of it")
        settle = round(settle * dbu)
    elif memory:
        strip_east = min(block[2][0] for block in blocks) - keep
        limits = {
            "south": (core[0], core[1], core[2], bottoms[0] - keep),
            "middle": (core[0], bottoms[0] - keep, strip_east, tops[0] + keep),
            "north": (core[0], tops[0] + keep, core[2], core[3]),
        }
        placed_in = "every spare placed inside the band its name gives, middle spares in the registers' strip beside the macro row"
    else:
        logic = (min(block[2][0] + round(macros[block[0]][0] * dbu) for block in blocks) + keep, max(block[2][0] for block in blocks) - keep)
        limits = {
            "south": (core[0], core[1], core[2], bottoms[0] - keep),
            "lower": (core[0], tops[0] + keep, core[2], bottoms[1] - keep),
            "middle": (logic[0], bottoms[1], logic[1], tops[2]),
            "upper": (core[0], tops[2] + keep, core[2], bottoms[3] - keep),
            "north": (core[0], tops[3] + keep, core[2], core[3]),
        }
        # the channels have no macro edge in the registers' strip or the logic region
        open_x = [(core[0], min(block[2][0] for block in blocks) - keep), logic]
        settle = setting(settings, "channel_spare_reach", float)
        placed_in = (f"every spare placed inside the band its name gives, channel spares in the registers' strip"
                     f" and the logic region within {settle} um of it")
        settle = round(settle * dbu)
    astray = []
    groups = defaultdict(set)
    for name, (band, group, kind, component) in spares.items():
        groups[band].add(group)
        left, bottom, right, top = limits[band]
        x, y = component[2] if component[2] else (None, None)
        width, height = (round(size * dbu) for size in macros[component[0]][:2])
        if component[1] != "PLACED" or y is None:
            astray.append(f"{name} at {y}")
            continue
        # a channel's spares may settle a little beyond it where no macro edge bounds it
        if band in ("channel", "lower", "upper") and any(west <= x and x + width <= east for west, east in open_x):
            bottom -= settle
            top += settle
        if x < left or x + width > right or y < bottom or y + height > top:
            astray.append(f"{name} at {x} {y}")
    check(not astray, placed_in, astray)

    # registers, each counted to the band that holds it, or else to the band whose middle line lies nearest
    # within its x, as the flow counts them
    flop_pattern = setting(settings, "flop_pattern")

    def centre(component):
        x, y, width, height = outline(component, macros)
        return x + round(width * dbu) / 2, y + round(height * dbu) / 2

    def home(x, y):
        spanned = [band for band in bands if limits[band][0] <= x <= limits[band][2]]
        return min(spanned, key=lambda band: 0 if limits[band][1] <= y < limits[band][3]
                   else abs(y - (limits[band][1] + limits[band][3]) / 2), default=None)

    registers = {name: centre(component) for name, component in components.items()
                 if name not in spares and fnmatch.fnmatchcase(component[0], flop_pattern) and component[2]}
    if not registers:
        print(f"check_spares: no register of {flop_pattern} in {args.def_file}", file=sys.stderr)
        sys.exit(1)
    load = dict.fromkeys(bands, 0)
    for name, (x, y) in registers.items():
        band = home(x, y)
        if band is None:
            print(f"check_spares: register {name} lies in no band's width", file=sys.stderr)
            sys.exit(1)
        load[band] += 1

    # Each band takes its share of the load groups by registers, and rounding may move one group between
    # bands. The groups added for reach come on top, so a band may hold more.
    counts = {band: len(groups[band]) for band in bands}
    group_count = sum(counts.values())
    cell_area = sum(macros[component[0]][0] * macros[component[0]][1] for name, component in components.items()
                    if name not in spares and macros[component[0]][2] != "BLOCK")
    gate_area = sum(macros[component[0]][0] * macros[component[0]][1] for band, group, kind, component in spares.values()
                    if kind in SHARE_KINDS)
    by_load = max(1, round(SHARE * cell_area * group_count / gate_area)) if gate_area else 0
    due = {band: max(1, round(by_load * load[band] / len(registers))) for band in bands}
    check(all(counts[band] > 0 and counts[band] >= due[band] - 1 for band in bands),
          f"groups a band by load, at least one and at least the band's share of {by_load} groups by its registers, less one: "
          + ", ".join(f"{band} {counts[band]} ({due[band]} due, {100 * load[band] / len(registers):.1f}%)" for band in bands))

    # reach, in x plus y between centres, as a change routes its wires
    limit = setting(settings, "spare_flop_reach", float)
    flops = {name: centre(component) for name, (band, group, kind, component) in spares.items() if kind == "flop"}
    if not flops:
        print(f"check_spares: no spare flop in {args.def_file}", file=sys.stderr)
        sys.exit(1)
    distance, register, flop = max(
        min((abs(x - flop_x) + abs(y - flop_y), name, flop) for flop, (flop_x, flop_y) in flops.items())
        for name, (x, y) in registers.items())
    distance /= dbu
    check(distance <= limit, f"every register within {limit:.0f} um of a spare flop, in x plus y between centres:"
          f" {len(registers)} registers, {len(flops)} spare flops, the farthest {register} {distance:.1f} um from {flop}")

    incomplete = []
    for band in bands:
        for group in groups[band]:
            kinds = sorted(kind for name, (spare_band, number, kind, component) in spares.items() if spare_band == band and number == group)
            if kinds != sorted(list(KINDS) + list(TIES)):
                incomplete.append(f"spare_{band}_{group}")
    check(not incomplete, "every group holds one cell of each kind and both ties", incomplete)

    # area
    flop_area = sum(macros[component[0]][0] * macros[component[0]][1] for band, group, kind, component in spares.values()
                    if kind not in SHARE_KINDS)
    share = gate_area / cell_area
    check(abs(share - SHARE) <= SHARE_TOLERANCE,
          f"{len(spares)} spares in {group_count} groups, {gate_area + flop_area:.0f} um2 in all, gates and ties {gate_area:.0f} um2,"
          f" {100 * share:.3f}% of {cell_area:.0f} um2 of other standard cells (flops {flop_area:.0f} um2 on top)")

    if failures:
        print(f"check_spares: {len(failures)} checks failed", file=sys.stderr)
        sys.exit(1)
    print("check_spares: all checks passed")


if __name__ == "__main__":
    main()
