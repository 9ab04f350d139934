# ----------------------------------------------------------------------------
# carrier.py
# Bit-exact model of the carrier loop
# ----------------------------------------------------------------------------
"""Carrier loop: NCO, complex mixer, phase detector, PI filter and frequency
detector.  One call runs the loop over a slot-stream sequence, one entry per
13.5 Msps sample, with the sync flags of the same samples."""

import numpy as np

from .video_tables import NCO_SINE

# ----------------------------------------------------------------------------
# Rates and standards
# ----------------------------------------------------------------------------
SLOT_RATE_HZ = 13.5e6
STANDARD_BG  = 0
STANDARD_DK  = 1
STANDARD_I   = 2
STANDARD_L   = 3
STANDARD_MN  = 4

# picture carrier relative to the channel centre (channel on DC)
PICTURE_OFFSET_HZ = {
    STANDARD_BG: -2.75e6,
    STANDARD_DK: -2.75e6,
    STANDARD_I:  -2.75e6,
    STANDARD_L:  -2.75e6,
    STANDARD_MN: -1.75e6,
}
LINE_SAMPLES = {
    STANDARD_BG: 864,
    STANDARD_DK: 864,
    STANDARD_I:  864,
    STANDARD_L:  864,
    STANDARD_MN: 858,
}

# ----------------------------------------------------------------------------
# Timing in clk_dsp cycles (flags arrive 3 cycles after slot_valid)
# ----------------------------------------------------------------------------
BB_LATENCY       = 4                   # slot_valid to bb_valid
ROUND_TRIP       = 8                   # mixer input register to cosine and sine
ROUND_TRIP_LIMIT = 9

# ----------------------------------------------------------------------------
# NCO and mixer
# ----------------------------------------------------------------------------
PHASE_BITS     = 24                    # 2**24 = one turn
LUT_PHASE_BITS = 10                    # quadrant (2) + quarter index (8)
MIX_SHIFT      = 11                    # cos/sin amplitude 2047
MIX_ROUND      = 1 << (MIX_SHIFT - 1)


def standard_code(standard):
    return standard if standard in PICTURE_OFFSET_HZ else STANDARD_BG


def nominal_word(standard):
    offset = PICTURE_OFFSET_HZ[standard_code(standard)]
    return int(round(offset / SLOT_RATE_HZ * (1 << PHASE_BITS))) & ((1 << PHASE_BITS) - 1)


NOMINAL_WORD = {code: nominal_word(code) for code in PICTURE_OFFSET_HZ}

# ----------------------------------------------------------------------------
# Detectors and loop filter
# ----------------------------------------------------------------------------
NORM_TARGET_BIT  = 12                  # leading one of the normalized level
NORM_MIN_BIT     = 4                   # left shift at most 8
NORM_MAX_BIT     = 16
FD_SHIFT         = 3                   # frequency-detector operands: normalized >> 3, +-4095
FD_BITS_IN       = 13
FD_SMOOTH        = (1, 6, 15, 20, 15, 6, 1)  # binomial, gain 64, suppresses sound carriers
FD_SMOOTH_SHIFT  = 6
SMOOTH_TARGET_BIT = NORM_TARGET_BIT - FD_SHIFT  # leading one of the smoothed level
FULL_PRODUCTS    = 22                  # cross products of a 32-sample window
P_SHIFT          = 5                   # proportional term: e << 5 phase LSB
INTEG_FRACTION   = 6                   # integrator LSB = 2**-6 phase LSB (0.0126 Hz)
INTEG_BITS       = 24
FD_BITS          = 24
FD_GAIN_SHIFT    = 2                   # acquisition: integrator += fd << 2
LOCK_THRESHOLD   = 1 << 13             # |mean fd| of LOCK_WINDOWS below: frequency acquired
DROP_THRESHOLD   = 1 << 15             # |fd| at or above: lock lost
PULL_FIRST       = 4                   # window positions whose phase error the pull-back sum takes
PULL_LAST        = 25
PULL_DOT_SHIFT   = 12
PULL_SCALE       = 201                 # 2 pi / 128 = 201 / 4096
PULL_SHIFT       = 12
LOCK_WINDOWS     = 4
DROP_WINDOWS     = 8
MODE_ACQUIRE     = 0
MODE_TRACK       = 1


