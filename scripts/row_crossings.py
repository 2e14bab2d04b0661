#!/usr/bin/env python3
"""Bus crossings, region loads and pins of a layout with one macro row, as rst tables."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef")
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
BUILD = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "flow_1024x64")

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh]|s?lgcp)")
FILLER = re.compile(r"sg13g2_(fill|decap)")
VERTICAL = ("Metal2", "Metal4")
CLASSES = ("data", "address", "control", "scan", "clock", "reset", "other")
HEADINGS = ("Write data and bit masks", "Addresses", "Controls", "Scan", "Clock", "Reset", "Other")
PIN_GROUPS = (
    ("channelizer", r"chan_"),
    ("detector", r"det_"),
    ("AXI4-Lite", r"s_axi_"),
    ("scan", r"scan_"),
    ("clocks", r"(axi_)?clk$"),
    ("resets", r"(axi_)?rst_n$"),
)


def fail(message):
    sys.exit(f"row crossings: {message}")


def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    halo = re.search(r"^set macro_halo ([\d.]+)", text, re.M)
    adjustments = re.search(r"^set groute_adjustments \{([^}]*)\}", text, re.M)
    if not halo or not adjustments:
        fail(f"{path}: no macro_halo or groute_adjustments")
    words = adjustments.group(1).split()
    derates = {words[index]: float(words[index + 1]) for index in range(0, len(words) - 1, 2)}
    for layer in VERTICAL:
        if layer not in derates:
            fail(f"{path}: groute_adjustments has no {layer}")
    return float(halo.group(1)), derates


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(error)
        name = macro = pin = site = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = float(words[3])
            elif site and words[0] == "END":
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                name, pin = words[1], None
                macro = masters[name] = {"size": None, "block": False, "outputs": set(), "pin_y": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif pin and words[0] == "RECT" and pin not in macro["pin_y"]:
                macro["pin_y"][pin] = (float(words[2]) + float(words[4])) / 2
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [name]:
                macro = None
    for name, macro in masters.items():
        if macro["size"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return masters, sites


def point(words, index):
    close = words.index(")", index)
    return words[index + 1:close], close + 1


def read_wiring(words, start, segments):
    index, layer, last = start, None, None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, last = words[index + 1], None
            index += 2
        elif word == "(":
            before = words[index - 1]
            values, index = point(words, index)
            if before == "RECT":
                continue
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last and before != "VIRTUAL" and x == last[0] and y != last[1]:
                segments.append((layer, x, min(y, last[1]), max(y, last[1])))
            last = (x, y)
        else:
            index += 1


def location(words, path):
    place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
    if not place:
        fail(f"{path}: {words[1]} is not placed")
    at = place[0] + 2
    return int(words[at]), int(words[at + 1]), words[at + 3]


def read_statement(design, section, words, path):
    if section == "COMPONENTS":
        design["components"][words[1]] = (words[2], *location(words, path))
    elif section == "PINS":
        x, y, orientation = location(words, path)
        layer = words.index("LAYER")
        low, high = words[layer + 3:layer + 5], words[layer + 7:layer + 9]
        offset = [(int(a) + int(b)) / 2 for a, b in zip(low, high)]
        if offset != [0, 0] and orientation != "N":
            fail(f"{path}: pin {words[1]} has an offset shape in orientation {orientation}")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        design["pins"][words[1]] = (words[words.index("NET") + 1], words[layer + 1],
                                    x + offset[0], y + offset[1], direction)
    elif section == "NETS":
        connections, index = [], 2
        while index < len(words) and words[index] == "(":
            values, index = point(words, index)
            connections.append((values[0], values[1]))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        segments = []
        read_wiring(words, index, segments)
        design["nets"][words[1]] = (use, connections, segments)


def read_def(path, with_nets):
    try:
        lines = open(path)
    except OSError as error:
        fail(error)
    design = {"units": None, "die": None, "rows": [], "tracks": {}, "components": {}, "pins": {}, "nets": {}}
    declared, section, statement = {}, None, []
    try:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = (int(words[6]), int(words[7]))
                elif words[0] == "ROW":
                    if words[9] != "1":
                        fail(f"{path}, line {number}: row {words[1]} is more than one row high")
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] == "TRACKS" and words[1] == "X":
                    design["tracks"][words[-2]] = int(words[6])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "SPECIALNETS" or (section == "NETS" and not with_nets):
                continue
            statement += words
            if words[-1] == ";":
                read_statement(design, section, statement, path)
                statement = []
    except (ValueError, IndexError):
        fail(f"{path}, line {number}: cannot read {section or words[0]}")
    except UnicodeDecodeError:
        fail(f"{path}: not a text file")
    for name in ("COMPONENTS", "PINS") + (("NETS",) if with_nets else ()):
        found = len(design[name.lower()])
        if name not in declared or declared[name] != found:
            fail(f"{path}: {name} declares {declared.get(name)} but holds {found}")
    if design["units"] is None or design["die"] is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return design


def macro_row(design, masters, path):
    units = design["units"]
    for name, (master, *_) in design["components"].items():
        if master not in masters:
            fail(f"{path}: {name} is a {master}, which no LEF holds")
    macros = sorted((x, y, orientation, masters[master]["size"], name)
                    for name, (master, x, y, orientation) in design["components"].items()
                    if masters[master]["block"])
    if len(macros) != 4 or len({(y, size) for x, y, orientation, size, name in macros}) != 1:
        fail(f"{path}: {len(macros)} macros, not one row of 4")
    width, height = macros[0][3]
    columns = [x / units for x, *_ in macros]
    for west, east in zip(columns, columns[1:]):
        if east < west + width:
            fail(f"{path}: macros at x {west:.2f} and {east:.2f} overlap")
    return {"x": columns, "y": macros[0][1] / units, "width": width, "height": height,
            "orientation": {name: orientation for *_, orientation, size, name in macros}}


def centre(master, x, y, orientation, units):
    width, height = master["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip()
    return "\n".join([border, line(header), border] + [line(row) for row in rows] + [border])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="routed", default=os.path.join(BUILD, "final.def"))
    parser.add_argument("--start-def", default=os.path.join(BUILD, "4_place.def"))
    parser.add_argument("--lef", action="append", help="by default the kit's standard cells and 1024x64 SRAM")
    parser.add_argument("--settings", default=SETTINGS)
    arguments = parser.parse_args()

    halo, derates = read_settings(arguments.settings)
    masters, sites = read_lef(arguments.lef or [STDCELL_LEF, SRAM_LEF])
    routed = read_def(arguments.routed, True)
    row = macro_row(routed, masters, arguments.routed)
    start = read_def(arguments.start_def, False)
    start_row = macro_row(start, masters, arguments.start_def)
    if (start_row["x"], start_row["y"]) != (row["x"], row["y"]):
        fail(f"{arguments.start_def}: the macros stand elsewhere than in {arguments.routed}")
    units = routed["units"]
    die_width, die_height = (value / units for value in routed["die"])
    components = routed["components"]
    top, bottom = row["y"] + row["height"] + halo, row["y"] - halo
    middle = row["y"] + row["height"] / 2

    # connectivity
    pin_net, drivers, loads = {}, {}, defaultdict(list)
    for net, (use, connections, segments) in routed["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in routed["pins"]:
                    fail(f"{arguments.routed}: net {net} connects pin {pin}, which is no block pin")
                output = routed["pins"][pin][4] == "INPUT"
            elif inst not in components:
                fail(f"{arguments.routed}: net {net} connects {inst}, which is no component")
            else:
                output = pin in masters[components[inst][0]]["outputs"]
            pin_net[inst, pin] = net
            if output:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def side(inst, pin):
        if inst == "PIN":
            y = routed["pins"][pin][3] / units
        else:
            master = masters[components[inst][0]]
            if master["block"]:
                if pin not in master["pin_y"]:
                    fail(f"{components[inst][0]} has no pin {pin} in the LEF")
                low_pin = master["pin_y"][pin] < master["size"][1] / 2
                return "south" if low_pin == (row["orientation"][inst] in ("N", "FN")) else "north"
            y = centre(master, *components[inst][1:], units)[1]
        return "north" if y > top else "south" if y < bottom else None

    def group(inst, pin):
        name = inst.replace("\\", "")
        if inst == "PIN":
            return "scan" if pin.startswith("scan_") else "reset" if pin.endswith("rst_n") else "other"
        if pin in ("SCD", "SCE"):
            return "scan"
        if pin in ("CLK", "A_CLK"):
            return "clock"
        if pin == "RESET_B" or "rst_sync" in name:
            return "reset"
        if re.search(r"\.bank_(data|half)\b", name) or pin.startswith(("A_DIN", "A_BM")):
            return "data"
        if ".bank_addr" in name or pin.startswith("A_ADDR"):
            return "address"
        return "control" if name.startswith("u_ct.") else "other"

    def ends(net_loads):
        found, seen, todo = set(), set(), list(net_loads)
        while todo:
            inst, pin = todo.pop()
            master = None if inst == "PIN" else masters[components[inst][0]]
            if master is None or master["block"] or SEQUENTIAL.match(components[inst][0]):
                found.add(group(inst, pin))
                continue
            for output in master["outputs"]:
                net = pin_net.get((inst, output))
                if net and net not in seen:
                    seen.add(net)
                    todo += loads[net]
        return found

    def source(net):
        driver = drivers.get(net)
        while driver and driver[0] != "PIN" and REPEATER.match(components[driver[0]][0]):
            driver = drivers.get(pin_net.get((driver[0], "A")))
        return driver

    def classify(net, use, far_loads):
        reached = ends(far_loads)
        driver = source(net)
        tied = driver and driver[0] != "PIN" and components[driver[0]][0].startswith("sg13g2_tie")
        if use == "CLOCK" or reached == {"clock"}:
            return "clock"
        if reached == {"scan"}:
            return "scan"
        reached -= {"scan"}
        if tied:
            return "other"
        if reached == {"reset"}:
            return "reset"
        if reached in ({"data"}, {"address"}):
            return reached.pop()
        if "control" in reached:
            return "control"
        return "control" if driver and driver[0].startswith("u_ct.") else "other"

    # places across the row
    columns, width = row["x"], row["width"]
    places = [("west of the row", 0.0, columns[0])]
    places += [(f"gap {index + 1}, banks {index}-{index + 1}", columns[index] + width, columns[index + 1])
               for index in range(3)]
    places += [("east of the row", columns[3] + width, die_width)]

    def place_of(x):
        for name, west, east in places:
            if west < x < east:
                return name
        return "over a macro"

    if not any(segments for use, connections, segments in routed["nets"].values()):
        fail(f"{arguments.routed}: the nets hold no routed wiring")
    crossing = {}
    layers = Counter()
    for net, (use, connections, segments) in routed["nets"].items():
        if use not in ("SIGNAL", "CLOCK"):
            continue
        if not {"north", "south"} <= {side(*connection) for connection in connections}:
            continue
        over = {(layer, x / units) for layer, x, low, high in segments
                if layer in VERTICAL and low / units < middle < high / units}
        if not over:
            fail(f"{arguments.routed}: net {net} has pins on both sides of the row but no vertical wire across it")
        near = side(*drivers[net]) if net in drivers else None
        far = [load for load in loads[net] if side(*load) in ("north", "south") and side(*load) != near]
        crossing[net] = (classify(net, use, far), {place_of(x) for layer, x in over})
        layers.update(layer for layer, x in over)

    pitch = {layer: routed["tracks"].get(layer) for layer in VERTICAL}
    if None in pitch.values():
        fail(f"{arguments.routed}: no TRACKS X for {' or '.join(VERTICAL)}")
    table = []
    totals = Counter()
    capacity = {}
    for name, west, east in places + [("over a macro", 0.0, 4 * width)]:
        counts = Counter(kind for kind, where in crossing.values() if name in where)
        totals.update(counts)
        row_text = [name, f"{east - west:.2f}"] + [counts[kind] for kind in CLASSES] + [sum(counts.values())]
        if name == "over a macro":
            table.append(row_text + ["blocked", ""])
            continue
        tracks = [int((east - west) * units // pitch[layer]) for layer in VERTICAL]
        derated = [int(count * (1 - derates[layer])) for count, layer in zip(tracks, VERTICAL)]
        capacity[name] = (sum(counts.values()), sum(derated))
        table.append(row_text + [f"{tracks[0]} / {tracks[1]}", f"{derated[0]} / {derated[1]}"])
    table.append(["all places", ""] + [totals[kind] for kind in CLASSES] + [sum(totals.values()), "", ""])
    print("Crossings of the macro row, nets with pins north and south of it, by the place of each vertical wire")
    print()
    print(rst_table(["Place", "Width (um)", *HEADINGS, "Total", "Tracks M2 / M4", "Derated M2 / M4"], table))
    print()

    # region loads
    strip_east = columns[0] - halo

    def region(x, y):
        return "registers' strip" if x < strip_east else "north band" if y >= middle else "south band"

    def beside(x, y):
        return x < strip_east and bottom < y < top

    regions = ["north band", "south band", "registers' strip", "registers' strip, beside the row"]
    rows_area = Counter()
    for site, x, y, length in routed["rows"]:
        x, y, length, height = x / units, y / units, length / units, sites.get(site)
        if height is None:
            fail(f"{arguments.routed}: row site {site} is in no LEF")
        west = max(0.0, min(length, strip_east - x))
        rows_area["registers' strip"] += west * height
        rows_area["registers' strip, beside the row"] += west * height if beside(x, y + height / 2) else 0.0
        rows_area[region(strip_east, y + height / 2)] += (length - west) * height
    loads_area = {}
    for label, design in (("start", start), ("routed", routed)):
        area = Counter()
        for name, (master, x, y, orientation) in design["components"].items():
            cell = masters[master]
            if cell["block"] or FILLER.match(master):
                continue
            place = centre(cell, x, y, orientation, units)
            area[region(*place)] += cell["size"][0] * cell["size"][1]
            area["registers' strip, beside the row"] += cell["size"][0] * cell["size"][1] if beside(*place) else 0.0
        loads_area[label] = area
    def total(area):
        return sum(area[name] for name in regions[:3])

    table = []
    for name in regions + ["all rows"]:
        rows = total(rows_area) if name == "all rows" else rows_area[name]
        start_area, routed_area = (total(area) if name == "all rows" else area[name]
                                   for area in (loads_area["start"], loads_area["routed"]))
        table.append([name, f"{rows:,.0f}", f"{start_area:,.0f}", f"{100 * start_area / rows:.1f}%",
                      f"{routed_area:,.0f}", f"{100 * routed_area / rows:.1f}%"])
    print(f"Region loads, standard cells by centre without fill and decap, registers' strip west of x {strip_east:.2f} um")
    print()
    print(rst_table(["Region", "Rows (um2)", "Start (um2)", "Start", "Routed (um2)", "Routed"], table))
    print()

    # pins
    table = []
    grouped = set()
    for label, pattern in PIN_GROUPS:
        members = [(name, pin) for name, pin in routed["pins"].items() if re.match(pattern, name)]
        if not members:
            fail(f"{arguments.routed}: no {label} pins")
        grouped.update(name for name, pin in members)
        edges, layers_used, along = set(), set(), []
        for name, (net, layer, x, y, direction) in members:
            x, y = x / units, y / units
            edge = min((x, "west"), (die_width - x, "east"), (y, "south"), (die_height - y, "north"))[1]
            edges.add(edge)
            layers_used.add(layer)
            along.append(x if edge in ("north", "south") else y)
        along.sort()
        axis = "x" if edges <= {"north", "south"} else "y"
        span = f"{axis} {along[0]:.2f}" + (f" to {along[-1]:.2f}" if len(along) > 1 else "")
        pitch_text = f"{(along[-1] - along[0]) / (len(along) - 1):.2f}" if len(along) > 1 else ""
        table.append([label, len(members), ", ".join(sorted(edges)), ", ".join(sorted(layers_used)), span, pitch_text])
    print("Block pins, span between the first and last pin centres")
    print()
    print(rst_table(["Pins", "Count", "Edge", "Layer", "Span (um)", "Mean pitch (um)"], table))
    print()

    # summary
    repeated = sum(1 for kind, where in crossing.values() if len(where) > 1)
    over = sum(1 for kind, where in crossing.values() if "over a macro" in where)
    busiest = max(capacity, key=lambda name: capacity[name][0] / capacity[name][1])
    loose = sorted(name for name, (net, *_) in routed["pins"].items() if name not in grouped and net not in ("VDD", "VSS"))
    print(f"{len(crossing)} nets have pins north of y {top:.2f} um and south of y {bottom:.2f} um, "
          f"{repeated} of them cross the row in more than one place and {over} over a macro.")
    print("Their wires across the row's middle: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())) + ".")
    print(f"The busiest place, {busiest}, carries {capacity[busiest][0]} nets on {capacity[busiest][1]} derated tracks "
          f"({100 * capacity[busiest][0] / capacity[busiest][1]:.0f}%).")
    print(f"Derates from {os.path.relpath(arguments.settings)}: " + ", ".join(f"{layer} {derates[layer]:.0%}" for layer in VERTICAL) + ".")
    if loose:
        print(f"{len(loose)} signal pins are in no group, the first {loose[0]}.")
    if over:
        fail(f"{over} of the crossing nets run over a macro")


if __name__ == "__main__":
    main()
