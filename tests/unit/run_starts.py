#!/usr/bin/env python3
"""Runs a Verilator bench from several start states and judges each run."""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
from pathlib import Path

FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed|^ERROR", re.M)
PROBE = re.compile(r"^start state ([0-9a-f]{16})$", re.M)


def start_arguments(start):
    if start == "zeros":
        return ["+verilator+rand+reset+0"]
    if start == "ones":
        return ["+verilator+rand+reset+1"]
    match = re.fullmatch(r"seed(\d+)", start)
    if not match:
        raise SystemExit(f"run_starts: unknown start {start}")
    return ["+verilator+rand+reset+2", f"+verilator+seed+{match.group(1)}"]


def run_one(sim, logs, name, plusargs, start, passed, timeout):
    log = logs / f"{name}.{start}.log"
    command = [str(sim), *start_arguments(start), *plusargs]
    began = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True, errors="replace")
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = "timeout"
    seconds = time.monotonic() - began
    log.write_text(f"# {' '.join(command)}\n{text}")

    problems = []
    if code != 0:
        problems.append(f"exit {code}")
    failure = FAILURE.search(text)
    if failure:
        line = text[failure.start():].splitlines()[0]
        problems.append(line.strip()[:160])
    bench_lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    if not any(re.search(passed, line) for line in bench_lines[-3:]):
        problems.append("no pass line at the end")
    probe = PROBE.search(text)
    state = probe.group(1) if probe else None
    if state is None:
        problems.append("no start state line")
    elif start == "zeros" and state != "0" * 16:
        problems.append(f"started from {state}, not zeros")
    elif start == "ones" and state != "f" * 16:
        problems.append(f"started from {state}, not ones")
    elif start.startswith("seed") and state in ("0" * 16, "f" * 16):
        problems.append(f"started from {state}, not a random state")
    return name, start, state, seconds, problems, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--starts", required=True, help="zeros, ones or seedN (random), comma-separated")
    parser.add_argument("--run", action="append", default=[],
                        help="NAME or NAME=PLUSARGS (space-separated); one run if none is given")
    parser.add_argument("--design", type=Path,
                        help="design.json, whose bench runs are taken with the first clock's period, as sign-off does")
    parser.add_argument("--pass-line", default=r"^BENCH PASS$", help="pattern of the closing pass line")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0)
    arguments = parser.parse_args()

    arguments.logs.mkdir(parents=True, exist_ok=True)
    runs = []
    if arguments.design:
        design = json.loads(arguments.design.read_text())
        period = f"+period_ns={design['clocks'][0]['period_ns']}"
        for plusargs in design["bench"]["plusargs"]:
            name = ",".join(argument.lstrip("+") for argument in plusargs.split())
            runs.append((name, [*plusargs.split(), period]))
    for entry in arguments.run or ([] if runs else ["run"]):
        name, _, plusargs = entry.partition("=")
        runs.append((name, plusargs.split()))
    starts = [start for start in arguments.starts.replace(" ", ",").split(",") if start]

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, plusargs in runs:
            for start in starts:
                jobs.append(pool.submit(run_one, arguments.sim, arguments.logs, name, plusargs, start,
                                        arguments.pass_line, arguments.timeout))
        results = [job.result() for job in jobs]

    failed = 0
    passed = 0
    states = {}
    for name, start, state, seconds, problems, log in results:
        if start.startswith("seed") and state:
            states.setdefault(name, {}).setdefault(state, []).append(start)
        verdict = "pass" if not problems else "FAIL"
        print(f"{verdict:4}  {name:24} {start:8} {seconds:7.1f} s  {'; '.join(problems) or log}")
        failed += bool(problems)
        passed += not problems

    # different seeds must give different starts
    for name, seen in states.items():
        for state, seeds in seen.items():
            if len(seeds) > 1:
                print(f"FAIL  {name:24} {','.join(seeds)} started from the same state {state}")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
