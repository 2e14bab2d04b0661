#!/usr/bin/env python3
"""The spare groups nearest to each unit of a routed DEF, as an rst table.

Groups are measured from the spare cells' positions, band by band, and each
register from the nearest spare flop, in x plus y between centres. Each unit is
placed by the standard cells that carry its instance name, and its x range holds
the middle 90% of them. A missing file, spare, unit, cell size or band, or macros
that do not form the layout's rows, stop the run with an error.
"""
import argparse
import hashlib
import math
import re
import statistics
import sys
import textwrap
from collections import defaultdict
from fnmatch import fnmatchcase

from check_floorplan import read_layout_settings

UNITS = (
    ("registers", "u_regs"),
    ("configuration", "u_cfg"),
    ("ingest", "u_ingest"),
    ("azimuth pass", "u_az"),
    ("corner turn", "u_ct"),
    ("elevation pass", "u_el"),
    ("output", "u_out"),
)
LAYOUTS = {
    "wide": {"south": "south band", "channel": "channel", "north": "north band"},
    "compact": {"south": "south band", "lower": "lower channel", "middle": "middle band",
                "upper": "upper channel", "north": "north band"},
    "1024x64": {"south": "south band", "middle": "middle band", "north": "north band"},
}
MACRO_ROWS = {"wide": 2, "compact": 4, "1024x64": 1}
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_\w+$")
MACRO = re.compile(r"^RM_IHPSG13_")
# registers, clock gates and ties, the cells that keep their instance names
NAMED = re.compile(r"^sg13g2_(s?dfr\w*|dll\w*|s?lgcp_\d+|tiehi|tielo)$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.DOTALL)
SHARE = 0.90


def fail(message):
    sys.exit(f"spare table: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", read(path),
                                              re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail(f"no cell sizes in {' '.join(paths)}")
    return sizes


def read_def(path, sizes):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    start = re.search(r"^COMPONENTS \d+ ;", text, re.MULTILINE)
    end = text.find("\nEND COMPONENTS", start.end() if start else 0)
    if not units or not start or end < 0 or not re.search(r"^END DESIGN", text, re.MULTILINE):
        fail(f"{path}: no UNITS, COMPONENTS or END DESIGN")
    scale = float(units.group(1))

    # cell centres in um
    cells = {}
    for statement in text[start.end():end].split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.search(statement)
        if not match:
            fail(f"{path}: cannot read component '{' '.join(statement.split())[:80]}'")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"{path}: no size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name.replace("\\", "")] = (master, int(x) / scale + width / 2, int(y) / scale + height / 2,
                                         int(x) / scale, int(y) / scale + height)
    rows = [int(x) / scale for x in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s", text, re.MULTILINE)]
    return cells, hashlib.sha256(text.encode()).hexdigest(), min(rows, default=None)


def middle(values, share):
    ordered = sorted(values)
    cut = int(len(ordered) * (1 - share) / 2)
    return ordered[cut], ordered[len(ordered) - 1 - cut]


def spans(numbers):
    ordered = sorted(numbers)
    runs = [[ordered[0], ordered[0]]]
    for number in ordered[1:]:
        if number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    if len(runs) == 1 and runs[0][1] == runs[0][0] + 1:
        return f"{runs[0][0]} and {runs[0][1]}"
    return ", ".join(str(low) if low == high else f"{low} to {high}" for low, high in runs)


def joined(items):
    return ", ".join(items[:-1]) + (" and " if len(items) > 1 else "") + items[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell sizes, repeated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", choices=sorted(LAYOUTS), default="wide")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the register cells and the reach")
    arguments = parser.parse_args()
    layout = arguments.layout
    band_names = LAYOUTS[layout]
    bands_of_layout = tuple(band_names)

    settings = read_layout_settings(arguments.settings, layout)
    try:
        flop_pattern = settings["flop_pattern"]
        limit = float(settings["spare_flop_reach"])
    except (KeyError, ValueError):
        fail(f"{arguments.settings}: no flop_pattern or spare_flop_reach")
    sizes = read_sizes(arguments.lef)
    cells, digest, core_west = read_def(arguments.def_file, sizes)

    # spare groups
    members = defaultdict(list)
    for name, (master, x, y, *_) in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            members[(match.group(1), int(match.group(2)))].append((x, y))
    if not members:
        fail(f"{arguments.def_file}: no spare cells")
    groups = {key: (statistics.mean(x for x, y in points), statistics.mean(y for x, y in points))
              for key, points in members.items()}
    strange = sorted({band for band, index in groups} - set(bands_of_layout))
    if strange:
        fail(f"{arguments.def_file}: spare groups in bands {', '.join(strange)}, the {layout} layout has "
             f"{', '.join(bands_of_layout)}")
    counts = {band: len([key for key in groups if key[0] == band]) for band in bands_of_layout}
    # the groups follow the registers, so a lightly loaded band may hold one
    for band in bands_of_layout:
        if counts[band] < 1 or sorted(index for name, index in groups if name == band) != list(range(counts[band])):
            fail(f"{arguments.def_file}: the {band} band holds groups {sorted(index for name, index in groups if name == band)}")
    sizes_of_groups = {len(points) for points in members.values()}
    if len(sizes_of_groups) != 1:
        fail(f"{arguments.def_file}: groups of {sorted(sizes_of_groups)} cells")

    def distance(key, x, y):
        return math.hypot(groups[key][0] - x, groups[key][1] - y)

    def nearest(x, y):
        return min(groups, key=lambda key: distance(key, x, y))

    # macro rows
    macros = [(cell[3], cell[4] - sizes[cell[0]][1], cell[4]) for cell in cells.values() if MACRO.match(cell[0])]
    if not macros:
        fail(f"{arguments.def_file}: no SRAM macros")
    rows = sorted({(bottom, top) for left, bottom, top in macros})
    if len(rows) != MACRO_ROWS[layout]:
        fail(f"{arguments.def_file}: macros in {len(rows)} rows, the {layout} floorplan has {MACRO_ROWS[layout]}")
    macro_west = min(left for left, bottom, top in macros)
    if layout == "wide":
        regions = (("south band", rows[0][0]), ("south macro row", rows[0][1]), ("channel", rows[1][0]),
                   ("north macro row", rows[1][1]), ("north band", math.inf))

    def region(y):
        return next(name for name, top in regions if y < top)

    # registers' strip and logic region of the compact layout
    if layout == "compact":
        columns = sorted({left for left, bottom, top in macros})
        if len(columns) != 2:
            fail(f"{arguments.def_file}: macros in {len(columns)} columns, the compact floorplan has 2")
        logic_west = columns[0] + max(sizes[cell[0]][0] for cell in cells.values() if MACRO.match(cell[0]))
        logic_east = columns[1]
        if logic_west >= logic_east:
            fail(f"{arguments.def_file}: the macro columns at {columns[0]:.2f} and {columns[1]:.2f} um overlap")
    if layout != "wide" and core_west is None:
        fail(f"{arguments.def_file}: no ROW statements")

    def compact_region(x, y):
        if x < macro_west:
            return "registers' strip"
        if y < rows[0][0]:
            return "south band"
        if rows[0][1] <= y < rows[1][0]:
            return "lower channel"
        if rows[2][1] <= y < rows[3][0]:
            return "upper channel"
        if y >= rows[3][1]:
            return "north band"
        if logic_west <= x < logic_east:
            return "logic region"
        return "macro columns"

    # the registers' strip runs the core's height west of the macro row
    def row_region(x, y):
        if x < macro_west:
            return "registers' strip"
        if y < rows[0][0]:
            return "south band"
        if y >= rows[0][1]:
            return "north band"
        return "macro row"

    region_of = row_region if layout == "1024x64" else compact_region

    standard = {name: cell for name, cell in cells.items() if not MACRO.match(cell[0]) and not SPARE_NAME.match(name)}
    table = []
    used = set()
    for label, instance in UNITS:
        own = [cell for name, cell in standard.items() if name.startswith(instance + ".") and NAMED.match(cell[0])]
        if not own:
            fail(f"{arguments.def_file}: no cells of {instance}")
        low, high = middle([cell[1] for cell in own], SHARE)
        if layout != "wide":
            # the regions that hold at least 5% of the unit's cells, the most first
            held = defaultdict(int)
            for cell in own:
                held[region_of(cell[1], cell[2])] += 1
            placed = joined([name for name, count in sorted(held.items(), key=lambda item: -item[1])
                             if count >= len(own) * (1 - SHARE) / 2])
        else:
            south, north = (region(y) for y in middle([cell[2] for cell in own], SHARE))
            if south == north:
                placed = south
            elif (south, north) == (regions[0][0], regions[-1][0]):
                placed = "every band and macro row"
            else:
                placed = f"{south} to {north}"
            if high < macro_west:
                placed = "west of the macros, " + placed
        near = defaultdict(set)
        for cell in own:
            band, index = nearest(cell[1], cell[2])
            near[band].add(index)
            used.add((band, index))
        bands = [band for band in bands_of_layout if near[band]]
        if len(bands) == len(bands_of_layout) and len({spans(near[band]) for band in bands}) == 1:
            groups_text = f"{spans(near[bands[0]])} of each band"
        else:
            groups_text = ", ".join(f"{band_names[band]} {spans(near[band])}" for band in bands)
        table.append((label, f"``{instance}``", placed, f"{low:.0f} to {high:.0f}", groups_text))
        print(f"{instance:9} {placed:45} x {low:6.0f} to {high:6.0f}  groups {groups_text}")

    reach = max(distance(nearest(cell[1], cell[2]), cell[1], cell[2]) for cell in standard.values())

    # registers to the nearest spare flop, and the groups' area
    flops = [(cell[1], cell[2]) for name, cell in cells.items() if SPARE_NAME.match(name) and name.endswith("_flop")]
    registers = {name: cell for name, cell in standard.items() if fnmatchcase(cell[0], flop_pattern)}
    if not flops or not registers:
        fail(f"{arguments.def_file}: {len(registers)} registers of {flop_pattern} and {len(flops)} spare flops")
    farthest, register = max((min(abs(cell[1] - x) + abs(cell[2] - y) for x, y in flops), name)
                             for name, cell in registers.items())
    spare_cells = [cell for name, cell in cells.items() if SPARE_NAME.match(name)]
    group_area = sum(sizes[cell[0]][0] * sizes[cell[0]][1] for cell in spare_cells)
    flop_area = sum(sizes[cell[0]][0] * sizes[cell[0]][1] for name, cell in cells.items()
                    if SPARE_NAME.match(name) and name.endswith("_flop"))
    unused = [f"{spans(index for name, index in groups if name == band and (name, index) not in used)} of the {band_names[band]}"
              for band in bands_of_layout if any(name == band and (name, index) not in used for name, index in groups)]
    print(f"{len(groups)} groups by load and reach, " + ", ".join(f"{counts[band]} {band}" for band in bands_of_layout)
          + f"; every standard cell within {math.ceil(reach)} um of a group")
    print(f"farthest register from a spare flop {farthest:.1f} um, in x plus y between centres ({register}),"
          f" reach {limit:.0f} um; groups' area {group_area:.2f} um2, flops {flop_area:.2f} um2 of it")
    print("nearest to no unit cell: " + ("; ".join(unused) if unused else "none"))

    headings = ("Unit", "Instance", "Placed", "x (um)", "Nearest groups")
    widths = [max(len(headings[column]), max(len(row[column]) for row in table)) for column in range(len(headings))]
    border = " ".join("=" * width for width in widths)
    summary = (f"The routed layout's DEF ({len(cells):,} components, SHA-256 {digest[:12]}) holds {len(groups)} spare "
               f"groups of {sizes_of_groups.pop()} cells, "
               + joined([f"{counts[band]} in the {band_names[band]}" for band in bands_of_layout])
               + ". Each band's count follows its share of the registers, and within a band the groups stand where "
               "equal shares of them lie. A group is added wherever a register would otherwise lie more than "
               f"{limit:.0f} um from a spare flop, in x plus y between centres. ")
    if layout == "compact":
        summary += ("The middle band lies in the logic region at the height of the two middle macro rows. The "
                    f"registers' strip is the core west of the west macro column (x {core_west:.1f} to {macro_west:.1f} "
                    f"um). The logic region lies between the columns (x {logic_west:.1f} to {logic_east:.1f} um) at the "
                    "height of the macro rows, and the channels cross it. ")
        generated = ".. Generated by make compact-spare-table from the routed layout's DEF. Do not edit."
    elif layout == "1024x64":
        summary += ("The south and north bands cross the whole core. The registers' strip is the core west of the "
                    f"macro row (x {core_west:.1f} to {macro_west:.1f} um), and the middle band is the part of it "
                    "beside the row. ")
        generated = ".. Generated by make LAYOUT=1024x64 spare-table from the routed layout's DEF. Do not edit."
    else:
        generated = ".. Generated by make spare-table from the routed layout's DEF. Do not edit."
    summary += "The table places each unit by the registers, clock gates and tie cells that carry its instance name. "
    if layout != "wide":
        summary += f"It names the regions that hold at least {100 * (1 - SHARE) / 2:.0f}% of them, the most first. "
    summary += (f"The x range holds the middle {100 * SHARE:.0f}% of them, and the nearest groups are those nearest to "
                "at least one of them, centre to centre.")
    figures = (("farthest register from a spare flop", f"{farthest:.1f} um, ``{register}``"),
               ("spare groups' area", f"{group_area:,.1f} um2, of which the flops {flop_area:,.1f} um2"))
    figure_widths = [max(len("Figure"), *(len(row[0]) for row in figures)), max(len("Value"), *(len(row[1]) for row in figures))]
    figure_border = " ".join("=" * width for width in figure_widths)
    lines = [
        generated,
        "",
        *textwrap.wrap(summary, 100),
        "",
        border,
        " ".join(f"{heading:{width}}" for heading, width in zip(headings, widths)).rstrip(),
        border,
    ]
    for row in table:
        lines.append(" ".join(f"{cell:{width}}" for cell, width in zip(row, widths)).rstrip())
    lines += [border, ""]
    if unused:
        if sum(1 for key in groups if key not in used) == 1:
            closing = f"Group {joined(unused)} is nearest to none of these cells."
        else:
            closing = f"Groups {joined(unused)} are nearest to none of these cells."
    else:
        closing = "Every group is the nearest to some of these cells."
    closing += f" Every standard cell of the layout lies within {math.ceil(reach)} um of the centre of a group."
    lines += [*textwrap.wrap(closing, 100), "", figure_border,
              f"{'Figure':{figure_widths[0]}} Value", figure_border,
              *(f"{name:{figure_widths[0]}} {value}" for name, value in figures), figure_border, ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
