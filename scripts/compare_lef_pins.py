#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            start = re.match(r"\s*PIN (\S+)\s*$", line)
            if start:
                name = start.group(1)
                pins[name] = []
                continue
            if name is None:
                continue
            if re.match(r"\s*END " + re.escape(name) + r"\s*$", line):
                name = None
                continue
            layer_line = re.match(r"\s*LAYER (\S+)", line)
            if layer_line:
                layer = layer_line.group(1)
                continue
            if re.match(r"\s*RECT\b", line):
                rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
                if not rect or layer is None:
                    sys.exit(f"lef pins: {path}:{number}: unread shape line: {line.strip()}")
                pins[name].append((layer, tuple(float(value) for value in rect.groups())))
    if name is not None:
        sys.exit(f"lef pins: {path}: pin {name} has no end")
    if not pins:
        sys.exit(f"lef pins: {path}: no pin found")
    return {pin: sorted(shapes) for pin, shapes in pins.items()}


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("abstract")
args = parser.parse_args()

reference = read_pins(args.reference)
abstract = read_pins(args.abstract)
missing = sorted(set(reference) - set(abstract))
added = sorted(set(abstract) - set(reference))
moved = sorted(pin for pin in set(reference) & set(abstract) if reference[pin] != abstract[pin])
shapes = sum(len(shapes) for shapes in abstract.values())
print(f"lef pins: {len(abstract)} pins with {shapes} shapes in {args.abstract}, {len(reference)} in {args.reference}")
for label, names in (("missing", missing), ("added", added), ("moved or changed", moved)):
    if names:
        print(f"lef pins: FAIL {len(names)} {label}, such as {names[0]}")
if missing or added or moved:
    sys.exit(1)
print("lef pins: PASS, every pin has the same name, layers and shapes")