# Image zeros: three complex zeros per standard after the binomial.  One lies
# on the ADC offset, which the mixer puts 2.75 MHz above the picture carrier
# (1.75 MHz for M/N).  The others lie on the sound images that an I/Q
# imbalance places 0.5 MHz or more below the picture carrier, then on the
# sound carriers and the picture's own image above it.  No zero comes nearer
# the carrier, so the response stays within 21% over the pull-in range.
# Coefficients are (re, im) / 128, and the gain brings the cascade to unity at
# DC with 3 fraction bits.
ZERO_SHIFT   = 7
GAIN_SHIFT   = 11
ZERO_FILL    = 3
IMAGE_ZERO_HZ = {
    STANDARD_BG: (2.75e6, 5.5e6, 5.7421875e6),
    STANDARD_DK: (-0.7578125e6, 2.75e6, -1.0e6),
    STANDARD_I:  (-0.5e6, 2.75e6, 6.0e6),
    STANDARD_L:  (-1.0e6, 2.75e6, 6.5e6),
    STANDARD_MN: (-1.05e6, 1.75e6, 4.5e6),
}


def zero_coefficient(frequency):
    c = np.exp(2j * np.pi * frequency / SLOT_RATE_HZ) * (1 << ZERO_SHIFT)
    return tuple(max(-128, min(127, int(round(part)))) for part in (c.real, c.imag))


def cascade_gain(zeros):
    gain = 1.0
    for re, im in zeros:
        gain *= abs(1 - complex(re, im) / (1 << ZERO_SHIFT))
    return int(round((1 << GAIN_SHIFT) / (8 * gain)))


IMAGE_ZEROS = {code: tuple(zero_coefficient(f) for f in freqs) for code, freqs in IMAGE_ZERO_HZ.items()}
IMAGE_GAIN  = {code: cascade_gain(zeros) for code, zeros in IMAGE_ZEROS.items()}


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def saturate_symmetric(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top, min(top, value))


def nco_cos_sin(phase):
    index = phase >> (PHASE_BITS - LUT_PHASE_BITS)
    quadrant = index >> 8
    step = index & 255
    direct = NCO_SINE[step]
    mirror = NCO_SINE[255 - step]
    sine = (direct, mirror, -direct, -mirror)[quadrant]
    cosine = (mirror, -direct, -mirror, direct)[quadrant]
    return cosine, sine


# overload, when given, replaces a sample above the positive limit.  The case
# generator uses it to replay a faulty limit.
def normalize(value, level_bit, overload=None):
    shift_bit = max(level_bit, NORM_MIN_BIT)
    if shift_bit >= NORM_TARGET_BIT:
        scaled = value >> (shift_bit - NORM_TARGET_BIT)
    else:
        scaled = value << (NORM_TARGET_BIT - shift_bit)
    if overload is not None and scaled > (1 << 15) - 1:
        return overload
    return saturate(scaled, 16)


def magnitude(value):
    # ones' complement magnitude of an 18-bit word
    return value ^ -1 if value < 0 else value


def initial_state():
    return {
        "phase": 0,
        "integ": 0,
        "mode": MODE_ACQUIRE,
        "count": 0,
        "recent": [],
        "level_bit": NORM_TARGET_BIT,
        "level_valid": 0,
        "level_or": 0,
        "products": 0,
        "fd": 0,
        "last_window": 0,
        "last_norm_q": 0,
        "history": [(0, 0)] * (len(FD_SMOOTH) - 1),
        "zero_last": [(0, 0)] * ZERO_FILL,
        "fill": 0,
        "position": 0,
        "pull_sum": 0,
        "pull_dot": 0,
        "pending": None,
        "last_fi": 0,
        "last_fq": 0,
    }


