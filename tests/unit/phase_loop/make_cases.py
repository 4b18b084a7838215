#!/usr/bin/env python3
"""Phase loop unit cases: stimulus and expected outputs from the model."""

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import phase_loop as pl  # noqa: E402
from model.sincos import rom  # noqa: E402

CASES = ROOT / "tests" / "cases" / "unit_phase_loop"
STEP = (724, 324, 158, 79)
ROUND_TRIP = 300
RESET_CYCLES = 20
CHU = np.exp(2j * np.pi * ((np.arange(512) ** 2) % 1024) / 1024)


def profile_word(modulation):
    step = STEP[modulation]
    gain = round(65536 / step)
    return modulation | (gain << 2) | (step << 14)


def grid_levels(rng, modulation, count):
    half = 1 << modulation
    return rng.integers(-half, half, size=(count, 2)) * 2 + 1


class Stream:
    """Air-time symbol stream, the blocks' schedule and the per-cycle port inputs."""

    def __init__(self, cycles, rng):
        self.rng = rng
        self.cycles = cycles
        self.inputs = [dict(tsym_valid=0, tsym_sob=0, tsym_data=0, desc_write=0, desc_data=0,
                            prof_word=0, prof_load=0, rst=0, cfg_pl=pl.CFG_PL_RESET)
                       for _ in range(cycles)]
        for line in self.inputs[:RESET_CYCLES]:
            line["rst"] = 1
        self.blocks = []
        self.symbol = 0

    def block(self, start, block_type, modulation, channel, descriptor=True, scale=0):
        rng = self.rng
        levels = None
        if block_type in (pl.PILOT_A, pl.PILOT_B):
            symbols = CHU * 1024
        else:
            mod = modulation if block_type == pl.DATA else 0
            levels = grid_levels(rng, mod, 448)
            d = 1024 * math.sqrt(3 / (2 * (4 ** (mod + 1) - 1)))
            payload = (levels[:, 0] + 1j * levels[:, 1]) * d
            symbols = np.concatenate([payload, CHU[448:] * 1024])
        k = self.symbol + np.arange(512)
        rx = symbols * np.exp(1j * channel(k))
        rx = rx + (rng.normal(size=512) + 1j * rng.normal(size=512)) * channel.noise
        self.symbol += 512
        ri = np.clip(np.round(rx.real), -8192, 8191).astype(np.int64)
        rq = np.clip(np.round(rx.imag), -8192, 8191).astype(np.int64)
        for beat in range(256):
            word = 0
            for lane in range(2):
                n = 2 * beat + lane
                word |= (int(ri[n]) & 0x3FFF) << (28 * lane)
                word |= (int(rq[n]) & 0x3FFF) << (28 * lane + 14)
            line = self.inputs[start + beat]
            line.update(tsym_valid=1, tsym_sob=int(beat == 0), tsym_data=word)
        if descriptor:
            line = self.inputs[start - ROUND_TRIP]
            line.update(desc_write=1, desc_data=(scale << 3) | block_type)
        self.blocks.append(dict(start=start, type=block_type, modulation=modulation,
                                levels=levels, descriptor=descriptor))

    def frame(self, start, modulation, data_blocks, channel, gap=0):
        t = start
        for block_type in (pl.PILOT_A, pl.PILOT_B, pl.HEADER):
            self.block(t, block_type, modulation, channel, scale=17 + block_type)
            if block_type == pl.HEADER:
                load = t + 223 + 21
                self.inputs[load].update(prof_load=1, prof_word=profile_word(modulation))
            t += 256 + gap
        for b in range(data_blocks):
            self.block(t, pl.DATA, modulation, channel, scale=40 + 8 * modulation + b)
            t += 256 + gap
        return t


