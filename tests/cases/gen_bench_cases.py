#!/usr/bin/env python3
import random
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fltx_model as model

GENERATOR = "tests/cases/gen_bench_cases.py"
OUT = ROOT / "tests" / "cases" / "bench"

# frame word fields, as the bench unpacks them
SAMPLE_START_BITS = 20
BEAT_START_SHIFT = 20
BEAT_COUNT_SHIFT = 36
CHANNEL_SHIFT = 48
VALID_BIT = 56
ARRIVES_BIT = 57
UNCHECKED_BIT = 58
SWITCHING_BIT = 59

DEFAULT_MU_SHIFT = 2
DEFAULT_LIMIT = 4096

# registers that a step phase writes
ADDRESS_SOLVER = 0x0014
ADDRESS_CLIP = 0x0018
ADDRESS_STEP = 0x002C


@dataclass
class Case:
    channel: int
    scheme: int
    length: int = None
    reserved: int = 0
    fault: str = None
    arrives: bool = True
    unchecked: bool = False
    kernel: str = "default"
    reset_tails_before: bool = False
    seed: int = None


@dataclass
class Run:
    name: str
    cases: list
    mu_shift: int = DEFAULT_MU_SHIFT
    limit: int = DEFAULT_LIMIT
    kernel_writes: list = None
    kernel: list = None


def payload_length(case):
    if case.length is not None:
        return case.length
    return model.SCHEMES[min(case.scheme, 5)].payload


# tkeep faults, each breaking only the tkeep rule
def apply_fault(beats, fault):
    if fault is None:
        return beats
    beats = list(beats)
    if fault == "keep_inner":
        tdata, tkeep, tuser, tlast = beats[3]
        beats[3] = (tdata, 0x7F, tuser, tlast)
        tdata, tkeep, tuser, tlast = beats[-1]
        beats[-1] = (tdata, tkeep, tuser, 0)
        beats.append((0x5A, 0x01, 0, 1))
    elif fault == "keep_hole":
        tdata, tkeep, tuser, tlast = beats[-1]
        assert tkeep == 0x7F
        beats[-1] = (tdata, 0xBF, tuser, tlast)
    elif fault == "keep_gap":
        tdata, tkeep, tuser, tlast = beats[-1]
        assert tkeep == 0xFF
        beats[-1] = (tdata, 0xFE, tuser, tlast)
    elif fault == "keep_inner_gap":
        tdata, tkeep, tuser, tlast = beats[3]
        beats[3] = (tdata, 0xEF, tuser, tlast)
    elif fault == "keep_empty":
        tdata, tkeep, tuser, tlast = beats[-1]
        beats[-1] = (tdata, tkeep, tuser, 0)
        beats.append((0, 0x00, 0, 1))
    else:
        raise ValueError(fault)
    return beats


def is_valid(case):
    frame = model.Frame(case.channel, case.scheme, bytes(payload_length(case)), case.reserved)
    return case.fault is None and not model.frame_dropped(frame)


# full-scale entries, so that residuals and steps saturate
def full_scale_kernel(rng):
    return [model.pack((rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)), 12)
            for _ in range(model.KERNEL_ENTRIES)]


def changed_kernel(kernel, writes):
    table = list(kernel)
    for address, data in writes:
        table[address] = data & 0xFFFFFF
    return table


def build(run, kernel, rng):
    beats = []
    samples = []
    words = []
    tails = model.TailMemory()
    if run.kernel is not None:
        kernel = run.kernel
    tables = {"default": kernel}
    if run.kernel_writes:
        tables["written"] = changed_kernel(kernel, run.kernel_writes)

    for case in run.cases:
        source = rng if case.seed is None else random.Random(case.seed)
        payload = bytes(source.randrange(256) for _ in range(payload_length(case)))
        frame = model.Frame(case.channel, case.scheme, payload, case.reserved)
        frame_beats = apply_fault(model.payload_beats(frame), case.fault)
        valid = is_valid(case)
        arrives = valid and case.arrives

        if case.reset_tails_before:
            tails.reset()
        sample_start = len(samples)
        if arrives:
            stream = model.transmit([frame], tables[case.kernel], run.mu_shift, run.limit, tails)
            assert len(stream) == model.FRAME_SAMPLES
            samples += stream

        word = (sample_start
                | len(beats) << BEAT_START_SHIFT
                | len(frame_beats) << BEAT_COUNT_SHIFT
                | case.channel << CHANNEL_SHIFT
                | int(valid) << VALID_BIT
                | int(arrives) << ARRIVES_BIT
                | int(case.unchecked) << UNCHECKED_BIT)
        assert sample_start < 1 << SAMPLE_START_BITS and len(frame_beats) < 1 << 12
        words.append(word)
        beats += frame_beats

    settings = [len(run.cases), len(beats), len(samples), run.mu_shift, run.limit,
                len(run.kernel_writes or []), int(run.kernel is not None)]
    return words, beats, samples, settings, tails


