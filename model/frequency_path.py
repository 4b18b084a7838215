"""Bit-exact model of the equalizer (fde_eq) and the weight unit (fde_wu).

The model works a block at a time. Every number that it produces at a port
(eqbin beats, descriptors, frame_snr) equals the RTL's, provided every frame
carries its header block between pilot B and its first data block.
"""

try:
    from model.sincos import rom
except ImportError:
    from sincos import rom

BEATS = 256
BINS = 512

# cfg_wu fields
CFG_SMOOTH_SHIFT = 0        # [1:0], estimate smoothing across frames
CFG_SNR_INIT = 8            # [15:8], SNR that fills the history on the first refresh
CFG_WU_RESET = (0x80 << CFG_SNR_INIT) | (2 << CFG_SMOOTH_SHIFT)

# formats
EST_BITS = 17
WEIGHT_BITS = 16
EQ_BITS = 14
OBS_SHIFT = 5               # rotated pilot product to estimate scale
QUADRANT_EST_SHIFT = 8      # estimate to the scale of the quarter-turn choice
QUADRANT_OBS_SHIFT = OBS_SHIFT + QUADRANT_EST_SHIFT
EQ_SHIFT = 9                # bin times weight to eqbin scale
WEIGHT_NUMERATOR_LOG2 = 25  # W = 2^25 conj(E) / D
MANTISSA_BITS = 12          # normalised denominator
RECIPROCAL_LOG2 = 23        # R = floor(2^23 / M)
WEIGHT_SHIFT_BASE = WEIGHT_NUMERATOR_LOG2 + MANTISSA_BITS - 1 - RECIPROCAL_LOG2

PILOT_A, PILOT_B, HEADER, DATA = 0, 1, 2, 3

# outlier test of pilot observations (release 1.1)
OUTLIER_SNR_LOW = 96        # latest frame SNR below which no observation is tested
OUTLIER_SNR_HIGH = 128      # latest frame SNR from which the tighter shift applies
OUTLIER_ROUNDING = 2        # largest error of the coarse distance, added to the threshold
OUTLIER_COUNT = 12          # rejections that make a refresh count as rejecting
OUTLIER_STREAK = 2          # rejecting refreshes of one pilot in a row that may be tested

# re-acquisition of the estimates (release 1.3)
REACQUIRE_SPREAD = 32       # bins of a check refresh outside its commonest quarter turn that re-acquire
REACQUIRE_SPREAD_SNR = 64   # latest SNR of the check frame from which the spread counts
REACQUIRE_SPREAD_TIGHT = 12 # spread that re-acquires from REACQUIRE_TIGHT_SNR
REACQUIRE_TIGHT_SNR = 96
REACQUIRE_HALF = 12         # observations of both check refreshes beyond the half threshold that re-acquire
REACQUIRE_HALF_SNR = 112    # latest SNR from which they count
REACQUIRE_QUARTER = 24      # observations of both check refreshes beyond the quarter threshold that re-acquire
REACQUIRE_QUARTER_SNR = 116 # latest SNR from which they count
REACQUIRE_QUARTER_SNR_1_12 = 120  # the same from release 1.12, above noise alone through a two-path channel
REACQUIRE_FULL_SNR = 64     # latest SNR from which a tight spread with both counts at their limits re-acquires (1.7)
REACQUIRE_SIZE_MIN = 24     # coarse estimate size A from which a bin of a check refresh counts (release 1.7)
REACQUIRE_FADED_OBS = 40    # coarse observation size from which a bin below REACQUIRE_SIZE_MIN counts (release 1.10)
REACQUIRE_AGAIN_SHIFT = 1   # S of the last re-acquisition, shifted right by this, below which a check re-acquires
REACQUIRE_PILOT_HALF = 12   # observations of one pilot's check refresh beyond the half threshold (release 1.11)
REACQUIRE_CLEAN_QUARTER = 8 # observations of the other pilot beyond the quarter threshold below which it is clean

# blocks are counted modulo 16 on both sides of the transform engine
BLOCK_COUNT = 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clip(value, bits):
    """Symmetric clip, so that a quarter turn cannot overflow."""
    top = (1 << (bits - 1)) - 1
    return max(-top, min(top, value))


def quarter_turn(value, k):
    """value times (-j)^k."""
    re, im = value
    for _ in range(k):
        re, im = im, -re
    return re, im