class Channel:
    def __init__(self, phase_deg=0.0, freq=0.0, noise=0.0):
        self.phase = math.radians(phase_deg)
        self.freq = freq
        self.noise = noise
        self.jumps = []

    def __call__(self, k):
        theta = self.phase + 2 * math.pi * self.freq * k
        for at, deg in self.jumps:
            theta = theta + np.where(k >= at, math.radians(deg), 0.0)
        return theta


def run_model(stream):
    model = pl.PhaseLoop()
    outs = []
    for line in stream.inputs:
        outs.append(model.step(line["tsym_valid"], line["tsym_sob"], line["tsym_data"],
                               line["desc_write"], line["desc_data"], line["prof_word"],
                               line["prof_load"], cfg_pl=line["cfg_pl"], rst=line["rst"]))
    return outs


def dm_beats(outs):
    beats = []
    for cycle, out in enumerate(outs):
        if out["dm_valid"]:
            beats.append((cycle, out))
    return beats


def symbol_errors(stream, outs):
    """Per data block: symbol errors over the payload, from dm_sym."""
    beats = dm_beats(outs)
    result = []
    index = 0
    for block in stream.blocks:
        if not block["descriptor"]:
            continue
        if block.get("dropped"):
            continue
        chunk = beats[index:index + 256]
        index += 256
        if block["type"] != pl.DATA:
            continue
        half = 1 << block["modulation"]
        errors = 0
        for beat, (_, out) in enumerate(chunk[:224]):
            for lane in range(2):
                for axis in range(2):
                    v = pl.signed(out["dm_sym"] >> (24 * lane + 12 * axis), 12) / 64
                    decision = max(-(2 * half - 1), min(2 * half - 1, 2 * math.floor(v / 2) + 1))
                    if decision != block["levels"][2 * beat + lane][axis]:
                        errors += 1
                        break
        result.append((block["start"], block["modulation"], errors))
    return result


def write_case(name, stream, outs):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as f:
        for line in stream.inputs:
            word = line["tsym_data"]
            word |= line["tsym_sob"] << 56
            word |= line["tsym_valid"] << 57
            word |= line["desc_data"] << 58
            word |= line["desc_write"] << 69
            word |= line["prof_word"] << 70
            word |= line["prof_load"] << 102
            word |= line["cfg_pl"] << 103
            word |= line["rst"] << 120
            f.write(f"{word:032x}\n")
    with open(folder / "expected.hex", "w") as f:
        for out in outs:
            word = out["sts_pl"]
            word |= pl.unsigned(out["pl_freq"], 24) << 16
            word |= out["hdr_bits"] << 40
            word |= out["hdr_last"] << 44
            word |= out["hdr_first"] << 45
            word |= out["hdr_valid"] << 46
            word |= out["dm_scale"] << 47
            word |= out["dm_sym"] << 55
            word |= out["dm_first"] << 103
            word |= out["dm_type"] << 104
            word |= out["dm_sob"] << 106
            word |= out["dm_valid"] << 107
            word |= out["pl_ref"] << 108
            word |= out["pl_blocks"] << 132
            f.write(f"{word:034x}\n")
    with open(folder / "length.txt", "w") as f:
        f.write(f"{len(outs)}\n")
    print(f"  wrote {folder.relative_to(ROOT)}: {len(outs)} cycles")


def first_after_window():
    return RESET_CYCLES + pl.ROUND_TRIP_MAX + ROUND_TRIP + 16


def case_track(rng):
    """Phase and frequency offset, a profile change every frame."""
    channel = Channel(phase_deg=40.0, freq=2.0e-5, noise=8.0)
    stream = Stream(9000, rng)
    t = first_after_window()
    for modulation in (0, 1, 2, 3):
        t = stream.frame(t, modulation, 3, channel, gap=3)
    return stream, channel