# step phases: frames sent one at a time after a run's own frames, each at a
# setting of its own, some with a register written while they leave
@dataclass
class Setting:
    mu_shift: int = DEFAULT_MU_SHIFT
    limit: int = DEFAULT_LIMIT
    steps: tuple = (0, 0)

    def step_word(self):
        return self.steps[0] | self.steps[1] << 8

    def model(self):
        return (self.mu_shift, self.limit, self.steps)


@dataclass
class StepFrame:
    channel: int
    scheme: int
    setting: Setting
    change: Setting = None
    position: int = 0


@dataclass
class StepPhase:
    run: str
    seed: int
    frames: list
    diverging: bool = False


# the one register that tells the two settings apart, and its new value
def change_write(old, new):
    writes = []
    if new.mu_shift != old.mu_shift:
        writes.append((ADDRESS_SOLVER, new.mu_shift))
    if new.limit != old.limit:
        writes.append((ADDRESS_CLIP, new.limit))
    if new.steps != old.steps:
        writes.append((ADDRESS_STEP, new.step_word()))
    assert len(writes) == 1
    return writes[0]


def stream_of(channel, outs):
    stream = []
    for index, out in enumerate(outs):
        for u, sample in enumerate(out):
            last = int(index == model.FRAME_SYMBOLS - 1 and u == model.SYMBOL_SAMPLES - 1)
            stream.append((model.pack(sample, 12), model.sample_user(channel, index, u), last))
    return stream


def copy_tails(tails):
    copy = model.TailMemory()
    copy.valid = list(tails.valid)
    copy.tails = [list(tail) for tail in tails.tails]
    return copy


def clipped_symbols(symbols, limit):
    return sum(1 for symbol in symbols
               if any(abs(part) == limit for weight in symbol["weights"] for part in weight))


# A frame with a change holds three sample sets: every symbol at the old
# setting, every symbol at the new one, and each symbol as the first at the
# new setting, whose window still overlaps the previous symbol at the old one
def switching_outs(frame, kernel, old, new, tails):
    before = model.transmit_symbols(frame, kernel, old.mu_shift, old.limit, copy_tails(tails), steps=old.steps)
    after = model.transmit_symbols(frame, kernel, new.mu_shift, new.limit, copy_tails(tails), steps=new.steps)
    first = []
    for index, symbol in enumerate(after):
        if index == 0:
            first.append(symbol["out"])
        else:
            tail = model.symbol_tail(before[index - 1]["y"])
            first.append(model.cyclic_prefix_window(symbol["y"], tail)[0])
    return before, after, first


