#!/usr/bin/env python3
# Transmitter, channel, transform and case file check

import argparse
import pathlib
import sys
import tempfile

import numpy as np

try:
    from model import channel, fde_rx, frames, gen_cases, transform
    from model.header_profile import encode_header, header_beats
except ImportError:
    import channel
    import fde_rx
    import frames
    import gen_cases
    import transform
    from header_profile import encode_header, header_beats


def read_hex(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if lines[0] != gen_cases.HEADER_LINE:
        raise ValueError(f"{path} does not start with the generated-file comment")
    return [int(line, 16) for line in lines[1:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, default=channel.FRONT_END_SCALE,
                        help="front-end scale to test; anything but 256 must fail")
    parser.add_argument("--first-line", type=int, default=fde_rx.FIRST_SOF_LINE,
                        help="line of the short case's first fbin_sof; an earlier one must fail")
    parser.add_argument("--release", default="1.1", choices=gen_cases.RELEASES,
                        help="model behaviour of that release")
    args = parser.parse_args()
    gen_cases.set_release(args.release)
    failures = []

    # check pilot bins of a unity channel
    channel.FRONT_END_SCALE = args.scale
    link = channel.Channel(np.random.default_rng(1))
    received, _ = link.transmit([frames.CHU])
    bins = transform.forward(received[0])
    wanted = 256 * frames.PILOT_BINS
    worst = np.max(np.abs(bins[:, 0] + 1j * bins[:, 1] - wanted))
    print(f"check_scenario: pilot bins of a unity channel within {worst:.2f} LSB of 256 P[k]")
    if worst > 0.75:
        failures.append("pilot bins")

    # check Gray labels through map and slice
    rng = np.random.default_rng(2)
    for modulation in range(4):
        bits = rng.integers(0, 2, 4096 * frames.bits_per_symbol(modulation))
        symbols = frames.map_qam(bits, modulation)
        _, back = frames.slice_qam(symbols, modulation)
        energy = np.mean(np.abs(symbols) ** 2)
        level = frames.map_qam([0] * frames.bits_per_symbol(modulation), modulation)[0]
        print(f"check_scenario: {frames.MODULATION_NAMES[modulation]}: mean energy {energy:.3f}, "
              f"all-zero label at {level.real / frames.half_spacing(modulation):+.0f}d "
              f"{level.imag / frames.half_spacing(modulation):+.0f}d, "
              f"{int(np.sum(back != bits))} label errors")
        corner = -(2 ** (modulation + 1) - 1)
        if np.any(back != bits) or abs(energy - 1) > 0.05 or round(
                level.real / frames.half_spacing(modulation)) != corner:
            failures.append(f"labels of {frames.MODULATION_NAMES[modulation]}")

    # check header placement against the header unit's beat order
    header = encode_header(5, sequence=77)
    frame = frames.build_frame(rng, 0, 1, header)
    symbols = frame.blocks[frames.HEADER][frames.HEADER_FIRST_SYMBOL:frames.PAYLOAD_SYMBOLS]
    decided = []
    for beat in range(len(symbols) // 2):
        word = 0
        for lane in range(2):
            value = symbols[2 * beat + lane]
            word |= int(value.real > 0) << (2 * lane)
            word |= int(value.imag > 0) << (2 * lane + 1)
        decided.append(word)
    same = decided == header_beats(header)
    print(f"check_scenario: header symbols give the header unit's hdr_bits: {same}")
    if not same:
        failures.append("header placement")

    # check the inverse transform against the forward one
    spectrum = transform.forward(received[0] * 4)
    beats = []
    for beat in range(transform.BEATS):
        pairs = [tuple(spectrum[2 * beat + lane]) for lane in range(2)]
        beats.append(transform.pack_lanes(pairs, transform.SYM_BITS) | (int(beat == 0) << 56))
    back = transform.unpack_symbols(transform.inverse(beats))
    worst = np.max(np.abs(back - received[0] * 4))
    print(f"check_scenario: inverse of the forward transform within {worst:.2f} LSB")
    if worst > 2.0:
        failures.append("inverse transform")

    # write the short case and read every file back
    try:
        scenario, result, _ = gen_cases.simulate("short", {"first_line": args.first_line})
    except ValueError as error:
        print(f"check_scenario: the model refuses the short case: {error}")
        failures.append("case schedule")
        scenario = None
    if scenario is not None:
        with tempfile.TemporaryDirectory() as folder:
            params = gen_cases.write_case(scenario, result, pathlib.Path(folder))
            files = {name: read_hex(pathlib.Path(folder) / f"{name}.hex")
                     for name in ("params", "fbin", "eqbin", "tsym", "llr", "prof", "ring")}
        lengths = [len(files[name]) for name in ("fbin", "eqbin", "tsym", "llr", "prof")]
        wanted = [params[0], params[2], params[3], params[4], params[5]]
        sofs = sum(1 for line in files["fbin"] if (line >> 48) & 7 == 7)
        first = next(n for n, line in enumerate(files["fbin"]) if (line >> 50) & 1)
        print(f"check_scenario: short case files hold {lengths} lines against params {wanted}, "
              f"{sofs} frame starts, the first beat at line {first}")
        if files["params"] != params or lengths != wanted or sofs != len(scenario.frames):
            failures.append("case files")
        if files["eqbin"] != result.eqbin or files["llr"] != result.llr:
            failures.append("case file contents")
        if first < fde_rx.FIRST_SOF_LINE or not (files["fbin"][first] >> 49) & 1:
            failures.append("lines ahead of the first fbin_sof")

    for failure in failures:
        print(f"check_scenario: FAIL, {failure}")
    print("check_scenario: FAIL" if failures else "check_scenario: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
