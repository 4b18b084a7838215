#!/usr/bin/env python3
"""Write the unit cases of the frequency path (tests/cases/unit_frequency_path/NAME).

Each case runs frames of 256-QAM through a multipath channel inside the guard
with a carrier frequency offset and noise, with idle gaps of varying length
between blocks, beats before the first fbin_sof, a frame start in the last
cycle of the window after each core reset, and a core reset while a refresh is
in progress. pl_freq changes every cycle, and pl_ref and pl_blocks
follow a phase loop that sees each block RETURN_DELAY cycles after it left, so
the testbench only matches the model when the RTL samples them exactly
FREQ_SAMPLE_OFFSET cycles after each fbin_sob. The stress case also turns the
carrier by a quarter turn ahead of one pilot field.

With --release 1.1 (the default) the model rejects outlier observations, and
each case goes to tests/cases/unit_frequency_path/eco1/NAME with est.hex, the
bins whose estimate each refresh writes. --release 1.3 also re-acquires after a
check refresh that disagrees with the first refreshes, and writes into eco2/NAME.
--release eco3 adds ECO 3, which sends a bank of weights whose frame SNR is 0 with
scale 1, and writes into eco3/NAME. --release 1.0 writes the release's own cases,
which have no est.hex.
"""

import argparse
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import channel  # noqa: E402
import frames  # noqa: E402
import transform  # noqa: E402
from fde_rx import FIRST_SOF_LINE  # noqa: E402
from frequency_path import CFG_WU_RESET, FrequencyPath  # noqa: E402

SEED = 20261223
RESET_CYCLES = 64
QUIET_CYCLES = 1024
GAPS = (0, 0, 1, 2, 3, 6, 11)
PHASE_STEP_LIMIT = 1.0
RETURN_DELAY = 8 + 700
PHASE_MODULUS = 1 << 24
ESTIMATE_ERROR_LIMIT = -40.0
BINS = frames.BLOCK_SYMBOLS
CASE_ROOT = HERE.parent / "tests" / "cases" / "unit_frequency_path"
ECO_FOLDERS = {"1.1": "eco1", "1.3": "eco2", "eco3": "eco3"}

# name: (cfg_wu, echoes, echo level dB, SNR dB, carrier offset Hz, gains before and after the
#        reset, data block gain, data blocks of the frames before and after the reset, where -1
#        is a frame cut after pilot B)
CASES = {
    "base": (CFG_WU_RESET, 6, -9.0, 30.0, 20e3, (1.0, 1.0), 1.0, [2, 3, 2, 4], [3, 2, 2, 3, 2]),
    "stress": (0xF003, 10, -3.0, 20.0, -45e3, (4.0, 0.2), 3.0, [3, -1, 2, 4], [2, 3]),
    "snr_zero": (0x0002, 6, -9.0, 30.0, 20e3, (1.0, 1.0), 1.0, [2, 3, 2, 2], [2, 3]),
}

# Carrier jumps before the reset: (block, symbol in the block, degrees). In snr_zero, snr_init is 0, so the
# first refresh after the reset and after the re-acquisition that the turned pilot B of frame 0 causes has a
# frame SNR of 0.
JUMPS = {"stress": [(12, 412, 90.0)], "snr_zero": [(1, 0, 90.0)]}


