#!/usr/bin/env python3
"""Power of a sign-off run by class, and of its memories by group, as reStructuredText tables."""
import argparse
import csv
import json
import math
import pathlib
import re
import sys

CLASSES = [
    ('macro', 'macro_power_mw'),
    ('clock', 'clock_power_mw'),
    ('sequential', 'sequential_power_mw'),
    ('combinational', 'combinational_power_mw'),
    ('pad', 'pad_power_mw'),
    ('leakage', 'leakage_power_mw'),
    ('internal', 'internal_power_mw'),
    ('switching', 'switching_power_mw'),
    ('total', 'power_mw'),
]

GROUPS = [
    ('payload', re.compile(r'^u_payload\.u_bank\d+\.')),
    ('interleaver', re.compile(r'^u_interleaver\.u_bank\d+_(lo|hi)\.')),
    ('lanes', re.compile(r'^u_solver\.g_lane\[\d+\]\.u_lane\.u_table\.')),
    ('tails', re.compile(r'^u_window\.g_tail\[\d+\]\.u_tail\.')),
    ('subcarrier', re.compile(r'^u_subcarrier\.u_bank\d+\.')),
]

QUANTITIES = ['internal', 'switching', 'leakage', 'total']
COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


class Failures(list):
    def expect(self, condition, message):
        if not condition:
            self.append(message)
        return condition


def read_figures(folder, failures):
    path = folder / 'report.json'
    try:
        report = json.loads(path.read_text())
        figures = report['figures']
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append('%s: %s' % (path, error))
        return None
    values = {}
    for name, key in CLASSES:
        value = figures.get(key) if isinstance(figures, dict) else None
        if isinstance(value, dict):
            value = value.get('value')
        if failures.expect(isinstance(value, (int, float)) and math.isfinite(value),
                           '%s: figure %s is missing' % (path, key)):
            values[name] = float(value)
    return values


def read_macros(folder, failures):
    path = folder / 'power' / 'instances.tsv'
    groups = {name: {'macros': 0, **{quantity: 0.0 for quantity in QUANTITIES}} for name, _ in GROUPS}
    try:
        with open(path, newline='') as table:
            rows = csv.reader(table, delimiter='\t')
            if not failures.expect(next(rows, None) == COLUMNS, '%s: header is not %s' % (path, ' '.join(COLUMNS))):
                return None
            for number, row in enumerate(rows, start=2):
                if not failures.expect(len(row) == len(COLUMNS), '%s line %d: unread line' % (path, number)):
                    continue
                instance = row[0].replace('\\', '')
                cell = row[1]
                try:
                    watts = [float(field) for field in row[2:]]
                except ValueError:
                    watts = []
                if not failures.expect(len(watts) == 4 and all(math.isfinite(value) for value in watts),
                                       '%s line %d: unread figure' % (path, number)):
                    continue
                if not cell.startswith('fakeram'):
                    continue
                group = next((name for name, pattern in GROUPS if pattern.match(instance)), None)
                if not failures.expect(group is not None, '%s: macro %s (%s) is in no group' % (path, instance, cell)):
                    continue
                groups[group]['macros'] += 1
                for quantity, value in zip(QUANTITIES, watts):
                    groups[group][quantity] += value * 1e3
    except OSError as error:
        failures.append('%s: %s' % (path, error))
        return None
    for name, _ in GROUPS:
        failures.expect(groups[name]['macros'] > 0, '%s: no macro of the group %s' % (path, name))
    return groups


def read_run(folder, failures):
    folder = pathlib.Path(folder)
    figures = read_figures(folder, failures)
    groups = read_macros(folder, failures)
    if figures is None or groups is None or failures:
        return None
    total = {'macros': sum(groups[name]['macros'] for name, _ in GROUPS)}
    for quantity in QUANTITIES:
        total[quantity] = sum(groups[name][quantity] for name, _ in GROUPS)
    groups['all macros'] = total

    # the configured allowance of each macro is in the macro class but not in the instance figures
    groups['allowance'] = {'total': figures['macro'] - total['total']}
    return figures, groups


def table(caption, header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        text = '  '.join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths)))
        return '   ' + text.rstrip()

    print('.. table:: %s' % caption)
    print()
    print('   ' + rule)
    print(line(cells[0]))
    print('   ' + rule)
    for row in cells[1:]:
        print(line(row))
    print('   ' + rule)
    print()


def milliwatts(value):
    return '%.3f' % value if value is not None else '-'


def group_names():
    return [name for name, _ in GROUPS] + ['all macros', 'allowance']


def report_one(figures, groups):
    table('Power by class (mW)', ['class', 'power'],
          [[name, milliwatts(figures[name])] for name, _ in CLASSES])
    rows = []
    for name in group_names():
        group = groups[name]
        rows.append([name, group.get('macros', '-')] + [milliwatts(group.get(quantity)) for quantity in QUANTITIES])
    table('Macro power by group (mW)', ['group', 'macros'] + QUANTITIES, rows)


def report_two(before, after):
    rows = []
    for name, _ in CLASSES:
        rows.append([name, milliwatts(before[0][name]), milliwatts(after[0][name]),
                     '%+.3f' % (after[0][name] - before[0][name])])
    table('Power by class (mW)', ['class', 'before', 'after', 'difference'], rows)

    rows = [[name, before[1][name]['macros'], after[1][name]['macros']] for name in group_names() if name != 'allowance']
    table('Macros by group', ['group', 'before', 'after'], rows)
    for quantity in QUANTITIES:
        rows = []
        for name in group_names():
            old = before[1][name].get(quantity)
            new = after[1][name].get(quantity)
            if old is None or new is None:
                continue
            rows.append([name, milliwatts(old), milliwatts(new), '%+.3f' % (new - old)])
        table('Macro %s power by group (mW)' % quantity, ['group', 'before', 'after', 'difference'], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='+', metavar='RUN', help='sign-off output folder; two compare before and after')
    arguments = parser.parse_args()
    if len(arguments.runs) > 2:
        parser.error('one or two runs')

    failures = Failures()
    runs = [read_run(folder, failures) for folder in arguments.runs]
    if failures or None in runs:
        for message in failures or ['a run could not be read']:
            print('FAIL %s' % message)
        return 1

    print('.. written by scripts/power_report.py from %s' % ' and '.join(arguments.runs))
    print()
    if len(runs) == 1:
        report_one(*runs[0])
    else:
        report_two(*runs)
    return 0


if __name__ == '__main__':
    sys.exit(main())
