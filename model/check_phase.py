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


class GatedPhaseLoop(PhaseLoop):
    """Phase loop that loads pl_freq only at clk_half edges, to show the check failing."""

    def __init__(self, half_phase_offset, **options):
        super().__init__(**options)
        self.half_phase_offset = half_phase_offset

    def _clock(self, *args):
        held = self.pl_freq
        half_phase = (self.cycle + self.half_phase_offset) & 1
        super()._clock(*args)
        if not half_phase:
            self.pl_freq = held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=[name for name in gen_cases.CASES
                                                     if "divider_phase" not in gen_cases.CASES[name]])
    parser.add_argument("--gated", action="store_true",
                        help="load pl_freq only at clk_half edges, which must fail")
    parser.add_argument("--release", default="1.1", choices=gen_cases.RELEASES,
                        help="model behaviour of that release")
    args = parser.parse_args()
    gen_cases.set_release(args.release)

    failed = False
    for name in args.cases:
        runs = []
        for phase in range(4):
            options = {"divider_phase": phase}
            if args.gated:
                options["phase_loop"] = GatedPhaseLoop(phase & 1, cfg_pl=gen_cases.CFG_PL)
            _, result, _ = gen_cases.simulate(name, **options)
            runs.append(result)
        first = runs[0]
        differ = set()
        samples = 0
        for other in runs[1:]:
            for stream in ("eqbin", "tsym", "llr", "prof"):
                if getattr(first, stream) != getattr(other, stream):
                    differ.add(stream)
            samples = max(samples, sum(a != b for a, b in
                                       zip(first.freq_samples, other.freq_samples)))
        print(f"check_phase: {name}: {len(runs)} divider phases, {samples} of "
              f"{len(first.freq_samples)} pl_freq samples differ, "
              f"{'streams differ: ' + ', '.join(sorted(differ)) if differ else 'streams equal'}",
              flush=True)
        failed |= bool(differ)
    print("check_phase: FAIL" if failed else "check_phase: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
