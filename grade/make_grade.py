#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
import tomllib

DATA_TRANSITION = 1.0
CLOCK_TRANSITION = 0.4
OCV = 0.05
AGING = 0.04
TRUNK_LAYERS = ("Metal4", "Metal5")
ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}


class GradeError(Exception):
    pass


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    library = {"file": path, "time_unit": None, "default_max_transition": None,
               "default_max_fanout": None, "pins": []}
    token = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;"{}]*?)\s*;')
    stack = []
    groups = 0
    for match in token.finditer(text):
        if match.group(1):
            groups += 1
            stack.append({"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}})
        elif match.group(0) == "}":
            if not stack:
                raise GradeError(f"{path}: unbalanced braces")
            group = stack.pop()
            cells = [item["name"] for item in stack if item["kind"] == "cell"]
            if group["kind"] in ("pin", "bus") and cells and "max_transition" in group["attrs"]:
                library["pins"].append({
                    "cell": cells[-1],
                    "pin": group["name"],
                    "limit": float(group["attrs"]["max_transition"]),
                    "clock": group["attrs"].get("clock") == "true",
                })
        else:
            name = match.group(3)
            value = match.group(4).strip().strip('"')
            if stack:
                stack[-1]["attrs"][name] = value
            if len(stack) == 1 and name in ("time_unit", "default_max_transition", "default_max_fanout"):
                library[name] = value if name == "time_unit" else float(value)
    if stack or groups != text.count("{"):
        raise GradeError(f"{path}: {text.count('{') - groups} groups not parsed")
    if library["time_unit"] != "1ns":
        raise GradeError(f"{path}: time unit {library['time_unit']}, expected 1ns")
    return library


def read_layer(lef, name):
    block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", lef, flags=re.S | re.M)
    if not block:
        raise GradeError(f"technology LEF has no layer {name}")
    body = block.group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, flags=re.M).group(1))
    plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, flags=re.M)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, flags=re.S)
    rows = []
    if table:
        for row in table.group(1).split("WIDTH")[1:]:
            values = [float(value) for value in row.split()]
            rows.append((values[0], values[1:]))
    if plain:
        spacing = float(plain.group(1))
    elif rows:
        spacing = rows[0][1][0]
    else:
        raise GradeError(f"technology LEF gives no spacing for {name}")
    return {"width": width, "spacing": spacing, "rows": rows}