class Schedule:
    def __init__(self, rng, base_freq):
        self.rng = rng
        self.base_freq = base_freq
        self.lines = []
        self.loop = []
        self.synced = False
        self.blocks = 0
        self.returns = []
        self.ref = 0
        self.returned = 0

    def freq(self, cycle):
        # change pl_freq every cycle around the true offset
        return self.base_freq + ((cycle * 37) % 11) - 5

    def loop_at(self, cycle):
        return self.loop[cycle]

    def add(self, rst=0, valid=0, sof=0, sob=0, data=0):
        cycle = len(self.lines)

        # let the phase loop start each returning block, on the carrier's drift
        while self.returns and self.returns[0][0] <= cycle:
            _, block = self.returns.pop(0)
            jitter = ((block * 53) % 9 - 4) << 10
            self.ref = (block * 512 * self.base_freq + jitter) % PHASE_MODULUS
            self.returned = block % 16
        self.loop.append((self.ref, self.returned))

        word = (self.ref << 80) | (self.returned << 76)
        word |= (rst << 75) | ((self.freq(cycle) & 0xFFFFFF) << 51)
        word |= (valid << 50) | (sof << 49) | (sob << 48) | data
        self.lines.append(word)
        if rst:
            self.synced = False
            self.blocks = 0
            self.returns = []
            self.ref = 0
            self.returned = 0
        return cycle

    def idle(self, count, rst=0):
        for _ in range(count):
            self.add(rst=rst)

    def block(self, bins, sof):
        start = len(self.lines)
        self.synced |= bool(sof)
        if self.synced:
            self.blocks += 1
            self.returns.append((start + RETURN_DELAY, self.blocks))
        for word in transform.fbin_lines(bins, sof):
            self.add(valid=1, sof=(word >> 49) & 1, sob=(word >> 48) & 1,
                     data=word & ((1 << 48) - 1))
        return start

    def garbage(self, rng, beats, sof=0):
        for beat in range(beats):
            data = int(rng.integers(0, 1 << 48))
            self.add(valid=1, sof=sof & int(beat == 0), sob=int(beat == 0), data=data)

    def lead_in(self, released):
        # Start a frame of noise in the last cycle of the window after the reset, which fde_eq
        # must ignore, then wait for the first real frame start.
        self.idle(released + QUIET_CYCLES - 1 - len(self.lines))
        self.garbage(np.random.default_rng(released), frames.BLOCK_SYMBOLS // 2, sof=1)
        self.idle(max(3, released + FIRST_SOF_LINE - len(self.lines)))


def received_blocks(rng, case, frame_sizes, gain, jumps=()):
    _, echoes, level, snr_db, cfo_hz, _, data_gain, _, _ = case
    taps = channel.echo_taps(rng, echoes, level, span=48) * gain
    jumps = [(block * frames.BLOCK_SYMBOLS + symbol, np.radians(degrees))
             for block, symbol, degrees in jumps]
    link = channel.Channel(rng, snr_db=snr_db, cfo_hz=cfo_hz, taps=taps, jumps=jumps)
    sent = []
    types = []
    for data_blocks in frame_sizes:
        header = rng.integers(0, 2, 2 * frames.HEADER_SYMBOLS)
        frame = frames.build_frame(rng, 3, max(data_blocks, 0), header)

        # a negative count cuts the frame after pilot B
        kept = 2 if data_blocks < 0 else len(frame.blocks)
        sent.extend(block * (data_gain if kind == frames.DATA else 1.0)
                    for block, kind in zip(frame.blocks[:kept], frame.types[:kept]))
        types.extend(frame.types[:kept])
    received, _ = link.transmit(sent)
    bins = [[tuple(int(v) for v in pair) for pair in transform.forward(block)]
            for block in received]
    return sent, types, bins


def evm_db(beats, sent, cfo_hz):
    """EVM of a data block after the inverse transform, and its common phase in turns."""
    out = transform.unpack_symbols(transform.inverse(beats))[:frames.PAYLOAD_SYMBOLS]
    ref = sent[:frames.PAYLOAD_SYMBOLS] * 1024
    n = np.arange(frames.PAYLOAD_SYMBOLS)
    out = out * np.exp(-2j * np.pi * cfo_hz / channel.SYMBOL_RATE * (n - 255.5))
    gain = np.vdot(ref, out) / np.vdot(ref, ref)
    error = out - gain * ref
    evm = 10 * np.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(gain * ref) ** 2))
    return evm, np.angle(gain) / (2 * np.pi)


def phase_steps(phases, cfo_hz):
    """Largest deviation in degrees of the data blocks' phase from the carrier's drift."""
    index = np.array([i for i, _ in phases])
    turns = np.array([p for _, p in phases])
    drift = cfo_hz / channel.SYMBOL_RATE * frames.BLOCK_SYMBOLS * index
    residual = np.angle(np.exp(2j * np.pi * (turns - drift)))
    residual = np.angle(np.exp(1j * (residual - np.angle(np.mean(np.exp(1j * residual))))))
    return np.degrees(np.max(np.abs(residual)))


