#!/usr/bin/env python3
"""Design description of an ECO's patched copy, written from the release's design.json."""

import argparse
import json
import pathlib
import sys


def moved(path, source):
    """A path of rtl/ or tb/ in the patched copy, any other path as it is."""
    if path in ("rtl", "tb") or path.startswith(("rtl/", "tb/")):
        return f"{source}/{path}"
    return path


def read_runs(path):
    lines = pathlib.Path(path).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description of the release")
    parser.add_argument("--source", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--data", nargs="+", default=["tests/cases"], help="folders that the bench reads")
    parser.add_argument("--runs", help="bench runs, one plusargs entry a line, if the ECO has its own")
    parser.add_argument("--period-ns", type=float,
                        help="core clock period of a speed grade, for the description and every bench run")
    parser.add_argument("--flow-config", help="flow settings of a speed grade")
    parser.add_argument("--flow-sdc", nargs="+", help="constraints by mode of a speed grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    source = args.source.rstrip("/")

    # point the sources at the patched copy
    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path, source) for path in bench["files"]]
    bench["inc"] = [moved(path, source) for path in bench.get("inc") or []]
    bench["data"] = list(args.data)

    # take the ECO's runs where it has them
    if args.runs:
        runs = read_runs(args.runs)
        if not runs:
            print(f"eco_design: {args.runs} holds no run", file=sys.stderr)
            return 1
        bench["plusargs"] = runs
        print(f"eco_design: {len(runs)} bench runs from {args.runs}")
    else:
        print(f"eco_design: {len(bench['plusargs'])} bench runs from {args.design}")

    # run a speed grade at its own core period
    if args.period_ns is not None:
        core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
        if len(core) != 1:
            print("eco_design: the description has no single clk_core", file=sys.stderr)
            return 1
        core[0]["period_ns"] = args.period_ns
        core[0]["target_ns"] = args.period_ns
        bench["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in bench["plusargs"]]
        print(f"eco_design: clk_core at {args.period_ns:g} ns in the description and every bench run")

    # name a speed grade's own settings and constraints
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = list(args.flow_sdc)

    # check that every named file is there
    missing = [path for path in design["files"] + bench["files"] if not pathlib.Path(path).is_file()]
    missing += [path for path in design["flow"]["sdc"] + [design["flow"]["config"]] if not pathlib.Path(path).is_file()]
    missing += [path for path in design["inc"] + bench["inc"] + bench["data"] if not pathlib.Path(path).is_dir()]
    if missing:
        print(f"eco_design: missing {', '.join(missing)}", file=sys.stderr)
        return 1

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
