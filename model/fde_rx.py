# Receiver composition

from collections import defaultdict

try:
    from model import transform
    from model.frequency_path import FrequencyPath
    from model.phase_loop import PhaseLoop
    from model.demapper import Demapper
    from model.header_profile import HeaderProfile
except ImportError:
    import transform
    from frequency_path import FrequencyPath
    from phase_loop import PhaseLoop
    from demapper import Demapper
    from header_profile import HeaderProfile

BEATS = 256

# After a core reset fde_eq ignores fbin for 1024 cycles from the end of the
# synchronized reset, and the testbench may start a schedule in any cycle from
# the reset on, so no frame may start before this line.
FIRST_SOF_LINE = 1100

# The model adds a frame's SNR summary when it runs pilot B. The RTL adds it
# when pilot B's last pair leaves the weight unit's 16 clk_half stages, about
# 300 cycles later, and the far-end history takes it on the next clk_qtr edges,
# so no header may end inside this window after a pilot B. The window keeps
# about 80 cycles beyond that figure, which comes from the pipeline's depth and
# not from a measurement. A receiver made with strict_summary off runs such a
# schedule and counts the reports that may differ from the RTL's; the frame SNR
# history feeds only the report, so the symbol decisions and LLRs stay exact.
SUMMARY_WINDOW = 3 * BEATS // 2

# Divider count in the cycle of schedule line 0. The testbench starts line 0
# in the cycle after a prof_phase cycle, where the count is 0, plus this value.
DIVIDER_PHASE = 0


def prof_load_delay(hdr_last_cycle, divider_phase):
    """Cycles from hdr_last to prof_load, 3 to 6 by the divider count.

    The first clk_qtr edge after cycle T ends the next cycle whose divider
    count is 3, and prof_load is high two cycles after that cycle.
    """
    count = (hdr_last_cycle + divider_phase) % 4
    wait = (2 - count) % 4 + 1
    return wait + 2


class Result:
    def __init__(self):
        self.eqbin = []
        self.tsym = []
        self.llr = []
        self.prof = []
        self.dm_blocks = []
        self.freq_samples = []
        self.llr_blocks = []
        self.cycles = 0
        # reports whose frame SNR history may differ from the RTL's, counted where strict_summary is off
        self.unsure_reports = 0


