# ----------------------------------------------------------------------------
# video.py
# Bit-exact model of the Nyquist filter, AGC, clamp and interpolator
# ----------------------------------------------------------------------------
"""Video path from the bb stream to the cvbs_wr words.  Each function takes
one sequence of samples (with the flags aligned to it) and returns the
unit's output sequence."""

import numpy as np

from .carrier import STANDARD_L, STANDARD_MN, standard_code
from .video_tables import INTERP, NYQUIST

# ----------------------------------------------------------------------------
# Latencies in clk_dsp cycles, input valid to output valid
# ----------------------------------------------------------------------------
NYQ_LATENCY      = 15
CLAMP_LATENCY    = 3
INTERP_LATENCY   = (13, 14)            # even word, odd word
AGC_LATENCY      = 4                   # after the 32nd window sample

# ----------------------------------------------------------------------------
# Nyquist filter
# ----------------------------------------------------------------------------
NYQ_TAPS_DEFAULT = 24
NYQ_TAP_SHIFT    = 9                   # tap term = (i*re - q*im + 256) >> 9
NYQ_OUT_SHIFT    = 2                   # vid = sat16((sum + 2) >> 2)
NYQ_SET_OF_STANDARD = {0: 0, 1: 1, 2: 1, 3: 1, 4: 2}

# ----------------------------------------------------------------------------
# Levels (vid units, s16) and codes (clamp units: code * 32)
# ----------------------------------------------------------------------------
CLAMP_FRACTION   = 5
TIP_CODE         = 16
BLANK_CODE       = 256
SYNC_THRESHOLD   = 136                 # midway between tip and blanking codes
SYNC_SPAN        = 64                  # samples after line_start that may be sync
TIP_TARGET       = 8192                # sync tip, negative modulation
PORCH_TARGET     = 2458                # back porch, L (30% of 8192)
REFERENCE_COUNT  = 32                  # window samples averaged per line
NEGATIVE_GAIN    = (15, 2)             # 240 codes per 2048 vid units: (x*15 + 2) >> 2
POSITIVE_GAIN    = (25, 3)             # 240 codes per 2458 vid units: (x*25 + 4) >> 3

# ----------------------------------------------------------------------------
# IF AGC
# ----------------------------------------------------------------------------
AGC_FRACTION     = 6                   # accumulator = gain * 64 + fraction
AGC_RESET_GAIN   = 512
AGC_STEP_SHIFT   = 4
AGC_STEP_LIMIT   = 512                 # at most 8 gain codes per line

# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------
INTERP_TAPS      = 16                  # odd-phase delay line
INTERP_TERM_SHIFT = 6
INTERP_OUT_SHIFT = 10


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def nyquist_coefficients(standard, taps=NYQ_TAPS_DEFAULT):
    real, imag = NYQUIST[taps][NYQ_SET_OF_STANDARD[standard_code(standard)]]
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


def nyquist_filter(bb_i, bb_q, window, line_start, standard, taps=NYQ_TAPS_DEFAULT):
    """Returns vid, vid_window, vid_line_start.  The first taps-1 input
    samples give no output; the flags are delayed by taps/2 samples."""
    real, imag = nyquist_coefficients(standard, taps)
    bb_i = np.asarray(bb_i, dtype=np.int64)
    bb_q = np.asarray(bb_q, dtype=np.int64)
    count = len(bb_i)
    outputs = count - (taps - 1)
    if outputs <= 0:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty, empty
    total = np.zeros(outputs, dtype=np.int64)
    for k in range(taps):
        start = taps - 1 - k
        term = bb_i[start:start + outputs] * real[k] - bb_q[start:start + outputs] * imag[k]
        total += (term + (1 << (NYQ_TAP_SHIFT - 1))) >> NYQ_TAP_SHIFT
    vid = saturate((total + (1 << (NYQ_OUT_SHIFT - 1))) >> NYQ_OUT_SHIFT, 16)
    delay = taps // 2
    flags_from = taps - 1 - delay
    vid_window = np.asarray(window, dtype=np.int64)[flags_from:flags_from + outputs]
    vid_line_start = np.asarray(line_start, dtype=np.int64)[flags_from:flags_from + outputs]
    return vid, vid_window, vid_line_start


