#!/usr/bin/env python3
# Re-acquisition of the estimates after a carrier jump inside the first refresh (release 1.3)

import argparse
import multiprocessing
import sys

import numpy as np

try:
    from model import gen_cases
    from model.phase_loop import PhaseLoop, CFG_PL_RESET
except ImportError:
    import gen_cases
    from phase_loop import PhaseLoop, CFG_PL_RESET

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

# Runs without a jump in QPSK through fading channels around the SNRs where the latest SNR of the check frame
# passes the limits of the counts, at the case loop setting with two data blocks a frame and at the reset loop
# setting with one. A frame of one data block needs a round trip of 500 cycles in the model.
FADE_CHANNELS = (("one echo at -0.5 dB", (1, -0.5)), ("one echo at -1 dB", (1, -1.0)),
                 ("one echo at -3 dB", (1, -3.0)), ("two echoes at -1 dB", (2, -1.0)),
                 ("three echoes at -6 dB", (3, -6.0)))
# From release 1.12 they also take two-path channels whose second path is the stronger, by (delay in symbols, level
# in dB against the first path), among them the channel of release 1.11's fault
TWO_PATH_CHANNELS = ((5, 0.5), (17, 1.0), (29, 2.0), (38, 2.8), (21, 3.0))
TWO_PATH_RELEASES = ("1.12",)
# The noise draws of release 1.11's fault at 24 dB, in four frames without an offset as case two_path_quarter sends
# them
TWO_PATH_FAULT_DRAWS = ((38, 2.8, 24.0, 1537), (38, 2.8, 24.0, 1966))
FADE_SNR_DB = (20.0, 22.0, 24.0, 25.0, 26.0, 27.0, 28.0, 32.0)
FADE_SEEDS = (1, 2, 3)
FADE_SETTINGS = ((2, 768, gen_cases.CFG_PL), (1, 500, CFG_PL_RESET))

# Half turn at symbol 200 of frame 0's pilot B, frames 0 and 1 in QPSK and the rest in 256-QAM at 44 dB, no
# offset, with one to six data blocks a frame, at every round trip from 256 to 1024 cycles in steps of 64, each
# seed a noise draw
SHORT_FRAME_SEEDS = {1: range(1, 65), 2: range(1, 17), 3: range(1, 129), 4: range(1, 17), 5: range(1, 17),
                     6: range(1, 17)}
SHORT_FRAME_ROUND_TRIPS = range(256, 1025, 64)
SHORT_FRAME_COUNT = 10

# Quarter and half turns a few symbols into frame 0's pilot A, where the first refresh mixes the two phases in a
# few bins and leaves their estimates small (release 1.10): flat, in both constellations with their seeds in
# pilot_b_jump's frames (5 kHz, three data blocks at 768 cycles), and through the multipath case's channel (its
# seed, ten echoes at -20 dB) at 10 kHz with three data blocks at 768 cycles and five at 512
PILOT_A_SYMBOLS = range(13, 41)
PILOT_A_TURNS = TURNS + (("minus quarter", -QUARTER),)
PILOT_A_MULTIPATH = ((3, 768), (5, 512))
PILOT_A_OFFSET_HZ = 10e3

# Listed misses of release 1.10 in that group, (data blocks, turn, symbol) through the multipath case's channel:
# the check frame's S is 93 to 106, under the limits of both outlier counts, and the spread 2 to 11, under the 12
# of the full-counts condition, so no condition re-acquires. Release 1.3, which has no floor of faded bins, misses
# eight of the quarter turns too.
PILOT_A_MISSES = {"1.10": {(3, "quarter", 13), (3, "quarter", 14), (3, "quarter", 17), (3, "quarter", 18),
                           (5, "quarter", 13), (5, "quarter", 14), (5, "quarter", 15), (5, "quarter", 16),
                           (5, "quarter", 17)}
                  | {(blocks, "minus quarter", symbol) for blocks in (3, 5) for symbol in range(13, 23)}}

# Slips outside the pilots: a quarter or half turn at a random symbol of the header or a data block of frame 3
# or 4, with an offset of up to 3 kHz, one or three data blocks and either loop setting, in 256-QAM at 44 dB.
# None may leave a symbol error after its own frame.
SLIP_COUNT = 192
SLIP_DRAW_SEED = 5

