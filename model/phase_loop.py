"""Phase loop model, cycle by cycle."""

from dataclasses import dataclass

try:
    from model.sincos import rom
except ImportError:
    from sincos import rom

# latencies in core cycles
L_PL = 7              # beat at the tsym ports to the same beat on dm_*
L_HDR = 6             # beat at the tsym ports to the same beat on hdr_*
LOOP_LATENCY = 7      # derotator output to the first derotator output that it corrects
PROFILE_DEADLINE = 3  # latest prof_load, in cycles after the first data beat is on the ports

ROUND_TRIP_MAX = 1024
DESCRIPTOR_DEPTH = 8
BLOCK_BEATS = 256

PILOT_A, PILOT_B, HEADER, DATA = 0, 1, 2, 3

# cfg_pl fields
CFG_KP_SHIFT = 0      # [2:0]
CFG_KI_SHIFT = 3      # [5:3]
CFG_OPEN = 6          # [6]
CFG_PL_RESET = (1 << CFG_KP_SHIFT) | (1 << CFG_KI_SHIFT)

# profile that the active and shadow copies hold after reset (QPSK)
RESET_STEP = 724
RESET_GAIN = 91
RESET_PD_SHIFT = 0
RESET_MODULATION = 0

# detector shift per modulation before the profile's pd_shift; the header is QPSK
MODULATION_SHIFT = (1, 2, 3, 4)
HEADER_SHIFT = MODULATION_SHIFT[0]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def thresholds(step):
    """Slicer thresholds for grid half-spacing step, on the slicer's magnitude scale."""
    unit = (step * 2047) >> 7
    return [m * unit for m in range(1, 8)]


def profile_fields(word):
    return {
        "modulation": word & 3,
        "gain": (word >> 2) & 0xFFF,
        "step": (word >> 14) & 0xFFF,
        "pd_shift": (word >> 26) & 7,
    }


@dataclass
class Beat:
    """Control that travels with a beat down the pipeline."""
    valid: int = 0
    sob: int = 0
    first: int = 0
    block_type: int = 0
    known: int = 0
    hdr: int = 0
    hdr_first: int = 0
    hdr_last: int = 0


# largest error of a known symbol in one lane that the integrator takes from release 1.1
KNOWN_ERROR_LIMIT = 32

# Pull flag from release 1.8: known beats in a test, lanes of a test that must lie outside the sector of 45 degrees
# around the I axis, and beats for which the flag stays up after the last test that raised it
PULL_TEST_BEATS = 4
PULL_OUTSIDE_MIN = 7
PULL_HOLD_BEATS = 255

# From release 1.11 the flag also stays up while the integrator lies this far or farther from its value before the
# pull, in LSB of pl_freq, though for no more than PULL_WAIT_BEATS beats
PULL_KICK_LIMIT = 64
PULL_WAIT_BEATS = 1023

# From release 1.12 the weight unit takes an average of the loop's frequency, which moves by 2^-AVERAGE_SHIFT of its
# distance to pl_freq in each cycle in which the loop filter takes a beat's error
AVERAGE_SHIFT = 8


