# Channel and front end

import numpy as np

from frames import BLOCK_SYMBOLS, UW, UW_SYMBOLS

SYMBOL_RATE = 2.25e9
FRONT_END_SCALE = 256.0


def echo_taps(rng, count, level_db, span=UW_SYMBOLS):
    delays = rng.choice(np.arange(1, span), size=count, replace=False)
    taps = np.zeros(span, dtype=complex)
    taps[0] = 1.0
    amplitude = 10.0 ** (level_db / 20.0)
    taps[delays] = amplitude * np.exp(2j * np.pi * rng.random(count))

    # normalize total power, as the AGC does
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def two_path_taps(rng, delay, level_db, span=UW_SYMBOLS):
    """A first path and a second one delay symbols later at level_db against it, of random phase."""
    if not 0 < delay < span:
        raise ValueError("second path outside the guard interval")
    taps = np.zeros(span, dtype=complex)
    taps[0] = 1.0
    taps[delay] = 10.0 ** (level_db / 20.0) * np.exp(2j * np.pi * rng.random())

    # normalize total power, as the AGC does
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


class Channel:
    def __init__(self, rng, snr_db=None, cfo_hz=0.0, phase0=0.0, linewidth_hz=0.0,
                 jumps=(), taps=None, gain_steps=()):
        self.rng = rng
        self.snr_db = snr_db
        self.cfo_hz = cfo_hz
        self.phase0 = phase0
        self.linewidth_hz = linewidth_hz
        self.jumps = list(jumps)
        self.gain_steps = list(gain_steps)
        self.taps = np.array([1.0 + 0j]) if taps is None else np.asarray(taps, dtype=complex)
        if len(self.taps) > UW_SYMBOLS:
            raise ValueError("channel longer than the guard interval")

    def carrier_phase(self, length):
        t = np.arange(length) - UW_SYMBOLS
        phase = self.phase0 + 2 * np.pi * self.cfo_hz / SYMBOL_RATE * t

        # add Wiener phase noise
        if self.linewidth_hz > 0:
            sigma = np.sqrt(2 * np.pi * self.linewidth_hz / SYMBOL_RATE)
            phase += np.cumsum(self.rng.normal(0.0, sigma, length))

        # add phase jumps, counted from the first block's first symbol
        for symbol, radians in self.jumps:
            phase[symbol + UW_SYMBOLS:] += radians
        return phase

    def transmit(self, blocks):
        """Return the received blocks at the front end's scale and their carrier phase."""

        # send the blocks back to back, preceded by one UW
        stream = np.concatenate([UW] + list(blocks))

        # apply multipath, carrier and noise
        received = np.convolve(stream, self.taps)[:len(stream)]
        phase = self.carrier_phase(len(stream))
        received = received * np.exp(1j * phase)
        if self.snr_db is not None:
            sigma = np.sqrt(0.5 * 10.0 ** (-self.snr_db / 10.0))
            received = received + sigma * (self.rng.normal(size=len(stream))
                                           + 1j * self.rng.normal(size=len(stream)))
        received *= FRONT_END_SCALE

        # step the front end's gain, counted as the jumps are
        for symbol, db in self.gain_steps:
            received[symbol + UW_SYMBOLS:] *= 10.0 ** (db / 20.0)

        starts = UW_SYMBOLS + BLOCK_SYMBOLS * np.arange(len(blocks))
        out = [received[s:s + BLOCK_SYMBOLS] for s in starts]
        phases = [phase[s:s + BLOCK_SYMBOLS] for s in starts]
        return out, phases
