#!/usr/bin/env python3
# Phase slip recovery check

import argparse
import sys

try:
    from model import frames, gen_cases
except ImportError:
    import frames
    import gen_cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-slip", action="store_true",
                        help="run the slip case without its phase jump")
    args = parser.parse_args()

    overrides = {}
    slip_frame, position, symbol, radians = gen_cases.CASES["slip"]["slip"]
    if args.no_slip:
        overrides["slip"] = (slip_frame, position, symbol, 0.0)
    print(f"check_slip: slip case, {radians * 180 / 3.141592653589793:.0f} deg jump "
          f"{'left out' if args.no_slip else 'applied'} at symbol {symbol} of block {position} "
          f"of frame {slip_frame}", flush=True)
    scenario, result, _ = gen_cases.simulate("slip", overrides)
    rows = gen_cases.grid_errors(scenario, result)

    # report every data block from the frame before the slip on
    failed = False
    for number, block_position, symbol_errors, bit_errors, _, mer in rows:
        if number < slip_frame - 1:
            continue
        name = frames.MODULATION_NAMES[scenario.frames[number].modulation]
        print(f"check_slip: frame {number} block {block_position} {name}: "
              f"{symbol_errors} symbol errors, {bit_errors} wrong LLR signs, MER {mer:.1f} dB",
              flush=True)
        late = number > slip_frame
        early = number < slip_frame or (number == slip_frame and block_position < position)
        failed |= (late or early) and symbol_errors != 0

    print("check_slip: FAIL, no recovery within a frame" if failed else "check_slip: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