def round_shift(value, shift):
    """Add half an LSB and shift right arithmetically; a negative shift is a left shift."""
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def mitchell_log2(value):
    """log2 in Q.4 from the leading one and the next four bits; 0 for 0."""
    if value <= 0:
        return 0
    lead = value.bit_length() - 1
    if lead >= 4:
        fraction = (value >> (lead - 4)) & 15
    else:
        fraction = (value << (4 - lead)) & 15
    return 16 * lead + fraction


def reciprocal(mantissa):
    """floor(2^23 / M) for M in [2^11, 2^12), by 13 restoring steps."""
    remainder = 1 << (MANTISSA_BITS - 2)
    quotient = 0
    for _ in range(RECIPROCAL_LOG2 - MANTISSA_BITS + 2):
        remainder <<= 1
        quotient <<= 1
        if remainder >= mantissa:
            remainder -= mantissa
            quotient |= 1
    return quotient


def pilot_index(k):
    """Pilot bin phase index p_f[k] = (128 - k^2) mod 1024."""
    return (128 - k * k) % 1024


class BinUpdate:
    """Every intermediate value of one bin's refresh, named as in the RTL."""

    def __init__(self, y, cs, est_old, hist_old, first, smooth, snr_init, turn=True,
                 test_shift=None, size_min=0, keep=False, faded_obs=None):
        yi, yq = y
        c, s = cs

        # rotate the observation
        hr = yi * c - yq * s
        hi = yi * s + yq * c
        obs = (clip(round_shift(hr, OBS_SHIFT), EST_BITS),
               clip(round_shift(hi, OBS_SHIFT), EST_BITS))

        # Turn the observation by the quarter turn that brings it nearest the
        # stored estimate, judged on coarse values by the L1 distance.
        self.quadrant = 0
        self.check_turn = 0
        self.rejected = False
        self.outlier = False
        self.outlier_quarter = False
        if turn and not first:
            coarse = (hr >> QUADRANT_OBS_SHIFT, hi >> QUADRANT_OBS_SHIFT)
            old = (est_old[0] >> QUADRANT_EST_SHIFT, est_old[1] >> QUADRANT_EST_SHIFT)
            distances = []
            for k in range(4):
                turned = quarter_turn(coarse, k)
                distances.append(abs(turned[0] - old[0]) + abs(turned[1] - old[1]))
            self.quadrant = distances.index(min(distances))

            # An observation beyond the half threshold counts as an outlier in a check refresh (release 1.3).
            size = abs(old[0]) + abs(old[1])
            self.outlier = distances[self.quadrant] > (size >> 1) + OUTLIER_ROUNDING
            self.outlier_quarter = distances[self.quadrant] > (size >> 2) + OUTLIER_ROUNDING

            # Noise alone sets the turn and the distance of a faded bin, so from release 1.7 a bin whose estimate
            # is smaller than size_min counts as turn 0 and as no outlier in a check refresh. From release 1.10 the
            # floor takes only a bin whose observation is also smaller than faded_obs: the channel fades both, and
            # a jump in the first refresh leaves a small estimate beside a whole observation.
            self.check_turn = self.quadrant
            self.obs_size = abs(coarse[0]) + abs(coarse[1])
            if size < size_min and (faded_obs is None or self.obs_size < faded_obs):
                self.check_turn = 0
                self.outlier = self.outlier_quarter = False

            # reject an observation that lies too far from the estimate after its turn
            if test_shift is not None:
                self.rejected = (distances[self.quadrant]
                                 > ((abs(old[0]) + abs(old[1])) >> test_shift) + OUTLIER_ROUNDING)

            # A refresh that keeps its estimates rejects every observation (release 1.8).
            if keep:
                self.rejected = True
        self.kept = keep and turn and not first
        self.obs = quarter_turn(obs, self.quadrant)

        # smooth the estimate
        if first:
            self.dev = (0, 0)
            self.est = self.obs
        else:
            self.dev = (self.obs[0] - est_old[0], self.obs[1] - est_old[1])
            self.est = (est_old[0] + round_shift(self.dev[0], smooth),
                        est_old[1] + round_shift(self.dev[1], smooth))
        if self.rejected:
            self.est = est_old
        self.dev_power = self.dev[0] ** 2 + self.dev[1] ** 2
        self.power = self.est[0] ** 2 + self.est[1] ** 2

        # per-bin SNR and history
        if first:
            self.snr = snr_init
            self.hist = [snr_init] * 8
        else:
            self.snr = max(0, min(255, mitchell_log2(self.power) - mitchell_log2(self.dev_power)))
            self.hist = list(hist_old) if self.rejected else [self.snr] + list(hist_old[:7])
        self.snr_mean = sum(self.hist) >> 3

        # noise and MMSE denominator
        octaves = self.snr_mean >> 4
        fraction = self.snr_mean & 15
        self.noise = (self.power * (32 - fraction)) >> (octaves + 5)
        self.denominator = max(1, self.power + self.noise)

        # normalise and take the reciprocal
        self.lead = self.denominator.bit_length() - 1
        if self.lead >= MANTISSA_BITS - 1:
            self.mantissa = self.denominator >> (self.lead - (MANTISSA_BITS - 1))
        else:
            self.mantissa = self.denominator << (MANTISSA_BITS - 1 - self.lead)
        self.recip = reciprocal(self.mantissa)

        # weight, conjugate of the estimate over the denominator
        self.shift = self.lead - WEIGHT_SHIFT_BASE
        self.weight = (saturate(round_shift(self.est[0] * self.recip, self.shift), WEIGHT_BITS),
                       saturate(round_shift(-self.est[1] * self.recip, self.shift), WEIGHT_BITS))


