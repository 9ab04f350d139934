# ----------------------------------------------------------------------------
# stimulus.py
# Zero-IF analog TV test signal at the ADC
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field, replace

import numpy as np

ADC_RATE_HZ = 54.0e6
ADC_FULL    = 2047
ADC_MIN     = -2048


# ----------------------------------------------------------------------------
# Standards
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Standard:
    name:            str
    code:            int
    video_hz:        float
    vestige_hz:      float
    sound_hz:        tuple
    sound_db:        tuple
    lines:           int   = 625
    line_rate_hz:    float = 15625.0
    channel_hz:      float = 8.0e6
    positive:        bool  = False
    hsync_us:        float = 4.7
    equalizing_us:   float = 2.35
    serration_us:    float = 4.7
    active_start_us: float = 10.5
    active_end_us:   float = 62.5
    blank_lines:     int   = 25
    vertical_pulses: int   = 5

    @property
    def line_samples(self):
        return int(round(ADC_RATE_HZ / self.line_rate_hz))

    @property
    def picture_offset_hz(self):
        # Picture carrier lies 1.25 MHz above the lower channel edge
        return 1.25e6 - self.channel_hz / 2


# Sound levels are relative to the picture carrier at the sync tip
STANDARDS = {
    "bg": Standard("B/G", 0, video_hz=5.0e6, vestige_hz=0.75e6,
                   sound_hz=(5.5e6, 5.7421875e6), sound_db=(-13.0, -20.0)),
    "dk": Standard("D/K", 1, video_hz=6.0e6, vestige_hz=0.75e6,
                   sound_hz=(6.5e6, 6.2578125e6), sound_db=(-13.0, -20.0)),
    "i":  Standard("I", 2, video_hz=5.5e6, vestige_hz=1.25e6,
                   sound_hz=(6.0e6, 6.552e6), sound_db=(-10.0, -20.0)),
    "l":  Standard("L", 3, video_hz=6.0e6, vestige_hz=1.25e6,
                   sound_hz=(6.5e6,), sound_db=(-10.0,), positive=True),
    "mn": Standard("M/N", 4, video_hz=4.2e6, vestige_hz=0.75e6,
                   sound_hz=(4.5e6, 4.724212e6), sound_db=(-13.0, -20.0),
                   lines=525, line_rate_hz=4.5e6 / 286, channel_hz=6.0e6,
                   equalizing_us=2.3, active_start_us=9.4, active_end_us=62.0,
                   blank_lines=21, vertical_pulses=6),
}


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# FM carriers use the deviation, the AM carrier of L the depth
@dataclass
class Sound:
    tone_hz:      float = 1000.0
    deviation_hz: float = 25.0e3
    depth:        float = 0.5
    level_db:     float = None
    offset_hz:    float = None


@dataclass
class Settings:
    standard:          str   = "bg"
    samples:           int   = 23478
    start_line:        int   = 30
    start_sample:      int   = 0
    video:             str   = "ramp"
    level_dbfs:        float = -6.0
    carrier_error_hz:  float = 2000.0
    carrier_phase:     float = 0.7
    sound:             list  = field(default_factory=lambda: [Sound(), Sound(tone_hz=3000.0)])
    gain_error_db:     float = 0.0
    phase_error_deg:   float = 0.0
    dc_i:              float = 0.0
    dc_q:              float = 0.0
    dc_step_sample:    int   = -1
    dc_step_i:         float = 0.0
    dc_step_q:         float = 0.0
    noise_rms:         float = 1.0
    overrange_start:   int   = -1
    overrange_samples: int   = 0
    overrange_gain:    float = 1.0
    step_sample:       int   = -1
    step_db:           float = 0.0
    seed:              int   = 1


@dataclass
class Stimulus:
    i:          np.ndarray
    q:          np.ndarray
    ovr:        np.ndarray
    settings:   Settings
    image:      complex
    line_start: np.ndarray


# ----------------------------------------------------------------------------
# Video level
# ----------------------------------------------------------------------------
# Levels are fractions of peak white above the sync tip
SYNC_LEVEL  = 0.0
BLANK_LEVEL = 0.3
WHITE_LEVEL = 1.0


