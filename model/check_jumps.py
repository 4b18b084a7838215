#!/usr/bin/env python3
# Carrier jumps inside pilot blocks

import argparse
import sys

import numpy as np

try:
    from model import frames, gen_cases
except ImportError:
    import frames
    import gen_cases

QUARTER = np.pi / 2
HALF = np.pi

# Hazards of the outlier test: name, case, overrides, frames in which symbol errors are allowed
HAZARDS = [
    ("jumps in both pilots of frame 3", "both_pilots", {}, {3}),
    ("jump in pilot A of frame 3 and pilot B of frame 4", "pilot_b_jump",
     dict(slip=(3, 0, 200, QUARTER), slips=[(4, 1, 200, HALF)]), {3, 4}),
    ("jump on the last beat of pilot B", "pilot_b_last", {}, {3}),
    ("quarter turn at symbol 510 of pilot B", "pilot_b_jump", dict(slip=(3, 1, 510, QUARTER)), {3}),
    ("jump at symbol 200 of pilot B at 20 kHz", "qam256_cfo", dict(slip=(3, 1, 200, QUARTER)), {3}),
    ("jump at symbol 200 of pilot B, multipath case", "multipath",
     dict(slip=(3, 1, 200, QUARTER), snr_db=44.0), {3}),
    ("jump at symbol 200 of pilot B, profile changes every frame", "workload",
     dict(slip=(4, 1, 200, QUARTER)), {4}),
    ("jump at symbol 200 of pilot B, other clk_half phase", "pilot_b_jump", dict(divider_phase=1), {3}),
    ("jump at symbol 300 of pilot A of frame 4, one echo at -1 dB", "pilot_b_jump",
     dict(echoes=(1, -1.0), slip=(4, 0, 300, QUARTER)), {4}),
    ("jump at symbol 300 of pilot A of frame 4, three echoes at -6 dB", "pilot_b_jump",
     dict(echoes=(3, -6.0), slip=(4, 0, 300, QUARTER)), {4}),
]

# Jumps that the test does not cover: the first two frames after the core reset, where no measured SNR
# exists yet, and a third refresh of one pilot in a row with a jump
LIMITS = [
    ("jump at symbol 200 of pilot B of frame 0", dict(slip=(0, 1, 200, QUARTER))),
    ("jump at symbol 200 of pilot B of frame 1", dict(slip=(1, 1, 200, QUARTER))),
    ("jumps in pilot B of frames 3 and 4", dict(slip=(3, 1, 200, QUARTER), slips=[(4, 1, 300, QUARTER)])),
    ("jumps in pilot B of frames 2, 3 and 4",
     dict(slip=(2, 1, 200, QUARTER), slips=[(3, 1, 300, QUARTER), (4, 1, 100, QUARTER)])),
    ("16 degree step at symbol 100 of block 5 of frame 3", dict(seed=22, slip=(3, 5, 100, np.radians(16)))),
    ("17 degree step at symbol 100 of block 5 of frame 3", dict(seed=22, slip=(3, 5, 100, np.radians(17)))),
    ("jump at symbol 200 of pilot B at 20 kHz, seed 31", dict(case="qam256_cfo", seed=31, slip=(3, 1, 200, QUARTER))),
    ("gain step of +2 dB at block 3 of frame 3", dict(slip=(3, 1, 0, 0.0), gain_steps=[(3, 3, 0, 2.0)],
                                                       modulations=[0] + [3] * 9)),
]

# runs without a jump that give the false alarms, with the test's own noise at low SNR
FALSE_ALARM_SNR_DB = (12.0, 18.0, 24.0, 30.0)
FALSE_ALARM_OFFSETS_HZ = (10e3, 15e3, 20e3)
FALSE_ALARM_SEEDS = (13, 31, 32)
FALSE_ALARM_CHANNELS = (("one echo at -1 dB", (1, -1.0)), ("three echoes at -6 dB", (3, -6.0)))


