#!/usr/bin/env python3
# Re-acquisition of the estimates after a carrier jump inside the first refresh (release 1.3)

import argparse
import multiprocessing
import sys

import numpy as np

try:
    from model import gen_cases
except ImportError:
    import gen_cases

QUARTER = np.pi / 2
HALF = np.pi

# Frames of the check: frame 0 in QPSK, as in every case, then seven frames of one constellation
FRAME_COUNT = 8
CONSTELLATIONS = (("256-QAM at 44 dB", gen_cases.QAM256, 44.0), ("64-QAM at 38 dB", gen_cases.QAM64, 38.0))

# Places of the jump in frame 0 (pilot, symbol), its sizes and seeds
FIRST_PLACES = [(pilot, symbol) for pilot in (0, 1) for symbol in (0, 10, 30, 60, 100, 200, 300, 400, 450, 480,
                                                                     500, 511)]
TURNS = (("quarter", QUARTER), ("half", HALF))
SEEDS = (15, 21, 22)

# Jumps in pilot B of frame 1, in the check refresh itself
CHECK_PLACES = [(1, symbol) for symbol in (100, 200, 300)]

# Jumps within 12 symbols of either end of frame 0's pilots, reported and not judged
EDGE_PLACES = [(0, symbol) for symbol in range(1, 13)] + [(1, symbol) for symbol in range(500, 511)]
EDGE_TURNS = (("quarter", QUARTER), ("half", HALF), ("minus quarter", -QUARTER))

# First frame that must be free of symbol errors after a jump in frame 0 or in frame 1. The frame after a
# re-acquisition is demapped with the profile of the last good header, so a profile change there costs a frame.
BOUND_FRAME_0 = 5
BOUND_FRAME_1 = 3

# Runs without a jump in frames 0 and 1, none of which may re-acquire: release 1.1's false-alarm table, QPSK at
# 10 dB and 20 kHz, 64-QAM through the fading channels, and every top-level case
FALSE_ALARM_SNR_DB = (12.0, 18.0, 24.0, 30.0)
FALSE_ALARM_OFFSETS_HZ = (10e3, 15e3, 20e3)
FALSE_ALARM_SEEDS = (13, 31, 32)
FALSE_ALARM_CHANNELS = (("one echo at -1 dB", (1, -1.0)), ("three echoes at -6 dB", (3, -6.0)))

# Flat QPSK far below its operating point, and a sweep through a fading channel over the SNRs where the
# latest SNR of the check frame lies near the limits of the outlier counts
LOW_SNR_DB = (3.0, 5.0, 7.0, 9.0)
SWEEP = (("QPSK", gen_cases.QPSK, (18.0, 20.0, 22.0, 24.0, 26.0)),
         ("16-QAM", gen_cases.QAM16, (18.0, 20.0, 22.0, 24.0, 26.0)),
         ("64-QAM", gen_cases.QAM64, (22.0, 24.0, 26.0, 28.0)))

# QPSK at 12 dB through the fading channels, where release 1.1 already leaves hundreds of symbol errors in
# every frame
LOW_CHANNEL_SNR_DB = 12.0


def simulate(job):
    """One run: (title, case, overrides) to (title, symbol errors by frame, re-acquisitions, checks)."""
    title, name, overrides, release = job
    gen_cases.set_release(release)
    scenario, result, rx = gen_cases.simulate(name, dict(overrides))
    _, symbol_errors, _ = gen_cases.summary(scenario, result)
    return (title, [symbol_errors.get(n, 0) for n in range(len(scenario.frames))],
            list(rx.fp.reacquisitions), list(rx.fp.spreads))


