#!/usr/bin/env python3
"""Worst setup and hold slack by capturing clock from a sign-off run's timing facts."""
import argparse
import collections
import pathlib
import sys


def read_facts(path):
    clock_of = {}
    ends = []
    for line in path.read_text().splitlines():
        fields = line.split('\t')
        if fields[0] == 'sink':
            clock_of[fields[2].rsplit('/', 1)[0]] = fields[1]
        elif fields[0] == 'slack':
            ends.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    return clock_of, ends


# clocks of the output ports, as the interface description gives them
OUTPUT_CLOCKS = (('m_axis_', 'core_clk'), ('s_axis_', 'mac_clk'), ('s_axil_', 'axil_clk'), ('irq', 'axil_clk'), ('scan_out', 'scan outputs'))


RESET_PORTS = ('core_rst_n', 'axil_rst_n', 'mac_rst_n')


def output_clock(port):
    for prefix, clock in OUTPUT_CLOCKS:
        if port.startswith(prefix):
            return clock
    return None


def worst_by_clock(path):
    clock_of, ends = read_facts(path)
    worst = {}
    unknown = 0
    for kind, check, slack, end, start in ends:
        side = 'setup' if kind == 'max' else 'hold'
        instance = end.rsplit('/', 1)[0]
        if check.startswith('output'):
            clock = output_clock(end.split('/')[0])
        elif instance.endswith('.u_ram'):
            clock = 'core_clk'
        elif end.endswith('/ENA') or end.endswith('/SE'):
            clock = 'clock gates'
        else:
            clock = clock_of.get(instance)
        if clock is None and start in RESET_PORTS:
            clock = 'reset pins'
        if clock is None:
            unknown += 1
            continue
        key = (clock, side)
        worst[key] = min(worst.get(key, slack), slack)
    return worst, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run', help='sign-off output folder (build/signoff/NAME)')
    parser.add_argument('--mode', default='func')
    arguments = parser.parse_args()
    rows = collections.defaultdict(dict)
    for corner in ('SS', 'TT', 'FF'):
        path = pathlib.Path(arguments.run) / 'timing' / arguments.mode / corner / 'sta.tsv'
        if not path.is_file():
            sys.exit('no timing facts at %s' % path)
        worst, unknown = worst_by_clock(path)
        if unknown:
            sys.exit('%s: %d ends without a known clock' % (path, unknown))
        for (clock, side), slack in worst.items():
            rows[clock][(side, corner)] = slack
    columns = [(side, corner) for side in ('setup', 'hold') for corner in ('SS', 'TT', 'FF')]
    print('%-13s' % 'clock' + ''.join('%12s' % ('%s %s' % column) for column in columns))
    for clock in sorted(rows):
        print('%-13s' % clock + ''.join('%12s' % ('%+.1f' % (rows[clock][column] * 1000)
                                                  if column in rows[clock] else '-') for column in columns))


if __name__ == '__main__':
    main()
