#!/usr/bin/env python3
# Port judge on bad streams

import argparse
import pathlib
import sys
import tempfile

import judge_ports

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases" / "eco4"


def ideal_streams(sent):
    """Streams that meet the case's demand: LLRs of size 7 with the sent bits' signs and good reports."""
    zero_frames = set(sent["should"].get("zero_frames", ()))
    words = []
    reports = []
    for number, frame in enumerate(sent["frames"]):
        if frame["header"]:
            reports.append(((number & 0x7F) << 9) | (1 << 8) | frame["profile"])
        bits = [bit for block in frame["bits"] for bit in block]
        for first in range(0, len(bits), judge_ports.LLR_PER_WORD):
            data = 0
            for j, bit in enumerate(bits[first:first + judge_ports.LLR_PER_WORD]):
                value = 0 if number in zero_frames else (-7 if bit else 7)
                data |= (value & 0x1F) << (judge_ports.LLR_BITS * j)
            words.append([int(first == 0), data])
    return words, reports


def with_llr(data, position, value):
    mask = 0x1F << (judge_ports.LLR_BITS * position)
    return (data & ~mask) | ((value & 0x1F) << (judge_ports.LLR_BITS * position))


def bad_streams(sent):
    """Named changes of the ideal streams, each of which breaks the case's demand."""
    should = sent["should"]
    frames = sent["frames"]
    last = max(number for number, frame in enumerate(frames) if frame["bits"])
    words, reports = ideal_streams(sent)
    last_first = max(index for index, word in enumerate(words) if word[0])
    changes = {}
    if "clean_from" in should:
        flipped = [list(word) for word in words]
        value = judge_ports.llrs_of([flipped[-1]])[3]
        flipped[-1][1] = with_llr(flipped[-1][1], 3, -value)
        changes["one LLR of the last frame with the wrong sign"] = (flipped, reports)
        changes["the last frame's words missing"] = (words[:last_first], reports)
    if "good_headers_from" in should:
        changes["a bad CRC in the last report"] = (words, reports[:-1] + [reports[-1] & ~(1 << 8)])
    if "nonzero_from" in should:
        size = judge_ports.words_per_block(frames[last]["modulation"])
        zeroed = [list(word) for word in words]
        for word in zeroed[last_first:last_first + size]:
            word[1] = 0
        changes["a data block of zero LLRs in the last frame"] = (zeroed, reports)
    for number in should.get("zero_frames", ()):
        first = [index for index, word in enumerate(words) if word[0]][
            [n for n, frame in enumerate(frames) if frame["bits"]].index(number)]
        nonzero = [list(word) for word in words]
        nonzero[first + 1][1] = with_llr(nonzero[first + 1][1], 0, -2)
        changes[f"one LLR of -2 in frame {number}"] = (nonzero, reports)
    return words, reports, changes


def write_observed(path, words, reports):
    with open(path, "w") as handle:
        for sof, data in words:
            handle.write(f"llr {sof} {data:020x}\n")
        for report in reports:
            handle.write(f"prof {report:04x}\n")


def main():
    parser = argparse.ArgumentParser(description="The port judge must pass ideal streams and fail each bad one")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    failed = False
    with tempfile.TemporaryDirectory() as scratch:
        for name in args.cases:
            sent = judge_ports.read_sent(CASES / name / "sent.json")
            words, reports, changes = bad_streams(sent)

            # judge the ideal streams, then each bad one, through the judge's own files
            trials = [("ideal streams", words, reports, True)]
            trials += [(title, bad_words, bad_reports, False) for title, (bad_words, bad_reports) in changes.items()]
            for title, trial_words, trial_reports, wanted in trials:
                path = pathlib.Path(scratch) / f"{name}.observed"
                write_observed(path, trial_words, trial_reports)
                passed, _, failures = judge_ports.judge(sent, *judge_ports.read_observed(path))
                verdict = "passes" if passed else f"fails ({failures[0]})"
                print(f"judge_bad: {name}: {title}: the judge {verdict}")
                if passed != wanted:
                    print(f"judge_bad: {name}: FAIL, the judge must {'pass' if wanted else 'fail'} {title}")
                    failed = True

            # a missing file must fail too
            missing = pathlib.Path(scratch) / "missing.observed"
            try:
                judge_ports.read_observed(missing)
                print(f"judge_bad: {name}: FAIL, a missing file was read")
                failed = True
            except OSError:
                print(f"judge_bad: {name}: a missing file cannot be read, so the judge fails")
    print("judge_bad: FAIL" if failed else "judge_bad: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
