#!/usr/bin/env python3
"""Metal and base-layer density of a GDS without fill, as an rst table.

Runs under the KLayout Python module. Layers, fill datatypes and slits are
taken as in the kit's density deck, and the minima come from the kit's rule
values. A layer with no shapes stops the run unless it is named with --empty.
"""
import argparse
import json
import sys
import textwrap

import klayout.db as db

# name, drawing and filler layers, slit layer, global rule, window rule or None
LAYERS = (
    ("Activ", ((1, 0), (1, 20), (1, 22)), None, "AFil_g", ("AFil_g2", "AFil_g_w")),
    ("GatPoly", ((5, 0), (5, 22)), None, "GFil_g", None),
    ("Metal1", ((8, 0), (8, 22)), (8, 24), "M1_j", ("MFil_h", "MFil_h_w")),
    ("Metal2", ((10, 0), (10, 22)), (10, 24), "Mn_j", ("MFil_h", "MFil_h_w")),
    ("Metal3", ((30, 0), (30, 22)), (30, 24), "Mn_j", ("MFil_h", "MFil_h_w")),
    ("Metal4", ((50, 0), (50, 22)), (50, 24), "Mn_j", ("MFil_h", "MFil_h_w")),
    ("Metal5", ((67, 0), (67, 22)), (67, 24), "Mn_j", ("MFil_h", "MFil_h_w")),
    ("TopMetal1", ((126, 0), (126, 22)), (126, 24), "TM1_c", None),
    ("TopMetal2", ((134, 0), (134, 22)), (134, 24), "TM2_c", None),
)
PR_BOUNDARY = (189, 0)


def fail(message):
    sys.exit(f"density table: {message}")


def region(layout, cell, layers):
    shapes = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(cell.begin_shapes_rec(index))
    return shapes


def has_shapes(layout, cell, layers):
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None and not cell.begin_shapes_rec(index).at_end():
            return True
    return False


def positions(low, high, size, step):
    # the deck's grid from the lower left, plus a last window flush with the far edge
    count = max(1, 1 + int((high - low - size) // step))
    starts = [low + index * step for index in range(count)]
    if high > starts[-1] + size:
        starts.append(max(low, high - size))
    return starts


def windows(chip, size, step):
    return [db.Box(x, y, min(x + size, chip.right), min(y + size, chip.top))
            for y in positions(chip.bottom, chip.top, size, step)
            for x in positions(chip.left, chip.right, size, step)]


def percent(ratio):
    return f"{100 * ratio:.2f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", required=True, help="the kit's rule values (sg13g2_tech_default.json)")
    parser.add_argument("--empty", action="append", default=[], help="a layer the block leaves free")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    known = {layer[0] for layer in LAYERS}
    for name in arguments.empty:
        if name not in known:
            fail(f"--empty {name}: no such layer")
    try:
        with open(arguments.rules) as handle:
            rules = json.load(handle)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{arguments.rules}: {error}")

    def rule(key):
        if key not in rules:
            fail(f"{arguments.rules}: no rule {key}")
        return float(rules[key])

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds}: {error}")
    cell = layout.cell(arguments.top)
    if cell is None:
        fail(f"{arguments.gds}: no cell {arguments.top}")

    # chip area as the deck takes it
    boundary = region(layout, cell, [PR_BOUNDARY])
    if boundary.is_empty():
        boundary = db.Region(cell.bbox())
    chip = boundary.bbox()
    chip_area = boundary.area()
    if chip_area <= 0:
        fail(f"{arguments.gds}: {arguments.top} is empty")
    dbu = layout.dbu

    # every rule and layer present before the long part
    for name, drawing, slit, global_rule, window_rule in LAYERS:
        for key in (global_rule, *(window_rule or ())):
            rule(key)
        present = has_shapes(layout, cell, drawing)
        if name in arguments.empty and present:
            fail(f"{name} is named empty but has shapes in {arguments.gds}")
        if name not in arguments.empty and not present:
            fail(f"{name}: no shapes in {arguments.gds}")

    rows = []
    local = []
    for name, drawing, slit, global_rule, window_rule in LAYERS:
        shapes = region(layout, cell, drawing)
        if slit:
            shapes -= region(layout, cell, [slit])
        shapes.merge()
        area = shapes.area()
        if not area and name not in arguments.empty:
            fail(f"{name}: nothing left of the layer once its slits are taken out")
        minimum = rule(global_rule)
        rows.append((name, area / chip_area, minimum))
        print(f"{name:10} {percent(area / chip_area):>7}  minimum {percent(minimum)}")

        if window_rule:
            window_minimum = rule(window_rule[0])
            size = round(rule(window_rule[1]) / dbu)
            ratios = []
            for window in windows(chip, size, size // 2):
                ratios.append(shapes.area(window) / (boundary & db.Region(window)).area())
            low = sum(1 for ratio in ratios if ratio < window_minimum)
            local.append((name, min(ratios), low, len(ratios), window_minimum, size * dbu))
            print(f"{name:10} windows: lowest {percent(min(ratios))}, {low} of {len(ratios)} below {percent(window_minimum)}")

    width = max(len("Layer"), max(len(row[0]) for row in rows))
    lines = [
        ".. Generated by make density-table from the routed layout's GDS. Do not edit.",
        "",
        f"Each layer is measured over the die of {chip.width() * dbu:.1f} by {chip.height() * dbu:.1f} um with its fill",
        "datatype and less its slits, as the kit's density deck measures it.",
        "",
    ]
    border = f"{'=' * width} {'=' * 16} {'=' * 13}"
    lines += [border, f"{'Layer':{width}} {'Block, no fill':16} Kit minimum", border]
    for name, ratio, minimum in rows:
        lines.append(f"{name:{width}} {percent(ratio):16} {100 * minimum:g}%")
    lines += [border, ""]

    for size in sorted({entry[5] for entry in local}):
        names = [entry[0] for entry in local if entry[5] == size]
        text = (f"The kit's local minimum applies to every window of {size:g} by {size:g} um on {', '.join(names[:-1])} "
                f"and {names[-1]}. The windows step by {size / 2:g} um, and the last window of each row and column is "
                "flush with the die edge.")
        lines += [*textwrap.wrap(text, 100), ""]
    border = f"{'=' * width} {'=' * 16} {'=' * 18} {'=' * 13}"
    lines += [border, f"{'Layer':{width}} {'Lowest window':16} {'Windows below':18} Kit minimum", border]
    for name, lowest, low, count, minimum, size in local:
        lines.append(f"{name:{width}} {percent(lowest):16} {f'{low} of {count}':18} {100 * minimum:g}%")
    lines += [border, ""]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