class PhaseLoop:
    # None in release 1.0, KNOWN_ERROR_LIMIT from release 1.1 (gen_cases.set_release)
    INTEGRATOR_LIMIT = None
    # From release 1.3 the first block after blocks of scale 0 clears the integrator (gen_cases.set_release)
    CLEAR_AFTER_SCALE_0 = False
    # From release 1.7 the data blocks of the first bank after a reset drive no loop error, and data payload none
    # from a block of scale 0 to the next good header (gen_cases.set_release)
    HOLD_DATA = False
    # From release 1.8 the loop flags a pull of a slip that known symbols show (gen_cases.set_release)
    PULL_FLAG = False
    # From release 1.9 the loop hands out a coasting phase from the write of a descriptor of scale 0 to the first block
    # of the new weights, and starts that block at it (gen_cases.set_release)
    COAST = False
    # From release 1.11 the flag stays up while the integrator's kick lasts, and the weight unit takes the frequency
    # from before the pull while the flag is up (gen_cases.set_release)
    PULL_KICK = False
    # From release 1.12 the weight unit takes the average of the loop's frequency, which stands still while the pull
    # flag is up or the loop coasts, and the first block of new weights after blocks of scale 0 clears with the
    # integrator (gen_cases.set_release)
    AVERAGE_FREQ = False

    L_PL = L_PL
    L_HDR = L_HDR
    LOOP_LATENCY = LOOP_LATENCY

    def __init__(self, cfg_pl=CFG_PL_RESET):
        self.cfg_pl = cfg_pl
        self._init_data()
        self.reset()

    def reset(self):
        """Registers that rst_core clears. Datapath registers keep their value."""
        self.cycle = 0
        self.hold_count = ROUND_TRIP_MAX
        self.p = Beat()

        # descriptor FIFO pointers and flags
        self.wr_ptr = 0
        self.rd_ptr = 0
        self.count = 0
        self.overflow = 0
        self.missing = 0

        # block control
        self.blk_active = 0
        self.blk_beat = 0
        self.blk_sq0 = 0
        self.blk_sq1 = 0
        self.blk_type = PILOT_A
        self.blk_scale = 0
        self.last_type = PILOT_A
        self.data_held = 1
        self.first_bank = 1

        # NCO and beat control
        self.phase = 0
        self.idx = [0, 0]
        self.n = Beat()
        self.r = Beat()
        self.d1 = Beat()
        self.d2 = Beat()
        self.s1 = Beat()
        self.g1 = self.s1

        # profile copies
        self.shadow = {"step": RESET_STEP, "gain": RESET_GAIN,
                       "pd_shift": RESET_PD_SHIFT, "modulation": RESET_MODULATION}
        self.thr = thresholds(RESET_STEP)
        self.slice_modulation = RESET_MODULATION
        self.gain = RESET_GAIN
        self.data_shift = MODULATION_SHIFT[RESET_MODULATION] + RESET_PD_SHIFT

        # detector and loop filter
        self.hdr_valid = 0
        self.hdr_first = 0
        self.hdr_last = 0
        self.err = [0, 0]
        self.err_known = 0
        self.err_valid = 0
        self.outside = 0
        self.pull_beats = 0
        self.pull_count = 0
        self.pull_hold = 0
        self.pull_freq = 0
        self.pull_wait = 0
        self.kp_eff = 0
        self.ki_eff = 0
        self.correction = 0
        self.freq_acc = 0
        self.pl_freq = 0
        self.freq_average = 0
        self.pl_ref = 0
        self.pl_blocks = 0
        self.zero_count = 0
        self.coast_phase = 0
        self.settle = 0

        # demapper stream control
        self.dm_valid = 0
        self.dm_sob = 0
        self.dm_type = PILOT_A
        self.dm_first = 0
        self.dm_scale = 0

    def _init_data(self):
        """Datapath registers, which have no reset; the RTL flushes them during the first reset."""
        self.p_data = 0
        self.fifo = [0] * DESCRIPTOR_DEPTH
        self.n_data = 0
        self.rom_out = [(0, 0), (0, 0)]
        self.r_data = 0
        self.d1_hi = [(0, 0), (0, 0)]
        self.d1_lo = [(0, 0), (0, 0)]
        self.y = [(0, 0), (0, 0)]
        self.s1_level = [(0, 0), (0, 0)]
        self.s1_neg = [(0, 0), (0, 0)]
        self.s1_ypd = [(0, 0), (0, 0)]
        self.hdr_bits = 0
        self.g1_hi = [(0, 0), (0, 0)]
        self.g1_lo = [(0, 0), (0, 0)]
        self.dm_sym = 0

    def coasting(self):
        """The loop coasts while a descriptor of scale 0 waits in the FIFO and while a block of scale 0 is the last one
        started (release 1.9)."""
        return self.COAST and (self.zero_count != 0 or self.blk_scale == 0)

    def outputs(self):
        # While the loop coasts, the weight unit takes the coasting phase and no frequency (release 1.9).
        coast = self.coasting()
        freq = self.pl_freq
        if self.AVERAGE_FREQ:
            freq = unsigned(self.freq_average >> 8, 24)
        if self.PULL_KICK and self.pull_hold != 0:
            freq = self.pull_freq
        return {
            "dm_valid": self.dm_valid, "dm_sob": self.dm_sob, "dm_type": self.dm_type,
            "dm_first": self.dm_first, "dm_sym": self.dm_sym, "dm_scale": self.dm_scale,
            "hdr_valid": self.hdr_valid, "hdr_first": self.hdr_first,
            "hdr_last": self.hdr_last, "hdr_bits": self.hdr_bits,
            "pl_freq": 0 if coast else freq, "pl_ref": self.coast_phase if coast else self.pl_ref,
            "pl_blocks": self.pl_blocks,
            "pl_pull": int(self.pull_hold != 0),
            "sts_pl": self.sts_pl(),
        }

    def sts_pl(self):
        return (self.count | (self.overflow << 4) | (self.missing << 5)
                | (int(self.hold_count != 0) << 6) | (((self.pl_freq >> 16) & 0xFF) << 8))

    def step(self, tsym_valid, tsym_sob, tsym_data, desc_write, desc_data,
             prof_word, prof_load, cfg_pl=None, rst=0):
        """One core cycle. Returns the registered outputs of this cycle, then clocks."""
        if cfg_pl is not None:
            self.cfg_pl = cfg_pl
        out = self.outputs()
        self._clock(tsym_valid, tsym_sob, tsym_data, desc_write, desc_data,
                    prof_word, prof_load)
        self.cycle += 1
        if rst:
            self.reset()
        return out

    def _clock(self, tsym_valid, tsym_sob, tsym_data, desc_write, desc_data,
               prof_word, prof_load):
        cfg = self.cfg_pl
        frequency = self.pl_freq
        kp = (cfg >> CFG_KP_SHIFT) & 7
        ki = (cfg >> CFG_KI_SHIFT) & 7
        loop_open = (cfg >> CFG_OPEN) & 1

        # block control on the port register
        p = self.p
        head = self.fifo[self.rd_ptr]
        head_type = head & 3
        head_scale = head >> 2
        head_valid = self.count != 0
        start = p.valid and p.sob and head_valid
        missing = p.valid and p.sob and not head_valid
        accept = start or (p.valid and not p.sob and self.blk_active)
        beat = 0 if p.sob else self.blk_beat
        sq0 = 0 if p.sob else self.blk_sq0
        sq1 = 0 if p.sob else self.blk_sq1
        block_type = head_type if start else self.blk_type
        first = int(start and head_type == DATA and self.last_type == HEADER)
        known = int(block_type in (PILOT_A, PILOT_B) or (beat >> 5) == 7)
        hdr = int(block_type == HEADER and (beat >> 5) == 6)
        n_next = Beat(valid=int(accept), sob=int(start), first=first, block_type=block_type,
                      known=known, hdr=hdr, hdr_first=int(hdr and (beat & 31) == 0),
                      hdr_last=int(hdr and (beat & 31) == 31))

        # Chu phase of the two symbols of this beat
        chu0 = (sq0 << 2) if known else 0
        chu1 = ((sq1 << 2) | 1) if known else 0

        # NCO, and the phase of symbol 0 of each block started. The first block of new weights after blocks of scale
        # 0 starts at the coasting phase, which the first refreshes of its weights took as their reference, and the
        # coasting phase follows the NCO while the loop does not coast (release 1.9).
        coast = self.coasting()
        restart = start and head_scale != 0 and self.blk_scale == 0
        base = self.coast_phase if self.COAST and restart else unsigned(self.phase + self.correction, 24)
        if not coast:
            self.coast_phase = base
        freq = self.pl_freq
        advance = 2 * freq if accept else 0
        phase_next = unsigned(base + advance, 24)
        if start:
            self.pl_ref = base
            self.pl_blocks = (self.pl_blocks + 1) % 16
        idx_next = [unsigned(base + (chu0 << 14), 24) >> 14,
                    unsigned(base + freq + (chu1 << 14), 24) >> 14]

        # table
        rom_next = [rom(self.idx[0]), rom(self.idx[1])]

        # derotator, first stage
        hi_next = []
        lo_next = []
        for lane in range(2):
            ti = signed(self.r_data >> (28 * lane), 14)
            tq = signed(self.r_data >> (28 * lane + 14), 14)
            c, s = self.rom_out[lane]
            c_hi, c_lo = c >> 6, c & 63
            s_hi, s_lo = s >> 6, s & 63
            hi_next.append((ti * c_hi + tq * s_hi, tq * c_hi - ti * s_hi))
            lo_next.append((ti * c_lo + tq * s_lo, tq * c_lo - ti * s_lo))

        # derotator, second stage
        y_next = [((self.d1_hi[lane][0] << 6) + self.d1_lo[lane][0],
                   (self.d1_hi[lane][1] << 6) + self.d1_lo[lane][1]) for lane in range(2)]

        # slicer
        d2 = self.d2
        data_mode = d2.block_type == DATA and not d2.known
        enabled = (1 << self.slice_modulation) - 1
        level_next = []
        neg_next = []
        ypd_next = []
        for lane in range(2):
            levels = []
            negs = []
            ypds = []
            for y in self.y[lane]:
                ys = y >> 8
                mag = ys if ys >= 0 else ~ys
                count = sum(1 for m in range(enabled) if mag >= self.thr[m])
                levels.append(count if data_mode else 0)
                negs.append(int(y < 0))
                ypds.append(y >> 12)
            level_next.append(tuple(levels))
            neg_next.append(tuple(negs))
            ypd_next.append(tuple(ypds))
        hdr_bits_next = 0
        for lane in range(2):
            hdr_bits_next |= (1 - neg_next[lane][0]) << (2 * lane)
            hdr_bits_next |= (1 - neg_next[lane][1]) << (2 * lane + 1)

        # phase detector
        s1 = self.s1
        err_next = []
        outside_next = 0
        for lane in range(2):
            yi, yq = self.s1_ypd[lane]
            if s1.known:
                mi = yi if yi >= 0 else ~yi
                mq = yq if yq >= 0 else ~yq
                outside_next += int(yi < 0 or mq > mi)
                total = mi + mq
                e = yq if yi >= 0 else (total if yq >= 0 else ~total)
            else:
                ji, jq = self.s1_level[lane]
                ni, nq = self.s1_neg[lane]
                ai = -(2 * ji + 1) if ni else 2 * ji + 1
                aq = -(2 * jq + 1) if nq else 2 * jq + 1
                e = yq * ai - yi * aq
            held = (self.HOLD_DATA and s1.block_type == DATA
                    and (self.first_bank or (self.data_held and not s1.known)))
            err_next.append(e if s1.valid and not held else 0)
        if s1.known:
            shift = 0
        elif s1.block_type == DATA:
            shift = self.data_shift
        else:
            shift = HEADER_SHIFT
        kp_next = kp + shift
        ki_next = ki + shift

        # The errors of the beats still in the pipeline when the first block of new weights starts at the coasting
        # phase were taken at the NCO's phase before the load, so the loop filter takes none for six cycles
        # (release 1.9).
        stale = self.COAST and (restart or self.settle != 0)
        if self.COAST:
            self.settle = 5 if restart else max(self.settle - 1, 0)

        # loop filter
        if loop_open:
            correction_next = 0
            freq_acc_next = self.freq_acc
        else:
            error = 0 if stale else self.err[0] + self.err[1]
            correction_next = unsigned((error << 8) >> self.kp_eff, 24)

            # A slip pulled back on known symbols is a phase step, so its error enters the
            # integrator only up to the limit.
            integrated = error
            if stale:
                integrated = 0
            elif self.INTEGRATOR_LIMIT is not None and self.err_known:
                limit = self.INTEGRATOR_LIMIT
                integrated = sum(max(-limit, min(limit, lane)) for lane in self.err)
            freq_acc_next = unsigned(self.freq_acc + ((integrated << 8) >> self.ki_eff), 32)

        # Blocks of scale 0 were equalized with no weights, after a core reset or a re-acquisition of the
        # estimates, and the loop coasted through them. The first block of the new weights drops the frequency
        # learnt before them.
        if self.CLEAR_AFTER_SCALE_0 and restart:
            freq_acc_next = 0
        pl_freq_next = signed(self.freq_acc >> 8, 24)

        # The integrator kicks where the loop pulls in the phase step of a new bank or the start of a pilot, most at
        # the reset loop setting, and the weight unit extrapolates the loop's phase by its frequency over up to four
        # blocks. From release 1.12 it takes an average over about a block instead, which the kicks barely move. The
        # average holds while the pull flag is up, when the weight unit takes the frequency from before the pull, and
        # while the loop coasts, and clears with the integrator at the first block of new weights.
        average_next = self.freq_average
        if self.AVERAGE_FREQ:
            if self.CLEAR_AFTER_SCALE_0 and restart:
                average_next = 0
            elif self.err_valid and self.pull_hold == 0 and not coast:
                average_next = self.freq_average + (((signed(self.pl_freq, 24) << 8) - self.freq_average)
                                                    >> AVERAGE_SHIFT)

        # gain, first stage
        g_hi, g_lo = self.gain >> 6, self.gain & 63
        g1_hi_next = []
        g1_lo_next = []
        for lane in range(2):
            yg = [v >> 10 for v in self.y[lane]]
            g1_hi_next.append((yg[0] * g_hi, yg[1] * g_hi))
            g1_lo_next.append((yg[0] * g_lo, yg[1] * g_lo))

        # gain, second stage with rounding and saturation
        sym_next = 0
        for lane in range(2):
            for axis in range(2):
                product = (self.g1_hi[lane][axis] << 6) + self.g1_lo[lane][axis]
                value = (product + 1024) >> 11
                value = max(-2048, min(2047, value))
                sym_next |= unsigned(value, 12) << (24 * lane + 12 * axis)
        g1 = self.g1
        scale_next = self.blk_scale if (g1.valid and g1.sob) else self.dm_scale

        # profile copies switch as the first beat reaches their stage
        shadow = self.shadow
        switch_slicer = self.d1.valid and self.d1.first
        switch_detector = d2.valid and d2.first
        if switch_slicer:
            self.thr = thresholds(shadow["step"])
            self.slice_modulation = shadow["modulation"]
            self.gain = shadow["gain"]
        if switch_detector:
            self.data_shift = MODULATION_SHIFT[shadow["modulation"]] + shadow["pd_shift"]
        if prof_load:
            self.shadow = profile_fields(prof_word)

        # Data payload between a block of scale 0 and the next good header is sliced with the levels of an older
        # profile. The data blocks of the first bank after a reset, up to the next pilot or header, are equalized
        # with estimates that no check refresh has tested, and the check refresh refers to the loop's phase, so
        # they hold the loop on their unique words too. A good header ends both holds, although frame 0's header
        # meets zero weights and fails.
        if start and head_scale == 0:
            self.data_held = 1
        elif prof_load:
            self.data_held = 0
        if (start and head_scale != 0 and head_type != DATA) or prof_load:
            self.first_bank = 0

        # descriptor FIFO
        if start:
            self.rd_ptr = (self.rd_ptr + 1) % DESCRIPTOR_DEPTH
        write = desc_write and self.count < DESCRIPTOR_DEPTH
        if write:
            self.fifo[self.wr_ptr] = ((desc_data >> 3) << 2) | (desc_data & 3)
            self.wr_ptr = (self.wr_ptr + 1) % DESCRIPTOR_DEPTH
        self.count += int(write) - int(start)
        self.zero_count += int(write and desc_data >> 3 == 0) - int(start and head_scale == 0)
        self.overflow |= int(bool(desc_write) and not write)
        self.missing |= int(missing)

        # block control registers
        if accept:
            self.blk_active = int(beat != BLOCK_BEATS - 1)
            self.blk_beat = unsigned(beat + 1, 8)
            self.blk_sq0 = unsigned(sq0 + 2 * beat + 1, 8)
            self.blk_sq1 = unsigned(sq1 + 2 * beat + 2, 8)
        elif p.valid and p.sob:
            self.blk_active = 0
        if start:
            self.blk_type = head_type
            self.blk_scale = head_scale
            self.last_type = head_type

        # pipeline registers
        self.dm_valid = g1.valid
        self.dm_sob = g1.sob
        self.dm_type = g1.block_type
        self.dm_first = g1.first
        self.dm_sym = sym_next
        self.dm_scale = scale_next
        self.g1 = d2
        self.g1_hi = g1_hi_next
        self.g1_lo = g1_lo_next

        self.correction = correction_next
        self.freq_acc = freq_acc_next
        self.freq_average = average_next
        self.pl_freq = pl_freq_next
        self.err = err_next
        # A slip that known symbols show turns them out of the sector around the I axis while the loop pulls
        # it back. The flag stays up for a block's beats after the last test that found nearly every lane there.
        # From release 1.11 it waits at its last beat, for up to PULL_WAIT_BEATS beats, while the integrator lies
        # PULL_KICK_LIMIT or more from the frequency before the pull, which a test with every lane inside the sector
        # takes while the flag is down.
        if self.PULL_FLAG and self.err_valid:
            kicked = self.PULL_KICK and abs(frequency - self.pull_freq) >= PULL_KICK_LIMIT
            pulled = False
            if self.err_known:
                count = self.pull_count + self.outside
                if self.pull_beats == PULL_TEST_BEATS - 1:
                    pulled = count >= PULL_OUTSIDE_MIN
                    if self.PULL_KICK and count == 0 and self.pull_hold == 0:
                        self.pull_freq = frequency
                    count = 0
                self.pull_count = count
                self.pull_beats = (self.pull_beats + 1) % PULL_TEST_BEATS
            if pulled:
                self.pull_hold = PULL_HOLD_BEATS
                self.pull_wait = 0
            elif self.pull_hold > 1 or (self.pull_hold == 1 and (not kicked or self.pull_wait == PULL_WAIT_BEATS)):
                self.pull_hold -= 1
            elif self.pull_hold == 1:
                self.pull_wait += 1

        self.err_known = s1.known
        self.err_valid = s1.valid
        self.outside = outside_next if s1.valid and s1.known else 0
        self.kp_eff = kp_next
        self.ki_eff = ki_next

        self.hdr_valid = d2.valid and d2.hdr
        self.hdr_first = d2.valid and d2.hdr_first
        self.hdr_last = d2.valid and d2.hdr_last
        self.hdr_bits = hdr_bits_next
        self.s1 = d2
        self.s1_level = level_next
        self.s1_neg = neg_next
        self.s1_ypd = ypd_next

        self.d2 = self.d1
        self.y = y_next
        self.d1 = self.r
        self.d1_hi = hi_next
        self.d1_lo = lo_next
        self.r = self.n
        self.r_data = self.n_data
        self.rom_out = rom_next
        self.n = n_next
        self.n_data = self.p_data
        self.phase = phase_next
        self.idx = idx_next

        self.p = Beat(valid=int(bool(tsym_valid) and self.hold_count == 0), sob=int(bool(tsym_sob)))
        self.p_data = tsym_data
        if self.hold_count:
            self.hold_count -= 1
