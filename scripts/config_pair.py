#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib

FILL_GOAL = 'setup_slack_ns'
LAYOUT_FILES = ('def', 'gds')
NETLIST_FILES = ('synth',)
MISSING = object()


def load(path):
    with open(path, 'rb') as stream:
        return tomllib.load(stream)


def shown(value):
    if value is MISSING:
        return 'missing'
    text = json.dumps(value, default=str)
    return text if len(text) <= 100 else text[:97] + '...'


def entries(count):
    return f'{count} entry' if count == 1 else f'{count} entries'


def is_table_list(value):
    return isinstance(value, list) and bool(value) and all(isinstance(item, dict) for item in value)


def differences(first, second, path):
    if isinstance(first, dict) and isinstance(second, dict):
        for key in sorted(set(first) | set(second)):
            yield from differences(first.get(key, MISSING), second.get(key, MISSING), f'{path}.{key}' if path else key)
    elif is_table_list(first) and is_table_list(second):
        if len(first) != len(second):
            yield path, entries(len(first)), entries(len(second))
        for index, (one, other) in enumerate(zip(first, second)):
            yield from differences(one, other, f'{path}[{index}]')
    elif first is MISSING or second is MISSING or type(first) is not type(second) or first != second:
        yield path, shown(first), shown(second)


def goals_by_figure(goals, label):
    if not isinstance(goals, list) or not all(isinstance(goal, dict) for goal in goals):
        raise ValueError(f'{label} has a goal key that is not a list of [[goal]] tables')
    found = {}
    for goal in goals:
        figure = goal.get('figure')
        if not isinstance(figure, str):
            raise ValueError(f'{label} has a [[goal]] without a figure')
        if figure in found:
            raise ValueError(f'{label} has two [[goal]] entries for {figure}')
        found[figure] = goal
    return found


def counted(value):
    return entries(len(value)) if isinstance(value, list) else shown(value)


# Only the macro names may differ. The count and every other key are compared as usual.
def compare_macros(first, second, add):
    if not (is_table_list(first) and is_table_list(second) and len(first) == len(second)):
        return first, second
    first = [dict(macro) for macro in first]
    second = [dict(macro) for macro in second]
    for index, (one, other) in enumerate(zip(first, second)):
        add(True, differences(one.pop('name', MISSING), other.pop('name', MISSING), f'macro[{index}].name'))
    return first, second


# The second file may keep modules out of the mutant draw, but only where the first keeps none.
def compare_kept(first, second, add):
    first_mutants = {} if first is MISSING else first
    if not isinstance(first_mutants, dict) or 'keep' in first_mutants:
        return first, second
    if not isinstance(second, dict) or not is_table_list(second.get('keep')):
        return first, second
    add(True, [('mutants.keep', 'missing', counted(second['keep']))])
    second = {key: value for key, value in second.items() if key != 'keep'}
    if not second and first is MISSING:
        second = MISSING
    return first, second


def compare(first, second, first_label, second_label):
    found = []

    def add(allowed, entries):
        found.extend((allowed, path, one, other) for path, one, other in entries)

    add(True, differences(first.get('include', MISSING), second.get('include', MISSING), 'include'))
    first = dict(first)
    second = dict(second)

    # A derivative that names a design description of its own has its own netlist and macros, and may keep
    # modules out of its mutant draw. Configurations of one description get none of these allowances.
    layout_files = LAYOUT_FILES
    if first.get('design', MISSING) != second.get('design', MISSING):
        layout_files = LAYOUT_FILES + NETLIST_FILES
        add(True, differences(first.pop('design', MISSING), second.pop('design', MISSING), 'design'))
        first['macro'], second['macro'] = compare_macros(first.get('macro', MISSING), second.get('macro', MISSING), add)
        first['mutants'], second['mutants'] = compare_kept(first.get('mutants', MISSING), second.get('mutants', MISSING), add)
        first = {key: value for key, value in first.items() if value is not MISSING}
        second = {key: value for key, value in second.items() if value is not MISSING}

    first_files = first.get('files', MISSING)
    second_files = second.get('files', MISSING)
    if isinstance(first_files, dict) and isinstance(second_files, dict):
        for key in layout_files:
            add(True, differences(first_files.get(key, MISSING), second_files.get(key, MISSING), f'files.{key}'))
        first_files = {key: value for key, value in first_files.items() if key not in layout_files}
        second_files = {key: value for key, value in second_files.items() if key not in layout_files}
    add(False, differences(first_files, second_files, 'files'))

    # the fill goal may be missing from either file, and only its min may differ where both have it
    first_goals = goals_by_figure(first.get('goal', []), first_label)
    second_goals = goals_by_figure(second.get('goal', []), second_label)
    first_fill = dict(first_goals.pop(FILL_GOAL, {}))
    second_fill = dict(second_goals.pop(FILL_GOAL, {}))
    fill_path = f'goal[{FILL_GOAL}]'
    add(True, differences(first_fill.pop('min', MISSING), second_fill.pop('min', MISSING), f'{fill_path}.min'))
    if first_fill and second_fill:
        add(False, differences(first_fill, second_fill, fill_path))
    for figure in sorted(set(first_goals) | set(second_goals)):
        add(False, differences(first_goals.get(figure, MISSING), second_goals.get(figure, MISSING), f'goal[{figure}]'))

    first_rebuilt = first.get('rebuilt', MISSING)
    second_rebuilt = second.get('rebuilt', MISSING)
    if first_rebuilt != second_rebuilt:
        found.append((True, 'rebuilt', counted(first_rebuilt), counted(second_rebuilt)))

    handled = ('include', 'files', 'goal', 'rebuilt')
    first_rest = {key: value for key, value in first.items() if key not in handled}
    second_rest = {key: value for key, value in second.items() if key not in handled}
    add(False, differences(first_rest, second_rest, ''))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('first')
    parser.add_argument('second')
    args = parser.parse_args()
    verdict = f'{args.first} {args.second}'
    try:
        first = load(args.first)
        second = load(args.second)
        found = compare(first, second, args.first, args.second)
    except (OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f'config pair: cannot compare: {error}')
        print(f'config pair: FAIL {verdict}')
        return 1
    for allowed, path, one, other in found:
        print(f'config pair: {"allowed" if allowed else "differs"} {path} {one} against {other}')
    if any(not allowed for allowed, *_ in found):
        print(f'config pair: FAIL {verdict}')
        return 1
    print(f'config pair: PASS {verdict}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
