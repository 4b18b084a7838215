#!/usr/bin/env python3
# Frame 0 after a core reset: its profile and a jump in its pilots

import argparse
import multiprocessing
import sys

import numpy as np

try:
    from model import gen_cases
    from model.phase_loop import PhaseLoop
except ImportError:
    import gen_cases
    from phase_loop import PhaseLoop

QUARTER = np.pi / 2
HALF = np.pi
CFG_PL_RESET = 0x0009
CFG_PL_CASES = 0x0030
OFFSETS_HZ = (0.0, 10e3)

# Far-end profile sent in every frame from frame 0 on, with the profile index of each frame drawn from 1 to 15
# and every index of the table set to that profile
CONSTELLATIONS = {"256-QAM": (gen_cases.QAM256, 44.0), "64-QAM": (gen_cases.QAM64, 38.0),
                  "16-QAM": (gen_cases.QAM16, 38.0)}
RESTART_FRAMES = 8
RESTART_SEEDS = (31, 32, 33, 34, 35, 36, 37, 38)
RESTART_SETS = (("256-QAM", (1, 2, 3, 4, 5, 6), RESTART_SEEDS),
                ("64-QAM", (1, 2, 3, 6), RESTART_SEEDS),
                ("16-QAM", (1, 2, 3, 6), RESTART_SEEDS))
EXTRA_QPSK_SEEDS = (41, 42, 43, 44, 45, 46, 47, 48)

# Symbol errors that a restart may keep in one frame after frame 1. At 44 dB the weights of frame 3 leave one or
# two in some 256-QAM runs, with frame 0 in QPSK as well.
FEW_ERRORS = 2

# Restarts at 10 kHz, reported and not judged: at the reset loop gains some 256-QAM runs keep a symbol error or
# two in a later frame whatever frame 0 carries
OFFSET_HZ = 10e3
OFFSET_SEEDS = (31, 32, 33, 34)

# Carrier jumps in frame 0's pilots, frames of 256-QAM at 44 dB, a bound of frame 5
JUMP_FRAMES = 10
JUMP_BOUND = 5
JUMP_SEEDS = (15, 21, 22, 23)
PILOT_B_SYMBOLS = (300, 375, 450)
PILOT_A_HALF_SYMBOLS = (13, 60, 120, 180, 223)
PILOT_A_QUARTER_SYMBOLS = (508, 509, 510, 511)


def simulate(job):
    """One run: job to (title, symbol errors, bit errors, zero LLRs, headers, re-acquisitions, checks)."""
    title, group, release, overrides, cfg_pl, index = job
    gen_cases.set_release(release)

    # send the frames after frame 0 with the drawn index, and put the profile there
    modulation = overrides["modulations"][-1]
    table = gen_cases.RESET_PROFILE_TABLE
    gen_cases.PROFILE_TABLE = (table[0],) + (table[modulation],) * 15
    gen_cases.profile_index = lambda m: index if m == modulation else m

    rx = gen_cases.receiver(overrides.get("round_trip", 768), phase_loop=PhaseLoop(cfg_pl=cfg_pl))
    headers = []
    decode = rx.hp.decode

    def record(bits, summaries=()):
        word, report, crc_ok = decode(bits, summaries)
        headers.append(int(crc_ok))
        return word, report, crc_ok

    rx.hp.decode = record
    scenario = gen_cases.Scenario("pilot_b_jump", overrides, latency=rx.fp.L_EQ)
    blocks = scenario.schedule()
    result = rx.run(blocks, rx.end_cycle(blocks))
    rows = gen_cases.grid_errors(scenario, result)
    count = len(scenario.frames)
    symbols = [sum(r[2] for r in rows if r[0] == n) for n in range(count)]
    bits = [sum(r[3] for r in rows if r[0] == n) for n in range(count)]
    zeros = [sum(r[4] for r in rows if r[0] == n) for n in range(count)]
    return (title, group, release, symbols, bits, zeros, headers, list(rx.fp.reacquisitions), list(rx.fp.spreads))


def restart_jobs(release, frame_0, seeds_of=None, cfg_pl=CFG_PL_RESET, group="restart", offset=0.0):
    jobs = []
    for name, blocks_list, seeds in RESTART_SETS:
        modulation, snr_db = CONSTELLATIONS[name]
        for seed in (seeds_of(name) if seeds_of else seeds):
            for blocks in blocks_list:
                first = modulation if frame_0 is None else frame_0
                index = 1 + (seed * 7 + blocks * 3) % 15
                overrides = dict(seed=seed, data_blocks=blocks, snr_db=snr_db, cfo_hz=offset,
                                 round_trip=512 if blocks == 1 else 768,
                                 modulations=[first] + [modulation] * (RESTART_FRAMES - 1))
                title = (f"{name}, frame 0 in {'QAM' if frame_0 is None else 'QPSK'}, seed {seed}, "
                         f"{blocks} data blocks, {offset / 1e3:.0f} kHz, index {index}, cfg_pl 0x{cfg_pl:04x}")
                jobs.append((title, group, release, overrides, cfg_pl, index))
    return jobs


