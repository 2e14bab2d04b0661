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


def text(design):
    return json.dumps(design, indent=2) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', default='design.json')
    parser.add_argument('--clocks', required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument('--out')
    group.add_argument('--check')
    args = parser.parse_args()
    with open(args.base) as stream:
        base = json.load(stream)
    expected = text(graded(base, clock_periods(args.clocks), args.clocks))
    if args.out:
        with open(args.out, 'w') as stream:
            stream.write(expected)
        print(f'design grade: wrote {args.out} from {args.base} with the periods of {args.clocks}')
        return 0
    with open(args.check) as stream:
        found = stream.read()
    if found != expected:
        expected_lines = expected.splitlines()
        found_lines = found.splitlines()
        for index in range(max(len(expected_lines), len(found_lines))):
            want = expected_lines[index] if index < len(expected_lines) else '<end>'
            got = found_lines[index] if index < len(found_lines) else '<end>'
            if want != got:
                print(f'design grade: FAIL {args.check} line {index + 1} is "{got.strip()}", expected "{want.strip()}" '
                      f'({args.base} with the periods of {args.clocks})')
                break
        return 1
    print(f'design grade: {args.check} is {args.base} with the periods of {args.clocks}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
