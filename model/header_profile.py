# Header decode and profile choice

HEADER_BITS = 128
CRC_BITS = 16
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF
PAYLOAD_BITS = HEADER_BITS - CRC_BITS
PROFILES = 16
HISTORY = 8

# grid half-spacing d for QPSK, 16, 64 and 256-QAM
STEP = (724, 324, 158, 79)

RESET_HYSTERESIS = 8
RESET_THRESHOLDS = (0, 64, 96, 128) + (255,) * 12


def profile_word(modulation, gain, step, pd_shift=0, llr_shift=0):
    return (llr_shift << 29) | (pd_shift << 26) | (step << 14) | (gain << 2) | modulation


def reset_profile(index):
    modulation = index % 4
    step = STEP[modulation]
    gain = (65536 + step // 2) // step
    return profile_word(modulation, gain, step)


RESET_PROFILE_TABLE = tuple(reset_profile(index) for index in range(PROFILES))


def crc16(bits, crc=CRC_INIT):
    """Run the CRC register over bits in order."""
    for bit in bits:
        feedback = (bit & 1) ^ (crc >> 15)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def encode_header(profile, sequence=0, reserved=0):
    """Header bits H[0] to H[127] in transmission order."""
    bits = [(profile >> i) & 1 for i in range(4)]
    bits += [(sequence >> i) & 1 for i in range(12)]
    bits += [(reserved >> i) & 1 for i in range(PAYLOAD_BITS - 16)]
    crc = crc16(bits)
    bits += [(crc >> (15 - k)) & 1 for k in range(CRC_BITS)]
    return bits


def header_beats(bits):
    """hdr_bits of the 32 header beats."""
    return [sum(bits[4 * k + j] << j for j in range(4)) for k in range(HEADER_BITS // 4)]


def field(bits, low, width):
    return sum(bits[low + i] << i for i in range(width))


def far_end_step(choice, minimum, thresholds, hysteresis):
    """Next far-end choice from the current one and the history minimum."""
    up = -1
    down = 0
    for index in range(PROFILES):
        if minimum >= thresholds[index] + hysteresis:
            up = index
        if minimum >= thresholds[index]:
            down = index
    if up > choice:
        return up
    if minimum >= thresholds[choice]:
        return choice
    return down


def report_word(profile, far_end, crc_ok, sequence):
    return ((sequence & 0x7F) << 9) | (int(crc_ok) << 8) | ((far_end & 0xF) << 4) | (profile & 0xF)


class HeaderProfile:
    """Header decode, profile in effect, SNR history and far-end choice."""

    def __init__(self, table=None, thresholds=None, hysteresis=RESET_HYSTERESIS):
        self.table = list(table or RESET_PROFILE_TABLE)
        self.thresholds = list(thresholds or RESET_THRESHOLDS)
        self.hysteresis = hysteresis
        self.reset()

    def reset(self):
        self.profile = 0
        self.far_end = 0
        self.history = [0] * HISTORY
        self.crc_ok = False
        self.sequence = 0
        self.good_headers = 0
        self.crc_errors = 0
        self.snr_seen = 0

    def add_snr(self, summary):
        """Take one frame SNR summary and settle the far-end choice."""
        self.history = [summary & 0xFF] + self.history[:-1]
        self.far_end = far_end_step(self.far_end, min(self.history), self.thresholds,
                                    self.hysteresis)

    def decode(self, bits, summaries=()):
        """Decode one header after the given new summaries.

        Returns (prof_word or None, report, crc_ok).
        """
        for summary in summaries:
            self.add_snr(summary)
        if len(bits) != HEADER_BITS:
            raise ValueError("header must be 128 bits")
        crc_ok = crc16(bits) == 0
        index = field(bits, 0, 4)
        sequence = field(bits, 4, 12)
        word = None
        if crc_ok:
            self.profile = index
            self.sequence = sequence
            self.good_headers = (self.good_headers + 1) & 0xFFFF
            word = self.table[index]
        else:
            self.crc_errors = min(self.crc_errors + 1, 0xFFFF)
        self.crc_ok = crc_ok
        report = report_word(self.profile, self.far_end, crc_ok, sequence)
        return word, report, crc_ok

    def decode_frame(self, bits, frequency_path):
        """Decode with the summaries the frequency path wrote since the last header."""
        # every summary since the last header, in order: at a long round trip a header can end after the next
        # frame's pilot B
        summaries = frequency_path.frame_snrs[self.snr_seen:]
        self.snr_seen = frequency_path.frame_snr_count
        word, report, crc_ok = self.decode(bits, summaries)
        return {"prof_word": word, "report": report, "crc_ok": crc_ok,
                "profile": self.profile, "far_end": self.far_end}

    def status(self):
        """HP_STATUS, HEADER_COUNT and FRAME_SNR register values."""
        hp_status = (self.sequence << 16) | (int(self.crc_ok) << 8) | (self.far_end << 4) | self.profile
        header_count = (self.crc_errors << 16) | self.good_headers
        frame_snr = (min(self.history) << 8) | self.history[0]
        return hp_status, header_count, frame_snr
