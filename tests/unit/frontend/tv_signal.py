# ----------------------------------------------------------------------------
# tv_signal.py
# Zero-IF TV signal for the front-end unit tests
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

ADC_RATE_HZ = 54.0e6

# ----------------------------------------------------------------------------
# Standards: line rate, lines, picture offset, positive modulation,
# chroma spacing (0 for none), vestige
# ----------------------------------------------------------------------------
STANDARDS = {
    0: (15625.0, 625, -2.75e6, False, 4.43361875e6, 0.75e6),
    1: (15625.0, 625, -2.75e6, False, 4.43361875e6, 0.75e6),
    2: (15625.0, 625, -2.75e6, False, 4.43361875e6, 1.25e6),
    3: (15625.0, 625, -2.75e6, True, 0.0, 1.25e6),
    4: (4.5e6 / 286, 525, -1.75e6, False, 3.579545e6, 0.75e6),
}
DEFAULT_SOUND = {
    0: [(5.5e6, -13.0), (5.7421875e6, -20.0)],
    1: [(6.5e6, -13.0), (6.2578125e6, -20.0)],
    2: [(6.0e6, -10.0)],
    3: [(6.5e6, -10.0)],
    4: [(4.5e6, -13.0)],
}

SYNC_US       = 4.7
EQUALIZE_US   = 2.35
SERRATION_US  = 4.7
BURST_US      = {625: (5.6, 2.25), 525: (5.3, 2.5)}
ACTIVE_US     = {625: (10.5, 62.5), 525: (9.4, 62.0)}
EDGE_US       = 0.2

# Colour bars from white: luma and chroma amplitude (75 % colours), hue (deg)
BARS = ((1.0, 0.0, 0.0), (0.665, 0.336, 167.1), (0.526, 0.474, 283.5), (0.440, 0.443, 240.7),
        (0.310, 0.443, 60.7), (0.224, 0.474, 103.5), (0.085, 0.336, 347.1), (0.0, 0.0, 0.0))


@dataclass
class Signal:
    standard: int = 0
    lines: int = 40
    first_line: int = 30              # frame line of the first sample
    start_us: float = 20.0            # position in that line of the first sample
    level_dbfs: float = -6.0
    gain_error_db: float = 0.0        # Q path
    phase_error_deg: float = 0.0
    dc: tuple = (0.0, 0.0)
    noise_rms: float = 0.5            # ADC codes
    carrier_error_hz: float = 0.0
    sound: list = None                # (spacing Hz, level dB, deviation Hz, tone Hz,
                                      #  phase rad, AM depth, tone phase rad)
    burst: bool = True
    video: str = "ramp"               # ramp, flat (at luma), bars or alternating ramps
    luma: float = 0.5
    field_sync: bool = True           # False: a line sync on every line
    sync_carrier: float = 0.03        # L carrier at the sync tip
    seed: int = 1
    extra: dict = field(default_factory=dict)


def half_line_kinds(lines):
    """0 normal, 1 equalizing, 2 broad for each half line of a frame."""
    kinds = np.zeros(2 * lines, dtype=np.int8)
    pulses = 5 if lines == 625 else 6
    starts = (2 * 622 + 1, 2 * 622 + 1 + lines) if lines == 625 else (0, lines)
    for start in starts:
        for k in range(pulses):
            kinds[(start + k) % (2 * lines)] = 1
            kinds[(start + pulses + k) % (2 * lines)] = 2
            kinds[(start + 2 * pulses + k) % (2 * lines)] = 1
    return kinds