def jump_jobs(release):
    jobs = []
    number = 0
    for blocks in (5, 6):
        for offset in OFFSETS_HZ:
            for first in (gen_cases.QPSK, gen_cases.QAM256):
                for turn, radians in (("half", HALF), ("quarter", QUARTER)):
                    for symbol in PILOT_B_SYMBOLS:
                        seed = JUMP_SEEDS[number % len(JUMP_SEEDS)]
                        number += 1
                        overrides = dict(seed=seed, data_blocks=blocks, snr_db=44.0, cfo_hz=offset,
                                         modulations=[first] * 2 + [gen_cases.QAM256] * (JUMP_FRAMES - 2),
                                         slip=(0, 1, symbol, radians))
                        title = (f"pilot B, {turn} turn at symbol {symbol}, seed {seed}, {blocks} data blocks, "
                                 f"{offset / 1e3:.0f} kHz, frames 0 and 1 in "
                                 f"{'QPSK' if first == gen_cases.QPSK else '256-QAM'}")
                        jobs.append((title, "pilot B", release, overrides, CFG_PL_CASES, 3))

    # the model's runs of the pilot_b_jump case with six and three data blocks
    for blocks in (6, 3):
        for seed in JUMP_SEEDS:
            for symbol in (350, 400, 440):
                overrides = dict(seed=seed, data_blocks=blocks,
                                 modulations=[gen_cases.QPSK] + [gen_cases.QAM256] * (JUMP_FRAMES - 1),
                                 slip=(0, 1, symbol, HALF))
                title = f"pilot_b_jump case, {blocks} data blocks, seed {seed}, half turn at symbol {symbol}"
                jobs.append((title, f"pilot_b_jump, {blocks} blocks", release, overrides, CFG_PL_CASES, 3))

    # half and quarter turns in pilot A with six data blocks
    for seed in JUMP_SEEDS:
        for turn, radians, symbols in (("half", HALF, PILOT_A_HALF_SYMBOLS),
                                       ("quarter", QUARTER, PILOT_A_QUARTER_SYMBOLS)):
            for symbol in symbols:
                overrides = dict(seed=seed, data_blocks=6,
                                 modulations=[gen_cases.QPSK] + [gen_cases.QAM256] * (JUMP_FRAMES - 1),
                                 slip=(0, 0, symbol, radians))
                title = f"pilot A, {turn} turn at symbol {symbol}, seed {seed}, 6 data blocks"
                jobs.append((title, f"pilot A, {turn} turns", release, overrides, CFG_PL_CASES, 3))
    return jobs


def judge(group, symbols, bits, headers, reacquisitions):
    """First frame that must be clean, and whether the run is clean from there with good headers.

    A restart fails on a bad header, a re-acquisition, a symbol error in frame 1 or more than FEW_ERRORS in a later
    frame.
    """
    restart = group.startswith(("restart", "QPSK", "0x0030", "10 kHz"))
    first = 1 if restart else JUMP_BOUND
    if restart:
        return first, (all(headers[first:]) and not reacquisitions and symbols[1] == 0
                       and all(count <= FEW_ERRORS for count in symbols[first:]))
    clean = (all(count == 0 for count in symbols[first:]) and all(count == 0 for count in bits[first:])
             and all(headers[first:]))
    return first, clean


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs="+", default=["eco3", "1.7"], choices=gen_cases.RELEASES,
                        help="model behaviours to run; the last one must pass")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--only", choices=("restart", "jump"), help="one half of the check")
    args = parser.parse_args()

    jobs = []
    for release in args.release:
        if args.only != "restart":
            jobs += jump_jobs(release)
        if args.only != "jump":
            jobs += restart_jobs(release, None)
            jobs += restart_jobs(release, gen_cases.QPSK, group="QPSK frame 0")
            jobs += restart_jobs(release, gen_cases.QPSK, group="QPSK frame 0",
                                 seeds_of=lambda name: EXTRA_QPSK_SEEDS if name == "256-QAM" else ())
            jobs += [job for job in restart_jobs(release, None, cfg_pl=CFG_PL_CASES, group="0x0030")
                     if job[0].startswith("256-QAM")]
            for frame_0, group in ((None, "10 kHz, QAM frame 0"), (gen_cases.QPSK, "10 kHz, QPSK frame 0")):
                jobs += [job for job in restart_jobs(release, frame_0, group=group, offset=OFFSET_HZ,
                                                     seeds_of=lambda name: OFFSET_SEEDS if name == "256-QAM" else ())]

    tally = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for title, group, release, symbols, bits, zeros, headers, reacquisitions, checks in \
                pool.imap(simulate, jobs):
            first, clean = judge(group, symbols, bits, headers, reacquisitions)
            strict = all(headers[first:]) and not any(symbols[first:])
            runs, failures, errors = tally.get((release, group), (0, 0, 0))
            tally[(release, group)] = (runs + 1, failures + (not clean), errors + (not strict))
            judged = not group.startswith("10 kHz")
            print(f"check_first_frame: release {release}, {title}: headers {headers}, symbol errors {symbols}, "
                  f"bit errors {bits}, zero LLRs {sum(zeros[first:])} from frame {first}, "
                  f"{len(reacquisitions)} re-acquisitions, check {checks[:1]}{'' if clean else ', FAIL' if judged else ', late'}",
                  flush=True)

    failed = False
    for (release, group), (runs, failures, errors) in tally.items():
        judged = not group.startswith("10 kHz")
        print(f"check_first_frame: release {release}, {group}: {failures} of {runs} runs fail, {errors} with a bad "
              f"header or a symbol error after their bound{'' if judged else ' (reported only)'}")
        if release == args.release[-1] and judged:
            failed |= failures != 0
    print(f"check_first_frame: {'FAIL' if failed else 'PASS'}, release {args.release[-1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
