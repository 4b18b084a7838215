#!/usr/bin/env python3
# Refutation check of an equivalence job

import json
import sys
from pathlib import Path


def fail(message):
    print(f"Not refuted: {message}")
    sys.exit(1)


def final_values(trace, names):
    codes = {}
    scopes = []
    values = {}
    time = None
    with open(trace) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = (scopes[-1] if scopes else "", " ".join(words[4:-1]))
                if name in names:
                    codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif time is not None and words[0][0] in "01xzXZ":
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0].lower()
            elif time is not None and words[0][0] in "bB" and len(words) == 2:
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:].lower()
    return values, time


def main():
    if len(sys.argv) != 2:
        fail("usage: equivalence_refuted.py JOB_FOLDER")
    job = Path(sys.argv[1])
    print(f"Checking the equivalence job in {job}")

    # Take only exit 1, since exit 2 is no answer
    status_file = job / "status"
    if not status_file.is_file():
        fail(f"{status_file} is missing")
    status = status_file.read_text().strip()
    if status != "1":
        fail(f"the job exited with {status or 'nothing'}, and only 1 is a difference")

    # Read the first difference of the report
    report_file = job / "report.json"
    if not report_file.is_file():
        fail(f"{report_file} is missing")
    report = json.loads(report_file.read_text())
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("difference_kind") != "refuted" or not differences:
        fail(f"the report says {report.get('verdict')} with difference kind '{comparison.get('difference_kind')}'")
    difference = differences[0]
    golden_port = difference.get("golden")
    candidate_port = difference.get("candidate")
    print(f"The report gives a difference at {golden_port} in frame {difference.get('frames')}")

    # Compare the port in both designs at the last frame of the waves
    trace = job / "trace.vcd"
    if not trace.is_file():
        fail(f"{trace} is missing")
    names = {("golden", golden_port), ("candidate", candidate_port)}
    values, time = final_values(trace, names)
    golden_value = values.get(("golden", golden_port))
    candidate_value = values.get(("candidate", candidate_port))
    if golden_value is None or candidate_value is None:
        fail(f"the waves do not hold {golden_port} in both designs")
    print(f"At frame {time} of the waves {golden_port} is {golden_value} in the golden and {candidate_value} in the candidate")
    if golden_value not in ("0", "1") or candidate_value not in ("0", "1") or golden_value == candidate_value:
        fail("the waves do not show the port apart")

    # Say whether the tool confirmed the witness for every power-up of the golden
    if difference.get("witness_complete") is True:
        print("The witness is marked complete")
    else:
        print("The witness is marked incomplete: the waves start from one power-up of each design")
    print("Refuted with a counterexample")


main()
