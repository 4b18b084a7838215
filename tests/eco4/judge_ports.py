#!/usr/bin/env python3
# Port judge of ECO 4's cases

import argparse
import json
import sys

LLR_PER_WORD = 16
LLR_BITS = 5
PAYLOAD_SYMBOLS = 448
MODULATION_NAMES = ("QPSK", "16-QAM", "64-QAM", "256-QAM")


def words_per_block(modulation):
    return PAYLOAD_SYMBOLS * 2 * (modulation + 1) // LLR_PER_WORD


def read_sent(path):
    """Frames of a case as sent: profile index, modulation, header and the bits of each data block."""
    with open(path) as handle:
        sent = json.load(handle)
    for frame in sent["frames"]:
        bits_per_block = PAYLOAD_SYMBOLS * 2 * (frame["modulation"] + 1)
        frame["bits"] = []
        for text in frame["data"]:
            value = int(text, 16)
            frame["bits"].append([(value >> (bits_per_block - 1 - k)) & 1 for k in range(bits_per_block)])
    return sent


def read_observed(path):
    """LLR words (sof, data) and profile reports in the order in which they left the ports."""
    words = []
    reports = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            if fields[0] == "llr" and len(fields) == 3:
                words.append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "prof" and len(fields) == 2:
                reports.append(int(fields[1], 16))
            else:
                raise ValueError(f"{path}: cannot read line '{line.strip()}'")
    return words, reports


def llrs_of(words):
    values = []
    for _, data in words:
        for j in range(LLR_PER_WORD):
            value = (data >> (LLR_BITS * j)) & 0x1F
            values.append(value - 32 if value & 0x10 else value)
    return values


def frame_groups(words):
    """Split the LLR stream at each first word of a frame."""
    groups = []
    for sof, data in words:
        if sof or not groups:
            groups.append([])
        groups[-1].append((sof, data))
    return groups


def judge_frame(frame, group):
    """Figures of one frame's LLRs against its sent bits."""
    blocks = len(frame["bits"])
    sent_bits = [bit for block in frame["bits"] for bit in block]
    row = {"words": len(group or ()), "bits": len(sent_bits), "modulation": None, "bit_errors": len(sent_bits),
           "symbol_errors": blocks * PAYLOAD_SYMBOLS, "zeros": 0, "all_zero": False, "zero_blocks": 0}
    if group is None:
        row["note"] = "no LLR words"
        return row
    llrs = llrs_of(group)
    row["zeros"] = sum(1 for value in llrs if value == 0)
    row["all_zero"] = row["zeros"] == len(llrs)

    # find the modulation that the words were demapped with from their count
    for modulation in range(4):
        if len(group) == blocks * words_per_block(modulation):
            row["modulation"] = modulation
    lost = [False] * len(llrs)
    if row["modulation"] is not None:
        size = words_per_block(row["modulation"]) * LLR_PER_WORD
        for first in range(0, len(llrs), size):
            if not any(llrs[first:first + size]):
                row["zero_blocks"] += 1
                lost[first:first + size] = [True] * size
    if row["modulation"] != frame["modulation"]:
        row["note"] = (f"{len(group)} words, {blocks * words_per_block(frame['modulation'])} expected for "
                       f"{MODULATION_NAMES[frame['modulation']]}, every bit counted wrong")
        return row

    # Compare signs. A zero LLR has no sign and is no error by itself, as the slicer decides such a sample either
    # way, but a block of zero LLRs is lost.
    per_symbol = 2 * (frame["modulation"] + 1)
    wrong = [gone or (value != 0 and (value < 0) != (bit == 1)) for value, bit, gone in zip(llrs, sent_bits, lost)]
    row["bit_errors"] = sum(wrong)
    row["symbol_errors"] = sum(1 for k in range(0, len(wrong), per_symbol) if any(wrong[k:k + per_symbol]))
    return row


def judge(sent, words, reports):
    """Hold the observed streams to the case's demand: (passed, lines of figures, failures)."""
    should = sent["should"]
    frames = sent["frames"]
    lines = []
    failures = []

    # frames with data blocks leave LLRs, frames with a header block leave a report
    data_frames = [number for number, frame in enumerate(frames) if frame["bits"]]
    header_frames = [number for number, frame in enumerate(frames) if frame["header"]]
    groups = frame_groups(words)
    if len(groups) != len(data_frames):
        failures.append(f"{len(groups)} frames of LLR words, {len(data_frames)} sent with data blocks")
    if len(reports) != len(header_frames):
        failures.append(f"{len(reports)} profile reports, {len(header_frames)} headers sent")

    clean_from = should.get("clean_from", len(frames))
    good_headers_from = should.get("good_headers_from", len(frames))
    zero_frames = set(should.get("zero_frames", ()))
    nonzero_from = should.get("nonzero_from", len(frames))
    for position, number in enumerate(data_frames):
        frame = frames[number]
        group = groups[position] if position < len(groups) else None
        row = judge_frame(frame, group)
        crc = "none"
        if number in header_frames and header_frames.index(number) < len(reports):
            report = reports[header_frames.index(number)]
            crc = "good" if report >> 8 & 1 else "bad"
            profile = report & 0xF
        lines.append(f"frame {number}: {len(frame['bits'])} data blocks of {MODULATION_NAMES[frame['modulation']]}, "
                     f"report CRC {crc}{f' profile {profile}' if crc != 'none' else ''}, {row['words']} LLR words, "
                     f"{row['bit_errors']} bit errors, {row['symbol_errors']} symbol errors, "
                     f"{row['zeros']} zero LLRs, {row['zero_blocks']} blocks of zero LLRs"
                     f"{', ' + row['note'] if 'note' in row else ''}")

        # hold each frame to the item's demand
        if number in zero_frames:
            if not row["all_zero"]:
                failures.append(f"frame {number}: {row['words'] * LLR_PER_WORD - row['zeros']} nonzero LLRs, "
                                f"every LLR must be zero")
        elif number >= clean_from and row["symbol_errors"]:
            failures.append(f"frame {number}: {row['symbol_errors']} symbol errors ({row['bit_errors']} bit errors), "
                            f"none allowed from frame {clean_from} on")
        if number >= nonzero_from and row["zero_blocks"]:
            failures.append(f"frame {number}: zero LLRs in {row['zero_blocks']} of its data blocks, none allowed from "
                            f"frame {nonzero_from} on")
        if number >= good_headers_from and crc != "good":
            failures.append(f"frame {number}: header CRC {crc}, good headers required from frame "
                            f"{good_headers_from} on")
    return not failures, lines, failures


def main():
    parser = argparse.ArgumentParser(description="Judge the LLRs and reports seen at the ports against the sent bits")
    parser.add_argument("--sent", required=True, help="sent.json of the case")
    parser.add_argument("--observed", required=True, help="streams written by the testbench")
    parser.add_argument("--name", default="case")
    args = parser.parse_args()
    try:
        sent = read_sent(args.sent)
        words, reports = read_observed(args.observed)
    except (OSError, ValueError, KeyError) as error:
        print(f"judge_ports: {args.name}: ERROR, {error}")
        print(f"judge_ports: {args.name}: FAIL")
        return 1
    passed, lines, failures = judge(sent, words, reports)
    print(f"judge_ports: {args.name}: {len(words)} LLR words and {len(reports)} reports, demand: {sent['should']}")
    for line in lines:
        print(f"judge_ports: {args.name}: {line}")
    for failure in failures:
        print(f"judge_ports: {args.name}: {failure}")
    print(f"judge_ports: {args.name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
