# ----------------------------------------------------------------------------
# sound.py
# Bit-exact model of the sound path
# ----------------------------------------------------------------------------
"""Sound path: two carrier mixers, CIC decimators, channel filter, CORDIC
detector, de-emphasis and the 270 ksps to 48 ksps resampler with its rate
trim.  Every unit is a function over a sample sequence.

Formats and numerics (all integers, two's complement):

  unit           input                 output                 rounding
  mixer          bb i,q s16            s16, gain 0.4117       round half up
  CIC            s16, 13.5 Msps        s16, 540 ksps, 0.9537  floor per stage,
                                                              round at output
  channel filter s16, 540 ksps         s16, 270 ksps          floor per product
  detector       s16 complex           FM: phase step in      round half up,
                                       2**-17 turn (M/N       saturate
                                       2**-18), AM: 0.8234|v|
  de-emphasis    s16                   s16, state Q6 s22      floor update,
                                                              round output
  resampler      s16 at 270 ksps       s16 at 48 ksps         floor per product

Mixer: 24-bit phase accumulator from zero, rotation by minus the phase.
The phase plus 1/8 turn gives the quadrant (top two bits) and a residual
within +-1/8 turn, kept in 2**-20 turn units (four LSBs dropped, floor).
Sixteen CORDIC rotation iterations follow a quadrant pre-rotation, on s20
values holding the input times 4.  Output (x + 8) >> 4.

CIC: order 3, ratio 25, registered chain (each integrator adds the previous
stage's old value).  Stage discards (Hogenauer) 1, 5, 9 for the integrators
and 10, 11, 12 for the combs, relative to the 30-bit full word; output
(comb3 + 2) >> 2.  The output is the third integrator after the 25th input
update (counting from reset).  The first three outputs depend on the comb
delays, which have no reset, and are dropped.

Multiply-accumulate (channel filter and resampler): product s16 x s16 Q15,
floor(product / 2**10) added to an s24 accumulator in Q5.  The accumulator
starts at 16 + taps/2 (rounding plus the mean floor error), and the result
is saturate((acc) >> 5).

Channel filter: 32 symmetric taps, one output after every odd-numbered CIC
output (the second, fourth, ...); history before reset is zero.

Reset: every function starts from the state that a chip reset or a dsp soft
reset leaves, so a run after a reset is modelled by passing only the bb
samples accepted after the release.  The RTL forces the delay-line and
history taps beyond the written samples to zero and drops the first three
CIC outputs, so no frame is dropped and nothing from before the reset
reaches the audio.

Detector: CORDIC vectoring, 16 iterations, s20 x and y holding the input
times 4, angle in 20-bit 2**-20 turn units.  FM output is the wrapped
difference of successive angles, (d + 4) >> 3 (M/N (d + 2) >> 2), saturated.
AM output is (x + 4) >> 3, saturated.

De-emphasis: y += floor(((x << 6) - y) * a / 2**16), output (y + 32) >> 6,
a = 4679 (50 us) or 3158 (75 us, M/N).  For L the same loop with a = 30
tracks the carrier level m and the output is x - ((m + 32) >> 6).

Resampler: 8 phases of 40 taps, phase step 45/8 input samples held as
737280 + trim in 2**-17 input-sample units.  Output n-th is due at the input
where the relative position drops below one sample; the top three fraction
bits pick the phase p and the low 14 bits the fraction f.  Phases p and p+1
are both filtered; the output is y_p + floor(sat(y_p+1 - y_p) * 2f / 2**10)
rounded out of Q5, which is y_p exactly when f = 0.

Latencies in clk_dsp cycles (RTL, measured in the unit testbench) are listed
in LATENCY.  The rate trim (RateTrim) is replayed on event cycles and is
bit-exact with the RTL on the same event log; fifo_timing runs it against a
behavioural audio FIFO for the ppm studies.
"""

import numpy as np

from .sound_tables import (ARCTANGENT, CHANNEL_TAPS, CIC_DISCARD, CIC_FULL_BITS,
                           CIC_OUTPUT_DISCARD, DC_COEFFICIENT, DEEMPHASIS_COEFFICIENT,
                           PHASE_WORDS, RESAMPLER_TAPS)

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
STANDARD_BG = 0
STANDARD_DK = 1
STANDARD_I  = 2
STANDARD_L  = 3
STANDARD_MN = 4