def jump_jobs(release):
    jobs = []
    for name, modulation, snr_db in CONSTELLATIONS:
        frames = dict(modulations=[gen_cases.QPSK] + [modulation] * (FRAME_COUNT - 1), snr_db=snr_db)
        for seed in SEEDS:
            for turn, radians in TURNS:
                for pilot, symbol in FIRST_PLACES:
                    title = f"{name}, seed {seed}, {turn} turn at symbol {symbol} of pilot {'AB'[pilot]} of frame 0"
                    jobs.append((title, "pilot_b_jump", dict(frames, seed=seed, slip=(0, pilot, symbol, radians)),
                                 release))
                for pilot, symbol in CHECK_PLACES:
                    title = f"{name}, seed {seed}, {turn} turn at symbol {symbol} of pilot {'AB'[pilot]} of frame 1"
                    jobs.append((title, "pilot_b_jump", dict(frames, seed=seed, slip=(1, pilot, symbol, radians)),
                                 release))

    # the profile changes in every frame of the workload case
    for frame in (0, 1):
        for turn, radians in TURNS:
            for pilot, symbol in ((0, 200), (1, 200)):
                title = (f"workload, {turn} turn at symbol {symbol} of pilot {'AB'[pilot]} of frame {frame}")
                jobs.append((title, "workload", dict(slip=(frame, pilot, symbol, radians)), release))
    return jobs


def edge_jobs(release):
    jobs = []
    for name, modulation, snr_db in CONSTELLATIONS + (("QPSK at 18 dB", gen_cases.QPSK, 18.0),):
        frames = dict(modulations=[gen_cases.QPSK] + [modulation] * (FRAME_COUNT - 1), snr_db=snr_db)
        for seed in SEEDS:
            for turn, radians in EDGE_TURNS:
                for pilot, symbol in EDGE_PLACES:
                    title = f"{name}, seed {seed}, {turn} turn at symbol {symbol} of pilot {'AB'[pilot]} of frame 0"
                    jobs.append((title, "pilot_b_jump", dict(frames, seed=seed, slip=(0, pilot, symbol, radians)),
                                 release))
    return jobs


def quiet_jobs(release):
    jobs = []
    for seed in FALSE_ALARM_SEEDS:
        for snr_db in FALSE_ALARM_SNR_DB:
            jobs.append((f"QPSK at {snr_db:.0f} dB, seed {seed}", "slip",
                         dict(seed=seed, modulations=[0] * 6, snr_db=snr_db, slip=(3, 1, 0, 0.0)), release))
        for offset in FALSE_ALARM_OFFSETS_HZ:
            jobs.append((f"256-QAM at {offset / 1e3:.0f} kHz, seed {seed}", "qam256_cfo",
                         dict(seed=seed, cfo_hz=offset), release))
        jobs.append((f"QPSK at 10 dB and 20 kHz, seed {seed}", "qam256_cfo",
                     dict(seed=seed, modulations=[0] * 6, snr_db=10.0), release))
        for snr_db in LOW_SNR_DB:
            jobs.append((f"QPSK at {snr_db:.0f} dB, seed {seed}", "slip",
                         dict(seed=seed, modulations=[0] * 4, snr_db=snr_db, slip=(2, 1, 0, 0.0)), release))
        for name, modulation, snrs in SWEEP:
            for snr_db in snrs:
                jobs.append((f"{name} at {snr_db:.1f} dB through three echoes at -6 dB, seed {seed}", "slip",
                             dict(seed=seed, modulations=[0] + [modulation] * 3, snr_db=snr_db, echoes=(3, -6.0),
                                  slip=(2, 1, 0, 0.0)), release))
        for title, echoes in FALSE_ALARM_CHANNELS:
            jobs.append((f"256-QAM, {title}, seed {seed}", "pilot_b_jump",
                         dict(seed=seed, echoes=echoes, slip=(3, 1, 0, 0.0)), release))
            jobs.append((f"64-QAM at 38 dB, {title}, seed {seed}", "slip",
                         dict(seed=seed, echoes=echoes, modulations=[0] + [2] * 5, snr_db=38.0,
                              slip=(3, 1, 0, 0.0)), release))
            jobs.append((f"QPSK at {LOW_CHANNEL_SNR_DB:.0f} dB, {title}, seed {seed}", "slip",
                         dict(seed=seed, echoes=echoes, modulations=[0] * 6, snr_db=LOW_CHANNEL_SNR_DB,
                              slip=(3, 1, 0, 0.0)), release))
    for name in list(gen_cases.CASES) + list(gen_cases.ECO_CASES):
        jobs.append((f"case {name}", name, {}, release))
    return jobs


