#!/usr/bin/env python3
# Frozen exceptions of an ECO

import argparse
import json
import pathlib
import sys

GROUPS = (
    ("register", "New registers, which join the clock tree as sinks of existing leaf nets"),
    ("removed", "{start} cells that the ECO removes: the logic that the patched netlist no longer has, "
                "with its repair buffers"),
    ("moved", "{start} cells that the ECO moved"),
)
# New gates keep no place of the release, and a resized cell keeps its place, so neither needs an exception.
LISTED_ONLY = ("added", "resized")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the ECO stage's cell report (kind, name)")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [frozen] except to write")
    parser.add_argument("--start", default="Release",
                        help="the layout that the ECO edits, as the comments name its cells")
    parser.add_argument("--check", action="store_true", help="only report whether the list is up to date")
    args = parser.parse_args()

    # read the changed cells by kind
    names = {kind: [] for kind, _ in GROUPS}
    names.update({kind: [] for kind in LISTED_ONLY})
    for number, line in enumerate(pathlib.Path(args.cells).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in names:
            print(f"eco_frozen_except: FAIL, line {number} of {args.cells} is not a kind and a name")
            return 1
        names[fields[0]].append(fields[1])

    # write the list with a comment above each group
    lines = ["except = ["]
    for kind, comment in GROUPS:
        lines.append("  # " + comment.format(start=args.start))
        quoted = [json.dumps(name) for name in sorted(names[kind])]
        for start in range(0, len(quoted), 4):
            lines.append("  " + ", ".join(quoted[start:start + 4]) + ",")
    lines.append("]")

    # replace the list inside [frozen]
    text = pathlib.Path(args.config).read_text()
    section = text.index("[frozen]")
    begin = text.index("except = [", section)
    end = text.index("\n]\n", begin) + 3
    new = text[:begin] + "\n".join(lines) + "\n" + text[end:]
    counts = ", ".join(f"{len(names[kind])} {kind}" for kind, _ in GROUPS)
    if args.check:
        if new != text:
            print(f"FAIL: the except list of {args.config} does not match {args.cells}")
            return 1
        print(f"eco_frozen_except: pass, {counts}")
        return 0
    pathlib.Path(args.config).write_text(new)
    print(f"eco_frozen_except: wrote {counts} into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