# Slips outside the pilots over the wider set of release 1.11, judged as above: a quarter or half turn at a random
# symbol of the header or a data block of frame 3 or 4, with one to six data blocks a frame, a round trip of 256 to
# 1024 cycles for the run or drawn for each block, an offset of up to 6.5 kHz and either loop setting, in 256-QAM at
# 44 dB. The full check runs them from release 1.11, and --only wide-slips at any release.
WIDE_SLIP_COUNT = 384
WIDE_SLIP_DRAW_SEED = 6
WIDE_SLIP_OFFSET_HZ = 6.5e3
WIDE_SLIP_RELEASES = ("1.11", "1.12")

# The slips of release 1.10's fault at the reset loop setting, with 48 noise draws each: (name, data blocks, round
# trip or the range of a round trip drawn for each block, offset in turns a symbol, slip)
FAULT_SLIPS = (("A", 4, 859, 1.4e-6, (4, 2, 429, -QUARTER)),
               ("B", 2, 511, 0.0, (3, 2, 119, QUARTER)),
               ("C", 1, (256, 1024), -2.8e-6, (3, 3, 239, QUARTER)))
FAULT_SEEDS = range(1, 49)


def simulate(job):
    """One run: (title, case, overrides, release[, cfg_pl]) to (title, symbol errors by frame, re-acquisitions,
    checks, refreshes that kept their estimates)."""
    title, name, overrides, release = job[:4]
    gen_cases.set_release(release)
    options = {"phase_loop": PhaseLoop(cfg_pl=job[4])} if len(job) > 4 and job[4] is not None else {}
    # A header may end while a frame SNR summary is written, which only the report shows
    if len(job) > 5 and job[5]:
        options["strict_summary"] = False
    scenario, result, rx = gen_cases.simulate(name, dict(overrides), **options)
    _, symbol_errors, _ = gen_cases.summary(scenario, result)
    return (title, [symbol_errors.get(n, 0) for n in range(len(scenario.frames))],
            list(rx.fp.reacquisitions), list(rx.fp.spreads), list(rx.fp.keeps))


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


def fade_jobs(release):
    jobs = []
    channels = [(title, dict(echoes=echoes)) for title, echoes in FADE_CHANNELS]
    if release in TWO_PATH_RELEASES:
        channels += [(f"a second path {level:.1f} dB stronger {delay} symbols later",
                      dict(echoes=None, second_path=(delay, level))) for delay, level in TWO_PATH_CHANNELS]
    for title, channel in channels:
        for snr_db in FADE_SNR_DB:
            for seed in FADE_SEEDS:
                for blocks, round_trip, cfg_pl in FADE_SETTINGS:
                    jobs.append((f"QPSK at {snr_db:.0f} dB, {title}, {blocks} data blocks, cfg_pl 0x{cfg_pl:02x}, "
                                 f"seed {seed}", "slip",
                                 dict(seed=seed, modulations=[gen_cases.QPSK] * 3, data_blocks=blocks,
                                      round_trip=round_trip, snr_db=snr_db, slip=(2, 1, 0, 0.0), **channel),
                                 release, cfg_pl))
    if release in TWO_PATH_RELEASES:
        for delay, level, snr_db, seed in TWO_PATH_FAULT_DRAWS:
            jobs.append((f"QPSK at {snr_db:.0f} dB, a second path {level:.1f} dB stronger {delay} symbols later, 1 "
                         f"data blocks, four frames, no offset, cfg_pl 0x09, seed {seed}", "slip",
                         dict(seed=seed, modulations=[gen_cases.QPSK] * 4, data_blocks=1, round_trip=500, cfo_hz=0.0,
                              snr_db=snr_db, slip=(2, 1, 0, 0.0), echoes=None, second_path=(delay, level)),
                         release, CFG_PL_RESET))
    return jobs


