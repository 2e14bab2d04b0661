#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# targets of the specification
UTILIZATION = 0.52
# The floorplan rounds the core height up to a whole row (3.78 um) and the width follows at 4:1,
# which enlarges a core about 800 um high by up to 1% and so lowers utilization by up to 0.5 points.
UTILIZATION_TOLERANCE = 0.005
ASPECT = 4.0
# The die width is four times the snapped height, so only the database unit can move the ratio.
ASPECT_TOLERANCE = 0.001
# the memory derivative's slot is held within half a point of 52%
SLOT_UTILIZATION = (0.515, 0.525)
CHAINS = 8
CHAIN_SPREAD = 1.10
BANKS = 8
GAP_CENTRE = 80.0
GAP_SIDE = 40.0
# The floorplan sets a column two track pitches inside the core edge and place_macro moves it by up to a
# track to put the pins on tracks, so a column flush with the edge stands up to 2 um off it.
EDGE_CLEARANCE = 2.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
PIN_SIDES = [
    ("chan_*", "north"),
    ("det_*", "south"),
    ("s_axi_*", "west"),
    ("scan_*", "west"),
    ("clk", "west"),
    ("axi_clk", "west"),
    ("rst_n", "west"),
    ("axi_rst_n", "west"),
]
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)

failures = []


def check(condition, message, examples=()):
    if examples:
        message += ": " + ", ".join(str(example) for example in list(examples)[:3])
    if not condition:
        failures.append(message)
    print(("ok    " if condition else "FAIL  ") + message)
    return condition


