# Frame transmitter

import numpy as np

BLOCK_SYMBOLS = 512
UW_SYMBOLS = 64
PAYLOAD_SYMBOLS = BLOCK_SYMBOLS - UW_SYMBOLS
HEADER_SYMBOLS = 64
HEADER_FIRST_SYMBOL = PAYLOAD_SYMBOLS - HEADER_SYMBOLS

PILOT_A = 0
PILOT_B = 1
HEADER = 2
DATA = 3

MODULATION_NAMES = ("QPSK", "16-QAM", "64-QAM", "256-QAM")


def chu_sequence():
    n = np.arange(BLOCK_SYMBOLS)
    return np.exp(2j * np.pi * ((n * n) % 1024) / 1024)


def pilot_bins():
    k = np.arange(BLOCK_SYMBOLS)
    return np.exp(2j * np.pi * ((128 - k * k) % 1024) / 1024)


CHU = chu_sequence()
UW = CHU[-UW_SYMBOLS:].copy()
PILOT_BINS = pilot_bins()


def bits_per_symbol(modulation):
    return 2 * (modulation + 1)


def half_spacing(modulation):
    points = 4 ** (modulation + 1)
    return np.sqrt(3.0 / (2.0 * (points - 1)))


def gray(index):
    return index ^ (index >> 1)


def _level_of_label(q):
    levels = 1 << q
    table = np.zeros(levels, dtype=np.int64)
    for index in range(levels):
        table[gray(index)] = index
    return table


def map_qam(bits, modulation):
    q = modulation + 1
    levels = 1 << q
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, 2 * q)
    weights = 1 << np.arange(q - 1, -1, -1)
    table = _level_of_label(q)

    # convert Gray labels to level indices
    index_i = table[bits[:, :q] @ weights]
    index_q = table[bits[:, q:] @ weights]

    d = half_spacing(modulation)
    return ((2 * index_i - levels + 1) + 1j * (2 * index_q - levels + 1)) * d


def slice_qam(symbols, modulation):
    q = modulation + 1
    levels = 1 << q
    d = half_spacing(modulation)

    # nearest level index per axis
    def axis(values):
        index = np.floor((values / d + levels) / 2).astype(np.int64)
        return np.clip(index, 0, levels - 1)

    index_i = axis(symbols.real)
    index_q = axis(symbols.imag)
    points = ((2 * index_i - levels + 1) + 1j * (2 * index_q - levels + 1)) * d

    # expand labels MSB first, I label then Q label
    shifts = np.arange(q - 1, -1, -1)
    label_i = (gray(index_i)[:, None] >> shifts) & 1
    label_q = (gray(index_q)[:, None] >> shifts) & 1
    bits = np.concatenate([label_i, label_q], axis=1).reshape(-1)
    return points, bits


def qpsk(bits):
    return map_qam(bits, 0)


class Frame:
    def __init__(self, modulation, header_bits, data_bits, filler_bits):
        self.modulation = modulation
        self.header_bits = np.asarray(header_bits, dtype=np.int64)
        self.data_bits = [np.asarray(bits, dtype=np.int64) for bits in data_bits]
        self.filler_bits = np.asarray(filler_bits, dtype=np.int64)
        self.types = [PILOT_A, PILOT_B, HEADER] + [DATA] * len(data_bits)
        self.blocks = self._build()

    def _build(self):
        blocks = [CHU.copy(), CHU.copy()]

        # assemble header block
        header = np.empty(BLOCK_SYMBOLS, dtype=complex)
        header[:HEADER_FIRST_SYMBOL] = qpsk(self.filler_bits)
        header[HEADER_FIRST_SYMBOL:PAYLOAD_SYMBOLS] = qpsk(self.header_bits)
        header[PAYLOAD_SYMBOLS:] = UW
        blocks.append(header)

        # assemble data blocks
        for bits in self.data_bits:
            block = np.empty(BLOCK_SYMBOLS, dtype=complex)
            block[:PAYLOAD_SYMBOLS] = map_qam(bits, self.modulation)
            block[PAYLOAD_SYMBOLS:] = UW
            blocks.append(block)
        return blocks


def build_frame(rng, modulation, data_blocks, header_bits):
    if len(header_bits) != 2 * HEADER_SYMBOLS:
        raise ValueError("header must be 128 bits")
    data_bits = [rng.integers(0, 2, PAYLOAD_SYMBOLS * bits_per_symbol(modulation))
                 for _ in range(data_blocks)]
    filler_bits = rng.integers(0, 2, 2 * HEADER_FIRST_SYMBOL)
    return Frame(modulation, header_bits, data_bits, filler_bits)