def short_frame_jobs(release):
    jobs = []
    modulations = [gen_cases.QPSK] * 2 + [gen_cases.QAM256] * (SHORT_FRAME_COUNT - 2)
    for blocks, seeds in SHORT_FRAME_SEEDS.items():
        for round_trip in SHORT_FRAME_ROUND_TRIPS:
            for seed in seeds:
                jobs.append((f"{blocks} data blocks a frame, round trip {round_trip}, seed {seed}, half turn at symbol "
                             f"200 of pilot B of frame 0", "pilot_b_jump",
                             dict(seed=seed, data_blocks=blocks, round_trip=round_trip, modulations=modulations,
                                  snr_db=44.0, cfo_hz=0.0, slip=(0, 1, 200, HALF)), release, None, True))
    return jobs


def pilot_a_jobs(release, turns=PILOT_A_TURNS):
    jobs = []
    for name, modulation, snr_db in CONSTELLATIONS:
        frames = dict(modulations=[gen_cases.QPSK] + [modulation] * (FRAME_COUNT - 1), snr_db=snr_db)
        for seed in SEEDS:
            for turn, radians in turns:
                for symbol in PILOT_A_SYMBOLS:
                    jobs.append((f"{name}, seed {seed}, {turn} turn at symbol {symbol} of pilot A of frame 0",
                                 "pilot_b_jump", dict(frames, seed=seed, slip=(0, 0, symbol, radians)), release))
    for blocks, round_trip in PILOT_A_MULTIPATH:
        for turn, radians in turns:
            for symbol in PILOT_A_SYMBOLS:
                jobs.append((f"multipath at {PILOT_A_OFFSET_HZ / 1e3:.0f} kHz, {blocks} data blocks, round trip "
                             f"{round_trip}, {turn} turn at symbol {symbol} of pilot A of frame 0", "multipath",
                             dict(data_blocks=blocks, round_trip=round_trip, cfo_hz=PILOT_A_OFFSET_HZ,
                                  modulations=[gen_cases.QPSK] + [gen_cases.QAM256] * (FRAME_COUNT - 1),
                                  slip=(0, 0, symbol, radians)), release))
    return jobs


def slip_jobs(release):
    rng = np.random.default_rng(SLIP_DRAW_SEED)
    jobs = []
    for draw in range(SLIP_COUNT):
        blocks = int(rng.choice([1, 3]))
        cfg_pl = int(rng.choice([gen_cases.CFG_PL, CFG_PL_RESET]))
        cfo_hz = float(rng.uniform(-3e3, 3e3))
        frame = int(rng.choice([3, 4]))
        position = int(rng.choice([2] + list(range(3, 3 + blocks))))
        symbol = int(rng.integers(0, 512))
        radians = float(rng.choice([QUARTER, HALF, -QUARTER]))
        title = (f"slip {draw}: {radians * 180 / np.pi:.0f} deg at symbol {symbol} of block {position} of frame "
                 f"{frame}, {blocks} data blocks, {cfo_hz / 1e3:.2f} kHz, cfg_pl 0x{cfg_pl:02x}, seed {1000 + draw}")
        jobs.append((title, "slip", dict(seed=1000 + draw, data_blocks=blocks, round_trip=768 if blocks > 1 else 500,
                                         modulations=[gen_cases.QPSK] + [gen_cases.QAM256] * 7, snr_db=44.0,
                                         cfo_hz=cfo_hz, slip=(frame, position, symbol, radians)),
                     release, cfg_pl))
    return jobs