def run_segment(schedule, model, sent, types, bins, cfo_hz, stop_after=None):
    """Schedule blocks and return the model's expected outputs."""
    eq = []
    desc = []
    snr = []
    evms = []
    phases = []
    refreshes = []
    for index, (block_bins, kind) in enumerate(zip(bins, types)):
        gap = GAPS[int(schedule.rng.integers(0, len(GAPS)))]

        # start the next frame right behind a frame cut after pilot B, during its refresh
        if index > 0 and kind == frames.PILOT_A and types[index - 1] == frames.PILOT_B:
            gap = 0
        schedule.idle(gap)
        start = schedule.block(block_bins, kind == frames.PILOT_A)
        sample = start + FrequencyPath.FREQ_SAMPLE_OFFSET
        ref, returned = schedule.loop_at(sample)
        count = model.frame_snr_count
        beats, word = model.block(block_bins, kind == frames.PILOT_A, schedule.freq(sample),
                                  ref, returned)
        eq.extend(beats)
        desc.append(word)
        if kind in (frames.PILOT_A, frames.PILOT_B):
            refreshes.append(written_bins(kind, model.last_rejected))
        if model.frame_snr_count != count:
            snr.append(model.frame_snr)
        if kind == frames.DATA and model.weights_valid:
            evm, turns = evm_db(beats, sent[index], cfo_hz)
            evms.append(evm)
            phases.append((index, turns))
        if stop_after is not None and index == stop_after:
            break
    return eq, desc, snr, evms, phases, refreshes


def written_bins(pilot, rejected):
    """Word of one refresh for est.hex: the pilot in bit 512 and a bit for every bin it writes."""
    word = pilot << BINS
    for beat in range(pilot, frames.BLOCK_SYMBOLS // 2, 2):
        for lane in range(2):
            k = 2 * beat + lane
            if k not in rejected:
                word |= 1 << k
    return word


def saturated(model, beats):
    """Count saturated weights and eqbin samples, to see that a case reaches the limits."""
    weights = sum(1 for w in model.banks[model.active] if w is not None
                  for v in w if v in (32767, -32768))
    samples = 0
    for word in beats:
        for lane in range(2):
            for part in range(2):
                v = (word >> (28 * lane + 14 * part)) & 0x3FFF
                samples += v in (0x1FFF, 0x2000)
    estimates = sum(1 for e in model.est if e is not None for v in e if v in (65535, -65535))
    return weights, samples, estimates


def make_case(name, case, release):
    cfg_wu, _, _, snr_db, cfo_hz, gains, _, first_sizes, second_sizes = case
    out = CASE_ROOT / name if release == "1.0" else CASE_ROOT / ECO_FOLDERS[release] / name
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)
    base_freq = int(round(cfo_hz / channel.SYMBOL_RATE * (1 << 24)))
    schedule = Schedule(rng, base_freq)

    # reset, then beats ahead of the first fbin_sof
    schedule.idle(RESET_CYCLES + 6, rst=1)
    released = len(schedule.lines)
    schedule.idle(5)
    schedule.garbage(rng, 100)
    schedule.lead_in(released)

    # first run, cut by a core reset during the last frame's refresh
    sent, types, bins = received_blocks(rng, case, first_sizes, gains[0], JUMPS.get(name, ()))
    pilot_b = [i for i, t in enumerate(types) if t == frames.PILOT_B][-1]
    model = FrequencyPath(cfg_wu)
    eq, desc, snr, evms, phases, refreshes = run_segment(schedule, model, sent, types, bins, cfo_hz,
                                                         stop_after=pilot_b)

    # the reset abandons the last refresh, so it gives no summary and no known set of writes
    snr = snr[:-1]
    refreshes = refreshes[:-1]
    rejected = [count for _, _, _, count in model.rejections[:-1]]
    reacquisitions = list(model.reacquisitions)
    limits = saturated(model, eq)
    turns = model.quarter_turns
    schedule.idle(12)
    schedule.idle(RESET_CYCLES, rst=1)
    print(f"wu_cases: {name}: {len(desc)} blocks, then a reset 12 cycles after pilot B")

    # second run after the reset
    released = len(schedule.lines)
    schedule.idle(2)
    schedule.garbage(rng, 40)
    schedule.lead_in(released)
    sent, types, bins = received_blocks(rng, case, second_sizes, gains[1])
    model = FrequencyPath(cfg_wu)
    eq2, desc2, snr2, evms2, phases2, refreshes2 = run_segment(schedule, model, sent, types, bins, cfo_hz)
    step = max(phase_steps(phases, cfo_hz), phase_steps(phases2, cfo_hz))
    schedule.idle(200)
    limits = [a + b for a, b in zip(limits, saturated(model, eq2))]
    turns += model.quarter_turns
    eq += eq2
    desc += desc2
    snr += snr2
    refreshes += refreshes2
    rejected += [count for _, _, _, count in model.rejections]
    reacquisitions += model.reacquisitions
    evms += evms2
    print(f"wu_cases: {name}: {len(desc2)} blocks after the reset, summaries {snr}")
    print(f"wu_cases: {name}: EVM of data blocks {min(evms):.1f} to {max(evms):.1f} dB "
          f"at {snr_db:.0f} dB SNR and {cfo_hz / 1e3:.0f} kHz offset")
    print(f"wu_cases: {name}: data block phase within {step:.2f} degrees of the carrier's "
          f"drift across {len(phases) + len(phases2)} blocks and their bank swaps")
    if name == "base" and step > PHASE_STEP_LIMIT:
        raise SystemExit(f"wu_cases: {name}: phase step of {step:.2f} degrees at a bank swap")
    print(f"wu_cases: {name}: saturated weights {limits[0]}, eqbin samples {limits[1]}, "
          f"estimates {limits[2]}, quarter-turned observations {turns}")
    if release != "1.0":
        print(f"wu_cases: {name}: rejected observations in the {len(rejected)} checked refreshes {rejected}, "
              f"{sum(rejected)} in all")
    if release in ("1.3", "eco3"):
        print(f"wu_cases: {name}: {len(reacquisitions)} re-acquisitions {reacquisitions}")
    print(f"wu_cases: {name}: descriptor scales {[word >> 3 for word in desc]}")

    # write the case
    params = [len(schedule.lines), len(eq), len(desc), len(snr), cfg_wu]
    if release != "1.0":
        params.append(len(refreshes))
    (out / "params.hex").write_text("".join(f"{v:08x}\n" for v in params))
    (out / "stim.hex").write_text("".join(f"{w:026x}\n" for w in schedule.lines))
    (out / "eqbin.hex").write_text("".join(f"{w:015x}\n" for w in eq))
    (out / "desc.hex").write_text("".join(f"{w:03x}\n" for w in desc))
    (out / "snr.hex").write_text("".join(f"{w:02x}\n" for w in snr))
    if release != "1.0":
        (out / "est.hex").write_text("".join(f"{w:0129x}\n" for w in refreshes))
    print(f"wu_cases: {name}: {len(schedule.lines)} cycles, {len(eq)} eqbin beats, "
          f"{len(desc)} descriptors, {len(snr)} summaries written to {out}")