def last_error_frame(errors):
    late = [n for n, count in enumerate(errors) if count]
    return late[-1] if late else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="1.3", choices=gen_cases.RELEASES,
                        help="model behaviour of that release; 1.1 shows the check failing")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--quick", action="store_true", help="the first seed only")
    args = parser.parse_args()
    global SEEDS, FALSE_ALARM_SEEDS
    if args.quick:
        SEEDS = SEEDS[:1]
        FALSE_ALARM_SEEDS = FALSE_ALARM_SEEDS[:1]

    failed = False
    with multiprocessing.Pool(args.jobs) as pool:
        # jumps in the first refresh and in the check refresh
        worst = {}
        edge_late = {}
        edge_runs = {}
        misses = 0
        runs = 0
        for title, errors, reacquisitions, _ in pool.imap(simulate, jump_jobs(args.release)):
            frame = 0 if title.endswith("of frame 0") else 1
            bound = BOUND_FRAME_0 if frame == 0 else BOUND_FRAME_1
            last = last_error_frame(errors)
            late = last >= bound
            key = (title.split(",")[0], frame)
            worst[key] = max(worst.get(key, -1), last)
            print(f"check_reacquire: {title}: symbol errors by frame {errors}, "
                  f"{len(reacquisitions)} re-acquisitions{', LATE' if late else ''}", flush=True)
            misses += late
            runs += 1
        for title, errors, reacquisitions, checks in pool.imap(simulate, edge_jobs(args.release)):
            last = last_error_frame(errors)
            key = (title.split(",")[0], "edge")
            worst[key] = max(worst.get(key, -1), last)
            edge_late[title.split(",")[0]] = edge_late.get(title.split(",")[0], 0) + (last >= BOUND_FRAME_0)
            edge_runs[title.split(",")[0]] = edge_runs.get(title.split(",")[0], 0) + 1
            print(f"check_reacquire: {title} (near an end, reported only): symbol errors by frame {errors}, "
                  f"{len(reacquisitions)} re-acquisitions{', late' if last >= BOUND_FRAME_0 else ''}", flush=True)
        for name in sorted(edge_runs):
            print(f"check_reacquire: {name}, jumps near the ends of frame 0's pilots (reported only): "
                  f"{edge_runs[name] - edge_late[name]} of {edge_runs[name]} free of symbol errors from frame "
                  f"{BOUND_FRAME_0} on")
        for (name, frame), last in sorted(worst.items(), key=str):
            where = "near the ends of frame 0's pilots" if frame == "edge" else f"in frame {frame}"
            print(f"check_reacquire: {name}, jumps {where}: last frame with symbol errors {last}")
        print(f"check_reacquire: {runs - misses} of {runs} jumps free of symbol errors from their bound on")
        failed |= misses != 0

        # runs without a jump
        alarms = 0
        quiet = 0
        for title, errors, reacquisitions, checks in pool.imap(simulate, quiet_jobs(args.release)):
            print(f"check_reacquire: {title}, no jump: {len(reacquisitions)} re-acquisitions, "
                  f"check figures {checks}", flush=True)
            alarms += len(reacquisitions)
            quiet += 1
        print(f"check_reacquire: {alarms} re-acquisitions in {quiet} runs without a jump")
        failed |= alarms != 0

    print("check_reacquire: FAIL, symbol errors from the bound on, or a re-acquisition without a jump" if failed
          else "check_reacquire: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
