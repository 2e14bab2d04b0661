#!/usr/bin/env python3
"""SRAM power of the memory self-test, from the kit's Liberty energies.

The energy of an access is the internal_power group of pin A_CLK under its when
condition, rise_power plus fall_power (a scalar each):

  read   A_MEN & !A_WEN & A_REN
  write  A_MEN & A_WEN & !A_REN

The Liberty gives one write energy whatever A_BM holds, so a half-word write is
taken at the write energy. Leakage is the cell's cell_leakage_power. Energies are
in capacitive_load_unit times voltage_unit squared, leakage in leakage_power_unit.
"""
import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")
BANKS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 8, "RM_IHPSG13_1P_1024x64_c2_bm_bist": 4}
CORNERS = (("typ", "typ_1p20V_25C", 1.20), ("slow", "slow_1p08V_125C", 1.08), ("fast", "fast_1p32V_m55C", 1.32))
CONDITIONS = {"read": "A_MEN&!A_WEN&A_REN", "write": "A_MEN&A_WEN&!A_REN"}
CLOCKS_MHZ = (135.0, 117.5)

# March C- per word and background: 5 reads and 10 half-word writes, one access a cycle
TEST_READS = 5
TEST_WRITES = 10

# function: a snapshot of 32,768 cycles writes 4,096 half words and reads 2,048 words over all banks
SNAPSHOT_CYCLES = 32768
SNAPSHOT_WRITES = 4096
SNAPSHOT_READS = 2048

UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def fail(message):
    sys.exit(f"sram test power: {message}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or name in g.args)]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"unreadable text at character {position}")
            return
        position = match.end()
        comment, quoted, mark, _, word = match.groups()
        if comment is not None:
            continue
        if quoted is not None:
            yield quoted[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


def parse(text):
    stream = list(tokens(text))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        name = stream[index]
        if name == "}":
            stack.pop()
            if not stack:
                fail("unbalanced braces")
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else None
        if following == ":":
            # a simple attribute holds one token, and its semicolon may be left out
            stack[-1].attributes[name] = stream[index + 2]
            index += 4 if index + 3 < len(stream) and stream[index + 3] == ";" else 3
        elif following == "(":
            end = stream.index(")", index)
            args = [t for t in stream[index + 2:end] if t != ","]
            after = stream[end + 1] if end + 1 < len(stream) else ";"
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                index = end + 2 if after == ";" else end + 1
        else:
            fail(f"unexpected '{name}'")
    if len(stack) != 1:
        fail("unbalanced braces")
    return root


def scalar(group, kind):
    tables = group.find(kind)
    if len(tables) != 1:
        fail(f"{len(tables)} {kind} tables under one internal_power group")
    values = tables[0].attributes.get("values")
    if not values or len(values) != 1:
        fail(f"{kind} is not a scalar")
    try:
        return float(values[0])
    except ValueError:
        fail(f"{kind} value {values[0]} unparsed")


def unit(text, what):
    match = re.fullmatch(r"1?([fpnum]?)[WVF]", text.replace(" ", ""), re.I)
    if not match:
        fail(f"{what} '{text}' unparsed")
    return UNITS[match.group(1).lower()]


def read_macro(path, macro):
    if not path.is_file():
        fail(f"{path} is missing")
    library = parse(path.read_text()).find("library")
    if len(library) != 1:
        fail(f"{path}: no library group")
    library = library[0]
    load = library.attributes.get("capacitive_load_unit")
    volts = library.attributes.get("voltage_unit")
    leak_unit = library.attributes.get("leakage_power_unit")
    if not load or len(load) != 2 or not volts or not leak_unit:
        fail(f"{path}: capacitive_load_unit, voltage_unit or leakage_power_unit missing")
    energy_scale = float(load[0]) * unit(load[1], "capacitive_load_unit") * unit(volts, "voltage_unit") ** 2
    leak_scale = unit(leak_unit, "leakage_power_unit")

    cells = library.find("cell", macro)
    if len(cells) != 1:
        fail(f"{path}: no cell {macro}")
    cell = cells[0]
    if "cell_leakage_power" not in cell.attributes:
        fail(f"{path}: no cell_leakage_power")
    leakage = float(cell.attributes["cell_leakage_power"]) * leak_scale
    clocks = cell.find("pin", "A_CLK")
    if len(clocks) != 1:
        fail(f"{path}: no pin A_CLK")

    energies = {}
    for group in clocks[0].find("internal_power"):
        when = group.attributes.get("when", "").replace(" ", "")
        for access, condition in CONDITIONS.items():
            if when == condition:
                if access in energies:
                    fail(f"{path}: two A_CLK groups when {condition}")
                energies[access] = (scalar(group, "rise_power") + scalar(group, "fall_power")) * energy_scale
    for access, condition in CONDITIONS.items():
        if access not in energies:
            fail(f"{path}: no internal_power of A_CLK when {condition}")
    return energies["read"], energies["write"], leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    parser.add_argument("--macro", action="append", choices=MACROS, help="macro to report, default both")
    parser.add_argument("--tsv", type=Path, help="typical test power by macro and clock, for the IR run")
    arguments = parser.parse_args()
    macros = arguments.macro or list(MACROS)

    figures = {}
    for macro in macros:
        for corner, suffix, supply in CORNERS:
            path = arguments.lib_dir / f"{macro}_{suffix}.lib"
            figures[macro, corner] = read_macro(path, macro) + (supply,)

    cycles = TEST_READS + TEST_WRITES
    print("Liberty energies of pin A_CLK (pJ) and leakage (uW)")
    print(f"{'macro':34} {'corner':6} {'read':>8} {'write':>8} {'leakage':>8}")
    for macro in macros:
        for corner, _, _ in CORNERS:
            read, write, leakage, _ = figures[macro, corner]
            print(f"{macro:34} {corner:6} {read * 1e12:8.2f} {write * 1e12:8.2f} {leakage * 1e6:8.3f}")

    print()
    print(f"self-test, {TEST_READS} reads and {TEST_WRITES} half-word writes in {cycles} cycles, one access a cycle")
    print(f"{'macro':34} {'corner':6} {'clock':>6} {'pJ/cycle':>8} {'access':>8} {'leakage':>8} "
          f"{'test':>8} {'current':>8} {'function':>8}")
    print(f"{'':34} {'':6} {'MHz':>6} {'':>8} {'mW':>8} {'uW':>8} {'mW':>8} {'mA':>8} {'mW':>8}")
    rows = []
    for macro in macros:
        for corner, _, _ in CORNERS:
            read, write, leakage, supply = figures[macro, corner]
            per_cycle = (TEST_READS * read + TEST_WRITES * write) / cycles
            snapshot = SNAPSHOT_WRITES * write + SNAPSHOT_READS * read
            for clock in CLOCKS_MHZ:
                access = per_cycle * clock * 1e6
                function = snapshot / SNAPSHOT_CYCLES * clock * 1e6
                test = access + leakage
                print(f"{macro:34} {corner:6} {clock:6.1f} {per_cycle * 1e12:8.2f} {access * 1e3:8.3f} "
                      f"{leakage * 1e6:8.3f} {test * 1e3:8.3f} {test / supply * 1e3:8.3f} {function * 1e3:8.3f}")
                if corner == "typ":
                    rows.append((macro, clock, access, leakage, function))
    print()
    print("test: one access a cycle with the macro's leakage, and the current at the corner's supply. On the")
    print("memory derivative the accesses alternate between the two macros of a buffer, half the power each.")
    sizes = " or ".join(f"{BANKS[m]} of {m.split('_')[3]}" for m in macros)
    print(f"function: the macros of a layout together ({sizes}), {SNAPSHOT_WRITES} half-word writes and "
          f"{SNAPSHOT_READS} reads every {SNAPSHOT_CYCLES} cycles")

    if arguments.tsv:
        with open(arguments.tsv, "w") as table:
            table.write("macro\tclock_mhz\taccess_w\tleakage_w\tfunction_w\n")
            for macro, clock, access, leakage, function in rows:
                table.write(f"{macro}\t{clock}\t{access:.6e}\t{leakage:.6e}\t{function:.6e}\n")


if __name__ == "__main__":
    main()