PHASE_BITS      = 24
ANGLE_BITS      = 20
ITERATIONS      = 16
CIC_RATIO       = 25
CIC_ORDER       = 3
MAC_SHIFT       = 10
MAC_FRACTION    = 5
PHASES          = 8
RESAMPLER_TAPS_PER_PHASE = 40
STEP_FRACTION   = 17
NOMINAL_STEP    = 45 << (STEP_FRACTION - 3)
TRIM_LIMIT      = 368

# Cycle counts of the RTL, from input valid to output valid
LATENCY = {
    "mixer":                 18,
    "cic":                   11,    # from the 25th input
    "channel_carrier0":      73,    # from an odd CIC output
    "channel_carrier1":      137,
    "detect":                19,
    "deemphasis":            17,
    "frame_after_start":     176,   # from the resampler start pulse
}


def standard_code(standard):
    return standard if 0 <= standard <= STANDARD_MN else STANDARD_BG


def phase_words(standard):
    code = standard_code(standard)
    return PHASE_WORDS[2 * code], PHASE_WORDS[2 * code + 1]


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits=16):
    limit = (1 << (bits - 1)) - 1
    return np.clip(value, -limit - 1, limit)


# ----------------------------------------------------------------------------
# Mixer
# ----------------------------------------------------------------------------
def mixer(i, q, word):
    """Rotates sample n by minus n * word / 2**24 turns."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    count = len(i)
    phase = (np.arange(count, dtype=np.int64) * word) & ((1 << PHASE_BITS) - 1)
    angle = (-phase) & ((1 << PHASE_BITS) - 1)
    shifted = (angle + (1 << (PHASE_BITS - 3))) & ((1 << PHASE_BITS) - 1)
    quadrant = shifted >> (PHASE_BITS - 2)
    residual = (shifted & ((1 << (PHASE_BITS - 2)) - 1)) - (1 << (PHASE_BITS - 3))
    z = residual >> (PHASE_BITS - ANGLE_BITS)

    x0 = i << 2
    y0 = q << 2
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x0, -y0, -x0], y0)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y0, x0, -y0], -x0)
    for step in range(ITERATIONS):
        up = z >= 0
        x_next = np.where(up, x - (y >> step), x + (y >> step))
        y_next = np.where(up, y + (x >> step), y - (x >> step))
        z = np.where(up, z - ARCTANGENT[step], z + ARCTANGENT[step])
        x, y = x_next, y_next
    return (x + 8) >> 4, (y + 8) >> 4


# ----------------------------------------------------------------------------
# CIC decimator
# ----------------------------------------------------------------------------
def cic(i, q):
    return cic_real(i), cic_real(q)


def cic_real(x):
    x = np.asarray(x, dtype=np.int64)
    discard = CIC_DISCARD
    widths = [CIC_FULL_BITS - d for d in discard]

    # Integrators: stage k adds the previous stage's value from one input earlier
    stage_input = x >> discard[0]
    previous = None
    for stage in range(CIC_ORDER):
        if stage > 0:
            delayed = np.concatenate([[0], previous[:-1]])
            stage_input = wrap(delayed, widths[stage - 1]) >> (discard[stage] - discard[stage - 1])
        previous = wrap(np.cumsum(stage_input), widths[stage])

    # Decimate: the 25th, 50th, ... input
    value = previous[CIC_RATIO - 1::CIC_RATIO]
    for stage in range(CIC_ORDER, 2 * CIC_ORDER):
        value = value >> (discard[stage] - discard[stage - 1])
        delayed = np.concatenate([[0], value[:-1]])
        value = wrap(value - delayed, widths[stage])
    shift = CIC_OUTPUT_DISCARD - discard[-1]
    return ((value + (1 << (shift - 1))) >> shift)[CIC_ORDER:]


# ----------------------------------------------------------------------------
# Multiply-accumulate
# ----------------------------------------------------------------------------
def mac_result(accumulator):
    return saturate(accumulator >> MAC_FRACTION)


def fir_decimate(x, taps, outputs_at):
    """Sum over taps of floor(x[n-k] h[k] / 2**10) at the chosen n."""
    x = np.asarray(x, dtype=np.int64)
    accumulator = np.full(len(outputs_at), 16 + len(taps) // 2, dtype=np.int64)
    for k, h in enumerate(taps):
        index = outputs_at - k
        data = np.where(index >= 0, x[np.maximum(index, 0)], 0)
        accumulator += (data * h) >> MAC_SHIFT
    return mac_result(accumulator)


# ----------------------------------------------------------------------------
# Channel filter
# ----------------------------------------------------------------------------
def channel_fir(i, q):
    count = len(i)
    outputs_at = np.arange(1, count, 2)
    return fir_decimate(i, CHANNEL_TAPS, outputs_at), fir_decimate(q, CHANNEL_TAPS, outputs_at)


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------
def cordic_vector(i, q):
    """Returns angle (2**-20 turn, unsigned 20 bits) and magnitude x."""
    x = np.asarray(i, dtype=np.int64) << 2
    y = np.asarray(q, dtype=np.int64) << 2
    left = x < 0
    x = np.where(left, -x, x)
    y = np.where(left, -y, y)
    z = np.where(left, 1 << (ANGLE_BITS - 1), 0).astype(np.int64)
    for step in range(ITERATIONS):
        up = y >= 0
        x_next = np.where(up, x + (y >> step), x - (y >> step))
        y_next = np.where(up, y - (x >> step), y + (x >> step))
        z = np.where(up, z + ARCTANGENT[step], z - ARCTANGENT[step])
        x, y = x_next, y_next
    return z & ((1 << ANGLE_BITS) - 1), x


def detect(i, q, standard):
    angle, magnitude = cordic_vector(i, q)
    code = standard_code(standard)
    if code == STANDARD_L:
        return saturate((magnitude + 4) >> 3)
    previous = np.concatenate([[0], angle[:-1]])
    step = wrap(angle - previous, ANGLE_BITS)
    if code == STANDARD_MN:
        return saturate((step + 2) >> 2)
    return saturate((step + 4) >> 3)


# ----------------------------------------------------------------------------
# De-emphasis
# ----------------------------------------------------------------------------
def deemphasis(x, standard):
    code = standard_code(standard)
    dc_removal = code == STANDARD_L
    if dc_removal:
        coefficient = DC_COEFFICIENT
    elif code == STANDARD_MN:
        coefficient = DEEMPHASIS_COEFFICIENT[1]
    else:
        coefficient = DEEMPHASIS_COEFFICIENT[0]
    state = 0
    output = np.empty(len(x), dtype=np.int64)
    for n, sample in enumerate(np.asarray(x, dtype=np.int64).tolist()):
        error = (sample << 6) - state
        state += (error * coefficient) >> 16
        level = (state + 32) >> 6
        output[n] = sample - level if dc_removal else level
    return saturate(output)


# ----------------------------------------------------------------------------
# Resampler
# ----------------------------------------------------------------------------
def resampler_row(phase):
    """Coefficients of phase p (0..8) for taps k = 0..39."""
    return [RESAMPLER_TAPS[PHASES * k + phase] for k in range(RESAMPLER_TAPS_PER_PHASE)]


ROWS = [resampler_row(p) for p in range(PHASES + 1)]


def resampler(channel1, channel2, trim=None):
    """Returns frames (ch1, ch2) and the input index at which each was due.

    trim is None (zero) or a callable trim(frame_index, input_index)."""
    x1 = np.asarray(channel1, dtype=np.int64).tolist()
    x2 = np.asarray(channel2, dtype=np.int64).tolist()
    position = 1 << STEP_FRACTION
    frames = []
    due_at = []
    init = 16 + RESAMPLER_TAPS_PER_PHASE // 2
    for n in range(len(x1)):
        position -= 1 << STEP_FRACTION
        if position >= 1 << STEP_FRACTION:
            continue
        phase = position >> (STEP_FRACTION - 3)
        fraction = position & ((1 << (STEP_FRACTION - 3)) - 1)
        outputs = []
        for history in (x1, x2):
            low = init
            high = init
            for k in range(RESAMPLER_TAPS_PER_PHASE):
                if n - k < 0:
                    break
                sample = history[n - k]
                low += (sample * ROWS[phase][k]) >> MAC_SHIFT
                high += (sample * ROWS[phase + 1][k]) >> MAC_SHIFT
            y0 = int(mac_result(low))
            y1 = int(mac_result(high))
            difference = int(saturate(y1 - y0))
            accumulator = (y0 << MAC_FRACTION) + 16 + ((difference * (fraction << 1)) >> MAC_SHIFT)
            outputs.append(int(mac_result(accumulator)))
        frames.append(tuple(outputs))
        due_at.append(n)
        step = NOMINAL_STEP + (0 if trim is None else trim(len(frames) - 1, n))
        position += step
    return frames, due_at


# ----------------------------------------------------------------------------
# Whole path
# ----------------------------------------------------------------------------
def carrier_audio(i, q, word, standard):
    mixed_i, mixed_q = mixer(i, q, word)
    cic_i, cic_q = cic(mixed_i, mixed_q)
    channel_i, channel_q = channel_fir(cic_i, cic_q)
    return deemphasis(detect(channel_i, channel_q, standard), standard)


def sound_path(i, q, standard):
    """bb stream in, audio frames (ch1, ch2) out, trim held at zero."""
    word0, word1 = phase_words(standard)
    audio1 = carrier_audio(i, q, word0, standard)
    audio2 = audio1 if word1 == word0 else carrier_audio(i, q, word1, standard)
    frames, _ = resampler(audio1, audio2)
    return frames


def stages(i, q, standard):
    """Intermediate streams of both carriers, for unit tests."""
    result = {}
    for carrier, word in enumerate(phase_words(standard)):
        mixed = mixer(i, q, word)
        decimated = cic(*mixed)
        channel = channel_fir(*decimated)
        detected = detect(*channel, standard)
        result[carrier] = {
            "mixer": mixed,
            "cic": decimated,
            "channel": channel,
            "detect": detected,
            "deemphasis": deemphasis(detected, standard),
        }
    return result


# ----------------------------------------------------------------------------
# Rate trim
# ----------------------------------------------------------------------------
class RateTrim:
    """Latency-driven trim, replayed on clk_dsp event cycles.

    Each frame write stores the cycle count in a four-entry queue and each
    wr_read_seen pulse takes the oldest entry; the latency is summed over
    blocks of eight reads (one whole pattern of 45/8).  The block mean sets
    the trim to half its distance outside centre +- band, within +-368."""

    QUEUE = 4
    BLOCK = 8
    QUIET = 16

    def __init__(self, centre, band):
        self.centre = centre
        self.band = band
        self.stamps = []
        self.block_sum = 0
        self.block_count = 0
        self.trim = 0
        self.history = []

    def resync(self, count_floor):
        if count_floor < len(self.stamps):
            self.stamps = self.stamps[len(self.stamps) - count_floor:]
            self.block_sum = 0
            self.block_count = 0

    def event(self, cycle, write, read_seen):
        if read_seen and self.stamps:
            latency = (cycle - self.stamps.pop(0)) & 0xFFFF
            self.block_sum += latency
            self.block_count += 1
            if self.block_count == self.BLOCK:
                self.update(self.block_sum >> 3)
                self.history.append((cycle, self.block_sum >> 3, self.trim))
                self.block_sum = 0
                self.block_count = 0
        if write:
            self.stamps.append(cycle & 0xFFFF)
            if len(self.stamps) > self.QUEUE:
                self.stamps.pop(0)

    def update(self, mean):
        excess = mean - self.centre
        if excess < -self.band:
            trim = (excess + self.band) >> 1
        elif excess > self.band:
            trim = (excess - self.band) >> 1
        else:
            trim = 0
        self.trim = max(-TRIM_LIMIT, min(TRIM_LIMIT, trim))


class TrimReplay:
    """Feeds a clk_dsp log of (cycle, write, read_seen, wr_count) into
    RateTrim, with the resync that the RTL applies after QUIET cycles
    without a write or read event.  Logged cycles hold every event and
    every change of wr_count."""

    def __init__(self, centre, band):
        self.trim = RateTrim(centre, band)
        self.last_event = None
        self.wr_count = 0
        self.previous = -1

    def feed(self, cycle, write, read_seen, count):
        trim = self.trim
        if self.last_event is not None:
            start = max(self.last_event + RateTrim.QUIET, self.previous + 1)
            if start <= cycle - 1:
                trim.resync(self.wr_count)
        if write or read_seen:
            trim.event(cycle, write, read_seen)
            self.last_event = cycle
        elif self.last_event is not None and cycle >= self.last_event + RateTrim.QUIET:
            trim.resync(count)
        self.wr_count = count
        self.previous = cycle


def replay_trim(events, centre, band):
    """Returns (cycle of the completing read, mean, trim) for every block."""
    replay = TrimReplay(centre, band)
    for event in events:
        replay.feed(*event)
    return replay.trim.history


# ----------------------------------------------------------------------------
# Behavioural audio FIFO timing
# ----------------------------------------------------------------------------
DSP_HZ          = 115.0e6
AUDIO_HZ        = 12.288e6
SLOT_CYCLES     = DSP_HZ / 13.5e6
INPUT_CYCLES    = 50 * SLOT_CYCLES
FRAME_AUDIO     = 256
VISIBLE_DELAY   = 28
SEEN_DELAY      = 3
TRIM_CENTRE     = 1900
TRIM_BAND       = 320
FRAME_LATENCY   = 176


def trim_centre(start_delay):
    """Mean write-to-read latency in clk_dsp cycles for a start delay in
    clk_aud cycles, counted from the first frame becoming visible."""
    return round(start_delay * DSP_HZ / AUDIO_HZ + VISIBLE_DELAY + SEEN_DELAY)


def fifo_timing(seconds, ppm, start_delay=200, centre=TRIM_CENTRE, band=TRIM_BAND,
                start_phase=0, seed=1):
    """Runs the resampler's output timing against a clk_aud reader.

    Inputs to the resampler arrive every 50 slots (with up to 2.5 cycles of
    slot jitter); each due output is written FRAME_LATENCY cycles later.
    The reader takes one frame every 256 clk_aud cycles, starting
    start_delay clk_aud cycles after the first frame is visible, and its
    pointer is seen VISIBLE_DELAY and SEEN_DELAY cycles after the events."""
    rng = np.random.default_rng(seed)
    read_period = FRAME_AUDIO * DSP_HZ / AUDIO_HZ / (1.0 + ppm * 1e-6)
    replay = TrimReplay(centre, band)
    position = (1 << STEP_FRACTION) + start_phase * (1 << (STEP_FRACTION - 3))
    inputs = int(seconds * DSP_HZ / INPUT_CYCLES)
    writes = []
    write_cycles = []
    read_next = None
    reads = 0
    underflows = 0
    pending = []
    margins = []
    trims = []
    count = 0

    def advance(until):
        nonlocal read_next, reads, underflows, count
        while pending or (read_next is not None and read_next <= until):
            candidates = []
            if pending:
                candidates.append((pending[0][0], 0))
            if read_next is not None:
                candidates.append((int(np.ceil(read_next)), 1))
            cycle, kind = min(candidates)
            if cycle > until:
                return
            if kind == 0:
                _, write, seen = pending.pop(0)
                count += write - seen
                replay.feed(cycle, write, seen, count)
                trims.append((cycle, replay.trim.trim))
            else:
                visible = sum(1 for w in write_cycles[reads:reads + 4] if w + VISIBLE_DELAY <= cycle)
                if visible:
                    margins.append(cycle - write_cycles[reads] - VISIBLE_DELAY)
                    reads += 1
                    pending.append((cycle + SEEN_DELAY, 0, 1))
                    pending.sort()
                else:
                    underflows += 1
                read_next += read_period

    for n in range(inputs):
        time = n * INPUT_CYCLES + rng.uniform(0.0, 2.5)
        advance(int(time))
        position -= 1 << STEP_FRACTION
        if position < 1 << STEP_FRACTION:
            write_cycle = int(time) + FRAME_LATENCY
            writes.append(n)
            write_cycles.append(write_cycle)
            pending.append((write_cycle, 1, 0))
            pending.sort()
            if read_next is None:
                read_next = write_cycle + VISIBLE_DELAY + start_delay * DSP_HZ / AUDIO_HZ
            position += NOMINAL_STEP + replay.trim.trim
    advance(int(inputs * INPUT_CYCLES) - 3 * int(read_period))
    gaps = np.diff(write_cycles) * AUDIO_HZ / DSP_HZ
    return {
        "frames": len(writes),
        "reads": reads,
        "underflows": underflows,
        "minimum_margin": min(margins) if margins else None,
        "longest_gap_audio": float(gaps.max()) if len(gaps) else None,
        "trim_peak": max((abs(t) for _, t in trims), default=0),
        "final_trim": replay.trim.trim,
        "blocks": replay.trim.history,
    }


# ----------------------------------------------------------------------------
# Quality checks
# ----------------------------------------------------------------------------
def test_signal(standard, count, tones=(15e3, 1e3), seed=1):
    """bb stream with picture carrier, chroma and the standard's sound
    carriers at full deviation (L: 80 % AM)."""
    code = standard_code(standard)
    rng = np.random.default_rng(seed)
    time = np.arange(count) / 13.5e6
    carriers = {0: (5.5e6, 5.7421875e6), 1: (6.5e6, 6.2578125e6), 2: (6.0e6,),
                3: (6.5e6,), 4: (4.5e6, 4.724212e6)}[code]
    chroma = 3.579545e6 if code == STANDARD_MN else 4.43361875e6
    deviation = 25e3 if code == STANDARD_MN else 50e3
    levels = (0.22, 0.10)
    signal = 0.45 * (1 + 0.3 * np.sin(2 * np.pi * 15625 * time)) + 0.05 * np.exp(
        2j * np.pi * chroma * time)
    for index, offset in enumerate(carriers):
        tone = tones[index]
        if code == STANDARD_L:
            signal = signal + 0.30 * (1 + 0.8 * np.sin(2 * np.pi * tone * time)) * np.exp(
                2j * np.pi * offset * time)
        else:
            signal = signal + levels[index] * np.exp(
                1j * (2 * np.pi * offset * time - deviation / tone * np.cos(2 * np.pi * tone * time)))
    signal = signal + (rng.normal(size=count) + 1j * rng.normal(size=count)) * 2e-4
    i = np.round(signal.real * 16376).astype(np.int64)
    q = np.round(signal.imag * 16376).astype(np.int64)
    return i, q


def thd_n_db(audio, tone, rate=48000.0):
    """Residual after a least-squares fit of the tone and DC, over the fit."""
    audio = np.asarray(audio, dtype=float)
    n = np.arange(len(audio))
    basis = np.column_stack([np.cos(2 * np.pi * tone / rate * n),
                             np.sin(2 * np.pi * tone / rate * n), np.ones(len(audio))])
    weights, *_ = np.linalg.lstsq(basis, audio, rcond=None)
    fit = basis[:, :2] @ weights[:2]
    residual = audio - basis @ weights
    return 20 * np.log10(np.sqrt(np.mean(residual ** 2)) / np.sqrt(np.mean(fit ** 2)))


def distortion_report():
    rows = []
    for code, name in ((STANDARD_BG, "B/G"), (STANDARD_DK, "D/K"), (STANDARD_I, "I"),
                       (STANDARD_MN, "M/N")):
        i, q = test_signal(code, 1_350_000, tones=(15e3, 1e3))
        frames = np.array(sound_path(i, q, code))[960:]
        second = 15e3 if code == STANDARD_I else 1e3
        rows.append((name, "FM 15 kHz", thd_n_db(frames[:, 0], 15e3),
                     thd_n_db(frames[:, 1], second)))
    i, q = test_signal(STANDARD_L, 4_050_000, tones=(1e3,))
    frames = np.array(sound_path(i, q, STANDARD_L))[9600:]
    rows.append(("L", "AM 1 kHz 80 %", thd_n_db(frames[:, 0], 1e3), thd_n_db(frames[:, 1], 1e3)))
    return rows


def main():
    print("standard  signal          ch1 THD+N (dB)  ch2 THD+N (dB)")
    worst = -200.0
    for name, signal, first, second in distortion_report():
        print(f"{name:8s}  {signal:14s}  {first:14.1f}  {second:14.1f}")
        worst = max(worst, first, second)
    print()
    print("clk_aud ppm  phase  frames  underflows  min margin  longest gap  trim peak  final trim")
    failures = 0
    for ppm in (0, 200, -200):
        for phase in (range(8) if ppm == 0 else (0,)):
            result = fifo_timing(1.0, ppm, start_phase=phase)
            print(f"{ppm:11d}  {phase:5d}  {result['frames']:6d}  {result['underflows']:10d}  "
                  f"{result['minimum_margin']:10d}  {result['longest_gap_audio']:11.1f}  "
                  f"{result['trim_peak']:9d}  {result['final_trim']:10d}")
            failures += result["underflows"] > 1
            failures += ppm == 0 and result["trim_peak"] != 0
            failures += ppm != 0 and result["trim_peak"] == 0
    failures += worst > -40.0
    print("sound model checks:", "failed" if failures else "passed")
    return failures


if __name__ == "__main__":
    raise SystemExit(1 if main() else 0)
