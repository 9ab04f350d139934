# ----------------------------------------------------------------------------
# frontend.py
# Bit-exact model of the front end
# ----------------------------------------------------------------------------
"""Front end from the ADC FIFO read side to the I/Q weights.

Each unit has a streaming class (state kept between calls) and a function
that runs a whole sequence.  FrontEnd closes the weight loop from iq_lms back
to iq_correct and is what the chain calls."""

import numpy as np

# ----------------------------------------------------------------------------
# Rates and standards
# ----------------------------------------------------------------------------
ADC_RATE_HZ  = 54.0e6
SLOT_RATE_HZ = 13.5e6
STANDARD_BG  = 0
STANDARD_DK  = 1
STANDARD_I   = 2
STANDARD_L   = 3
STANDARD_MN  = 4

LINE_SAMPLES = {STANDARD_BG: 864, STANDARD_DK: 864, STANDARD_I: 864,
                STANDARD_L: 864, STANDARD_MN: 858}
FIELD_LINES  = {STANDARD_BG: 625, STANDARD_DK: 625, STANDARD_I: 625,
                STANDARD_L: 625, STANDARD_MN: 525}

# carrier offsets before the mixer (channel centred on DC)
PICTURE_OFFSET_HZ = {STANDARD_BG: -2.75e6, STANDARD_DK: -2.75e6, STANDARD_I: -2.75e6,
                     STANDARD_L: -2.75e6, STANDARD_MN: -1.75e6}
SOUND_SPACING_HZ  = {STANDARD_BG: 5.5e6, STANDARD_DK: 6.5e6, STANDARD_I: 6.0e6,
                     STANDARD_L: 6.5e6, STANDARD_MN: 4.5e6}
CHROMA_SPACING_HZ = {STANDARD_BG: 4.43361875e6, STANDARD_DK: 4.43361875e6,
                     STANDARD_I: 4.43361875e6, STANDARD_L: 4.40625e6,
                     STANDARD_MN: 3.579545e6}


def standard_code(standard):
    """Reserved codes 5 to 7 run as B/G."""
    return standard if standard in LINE_SAMPLES else STANDARD_BG


def positive_modulation(standard):
    return standard_code(standard) == STANDARD_L


# ----------------------------------------------------------------------------
# dc_remove
# ----------------------------------------------------------------------------
DC_INPUT_SHIFT  = 3            # s12 code to s16 (gain 8)
DC_BLOCK_BITS   = 8            # block mean over 256 samples
DC_LEAK_BITS    = 8            # dc_acc leaks 1/256 per block
DC_ACC_BITS     = 24           # dc_acc = 256 x DC estimate
DC_LATENCY      = 1            # in_valid to out_valid, cycles


class DcRemove:
    """Block-mean leaky integrator; the estimate of one block applies from
    the end of the next block."""

    def __init__(self):
        self.block_sum = [0, 0]
        self.count = 0
        self.dc_acc = [0, 0]
        self.dc = [0, 0]

    def process(self, in_i, in_q):
        in_i = np.asarray(in_i, dtype=np.int64)
        in_q = np.asarray(in_q, dtype=np.int64)
        out = [np.empty(len(in_i), dtype=np.int64), np.empty(len(in_i), dtype=np.int64)]
        block = 1 << DC_BLOCK_BITS
        start = 0
        while start < len(in_i):
            stop = min(len(in_i), start + block - self.count)
            for rail, data in enumerate((in_i, in_q)):
                x16 = data[start:stop] << DC_INPUT_SHIFT
                out[rail][start:stop] = x16 - self.dc[rail]
                self.block_sum[rail] += int(x16.sum())
            self.count += stop - start
            if self.count == block:
                for rail in range(2):
                    mean = (self.block_sum[rail] + (1 << (DC_BLOCK_BITS - 1))) >> DC_BLOCK_BITS
                    self.dc[rail] = self.dc_acc[rail] >> DC_LEAK_BITS
                    self.dc_acc[rail] += mean - (self.dc_acc[rail] >> DC_LEAK_BITS)
                    self.block_sum[rail] = 0
                self.count = 0
            start = stop
        return out[0], out[1]


def dc_remove(in_i, in_q):
    return DcRemove().process(in_i, in_q)


# ----------------------------------------------------------------------------
# iq_correct
# ----------------------------------------------------------------------------
WEIGHT_FRAC_BITS   = 15        # weight = value / 2**15
IQ_PRODUCT_SHIFT   = 8         # each product floor-shifted before the sum
IQ_SUM_SHIFT       = 7         # remaining shift, rounded half up
IQ_INDEX_BITS      = 10        # input sample counter for weight loads
IQ_LATENCY         = 5


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


class IqCorrect:
    """y = x + w conj(x).  A weight load takes effect at the input sample
    whose count (modulo 1024) equals its index."""

    def __init__(self):
        self.weight = (0, 0)
        self.count = 0          # absolute input count

    def process(self, in_i, in_q, loads=()):
        """loads: list of (absolute input index, weight_re, weight_im)."""
        in_i = np.asarray(in_i, dtype=np.int64)
        in_q = np.asarray(in_q, dtype=np.int64)
        weight_re = np.empty(len(in_i), dtype=np.int64)
        weight_im = np.empty(len(in_i), dtype=np.int64)
        position = 0
        for index, re, im in sorted(loads):
            local = index - self.count
            if local < 0 or local >= len(in_i):
                raise ValueError("weight load outside this chunk")
            weight_re[position:local] = self.weight[0]
            weight_im[position:local] = self.weight[1]
            self.weight = (re, im)
            position = local
        weight_re[position:] = self.weight[0]
        weight_im[position:] = self.weight[1]
        self.count += len(in_i)
        return iq_apply(in_i, in_q, weight_re, weight_im)