def wide_slip_jobs(release):
    jobs = []
    modulations = [gen_cases.QPSK] + [gen_cases.QAM256] * 7
    for name, blocks, round_trip, turns, slip in FAULT_SLIPS:
        cfo_hz = turns * gen_cases.channel.SYMBOL_RATE
        for seed in FAULT_SEEDS:
            overrides = dict(seed=seed, data_blocks=blocks, modulations=modulations, snr_db=44.0, cfo_hz=cfo_hz,
                             slip=slip)
            if isinstance(round_trip, tuple):
                overrides["round_trip_draw"] = round_trip
                trip = f"round trips {round_trip[0]} to {round_trip[1]} by block"
            else:
                overrides["round_trip"] = round_trip
                trip = f"round trip {round_trip}"
            title = (f"case {name}: {slip[3] * 180 / np.pi:.0f} deg at symbol {slip[2]} of block {slip[1]} of frame "
                     f"{slip[0]}, {blocks} data block{'s' if blocks > 1 else ''}, {trip}, {cfo_hz / 1e3:.2f} kHz, "
                     f"cfg_pl 0x{CFG_PL_RESET:02x}, seed {seed}")
            jobs.append((title, "slip", overrides, release, CFG_PL_RESET, True))

    rng = np.random.default_rng(WIDE_SLIP_DRAW_SEED)
    for draw in range(WIDE_SLIP_COUNT):
        blocks = int(rng.integers(1, 7))
        by_block = bool(rng.integers(0, 2))
        round_trip = int(rng.integers(256, 1025))
        cfg_pl = int(rng.choice([gen_cases.CFG_PL, CFG_PL_RESET]))
        cfo_hz = float(rng.uniform(-WIDE_SLIP_OFFSET_HZ, WIDE_SLIP_OFFSET_HZ))
        frame = int(rng.choice([3, 4]))
        position = int(rng.choice([2] + list(range(3, 3 + blocks))))
        symbol = int(rng.integers(0, 512))
        radians = float(rng.choice([QUARTER, HALF, -QUARTER]))
        overrides = dict(seed=2000 + draw, data_blocks=blocks, modulations=modulations, snr_db=44.0, cfo_hz=cfo_hz,
                         slip=(frame, position, symbol, radians))
        if by_block:
            overrides["round_trip_draw"] = (256, 1024)
            trip = "round trips 256 to 1024 by block"
        else:
            overrides["round_trip"] = round_trip
            trip = f"round trip {round_trip}"
        title = (f"wide slip {draw}: {radians * 180 / np.pi:.0f} deg at symbol {symbol} of block {position} of frame "
                 f"{frame}, {blocks} data block{'s' if blocks > 1 else ''}, {trip}, {cfo_hz / 1e3:.2f} kHz, "
                 f"cfg_pl 0x{cfg_pl:02x}, seed {2000 + draw}")
        jobs.append((title, "slip", overrides, release, cfg_pl, True))
    return jobs


def last_error_frame(errors):
    late = [n for n, count in enumerate(errors) if count]
    return late[-1] if late else -1


def check_slips(pool, release):
    """Run the slips outside the pilots; True where one leaves a symbol error after its frame."""
    late = 0
    runs = 0
    jobs = slip_jobs(release)
    for (title, errors, reacquisitions, _, keeps), job in zip(pool.imap(simulate, jobs), jobs):
        frame = job[2]["slip"][0]
        after = sum(errors[frame + 1:])
        print(f"check_reacquire: {title}: symbol errors by frame {errors}, refreshes that kept their estimates "
              f"{keeps}{', LATE' if after else ''}", flush=True)
        late += after != 0
        runs += 1
    print(f"check_reacquire: {runs - late} of {runs} slips outside the pilots free of symbol errors after "
          f"their frame")
    return late != 0


def check_wide_slips(pool, release):
    """Run the slips of release 1.10's fault and the wider draw; True where one leaves a symbol error after its
    frame."""
    counts = {}
    late_titles = []
    jobs = wide_slip_jobs(release)
    for (title, errors, reacquisitions, _, keeps), job in zip(pool.imap(simulate, jobs), jobs):
        frame = job[2]["slip"][0]
        after = sum(errors[frame + 1:])
        print(f"check_reacquire: {title}: symbol errors by frame {errors}, refreshes that kept their estimates "
              f"{keeps}{', LATE' if after else ''}", flush=True)
        group = title.split(":")[0] if title.startswith("case") else f"cfg_pl {title.split('cfg_pl ')[1][:4]}"
        runs, late = counts.get(group, (0, 0))
        counts[group] = (runs + 1, late + (after != 0))
        if after:
            late_titles.append(title)
    for group, (runs, late) in counts.items():
        what = f"{group}'s noise draws" if group.startswith("case") else f"wide slips at {group}"
        print(f"check_reacquire: {runs - late} of {runs} {what} free of symbol errors after their frame")
    for title in late_titles:
        print(f"check_reacquire: late: {title}")
    runs = sum(count for count, _ in counts.values())
    print(f"check_reacquire: {runs - len(late_titles)} of {runs} slips of the wider set free of symbol errors after "
          f"their frame")
    return len(late_titles) != 0


