#!/usr/bin/env python3
"""Writes or checks a speed grade's design description.

design.json describes the block at the 117.5 MHz speed grade. A grade's description is design.json with the
clock periods and targets of the grade's clock file (constraints/clocks_GRADE.sdc), and that file named
in the flow's constraints, and nothing else changed.

  design_grade.py --clocks constraints/clocks_135.sdc --out design_135.json      writes it
  design_grade.py --clocks constraints/clocks_135.sdc --check design_135.json    fails if it drifted
  design_grade.py --clocks constraints/clocks_117_5.sdc --check design.json      the base against its grade
"""
import argparse
import json
import os
import re
import sys

CLOCK = re.compile(r'^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s+\[get_ports\s+(\S+)\]\s*$')


def clock_periods(path):
    periods = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            match = CLOCK.match(text)
            if not match:
                raise SystemExit(f'design grade: {path} line {number} is not a create_clock line this script reads: {text}')
            name, period, port = match.groups()
            if name != port:
                raise SystemExit(f'design grade: {path} line {number}: clock {name} on port {port}')
            periods[port] = float(period)
    if not periods:
        raise SystemExit(f'design grade: {path} creates no clock')
    return periods


def graded(base, periods, clock_file):
    design = json.loads(json.dumps(base))
    ports = [clock['port'] for clock in design['clocks']]
    if sorted(ports) != sorted(periods):
        raise SystemExit(f'design grade: the description has clocks {ports}, the clock file {sorted(periods)}')
    for clock in design['clocks']:
        clock['period_ns'] = periods[clock['port']]
        clock['target_ns'] = periods[clock['port']]
    # the flow's constraints name the grade's clock file ahead of the functional constraints
    files = design['flow']['sdc']
    clock_files = [index for index, name in enumerate(files) if re.fullmatch(r'constraints/clocks_[0-9_]+\.sdc', name)]
    if len(clock_files) != 1:
        raise SystemExit(f'design grade: the description\'s flow constraints {files} name {len(clock_files)} clock files')
    files[clock_files[0]] = clock_file
    return design


def derived(base, replacements, macros):
    design = json.loads(json.dumps(base))
    files = design['files']
    for replacement in replacements:
        old, separator, new = replacement.partition('=')
        if not separator or not old or not new:
            raise SystemExit(f'design grade: --replace {replacement} is not OLD=NEW')
        if files.count(old) != 1:
            raise SystemExit(f'design grade: the base names {old} {files.count(old)} times')
        if not os.path.isfile(new):
            raise SystemExit(f'design grade: no file {new}')
        files[files.index(old)] = new
    if not macros:
        raise SystemExit('design grade: a derivative needs at least one --macro')
    design['macros'] = list(macros)
    return design


def text(design):
    return json.dumps(design, indent=2) + '\n'


def first_difference(found, expected):
    expected_lines = expected.splitlines()
    found_lines = found.splitlines()
    for index in range(max(len(expected_lines), len(found_lines))):
        want = expected_lines[index] if index < len(expected_lines) else '<end>'
        got = found_lines[index] if index < len(found_lines) else '<end>'
        if want != got:
            return index + 1, got.strip(), want.strip()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', default='design.json')
    parser.add_argument('--clocks')
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument('--out')
    group.add_argument('--check')
    group.add_argument('--derivative', help='a description that is the base with other RTL files and macros')
    parser.add_argument('--replace', action='append', default=[], metavar='OLD=NEW')
    parser.add_argument('--macro', action='append', default=[])
    args = parser.parse_args()
    if args.derivative:
        if args.clocks:
            parser.error('--derivative takes the periods of its base, not --clocks')
    elif not args.clocks:
        parser.error('--out and --check need --clocks')
    elif args.replace or args.macro:
        parser.error('--replace and --macro go with --derivative')
    with open(args.base) as stream:
        base = json.load(stream)

    if args.derivative:
        checked = args.derivative
        expected = text(derived(base, args.replace, args.macro))
        changes = ', '.join(args.replace + [f'macros {" ".join(args.macro)}'])
        source = f'{args.base} with {changes}'
    else:
        checked = args.check
        expected = text(graded(base, clock_periods(args.clocks), args.clocks))
        source = f'{args.base} with the periods of {args.clocks}'
    if args.out:
        with open(args.out, 'w') as stream:
            stream.write(expected)
        print(f'design grade: wrote {args.out} from {source}')
        return 0

    with open(checked) as stream:
        found = stream.read()
    if found != expected:
        difference = first_difference(found, expected)
        if difference:
            number, got, want = difference
            print(f'design grade: FAIL {checked} line {number} is "{got}", expected "{want}" ({source})')
        else:
            print(f'design grade: FAIL {checked} differs from {source} in line endings')
        return 1
    print(f'design grade: {checked} is {source}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
