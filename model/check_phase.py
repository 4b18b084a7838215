#!/usr/bin/env python3
# Divider phase independence check

import argparse
import sys

try:
    from model import gen_cases
    from model.phase_loop import PhaseLoop
except ImportError:
    import gen_cases
    from phase_loop import PhaseLoop


class EveryCyclePhaseLoop(PhaseLoop):
    """Phase loop whose pl_freq follows the integrator in every core cycle."""

    def step(self, *args, half_phase=None, **options):
        return super().step(*args, half_phase=1, **options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(gen_cases.CASES))
    parser.add_argument("--every-cycle", action="store_true",
                        help="update pl_freq in every core cycle instead of at clk_half edges")
    args = parser.parse_args()

    failed = False
    for name in args.cases:
        runs = []
        for offset in (0, 1):
            options = {"half_phase_offset": offset}
            if args.every_cycle:
                options["phase_loop"] = EveryCyclePhaseLoop(cfg_pl=gen_cases.CFG_PL)
            _, result, _ = gen_cases.simulate(name, **options)
            runs.append(result)
        first, second = runs
        streams = {"eqbin": (first.eqbin, second.eqbin), "tsym": (first.tsym, second.tsym),
                   "llr": (first.llr, second.llr), "prof": (first.prof, second.prof)}
        differ = [stream for stream, (a, b) in streams.items() if a != b]
        samples = sum(a != b for a, b in zip(first.freq_samples, second.freq_samples))
        print(f"check_phase: {name}: {samples} of {len(first.freq_samples)} pl_freq samples "
              f"differ between the two clk_half phases, "
              f"{'streams differ: ' + ', '.join(differ) if differ else 'streams equal'}",
              flush=True)
        failed |= bool(differ)
    print("check_phase: FAIL" if failed else "check_phase: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
