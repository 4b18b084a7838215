#!/usr/bin/env python3
# The floor of faded bins in the check refresh (release 1.10): false re-acquisitions through fading channels
# without a jump, and jumps a few symbols into frame 0's pilot A, for each observation floor

import argparse
import multiprocessing
import sys

try:
    from model import check_reacquire, frequency_path, gen_cases
    from model.phase_loop import CFG_PL_RESET
except ImportError:
    import check_reacquire
    import frequency_path
    import gen_cases
    from phase_loop import CFG_PL_RESET

# Runs without a jump through fading channels: QPSK at 16 to 36 dB through one echo at -0.5, -1, -2 or -3 dB,
# two at -1 and -3 dB or three at -6 dB, six seeds, once with CFG_PL 0x0030 and two data blocks a frame at 768
# cycles and once with the reset setting and one data block at 500 cycles (1,764 runs)
FADE_CHANNELS = ((1, -0.5), (1, -1.0), (1, -2.0), (1, -3.0), (2, -1.0), (2, -3.0), (3, -6.0))
FADE_SNR_DB = range(16, 37)
FADE_SEEDS = range(1, 7)
FADE_SETTINGS = ((2, 768, gen_cases.CFG_PL), (1, 500, CFG_PL_RESET))

# Observation floors of the sweep; None is release 1.9's floor, which takes every bin below the estimate floor, and
# runs release 1.9's model
SWEEP = (None, 24, 32, 40, 48, 56, 64, 80)


def fade_jobs(release):
    jobs = []
    for count, level in FADE_CHANNELS:
        for snr_db in FADE_SNR_DB:
            for seed in FADE_SEEDS:
                for blocks, round_trip, cfg_pl in FADE_SETTINGS:
                    jobs.append((f"QPSK at {snr_db} dB, {count} echoes at {level} dB, {blocks} data blocks, "
                                 f"cfg_pl 0x{cfg_pl:02x}, seed {seed}", "slip",
                                 dict(seed=seed, modulations=[gen_cases.QPSK] * 3, data_blocks=blocks,
                                      round_trip=round_trip, snr_db=float(snr_db), echoes=(count, level),
                                      slip=(2, 1, 0, 0.0)), release, cfg_pl))
    return jobs


def simulate(job):
    """One run at an observation floor: (floor, job) to (title, symbol errors by frame, re-acquisitions). Each
    run sets the floor, since a worker keeps the value of its last run."""
    floor, job = job
    if floor is None:
        job = job[:3] + ("1.9" if job[3] == "1.10" else job[3],) + job[4:]
    else:
        frequency_path.REACQUIRE_FADED_OBS = floor
    title, errors, reacquisitions, _, _ = check_reacquire.simulate(job)
    return title, errors, reacquisitions


def run(pool, floor, release):
    """False re-acquisitions in the fading runs and late jumps of pilot A at one floor."""
    fades = [(floor, job) for job in fade_jobs(release)]
    false = sum(1 for _, _, reacquisitions in pool.imap(simulate, fades) if reacquisitions)
    jumps = [(floor, job) for job in check_reacquire.pilot_a_jobs(release, check_reacquire.TURNS)]
    late = [title for title, errors, _ in pool.imap(simulate, jumps)
            if check_reacquire.last_error_frame(errors) >= check_reacquire.BOUND_FRAME_0]
    return false, len(fades), late, len(jumps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="1.10", choices=gen_cases.RELEASES)
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--sweep", action="store_true", help="every floor of the sweep instead of the release's")
    args = parser.parse_args()
    if args.sweep and args.release != "1.10":
        parser.error("the sweep runs release 1.10's model")
    own_floor = args.release in ("1.10", "1.11", "1.12")
    floors = SWEEP if args.sweep else (frequency_path.REACQUIRE_FADED_OBS if own_floor else None,)
    failed = False
    with multiprocessing.Pool(args.jobs) as pool:
        for floor in floors:
            false, fades, late, jumps = run(pool, floor, args.release)
            name = "none (the estimate floor alone)" if floor is None else str(floor)
            flat = sum(1 for title in late if not title.startswith("multipath"))
            print(f"check_faded: observation floor {name}: {false} false re-acquisitions in {fades} fading runs, "
                  f"{len(late)} of {jumps} jumps of pilot A late ({flat} flat, {len(late) - flat} multipath)",
                  flush=True)
            for title in late:
                print(f"check_faded:   late: {title}")
            failed |= false != 0
    print("check_faded: FAIL, a fading run without a jump re-acquires" if failed
          else "check_faded: PASS, no fading run without a jump re-acquires")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