def run(name, overrides):
    overrides = dict(overrides)
    model_options = {}
    if "divider_phase" in overrides:
        model_options["divider_phase"] = overrides.pop("divider_phase")
    scenario, result, rx = gen_cases.simulate(name, overrides, **model_options)
    _, symbol_errors, mer = gen_cases.summary(scenario, result)
    rejected = [(number, "AB"[pilot], count) for number, pilot, _, count in rx.fp.rejections if count]
    run.tested = 256 * sum(1 for _, _, shift, _ in rx.fp.rejections if shift is not None)
    run.pl_freq = rx.pl.pl_freq
    return symbol_errors, mer, rejected, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="1.1", choices=gen_cases.RELEASES,
                        help="model behaviour of that release")
    args = parser.parse_args()
    gen_cases.set_release(args.release)
    failed = False

    # work through the hazards
    for title, name, overrides, allowed in HAZARDS:
        symbol_errors, mer, rejected, _ = run(name, overrides)
        late = {n: e for n, e in symbol_errors.items() if e and n > max(allowed)}
        print(f"check_jumps: {title}: symbol errors by frame {dict(sorted(symbol_errors.items()))}, "
              f"rejected {rejected or 'none'}", flush=True)
        failed |= bool(late)

    # compare the other clk_half phase word for word
    _, _, _, phase0 = run("pilot_b_jump", {})
    _, _, _, phase1 = run("pilot_b_jump", dict(divider_phase=1))
    same = all(getattr(phase0, field) == getattr(phase1, field) for field in ("eqbin", "tsym", "llr", "prof"))
    print(f"check_jumps: pilot_b_jump in both clk_half phases: {'same' if same else 'different'} streams",
          flush=True)
    failed |= not same

    # report the jumps that the test does not cover, without judging them
    for title, overrides in LIMITS:
        overrides = dict(overrides)
        symbol_errors, _, rejected, _ = run(overrides.pop("case", "pilot_b_jump"), overrides)
        print(f"check_jumps: {title} (not covered): symbol errors by frame "
              f"{dict(sorted(symbol_errors.items()))}, rejected {rejected or 'none'}", flush=True)

    # count false alarms without a jump
    alarms = 0
    observations = 0
    for snr_db in FALSE_ALARM_SNR_DB:
        for seed in FALSE_ALARM_SEEDS:
            overrides = dict(seed=seed, modulations=[0] * 6, snr_db=snr_db)
            _, _, rejected, _ = run("slip", dict(overrides, slip=(3, 1, 0, 0.0)))
            count = sum(c for _, _, c in rejected)
            alarms += count
            observations += run.tested
            print(f"check_jumps: QPSK at {snr_db:.0f} dB, seed {seed}, no jump: {count} rejected", flush=True)
    for offset in FALSE_ALARM_OFFSETS_HZ:
        for seed in FALSE_ALARM_SEEDS:
            symbol_errors, _, rejected, _ = run("qam256_cfo", dict(seed=seed, cfo_hz=offset))
            count = sum(c for _, _, c in rejected)
            alarms += count
            observations += run.tested
            print(f"check_jumps: 256-QAM at {offset / 1e3:.0f} kHz, seed {seed}, no jump: {count} rejected, "
                  f"symbol errors {sum(symbol_errors.values())}", flush=True)
    for title, echoes in FALSE_ALARM_CHANNELS:
        for seed in FALSE_ALARM_SEEDS:
            symbol_errors, _, rejected, _ = run("pilot_b_jump", dict(seed=seed, echoes=echoes, slip=(3, 1, 0, 0.0)))
            count = sum(c for _, _, c in rejected)
            alarms += count
            observations += run.tested
            print(f"check_jumps: 256-QAM, {title}, seed {seed}, no jump: {count} rejected", flush=True)
    print(f"check_jumps: {alarms} false alarms in {observations} tested observations without a jump")

    # report where the integrator settles at a low SNR, where the limit clips noise
    _, _, _, _ = run("qam256_cfo", dict(seed=13, modulations=[0] * 6, snr_db=10.0))
    print(f"check_jumps: QPSK at 10 dB and 20 kHz: pl_freq {run.pl_freq} at the end, "
          f"{round(20e3 / 2.25e9 * 2 ** 24)} for the offset", flush=True)
    failed |= alarms != 0

    print("check_jumps: FAIL, symbol errors after the frame of a jump, or a false alarm" if failed
          else "check_jumps: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
