#!/usr/bin/env python3
# Carrier offset check

import argparse
import sys

import numpy as np

try:
    from model import channel, frames, gen_cases, transform
    from model.frequency_path import FrequencyPath
    from model.phase_loop import PhaseLoop
except ImportError:
    import channel
    import frames
    import gen_cases
    import transform
    from frequency_path import FrequencyPath
    from phase_loop import PhaseLoop

REVIEW_OFFSET_HZ = 100e3


class RecordingPath(FrequencyPath):
    """Frequency path that keeps the pilot B against pilot A residual of every field."""

    reference = True

    def __init__(self):
        super().__init__()
        self.residuals = []

    def block(self, bins, is_sof, freq, ref=0, blocks=0, pull=0):
        if not self.reference:
            freq = ref = 0
        beats, descriptor = super().block(bins, is_sof, freq, ref, blocks, pull)
        if descriptor & 3 == frames.PILOT_B:
            self.residuals.append(reference_residual(self))
        return beats, descriptor


class UnreferencedPath(RecordingPath):
    """Frequency path whose pilots are not rotated back, to show the check failing."""

    reference = False


def pilot_step(offset_hz, seed=1):
    """Phase of pilot B against pilot A at fbin, in degrees."""
    rng = np.random.default_rng(seed)
    link = channel.Channel(rng, cfo_hz=offset_hz)
    received, _ = link.transmit([frames.CHU, frames.CHU])
    a, b = [transform.forward(samples) for samples in received]
    a = a[:, 0] + 1j * a[:, 1]
    b = b[:, 0] + 1j * b[:, 1]
    return np.degrees(np.angle(np.sum(b * np.conj(a))))


def chu_estimate_error(offset_hz):
    """Estimate error of a noiseless flat channel that the offset alone causes, in dB."""
    n = np.arange(frames.BLOCK_SYMBOLS)
    ramp = np.exp(2j * np.pi * offset_hz / channel.SYMBOL_RATE * n)
    observed = np.fft.fft(frames.CHU * ramp) / np.sqrt(frames.BLOCK_SYMBOLS) / frames.PILOT_BINS
    mean = np.mean(observed)
    return 10 * np.log10(np.mean(np.abs(observed - mean) ** 2) / np.abs(mean) ** 2)


def reference_residual(path):
    """Mean phase of bins refreshed from pilot B against those from pilot A, in degrees."""
    from_a = []
    from_b = []
    for k, update in path.last_updates.items():
        value = complex(*update.obs)
        (from_a if (k % 4) < 2 else from_b).append(value)
    return np.degrees(np.angle(np.mean(from_b) * np.conj(np.mean(from_a))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-reference", action="store_true",
                        help="leave pilot B unrotated, which must fail")
    parser.add_argument("--offset", type=float, default=gen_cases.CASES["cfo"]["cfo_hz"],
                        help="carrier offset of the run in Hz")
    parser.add_argument("--cfg-pl", type=lambda text: int(text, 0), default=gen_cases.CFG_PL,
                        help="loop configuration of the run")
    parser.add_argument("--release", default="1.1", choices=gen_cases.RELEASES,
                        help="model behaviour of that release")
    args = parser.parse_args()
    gen_cases.set_release(args.release)

    # review figures
    step = pilot_step(REVIEW_OFFSET_HZ)
    print(f"check_cfo: at {REVIEW_OFFSET_HZ / 1e3:.0f} kHz pilot B is {step:.1f} deg "
          f"from pilot A at fbin")
    print(f"check_cfo: at {REVIEW_OFFSET_HZ / 1e3:.0f} kHz the Chu pilot alone gives "
          f"{chu_estimate_error(REVIEW_OFFSET_HZ):.1f} dB estimate error")

    # run the cfo case
    path = UnreferencedPath() if args.no_reference else RecordingPath()
    offset = args.offset
    print(f"check_cfo: cfo case, {offset / 1e3:.0f} kHz, "
          f"{'no phase reference' if args.no_reference else 'phase reference on'}", flush=True)
    scenario, result, _ = gen_cases.simulate("cfo", {"cfo_hz": offset}, frequency_path=path,
                                             phase_loop=PhaseLoop(cfg_pl=args.cfg_pl))
    _, symbol_errors, mer = gen_cases.summary(scenario, result)

    failed = False
    frames_at_256 = 0
    for number, frame in enumerate(scenario.frames):
        if number == 0:
            continue
        errors = symbol_errors[number]
        print(f"check_cfo: frame {number} {frames.MODULATION_NAMES[frame.modulation]} "
              f"worst block MER {mer[number]:5.1f} dB, symbol errors {errors}", flush=True)
        frames_at_256 += int(frame.modulation == 3)
        failed |= errors != 0
    residual = np.mean(path.residuals[1:])
    advance = 360.0 * offset * frames.BLOCK_SYMBOLS / channel.SYMBOL_RATE
    print(f"check_cfo: pilot B bins {residual:+.2f} deg from pilot A bins after rotation, "
          f"mean of {len(path.residuals) - 1} fields (one block advances {advance:.2f} deg)")
    if frames_at_256 < 8:
        print("check_cfo: FAIL, fewer than eight frames at 256-QAM")
        failed = True

    print("check_cfo: FAIL" if failed else "check_cfo: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