def build_steps(phase, kernel, tails, beats_before, samples_before):
    source = random.Random(phase.seed)
    beats = []
    samples = []
    words = []
    rows = []
    for step in phase.frames:
        payload = bytes(source.randrange(256) for _ in range(model.SCHEMES[step.scheme].payload))
        frame = model.Frame(step.channel, step.scheme, payload)
        frame_beats = model.payload_beats(frame)
        old = step.setting
        sample_start = samples_before + len(samples)

        if step.change is None:
            symbols = model.transmit_symbols(frame, kernel, old.mu_shift, old.limit, tails, steps=old.steps)
            samples += stream_of(step.channel, [symbol["out"] for symbol in symbols])
            if phase.diverging:
                radii = model.step_radius(kernel, old.mu_shift, old.steps)
                clipped = clipped_symbols(symbols, old.limit)
                assert min(radii) > 1 and clipped >= 0.9 * model.FRAME_SYMBOLS, (radii, clipped)
                print("%-17s %s diverges (radius %.2f), %d of %d symbols at the clip" % (
                    phase.run, old.steps, max(radii), clipped, model.FRAME_SYMBOLS))
            else:
                assert max(model.step_radius(kernel, old.mu_shift, old.steps)) < 1
            change = (0, 0)
        else:
            new = step.change
            before, after, first = switching_outs(frame, kernel, old, new, tails)
            for index in range(model.FRAME_SYMBOLS):
                assert first[index] != before[index]["out"], index

            # the model's own per-symbol settings agree where the switch may fall
            issued = step.position // model.SYMBOL_SAMPLES
            for switch in range(issued + 1, issued + 4):
                settings = [old.model()] * switch + [new.model()] * (model.FRAME_SYMBOLS - switch)
                check = model.transmit_symbols(frame, kernel, 0, 0, copy_tails(tails), settings=settings)
                assert check[switch]["out"] == first[switch]
                assert check[switch + 1]["out"] == after[switch + 1]["out"]

            samples += stream_of(step.channel, [symbol["out"] for symbol in before])
            samples += stream_of(step.channel, first)
            samples += stream_of(step.channel, [symbol["out"] for symbol in after])
            tails.write(step.channel, model.symbol_tail(after[-1]["y"]))
            change = change_write(old, new)

        word = (sample_start
                | (beats_before + len(beats)) << BEAT_START_SHIFT
                | len(frame_beats) << BEAT_COUNT_SHIFT
                | step.channel << CHANNEL_SHIFT
                | 1 << VALID_BIT
                | 1 << ARRIVES_BIT
                | int(step.change is not None) << SWITCHING_BIT)
        assert samples_before + len(samples) < 1 << SAMPLE_START_BITS
        words.append(word)
        beats += frame_beats
        rows += [old.mu_shift, old.limit, old.step_word(), change[0], change[1], step.position]

    settings = [len(phase.frames), len(beats), len(samples)] + rows
    return words, beats, samples, settings


def step_phases():
    recommended = Setting(steps=(10, 7))
    return [
        # the recommended setting
        StepPhase("latency", 1401, [StepFrame(2, 2, recommended)]),

        # diverging, held at a small clip
        StepPhase("malformed", 1402, [StepFrame(120, 4, Setting(mu_shift=9, limit=512, steps=(9, 6)))],
                  diverging=True),

        # STEP written during a frame, then SOLVER while one field follows
        # mu_shift; each write falls in the middle of a symbol's samples
        StepPhase("backpressure", 1403, [
            StepFrame(71, 5, Setting(), change=recommended, position=20 * model.SYMBOL_SAMPLES + 30),
            StepFrame(72, 1, Setting(steps=(0, 7)), change=Setting(mu_shift=0, steps=(0, 7)),
                      position=30 * model.SYMBOL_SAMPLES + 30),
        ]),
    ]


def write_hex(path, words, digits):
    with open(path, "w") as stream:
        stream.write("// generated by %s\n" % GENERATOR)
        for word in words:
            stream.write("%0*x\n" % (digits, word))