def iq_apply(in_i, in_q, weight_re, weight_im):
    s = IQ_PRODUCT_SHIFT
    real_sum = ((weight_re * in_i) >> s) + ((weight_im * in_q) >> s)
    imag_sum = ((weight_im * in_i) >> s) - ((weight_re * in_q) >> s)
    half = 1 << (IQ_SUM_SHIFT - 1)
    out_i = saturate(in_i + ((real_sum + half) >> IQ_SUM_SHIFT), 16)
    out_q = saturate(in_q + ((imag_sum + half) >> IQ_SUM_SHIFT), 16)
    return out_i, out_q


def iq_correct(in_i, in_q, loads=()):
    return IqCorrect().process(in_i, in_q, loads)


# ----------------------------------------------------------------------------
# halfband_dec
# ----------------------------------------------------------------------------
# 23-tap half-band, Kaiser beta 6.5, Q15.  Taps 11 +- (2k+1) carry
# HB_COEF[k], the centre tap is 1/2, the rest are zero.  DC gain is exactly 1.
HB_COEF        = (10174, -2773, 1089, -387, 98, -9)
HB_TAPS        = 23
HB_GUARD_BITS  = 6             # partial terms kept to 2**-6 LSB, floor
HB_LATENCY     = 5             # odd input valid to out_valid, cycles
HB_DROP        = 11            # outputs after reset whose taps reach older samples


def csd_digits(value):
    """Canonical signed digits as (sign, exponent), lowest first."""
    digits = []
    exponent = 0
    while value != 0:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, exponent))
            value -= digit
        value >>= 1
        exponent += 1
    return digits


HB_DIGITS = tuple(tuple(csd_digits(c)) for c in HB_COEF)
HB_TERM_SHIFT = WEIGHT_FRAC_BITS - HB_GUARD_BITS   # digit 2**e lands at 2**(e - 9)


def shift_term(value, shift):
    """value * 2**shift, floor for negative shifts."""
    return value << shift if shift >= 0 else value >> (-shift)


