#!/usr/bin/env python3
"""Write the header and profile unit vectors from the model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from header_profile import (HeaderProfile, RESET_PROFILE_TABLE, RESET_THRESHOLDS,  # noqa: E402
                            RESET_HYSTERESIS, encode_header, header_beats)

FRAMES = 48
BAD_EVERY = 7

# register writes ahead of the frames: one profile entry, thresholds of
# profiles 4 to 7 and the hysteresis
RING_WRITES = [
    (0x0015, 0x1A2B3C4D),
    (0x0021, 0xB4AAA096),
    (0x000A, 0x0000000C),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # apply the register writes to the model
    table = list(RESET_PROFILE_TABLE)
    thresholds = list(RESET_THRESHOLDS)
    hysteresis = RESET_HYSTERESIS
    for address, data in RING_WRITES:
        if 0x10 <= address < 0x20:
            table[address - 0x10] = data
        elif 0x20 <= address < 0x24:
            for j in range(4):
                thresholds[4 * (address - 0x20) + j] = (data >> (8 * j)) & 0xFF
        elif address == 0x0A:
            hysteresis = data & 0xFF
    model = HeaderProfile(table, thresholds, hysteresis)

    # walk the SNR up and down across the thresholds
    lines = []
    choices = set()
    for frame in range(FRAMES):
        level = 50 + 140 * np.sin(np.pi * frame / (FRAMES - 4)) + rng.normal(0, 8)
        level = float(np.clip(level, 0, 255))
        snr_valid = int(frame % 9 != 4)
        snr = int(level)
        profile = int(rng.integers(0, 16))
        reserved = int(rng.integers(0, 1 << 62)) if frame % 3 == 0 else 0
        bits = encode_header(profile, sequence=(frame * 37) & 0xFFF, reserved=reserved)
        good = frame % BAD_EVERY != 3
        if not good:
            position = int(rng.integers(0, 128))
            bits[position] ^= 1
        word, report, crc_ok = model.decode(bits, [snr] if snr_valid else [])
        if crc_ok != good:
            raise SystemExit("make_cases: a flipped bit passed the CRC")
        choices.add(model.far_end)
        header = sum(bit << i for i, bit in enumerate(bits))
        phase = frame % 4
        vector = header
        vector |= (word or 0) << 128
        vector |= report << 160
        vector |= int(good) << 176
        vector |= snr << 177
        vector |= snr_valid << 185
        vector |= phase << 186
        lines.append("%048x" % vector)
        if len(header_beats(bits)) != 32:
            raise SystemExit("make_cases: header beats")

    with open(os.path.join(args.out, "frames.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "ring.hex"), "w") as handle:
        for address, data in RING_WRITES:
            handle.write("%04x%08x\n" % (address, data))
    with open(os.path.join(args.out, "status.hex"), "w") as handle:
        for word in model.status():
            handle.write("%08x\n" % word)
    # one header after a core reset, against the reset register values
    fresh = HeaderProfile()
    bits = encode_header(5, sequence=0x5A5)
    word, report, crc_ok = fresh.decode(bits)
    header = sum(bit << i for i, bit in enumerate(bits))
    with open(os.path.join(args.out, "after_reset.hex"), "w") as handle:
        handle.write("%048x\n" % (header | (word << 128) | (report << 160) | (1 << 176)))

    with open(os.path.join(args.out, "params.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (FRAMES, len(RING_WRITES)))
    print(f"make_cases: {FRAMES} frames, far-end choices {sorted(choices)}, "
          f"{model.crc_errors} bad headers, status {[hex(w) for w in model.status()]}")


if __name__ == "__main__":
    main()