def estimate_error_db(rng):
    """Error of the stored estimates against the channel response, noiseless echoes in the guard."""
    taps = channel.echo_taps(rng, 10, -6.0, span=frames.UW_SYMBOLS)
    link = channel.Channel(rng, taps=taps)
    frame = frames.build_frame(rng, 3, 1, rng.integers(0, 2, 2 * frames.HEADER_SYMBOLS))
    received, _ = link.transmit(frame.blocks)
    model = FrequencyPath()
    for block, kind in zip(received, frame.types):
        bins = [tuple(int(v) for v in pair) for pair in transform.forward(block)]
        model.block(bins, kind == frames.PILOT_A, 0)
    response = np.fft.fft(taps, frames.BLOCK_SYMBOLS)
    estimate = np.array([complex(*e) for e in model.est]) / (256 * 2047 / 32)
    error = np.mean(np.abs(estimate - response) ** 2) / np.mean(np.abs(response) ** 2)
    return 10 * np.log10(error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--release", default="1.1", choices=("1.0", "1.1", "1.3", "eco3"),
                        help="model behaviour of that release, or eco3 for ECO 3 on release 1.3's, and the "
                             "folder of its cases")
    args = parser.parse_args()
    FrequencyPath.OUTLIER_TEST = args.release != "1.0"
    FrequencyPath.REACQUIRE = args.release in ("1.3", "eco3")
    FrequencyPath.NONZERO_SCALE = args.release == "eco3"
    print(f"wu_cases: release {args.release}")
    error = estimate_error_db(np.random.default_rng(SEED))
    print(f"wu_cases: estimate error {error:.1f} dB with ten echoes at -6 dB inside the guard")
    if error > ESTIMATE_ERROR_LIMIT:
        raise SystemExit("wu_cases: estimate error above the limit")
    for name in args.cases:
        make_case(name, CASES[name], args.release)
    return 0


if __name__ == "__main__":
    sys.exit(main())
