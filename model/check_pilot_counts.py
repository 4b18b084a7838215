#!/usr/bin/env python3
# Outlier counts of each pilot in frame 1's check refresh (release 1.11)

import argparse
import multiprocessing
import sys

try:
    from model import check_faded, check_reacquire, frequency_path, gen_cases
    from model.phase_loop import PhaseLoop, CFG_PL_RESET
except ImportError:
    import check_faded
    import check_reacquire
    import frequency_path
    import gen_cases
    from phase_loop import PhaseLoop, CFG_PL_RESET

# Runs without a jump beyond those of check_reacquire.py and check_faded.py: flat QPSK and 16-QAM at 12 to 22 dB,
# and 16-QAM and 64-QAM at 20 to 40 dB through five fading channels, four seeds each
FLAT_SNR_DB = range(12, 23)
FADE_CHANNELS = ((1, -0.5), (1, -1.0), (1, -3.0), (2, -1.0), (3, -6.0))
FADE_SNR_DB = (20, 24, 28, 32, 36, 40)
SEEDS = (1, 2, 3, 4)

# Runs without a jump through two-path channels whose second path is 0.5 to 3 dB stronger than the first, 1 to 40
# symbols later, at 22 to 28 dB, with the noise draws of release 1.11's fault (--two-path). QPSK frames of one data
# block at the reset loop setting, without an offset. Noise alone must put fewer observations beyond the quarter
# threshold than the count that re-acquires, from the release's S limit of that count on.
TWO_PATH_DELAYS = range(1, 41)
TWO_PATH_LEVELS_DB = (0.5, 1.0, 2.0, 3.0)
TWO_PATH_SNR_DB = (22.0, 24.0, 24.7, 26.0, 28.0)
TWO_PATH_SEEDS = (1, 2)


def extra_jobs(release):
    jobs = []
    for seed in SEEDS:
        for snr_db in FLAT_SNR_DB:
            for name, modulation in (("QPSK", gen_cases.QPSK), ("16-QAM", gen_cases.QAM16)):
                jobs.append((f"{name} at {snr_db} dB, flat, seed {seed}", "slip",
                             dict(seed=seed, modulations=[modulation] * 3, snr_db=float(snr_db),
                                  slip=(2, 1, 0, 0.0)), release))
        for count, level in FADE_CHANNELS:
            for snr_db in FADE_SNR_DB:
                for name, modulation in (("16-QAM", gen_cases.QAM16), ("64-QAM", gen_cases.QAM64)):
                    jobs.append((f"{name} at {snr_db} dB, {count} echoes at {level} dB, seed {seed}", "slip",
                                 dict(seed=seed, modulations=[gen_cases.QPSK] + [modulation] * 2,
                                      snr_db=float(snr_db), echoes=(count, level), slip=(2, 1, 0, 0.0)), release))
    return jobs


def two_path_jobs(release):
    jobs = []
    draws = [(delay, level, snr_db, seed) for delay in TWO_PATH_DELAYS for level in TWO_PATH_LEVELS_DB
             for snr_db in TWO_PATH_SNR_DB for seed in TWO_PATH_SEEDS]
    draws = [draw + (3,) for draw in draws] + [draw + (4,) for draw in check_reacquire.TWO_PATH_FAULT_DRAWS]
    for delay, level, snr_db, seed, count in draws:
        jobs.append((f"QPSK at {snr_db} dB, a second path {level} dB stronger {delay} symbols later, {count} frames, "
                     f"seed {seed}",
                     "slip", dict(seed=seed, modulations=[gen_cases.QPSK] * count, data_blocks=1, round_trip=500,
                                  cfo_hz=0.0, snr_db=snr_db, slip=(2, 1, 0, 0.0), echoes=None,
                                  second_path=(delay, level)),
                     release, CFG_PL_RESET))
    return jobs


def check_two_path(pool, release):
    """Run the two-path channels; True where a run re-acquires or noise alone fills the quarter count."""
    gen_cases.set_release(release)
    limit = frequency_path.FrequencyPath.QUARTER_SNR
    jobs = two_path_jobs(release)
    largest = {}
    alarms = 0
    filled = 0
    for title, figures, reacquisitions in pool.imap(simulate, jobs, chunksize=8):
        if reacquisitions:
            alarms += 1
            print(f"check_pilot_counts: {title}, no jump: re-acquires, figures {figures}", flush=True)
        if figures is None:
            continue
        _, _, quarter_a, _, quarter_b, snr = figures
        quarter = quarter_a + quarter_b
        if snr not in largest or quarter > largest[snr][0]:
            largest[snr] = (quarter, title)
        if snr >= limit and quarter >= frequency_path.REACQUIRE_QUARTER:
            filled += 1
            print(f"check_pilot_counts: {title}, no jump: {quarter} observations beyond the quarter threshold at S "
                  f"{snr}", flush=True)
    for low, high in ((100, 111), (112, 115), (116, 119), (120, 123), (124, 255)):
        values = [largest[snr] for snr in largest if low <= snr <= high]
        if values:
            quarter, title = max(values)
            print(f"check_pilot_counts: S {low} to {high}: at most {quarter} observations beyond the quarter "
                  f"threshold ({title})")
    print(f"check_pilot_counts: {alarms} of {len(jobs)} runs through two-path channels re-acquire, {filled} fill the "
          f"quarter count of {frequency_path.REACQUIRE_QUARTER} from S {limit} at release {release}")
    return alarms != 0 or filled != 0