def carrier_loop(slot_i, slot_q, window, line_start, standard, enable=1, state=None,
                 in_phase_overload=None):
    """Runs the loop over one sample sequence from the given state.

    Returns a dict of per-sample arrays (bb_i, bb_q, bb_window,
    bb_line_start, lock, integ, level), a list of per-window records
    (sample index, fd, mode after) and the final state."""
    count = len(slot_i)
    slot_i = [int(v) for v in slot_i]
    slot_q = [int(v) for v in slot_q]
    window = [int(v) for v in window]
    enable = np.broadcast_to(np.asarray(enable, dtype=int), (count,)).tolist()
    nominal = NOMINAL_WORD[standard_code(standard)]
    zeros = IMAGE_ZEROS[standard_code(standard)]
    image_gain = IMAGE_GAIN[standard_code(standard)]
    s = dict(initial_state() if state is None else state)

    bb_i = np.zeros(count, dtype=np.int64)
    bb_q = np.zeros(count, dtype=np.int64)
    lock = np.zeros(count, dtype=np.int64)
    integ_out = np.zeros(count, dtype=np.int64)
    level_out = np.zeros(count, dtype=np.int64)
    windows = []
    mask = (1 << PHASE_BITS) - 1
    mix_top = (1 << 15) - 1

    for n in range(count):
        # mixer
        cosine, sine = nco_cos_sin(s["phase"])
        xi = slot_i[n]
        xq = slot_q[n]
        mix_i = (xi * cosine + xq * sine + MIX_ROUND) >> MIX_SHIFT
        mix_q = (xq * cosine - xi * sine + MIX_ROUND) >> MIX_SHIFT
        bb_i[n] = max(-mix_top - 1, min(mix_top, mix_i))
        bb_q[n] = max(-mix_top - 1, min(mix_top, mix_q))

        # detectors
        level_out[n] = s["level_bit"]
        in_window = window[n]
        active = enable[n] and s["level_valid"]
        window_end = (not in_window) and s["last_window"]
        norm_i = normalize(mix_i, s["level_bit"], in_phase_overload)
        norm_q = normalize(mix_q, s["level_bit"])
        fd_i = saturate_symmetric(norm_i >> FD_SHIFT, FD_BITS_IN)
        fd_q = saturate_symmetric(norm_q >> FD_SHIFT, FD_BITS_IN)
        track = in_window and s["last_window"] and active and s["mode"] == MODE_TRACK
        error = (norm_q + s["last_norm_q"]) >> 1 if track else 0
        s["last_norm_q"] = norm_q

        # integrator and window end
        # The window's acquisition step and mode act at the sample after its
        # end, once the last products have reached fd.
        decided = s["pending"]
        s["pending"] = None
        if window_end:
            fd = s["fd"]
            pull = (s["pull_sum"] * (s["pull_dot"] >> PULL_DOT_SHIFT) * PULL_SCALE) >> PULL_SHIFT
            s["pending"] = (n, fd, saturate_symmetric(fd + pull, FD_BITS), s["products"] == FULL_PRODUCTS, active)
            if s["products"] == FULL_PRODUCTS and s["level_or"]:
                level = s["level_bit"] + s["level_or"].bit_length() - 1 - SMOOTH_TARGET_BIT
                s["level_bit"] = max(NORM_MIN_BIT, min(NORM_MAX_BIT, level))
                s["level_valid"] = 1
            s["level_or"] = 0
            s["products"] = 0
            s["fd"] = 0
            s["pull_sum"] = 0
        elif decided is not None:
            end, fd, fd_track, full, was_active = decided
            if was_active and full:
                if s["mode"] == MODE_ACQUIRE:
                    step = saturate(fd << FD_GAIN_SHIFT, INTEG_BITS)
                    s["integ"] = saturate(s["integ"] + step, INTEG_BITS)
                    # The lock test reads the mean of the last four full
                    # windows, because the beats of the sound images that no
                    # zero reaches change sign from line to line.
                    s["recent"] = ([fd] + s["recent"])[:LOCK_WINDOWS]
                    if len(s["recent"]) == LOCK_WINDOWS and abs(sum(s["recent"])) < LOCK_WINDOWS * LOCK_THRESHOLD:
                        s["mode"] = MODE_TRACK
                        s["recent"] = []
                else:
                    if abs(fd_track) >= DROP_THRESHOLD:
                        s["count"] += 1
                        if s["count"] == DROP_WINDOWS:
                            s["mode"] = MODE_ACQUIRE
                            s["count"] = 0
                    else:
                        s["count"] = 0
            windows.append((end, fd, s["mode"]))
        else:
            s["integ"] = saturate(s["integ"] + error, INTEG_BITS)

        # frequency detector on smoothed window samples
        if in_window:
            taps = [(fd_i, fd_q)] + s["history"]
            sum_i = sum(b * t[0] for b, t in zip(FD_SMOOTH, taps))
            sum_q = sum(b * t[1] for b, t in zip(FD_SMOOTH, taps))
            level_i = saturate_symmetric((sum_i + 32) >> FD_SMOOTH_SHIFT, 12)
            level_q = saturate_symmetric((sum_q + 32) >> FD_SMOOTH_SHIFT, 12)
            zero_i = (sum_i * image_gain + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT
            zero_q = (sum_q * image_gain + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT
            round_zero = 1 << (ZERO_SHIFT - 1)
            for k, (re, im) in enumerate(zeros):
                last_i, last_q = s["zero_last"][k]
                s["zero_last"][k] = (zero_i, zero_q)
                zero_i -= (re * last_i - im * last_q + round_zero) >> ZERO_SHIFT
                zero_q -= (re * last_q + im * last_i + round_zero) >> ZERO_SHIFT
            smooth_i = saturate_symmetric((zero_i + 4) >> 3, 12)
            smooth_q = saturate_symmetric((zero_q + 4) >> 3, 12)
            fill = s["fill"] if s["last_window"] else 0
            position = s["position"] if s["last_window"] else 0
            if PULL_FIRST <= position <= PULL_LAST:
                s["pull_sum"] += error
            if fill >= len(FD_SMOOTH):
                s["level_or"] |= magnitude(level_i) | magnitude(level_q)
            if fill == len(FD_SMOOTH) + ZERO_FILL:
                s["fd"] = saturate_symmetric(s["fd"] + s["last_fi"] * smooth_q - s["last_fq"] * smooth_i, FD_BITS)
                s["pull_dot"] = s["last_fi"] * smooth_i + s["last_fq"] * smooth_q
                s["products"] = min(s["products"] + 1, FULL_PRODUCTS)
            s["history"] = taps[:-1]
            s["fill"] = min(fill + 1, len(FD_SMOOTH) + ZERO_FILL)
            s["position"] = min(position + 1, PULL_LAST + 1)
            s["last_fi"] = smooth_i
            s["last_fq"] = smooth_q
        s["last_window"] = in_window

        # NCO
        proportional = error << P_SHIFT
        word = (nominal + (s["integ"] >> INTEG_FRACTION) + proportional) & mask
        s["phase"] = (s["phase"] + word) & mask

        lock[n] = s["mode"]
        integ_out[n] = s["integ"]

    return {
        "bb_i": bb_i,
        "bb_q": bb_q,
        "bb_window": np.asarray(window, dtype=np.int64),
        "bb_line_start": np.asarray(line_start, dtype=np.int64),
        "lock": lock,
        "integ": integ_out,
        "level": level_out,
        "windows": windows,
        "state": s,
    }


def integ_to_hz(integ):
    return integ / (1 << INTEG_FRACTION) / (1 << PHASE_BITS) * SLOT_RATE_HZ
