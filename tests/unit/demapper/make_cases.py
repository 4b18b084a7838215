#!/usr/bin/env python3
# Demapper unit vectors

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import frames
from model.demapper import (BLOCK_DATA, CREDIT_WAIT_MIN, MODULATION_OFFSET, DemapperUnit,
                            beat_llrs, gain, words_per_block)

BLOCK_BEATS = 256
HEADER_LAST_BEAT = 223
PROFILE_LOAD_DELAY = 21
SYNC_RELEASE = 5
INITIAL_CREDITS = 40


class Decoder:
    """Decoder LLR input: room for INITIAL_CREDITS words, one credit per word it consumes."""

    def __init__(self, rng, wait):
        self.rng = rng
        self.rate = 1.0
        self.credit_wait = wait
        self.reset()

    def reset(self):
        self.held = 0
        self.owed = 0
        self.initial = INITIAL_CREDITS
        self.wait = None

    def release(self):
        self.wait = self.credit_wait

    def step(self, llr_valid):
        self.held += llr_valid
        assert self.held <= INITIAL_CREDITS, "decoder overrun"
        if self.held and self.rng.random() < self.rate:
            self.held -= 1
            self.owed += 1
        if self.wait is None:
            return 0
        if self.wait > 0:
            self.wait -= 1
            return 0
        if self.initial:
            self.initial -= 1
            return 1
        if self.owed:
            self.owed -= 1
            return 1
        return 0