def video_levels(sig, count, rate):
    """Level 0 (sync) .. 0.3 (blank) .. 1 (white), and chroma on the porch."""
    line_rate, lines, _, _, chroma, _ = STANDARDS[sig.standard]
    line_us = 1e6 / line_rate
    t = sig.start_us + np.arange(count) / rate * 1e6 + sig.first_line * line_us
    frame_us = lines * line_us
    t_frame = np.mod(t, frame_us)
    line = (t_frame // line_us).astype(np.int64)
    in_line = t_frame - line * line_us
    half = (t_frame // (line_us / 2)).astype(np.int64)
    in_half = t_frame - half * line_us / 2
    kinds = half_line_kinds(lines)[half]
    blank = np.zeros(lines, dtype=bool)
    if not sig.field_sync:
        kinds[:] = 0
    elif lines == 625:
        blank[:25] = True
        blank[310:335] = True
        blank[622:] = True
    else:
        blank[:21] = True
        blank[262:283] = True
    level = np.full(count, 0.3)
    first_us, last_us = ACTIVE_US[lines]
    active = (~blank[line]) & (in_line >= first_us) & (in_line < last_us)
    pos = (in_line - first_us) / (last_us - first_us)
    if sig.video == "ramp":
        luma = pos
    elif sig.video == "flat":
        luma = np.full(count, sig.luma)
    elif sig.video == "bars":
        bar = np.array(BARS)[np.clip((pos * len(BARS)).astype(np.int64), 0, len(BARS) - 1)]
        luma = bar[:, 0]
        if chroma > 0:
            luma = luma + bar[:, 1] * np.sin(2 * np.pi * chroma * t * 1e-6 + np.radians(bar[:, 2]))
    else:
        luma = np.where(np.mod(line, 2) == 0, pos, 1 - pos)
    level[active] = 0.3 + 0.7 * luma[active]
    sync = (kinds == 0) & (half % 2 == 0) & (in_line < SYNC_US)
    sync |= (kinds == 1) & (in_half < EQUALIZE_US)
    sync |= (kinds == 2) & (in_half < line_us / 2 - SERRATION_US)
    level[sync] = 0.0
    taps = int(round(EDGE_US * 1e-6 * rate)) | 1
    edge = np.hanning(taps + 2)[1:-1]
    level = np.convolve(level, edge / edge.sum(), mode="same")
    if sig.burst and chroma > 0:
        start, length = BURST_US[lines]
        burst = (~blank[line] | (line > 8)) & (in_line >= start) & (in_line < start + length)
        window = np.where(burst, np.sin(np.pi * np.clip((in_line - start) / length, 0, 1)) ** 0.25, 0)
        swing = np.where(np.mod(line, 2) == 0, 0.75, -0.75) * np.pi
        level = level + 0.15 * window * np.sin(2 * np.pi * chroma * t * 1e-6 + swing)
    first = np.flatnonzero(np.diff(np.floor(t / line_us)) > 0) + 1
    return level, first


def synthesize(sig, count, rate=ADC_RATE_HZ):
    """Complex baseband at rate, scaled to ADC codes, imbalance on Q."""
    rng = np.random.default_rng(sig.seed)
    line_rate, lines, picture_hz, positive, _, vestige = STANDARDS[sig.standard]
    level, starts = video_levels(sig, count, rate)
    if positive:
        envelope = sig.sync_carrier + (1.0 - sig.sync_carrier) * level
    else:
        envelope = 1.0 - 0.875 * level
    t = np.arange(count) / rate
    picture_hz = picture_hz + sig.carrier_error_hz
    size = 1 << int(np.ceil(np.log2(count)))
    spectrum = np.fft.fft(envelope, size)
    freq = np.fft.fftfreq(size, 1 / rate)
    keep = np.clip((freq + vestige + 0.5e6) / 1.0e6, 0, 1)
    keep *= np.clip((6.0e6 - freq) / 0.5e6, 0, 1)
    vsb = np.fft.ifft(spectrum * keep)[:count]
    channel = vsb * np.exp(1j * (2 * np.pi * picture_hz * t + 0.7))
    sound = DEFAULT_SOUND[sig.standard] if sig.sound is None else sig.sound
    for entry in sound:
        spacing, level_db = entry[0], entry[1]
        deviation = entry[2] if len(entry) > 2 else 0.0
        tone = entry[3] if len(entry) > 3 else 1000.0
        phase0 = entry[4] if len(entry) > 4 else 1.3
        depth = entry[5] if len(entry) > 5 else 0.0
        tone_phase = entry[6] if len(entry) > 6 else 0.0
        amplitude = 10 ** (level_db / 20)
        arg = 2 * np.pi * (picture_hz + spacing) * t + phase0
        if deviation:
            arg = arg + deviation / tone * np.sin(2 * np.pi * tone * t)
        if depth:
            amplitude = amplitude * (1 + depth * np.sin(2 * np.pi * tone * t + tone_phase))
        channel = channel + amplitude * np.exp(1j * arg)
    peak = 2047 * 10 ** (sig.level_dbfs / 20)
    channel = channel * peak
    gain = 10 ** (sig.gain_error_db / 20)
    phase = np.radians(sig.phase_error_deg)
    in_phase = channel.real + sig.dc[0] + rng.normal(0, sig.noise_rms, count)
    quadrature = gain * (channel.imag * np.cos(phase) + channel.real * np.sin(phase))
    quadrature = quadrature + sig.dc[1] + rng.normal(0, sig.noise_rms, count)
    i_code = np.clip(np.floor(in_phase + 0.5), -2048, 2047).astype(np.int64)
    q_code = np.clip(np.floor(quadrature + 0.5), -2048, 2047).astype(np.int64)
    return i_code, q_code, starts


def true_weight(sig):
    """Weight w that cancels the Q-path imbalance in y = x + w conj(x)."""
    gain = 10 ** (sig.gain_error_db / 20)
    phase = np.radians(sig.phase_error_deg)
    # x = mu s + nu conj(s)
    mu = (1 + gain * np.exp(1j * phase)) / 2
    nu = (1 - gain * np.exp(-1j * phase)) / 2
    return -nu / np.conj(mu)