def stop(message):
    print(f"check_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    with open(path) as file:
        return file.read()


def read_settings(path):
    settings = {}
    for line in read(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_layout_settings(path, layout):
    # the layout's own file sits beside the settings and overrides them, as the flow sources it
    settings = read_settings(path)
    if layout != "wide":
        settings.update(read_settings(os.path.join(os.path.dirname(path), f"layout_{layout}.tcl")))
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        stop(f"the flow's settings have no {name}")
    try:
        return kind(settings[name])
    except ValueError:
        stop(f"cannot read setting {name} = {settings[name]}")


def read_lef(text, macros, vias, sites):
    for match in re.finditer(r"^[ \t]*SITE[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.MULTILINE | re.DOTALL):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"\bCLASS\s+(\w+)", body)
        if not size or not kind:
            stop(f"LEF macro {match.group(1)} has no SIZE or CLASS")
        pins = set(re.findall(r"^\s*PIN\s+(\S+)", body, re.MULTILINE))
        macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1), pins)
    for match in re.finditer(r"^[ \t]*VIA[ \t]+(\S+)[^\n]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.MULTILINE | re.DOTALL | re.IGNORECASE):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.MULTILINE))


def section(text, name, required=True):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.MULTILINE | re.DOTALL)
    if not match and required:
        stop(f"the design has no {name} section")
    return match.group(1) if match else ""


def statements(body):
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


def read_def(path):
    text = read(path)
    if not re.search(r"^END DESIGN", text, re.MULTILINE):
        stop(f"{path} ends before END DESIGN")
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        stop(f"{path}: no UNITS or DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.MULTILINE)

    design["components"] = {}
    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.DOTALL)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", item)
        if not match or not place:
            stop(f"{path}: cannot read component '{item[:80]}'")
        location = (int(place.group(2)), int(place.group(3))) if place.group(2) else None
        design["components"][match.group(1)] = (match.group(2), place.group(1), location, place.group(4))

    design["pins"] = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        design["pins"][name] = (layers, (int(place.group(2)), int(place.group(3))) if place else None, use.group(1) if use else "SIGNAL")

    design["nets"] = {}
    design["wiring"] = []
    for body_name in ("NETS", "SPECIALNETS"):
        for item in statements(section(text, body_name, body_name == "NETS")):
            head, _, wiring = item.partition("+")
            name = head.split()[1]
            if body_name == "NETS":
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["wiring"].append((name, wiring))
    design["vias"] = {}
    for item in statements(section(text, "VIAS", False)):
        layers = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", item))
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        if rule:
            layers |= set(rule.groups())
        design["vias"][item.split()[1]] = layers
    return design


def bank_of(name):
    # the bank number is the generate index in the instance name, as the floorplan reads it
    numbers = [int(value) for value in re.findall(r"\d+", name)]
    if len(numbers) == 1:
        return numbers[0]
    if len(numbers) == 2:
        return 4 * numbers[0] + numbers[1]
    return None


def bank_count(settings, layout):
    # the released layouts keep eight banks, the memory derivative the count its own file sets
    return BANKS if layout in ("wide", "compact") else setting(settings, "sram_banks", int)


def outline(component, macros):
    master, _, location, orient = component
    width, height = macros[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return location[0], location[1], width, height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_rows(banks, macros, dbu):
    top_y = {banks[bank][2][1] for bank in range(4)}
    bottom_y = {banks[bank][2][1] for bank in range(4, 8)}
    check(len(top_y) == 1 and len(bottom_y) == 1 and min(top_y) > max(bottom_y), "banks 0 to 3 form the top row, banks 4 to 7 the bottom row")
    astray = [bank for bank in range(4) if banks[bank][2][0] != banks[bank + 4][2][0]]
    check(not astray, "bank n sits above bank n+4", [f"bank {bank}" for bank in astray])
    columns = sorted(banks[bank][2][0] for bank in range(4))
    width = macros[banks[0][0]][0]
    gaps = [(columns[index + 1] - columns[index]) / dbu - width for index in range(3)]
    check(all(gap >= least for gap, least in zip(gaps, (GAP_SIDE, GAP_CENTRE, GAP_SIDE))),
          f"gaps between macro columns {' '.join(f'{gap:.2f}' for gap in gaps)} um, at least {GAP_SIDE:.0f} {GAP_CENTRE:.0f} {GAP_SIDE:.0f}")


def check_columns(banks, macros, core, dbu, channel_height, row_height, west_inset):
    # two columns of four, even banks at the west inset from the core's edge and odd banks against its east edge
    width, height = (round(size * dbu) for size in macros[banks[0][0]][:2])
    edge = round(EDGE_CLEARANCE * dbu)
    inset = round(west_inset * dbu)
    x = {bank: component[2][0] for bank, component in banks.items()}
    y = {bank: component[2][1] for bank, component in banks.items()}
    off = [f"bank {bank} {(x[bank] - core[0]) / dbu:.2f} um from the west edge" for bank in range(0, BANKS, 2)
           if not 0 <= x[bank] - core[0] - inset <= edge]
    off += [f"bank {bank} {(core[2] - x[bank] - width) / dbu:.2f} um from the east edge" for bank in range(1, BANKS, 2)
            if not 0 <= core[2] - x[bank] - width <= edge]
    check(not off, f"even banks {west_inset:.2f} um from the core's west edge, odd banks flush with its east edge, within {EDGE_CLEARANCE:.0f} um", off)

    # rows from the south: banks 4 and 5, 0 and 1, 6 and 7, 2 and 3
    levels = [(4, 5), (0, 1), (6, 7), (2, 3)]
    uneven = [f"banks {a} and {b}" for a, b in levels if y[a] != y[b]]
    crossed = [f"banks {a} and {b}" for (a, _), (b, _) in zip(levels, levels[1:]) if y[a] + height > y[b]]
    outside = y[4] < core[1] or y[2] + height > core[3]
    check(not uneven and not crossed and not outside,
          "banks 4 and 5 below the lower channel, 0 and 1 above it, 6 and 7 below the upper channel, 2 and 3 above it",
          uneven + crossed + (["rows outside the core"] if outside else []))
    astray = [bank for bank in range(4) if x[bank] != x[bank + 4]]
    check(not astray, "bank n sits above bank n+4", [f"bank {bank}" for bank in astray])

    # the floorplan snaps each channel to the row grid
    channels = [(y[0] - y[4] - height) / dbu, (y[2] - y[6] - height) / dbu]
    check(all(abs(channel - channel_height) <= row_height / 2 for channel in channels),
          f"channels {' '.join(f'{channel:.2f}' for channel in channels)} um high, {channel_height:.2f} um within half a row")


def check_macro_row(banks, macros, components, core, rows, dbu, least_gap, halo):
    # one row, banks west to east by number, the last against the core's east edge
    width, height = (round(size * dbu) for size in macros[banks[0][0]][:2])
    order = sorted(banks)
    x = [banks[bank][2][0] for bank in order]
    y = banks[order[0]][2][1]
    stepped = [f"bank {bank} at {banks[bank][2][1] / dbu:.2f} um" for bank in order if banks[bank][2][1] != y]
    check(not stepped and core[1] <= y and y + height <= core[3], f"banks 0 to {order[-1]} in one row at {y / dbu:.2f} um, inside the core", stepped)
    disordered = [f"bank {bank} at {east / dbu:.2f} um" for bank, west, east in zip(order[1:], x, x[1:]) if east <= west]
    check(not disordered, "banks ordered west to east by number", disordered)
    clearance = core[2] - x[-1] - width
    check(0 <= clearance <= round(EDGE_CLEARANCE * dbu),
          f"bank {order[-1]} {clearance / dbu:.2f} um from the core's east edge, flush within {EDGE_CLEARANCE:.0f} um")

    gaps = [(east - west - width) / dbu for west, east in zip(x, x[1:])]
    check(all(gap >= least_gap for gap in gaps), f"gaps between macros {' '.join(f'{gap:.2f}' for gap in gaps)} um, at least {least_gap:.0f}")
    # the floorplan clears the gaps over the macros' height and halo
    keep = round(halo * dbu)
    filled = []
    for bank, west, east in zip(order, x, x[1:]):
        count = sum(1 for row in rows if overlaps(row, (west + width, y - keep, east, y + height + keep)))
        if count:
            filled.append(f"gap after bank {bank} ({count} rows)")
    check(not filled, "no rows in the gaps beside the macros", filled)

    # registers' strip
    astray = []
    for name, component in sorted(components.items()):
        if name.startswith("u_regs.") and component[2]:
            cell_x, _, cell_width, _ = outline(component, macros)
            if cell_x + round(cell_width * dbu) > x[0]:
                astray.append(name)
    check(not astray, f"the west strip, {(x[0] - core[0]) / dbu:.2f} um from the core's west edge to bank {order[0]}, holds every cell of u_regs", astray)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--layout", choices=("wide", "compact", "1024x64"), default="wide", help="layout of the design")
    args = parser.parse_args()
    wide = args.layout == "wide"
    memory = args.layout == "1024x64"

    settings = read_layout_settings(args.settings, args.layout)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_tech.lef"), os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
    masters = {component[0] for component in design["components"].values()}
    lefs += [os.path.join(kit, f"sg13g2_sram/lef/{master}.lef") for master in sorted(masters) if master.startswith("RM_IHPSG13")]
    macros = {}
    vias = {}
    sites = {}
    for path in lefs:
        read_lef(read(path), macros, vias, sites)
    vias.update(design["vias"])
    unknown = masters - set(macros)
    if unknown:
        stop(f"no LEF view of {sorted(unknown)[:5]}")

    # the flow's settings
    if wide:
        start = setting(settings, "start_utilization", float)
        check(start == UTILIZATION, f"settings: start_utilization {start}, target {UTILIZATION}")
        die_aspect = setting(settings, "die_aspect", float)
        check(die_aspect == ASPECT, f"settings: die_aspect {die_aspect}, target {ASPECT}")
    halo = setting(settings, "macro_halo", float)
    check(halo > 0, f"settings: macro_halo {halo} um")
    for name in ("signal_layers", "clock_layers"):
        value = setting(settings, name)
        ends = value.split("-")
        check(len(ends) == 2 and all(end in SIGNAL_LAYERS for end in ends), f"settings: {name} {value} within Metal1 to Metal5")

    # outline and utilization
    x0, y0, x1, y1 = design["die"]
    if wide:
        aspect = (x1 - x0) / (y1 - y0)
        check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, aspect {aspect:.4f}")
    else:
        slot_width = setting(settings, "die_slot_width", float)
        slot_height = setting(settings, "die_slot_height", float)
        check(abs(x1 - x0 - round(slot_width * dbu)) <= 1 and abs(y1 - y0 - round(slot_height * dbu)) <= 1,
              f"die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, the slot {slot_width:.2f} x {slot_height:.2f} um")
    rows = []
    for site, *numbers in design["rows"]:
        if site not in sites:
            stop(f"no LEF view of site {site}")
        x, y, columns, count, step_x, step_y = (int(number) for number in numbers)
        width, height = (round(size * dbu) for size in sites[site])
        rows.append((x, y, x + (columns - 1) * step_x + width, y + (count - 1) * step_y + height))
    design["rows"] = rows
    if not rows:
        stop(f"{args.def_file}: no rows")
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    if memory:
        margin_x = round(setting(settings, "core_margin_x", float) * dbu)
        margin_east = round(setting(settings, "core_margin_east", float) * dbu)
        margin_y = round(setting(settings, "core_margin_y", float) * dbu)
        margins = (x0 + margin_x, y0 + margin_y, x1 - margin_east, y1 - margin_y)
        check(all(abs(edge - rule) <= 1 for edge, rule in zip(core, margins)),
              f"core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, margins {margin_x / dbu:.2f} west, "
              f"{margin_east / dbu:.2f} east and {margin_y / dbu:.2f} um north and south")
    elif not wide:
        margin_x = round(setting(settings, "core_margin_x", float) * dbu)
        margin_y = round(setting(settings, "core_margin_y", float) * dbu)
        margins = (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)
        check(all(abs(edge - rule) <= 1 for edge, rule in zip(core, margins)),
              f"core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, margins {margin_x / dbu:.2f} and {margin_y / dbu:.2f} um")

    netlist = read(args.netlist)
    cells = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist, re.MULTILINE)
    cells = [cell for cell in cells if cell in macros]
    if not cells:
        stop(f"{args.netlist}: no cells of the kit")
    cell_area = 0.0
    for cell in cells:
        twin = cell
        pins = macros[cell][3]
        if {"CLK", "Q"} <= pins and not {"SCD", "SCE"} <= pins:
            twin = cell.replace("sg13g2_df", "sg13g2_sdf")
            if twin not in macros:
                stop(f"no scan twin for {cell}")
        cell_area += macros[twin][0] * macros[twin][1]
    utilization = cell_area / core_area
    figures = f"{cell_area:.0f} um2 of cells and macros over {core_area:.0f} um2 of core"
    if memory:
        low, high = SLOT_UTILIZATION
        check(low <= utilization <= high,
              f"starting utilization {100 * utilization:.2f}% in the slot, {100 * low:.1f}% to {100 * high:.1f}% ({figures})")
    elif not wide:
        check(utilization > 0, f"starting utilization {100 * utilization:.2f}%, reported without a target ({figures})")
    elif "die_outline_height" in settings:
        # The outline was set at 52% from the netlist frozen for release 1.0 and is held since. A later netlist
        # may fill less of it, never more.
        frozen = setting(settings, "die_outline_height", float)
        check(abs((y1 - y0) / dbu - frozen) < 0.005, f"die {(y1 - y0) / dbu:.2f} um high, the frozen outline's {frozen:.2f} um")
        check(utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
              f"starting utilization {100 * utilization:.2f}% in the frozen outline, at most {100 * (UTILIZATION + UTILIZATION_TOLERANCE):.1f}% ({figures})")
    else:
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, f"starting utilization {100 * utilization:.2f}% ({figures})")

    # macros
    blocks = {name: component for name, component in design["components"].items() if macros[component[0]][2] == "BLOCK"}
    banks = {bank_of(name): component for name, component in blocks.items()}
    loose = sorted(name for name, component in blocks.items() if component[1] != "FIXED")
    count = bank_count(settings, args.layout)
    check(len(blocks) == count and set(banks) == set(range(count)) and not loose,
          f"{len(blocks)} macros, banks {sorted(banks, key=str)}, all fixed", loose)
    if memory and set(banks) == set(range(count)):
        turned = [bank for bank, component in banks.items() if component[3] != "N"]
        check(not turned, f"banks 0 to {count - 1} in R0 (N)", [f"bank {bank} in {banks[bank][3]}" for bank in sorted(turned)])
        arrangement = setting(settings, "macro_arrangement")
        if arrangement != "row":
            stop(f"no macro rule for the {arrangement} arrangement")
        if all(component[2] for component in banks.values()):
            check_macro_row(banks, macros, design["components"], core, design["rows"], dbu,
                            setting(settings, "column_gap", float), halo)
    elif not memory and set(banks) == set(range(BANKS)):
        turned = [bank for bank, component in banks.items() if component[3] != ("N" if bank < 4 else "FS")]
        check(not turned, "banks 0 to 3 in R0 (N), banks 4 to 7 in MX (FS)", [f"bank {bank} in {banks[bank][3]}" for bank in turned])
        if wide:
            check_rows(banks, macros, dbu)
        elif all(component[2] for component in banks.values()):
            row_height = (design["rows"][0][3] - design["rows"][0][1]) / dbu
            arrangement = setting(settings, "macro_arrangement")
            if arrangement not in ("split", "strip"):
                stop(f"no column rule for the {arrangement} arrangement")
            # the strip arrangement keeps the registers' strip and its halo west of the west column
            west_inset = setting(settings, "west_strip", float) + setting(settings, "macro_halo", float) if arrangement == "strip" else 0.0
            check_columns(banks, macros, core, dbu, setting(settings, "channel_height", float), row_height, west_inset)

    # keep-outs: no row and no cell within the halo of a macro
    keep = round(halo * dbu)
    cells_placed = [outline(component, macros) for component in design["components"].values()
                    if component[2] and macros[component[0]][2] != "BLOCK"]
    crowded = []
    for name, component in sorted(blocks.items()):
        if not component[2]:
            crowded.append(f"{name} unplaced")
            continue
        x, y, width, height = outline(component, macros)
        zone = (x - keep, y - keep, x + round(width * dbu) + keep, y + round(height * dbu) + keep)
        rows = sum(1 for row in design["rows"] if overlaps(row, zone))
        cells_inside = sum(1 for cx, cy, cw, ch in cells_placed if overlaps((cx, cy, cx + round(cw * dbu), cy + round(ch * dbu)), zone))
        if rows or cells_inside:
            crowded.append(f"{name} ({rows} rows, {cells_inside} cells)")
    check(not crowded, f"keep-outs of {halo} um around the macros hold no row or cell", crowded)

    # pins
    misplaced = []
    for name, (layers, location, use) in sorted(design["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        sides = [side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)]
        if not sides or location is None:
            misplaced.append(f"{name} (no side or place)")
            continue
        distance = {"west": location[0] - x0, "east": x1 - location[0], "south": location[1] - y0, "north": y1 - location[1]}
        side = min(distance, key=distance.get)
        if side != sides[0] or not layers or not all(layer in SIGNAL_LAYERS for layer in layers):
            misplaced.append(f"{name} ({side}, {' '.join(layers)})")
    check(not misplaced, f"{len(design['pins'])} pins on their sides on Metal1 to Metal5", misplaced)

    # routing layers
    on_top = set()
    for net, wiring in design["wiring"]:
        for token in re.findall(r"[A-Za-z_][\w$\[\]\\.]*", wiring):
            if token in CHIP_LAYERS or any(layer in CHIP_LAYERS for layer in vias.get(token, ())):
                on_top.add(net)
        for layer in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\S+)", wiring):
            if net in design["nets"] and layer not in SIGNAL_LAYERS:
                on_top.add(net)
    pins_on_top = [name for name, pin in design["pins"].items() if any(layer in CHIP_LAYERS for layer in pin[0])]
    check(not on_top and not pins_on_top, "signal nets on Metal1 to Metal5 and nothing on TopMetal2", sorted(on_top) + pins_on_top)

    # scan chains, traced through the placed netlist
    pin_net = {}
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst != "PIN":
                pin_net[(inst, pin)] = net
                loads[net].append((inst, pin))

    def master_of(inst):
        return design["components"][inst][0]

    def pins_of(inst):
        return macros[master_of(inst)][3]

    # timing repair may rebuild a net with inverter pairs, so only sinks behind an even number of
    # inverters count
    def sinks(net):
        found = []
        todo = [(net, False)]
        seen = set()
        while todo:
            current, inverted = todo.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in loads[current]:
                if master_of(inst).startswith(BUFFERS) and pin == "A":
                    todo.append((pin_net.get((inst, "X")), inverted))
                elif master_of(inst).startswith(INVERTERS) and pin == "A":
                    todo.append((pin_net.get((inst, "Y")), not inverted))
                elif not inverted:
                    found.append((inst, pin))
        return found

    flops = {inst for inst in design["components"] if {"CLK", "Q"} <= pins_of(inst)}
    scan_flops = {inst for inst in flops if {"SCD", "SCE"} <= pins_of(inst)}
    check(flops == scan_flops, f"{len(scan_flops)} of {len(flops)} flops are scan flops", sorted(flops - scan_flops))
    enable_sinks = set(sinks("scan_en")) if "scan_en" in design["nets"] else set()
    unenabled = [inst for inst in scan_flops if (inst, "SCE") not in enable_sinks]
    check(not unenabled, "scan_en reaches SCE of every scan flop", sorted(unenabled))

    out_gates = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        drivers = [(inst, pin) for inst, pin in design["nets"].get(net, []) if inst != "PIN" and pin in ("X", "Y")]
        inverted = False
        while drivers and master_of(drivers[0][0]).startswith(BUFFERS + INVERTERS):
            inverted ^= master_of(drivers[0][0]).startswith(INVERTERS)
            inner = pin_net.get((drivers[0][0], "A"))
            drivers = [(inst, pin) for inst, pin in design["nets"].get(inner, []) if pin in ("X", "Y") and inst != drivers[0][0]]
        if inverted:
            continue
        if drivers and master_of(drivers[0][0]).startswith("sg13g2_and2"):
            out_gates[drivers[0][0]] = chain

    chained = {}
    visited = set()
    lengths = []
    broken = []
    for chain in range(CHAINS):
        gates = [inst for inst, pin in sinks(f"scan_in[{chain}]") if master_of(inst).startswith("sg13g2_and2")]
        if len(gates) != 1 or (gates[0], "B") not in enable_sinks:
            broken.append(f"scan_in[{chain}] reaches no AND with scan_en")
            lengths.append(0)
            continue
        net = pin_net.get((gates[0], "X"))
        length = 0
        ended = False
        while net and not ended:
            steps = [(inst, pin) for inst, pin in sinks(net)
                     if (pin == "SCD" and inst in scan_flops) or (pin == "D" and "GATE_N" in pins_of(inst)) or (inst in out_gates and pin == "A")]
            if len(steps) != 1:
                broken.append(f"chain {chain} after {length} flops: net {net} feeds {len(steps)} scan inputs")
                break
            inst, pin = steps[0]
            if inst in out_gates:
                ended = out_gates[inst] == chain and (inst, "B") in enable_sinks
                if not ended:
                    broken.append(f"chain {chain} ends at scan_out[{out_gates[inst]}]")
                break
            if inst in visited:
                broken.append(f"chain {chain} meets {inst} a second time")
                break
            visited.add(inst)
            if pin == "SCD":
                chained[inst] = chain
                length += 1
            net = pin_net.get((inst, "Q"))
        lengths.append(length if ended else 0)
    check(not broken, "every scan_in reaches its scan_out through ANDs with scan_en", broken)
    check(min(lengths) > 0 and max(lengths) <= CHAIN_SPREAD * min(lengths), f"{CHAINS} chains of {' '.join(map(str, lengths))} flops, within 10%")
    missing = scan_flops - set(chained)
    check(not missing, f"every scan flop is in a chain ({len(missing)} not)", sorted(missing))

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed", file=sys.stderr)
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