class Schedule:
    """Per-cycle dm_* inputs and events, built frame by frame."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []

    def idle(self, count):
        for _ in range(count):
            self.cycles.append({"dm_valid": 0, "dm_sob": int(self.rng.integers(2)),
                                "dm_type": int(self.rng.integers(4)),
                                "dm_first": int(self.rng.integers(2)),
                                "dm_sym": int(self.rng.integers(1 << 48)),
                                "dm_scale": int(self.rng.integers(256))})

    def samples(self, modulation):
        levels = 1 << (modulation + 1)
        values = []
        for _ in range(4):
            kind = self.rng.random()
            if kind < 0.7:
                point = 2 * int(self.rng.integers(levels)) - levels + 1
                value = int(round(64 * point + self.rng.normal(0, 20)))
            elif kind < 0.95:
                value = int(self.rng.integers(-2048, 2048))
            else:
                value = int(self.rng.choice([-2048, 2047, 0, -1, 1, 64, -64]))
            values.append(min(max(value, -2048), 2047) & 0xFFF)
        return sum(v << (12 * i) for i, v in enumerate(values))

    def block(self, block_type, modulation, scale, first=False, load_word=None, load_beat=None):
        for beat in range(BLOCK_BEATS):
            self.cycles.append({"dm_valid": 1, "dm_sob": int(beat == 0), "dm_type": block_type,
                                "dm_first": int(first and beat == 0),
                                "dm_sym": self.samples(modulation),
                                "dm_scale": scale})
            if load_word is not None and beat == load_beat:
                self.cycles[-1]["prof_word"] = load_word
                self.cycles[-1]["prof_load"] = 1

    def scale(self):
        if self.rng.random() < 0.3:
            return int(self.rng.choice([0, 1, 254, 255]))
        return int(self.rng.integers(256))

    def profile_word(self, modulation, llr_shift):
        other = int(self.rng.integers(1 << 27)) << 2
        return (llr_shift << 29) | (other & ~(7 << 29)) | modulation

    def frame(self, modulation, llr_shift, data_blocks, gap=(0, 12), load=True,
              next_profile=None, shown_modulation=None):
        shown = modulation if shown_modulation is None else shown_modulation
        word = self.profile_word(modulation, llr_shift) if load else None
        for block_type in (0, 1):
            self.block(block_type, 1, self.scale())
            self.idle(int(self.rng.integers(*gap)))
        self.block(2, 0, self.scale(), load_word=word,
                   load_beat=HEADER_LAST_BEAT + PROFILE_LOAD_DELAY)
        self.idle(int(self.rng.integers(*gap)))
        for index in range(data_blocks):
            first = index == 0
            start = len(self.cycles)
            self.block(BLOCK_DATA, shown, self.scale(), first=first)
            if first and next_profile is not None:
                self.cycles[start]["prof_word"] = self.profile_word(*next_profile)
                self.cycles[start]["prof_load"] = 1
            self.idle(int(self.rng.integers(*gap)))


def build(rng):
    schedule = Schedule(rng)
    marks = {}
    resets = []

    # power-up reset, then the decoder's initial credits
    resets.append((0, 20))
    schedule.idle(40)

    # every modulation, a profile change at every frame
    plan = [(0, 0), (1, 1), (2, 0), (3, 2), (3, 0), (2, 3), (1, 7), (0, 4), (2, 1), (1, 0)]
    for modulation, llr_shift in plan:
        schedule.frame(modulation, llr_shift, int(rng.integers(1, 3)))

    # a prof_load in the cycle of dm_first reaches only the next frame
    schedule.frame(1, 2, 1, next_profile=(3, 1))
    schedule.frame(3, 1, 1, load=False)
    schedule.frame(0, 5, 1)

    # sustained 256-QAM with a credit in every cycle
    marks["sustained"] = len(schedule.cycles)
    schedule.frame(3, 0, 3, gap=(0, 1))
    marks["sustained_end"] = len(schedule.cycles)

    # starvation in 256-QAM, then recovery
    marks["starve"] = len(schedule.cycles)
    schedule.frame(3, 1, 3, gap=(0, 1))
    marks["starve_end"] = marks["starve"] + 3000
    schedule.frame(1, 0, 1)

    # a slow decoder keeps the counter near zero
    marks["slow"] = len(schedule.cycles)
    schedule.frame(0, 0, 2)
    marks["slow_end"] = len(schedule.cycles)

    # 64-cycle reset in mid-traffic with words waiting, a data block right after it
    marks["busy"] = len(schedule.cycles)
    schedule.frame(2, 0, 2)
    start = len(schedule.cycles)
    schedule.frame(3, 0, 2, gap=(0, 1))
    middle = start + 3 * BLOCK_BEATS + 200
    resets.append((middle, 64))
    marks["busy_end"] = middle
    released = middle + 64 + SYNC_RELEASE
    del schedule.cycles[released:]
    schedule.block(BLOCK_DATA, 0, schedule.scale(), first=True)
    schedule.idle(10)
    schedule.frame(2, 2, 1)

    # one-cycle reset, a profile load in the first cycle after it
    start = len(schedule.cycles)
    schedule.frame(1, 0, 1)
    middle = start + 3 * BLOCK_BEATS + 50
    resets.append((middle, 1))
    released = middle + 1 + SYNC_RELEASE
    del schedule.cycles[released:]
    schedule.idle(1)
    schedule.cycles[released]["prof_word"] = schedule.profile_word(3, 3)
    schedule.cycles[released]["prof_load"] = 1
    schedule.idle(60)
    schedule.block(BLOCK_DATA, 3, schedule.scale(), first=True)
    schedule.frame(0, 1, 1)
    schedule.idle(300)
    return schedule.cycles, marks, resets


def run(cycles, marks, resets, rng, wait):
    unit = DemapperUnit()
    decoder = Decoder(rng, wait)
    audits = {}
    reset_at = {}
    port_reset_at = {}
    for fall, length in resets:
        for n in range(fall, fall + length + SYNC_RELEASE):
            reset_at[n] = True
        for n in range(fall, fall + length):
            port_reset_at[n] = True
    release_at = {fall + length: True for fall, length in resets}
    stray_credit = {fall + length + SYNC_RELEASE - 1 for fall, length in resets}

    stimulus = []
    expected = []
    llr_valid = 0
    valid_runs = []
    run_length = 0
    credit_checks = []
    for n, inputs in enumerate(cycles):
        rst = int(reset_at.get(n, False))
        if n in release_at:
            decoder.reset()
            decoder.release()
            audits[n + wait + INITIAL_CREDITS + 1] = unit.reads
        if n in audits:
            # check that no initial credit was lost or invented
            counted = unit.credits + unit.reads - audits[n]
            assert counted == INITIAL_CREDITS, \
                "cycle %d: %d of %d initial credits counted" % (n, counted, INITIAL_CREDITS)
            credit_checks.append(n)
        decoder.rate = 1.0
        if marks["starve"] <= n < marks["starve_end"]:
            decoder.rate = 0.0
        if marks["slow"] <= n < marks["slow_end"]:
            decoder.rate = 0.03
        if marks["busy"] <= n < marks["busy_end"]:
            decoder.rate = 0.5
        if n in port_reset_at:
            decoder.reset()
        credit = decoder.step(llr_valid)
        if n in stray_credit:
            credit = 1
        prof_word = inputs.get("prof_word", 0)
        prof_load = inputs.get("prof_load", 0)
        out = unit.step(rst, credit, inputs["dm_valid"], inputs["dm_sob"], inputs["dm_type"],
                        inputs["dm_first"], inputs["dm_sym"], inputs["dm_scale"],
                        prof_word, prof_load)
        llr_valid = out["llr_valid"]
        if n == marks["busy_end"]:
            assert out["fill"] > 0 and out["credits"] > 0, "no words or credits held at the reset"
            print("cases: reset with %d words in the FIFO and %d credits held"
                  % (out["fill"], out["credits"]))
        if llr_valid:
            run_length += 1
        elif run_length:
            valid_runs.append((n - run_length, run_length))
            run_length = 0

        control = (rst << 7) | (credit << 6) | (inputs["dm_valid"] << 5) | (inputs["dm_sob"] << 4) \
            | (inputs["dm_type"] << 2) | (inputs["dm_first"] << 1) | prof_load
        stimulus.append("%02x%02x%08x%012x" % (control, inputs["dm_scale"], prof_word,
                                               inputs["dm_sym"]))
        expected.append("%01x%04x%020x" % ((out["llr_valid"] << 1) | out["llr_sof"],
                                           out["sts_dm"], out["llr_data"]))
    print("cases: initial credits all counted at cycles %s" % credit_checks)
    return stimulus, expected, unit, valid_runs


def check(cycles, marks, resets, unit, valid_runs, stimulus, expected):
    sustained = [length for start, length in valid_runs
                 if marks["sustained"] <= start < marks["sustained_end"]]
    assert sustained.count(words_per_block(3)) >= 2, "256-QAM words did not leave at one per cycle"
    peak = max(int(line[1:5], 16) for line in expected)
    assert peak > 0, "starvation did not overflow the FIFO"
    assert unit.reads_with_credit > 0, "no credit arrived as the last credit was spent"
    assert unit.credit_stalls > 0, "the counter never held back a word"
    sofs = sum(int(line[0], 16) & 1 for line in expected)
    print("cases: %d cycles, %d words, %d with llr_sof, %d dropped, %d reads on a same-cycle credit"
          % (len(cycles), unit.reads, sofs, peak, unit.reads_with_credit))


def check_labels(rng):
    """Hard decisions from the LLR signs must give back the frame model's bits."""
    for modulation in range(4):
        q = modulation + 1
        bits = rng.integers(0, 2, size=2 * q * 2 * 200)
        symbols = frames.map_qam(bits, modulation) / frames.half_spacing(modulation)
        samples = np.round(64 * np.stack([symbols.real, symbols.imag], axis=1)).astype(int)
        mantissa, shift = gain(48 - MODULATION_OFFSET[modulation], modulation, 0)
        decided = []
        for pair in samples.reshape(-1, 4):
            dm_sym = sum((int(v) & 0xFFF) << (12 * axis) for axis, v in enumerate(pair))
            decided.extend(int(llr < 0) for llr in beat_llrs(dm_sym, modulation, mantissa, shift))
        assert decided == [int(b) for b in bits], "labels differ from the frame model"
    print("cases: LLR signs give back the frame model's labels for every modulation")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[2]
                                             / "cases" / "unit_demapper"))
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--credit-wait", type=int, default=CREDIT_WAIT_MIN)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    check_labels(np.random.default_rng(args.seed + 1))
    cycles, marks, resets = build(rng)
    stimulus, expected, unit, valid_runs = run(cycles, marks, resets, rng, args.credit_wait)
    check(cycles, marks, resets, unit, valid_runs, stimulus, expected)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (out / "expected.hex").write_text("\n".join(expected) + "\n")
    (out / "params.hex").write_text("%08x\n" % len(stimulus))
    print("cases: written to %s" % out)


if __name__ == "__main__":
    main()