def check_pilot_a(pool, release, listed_misses=True):
    """Run the jumps a few symbols into frame 0's pilot A; True where one leaves a symbol error from the bound on
    and is no listed miss of the release, or where a listed miss meets the bound."""
    late = 0
    runs = 0
    failed = False
    listed = PILOT_A_MISSES.get(release, set()) if listed_misses else set()
    for (title, errors, reacquisitions, checks, _), job in zip(pool.imap(simulate, pilot_a_jobs(release)),
                                                                pilot_a_jobs(release)):
        last = last_error_frame(errors)
        miss = job[1] == "multipath" and (job[2]["data_blocks"], title.split(", ")[3].split(" turn")[0],
                                          job[2]["slip"][2]) in listed
        if last >= BOUND_FRAME_0:
            verdict = ", LATE, listed miss" if miss else ", LATE"
            failed |= not miss
        else:
            verdict = ", FAIL, a listed miss meets the bound" if miss else ""
            failed |= miss
        print(f"check_reacquire: {title}: symbol errors by frame {errors}, {len(reacquisitions)} re-acquisitions, "
              f"check figures {checks[:2]}{verdict}", flush=True)
        late += last >= BOUND_FRAME_0
        runs += 1
    print(f"check_reacquire: {runs - late} of {runs} jumps at symbols {PILOT_A_SYMBOLS[0]} to {PILOT_A_SYMBOLS[-1]} "
          f"of frame 0's pilot A free of symbol errors from frame {BOUND_FRAME_0} on, {len(listed)} listed misses of "
          f"release {release}")
    return failed


def check_short(pool, release):
    """Run the jumps in frame 0 over the round trips; True where one leaves a symbol error from the bound on."""
    late = 0
    runs = 0
    by_setting = {}
    for title, errors, reacquisitions, checks, _ in pool.imap(simulate, short_frame_jobs(release)):
        last = last_error_frame(errors)
        print(f"check_reacquire: {title}: symbol errors by frame {errors}, {len(reacquisitions)} "
              f"re-acquisitions{', LATE' if last >= BOUND_FRAME_0 else ''}", flush=True)
        late += last >= BOUND_FRAME_0
        runs += 1
        setting = title.split(", seed")[0]
        count, missed = by_setting.get(setting, (0, 0))
        by_setting[setting] = (count + 1, missed + (last >= BOUND_FRAME_0))
    for setting, (count, missed) in by_setting.items():
        print(f"check_reacquire: {setting}: {count - missed} of {count} free of symbol errors from frame "
              f"{BOUND_FRAME_0} on")
    print(f"check_reacquire: {runs - late} of {runs} jumps in frame 0 with one to six data blocks a frame free "
          f"of symbol errors from frame {BOUND_FRAME_0} on")
    return late != 0