def reference_levels(vid, window):
    """Yields (index, mean) at the 32nd window sample of every window."""
    count = 0
    total = 0
    for n, (value, flag) in enumerate(zip(vid, window)):
        if flag:
            if count < REFERENCE_COUNT:
                total += int(value)
                count += 1
                if count == REFERENCE_COUNT:
                    yield n, (total + REFERENCE_COUNT // 2) >> 5
        else:
            count = 0
            total = 0


def if_agc(vid, window, standard, enable=1, gain=AGC_RESET_GAIN, fraction=0):
    """Returns the agc_gain value after each sample and the list of values
    at agc_strobe pulses, in order."""
    target = PORCH_TARGET if standard_code(standard) == STANDARD_L else TIP_TARGET
    enable = np.broadcast_to(np.asarray(enable, dtype=int), (len(vid),))
    accumulator = (gain << AGC_FRACTION) | fraction
    per_sample = np.zeros(len(vid), dtype=np.int64)
    strobes = []
    updates = dict(reference_levels(vid, window))
    current = gain
    for n in range(len(vid)):
        if n in updates and enable[n]:
            error = target - updates[n]
            step = max(-AGC_STEP_LIMIT, min(AGC_STEP_LIMIT, error >> AGC_STEP_SHIFT))
            accumulator = max(0, min((1 << 16) - 1, accumulator + step))
            new = accumulator >> AGC_FRACTION
            if new != current:
                current = new
                strobes.append(current)
        per_sample[n] = current
    return per_sample, strobes


def synctip_clamp(vid, window, line_start, standard):
    """Returns clamp (code * 32, s16) and the sync flag per sample."""
    positive = standard_code(standard) == STANDARD_L
    updates = dict(reference_levels(vid, window))
    reference = 0
    reference_valid = False
    position = SYNC_SPAN
    clamp = np.zeros(len(vid), dtype=np.int64)
    sync = np.zeros(len(vid), dtype=np.int64)
    for n in range(len(vid)):
        value = int(vid[n])
        position = 0 if line_start[n] else min(position + 1, 127)
        if positive:
            scaled = ((value - reference) * POSITIVE_GAIN[0] + 4) >> POSITIVE_GAIN[1]
            level = (BLANK_CODE << CLAMP_FRACTION) + scaled
        else:
            scaled = ((reference - value) * NEGATIVE_GAIN[0] + 2) >> NEGATIVE_GAIN[1]
            level = (TIP_CODE << CLAMP_FRACTION) + scaled
        clamp[n] = saturate(level, 16)
        sync[n] = int(position < SYNC_SPAN and clamp[n] < (SYNC_THRESHOLD << CLAMP_FRACTION))
        if n in updates:
            mean = updates[n]
            if reference_valid:
                reference = reference + ((mean - reference + 2) >> 2)
            else:
                reference = mean
                reference_valid = True
    return clamp, sync


def interp2(clamp, sync):
    """Returns cvbs data (10-bit codes) and sync flags, two words per input
    from the 16th input on."""
    coeff = np.array(INTERP, dtype=np.int64)
    clamp = np.asarray(clamp, dtype=np.int64)
    sync = np.asarray(sync, dtype=np.int64)
    count = len(clamp) - (INTERP_TAPS - 1)
    if count <= 0:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty
    newest = np.arange(INTERP_TAPS - 1, len(clamp))
    odd = np.zeros(count, dtype=np.int64)
    for k in range(INTERP_TAPS // 2):
        pair = clamp[newest - k] + clamp[newest - (INTERP_TAPS - 1 - k)]
        odd += (pair * coeff[k] + (1 << (INTERP_TERM_SHIFT - 1))) >> INTERP_TERM_SHIFT
    odd_code = np.clip((odd + (1 << (INTERP_OUT_SHIFT - 1))) >> INTERP_OUT_SHIFT, 0, 1023)
    even_code = np.clip((clamp[newest - 8] + (1 << (CLAMP_FRACTION - 1))) >> CLAMP_FRACTION, 0, 1023)
    even_sync = sync[newest - 8]
    odd_sync = sync[newest - 8] & sync[newest - 7]
    data = np.empty(2 * count, dtype=np.int64)
    flags = np.empty(2 * count, dtype=np.int64)
    data[0::2] = even_code
    data[1::2] = odd_code
    flags[0::2] = even_sync
    flags[1::2] = odd_sync
    return data, flags
