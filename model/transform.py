# Transform engine

import numpy as np

BLOCK_SYMBOLS = 512
BEATS = BLOCK_SYMBOLS // 2
FBIN_BITS = 12
SYM_BITS = 14


def round_saturate(values, bits):
    """Round to nearest with halves away from zero, then clip to two's complement."""
    rounded = np.sign(values) * np.floor(np.abs(values) + 0.5)
    top = (1 << (bits - 1)) - 1
    return np.clip(rounded, -top - 1, top).astype(np.int64)


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(field, bits):
    field &= (1 << bits) - 1
    return field - (1 << bits) if field >> (bits - 1) else field


def forward(samples):
    """Unitary DFT of one received block to 12-bit bins, as an array of (I, Q)."""
    spectrum = np.fft.fft(np.asarray(samples, dtype=complex)) / np.sqrt(BLOCK_SYMBOLS)
    return np.stack([round_saturate(spectrum.real, FBIN_BITS),
                     round_saturate(spectrum.imag, FBIN_BITS)], axis=1)


def pack_lanes(pairs, bits):
    """Pack two (I, Q) samples into one beat, lane 0 in the low half."""
    word = 0
    for lane, (i, q) in enumerate(pairs):
        word |= to_unsigned(i, bits) << (2 * bits * lane)
        word |= to_unsigned(q, bits) << (2 * bits * lane + bits)
    return word


def unpack_lanes(word, bits):
    pairs = []
    for lane in range(2):
        i = to_signed(word >> (2 * bits * lane), bits)
        q = to_signed(word >> (2 * bits * lane + bits), bits)
        pairs.append((i, q))
    return pairs


def fbin_lines(bins, sof):
    """Port words {valid, sof, sob, data[47:0]} for the 256 beats of one block."""
    lines = []
    for beat in range(BEATS):
        word = pack_lanes(bins[2 * beat:2 * beat + 2], FBIN_BITS)
        first = beat == 0
        word |= (1 << 50) | (int(first and sof) << 49) | (int(first) << 48)
        lines.append(word)
    return lines


def inverse(eq_beats):
    """Unitary inverse DFT of one block's eqbin beats to tsym beats {sob, data[55:0]}."""
    spectrum = np.empty(BLOCK_SYMBOLS, dtype=complex)
    for beat, word in enumerate(eq_beats):
        for lane, (i, q) in enumerate(unpack_lanes(word, SYM_BITS)):
            spectrum[2 * beat + lane] = complex(i, q)
    samples = np.fft.ifft(spectrum) * np.sqrt(BLOCK_SYMBOLS)
    real = round_saturate(samples.real, SYM_BITS)
    imag = round_saturate(samples.imag, SYM_BITS)

    beats = []
    for beat in range(BEATS):
        pairs = [(real[2 * beat + lane], imag[2 * beat + lane]) for lane in range(2)]
        beats.append(pack_lanes(pairs, SYM_BITS) | (int(beat == 0) << 56))
    return beats


def unpack_symbols(beats, bits=SYM_BITS):
    """Complex samples of a block from its beats, in symbol order."""
    out = np.empty(2 * len(beats), dtype=complex)
    for beat, word in enumerate(beats):
        for lane, (i, q) in enumerate(unpack_lanes(word, bits)):
            out[2 * beat + lane] = complex(i, q)
    return out
