# Demapper model

from collections import deque

BLOCK_DATA = 3
PAYLOAD_BEATS = 224
AXES = 4
LLR_MAX = 15
LLR_PER_WORD = 16
FIFO_DEPTH = 64
CREDIT_BITS = 10
OVERFLOW_MAX = 0xFFFF
CREDIT_WAIT_MIN = 8

# cycles from a dm_* beat to the FIFO input and to the llr ports
FIFO_DELAY = 7
L_DM = 9

# round(128 * 2^(f/16))
MANTISSA = (128, 134, 140, 146, 152, 159, 166, 173,
            181, 189, 197, 206, 215, 225, 235, 245)

# round(16 * log2(3 / (2 (M - 1)))) + 48, by modulation
MODULATION_OFFSET = (32, -5, -38, -71)

GAIN_MIN = -112
GAIN_MAX = 175


def profile_fields(prof_word):
    """Return (modulation, llr_shift) of a 32-bit profile word."""
    return prof_word & 3, (prof_word >> 29) & 7


def gain(scale, modulation, llr_shift):
    """Return (mantissa, shift) for one block: gain = mantissa * 2^-shift."""
    exponent = scale + MODULATION_OFFSET[modulation] - 16 * llr_shift
    exponent = min(max(exponent, GAIN_MIN), GAIN_MAX)
    return MANTISSA[exponent & 15], 13 - (exponent >> 4)


def round_saturate(value, shift):
    """Round value / 2^shift half up and saturate to -15..+15."""
    rounded = (value + (1 << (shift - 1))) >> shift
    return min(max(rounded, -LLR_MAX), LLR_MAX)


def axis_llrs(sample, bits, mantissa, shift):
    """LLRs of one axis, most significant label bit first."""
    product = sample * mantissa
    llrs = [round_saturate(-product, shift)]
    folded = product
    for i in range(1, bits):
        folded = abs(folded) - (mantissa << (bits - i + 6))
        llrs.append(round_saturate(folded, shift))
    return llrs


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def beat_llrs(dm_sym, modulation, mantissa, shift):
    """The 4q LLRs of one beat in llr_data order."""
    bits = modulation + 1
    llrs = []
    for axis in range(AXES):
        sample = signed12(dm_sym >> (12 * axis))
        llrs.extend(axis_llrs(sample, bits, mantissa, shift))
    return llrs


def pack_word(llrs):
    word = 0
    for j, llr in enumerate(llrs):
        word |= (llr & 0x1F) << (5 * j)
    return word


def words_per_block(modulation):
    return PAYLOAD_BEATS * AXES * (modulation + 1) // LLR_PER_WORD


class Demapper:
    """Beat-level model: step() returns the words that each dm_* beat completes.

    A word returned by the call for cycle n enters the output FIFO in cycle
    n + FIFO_DELAY and, with a credit and an empty FIFO, is at the llr ports
    in cycle n + L_DM.
    """

    L_DM = L_DM
    ZERO_SCALE_0 = False    # True from release 1.7 (gen_cases.set_release)

    def __init__(self):
        self.reset()

    def reset(self):
        self.beat = 255
        self.shadow = (0, 0)
        self.active = (0, 0)
        self.pending = []
        self.sof_pending = False

    def step(self, dm_valid, dm_sob, dm_type, dm_first, dm_sym, dm_scale,
             prof_word, prof_load):
        words = []
        index = 0 if dm_sob else self.beat
        profile = self.active
        if dm_valid:
            self.beat = min(index + 1, 255)
            if dm_first:
                profile = self.shadow
                self.active = self.shadow
        if prof_load:
            self.shadow = profile_fields(prof_word)

        if dm_valid and dm_type == BLOCK_DATA and index < PAYLOAD_BEATS:
            modulation, llr_shift = profile
            mantissa, shift = gain(dm_scale, modulation, llr_shift)
            if dm_first:
                self.sof_pending = True
            llrs = beat_llrs(dm_sym, modulation, mantissa, shift)
            if self.ZERO_SCALE_0 and dm_scale == 0:
                llrs = [0] * len(llrs)
            self.pending.extend(llrs)
            if len(self.pending) >= LLR_PER_WORD:
                words.append((int(self.sof_pending), pack_word(self.pending[:LLR_PER_WORD])))
                self.pending = self.pending[LLR_PER_WORD:]
                self.sof_pending = False
        return words


class DemapperUnit:
    """Cycle-accurate model of fde_dm at its ports.

    step() takes the inputs of one core cycle and returns the outputs as they
    are in that cycle, before the clock edge at its end.
    """

    def __init__(self):
        self.demapper = Demapper()
        self.clear()

        # event counts that the vector writer checks
        self.reads = 0
        self.reads_with_credit = 0
        self.credit_stalls = 0

    def clear(self):
        self.demapper.reset()
        self.delay = deque([None] * FIFO_DELAY)
        self.fifo = deque()
        self.credit_in = 0
        self.credits = 0
        self.overflows = 0
        self.out = (0, 0, 0)

    def step(self, rst, llr_credit, dm_valid=0, dm_sob=0, dm_type=0, dm_first=0,
             dm_sym=0, dm_scale=0, prof_word=0, prof_load=0):
        valid, sof, data = self.out
        outputs = {"llr_valid": valid, "llr_sof": sof, "llr_data": data,
                   "sts_dm": self.overflows, "credits": self.credits,
                   "fill": len(self.fifo)}
        if rst:
            self.clear()
            return outputs

        arriving = self.delay.pop()
        words = self.demapper.step(dm_valid, dm_sob, dm_type, dm_first, dm_sym,
                                   dm_scale, prof_word, prof_load)
        self.delay.appendleft(words[0] if words else None)

        fill = len(self.fifo)
        read = self.credits > 0 and fill > 0
        if read:
            sof_out, data_out = self.fifo.popleft()
            self.out = (1, sof_out, data_out)
            self.reads += 1
            if self.credit_in and self.credits == 1:
                self.reads_with_credit += 1
        else:
            self.out = (0, 0, 0)
            if fill:
                self.credit_stalls += 1

        # drop on a full FIFO, even when a word leaves in the same cycle
        if arriving is not None:
            if fill < FIFO_DEPTH:
                self.fifo.append(arriving)
            else:
                self.overflows = min(self.overflows + 1, OVERFLOW_MAX)

        self.credits = (self.credits + self.credit_in - int(read)) & ((1 << CREDIT_BITS) - 1)
        self.credit_in = int(llr_credit)
        return outputs