class FrequencyPath:
    """Block-level model of u_eq and u_wu.

    block() takes the 512 bins of one block as they arrive at fbin, whether the
    block carries fbin_sof, and the values of pl_freq, pl_ref and pl_blocks
    FREQ_SAMPLE_OFFSET cycles after the block's first beat was at the fbin ports.
    """

    L_EQ = 8
    FREQ_SAMPLE_OFFSET = 1
    QUARTER_TURN = True
    OUTLIER_TEST = False    # True from release 1.1 (gen_cases.set_release)
    REACQUIRE = False       # True from release 1.3 (gen_cases.set_release)
    NONZERO_SCALE = False   # True with ECO 3 (gen_cases.set_release)
    REFINED_CHECK = False   # True from release 1.7 (gen_cases.set_release)
    FULL_COUNTS = False     # True from release 1.7 (gen_cases.set_release)
    KEEP_ON_PULL = False    # True from release 1.8 (gen_cases.set_release)
    FADED_OBS = False       # True from release 1.10 (gen_cases.set_release)
    PILOT_COUNTS = False    # True from release 1.11 (gen_cases.set_release)
    QUARTER_SNR = REACQUIRE_QUARTER_SNR  # REACQUIRE_QUARTER_SNR_1_12 from release 1.12 (gen_cases.set_release)

    def __init__(self, cfg_wu=CFG_WU_RESET):
        self.smooth = (cfg_wu >> CFG_SMOOTH_SHIFT) & 3
        self.snr_init = (cfg_wu >> CFG_SNR_INIT) & 0xFF

        # memories, None where never written since power-up
        self.est = [None] * BINS
        self.hist = [None] * BINS
        self.banks = [[None] * BINS, [None] * BINS]

        # equalizer state
        self.synced = False
        self.block_index = DATA
        self.active = 0
        self.weights_valid = False
        self.pending = False
        self.active_scale = 0
        self.shadow_scale = 0

        # weight unit state
        self.phase = 0
        self.block_count = 0
        self.seen = [False, False]
        self.snr_sum = 0
        self.frame_snr = 0
        self.frame_snr_count = 0
        self.frame_snrs = []
        self.refresh_count = 0
        self.quarter_turns = 0
        self.last_updates = {}

        # outlier test state
        self.latest_sum = 0
        self.latest_snr = 0
        self.streak = [0, 0]
        self.lagged = (0, (0, 0))
        self.rejections = []
        self.last_rejected = set()

        # re-acquisition state: refreshes of each pilot since the core reset or the last re-acquisition,
        # counted to 2, where 0 makes the next refresh a first refresh and 1 a check refresh
        self.age = [0, 0]
        self.reacquire_pending = False
        self.reacquisitions = []
        self.reacquire_snr = 0
        self.spreads = []
        self.pilot_figures = []
        self.check_a = (0, 0, 0)
        self.first_sample = None

        # refreshes that kept their estimates, and whether each pilot's last refresh did
        self.keep = False
        self.kept = [False, False]
        self.keeps = []

    def phase_index(self):
        """Rounded 10-bit phase of the current block."""
        return unsigned((self.phase + (1 << 13)) >> 14, 10)

    def block(self, bins, is_sof, freq, ref=0, blocks=0, pull=0):
        if len(bins) != BINS:
            raise ValueError("a block has 512 bins")
        if not is_sof and not self.synced:
            raise ValueError("block before the first fbin_sof")
        self.synced = True

        # block position
        self.block_index = 0 if is_sof else min(self.block_index + 1, DATA)

        # The block after a first refresh of pilot A takes the loop's figures that it took, so that the first
        # refreshes of both pilots agree whatever the loop does between them (release 1.3).
        if self.REACQUIRE:
            if self.first_sample is not None:
                freq, ref, blocks = self.first_sample
            first_a = self.block_index == PILOT_A and self.age[PILOT_A] == 0
            self.first_sample = (freq, ref, blocks) if first_a else None

        # extrapolate the loop's phase at symbol 0 of its last block to this block
        self.block_count = (self.block_count + 1) % BLOCK_COUNT
        in_flight = (self.block_count - blocks) % BLOCK_COUNT
        self.phase = unsigned(ref + in_flight * (signed(freq, 24) << 9), 24)

        # A re-acquisition takes effect at the first data block after the check refresh of pilot B. Both
        # pilots of the next frame are first refreshes, and the equalizer returns to its state after a core
        # reset, with zero bins and scale 0, until their bank is swapped in.
        if self.block_index == DATA and self.reacquire_pending:
            self.age = [0, 0]
            self.reacquire_pending = False
            self.pending = False
            self.weights_valid = False
            self.active_scale = 0

        # swap banks at the first data block after a complete refresh
        if self.block_index == DATA and self.pending:
            self.active ^= 1
            self.active_scale = self.shadow_scale
            self.pending = False
            self.weights_valid = True

        beats = self.equalize(bins)
        desc = (self.active_scale << 3) | (self.active << 2) | self.block_index

        # The test takes the latest SNR and the counts as they stood at the last beat of the block before,
        # which every refresh but that block's own has passed.
        state = self.lagged
        self.lagged = (self.latest_snr, tuple(self.streak))
        # A pilot sampled while the loop pulls a slip back is referred to a phase between the old and the new
        # one, so a refresh after the first two keeps its estimates, though never twice in a row (release 1.8).
        if self.block_index in (PILOT_A, PILOT_B):
            pilot = self.block_index
            self.keep = (self.KEEP_ON_PULL and bool(pull) and self.age[pilot] == 2 and not self.kept[pilot])
            self.kept[pilot] = self.keep
            if self.keep:
                self.keeps.append((self.refresh_count, pilot))
            self.refresh(bins, pilot, state)
        return beats, desc

    def equalize(self, bins):
        bank = self.banks[self.active]
        beats = []
        for beat in range(BEATS):
            word = int(beat == 0) << 56
            for lane in range(2):
                k = 2 * beat + lane
                if self.weights_valid:
                    xr, xi = bins[k]
                    wr, wi = bank[k]
                    yr = saturate(round_shift(xr * wr - xi * wi, EQ_SHIFT), EQ_BITS)
                    yi = saturate(round_shift(xr * wi + xi * wr, EQ_SHIFT), EQ_BITS)
                else:
                    yr = yi = 0
                word |= unsigned(yr, EQ_BITS) << (28 * lane)
                word |= unsigned(yi, EQ_BITS) << (28 * lane + 14)
            beats.append(word)
        return beats

    def test_shift(self, pilot, state):
        """Shift of the outlier test for a refresh of a pilot, None where no observation is tested."""
        latest, streak = state
        if not self.OUTLIER_TEST or streak[pilot] >= OUTLIER_STREAK:
            return None
        if latest >= OUTLIER_SNR_HIGH:
            return 2
        if latest >= OUTLIER_SNR_LOW:
            return 1
        return None

    def check(self, pilot, turns, outliers, quarter=0):
        """Test the first refreshes at the end of each check refresh, and decide at pilot B's.

        The commonest turn of pilot B must be that of pilot A. Where the latest SNR of the check frame
        allows, the quarter turns of each pilot's bins must agree to within REACQUIRE_SPREAD bins (within
        REACQUIRE_SPREAD_TIGHT bins from REACQUIRE_TIGHT_SNR), and fewer
        than REACQUIRE_HALF and REACQUIRE_QUARTER observations of both may lie beyond the half and the
        quarter threshold.
        """
        spread = BINS // 2 - max(turns)
        common = turns.index(max(turns))
        if pilot == PILOT_A:
            self.check_a = (common, spread, outliers, quarter)
            return
        common_a, spread_a, outliers_a, quarter_a = self.check_a
        outliers_b, quarter_b = outliers, quarter
        half = min(outliers_a + outliers, REACQUIRE_HALF)
        quarter = min(quarter_a + quarter, REACQUIRE_QUARTER)
        snr = self.latest_snr
        figures = (self.refresh_count - 1, spread_a, spread, common_a, common, half, quarter, snr)
        self.spreads.append(figures)
        self.pilot_figures.append((self.refresh_count - 1, outliers_a, quarter_a, outliers_b, quarter_b, snr))
        if not self.REACQUIRE:
            return
        widest = max(spread_a, spread)

        # A late jump in the first refresh of pilot B leaves a spread under REACQUIRE_SPREAD and an SNR under
        # REACQUIRE_TIGHT_SNR, but fills both outlier counts (release 1.7).
        full = (self.FULL_COUNTS and snr >= REACQUIRE_FULL_SNR and widest >= REACQUIRE_SPREAD_TIGHT
                and half >= REACQUIRE_HALF and quarter >= REACQUIRE_QUARTER)

        # A jump a few symbols into the first refresh of pilot A mixes a few of its bins, whose observations fill
        # the half count from that pilot alone while the other pilot is clean. Noise that fills it in one pilot
        # puts dozens of observations of the other beyond the quarter threshold (release 1.11).
        one_pilot = (self.PILOT_COUNTS and snr >= REACQUIRE_FULL_SNR
                     and ((outliers_a >= REACQUIRE_PILOT_HALF and quarter_b < REACQUIRE_CLEAN_QUARTER)
                          or (outliers_b >= REACQUIRE_PILOT_HALF and quarter_a < REACQUIRE_CLEAN_QUARTER)))
        if ((snr >= REACQUIRE_SPREAD_SNR and widest >= REACQUIRE_SPREAD)
                or full or one_pilot
                or (snr >= REACQUIRE_TIGHT_SNR and widest >= REACQUIRE_SPREAD_TIGHT) or common != common_a
                or (snr >= REACQUIRE_HALF_SNR and half >= REACQUIRE_HALF)
                or (snr >= self.QUARTER_SNR and quarter >= REACQUIRE_QUARTER)
                or (self.REFINED_CHECK and snr < self.reacquire_snr >> REACQUIRE_AGAIN_SHIFT)):
            self.reacquire_pending = True
            self.reacquisitions.append(figures)
            self.reacquire_snr = snr

    def refresh(self, bins, pilot, state):
        phase10 = self.phase_index()
        first = self.age[pilot] == 0
        check = self.age[pilot] == 1
        turns = [0, 0, 0, 0]
        outliers = 0
        quarter = 0
        shadow = self.banks[self.active ^ 1]
        shift = self.test_shift(pilot, state)
        if pilot == PILOT_A:
            self.snr_sum = 0
            self.latest_sum = 0
        self.last_rejected = set()
        for beat in range(pilot, BEATS, 2):
            for lane in range(2):
                k = 2 * beat + lane
                cs = rom(unsigned(-pilot_index(k) - phase10, 10))
                update = BinUpdate(bins[k], cs, self.est[k], self.hist[k], first,
                                   self.smooth, self.snr_init, self.QUARTER_TURN, shift,
                                   REACQUIRE_SIZE_MIN if self.REFINED_CHECK else 0, self.keep,
                                   REACQUIRE_FADED_OBS if self.FADED_OBS else None)
                self.est[k] = update.est
                self.hist[k] = update.hist
                shadow[k] = update.weight
                self.snr_sum += update.snr_mean
                self.latest_sum += 0 if first else update.snr
                self.quarter_turns += int(update.quadrant != 0)
                turns[update.check_turn] += 1
                outliers += int(update.outlier)
                quarter += int(update.outlier_quarter)
                if update.rejected and not update.kept:
                    self.last_rejected.add(k)
                else:
                    self.last_updates[k] = update
        self.seen[pilot] = True
        self.age[pilot] = min(self.age[pilot] + 1, 2)

        # count the refreshes in a row that rejected an observation
        rejected = len(self.last_rejected)
        self.streak[pilot] = min(self.streak[pilot] + 1, OUTLIER_STREAK) if rejected >= OUTLIER_COUNT else 0
        self.rejections.append((self.refresh_count, pilot, shift, rejected))

        # summary and bank scale at the end of pilot B
        if pilot == PILOT_B:
            self.frame_snr = self.snr_sum >> 9
            self.latest_snr = self.latest_sum >> 9
            self.frame_snr_count += 1
            self.frame_snrs.append(self.frame_snr)
            self.shadow_scale = self.frame_snr

            # Scale 0 marks blocks equalized with no weights, so with ECO 3 a bank of weights whose frame SNR is 0
            # is sent with scale 1, and frame_snr keeps 0.
            if self.NONZERO_SCALE and self.shadow_scale == 0:
                self.shadow_scale = 1
            self.pending = True
            self.refresh_count += 1

        # The check refreshes, those of the frame after the first refreshes, test them.
        if check:
            self.check(pilot, turns, outliers, quarter)