def main():
    global SEEDS, FALSE_ALARM_SEEDS, SLIP_COUNT, SLIP_DRAW_SEED, WIDE_SLIP_COUNT, WIDE_SLIP_DRAW_SEED
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="1.3", choices=gen_cases.RELEASES,
                        help="model behaviour of that release; 1.1 shows the check failing")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--quick", action="store_true", help="the first seed only")
    parser.add_argument("--only", choices=("slips", "wide-slips", "short", "pilot-a"),
                        help="the slips outside the pilots alone, those of the wider set of release 1.11 alone, the "
                             "jumps in frame 0 over the round trips alone, or the jumps a few symbols into frame 0's "
                             "pilot A alone")
    parser.add_argument("--slips", type=int, default=SLIP_COUNT, help="slips outside the pilots")
    parser.add_argument("--slip-seed", type=int, default=SLIP_DRAW_SEED, help="seed of the slips' draw")
    parser.add_argument("--wide-slips", type=int, default=WIDE_SLIP_COUNT, help="slips of the wider set")
    parser.add_argument("--wide-seed", type=int, default=WIDE_SLIP_DRAW_SEED, help="seed of the wider set's draw")
    parser.add_argument("--no-listed-misses", action="store_true",
                        help="judge the jumps into pilot A by the bound alone, without the release's listed misses")
    args = parser.parse_args()
    SLIP_COUNT = args.slips
    SLIP_DRAW_SEED = args.slip_seed
    WIDE_SLIP_COUNT = args.wide_slips
    WIDE_SLIP_DRAW_SEED = args.wide_seed
    if args.quick:
        SEEDS = SEEDS[:1]
        FALSE_ALARM_SEEDS = FALSE_ALARM_SEEDS[:1]

    if args.only == "slips":
        with multiprocessing.Pool(args.jobs) as pool:
            failed = check_slips(pool, args.release)
        print("check_reacquire: FAIL, a slip leaves a symbol error after its frame" if failed
              else "check_reacquire: PASS, slips")
        return 1 if failed else 0
    if args.only == "wide-slips":
        with multiprocessing.Pool(args.jobs) as pool:
            failed = check_wide_slips(pool, args.release)
        print("check_reacquire: FAIL, a slip of the wider set leaves a symbol error after its frame" if failed
              else "check_reacquire: PASS, slips of the wider set")
        return 1 if failed else 0
    if args.only == "pilot-a":
        with multiprocessing.Pool(args.jobs) as pool:
            failed = check_pilot_a(pool, args.release, not args.no_listed_misses)
        print("check_reacquire: FAIL, a jump in frame 0's pilot A leaves a symbol error from the bound on" if failed
              else f"check_reacquire: PASS, jumps a few symbols into frame 0's pilot A, "
                   f"{0 if args.no_listed_misses else len(PILOT_A_MISSES.get(args.release, ()))} listed misses")
        return 1 if failed else 0
    if args.only == "short":
        with multiprocessing.Pool(args.jobs) as pool:
            failed = check_short(pool, args.release)
        print("check_reacquire: FAIL, a jump in frame 0 leaves a symbol error from the bound on" if failed
              else "check_reacquire: PASS, jumps in frame 0 over the round trips")
        return 1 if failed else 0

    failed = False
    with multiprocessing.Pool(args.jobs) as pool:
        # jumps in the first refresh and in the check refresh
        worst = {}
        edge_late = {}
        edge_runs = {}
        misses = 0
        runs = 0
        for title, errors, reacquisitions, _, _ in pool.imap(simulate, jump_jobs(args.release)):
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
        for title, errors, reacquisitions, checks, _ in pool.imap(simulate, edge_jobs(args.release)):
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
        kept = 0
        for title, errors, reacquisitions, checks, keeps in pool.imap(simulate, quiet_jobs(args.release)):
            print(f"check_reacquire: {title}, no jump: {len(reacquisitions)} re-acquisitions, "
                  f"check figures {checks}, refreshes that kept their estimates {keeps}", flush=True)
            alarms += len(reacquisitions)
            kept += len(keeps)
            quiet += 1
        print(f"check_reacquire: {alarms} re-acquisitions in {quiet} runs without a jump")
        print(f"check_reacquire: {kept} refreshes that kept their estimates in {quiet} runs without a jump "
              f"(reported only)")
        failed |= alarms != 0

        # runs without a jump through fading channels
        faded = 0
        runs = 0
        kept = 0
        for title, errors, reacquisitions, checks, keeps in pool.imap(simulate, fade_jobs(args.release)):
            print(f"check_reacquire: {title}, no jump: {len(reacquisitions)} re-acquisitions, "
                  f"check figures {checks}, refreshes that kept their estimates {keeps}", flush=True)
            faded += len(reacquisitions) != 0
            kept += len(keeps)
            runs += 1
        print(f"check_reacquire: {faded} of {runs} runs without a jump through fading channels re-acquire")
        print(f"check_reacquire: {kept} refreshes that kept their estimates in {runs} runs through fading channels "
              f"(reported only)")
        failed |= faded != 0

        # a jump in frame 0 at every round trip
        failed |= check_short(pool, args.release)

        # a jump a few symbols into frame 0's pilot A
        failed |= check_pilot_a(pool, args.release)

        # slips outside the pilots
        failed |= check_slips(pool, args.release)
        if args.release in WIDE_SLIP_RELEASES:
            failed |= check_wide_slips(pool, args.release)

    print("check_reacquire: FAIL, symbol errors from the bound on or after a slip's frame, or a re-acquisition "
          "without a jump" if failed else "check_reacquire: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