def case_slip(rng):
    """A 90-degree phase step in a data block, which the decision-directed loop takes as a slip."""
    channel = Channel(phase_deg=-20.0, freq=-1.0e-5, noise=4.0)
    stream = Stream(7400, rng)
    # jump at symbol 100 of the second data block of the first frame
    channel.jumps.append((4 * 512 + 100, 90.0))
    t = first_after_window()
    t = stream.frame(t, 1, 4, channel)
    t = stream.frame(t, 3, 3, channel)
    return stream, channel


def case_latency(rng):
    """Noise-free QPSK on the grid, one beat off the grid, loop proportional path only."""
    channel = Channel()
    stream = Stream(2300, rng)
    t = first_after_window()
    stream.block(t, pl.HEADER, 0, channel)
    for line in stream.inputs:
        line["cfg_pl"] = 7 << pl.CFG_KI_SHIFT
    # put every symbol on (+724, +724), then push lane 1 of beat 100 off the grid
    for beat in range(256):
        line = stream.inputs[t + beat]
        word = 0
        for lane in range(2):
            word |= 724 << (28 * lane)
            word |= 724 << (28 * lane + 14)
        if beat == 100:
            word = (word & ~(0x3FFF << 42)) | (2000 << 42)
        line["tsym_data"] = word
    return stream, channel


def case_reset(rng):
    """Blocks in the window after reset, a block without descriptor, FIFO overflow, reset mid-block."""
    channel = Channel(phase_deg=10.0, noise=4.0)
    stream = Stream(6200, rng)
    # a block inside the window after reset, with no descriptor
    stream.block(700, pl.DATA, 0, channel, descriptor=False)
    stream.blocks[-1]["dropped"] = True
    t = first_after_window()
    t = stream.frame(t, 2, 1, channel)
    # a block without descriptor
    stream.block(t + 10, pl.DATA, 2, channel, descriptor=False)
    stream.blocks[-1]["dropped"] = True
    # nine descriptors in a row: the ninth overflows
    for i in range(9):
        stream.inputs[t + 300 + i].update(desc_write=1, desc_data=(i << 3) | pl.DATA)
    # reset in the middle of the next block
    t2 = t + 400
    stream.block(t2, pl.PILOT_A, 2, channel, descriptor=False)
    stream.blocks[-1]["dropped"] = True
    for c in range(t2 + 100, t2 + 164):
        stream.inputs[c]["rst"] = 1
    # after the reset: a block in the window, then a frame
    t3 = t2 + 164 + 1024 - 40
    stream.block(t3, pl.PILOT_A, 2, channel, descriptor=False)
    stream.blocks[-1]["dropped"] = True
    t4 = t2 + 164 + pl.ROUND_TRIP_MAX + ROUND_TRIP + 8
    stream.frame(t4, 0, 1, channel)
    return stream, channel


def case_open(rng):
    """Loop open through cfg_pl, then closed in the middle of a pilot."""
    channel = Channel(phase_deg=60.0, noise=4.0)
    stream = Stream(2500, rng)
    t = first_after_window()
    stream.block(t, pl.PILOT_A, 0, channel)
    stream.block(t + 256, pl.PILOT_B, 0, channel)
    for c in range(0, t + 128):
        stream.inputs[c]["cfg_pl"] = pl.CFG_PL_RESET | (1 << pl.CFG_OPEN)
    return stream, channel


