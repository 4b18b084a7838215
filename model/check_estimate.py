#!/usr/bin/env python3
# Channel estimate check

import argparse
import sys

import numpy as np

try:
    from model import channel, frames, gen_cases, transform
    from model.frequency_path import FrequencyPath
except ImportError:
    import channel
    import frames
    import gen_cases
    import transform
    from frequency_path import FrequencyPath

# Estimate error bound. With 40 dB of channel SNR and the MMSE weights, an
# estimate error of -35 dB keeps 256-QAM above 33 dB MER at the slicer.
ESTIMATE_BOUND_DB = -35.0


class CountingDict(dict):
    def __init__(self):
        super().__init__()
        self.writes = 0

    def __setitem__(self, key, value):
        self.writes += 1
        super().__setitem__(key, value)


class EstimatePath(FrequencyPath):
    """Frequency path that keeps the estimate and its write count after every pilot field."""

    def __init__(self):
        super().__init__()
        self.snapshots = []
        self.coverage = []

    def block(self, bins, is_sof, freq, ref=0, blocks=0, pull=0):
        if is_sof:
            self.last_updates = CountingDict()
        beats, descriptor = super().block(bins, is_sof, freq, ref, blocks, pull)
        if descriptor & 3 == frames.PILOT_B:
            self.snapshots.append([complex(*value) for value in self.est])
            self.coverage.append((len(self.last_updates), self.last_updates.writes))
        return beats, descriptor


def estimate_error(estimate, response):
    """Error of the estimate against the channel after the best complex gain, in dB."""
    estimate = np.asarray(estimate)
    gain = np.vdot(response, estimate) / np.vdot(response, response)
    error = estimate - gain * response
    return 10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(gain * response) ** 2))


class LongChannel(channel.Channel):
    """Channel whose echoes may reach past the guard interval."""

    def __init__(self, rng, taps, **options):
        super().__init__(rng, **options)
        self.taps = np.asarray(taps, dtype=complex)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--past-guard", action="store_true",
                        help="spread the echoes over 128 symbols, which must fail")
    parser.add_argument("--release", default="1.1", choices=gen_cases.RELEASES,
                        help="model behaviour of that release")
    args = parser.parse_args()
    gen_cases.set_release(args.release)

    failed = False
    for snr_db in (None, gen_cases.CASES["multipath"]["snr_db"]):
        path = EstimatePath()
        overrides = {"snr_db": snr_db}
        scenario = gen_cases.Scenario("multipath", overrides, latency=path.L_EQ)
        taps = scenario.channel.taps

        # respread the same echoes past the guard
        if args.past_guard:
            rng = np.random.default_rng(1)
            count, level = gen_cases.CASES["multipath"]["echoes"]
            taps = np.zeros(128, dtype=complex)
            taps[0] = 1.0
            delays = rng.choice(np.arange(64, 128), size=count, replace=False)
            taps[delays] = 10 ** (level / 20) * np.exp(2j * np.pi * rng.random(count))
            taps /= np.sqrt(np.sum(np.abs(taps) ** 2))
            link = LongChannel(np.random.default_rng(2), taps, snr_db=snr_db,
                               cfo_hz=scenario.channel.cfo_hz)
            received, _ = link.transmit(scenario.blocks)
            scenario.bins = [transform.forward(samples) for samples in received]

        receiver = gen_cases.receiver(scenario.round_trip, frequency_path=path)
        blocks = scenario.schedule()
        receiver.run(blocks, receiver.end_cycle(blocks))

        # compare every frame's estimate with the channel response
        response = np.fft.fft(taps, frames.BLOCK_SYMBOLS)
        errors = [estimate_error(snapshot, response) for snapshot in path.snapshots]
        label = "no noise" if snr_db is None else f"SNR {snr_db:.0f} dB"
        worst = max(errors)
        print(f"check_estimate: {np.count_nonzero(taps[1:])} echoes, {label}: estimate error by "
              f"frame " + ", ".join(f"{value:.1f}" for value in errors) + " dB", flush=True)
        print(f"check_estimate: {label}: worst frame {worst:.1f} dB, "
              f"bound {ESTIMATE_BOUND_DB:.0f} dB")
        failed |= worst > ESTIMATE_BOUND_DB

        # check that every estimate address is written once per frame
        once = all(coverage == (frames.BLOCK_SYMBOLS, frames.BLOCK_SYMBOLS)
                   for coverage in path.coverage)
        print(f"check_estimate: {label}: bins and writes per frame "
              + ", ".join(f"{bins}/{writes}" for bins, writes in path.coverage))
        failed |= not once

    print("check_estimate: FAIL" if failed else "check_estimate: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
