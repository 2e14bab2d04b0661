import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
def_file, out_dir = sys.argv[1], sys.argv[2]

units = {
    "u_ingest": "#1f63c6",
    "u_az": "#f08c00",
    "u_ct": "#2f9e44",
    "u_el": "#d6336c",
    "u_out": "#7048e8",
    "u_regs": "#8d5524",
    "u_cfg": "#15aabf",
}
other_colour = "#6c6c6c"
fill_colour = "#e4e4e4"
macro_colour = "#202020"
wire_colours = {"Metal4": "#1864ab", "Metal5": "#e03131"}

# Synthesis flattens the units, so most gates (_123_) and the repair buffers lose the unit prefix.
# They take the unit most of their neighbours have, through signal nets of modest fanout.
inferred = re.compile(r"_\d+_$|rebuffer\d+$|fanout\d+$|load_slew\d+$")
max_fanout = 32

# Clock nets are those marked USE CLOCK, and any other net on a clock pin of a flop, clock gate or SRAM.
# The trunk nets are the clock nets routed under the trunk's non-default rule.
clock_pins = ("CLK", "GCLK", "A_CLK")
trunk_nets = set()

# die and nets from the DEF text
clock_nets = set()
net_cells = []
with open(def_file) as stream:
    inside = False
    statement = []
    for line in stream:
        if line.startswith("DIEAREA"):
            corners = [int(number) for number in re.findall(r"-?\d+", line)]
            die = db.Box(min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        name = text.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
        if "+ NONDEFAULTRULE" in text:
            trunk_nets.add(name)
        if "+ USE CLOCK" in text or any(pin in clock_pins for cell, pin in pins):
            clock_nets.add(name)
            continue
        cells = [cell for cell, pin in pins if cell != "PIN"]
        if 2 <= len(cells) <= max_fanout:
            net_cells.append(cells)

# unit of every cell
unit_of = {}
neighbours = {}
for cells in net_cells:
    for cell in cells:
        first = cell.split(".")[0]
        if first in units:
            unit_of[cell] = first
        elif inferred.match(cell):
            neighbours.setdefault(cell, []).extend(cells)

changed = True
while changed:
    votes = {}
    for cell, around in neighbours.items():
        if cell not in unit_of:
            counts = Counter(unit_of[other] for other in around if other in unit_of)
            if counts:
                votes[cell] = counts.most_common(1)[0][0]
    unit_of.update(votes)
    changed = bool(votes)

# layout through the LEF views, with instance and net names as properties
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
                     "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef")]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.produce_lef_pins = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_pins = False
config.produce_labels = False
config.produce_fills = False
config.produce_blockages = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.instance_property_name = 1
config.net_property_name = 1

source = db.Layout()
source.read(def_file, options)
source_top = source.top_cell()
dbu = source.dbu

# boxes by group
groups = {name: db.Region() for name in list(units) + ["other", "fill"]}
macros = []
for instance in source_top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    master = instance.cell.name
    box = instance.bbox()
    if master.startswith("RM_IHPSG13"):
        bank = re.search(r"g_bank\\?\[(\d+)", name)
        macros.append((box, "bank %s" % bank.group(1) if bank else ""))
    elif master.startswith(("sg13g2_fill", "sg13g2_decap")):
        groups["fill"].insert(box)
    else:
        unit = name.split(".")[0]
        groups[unit if unit in units else unit_of.get(name, "other")].insert(box)

wires = {layer: db.Region() for layer in wire_colours}
for layer_index in source.layer_indexes():
    layer = source.get_info(layer_index).name
    if layer in wires:
        for shape in source_top.shapes(layer_index).each():
            if shape.property(1) in trunk_nets:
                wires[layer].insert(shape.polygon)

# one picture, legend below the die
width = 1600
margin = 8
legend_height = 60
target = db.DBox(die.left * dbu - margin, die.bottom * dbu - legend_height - margin,
                 die.right * dbu + margin, die.top * dbu + margin)
height = int(round(width * target.height() / target.width()))
pixel = target.width() / width


def label_text(text, x, y, centred=False):
    label = db.DText(text, db.DTrans(x, y))
    label.valign = db.VAlign.VAlignCenter
    if centred:
        label.halign = db.HAlign.HAlignCenter
    return label


def picture(name, layers, labels):
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-font-size", "2")
    view.show_layout(layout, False)

    swatch = 14 * pixel
    x = die.left * dbu
    y = die.bottom * dbu - legend_height / 2
    texts = top.shapes(layout.layer(db.LayerInfo(100, 0)))
    for number, (label, colour, shapes, solid, line) in enumerate(layers, 1):
        index = layout.layer(db.LayerInfo(number, 0))
        top.shapes(index).insert(shapes)
        if label:
            top.shapes(index).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            texts.insert(label_text(label, x + swatch + 5 * pixel, y))
            x += swatch + (5 + 10 * len(label) + 30) * pixel
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if solid else 1
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    for label, box in labels:
        center = box.center()
        texts.insert(label_text(label, center.x * dbu, center.y * dbu, centred=True))
    # a white frame hides the origin dot of every text
    properties = lay.LayerPropertiesNode()
    properties.source = "100/0"
    properties.frame_color = 0xffffff
    view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    path = os.path.join(out_dir, name)
    view.save_image_with_options(path, width, height, 1, 1, 0, target, False)
    print("pictures: %s, %d x %d pixels, %d bytes" % (path, width, height, os.path.getsize(path)))


die_region = db.Region(die)
macro_region = db.Region([box for box, label in macros])
bank_labels = [(label, box) for box, label in macros]

# cells by unit, without supply straps and rails
layers = [("", fill_colour, groups["fill"], True, 1)]
layers += [(unit, colour, groups[unit], True, 1) for unit, colour in units.items()]
layers += [("other", other_colour, groups["other"], True, 1),
           ("", macro_colour, die_region, False, 1),
           ("SRAM", macro_colour, macro_region, False, 2)]
picture("floorplan.png", layers, bank_labels)

# clock trunk on Metal4 and Metal5
layers = [("", macro_colour, die_region, False, 1),
          ("SRAM", "#909090", macro_region, False, 1)]
for layer, colour in wire_colours.items():
    length = wires[layer].merged().perimeter() * dbu / 2000
    layers.append(("trunk %s, %.1f mm" % (layer, length), colour, wires[layer], True, 1))
picture("clock.png", layers, bank_labels)
print("pictures: %d clock nets, %d of them trunk, %d cells by unit" % (len(clock_nets), len(trunk_nets), len(unit_of)))
