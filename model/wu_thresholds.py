#!/usr/bin/env python3
"""Re-acquisition threshold cases."""

import argparse
import collections
import math
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import transform  # noqa: E402
from fde_rx import FIRST_SOF_LINE  # noqa: E402
from frequency_path import (BINS, CFG_WU_RESET, PILOT_A, PILOT_B, HEADER, DATA, REACQUIRE_HALF,  # noqa: E402
                            REACQUIRE_HALF_SNR, REACQUIRE_QUARTER, REACQUIRE_QUARTER_SNR, REACQUIRE_SPREAD,
                            REACQUIRE_SPREAD_SNR, REACQUIRE_SPREAD_TIGHT, REACQUIRE_TIGHT_SNR, FrequencyPath,
                            pilot_index)
from wu_cases import written_bins  # noqa: E402

CASE_ROOT = HERE.parent / "tests" / "cases" / "eco2_thresholds"
RESET_LINES = 70
TAIL_LINES = 200
FIRST_SEED = 1300
SEEDS = 20
SEARCH_STEPS = 40

# Channel magnitude in 12-bit bin units. Estimates stay below the 17-bit clip (850 x 2047 / 32 is about
# 54,400 against 65,535).
GAIN_LOW = 500.0
GAIN_HIGH = 850.0
DATA_LEVEL = 800

# An observation shrunk to 1/4 lies 0.75 of the estimate away, beyond the half threshold (0.5). One shrunk to
# 5/8 lies 0.375 away, beyond the quarter threshold (0.25) only. Neither bin gets noise, so that its distance
# stays clear of both thresholds.
HALF_SCALE = 0.25
QUARTER_SCALE = 0.625

# Noise on the other bins of the check frame, relative to each bin's gain, with a spread of magnitudes so that
# the mean SNR moves in small steps as the scale moves.
NOISE_LOW = 2.0 ** -6
NOISE_HIGH = 1.0
NOISE_JITTER = 0.3

# frame order of a case: the first refreshes, then the check refreshes
BLOCKS = [PILOT_A, PILOT_B, HEADER, DATA] * 2
GAPS = [0, 3, 1, 2, 0, 5, 1, 4]

Target = collections.namedtuple(
    "Target", "term spread_a spread_b halves_a halves_b quarters_a quarters_b snr reacquire")

# spread: bins turned by a quarter turn; halves: observations beyond the half threshold; quarters: observations
# beyond the quarter threshold only; snr: the latest SNR of the check frame
CASES = {
    "spread_32_snr_64": Target("wide", 32, 0, 0, 0, 0, 0, 64, True),
    "spread_32_snr_63": Target("wide", 32, 0, 0, 0, 0, 0, 63, False),
    "spread_31_snr_64": Target("wide", 31, 0, 0, 0, 0, 0, 64, False),
    "spread_12_snr_96": Target("tight", 0, 12, 0, 0, 0, 0, 96, True),
    "spread_12_snr_95": Target("tight", 0, 12, 0, 0, 0, 0, 95, False),
    "spread_11_snr_96": Target("tight", 0, 11, 0, 0, 0, 0, 96, False),
    "halves_12_snr_112": Target("halves", 0, 0, 6, 6, 0, 0, 112, True),
    "halves_12_snr_111": Target("halves", 0, 0, 6, 6, 0, 0, 111, False),
    "halves_11_snr_112": Target("halves", 0, 0, 6, 5, 0, 0, 112, False),
    "halves_13_snr_112": Target("halves", 0, 0, 7, 6, 0, 0, 112, True),
    "quarters_24_snr_116": Target("quarters", 0, 0, 0, 0, 12, 12, 116, True),
    "quarters_24_snr_115": Target("quarters", 0, 0, 0, 0, 12, 12, 115, False),
    "quarters_23_snr_116": Target("quarters", 0, 0, 0, 0, 12, 11, 116, False),
    "quarters_25_snr_116": Target("quarters", 0, 0, 0, 0, 13, 12, 116, True),
}