def runs(rng):
    result = []

    # every scheme, many channels, the clip active
    schemes = [5, 0, 3, 1, 4, 2, 5, 2]
    channels = [17, 200, 3, 255, 96, 41, 128, 1]
    result.append(Run("workload", [Case(c, s) for c, s in zip(channels, schemes)],
                      mu_shift=1, limit=250))

    # the reference frame
    result.append(Run("latency", [Case(0, 5)]))

    # output, stored, in the fifo (lost), sent after the reset
    result.append(Run("reset_mac", [Case(10, 0), Case(11, 1), Case(12, 5, arrives=False),
                                    Case(13, 2)]))

    # output (cut), stored (lost), in the fifo (lost), sent after the reset
    result.append(Run("reset_core", [Case(20, 5), Case(21, 0, arrives=False),
                                     Case(22, 3, arrives=False), Case(23, 4)]))

    # output, being stored, waiting in the fifo
    result.append(Run("reset_axil", [Case(30, 1), Case(31, 5), Case(32, 0)]))

    # A dropped frame is offered after each reset, then a good one. The short
    # pulses meet a valid frame and dropped frames of four beats and of one
    # beat, which draw from seeds of their own and leave the shared draw to
    # the other runs.
    result.append(Run("reset_short", [Case(41, 7, length=32), Case(40, 4),
                                      Case(42, 0, seed=42), Case(43, 6, length=8, seed=43),
                                      Case(44, 7, length=32, seed=44)]))

    # a dropped frame swept against the resets, then a good one
    result.append(Run("reset_sweep", [Case(51, 6, length=32), Case(50, 2)]))

    # keeps the solver busy, cut by each reset
    result.append(Run("reset_regs", [Case(60, 0)]))

    # back to back on one channel, another channel, then one after a core reset
    result.append(Run("channels", [Case(7, 3), Case(7, 0), Case(9, 5),
                                   Case(7, 1, reset_tails_before=True)],
                      mu_shift=0, limit=300, kernel=full_scale_kernel(random.Random(20240612))))

    result.append(Run("backpressure", [Case(70, 5), Case(70, 2)], mu_shift=3, limit=90))

    # frame in flight during the kernel writes, then one sent after them
    kernel = model.default_kernel()
    writes = []
    for address in (12, 47, 64, 100, 136, 171, 205, 246):
        real, imag = model.unpack(kernel[address], 12)
        real = max(-2048, min(2047, real + rng.randrange(-600, 601)))
        imag = max(-2048, min(2047, imag + rng.randrange(-600, 601)))
        junk = rng.randrange(1, 256) << 24
        writes.append((address, junk | model.pack((real, imag), 12)))
    result.append(Run("table", [Case(80, 4, unchecked=True), Case(81, 1, kernel="written")],
                      kernel_writes=writes))

    # each drop rule between good frames of one channel
    bad = [
        Case(91, 6, length=240),
        Case(92, 7, length=1024),
        Case(93, 0, reserved=1),
        Case(94, 2, reserved=1 << 20),
        Case(95, 1, length=367),
        Case(96, 0, length=248),
        Case(97, 5, length=1100),
        Case(98, 0, length=8),
        Case(99, 0, length=236),
        Case(100, 2, length=491),
        Case(101, 4, length=986),
        Case(102, 0, fault="keep_inner"),
        Case(103, 2, fault="keep_hole"),
        Case(104, 0, fault="keep_empty"),
        Case(105, 0, fault="keep_gap"),
        Case(106, 1, fault="keep_inner_gap"),
    ]
    result.append(Run("malformed", [Case(90, 0)] + bad + [Case(90, 3)], mu_shift=9, limit=150))
    return result


def write_vectors(name, words, beats, samples, settings):
    write_hex(OUT / (name + ".frames.hex"), words, 15)
    write_hex(OUT / (name + ".beats.hex"),
              [(tlast << 104) | (tkeep << 96) | (tuser << 64) | tdata
               for tdata, tkeep, tuser, tlast in beats], 27)
    write_hex(OUT / (name + ".samples.hex"),
              [(tlast << 40) | (tuser << 24) | tdata for tdata, tuser, tlast in samples], 11)
    write_hex(OUT / (name + ".settings.hex"), settings, 8)


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20240611)
    kernel = model.default_kernel()
    write_hex(OUT / "kernel.hex", kernel, 6)
    phases = {phase.run: phase for phase in step_phases()}

    for run in runs(rng):
        words, beats, samples, settings, tails = build(run, kernel, rng)
        write_vectors(run.name, words, beats, samples, settings)
        if run.kernel is not None:
            write_hex(OUT / (run.name + ".kernel.hex"), run.kernel, 6)
        if run.kernel_writes:
            write_hex(OUT / (run.name + ".writes.hex"),
                      [(address << 32) | data for address, data in run.kernel_writes], 10)
        print("%-17s %3d frames %5d beats %6d samples" % (run.name, len(words), len(beats),
                                                               len(samples)))

        # the step phase goes after the run's own frames, in the same arrays
        if run.name in phases:
            assert run.kernel is None
            step_words, step_beats, step_samples, step_settings = build_steps(
                phases[run.name], kernel, tails, len(beats), len(samples))
            write_vectors(run.name + "_step", step_words, step_beats, step_samples, step_settings)
            print("%-17s %3d frames %5d beats %6d samples" % (run.name + "_step", len(step_words),
                                                               len(step_beats), len(step_samples)))


if __name__ == "__main__":
    main()