class HalfbandDec:
    """Decimate by 2.  Outputs on every second input (phase 1), except the
    first HB_DROP after reset, which the RTL does not issue."""

    def __init__(self):
        self.history = [np.zeros(HB_TAPS - 1, dtype=np.int64), np.zeros(HB_TAPS - 1, dtype=np.int64)]
        self.phase = 0
        self.dropped = 0

    def process(self, in_i, in_q):
        result = []
        start = 1 - self.phase
        for rail, data in enumerate((in_i, in_q)):
            data = np.asarray(data, dtype=np.int64)
            full = np.concatenate((self.history[rail], data))
            n = np.arange(start, len(data), 2) + (HB_TAPS - 1)
            acc = full[n - (HB_TAPS - 1) // 2] << (HB_GUARD_BITS - 1)
            for k, digits in enumerate(HB_DIGITS):
                pair = full[n - (10 - 2 * k)] + full[n - (12 + 2 * k)]
                for sign, exponent in digits:
                    acc = acc + sign * shift_term(pair, exponent - HB_TERM_SHIFT)
            out = saturate((acc + (1 << (HB_GUARD_BITS - 1))) >> HB_GUARD_BITS, 16)
            result.append(out)
            self.history[rail] = full[-(HB_TAPS - 1):]
        self.phase = (self.phase + len(in_i)) & 1
        skip = min(HB_DROP - self.dropped, len(result[0]))
        self.dropped += skip
        return result[0][skip:], result[1][skip:]


def halfband_dec(in_i, in_q):
    return HalfbandDec().process(in_i, in_q)


# ----------------------------------------------------------------------------
# slot_buffer
# ----------------------------------------------------------------------------
SLOT_CYCLES   = 8              # slot_valid pulses at least this far apart
SLOT_DEPTH    = 2
SLOT_LATENCY  = 2              # in_valid to earliest slot_valid, cycles


def slot_buffer_times(in_cycles):
    """Cycle of each slot_valid for hb2 valids at in_cycles.  Data pass
    unchanged.  Returns (slot cycles, samples lost to overflow)."""
    pending = sorted(in_cycles)
    held = 0
    since = SLOT_CYCLES
    out = []
    lost = 0
    position = 0
    cycle = pending[0] if pending else 0
    while position < len(pending) or held:
        issue = held > 0 and since >= SLOT_CYCLES
        if issue:
            held -= 1
            out.append(cycle + 1)
        since = 1 if issue else min(since + 1, SLOT_CYCLES)
        if position < len(pending) and pending[position] == cycle:
            if held < SLOT_DEPTH:
                held += 1
            else:
                lost += 1
            position += 1
        cycle += 1
    return out, lost


# ----------------------------------------------------------------------------
# sync_detect
# ----------------------------------------------------------------------------
SYNC_FLAG_LATENCY   = 3        # slot_valid to flags_valid, cycles
ENV_INPUT_SHIFT     = 4        # i, q to 12 bits before squaring
ENV_POWER_SHIFT     = 3        # power to 20 bits before the average
ENV_TAPS            = 8        # moving sum of the power
ENV_MAX             = (1 << 23) - 1
PULSE_WIDTH_MAX     = 511
PULSE_GLITCH        = 16       # shorter pulses are ignored
PULSE_NORMAL_MIN    = 48       # line sync 4.7 us = 63 samples
PULSE_NORMAL_MAX    = 80
PULSE_BROAD_MIN     = 160      # broad pulse 27.3 us = 369 samples
EDGE_GATE           = 4        # locked: edges further off are ignored
BLANK_DELAY         = 24       # L blanking sample after the end of a line sync
LOCK_LINES          = 8        # good lines to lock
UNLOCK_LINES        = 16       # lines without a good edge to unlock
VSYNC_LINES_MAX     = 511
VSYNC_SKIP_FROM     = {625: 306, 525: 255}     # lines after the last broad pulse
# Positions count from the detected leading edge, which lies 13 samples
# (0.96 us) after the 50 % point of the sync edge at the ADC.
TRAIN_START         = 18       # training window, negative modulation (tip)
TRAIN_START_L       = 80       # training window, L (back porch)
TRAIN_LENGTH        = 32       # AGC and clamp average exactly these samples
CAPTURE_LENGTH      = 15       # porch start - tip start = 81 = 3 x 27
# Estimator capture (tip start, porch start), the porch range between the
# burst and the active line at standard timing
CAPTURE_625         = (28, 109)
CAPTURE_525         = (20, 101)
CAPTURE_L           = (14, 95)
# L envelope: zero on the sound carrier at +3.75 MHz, (x[n] - z x[n-1]) / 2
# with z = (-3 + 16j) / 16, entering the envelope one sample late
NOTCH_L_RE          = -3
NOTCH_L_IM          = 16
NOTCH_L_FRAC        = 4
NOTCH_L_SHIFT       = 1


def capture_ranges(standard):
    code = standard_code(standard)
    if code == STANDARD_L:
        return CAPTURE_L
    return CAPTURE_525 if FIELD_LINES[code] == 525 else CAPTURE_625


def thresholds(peak, floor, positive, blank=None):
    """(sync threshold, porch bound) from the previous line's envelope peak
    and floor.  The L sync tip carries almost no carrier, so the L floor is
    the picture's own tip once the sound is notched out.  Once a line sync
    has given the L blanking level, the L threshold lies halfway between the
    floor and that level, whatever the picture."""
    if positive:
        if blank is None:
            threshold = floor + ((peak - floor) >> 4)
        else:
            threshold = floor + (max(blank - floor, 0) >> 1)
        return threshold, threshold
    return (peak >> 1) + (peak >> 2) + (peak >> 6), (peak >> 2) + (peak >> 3)


def sound_notch(a, b, last):
    """(x[n] - z x[n-1]) / 2 on the 12-bit samples, floor."""
    last_a, last_b = last
    f = NOTCH_L_FRAC
    term_re = -NOTCH_L_RE * last_a + NOTCH_L_IM * last_b
    term_im = -NOTCH_L_RE * last_b - NOTCH_L_IM * last_a
    shift = f + NOTCH_L_SHIFT
    return ((a << f) + term_re) >> shift, ((b << f) + term_im) >> shift


class SyncDetect:
    """Flags of a sample come from the state left by the samples before it."""

    def __init__(self, standard):
        code = standard_code(standard)
        self.positive = positive_modulation(code)
        self.line_samples = LINE_SAMPLES[code]
        self.tip_start, self.porch_start = capture_ranges(code)
        self.skip_from = VSYNC_SKIP_FROM[FIELD_LINES[code]]
        self.history = [0] * ENV_TAPS
        self.env = 0
        self.notch = (0, 0)
        self.last = (0, 0)
        self.line_max = 0
        self.line_min = ENV_MAX
        self.threshold, self.porch = thresholds(0, 0, self.positive)
        self.in_pulse = 0
        self.width = 0
        self.edge_pos = 0
        self.blank = None
        self.blank_count = 0
        self.pos = 0
        self.locked = 0
        self.lock_count = 0
        self.miss_count = 0
        self.line_hit = 0
        self.vert_seen = 0
        self.vert_prev = 0
        self.since_vsync = VSYNC_LINES_MAX
        self.skip = 1

    def flags(self):
        """window, line_start, skip_line, capture, capture_last, level_ok"""
        pos = self.pos
        env = self.env
        active = self.locked and not self.skip
        in_tip = self.tip_start <= pos < self.tip_start + CAPTURE_LENGTH
        in_porch = self.porch_start <= pos < self.porch_start + CAPTURE_LENGTH
        if self.positive:
            train = TRAIN_START_L <= pos < TRAIN_START_L + TRAIN_LENGTH
            window = active and train and env >= self.porch
            tip_ok = env < self.threshold
            porch_ok = env >= self.porch
        else:
            train = TRAIN_START <= pos < TRAIN_START + TRAIN_LENGTH
            window = active and train and env >= self.threshold
            tip_ok = env >= self.threshold
            porch_ok = self.porch <= env < self.threshold
        capture = active and (in_tip or in_porch)
        last = capture and pos == self.porch_start + CAPTURE_LENGTH - 1
        level_ok = (tip_ok if in_tip else porch_ok) if capture else 0
        return (int(window), int(pos == 0), int(self.skip), int(capture), int(last),
                int(level_ok))

    def step(self, i, q):
        # envelope
        a = i >> ENV_INPUT_SHIFT
        b = q >> ENV_INPUT_SHIFT
        square_a, square_b = self.notch if self.positive else (a, b)
        self.notch = sound_notch(a, b, self.last)
        self.last = (a, b)
        power = (square_a * square_a + square_b * square_b) >> ENV_POWER_SHIFT
        self.env += power - self.history[-1]
        self.history = [power] + self.history[:-1]
        env = self.env
        if env > self.line_max:
            self.line_max = env
        if env < self.line_min:
            self.line_min = env

        # blanking level, BLANK_DELAY samples after a line sync ends
        if self.blank_count:
            if self.blank_count == BLANK_DELAY:
                self.blank = env
                self.blank_count = 0
            else:
                self.blank_count += 1

        # pulse measurement
        above = env < self.threshold if self.positive else env >= self.threshold
        correction = 0
        if above:
            if not self.in_pulse:
                self.in_pulse = 1
                self.width = 1
                self.edge_pos = self.pos
            elif self.width < PULSE_WIDTH_MAX:
                self.width += 1
        elif self.in_pulse:
            self.in_pulse = 0
            correction = self.classify()

        # flywheel
        pos = self.pos + 1 - correction
        if pos >= self.line_samples:
            pos -= self.line_samples
        elif pos < 0:
            pos += self.line_samples
        self.pos = pos
        if pos == 0:
            self.new_line()

    def classify(self):
        width = self.width
        if width < PULSE_GLITCH:
            return 0
        if width < PULSE_NORMAL_MIN or width > PULSE_NORMAL_MAX:
            self.vert_seen = 1
            if width >= PULSE_BROAD_MIN:
                self.since_vsync = 0
            return 0
        self.blank_count = 1
        error = self.edge_pos
        if error >= self.line_samples // 2:
            error -= self.line_samples
        if abs(error) <= EDGE_GATE:
            self.line_hit = 1
            if abs(error) <= 1:
                return 0
            return 1 if error > 0 else -1
        if self.locked:
            return 0
        self.lock_count = 0
        return error

    def new_line(self):
        self.threshold, self.porch = thresholds(self.line_max, self.line_min, self.positive, self.blank)
        self.line_max = 0
        self.line_min = ENV_MAX
        if self.since_vsync < VSYNC_LINES_MAX:
            self.since_vsync += 1
        self.vert_prev = self.vert_seen
        self.vert_seen = 0
        if self.line_hit:
            self.miss_count = 0
            if self.lock_count < LOCK_LINES:
                self.lock_count += 1
            if self.lock_count >= LOCK_LINES:
                self.locked = 1
        else:
            if self.miss_count < UNLOCK_LINES:
                self.miss_count += 1
            if self.miss_count >= UNLOCK_LINES:
                self.locked = 0
                self.lock_count = 0
                self.blank = None
        self.line_hit = 0
        predicted = self.skip_from <= self.since_vsync < VSYNC_LINES_MAX
        self.skip = int((not self.locked) or self.vert_prev or predicted)

    def process(self, slot_i, slot_q):
        out = np.empty((len(slot_i), 6), dtype=np.int64)
        locked = np.empty(len(slot_i), dtype=np.int64)
        for n in range(len(slot_i)):
            out[n] = self.flags()
            locked[n] = self.locked
            self.step(int(slot_i[n]), int(slot_q[n]))
        return out, locked


FLAG_WINDOW, FLAG_LINE_START, FLAG_SKIP, FLAG_CAPTURE, FLAG_CAPTURE_LAST, FLAG_LEVEL_OK = range(6)


def sync_detect(slot_i, slot_q, standard):
    """Returns (flags[n, 6], sync_lock per sample) for the flags of each slot
    sample, columns as FLAG_*."""
    return SyncDetect(standard).process(slot_i, slot_q)


# ----------------------------------------------------------------------------
# synctip_store
# ----------------------------------------------------------------------------
STORE_LINES      = 8
STORE_LINE_WORDS = 2 * CAPTURE_LENGTH          # 30: tip then porch
STORE_WORDS      = STORE_LINES * STORE_LINE_WORDS   # 240 of 512


class SynctipStore:
    """Writes capture samples in pairs of consecutive lines.  A line is good
    when all 30 of its samples passed the level check, and a pair counts
    only when both of its lines are good, because the second A2 carrier
    (15.5 line frequencies above the first) changes sign from line to line
    and cancels only over a pair.  Returns the buffers filled."""

    def __init__(self):
        self.buffers = [[(0, 0)] * 512, [(0, 0)] * 512]
        self.fill = 0
        self.line = 0             # committed lines, even
        self.count = 0
        self.line_ok = 1
        self.pair_open = 0
        self.age = 0
        self.slot = 0

    def process(self, slot_i, slot_q, flags, enable=1):
        filled = []
        for n in range(len(slot_i)):
            window, line_start, skip, capture, last, level_ok = (int(v) for v in flags[n])
            if line_start:
                self.count = 0
                self.line_ok = 1
                if self.pair_open:
                    self.age += 1
                    if self.age >= 2:
                        self.pair_open = 0
            if capture and enable:
                if self.count < STORE_LINE_WORDS:
                    address = (self.line + self.pair_open) * STORE_LINE_WORDS + self.count
                    self.buffers[self.fill][address] = (int(slot_i[n]), int(slot_q[n]))
                    self.count += 1
                self.line_ok &= level_ok
                if last:
                    good = self.line_ok and self.count == STORE_LINE_WORDS
                    if good and self.pair_open:
                        self.pair_open = 0
                        self.line += 2
                        if self.line == STORE_LINES:
                            filled.append((self.slot, self.fill,
                                           list(self.buffers[self.fill][:STORE_WORDS])))
                            self.fill ^= 1
                            self.line = 0
                    elif good:
                        self.pair_open = 1
                        self.age = 0
                    else:
                        self.pair_open = 0
                    self.count = 0
                    self.line_ok = 1
            self.slot += 1
        return filled


# ----------------------------------------------------------------------------
# iq_lms
# ----------------------------------------------------------------------------
LMS_PRODUCT_SHIFT   = 8        # products floor-shifted before accumulation
LMS_NOTCH_FRAC      = 13       # notch, prefilter and turn constants Q13
LMS_NOTCH_SHIFT     = 2        # notch output scaled down to s16
LMS_PREFILTER_SHIFT = 1        # prefilter output scaled down to s16
LMS_ROTATION_BITS   = 12       # picture rotation mantissa, bits below the sign
LMS_COHERENT_SHIFT  = 2        # coherent line: |Im rho| <= Re rho / 4
LMS_QUIET_BITS      = -3       # quiet line: sum bits - power bits + T shift
LMS_MANTISSA_BITS   = 14       # line sums to 14 bits and sign
LMS_LINE_OFFSET     = 17       # line error to the block sum, at least 4 down
LMS_LINE_MIN_DOWN   = 4        # keeps the block sum within 31 bits
LMS_STEP_OFFSET     = 0        # step size and the scales of the error path
LMS_STEP_UPDATES    = 12       # updates at the first step size
LMS_STEP_LATE       = 2        # later steps smaller by 2**-2
LMS_CUBE_LEVELS     = (20642, 26008)   # 2**14 * 2**(1/3), 2**14 * 2**(2/3)
LMS_DELTA_LIMIT     = 1 << 26  # per update, in weight accumulator units
LMS_WEIGHT_LIMIT    = 1 << 30  # |w| <= 1/2
LMS_WEIGHT_SHIFT    = 16       # Q31 accumulator to Q15 weight
LMS_APPLY_WAIT      = 1700     # slots from buffer fill to the earliest load
LMS_APPLY_DELAY     = 120      # slots from that line start to the load point

# second sound carrier of the standard, None where there is one carrier
SECOND_SPACING_HZ = {STANDARD_BG: 5.7421875e6, STANDARD_DK: 6.2578125e6, STANDARD_I: None,
                     STANDARD_L: None, STANDARD_MN: 4.724212e6}


def notch_constants(standard):
    """k1 = cs + cc, k2 = cs * cc (Q13) for zeros on the main sound carrier
    and on the chroma subcarrier, so that g carries the picture alone."""
    code = standard_code(standard)
    picture = PICTURE_OFFSET_HZ[code]
    sound = np.exp(2j * np.pi * (picture + SOUND_SPACING_HZ[code]) / SLOT_RATE_HZ)
    chroma = np.exp(2j * np.pi * (picture + CHROMA_SPACING_HZ[code]) / SLOT_RATE_HZ)
    scale = 1 << LMS_NOTCH_FRAC
    k1 = sound + chroma
    k2 = sound * chroma
    return (int(round(k1.real * scale)), int(round(k1.imag * scale)),
            int(round(k2.real * scale)), int(round(k2.imag * scale)))


def prefilter_constants(standard):
    """Zero z (Q13) of f = (y[n] - z y[n-1]) / 2 on the second sound carrier,
    the turn t (Q13) with its shift that undo the prefilter's gain on the
    error (t 2**shift = conj(F) / |F|**2, F = H(wp) H(-wp)), and the main
    sound spacing as a turn per sample (Q13)."""
    code = standard_code(standard)
    picture = PICTURE_OFFSET_HZ[code]
    scale = 1 << LMS_NOTCH_FRAC
    zero = 0j
    if SECOND_SPACING_HZ[code] is not None:
        exact = np.exp(2j * np.pi * (picture + SECOND_SPACING_HZ[code]) / SLOT_RATE_HZ)
        zero = complex(round(exact.real * scale), round(exact.imag * scale)) / scale
    omega = 2 * np.pi * picture / SLOT_RATE_HZ
    gain = (1 - zero * np.exp(-1j * omega)) * (1 - zero * np.exp(1j * omega)) / 4
    shift = int(np.ceil(np.log2(1 / abs(gain))))
    turn = np.conj(gain) / abs(gain) ** 2 / 2 ** shift
    spacing = np.exp(2j * np.pi * SOUND_SPACING_HZ[code] / SLOT_RATE_HZ)
    return (int(round(zero.real * scale)), int(round(zero.imag * scale)),
            int(round(turn.real * scale)), int(round(turn.imag * scale)), shift,
            int(round(spacing.real * scale)), int(round(spacing.imag * scale)))


NOTCH = {code: notch_constants(code) for code in LINE_SAMPLES}
PREFILTER = {code: prefilter_constants(code) for code in LINE_SAMPLES}


def isqrt(value):
    """Floor square root, bit by bit as the RTL does it."""
    root = 0
    bit = 1 << 30
    remainder = value
    while bit:
        if remainder >= root + bit:
            remainder -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def divide(numerator, denominator):
    """numerator * 2**13 / denominator, truncated toward zero, one quotient
    bit per step as the RTL does it."""
    size = (abs(numerator) << LMS_NOTCH_FRAC) // denominator
    return -size if numerator < 0 else size


def notch_output(samples, j, notch):
    """g[j] = (1 - cs z^-1)(1 - cc z^-1) y, scaled down by 4."""
    k1r, k1i, k2r, k2i = notch
    f = LMS_NOTCH_FRAC
    a0, b0 = samples[j - 2]
    a1, b1 = samples[j - 1]
    a2, b2 = samples[j]
    g_re = (((a2 << f) >> f) - ((k1r * a1) >> f) + ((k1i * b1) >> f)
            + ((k2r * a0) >> f) - ((k2i * b0) >> f))
    g_im = (((b2 << f) >> f) - ((k1r * b1) >> f) - ((k1i * a1) >> f)
            + ((k2r * b0) >> f) + ((k2i * a0) >> f))
    return g_re >> LMS_NOTCH_SHIFT, g_im >> LMS_NOTCH_SHIFT


def picture_sums(tip, porch, notch):
    """Powers of g in the tip and porch ranges of one line, and the sum of
    g_porch[j] conj(g_tip[j]), the picture's turn from the tip range to the
    porch range."""
    s = LMS_PRODUCT_SHIFT
    tip_power = porch_power = rotation_re = rotation_im = 0
    for j in range(2, CAPTURE_LENGTH):
        tip_re, tip_im = notch_output(tip, j, notch)
        porch_re, porch_im = notch_output(porch, j, notch)
        tip_power += ((tip_re * tip_re) >> s) + ((tip_im * tip_im) >> s)
        porch_power += ((porch_re * porch_re) >> s) + ((porch_im * porch_im) >> s)
        rotation_re += ((porch_re * tip_re) >> s) + ((porch_im * tip_im) >> s)
        rotation_im += ((porch_im * tip_re) >> s) - ((porch_re * tip_im) >> s)
    return tip_power, porch_power, rotation_re, rotation_im


def range_sum(samples, prefilter):
    """Sum of q = f[n]^2 - f[n-1] f[n+1] over one range, f the prefiltered
    samples (12 values of q from 15 samples)."""
    s = LMS_PRODUCT_SHIFT
    f = LMS_NOTCH_FRAC
    zr, zi = prefilter[0], prefilter[1]
    filtered = []
    for n in range(1, CAPTURE_LENGTH):
        a, b = samples[n]
        c, d = samples[n - 1]
        f_re = a - ((zr * c) >> f) + ((zi * d) >> f)
        f_im = b - ((zr * d) >> f) - ((zi * c) >> f)
        filtered.append((f_re >> LMS_PREFILTER_SHIFT, f_im >> LMS_PREFILTER_SHIFT))
    q_re = q_im = 0
    for j in range(2, len(filtered)):
        a0, b0 = filtered[j - 2]
        a1, b1 = filtered[j - 1]
        a2, b2 = filtered[j]
        q_re += ((a1 * a1) >> s) - ((b1 * b1) >> s) - ((a0 * a2) >> s) + ((b0 * b2) >> s)
        q_im += 2 * ((a1 * b1) >> s) - ((a0 * b2) >> s) - ((b0 * a2) >> s)
    return q_re, q_im


def line_error(tip, porch, notch, prefilter):
    """Error of one line on the scale of the block sum.  The porch sum q2 is
    turned back by the square of the picture's own turn between the ranges.
    If it then agrees in phase with the tip sum q1 to within 1/4 rad, the
    sound carrier kept its phase between the ranges and the level difference
    a2 q1 - a1 q2 applies.  So does it on a quiet line, whose sums are
    small against its picture power.  Otherwise only the magnitudes are
    compared, which a constant-envelope carrier leaves equal.  Returns a
    dict, without "error" for a line that gives none."""
    f = LMS_NOTCH_FRAC
    s = LMS_PRODUCT_SHIFT
    tip_power, porch_power, rotation_re, rotation_im = picture_sums(tip, porch, notch)
    out = {"pictures": (tip_power, porch_power, rotation_re, rotation_im)}
    largest = max(tip_power, porch_power)
    largest_rotation = max(abs(rotation_re), abs(rotation_im))
    if largest == 0 or largest_rotation == 0:
        return out

    # picture amplitudes, common even exponent
    bits = largest.bit_length()
    shift = 30 - bits if (30 - bits) % 2 == 0 else 29 - bits
    amp_tip = isqrt(shift_term(tip_power, shift))
    amp_porch = isqrt(shift_term(porch_power, shift))
    amp_max = max(amp_tip, amp_porch)
    cube = sum(amp_max >= level for level in LMS_CUBE_LEVELS)

    # picture turn, squared, conjugated and divided by its magnitude
    shift_rotation = LMS_ROTATION_BITS - largest_rotation.bit_length()
    xr = shift_term(rotation_re, shift_rotation)
    xi = shift_term(rotation_im, shift_rotation)
    square_re = (xr * xr) >> f
    square_im = (xi * xi) >> f
    gain = square_re + square_im
    turn_re = divide(square_re - square_im, gain)
    turn_im = divide(-2 * ((xr * xi) >> f), gain)

    # range sums to a common mantissa
    sums = range_sum(tip, prefilter) + range_sum(porch, prefilter)
    out.update(amp=(amp_tip, amp_porch), shift=shift, turn=(turn_re, turn_im), gain=gain, sums=sums)
    largest_q = max(abs(v) for v in sums)
    if largest_q == 0:
        return out
    shift_q = LMS_MANTISSA_BITS - largest_q.bit_length()
    u1r, u1i, m2r, m2i = (shift_term(v, shift_q) for v in sums)
    u2r = ((m2r * turn_re) >> f) - ((m2i * turn_im) >> f)
    u2i = ((m2r * turn_im) >> f) + ((m2i * turn_re) >> f)

    # A flywheel step between the ranges moves the porch range by one
    # sample, which turns the sound carrier's product by the sound spacing
    # against the picture's squared turn.  Both one-sample shifts are tried
    # after the nominal spacing.
    spacing_re, spacing_im = prefilter[5], prefilter[6]
    tried = []
    for step in (0, 1, -1):
        if step:
            sign = step
            v2r = ((u2r * spacing_re) >> f) + sign * ((u2i * spacing_im) >> f)
            v2i = ((u2i * spacing_re) >> f) - sign * ((u2r * spacing_im) >> f)
        else:
            v2r, v2i = u2r, u2i
        rho_re = ((v2r * u1r) >> s) + ((v2i * u1i) >> s)
        rho_im = ((v2i * u1r) >> s) - ((v2r * u1i) >> s)
        tried.append((rho_re, rho_im))
        coherent = rho_re > 0 and abs(rho_im) <= rho_re >> LMS_COHERENT_SHIFT
        if coherent:
            break
    if coherent:
        u2r, u2i = v2r, v2i

    # A quiet line keeps the level difference at the nominal porch range
    # even when no phase test passed.
    quiet = (not coherent
             and largest_q.bit_length() - largest.bit_length() + prefilter[4] <= LMS_QUIET_BITS)
    if quiet:
        step = 0
    out.update(shift_q=shift_q, rho=tried, coherent=int(coherent), quiet=int(quiet), step=step)

    # level difference, or magnitudes only
    out.update(tip=(u1r, u1i), porch=(u2r, u2i))
    if coherent or quiet:
        error_re = amp_porch * u1r - amp_tip * u2r
        error_im = amp_porch * u1i - amp_tip * u2i
    else:
        size_tip = isqrt(u1r * u1r + u1i * u1i)
        size_porch = isqrt(u2r * u2r + u2i * u2i)
        if size_tip == 0:
            return out
        if size_porch <= size_tip:
            radial = amp_porch - ((amp_tip * divide(size_porch, size_tip)) >> f)
        else:
            radial = ((amp_porch * divide(size_tip, size_porch)) >> f) - amp_tip
        out.update(sizes=(size_tip, size_porch), radial=radial)

        # only the projection on q1 acts, so the term counts twice
        error_re = 2 * (u1r * radial)
        error_im = 2 * (u1i * radial)

    # to the block scale: divide by amp^3 and by the mantissa's scale
    down = shift - shift_q - cube - LMS_LINE_OFFSET
    down = min(-LMS_LINE_MIN_DOWN, down)
    out.update(cube=cube, down=down, error=(shift_term(error_re, down), shift_term(error_im, down)))
    return out


def lms_block(words, standard, weight_acc, updates=LMS_STEP_UPDATES):
    """One block update from a filled buffer, line by line, after the given
    number of earlier updates.  Returns the new Q31 weight accumulator and a
    dict of intermediate values."""
    code = standard_code(standard)
    notch = NOTCH[code]
    prefilter = PREFILTER[code]
    error = [0, 0]
    lines = []
    for line in range(STORE_LINES):
        base = line * STORE_LINE_WORDS
        part = line_error(words[base:base + CAPTURE_LENGTH],
                          words[base + CAPTURE_LENGTH:base + STORE_LINE_WORDS], notch, prefilter)
        lines.append(part)
        if "error" in part:
            error[0] += part["error"][0]
            error[1] += part["error"][1]
    info = {"lines": lines, "error": tuple(error), "updates": updates,
            "coherent": sum(part.get("coherent", 0) for part in lines)}
    weight_acc, step = block_step(error, code, weight_acc, updates)
    info.update(step)
    return weight_acc, info


def block_step(error, standard, weight_acc, updates):
    """Weight update from the block's error sum: the prefilter's phase
    turned back, the step size, and the limits."""
    prefilter = PREFILTER[standard_code(standard)]
    f = LMS_NOTCH_FRAC
    largest_error = max(abs(error[0]), abs(error[1]))
    if largest_error == 0:
        return weight_acc, {"skipped": True}
    shift_error = 15 - largest_error.bit_length()
    er, ei = (shift_term(v, shift_error) for v in error)
    turn_re, turn_im, turn_shift = prefilter[2], prefilter[3], prefilter[4]
    step_re = ((er * turn_re) >> f) - ((ei * turn_im) >> f)
    step_im = ((er * turn_im) >> f) + ((ei * turn_re) >> f)
    total = turn_shift - shift_error + LMS_STEP_OFFSET
    if updates >= LMS_STEP_UPDATES:
        total -= LMS_STEP_LATE
    delta_re = shift_term(step_re, total)
    delta_im = shift_term(step_im, total)
    delta_re = max(-LMS_DELTA_LIMIT, min(LMS_DELTA_LIMIT, delta_re))
    delta_im = max(-LMS_DELTA_LIMIT, min(LMS_DELTA_LIMIT, delta_im))
    new_re = max(-LMS_WEIGHT_LIMIT, min(LMS_WEIGHT_LIMIT, weight_acc[0] - delta_re))
    new_im = max(-LMS_WEIGHT_LIMIT, min(LMS_WEIGHT_LIMIT, weight_acc[1] - delta_im))
    return (new_re, new_im), {"shift_error": shift_error, "step": (step_re, step_im),
                              "total": total, "delta": (delta_re, delta_im)}


def weight_word(weight_acc):
    return weight_acc[0] >> LMS_WEIGHT_SHIFT, weight_acc[1] >> LMS_WEIGHT_SHIFT


class IqLms:
    """Block updates, each applied at a sample-defined point: the first line
    start at least LMS_APPLY_WAIT slots after the fill, plus LMS_APPLY_DELAY
    slots, counted in iq_correct input samples (4 per slot)."""

    def __init__(self, standard):
        self.standard = standard_code(standard)
        self.weight_acc = (0, 0)
        self.count = 0                # updates, up to LMS_STEP_UPDATES
        self.pending = None           # (earliest slot, weight word)
        self.slot = 0
        self.updates = []

    def process(self, flags, filled, enable=1):
        """filled: list of (slot index, buffer, words) from SynctipStore.
        Returns weight loads (iq_correct input index, re, im)."""
        loads = []
        fills = {slot: words for slot, _, words in filled}
        for n in range(len(flags)):
            slot = self.slot + n
            line_start = flags[n][FLAG_LINE_START]
            if line_start and self.pending is not None and slot >= self.pending[0]:
                re, im = self.pending[1]
                loads.append((4 * (slot + LMS_APPLY_DELAY), re, im))
                self.pending = None
            if slot in fills and enable:
                self.weight_acc, info = lms_block(fills[slot], self.standard, self.weight_acc,
                                                  self.count)
                self.count = min(LMS_STEP_UPDATES, self.count + 1)
                self.updates.append((slot, weight_word(self.weight_acc), info))
                self.pending = (slot + LMS_APPLY_WAIT, weight_word(self.weight_acc))
        self.slot += len(flags)
        return loads


# ----------------------------------------------------------------------------
# Whole front end with the weight loop closed
# ----------------------------------------------------------------------------
CHUNK_SLOTS = 64


class FrontEnd:
    """initial_weight (re, im as fractions) presets iq_correct and iq_lms as
    a weight left from earlier operation would."""

    def __init__(self, standard, lms_enable=1, initial_weight=(0.0, 0.0)):
        self.standard = standard_code(standard)
        self.lms_enable = lms_enable
        self.dc = DcRemove()
        self.iq = IqCorrect()
        self.hb1 = HalfbandDec()
        self.hb2 = HalfbandDec()
        self.sync = SyncDetect(self.standard)
        self.store = SynctipStore()
        self.lms = IqLms(self.standard)
        self.lms.weight_acc = tuple(int(round(v * (1 << 31))) for v in initial_weight)
        self.iq.weight = weight_word(self.lms.weight_acc)
        self.loads = []

    def run(self, adc_i, adc_q):
        """ADC codes (s12) at 54 Msps in, slot stream and flags out."""
        dc_i, dc_q = self.dc.process(adc_i, adc_q)
        chunk = 4 * CHUNK_SLOTS
        outputs = {k: [] for k in ("slot_i", "slot_q", "flags", "lock", "iq_i", "iq_q")}
        for start in range(0, len(dc_i), chunk):
            stop = min(len(dc_i), start + chunk)
            base = self.iq.count
            due = [load for load in self.loads if base <= load[0] < base + stop - start]
            self.loads = [load for load in self.loads if load not in due]
            iq_i, iq_q = self.iq.process(dc_i[start:stop], dc_q[start:stop], due)
            h1_i, h1_q = self.hb1.process(iq_i, iq_q)
            h2_i, h2_q = self.hb2.process(h1_i, h1_q)
            flags, lock = self.sync.process(h2_i, h2_q)
            filled = self.store.process(h2_i, h2_q, flags, self.lms_enable)
            self.loads += self.lms.process(flags, filled, self.lms_enable)
            for key, value in (("slot_i", h2_i), ("slot_q", h2_q), ("flags", flags),
                               ("lock", lock), ("iq_i", iq_i), ("iq_q", iq_q)):
                outputs[key].append(value)
        result = {k: np.concatenate(v) if v else np.zeros(0, dtype=np.int64)
                  for k, v in outputs.items()}
        result["dc_i"] = dc_i
        result["dc_q"] = dc_q
        result["updates"] = list(self.lms.updates)
        return result