def on_grid(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def main():
    kit_root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description="Write the long-life grade from the installed PDK.")
    parser.add_argument("--out", default="build/grade")
    parser.add_argument("--limits", default="signoff/dorado_bf.limits.toml")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--stdcell-libs", default=os.path.join(kit_root, "sg13g2_stdcell", "lib"))
    parser.add_argument("--sram-libs", default=os.path.join(kit_root, "sg13g2_sram", "lib"))
    parser.add_argument("--tech-lef", default=os.path.join(kit_root, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--skip-kit-limits", action="store_true",
                        help="take the grade's transition limits as they stand, for the self-test only")
    args = parser.parse_args()

    # corners and macros
    with open(args.limits, "rb") as stream:
        corners = [corner["name"] for corner in tomllib.load(stream).get("corner", [])]
    macros = set()
    for path in sorted(glob.glob(os.path.join(args.rtl, "*.sv"))):
        with open(path) as stream:
            macros.update(re.findall(r"\b(RM_IHPSG13_\w+)\s+\w+\s*\(", stream.read()))
    if not corners or not macros:
        raise GradeError(f"no corners in {args.limits} or no SRAM in {args.rtl}")

    # liberty views
    libraries = []
    for corner in corners:
        libraries.append(read_liberty(os.path.join(args.stdcell_libs, f"sg13g2_stdcell_{corner}.lib")))
        prefix = "_".join(corner.split("_")[:2])
        for macro in sorted(macros):
            views = glob.glob(os.path.join(args.sram_libs, f"{macro}_{prefix}_*.lib"))
            if len(views) != 1:
                raise GradeError(f"{macro}: expected one {prefix} view, found {len(views)}")
            libraries.append(read_liberty(views[0]))

    # transition and fanout limits
    defaults = [(lib["default_max_transition"], lib["file"]) for lib in libraries if lib["default_max_transition"]]
    fanouts = [lib["default_max_fanout"] for lib in libraries if lib["default_max_fanout"]]
    if not defaults or not fanouts:
        raise GradeError("the kit gives no default transition or fanout limit")
    data = DATA_TRANSITION
    clock = CLOCK_TRANSITION
    if not args.skip_kit_limits:
        data = min([data] + [value for value, _ in defaults])
        clock = min([clock] + [value for value, _ in defaults])
    fanout = int(min(fanouts))
    for value, scope in ((data, "data"), (clock, "clock")):
        for kit_value, path in defaults:
            if value > kit_value:
                raise GradeError(f"{scope} limit {value} ns would loosen default_max_transition {kit_value} ns of {path}")

    # clock trunk rule
    with open(args.tech_lef) as stream:
        lef = stream.read()
    grid = float(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", lef).group(1))
    rule = {}
    for name in re.findall(r"^LAYER (\S+)\s*$\s*TYPE\s+ROUTING\s*;", lef, flags=re.M):
        layer = read_layer(lef, name)
        width = layer["width"]
        spacing = layer["spacing"]
        if name in TRUNK_LAYERS:
            width = on_grid(2 * width, grid)
            needed = [values[-1] for row_width, values in layer["rows"] if row_width <= width]
            spacing = on_grid(max([2 * spacing] + needed), grid)
        rule[name] = {"min_width": layer["width"], "min_spacing": layer["spacing"], "width": width, "spacing": spacing}
    if any(name not in rule for name in TRUNK_LAYERS):
        raise GradeError(f"technology LEF lacks one of the routing layers {TRUNK_LAYERS}")

    slow_late = round((1 + OCV) * (1 + AGING), 4)
    eol_clock = slow_late
    late = {"slow": slow_late, "typical": 1 + OCV, "fast": 1 + OCV}
    corner_roles = {corner: ROLES[corner.split("_")[0]] for corner in corners}
    tight_pins = sorted({(lib["file"], pin["cell"], pin["pin"], pin["limit"], pin["clock"])
                         for lib in libraries for pin in lib["pins"]
                         if pin["limit"] < (clock if pin["clock"] else data)})

    os.makedirs(args.out, exist_ok=True)
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    corner_map = " ".join(f"{corner} {role}" for corner, role in corner_roles.items())
    late_map = " ".join(f"{role} {value}" for role, value in late.items())
    with open(os.path.join(args.out, "grade.tcl"), "w") as stream:
        stream.write(f"""\
# a session without a corner (synthesis, multi-corner flow steps) takes the slow set, the tightest at every corner
set grade_role slow
if {{[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""}} {{
  set grade_role $::env(SIGNOFF_ROLE)
}} elseif {{[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""}} {{
  set grade_role $::env(SIGNOFF_CORNER)
  foreach {{grade_corner grade_corner_role}} {{{corner_map}}} {{
    if {{$grade_role eq $grade_corner}} {{
      set grade_role $grade_corner_role
    }}
  }}
}}
if {{$grade_role ni {{slow typical fast}}}} {{
  error "grade: unknown corner $grade_role"
}}
if {{![llength [all_clocks]]}} {{
  error "grade: source it after the clocks are created"
}}

# on-chip variation and aging
set_timing_derate -early -cell_delay {1 - OCV}
set_timing_derate -early -net_delay {1 - OCV}
set_timing_derate -late -net_delay {1 + OCV}
set_timing_derate -late -cell_delay [dict get {{{late_map}}} $grade_role]

# hold pairs the early data path with the late capture clock, so aging goes on late clock cells at every corner
set_timing_derate -late -clock -cell_delay {eol_clock}

# transition limits
# The timer may not hold -clock_path limits on propagated clocks, so make clock-transition checks every clock
# network pin against the clock limit at each corner and mode.
set ::grade_clock_transition {clock}
set_max_transition {data} [current_design]
set_max_transition -clock_path $::grade_clock_transition [all_clocks]

# the kit's fanout limit, which this extends to the input ports
set_max_fanout {fanout} [current_design]
""")

    widths = " ".join(f"{name} {values['width']}" for name, values in rule.items())
    spacings = " ".join(f"{name} {values['spacing']}" for name, values in rule.items())
    with open(os.path.join(args.out, "clock_ndr.tcl"), "w") as stream:
        stream.write(f"""\
# trunk layers at twice the minimum width and spacing, the others at their minimum for pin access
set ::clock_trunk_rule clock_trunk
set ::clock_trunk_layers {{{" ".join(TRUNK_LAYERS)}}}
set ::clock_trunk_width {{{widths}}}
set ::clock_trunk_spacing {{{spacings}}}
source {os.path.join(repository, "grade", "clock_trunk.tcl")}

if {{[[ord::get_db_block] findNonDefaultRule $::clock_trunk_rule] eq "NULL"}} {{
  create_ndr -name $::clock_trunk_rule -width $::clock_trunk_width -spacing $::clock_trunk_spacing
}}
set_routing_layers -clock {TRUNK_LAYERS[0]}-{TRUNK_LAYERS[-1]}
""")

    with open(os.path.join(args.out, "grade.txt"), "w") as stream:
        stream.write("Long-life grade\n\n")
        stream.write(f"Data transition limit  {data} ns (grade {DATA_TRANSITION} ns, tightest library default "
                     f"{min(value for value, _ in defaults)} ns)\n")
        stream.write(f"Clock transition limit {clock} ns (grade {CLOCK_TRANSITION} ns)\n")
        stream.write(f"Fanout limit           {fanout} (default_max_fanout of the standard cells)\n")
        stream.write(f"\nDerates, early and late ({OCV:.0%} OCV at every corner, {AGING:.0%} aging on slow-corner cells "
                     f"and on clock cells for hold)\n")
        stream.write(f"  data cells   {1 - OCV}  {', '.join(f'{value} {role}' for role, value in late.items())}\n")
        stream.write(f"  clock cells  {1 - OCV}  {eol_clock} at every corner\n")
        stream.write(f"  nets         {1 - OCV}  {1 + OCV}\n\n")
        stream.write("Libraries read\n")
        for lib in libraries:
            stream.write(f"  {lib['file']}  default_max_transition {lib['default_max_transition']}"
                         f"  default_max_fanout {lib['default_max_fanout']}\n")
        stream.write("\nKit pin limits tighter than the grade, kept because the timer applies the tighter limit\n")
        for path, cell, pin, limit, is_clock in tight_pins:
            stream.write(f"  {os.path.basename(path)}  {cell}/{pin}  {limit} ns{'  clock' if is_clock else ''}\n")
        stream.write(f"\nClock trunk rule from {args.tech_lef} (grid {grid} um)\n")
        for name in TRUNK_LAYERS:
            values = rule[name]
            stream.write(f"  {name}  minimum width {values['min_width']} um, spacing {values['min_spacing']} um"
                         f"  ->  rule width {values['width']} um, spacing {values['spacing']} um\n")
    print(f"grade written to {args.out}: data {data} ns, clock {clock} ns, fanout {fanout}")


if __name__ == "__main__":
    try:
        main()
    except (GradeError, OSError, KeyError, AttributeError) as problem:
        sys.exit(f"grade: {problem}")