class CheckRecorder(FrequencyPath):
    """The model with the raw counts of each check refresh kept."""

    REACQUIRE = True
    OUTLIER_TEST = True

    def __init__(self, cfg_wu=CFG_WU_RESET):
        super().__init__(cfg_wu)
        self.checks = {}

    def check(self, pilot, turns, outliers, quarter=0):
        self.checks[pilot] = (BINS // 2 - max(turns), turns.index(max(turns)), outliers, quarter)
        super().check(pilot, turns, outliers, quarter)


def pilot_bins(pilot):
    return [k for k in range(BINS) if (k >> 1) & 1 == pilot]


def to_bins(values):
    values = np.clip(np.round(values), -2047, 2047)
    return [(int(v.real), int(v.imag)) for v in values]


class Draw:
    """Channel, marked bins and noise of one seed, with the noise scale left free."""

    def __init__(self, target, seed):
        rng = np.random.default_rng(seed)
        self.gain = rng.uniform(GAIN_LOW, GAIN_HIGH, BINS) * np.exp(2j * np.pi * rng.uniform(0, 1, BINS))
        self.pilot = np.exp(2j * np.pi * np.array([pilot_index(k) for k in range(BINS)]) / 1024)
        self.other = [rng.integers(-DATA_LEVEL, DATA_LEVEL + 1, (BINS, 2)) for _ in range(4)]
        self.noise = ((1 + NOISE_JITTER * rng.uniform(-1, 1, BINS)) * np.abs(self.gain)
                      * np.exp(2j * np.pi * rng.uniform(0, 1, BINS)))

        # mark the bins of each check refresh
        self.factor = np.ones(BINS, dtype=complex)
        self.noisy = np.ones(BINS, dtype=bool)
        marks = {PILOT_A: (target.spread_a, target.halves_a, target.quarters_a),
                 PILOT_B: (target.spread_b, target.halves_b, target.quarters_b)}
        for pilot, (turned, halves, quarters) in marks.items():
            chosen = rng.permutation(pilot_bins(pilot))
            self.factor[chosen[:turned]] = 1j
            marked = chosen[turned:turned + halves]
            self.factor[marked] = HALF_SCALE
            self.noisy[marked] = False
            marked = chosen[turned + halves:turned + halves + quarters]
            self.factor[marked] = QUARTER_SCALE
            self.noisy[marked] = False

    def blocks(self, scale):
        clean = self.gain * self.pilot
        check = clean * self.factor + scale * self.noise * self.noisy
        other = iter(self.other)
        bins = []
        for index, kind in enumerate(BLOCKS):
            if kind in (PILOT_A, PILOT_B):
                bins.append(to_bins(check if index >= 4 else clean))
            else:
                bins.append([tuple(int(v) for v in pair) for pair in next(other)])
        return bins


def run_model(bins, stop=None):
    """Play the blocks through the model and collect its streams."""
    model = CheckRecorder()
    streams = {"eqbin": [], "desc": [], "snr": [], "est": [], "reacquire": []}
    for index, kind in enumerate(BLOCKS[:stop]):
        count = model.frame_snr_count
        beats, word = model.block(bins[index], kind == PILOT_A, 0, 0, 0)
        streams["eqbin"].extend(beats)
        streams["desc"].append(word)
        if kind in (PILOT_A, PILOT_B):
            streams["est"].append(written_bins(kind, model.last_rejected))
        if kind == PILOT_B:
            streams["reacquire"].append(int(model.reacquire_pending))
        if model.frame_snr_count != count:
            streams["snr"].append(model.frame_snr)
    return model, streams


def landed(model):
    spread_a, common_a, halves_a, quarters_a = model.checks[PILOT_A]
    spread_b, common_b, halves_b, quarters_b = model.checks[PILOT_B]
    return {"spread_a": spread_a, "spread_b": spread_b, "halves": halves_a + halves_b,
            "quarters": quarters_a + quarters_b, "differ": common_a != common_b, "snr": model.latest_snr}


def terms(figures):
    """Each condition of the decision, from the landed figures."""
    snr = figures["snr"]
    widest = max(figures["spread_a"], figures["spread_b"])
    return {"differ": figures["differ"],
            "wide": snr >= REACQUIRE_SPREAD_SNR and widest >= REACQUIRE_SPREAD,
            "tight": snr >= REACQUIRE_TIGHT_SNR and widest >= REACQUIRE_SPREAD_TIGHT,
            "halves": snr >= REACQUIRE_HALF_SNR and figures["halves"] >= REACQUIRE_HALF,
            "quarters": snr >= REACQUIRE_QUARTER_SNR and figures["quarters"] >= REACQUIRE_QUARTER}


def land(name, target):
    """Search seeds and noise scales until the check frame's SNR is the target's."""
    for seed in range(FIRST_SEED, FIRST_SEED + SEEDS):
        draw = Draw(target, seed)
        low = math.log(NOISE_LOW)
        high = math.log(NOISE_HIGH)
        for _ in range(SEARCH_STEPS):
            scale = math.exp((low + high) / 2)
            model, _ = run_model(draw.blocks(scale), stop=6)
            snr = model.latest_snr
            if snr == target.snr:
                return draw, scale, seed
            if snr > target.snr:
                low = math.log(scale)
            else:
                high = math.log(scale)
        print(f"wu_thresholds: {name}: seed {seed} missed SNR {target.snr}, last {snr} at scale {scale:.5f}")
    raise SystemExit(f"wu_thresholds: {name}: no seed lands SNR {target.snr}")


def schedule(bins):
    """Stimulus lines: a reset, the window that fde_eq ignores, then the blocks with gaps."""
    lines = [1 << 75] * RESET_LINES
    released = len(lines)
    lines += [0] * FIRST_SOF_LINE
    starts = []
    for index, kind in enumerate(BLOCKS):
        lines += [0] * GAPS[index]
        starts.append(len(lines) - released)
        lines += transform.fbin_lines(bins[index], kind == PILOT_A)
    lines += [0] * TAIL_LINES

    # pilots must start in both clk_half phases
    phases = {starts[i] % 2 for i, kind in enumerate(BLOCKS) if kind in (PILOT_A, PILOT_B)}
    assert phases == {0, 1}, f"pilot blocks start in phases {phases} only"
    return lines


def make_case(name, target):
    draw, scale, seed = land(name, target)
    bins = draw.blocks(scale)
    model, streams = run_model(bins)

    # The landed figures must be exactly the intended ones. Below an SNR of 112 noise sets the outlier counts,
    # which the SNR then keeps out of the decision.
    figures = landed(model)
    intended = {"spread_a": target.spread_a, "spread_b": target.spread_b, "differ": False, "snr": target.snr}
    if target.term in ("halves", "quarters"):
        intended["halves"] = target.halves_a + target.halves_b
        intended["quarters"] = intended["halves"] + target.quarters_a + target.quarters_b
    print(f"wu_thresholds: {name}: seed {seed}, noise scale {scale:.5f}, landed spread A {figures['spread_a']}, "
          f"spread B {figures['spread_b']}, halves {figures['halves']}, quarters {figures['quarters']}, "
          f"SNR {figures['snr']}")
    for key, value in intended.items():
        assert figures[key] == value, f"{name}: {key} landed at {figures[key]}, intended {value}"

    # only the term under test may be on, and the model must decide as intended
    on = [term for term, value in terms(figures).items() if value]
    assert set(on) <= {target.term}, f"{name}: terms {on} on besides {target.term}"
    decided = streams["reacquire"][-1] == 1
    assert decided == bool(on), f"{name}: the model decides {decided} where the terms give {bool(on)}"
    assert decided == target.reacquire, f"{name}: the model decides {decided}, intended {target.reacquire}"
    assert streams["reacquire"][:-1] == [0], f"{name}: a first refresh decided {streams['reacquire']}"
    print(f"wu_thresholds: {name}: {'re-acquires' if decided else 'keeps the estimates'}, "
          f"as intended ({target.term} term {'on' if on else 'off'})")

    # write the case
    lines = schedule(bins)
    out = CASE_ROOT / name
    out.mkdir(parents=True, exist_ok=True)
    params = [len(lines), len(streams["eqbin"]), len(streams["desc"]), len(streams["snr"]), CFG_WU_RESET,
              len(streams["est"])]
    (out / "params.hex").write_text("".join(f"{v:08x}\n" for v in params))
    (out / "stim.hex").write_text("".join(f"{w:026x}\n" for w in lines))
    (out / "eqbin.hex").write_text("".join(f"{w:015x}\n" for w in streams["eqbin"]))
    (out / "desc.hex").write_text("".join(f"{w:03x}\n" for w in streams["desc"]))
    (out / "snr.hex").write_text("".join(f"{w:02x}\n" for w in streams["snr"]))
    (out / "est.hex").write_text("".join(f"{w:0129x}\n" for w in streams["est"]))
    flags = streams["reacquire"]
    (out / "reacquire.hex").write_text("".join(f"{v:x}\n" for v in [len(flags)] + flags))
    print(f"wu_thresholds: {name}: {len(lines)} cycles, {len(flags)} decisions written to {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--list", action="store_true", help="print the case names and stop")
    args = parser.parse_args()
    if args.list:
        print("\n".join(CASES))
        return 0
    for name in args.cases:
        make_case(name, CASES[name])
    return 0


if __name__ == "__main__":
    sys.exit(main())