def half_line_kinds(standard):
    """Kind of each half-line of a frame: 0 normal, 1 equalizing, 2 broad."""
    halves = 2 * standard.lines
    kinds = np.zeros(halves, dtype=np.int8)
    pulses = standard.vertical_pulses
    if standard.lines == 625:
        field_starts = (2 * 622 + 1, 2 * 622 + 1 + standard.lines)
    else:
        field_starts = (0, standard.lines)
    for start in field_starts:
        for k in range(pulses):
            kinds[(start + k) % halves] = 1
            kinds[(start + pulses + k) % halves] = 2
            kinds[(start + 2 * pulses + k) % halves] = 1
    return kinds


def blank_line_mask(standard):
    mask = np.zeros(standard.lines, dtype=bool)
    if standard.lines == 625:
        first = (0, 310)
        mask[622:] = True
    else:
        first = (0, 262)
    for start in first:
        mask[start:start + standard.blank_lines] = True
    return mask


def picture(kind, line, position):
    """Luminance in 0..1 for active-line position 0..1."""
    if kind == "ramp":
        return position
    if kind == "bars":
        steps = np.array([1.0, 0.89, 0.70, 0.59, 0.41, 0.30, 0.11, 0.0])
        return steps[np.minimum((position * 8).astype(int), 7)]
    if kind == "flat":
        return np.full(position.shape, 0.5)
    if kind == "mixed":
        ramp = position
        bars = picture("bars", line, position)
        pulse = np.where(np.abs(position - 0.5) < 0.02, 1.0, 0.2)
        choice = line % 3
        return np.where(choice == 0, ramp, np.where(choice == 1, bars, pulse))
    raise ValueError(f"unknown video pattern {kind}")