class FdeRx:
    """Cycle-stepped top-level model built from the unit models.

    blocks is a list of (first cycle at fbin, bins as 512 (I, Q) pairs, sof).
    """

    def __init__(self, round_trip, frequency_path=None, phase_loop=None, demapper=None,
                 header_profile=None, divider_phase=DIVIDER_PHASE, prof_load_delay=None, strict_summary=True):
        self.round_trip = round_trip
        self.round_trips = None
        self.fp = frequency_path or FrequencyPath()
        self.pl = phase_loop or PhaseLoop()
        self.dm = demapper or Demapper()
        self.hp = header_profile or HeaderProfile()
        if divider_phase not in range(4):
            raise ValueError("divider phase outside 0 to 3")
        self.divider_phase = divider_phase
        self.fixed_load_delay = prof_load_delay
        self.pending_word = 0
        self.strict_summary = strict_summary

    def end_cycle(self, blocks):
        """First cycle after the last LLR of the last block can have left."""
        last = max(start for start, _, _ in blocks)
        return last + self.fp.L_EQ + self.round_trip + BEATS + self.pl.L_PL + 64

    def run(self, blocks, cycles):
        fp = self.fp
        pl = self.pl
        latency = fp.L_EQ
        sample_offset = fp.FREQ_SAMPLE_OFFSET
        if sample_offset >= latency:
            raise ValueError("pl_freq sample falls after the descriptor write")
        if self.round_trip < BEATS or self.round_trip > 1024:
            raise ValueError("round trip out of range")

        # index the schedule
        if not blocks or not blocks[0][2]:
            raise ValueError("schedule does not start with fbin_sof")
        if blocks[0][0] < FIRST_SOF_LINE:
            raise ValueError(f"first fbin_sof at line {blocks[0][0]}, "
                             f"line {FIRST_SOF_LINE} at the earliest")
        sample_at = {}
        starts = []
        for index, (start, bins, sof) in enumerate(blocks):
            if starts and start < starts[-1] + BEATS:
                raise ValueError("blocks overlap at fbin")
            starts.append(start)
            sample_at[start + sample_offset] = index

        result = Result()
        eqbin_at = {}
        tsym_at = {}
        desc_at = {}
        prof_load_at = defaultdict(int)
        prof_word = 0
        header = []
        dm_block = None
        llr_block = None
        pilot_b_cycle = None
        last_back = -BEATS

        for cycle in range(cycles):
            tsym = tsym_at.pop(cycle, None)
            desc = desc_at.pop(cycle, None)
            load = prof_load_at.pop(cycle, 0)
            if load:
                prof_word = self.pending_word
            out = pl.step(int(tsym is not None), int(tsym is not None and tsym >> 56),
                          0 if tsym is None else tsym & ((1 << 56) - 1),
                          int(desc is not None), desc or 0, prof_word, load)

            # run the frequency path on a block at its pl_freq sample
            index = sample_at.get(cycle)
            if index is not None:
                start, bins, sof = blocks[index]
                freq = out["pl_freq"]
                beats, descriptor = fp.block([tuple(int(v) for v in pair) for pair in bins],
                                             bool(sof), freq, out["pl_ref"], out["pl_blocks"],
                                             out["pl_pull"])
                result.freq_samples.append(freq)
                if descriptor & 3 == 1:
                    pilot_b_cycle = cycle
                first = start + latency
                desc_at[first] = descriptor
                for beat, word in enumerate(beats):
                    eqbin_at[first + beat] = word
                # A block with a round trip of its own returns after it, but never before the end of the block ahead.
                back = first + self.round_trip
                if self.round_trips is not None:
                    back = max(first + self.round_trips[index], last_back + BEATS)
                    last_back = back
                returned = transform.inverse(beats)
                for beat, word in enumerate(returned):
                    if back + beat in tsym_at:
                        raise ValueError("tsym blocks overlap")
                    tsym_at[back + beat] = word

            word = eqbin_at.pop(cycle, None)
            if word is not None:
                result.eqbin.append(word)
            if tsym is not None:
                result.tsym.append(tsym)

            # collect header decisions and decode at the last one
            if out["hdr_valid"]:
                if out["hdr_first"]:
                    header = []
                for bit in range(4):
                    header.append((out["hdr_bits"] >> bit) & 1)
                if out["hdr_last"]:
                    if pilot_b_cycle is not None and cycle - pilot_b_cycle < SUMMARY_WINDOW:
                        if self.strict_summary:
                            raise ValueError("header ends while a frame SNR summary is written")
                        result.unsure_reports += 1
                    decoded = self.decode(header)
                    if decoded["report"] is not None:
                        result.prof.append(decoded["report"])
                    if decoded["prof_word"] is not None:
                        delay = self.fixed_load_delay or prof_load_delay(cycle, self.divider_phase)
                        at = cycle + delay
                        prof_load_at[at] = 1
                        self.pending_word = decoded["prof_word"]

            # demap and keep per-block traces for the checks
            if out["dm_valid"] and out["dm_sob"]:
                dm_block = {"type": out["dm_type"], "first": out["dm_first"],
                            "scale": out["dm_scale"], "sym": []}
                result.dm_blocks.append(dm_block)
                llr_block = []
                result.llr_blocks.append(llr_block)
            if out["dm_valid"] and dm_block is not None:
                dm_block["sym"].append(out["dm_sym"])
            words = self.dm.step(out["dm_valid"], out["dm_sob"], out["dm_type"],
                                 out["dm_first"], out["dm_sym"], out["dm_scale"],
                                 prof_word, load)
            for sof, data in words:
                result.llr.append((sof << 80) | data)
                llr_block.append((sof << 80) | data)

        if tsym_at or eqbin_at:
            raise ValueError("schedule ends before the last block returned")
        result.cycles = cycles
        return result

    def decode(self, bits):
        return self.hp.decode_frame(bits, self.fp)
