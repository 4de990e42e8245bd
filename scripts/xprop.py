#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

SUMMARY = re.compile(r'^XPROP (PASS|FAIL) (\d+) unknown of (\d+) checked control values$', re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True, help='design view, for the report')
    parser.add_argument('--sources', nargs='+', required=True, help='design and model files')
    parser.add_argument('--bench', required=True)
    parser.add_argument('--simulate', required=True, help='command: FILELIST TOP LOG')
    parser.add_argument('--work', required=True)
    arguments = parser.parse_args()

    missing = [path for path in arguments.sources + [arguments.bench] if not pathlib.Path(path).is_file()]
    if missing:
        print('FAIL %s: %s is missing' % (arguments.name, ' '.join(missing)))
        print('unknown outputs %s: FAIL' % arguments.name)
        return 1

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / 'files.f'
    files.write_text(''.join(str(pathlib.Path(path).resolve()) + '\n' for path in arguments.sources + [arguments.bench]))
    log = work / 'simulation.log'
    command = shlex.split(arguments.simulate) + [str(files), 'fltx_xprop_tb', str(log)]
    status = subprocess.run(command).returncode
    text = log.read_text() if log.is_file() else ''

    failures = 0
    for line in text.splitlines():
        if line.startswith('UNKNOWN '):
            print('FAIL %s: %s' % (arguments.name, line[len('UNKNOWN '):]))
        elif re.match(r'^(read |write |irq |first sample)', line):
            print('%s: %s' % (arguments.name, line))
    summary = SUMMARY.search(text)
    if status != 0 or summary is None:
        print('FAIL %s: simulation ended with status %d and %s; see %s'
              % (arguments.name, status, 'no summary' if summary is None else 'a summary', log))
        failures += 1
    elif summary.group(1) != 'PASS':
        failures += 1
    if summary:
        print('%s: %s unknown of %s checked control values' % (arguments.name, summary.group(2), summary.group(3)))
    print('unknown outputs %s: %s' % (arguments.name, 'PASS' if failures == 0 else 'FAIL'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
