#!/usr/bin/env python3
# Frames at the reset loop setting with a carrier offset (release 1.12)

import argparse
import importlib.util
import multiprocessing
import sys

try:
    from model import gen_cases
    from model.phase_loop import PhaseLoop, CFG_PL_RESET
except ImportError:
    import gen_cases
    from phase_loop import PhaseLoop, CFG_PL_RESET

# Frames 0 and 1 in QPSK in profile 0 and the rest in 256-QAM at 44 dB in profiles 1 to 8, flat, no jump. Each run
# must have every header good and every symbol right from frame 1 on.
FRAME_COUNT = 10
TURNS_PER_HZ = 1.0 / 2.25e9

# The frames of release 1.11's fault: three data blocks at a round trip of 956 cycles and -10 kHz or +10 kHz, 48
# noise draws each
FAULT_OFFSETS_HZ = (-10e3, 10e3)
FAULT_SEEDS = range(1, 49)

# Offsets up to 10 kHz of either sign, one to six data blocks a frame and round trips from 256 to 1024 cycles, two
# noise draws each, and the same at CFG_PL 0x0030 at 10 kHz of either sign
SWEEP_OFFSETS_HZ = (-10e3, -6.15e3, -3e3, 3e3, 6.15e3, 10e3)
SWEEP_BLOCKS = range(1, 7)
SWEEP_ROUND_TRIPS = range(256, 1025, 64)
SWEEP_SEEDS = (1, 2)
CASE_LOOP_OFFSETS_HZ = (-10e3, 10e3)


def judge():
    spec = importlib.util.spec_from_file_location("judge_ports", gen_cases.ROOT / "tests" / "eco4" / "judge_ports.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def sent_frames(scenario):
    """The sent frames as the port judge reads them from a case's sent.json."""
    frames_sent = []
    for frame in scenario.frames:
        bits = []
        for block in frame.data_bits[:max(len(frame.blocks) - 3, 0)]:
            bits.append([int(bit) for bit in block])
        frames_sent.append({"profile": int(sum(int(frame.header_bits[i]) << i for i in range(4))),
                            "modulation": frame.modulation, "header": len(frame.blocks) > 2,
                            "header_good": frame.header_good, "bits": bits})
    return frames_sent


def simulate(job):
    """One run: (title, release, overrides, cfg_pl) to (title, symbol errors by frame, port judge failures)."""
    title, release, overrides, cfg_pl = job
    gen_cases.set_release(release)
    params = dict(gen_cases.JUMP_FRAMES, modulations=[gen_cases.QPSK] * 2 + [gen_cases.QAM256] * (FRAME_COUNT - 2),
                  profile_indices=[0, 0] + list(range(1, FRAME_COUNT - 1)),
                  profiles={index: 0x0013CCFB for index in range(1, 16)}, cfg_pl=cfg_pl, **overrides)
    scenario, result, _ = gen_cases.simulate("reset_loop_offset", params, phase_loop=PhaseLoop(cfg_pl=cfg_pl),
                                             strict_summary=False)
    _, symbol_errors, _ = gen_cases.summary(scenario, result)
    sent = {"should": {"clean_from": 1, "good_headers_from": 1}, "frames": sent_frames(scenario)}
    words = [(word >> 80 & 1, word & ((1 << 80) - 1)) for word in result.llr]
    _, _, failures = judge().judge(sent, words, result.prof)
    return title, [symbol_errors.get(n, 0) for n in range(len(scenario.frames))], failures


def jobs(release):
    runs = []
    for offset in FAULT_OFFSETS_HZ:
        for seed in FAULT_SEEDS:
            runs.append((f"fault frames, {offset / 1e3:+.2f} kHz, 3 data blocks, round trip 956, cfg_pl 0x09, "
                         f"seed {seed}", release,
                         dict(seed=seed, cfo_hz=offset, data_blocks=3, round_trip=956), CFG_PL_RESET))
    for offset in SWEEP_OFFSETS_HZ:
        for blocks in SWEEP_BLOCKS:
            for round_trip in SWEEP_ROUND_TRIPS:
                for seed in SWEEP_SEEDS:
                    runs.append((f"{offset / 1e3:+.2f} kHz, {blocks} data blocks, round trip {round_trip}, "
                                 f"cfg_pl 0x09, seed {seed}", release,
                                 dict(seed=seed, cfo_hz=offset, data_blocks=blocks, round_trip=round_trip),
                                 CFG_PL_RESET))
    for offset in CASE_LOOP_OFFSETS_HZ:
        for blocks in SWEEP_BLOCKS:
            for round_trip in SWEEP_ROUND_TRIPS:
                runs.append((f"{offset / 1e3:+.2f} kHz, {blocks} data blocks, round trip {round_trip}, "
                             f"cfg_pl 0x30, seed 1", release,
                             dict(seed=1, cfo_hz=offset, data_blocks=blocks, round_trip=round_trip),
                             gen_cases.CFG_PL))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="1.12", choices=gen_cases.RELEASES)
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    args = parser.parse_args()

    runs = jobs(args.release)
    print(f"check_offset: {len(runs)} runs at release {args.release}", flush=True)
    failed = 0
    groups = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for title, errors, failures in pool.imap(simulate, runs, chunksize=2):
            group = "fault frames" if title.startswith("fault") else title.split(", ")[-2]
            count, missed = groups.get(group, (0, 0))
            groups[group] = (count + 1, missed + bool(failures))
            if failures:
                failed += 1
                print(f"check_offset: {title}: symbol errors by frame {errors}, FAIL, {failures[0]}", flush=True)
    for group, (count, missed) in groups.items():
        print(f"check_offset: {count - missed} of {count} runs ({group}) with every header good and every symbol "
              f"right from frame 1 on")
    print(f"check_offset: {len(runs) - failed} of {len(runs)} runs with every header good and every symbol right from "
          f"frame 1 on")
    print("check_offset: FAIL, a run has a symbol error or a bad header from frame 1 on" if failed
          else "check_offset: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
