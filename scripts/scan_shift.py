#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHAIN_CLOCKS = ['mac_clk', 'axil_clk'] + ['core_clk'] * 6
RESULT = re.compile(r'^chain (\d+) length (\d+) first_known (-?\d+) checked (\d+) mismatches (\d+) (PASS|FAIL)$', re.M)


def fail(text):
    print('FAIL ' + text)
    print('scan shift: FAIL')
    return 1


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            raise ValueError('unparsed line in %s: %s' % (path, line))
        chains[int(words[0])] = (words[1], int(words[2]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chains', required=True, help='chain list: index, clock, length, first and last flip-flop')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--models', nargs='+', required=True, help='cell and macro models')
    parser.add_argument('--bench', required=True)
    parser.add_argument('--simulate', required=True, help='command: FILELIST TOP LOG PLUSARGS')
    parser.add_argument('--work', required=True)
    arguments = parser.parse_args()

    for path in [arguments.chains, arguments.netlist, arguments.bench] + arguments.models:
        if not pathlib.Path(path).is_file():
            return fail('%s is missing' % path)
    try:
        chains = read_chains(arguments.chains)
    except ValueError as error:
        return fail(str(error))
    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        return fail('chain list holds chains %s, not 0 to %d' % (sorted(chains), len(CHAIN_CLOCKS) - 1))
    for index, clock in enumerate(CHAIN_CLOCKS):
        if chains[index][0] != clock:
            return fail('chain %d is on %s, not %s' % (index, chains[index][0], clock))

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / 'files.f'
    files.write_text(''.join(str(pathlib.Path(path).resolve()) + '\n'
                             for path in [arguments.netlist] + arguments.models + [arguments.bench]))
    log = work / 'simulation.log'
    plusargs = ['+chain%d=%d' % (index, chains[index][1]) for index in sorted(chains)]
    command = shlex.split(arguments.simulate) + [str(files), 'fltx_scan_tb', str(log)] + plusargs
    status = subprocess.run(command).returncode
    text = log.read_text() if log.is_file() else ''

    results = {int(match.group(1)): match for match in RESULT.finditer(text)}
    print('%-5s %-9s %7s %11s %8s %10s' % ('chain', 'clock', 'length', 'first_known', 'checked', 'mismatches'))
    failures = 0
    for index, (clock, length) in sorted(chains.items()):
        match = results.get(index)
        if match is None:
            print('FAIL chain %d: no result in %s' % (index, log))
            failures += 1
            continue
        print('%-5d %-9s %7d %11s %8s %10s' % (index, clock, length, match.group(3), match.group(4), match.group(5)))
        if match.group(6) != 'PASS':
            print('FAIL chain %d (%s, %d flip-flops): first known output after %s cycles, %s of %s bits wrong'
                  % (index, clock, length, match.group(3), match.group(5), match.group(4)))
            failures += 1
    summary = re.search(r'^SCAN (PASS|FAIL) .*$', text, re.M)
    if status != 0 or summary is None:
        print('FAIL simulation ended with status %d and %s; see %s'
              % (status, 'no summary' if summary is None else summary.group(0), log))
        failures += 1
    elif summary.group(1) != 'PASS':
        failures += 1
    if summary:
        print(summary.group(0))
    print('scan shift: %s, %d failures' % ('PASS' if failures == 0 else 'FAIL', failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
