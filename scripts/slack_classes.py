#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing run by path class: count, worst slack and total negative slack.

  slack_classes.py RUN_DIR [--mode func] [--corner slow_1p08V_125C] [--below 0.0]

RUN_DIR is the --out folder of a sign-off run with the slack check. Endpoints with slack below --below
are counted, each in the first class that takes its path.
"""
import argparse
import collections
import pathlib
import sys

CLASSES = (
    'channelizer and detector ports',
    'AXI ports',
    'crossings between clk and axi_clk',
    'SRAM reads',
    'SRAM inputs',
    'accumulator loop',
    'lane datapaths',
    'azimuth results to the corner turn',
    'elevation loads from the corner turn',
    'elevation to output',
    'configuration and control',
)


def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def path_class(start, end, clocks):
    start_inst, end_inst = instance(start), instance(end)
    if start.startswith(('chan_', 'det_')) or end.startswith(('chan_', 'det_')):
        return CLASSES[0]
    if start.startswith('s_axi_') or end.startswith('s_axi_'):
        return CLASSES[1]
    start_clock, end_clock = clocks.get(start_inst), clocks.get(end_inst)
    if start_clock and end_clock and start_clock != end_clock:
        return CLASSES[2]
    if 'u_macro' in start_inst:
        return CLASSES[3]
    if 'u_macro' in end_inst:
        return CLASSES[4]
    if 'acc_sum' in start_inst and 'acc_sum' in end_inst:
        return CLASSES[5]
    if start_inst.startswith(('u_az.', 'u_el.')) and ('u_lane' in end_inst or 'u_feed' in end_inst):
        return CLASSES[6]
    if start_inst.startswith('u_az.') and end_inst.startswith(('u_az.write', 'u_ct.')):
        return CLASSES[7]
    if start_inst.startswith('u_ct.') and end_inst.startswith('u_el.'):
        return CLASSES[8]
    if start_inst.startswith('u_el.') and end_inst.startswith('u_out.'):
        return CLASSES[9]
    return CLASSES[10]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', type=pathlib.Path)
    parser.add_argument('--mode', default='func')
    parser.add_argument('--corner', default='slow_1p08V_125C')
    parser.add_argument('--below', type=float, default=0.0)
    args = parser.parse_args()
    table = args.run / 'timing' / args.mode / args.corner / 'sta.tsv'
    if not table.is_file():
        raise SystemExit(f'slack classes: {table} is missing')
    clocks = {}
    slacks = []
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'sink' and len(fields) >= 3:
                clocks[instance(fields[2])] = fields[1]
            elif fields[0] == 'slack' and len(fields) >= 7 and fields[1] == 'max' and fields[2] in ('setup', 'output'):
                slacks.append((float(fields[4]), fields[6], fields[5]))
    if not slacks:
        raise SystemExit(f'slack classes: no setup slack line in {table}')
    rows = collections.OrderedDict((name, [0, None, 0.0, '']) for name in CLASSES)
    for slack, start, end in slacks:
        if slack >= args.below:
            continue
        row = rows[path_class(start, end, clocks)]
        row[0] += 1
        if row[1] is None or slack < row[1]:
            row[1], row[3] = slack, f'{start} to {end}'
        row[2] += min(slack, 0.0)
    print(f'setup endpoints below {args.below:.3f} ns, {args.mode} mode, {args.corner}, {len(slacks)} timed')
    print(f'{"class":38} {"count":>6} {"worst ns":>9} {"TNS ns":>9}  worst path')
    total = 0
    for name, (count, worst, tns, path) in rows.items():
        total += count
        worst_text = f'{worst:9.3f}' if worst is not None else f'{"-":>9}'
        print(f'{name:38} {count:6d} {worst_text} {tns:9.3f}  {path}')
    print(f'{"all":38} {total:6d}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
