#!/usr/bin/env python3
# Phase slip recovery check

import argparse
import sys

try:
    from model import frames, gen_cases
    from model.frequency_path import FrequencyPath
    from model.phase_loop import PhaseLoop
except ImportError:
    import frames
    import gen_cases
    from frequency_path import FrequencyPath
    from phase_loop import PhaseLoop


# other places of the jump in the slip frame (block, symbol), its sizes and other seeds
VARIANT_PLACES = ((0, 0), (0, 200), (0, 511), (1, 0), (1, 200), (1, 511),
                  (3, 100), (4, 100), (5, 100), (5, 400))
VARIANT_TURNS = (0.5, 1.0)
VARIANT_SEEDS = (15, 21, 22)


class UnturnedPath(FrequencyPath):
    """Weight unit that smooths every observation as it comes, to show the check failing."""

    QUARTER_TURN = False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-slip", action="store_true",
                        help="run the slip case without its phase jump")
    parser.add_argument("--no-turn", action="store_true",
                        help="leave out the quarter turn of the pilot observations, which must fail")
    parser.add_argument("--variants", action="store_true",
                        help="also move the jump to five places of the frame, with three seeds")
    parser.add_argument("--qam256", action="store_true",
                        help="send the frames after frame 0 in 256-QAM at 44 dB SNR")
    parser.add_argument("--cfg-pl", type=lambda text: int(text, 0), default=gen_cases.CFG_PL,
                        help="loop configuration of the runs")
    parser.add_argument("--cfg-wu", type=lambda text: int(text, 0), default=None,
                        help="weight unit configuration of the runs")
    parser.add_argument("--release", default="1.1", choices=gen_cases.RELEASES,
                        help="model behaviour of that release")
    args = parser.parse_args()
    gen_cases.set_release(args.release)

    def phase_loop():
        return PhaseLoop(cfg_pl=args.cfg_pl)

    def path_options():
        if args.no_turn:
            return {"frequency_path": UnturnedPath()}
        if args.cfg_wu is not None:
            return {"frequency_path": FrequencyPath(cfg_wu=args.cfg_wu)}
        return {}

    overrides = {}
    if args.qam256:
        frame_count = len(gen_cases.CASES["slip"]["modulations"])
        overrides.update(modulations=[0] + [3] * (frame_count - 1), snr_db=44.0)
    slip_frame, position, symbol, radians = gen_cases.CASES["slip"]["slip"]
    if args.no_slip:
        overrides["slip"] = (slip_frame, position, symbol, 0.0)
    print(f"check_slip: slip case, {radians * 180 / 3.141592653589793:.0f} deg jump "
          f"{'left out' if args.no_slip else 'applied'} at symbol {symbol} of block {position} "
          f"of frame {slip_frame}", flush=True)
    options = path_options()
    scenario, result, _ = gen_cases.simulate("slip", overrides, phase_loop=phase_loop(),
                                             **options)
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

    # move the jump, turn it by a quarter or a half and change the seed
    if args.variants:
        passed = 0
        runs = 0
        for seed in VARIANT_SEEDS:
            for turns in VARIANT_TURNS:
                for place, at in VARIANT_PLACES:
                    overrides.update(seed=seed, slip=(slip_frame, place, at, turns * 3.141592653589793))
                    options = path_options()
                    scenario, result, rx = gen_cases.simulate("slip", overrides,
                                                              phase_loop=phase_loop(), **options)
                    rows = gen_cases.grid_errors(scenario, result)
                    early = sum(r[2] for r in rows
                                if r[0] < slip_frame or (r[0] == slip_frame and r[1] < place))
                    late = sum(r[2] for r in rows if r[0] > slip_frame)
                    worst = min(r[5] for r in rows if r[0] > slip_frame)
                    rejected = sum(r[3] for r in getattr(rx.fp, "rejections", ()))
                    print(f"check_slip: seed {seed}, {turns * 180:.0f} deg jump at symbol {at} of block {place}: "
                          f"{early} symbol errors before it, {late} after its frame, "
                          f"worst MER after it {worst:.1f} dB, {rejected} observations rejected", flush=True)
                    failed |= early != 0 or late != 0
                    passed += early == 0 and late == 0
                    runs += 1
        print(f"check_slip: {passed} of {runs} jumps recovered within their frame")

    print("check_slip: FAIL, no recovery within a frame" if failed else "check_slip: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
