#!/usr/bin/env python3
# Profile binding check

import argparse
import sys

try:
    from model import frames, gen_cases
except ImportError:
    import frames
    import gen_cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--late-load", action="store_true",
                        help="pulse prof_load after the first data block has started, which must fail")
    parser.add_argument("--release", default="1.1", choices=gen_cases.RELEASES,
                        help="model behaviour of that release")
    args = parser.parse_args()
    gen_cases.set_release(args.release)

    options = {"prof_load_delay": 60} if args.late_load else {}
    print(f"check_profile: workload case, prof_load "
          f"{options.get('prof_load_delay', '3 to 6')} cycles after hdr_last", flush=True)
    scenario, result, _ = gen_cases.simulate("workload", **options)
    rows = gen_cases.grid_errors(scenario, result)

    failed = False
    changes = 0
    for number, position, _, bit_errors, zeros, _ in rows:
        frame = scenario.frames[number]
        if number == 0 or position != 3:
            continue
        previous = scenario.frames[number - 1].modulation
        if frame.modulation == previous:
            continue
        changes += 1

        # count the words and compare LLR signs with the sent bits
        block = scenario.blocks_before(number) + position
        words = len(result.llr_blocks[block])
        wanted = 56 * (frame.modulation + 1)
        sof = result.llr_blocks[block][0] >> 80 if words else 0
        print(f"check_profile: frame {number} {frames.MODULATION_NAMES[previous]} to "
              f"{frames.MODULATION_NAMES[frame.modulation]}: first data block {words} words "
              f"(want {wanted}), llr_sof {sof}, {bit_errors} wrong signs, {zeros} zero LLRs",
              flush=True)
        failed |= words != wanted or bit_errors != 0 or sof != 1

    if changes < 4:
        print("check_profile: FAIL, fewer than four profile changes")
        failed = True
    print("check_profile: FAIL" if failed else "check_profile: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