def case_extremes(rng):
    """Full-scale random samples, extreme profile fields and loop gains."""
    channel = Channel()
    stream = Stream(5200, rng)
    t = first_after_window()
    kinds = [pl.PILOT_A, pl.PILOT_B, pl.HEADER, pl.DATA, pl.DATA, pl.HEADER, pl.DATA, pl.DATA]
    profiles = [3 | (4095 << 2) | (1 << 14) | (7 << 26),
                2 | (16 << 2) | (4095 << 14) | (7 << 26),
                1 | (2000 << 2) | (40 << 14) | (3 << 26)]
    for number, kind in enumerate(kinds):
        stream.block(t, kind, 3, channel, scale=255 - number)
        for beat in range(256):
            line = stream.inputs[t + beat]
            line["tsym_data"] = int(rng.integers(0, 1 << 56))
            if beat % 37 == 0:
                line["tsym_data"] = int(rng.choice([0x2000, 0x1FFF])) * 0x1000_4001_0004_0001 & ((1 << 56) - 1)
        if kind == pl.HEADER:
            stream.inputs[t + 240].update(prof_load=1, prof_word=profiles[number % 3])
        t += 256
    cfgs = [7 | (7 << 3), 0, 5 | (2 << 3)]
    for c, line in enumerate(stream.inputs):
        line["cfg_pl"] = cfgs[(c // 700) % 3]
    return stream, channel


BUILDERS = {
    "track": case_track,
    "slip": case_slip,
    "latency": case_latency,
    "reset": case_reset,
    "open": case_open,
    "extremes": case_extremes,
}


def check_track(stream, outs, errors):
    if any(errors):
        return "symbol errors under phase and frequency offset"
    return None


def check_slip(stream, outs, errors):
    # block 1 slips at its symbol 100, the unique word pulls it back
    if errors[1] < 300:
        return "the phase step did not cause a slip"
    if errors[2] > 10 or any(errors[3:]):
        return "the slip was not corrected by the unique word and the pilots"
    return None


def check_reset(stream, outs, errors):
    starts = sum(out["dm_sob"] for out in outs)
    if starts != 9:
        return f"{starts} blocks reached dm_sob, 9 expected"
    counted = 0
    for cycle in range(1, len(outs)):
        if not stream.inputs[cycle - 1]["rst"]:
            counted += (outs[cycle]["pl_blocks"] - outs[cycle - 1]["pl_blocks"]) % 16
    if counted != starts:
        return f"pl_blocks counted {counted} blocks, {starts} reached dm_sob"
    flags = [(out["sts_pl"] >> 4) & 3 for out in outs]
    if 3 not in flags or flags[-1] != 0:
        return "overflow and missing-descriptor flags not set, or not cleared by reset"
    return None


CHECKS = {"track": check_track, "slip": check_slip, "reset": check_reset}


def latency_of(outs):
    """Beats from the off-grid beat to the first later beat whose dm_sym moved."""
    beats = [out for _, out in dm_beats(outs)]
    reference = beats[0]["dm_sym"]
    hit = next(i for i, out in enumerate(beats) if out["dm_sym"] != reference)
    moved = next(i for i in range(hit + 1, len(beats)) if beats[i]["dm_sym"] != reference)
    return moved - hit


def write_sincos():
    with open(CASES / "sincos.hex", "w") as f:
        for index in range(1024):
            c, s = rom(index)
            f.write(f"{pl.unsigned(c, 12) << 12 | pl.unsigned(s, 12):06x}\n")
    print(f"  wrote {(CASES / 'sincos.hex').relative_to(ROOT)}: 1024 indices")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    args = parser.parse_args()
    status = 0
    CASES.mkdir(parents=True, exist_ok=True)
    write_sincos()
    for name in args.cases:
        rng = np.random.default_rng(sum(map(ord, name)))
        stream, _ = BUILDERS[name](rng)
        outs = run_model(stream)
        print(f"case {name}:")
        if name == "latency":
            latency = latency_of(outs)
            print(f"  loop latency {latency} cycles (model constant {pl.LOOP_LATENCY})")
            if latency != pl.LOOP_LATENCY:
                status = 1
        checked = symbol_errors(stream, outs) if name in ("track", "slip") else []
        for start, modulation, errors in checked:
            print(f"  data block at cycle {start}: modulation {modulation}, symbol errors {errors}")
        problem = CHECKS[name](stream, outs, [e for _, _, e in checked]) if name in CHECKS else None
        if problem:
            print(f"  model check failed: {problem}")
            status = 1
        write_case(name, stream, outs)
    return status


if __name__ == "__main__":
    sys.exit(main())