def simulate(job):
    """One run to (title, the first check's figures of each pilot, re-acquisitions)."""
    title, name, overrides, release = job[:4]
    gen_cases.set_release(release)
    options = {"phase_loop": PhaseLoop(cfg_pl=job[4])} if len(job) > 4 and job[4] is not None else {}
    scenario, result, rx = gen_cases.simulate(name, dict(overrides), **options)
    figures = rx.fp.pilot_figures[0] if rx.fp.pilot_figures else None
    return title, figures, len(rx.fp.reacquisitions)


def one_pilot(figures, half, clean):
    """Whether a check's figures meet the condition of one pilot from the release's S."""
    _, half_a, quarter_a, half_b, quarter_b, snr = figures
    return (snr >= frequency_path.REACQUIRE_FULL_SNR
            and ((half_a >= half and quarter_b < clean) or (half_b >= half and quarter_a < clean)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="1.11", choices=gen_cases.RELEASES)
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--pilot-half", type=int, default=frequency_path.REACQUIRE_PILOT_HALF,
                        help="observations of one pilot beyond the half threshold")
    parser.add_argument("--clean-quarter", type=int, default=frequency_path.REACQUIRE_CLEAN_QUARTER,
                        help="observations of the other pilot beyond the quarter threshold below which it is clean")
    parser.add_argument("--two-path", action="store_true",
                        help="the runs through two-path channels whose second path is the stronger alone")
    args = parser.parse_args()

    if args.two_path:
        with multiprocessing.Pool(args.jobs) as pool:
            failed = check_two_path(pool, args.release)
        print("check_pilot_counts: FAIL, noise alone through a two-path channel re-acquires or fills the quarter "
              "count" if failed else "check_pilot_counts: PASS, two-path channels")
        return 1 if failed else 0

    quiet = (check_reacquire.quiet_jobs(args.release) + check_reacquire.fade_jobs(args.release)
             + check_faded.fade_jobs(args.release) + extra_jobs(args.release))
    jumps = check_reacquire.pilot_a_jobs(args.release)
    failed = False
    with multiprocessing.Pool(args.jobs) as pool:
        # runs without a jump
        met = 0
        nearest = None
        checked = 0
        alarms = 0
        for title, figures, reacquisitions in pool.imap(simulate, quiet):
            alarms += reacquisitions != 0
            if figures is None:
                continue
            checked += 1
            _, half_a, quarter_a, half_b, quarter_b, snr = figures
            for half, other in ((half_a, quarter_b), (half_b, quarter_a)):
                if half >= args.pilot_half and (nearest is None or other < nearest[0]):
                    nearest = (other, title, figures)
            if one_pilot(figures, args.pilot_half, args.clean_quarter):
                met += 1
                print(f"check_pilot_counts: {title}, no jump: meets the condition, figures {figures}", flush=True)
        print(f"check_pilot_counts: {met} of {checked} check refreshes without a jump meet the condition of one "
              f"pilot ({args.pilot_half} beyond the half threshold, the other under {args.clean_quarter} beyond the "
              f"quarter threshold)")
        print(f"check_pilot_counts: {alarms} of {len(quiet)} runs without a jump re-acquire at release {args.release} "
              f"(reported only)")
        if nearest is not None:
            print(f"check_pilot_counts: fewest observations of the other pilot beyond the quarter threshold where one "
                  f"pilot reaches {args.pilot_half}: {nearest[0]} ({nearest[1]}, figures {nearest[2]})")
        failed |= met != 0

        # jumps a few symbols into frame 0's pilot A
        met = 0
        for title, figures, _ in pool.imap(simulate, jumps):
            hit = figures is not None and one_pilot(figures, args.pilot_half, args.clean_quarter)
            met += hit
            print(f"check_pilot_counts: {title}: figures {figures}{'' if hit else ', condition not met'}", flush=True)
        print(f"check_pilot_counts: {met} of {len(jumps)} jumps a few symbols into frame 0's pilot A meet the "
              f"condition of one pilot (reported only)")

    print("check_pilot_counts: FAIL, a check refresh without a jump meets the condition of one pilot" if failed
          else "check_pilot_counts: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
