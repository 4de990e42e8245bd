#!/usr/bin/env python3
"""Sidelobe reduction at the recommended solver setting on real frames.

Each item fails below its target. A failing item listed in the pending file
under its own key is open, an unlisted one fails the check, and so does a
row of this check under which nothing fails.
"""
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import fltx_model as model

KEY_PREFIX = "sidelobe_"


def pending_rows(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split("#")[0].split(None, 1)
            if fields and fields[0].startswith(KEY_PREFIX):
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--s-outer", type=int, default=10)
    parser.add_argument("--s-inner", type=int, default=7)
    parser.add_argument("--limit", type=int, default=4096)
    parser.add_argument("--frames", type=int, default=20, help="frames a scheme")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=float, default=5.0, help="least mean reduction of a scheme, dB")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    kernel = model.default_kernel()
    steps = (arguments.s_outer, arguments.s_inner)
    rows = model.sidelobe_reduction(kernel, 2, arguments.limit, arguments.frames, arguments.seed, steps,
                                    arguments.jobs)
    print("setting: s_outer %d, s_inner %d, CLIP %d, the model's kernel table" % (*steps, arguments.limit))
    print("frames: %d a scheme from random payload bytes (seed %d), %d data symbols a scheme" % (
        arguments.frames, arguments.seed, arguments.frames * model.DATA_SYMBOLS))

    # each scheme's mean, then the least symbol over all schemes
    items = []
    for scheme, before, after, worst, clipped in rows:
        reduction = 10 * math.log10(before / after)
        items.append(("%sscheme_%d" % (KEY_PREFIX, scheme), reduction, reduction >= arguments.target,
                      "%.2f dB, target at least %.1f dB" % (reduction, arguments.target)))
    least = min(-10 * math.log10(worst) for _, _, _, worst, _ in rows)
    items.append((KEY_PREFIX + "least_symbol", least, least > 0,
                  "%+.2f dB on the worst symbol, target above 0 dB (no symbol worse than zero weights)" % least))

    listed = pending_rows(arguments.pending)
    failed = opened = 0
    for key, _, met, text in items:
        if met:
            state = "met, yet listed in %s  FAIL" % arguments.pending if key in listed else "pass"
            failed += key in listed
        elif key in listed:
            state = "open (%s)" % arguments.pending
            opened += 1
        else:
            state = "FAIL"
            failed += 1
        print("%-24s %s  %s" % (key, text, state))
    for key in sorted(set(listed) - {item[0] for item in items}):
        print("%-24s pending row names no item of this check  FAIL" % key)
        failed += 1

    verdict = "FAIL" if failed else "OPEN" if opened else "PASS"
    print("sidelobe: %s" % verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