def video_level(standard, settings, count):
    """Video level per ADC sample and the first sample of every line."""
    line_samples = standard.line_samples
    half_samples = line_samples / 2
    frame_samples = line_samples * standard.lines
    absolute = (settings.start_line * line_samples + settings.start_sample
                + np.arange(count, dtype=np.int64))
    frame_position = absolute % frame_samples
    line = frame_position // line_samples
    in_line = (frame_position % line_samples) / ADC_RATE_HZ * 1e6
    half = (frame_position // half_samples).astype(np.int64)
    in_half = (frame_position - half * half_samples) / ADC_RATE_HZ * 1e6
    half_period_us = half_samples / ADC_RATE_HZ * 1e6

    kinds = half_line_kinds(standard)[half]
    blank = blank_line_mask(standard)[line]

    level = np.full(count, BLANK_LEVEL)
    active = ((~blank) & (in_line >= standard.active_start_us)
              & (in_line < standard.active_end_us))
    position = ((in_line - standard.active_start_us)
                / (standard.active_end_us - standard.active_start_us))
    luminance = picture(settings.video, line, np.clip(position, 0.0, 0.999))
    level[active] = BLANK_LEVEL + (WHITE_LEVEL - BLANK_LEVEL) * luminance[active]

    normal_sync = (kinds == 0) & (half % 2 == 0) & (in_line < standard.hsync_us)
    equalizing = (kinds == 1) & (in_half < standard.equalizing_us)
    broad = (kinds == 2) & (in_half < half_period_us - standard.serration_us)
    level[normal_sync | equalizing | broad] = SYNC_LEVEL

    # Sync and video edges take about 200 ns
    edge = np.hanning(13)
    level = np.convolve(level, edge / edge.sum(), mode="same")

    line_start = np.flatnonzero(frame_position % line_samples == 0)
    return level, line_start


# ----------------------------------------------------------------------------
# Modulation
# ----------------------------------------------------------------------------
def band_filter(signal, low_hz, high_hz, taps=511):
    """Complex FIR passing low_hz..high_hz, applied by FFT with zero phase."""
    n = np.arange(taps) - (taps - 1) / 2
    width = (high_hz - low_hz) / ADC_RATE_HZ
    centre = (high_hz + low_hz) / 2 / ADC_RATE_HZ
    kernel = width * np.sinc(width * n) * np.exp(2j * np.pi * centre * n)
    kernel = kernel * np.kaiser(taps, 8.0)
    size = 1 << int(np.ceil(np.log2(len(signal) + taps)))
    spectrum = np.fft.fft(signal, size) * np.fft.fft(kernel, size)
    filtered = np.fft.ifft(spectrum)
    delay = (taps - 1) // 2
    return filtered[delay:delay + len(signal)]


def sound_carriers(standard, settings, time):
    total = np.zeros(len(time), dtype=complex)
    for index, sound in enumerate(settings.sound):
        if index >= len(standard.sound_hz) and sound.offset_hz is None:
            break
        offset = sound.offset_hz if sound.offset_hz is not None else standard.sound_hz[index]
        level_db = sound.level_db if sound.level_db is not None else standard.sound_db[index]
        amplitude = 10.0 ** (level_db / 20.0)
        frequency = standard.picture_offset_hz + settings.carrier_error_hz + offset
        carrier = 2 * np.pi * frequency * time
        tone = 2 * np.pi * sound.tone_hz * time
        if standard.positive:
            envelope = amplitude * (1.0 + sound.depth * np.sin(tone))
            total += envelope * np.exp(1j * carrier)
        else:
            swing = sound.deviation_hz / sound.tone_hz if sound.tone_hz > 0 else 0.0
            total += amplitude * np.exp(1j * (carrier - swing * np.cos(tone)))
    return total


def synthesize(settings):
    standard = STANDARDS[settings.standard]
    rng = np.random.default_rng(settings.seed)
    guard = 1024
    count = settings.samples + 2 * guard

    start = replace(settings, start_sample=settings.start_sample - guard)
    level, line_start = video_level(standard, start, count)
    time = (np.arange(count) - guard) / ADC_RATE_HZ

    # Negative modulation puts the sync tip at peak carrier, white at 12.5 %
    if standard.positive:
        envelope = 0.03 + 0.97 * level
    else:
        envelope = 1.0 - 0.875 * level
    vsb = band_filter(envelope.astype(complex), -standard.vestige_hz, standard.video_hz)
    picture_phase = (2 * np.pi * (standard.picture_offset_hz + settings.carrier_error_hz) * time
                     + settings.carrier_phase)
    channel = vsb * np.exp(1j * picture_phase) + sound_carriers(standard, settings, time)

    peak = ADC_FULL * 10.0 ** (settings.level_dbfs / 20.0)
    channel = channel * peak
    if settings.overrange_samples > 0:
        first = guard + settings.overrange_start
        channel[first:first + settings.overrange_samples] *= settings.overrange_gain
    if settings.step_sample >= 0:
        channel[guard + settings.step_sample:] *= 10.0 ** (settings.step_db / 20.0)

    # Q path carries the gain and phase error
    gain = 10.0 ** (settings.gain_error_db / 20.0)
    phase = np.radians(settings.phase_error_deg)
    in_phase = channel.real
    quadrature = gain * (channel.imag * np.cos(phase) + channel.real * np.sin(phase))
    # A corrector y + w conj(y) with w = -image cancels the mirror term
    direct = (1 + gain * np.exp(1j * phase)) / 2
    mirror = (1 - gain * np.exp(-1j * phase)) / 2
    image = mirror / np.conj(direct)

    in_phase = in_phase + settings.dc_i + rng.normal(0.0, settings.noise_rms, count)
    quadrature = quadrature + settings.dc_q + rng.normal(0.0, settings.noise_rms, count)
    if settings.dc_step_sample >= 0:
        in_phase[guard + settings.dc_step_sample:] += settings.dc_step_i
        quadrature[guard + settings.dc_step_sample:] += settings.dc_step_q

    keep = slice(guard, guard + settings.samples)
    i_code, i_over = quantize(in_phase[keep])
    q_code, q_over = quantize(quadrature[keep])
    starts = line_start[(line_start >= guard) & (line_start < guard + settings.samples)] - guard
    return Stimulus(i_code, q_code, (i_over | q_over).astype(np.int64), settings, image, starts)


def quantize(value):
    code = np.floor(value + 0.5)
    over = (code > ADC_FULL) | (code < ADC_MIN)
    return np.clip(code, ADC_MIN, ADC_FULL).astype(np.int64), over
