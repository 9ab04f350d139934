# ----------------------------------------------------------------------------
# tv_signal.py
# Zero-IF TV test signals for the video unit tests
# ----------------------------------------------------------------------------
"""Synthesizes the 13.5 Msps slot stream of one TV channel centred on DC,
with the sync flags that the sync detector would give."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from atvd_model import carrier, frontend  # noqa: E402

RATE = carrier.SLOT_RATE_HZ

# ----------------------------------------------------------------------------
# Line timing (samples at 13.5 Msps)
# ----------------------------------------------------------------------------
SYNC_SAMPLES     = 63
ACTIVE_START     = 162
FRONT_PORCH      = 22
EDGE_SAMPLES     = 3
WINDOW_LENGTH    = frontend.TRAIN_LENGTH
WINDOW_TIP_START = 8
WINDOW_PORCH     = 72

# ----------------------------------------------------------------------------
# Channel layout per standard: vestige, video bandwidth, sound carriers
# (offset from the picture carrier, amplitude relative to sync tip, kind)
# ----------------------------------------------------------------------------
CHANNEL = {
    carrier.STANDARD_BG: (0.75e6, 5.0e6, ((5.5e6, 0.20, "fm"), (5.7421875e6, 0.06, "fm"))),
    carrier.STANDARD_DK: (1.25e6, 6.0e6, ((6.5e6, 0.20, "fm"), (6.2578125e6, 0.06, "fm"))),
    carrier.STANDARD_I:  (1.25e6, 5.5e6, ((6.0e6, 0.16, "fm"),)),
    carrier.STANDARD_L:  (1.25e6, 6.0e6, ((6.5e6, 0.16, "am"),)),
    carrier.STANDARD_MN: (0.75e6, 4.2e6, ((4.5e6, 0.20, "fm"),)),
}


def video_line(samples, number, rng):
    """One line of CVBS, blanking 0, sync tip -0.3, white 0.7."""
    line = np.zeros(samples)
    edge = 0.5 - 0.5 * np.cos(np.pi * (np.arange(EDGE_SAMPLES) + 0.5) / EDGE_SAMPLES)
    line[:SYNC_SAMPLES] = -0.3
    line[SYNC_SAMPLES:SYNC_SAMPLES + EDGE_SAMPLES] = -0.3 + 0.3 * edge
    active = np.arange(ACTIVE_START, samples - FRONT_PORCH)
    phase = (active - ACTIVE_START) / len(active)
    luma = 0.7 * ((phase * 6 + number * 0.05) % 1.0)
    chroma = 0.15 * np.sin(2 * np.pi * 4.43361875e6 / RATE * active + number)
    line[active] = np.clip(luma + chroma * (phase > 0.5), -0.2, 0.8)
    line[active[-1] - EDGE_SAMPLES:active[-1]] *= edge[::-1]
    return line


def envelope(video, standard):
    if standard == carrier.STANDARD_L:
        return 0.3 + video
    return 0.75 - video * (0.25 / 0.3)


def vsb(signal, vestige, bandwidth):
    spectrum = np.fft.fft(signal)
    freq = np.fft.fftfreq(len(signal), 1 / RATE)
    mask = np.ones(len(signal))
    low = freq < -vestige
    mask[low] = np.clip(1 - (-vestige - freq[low]) / 0.5e6, 0, 1)
    high = freq > bandwidth
    mask[high] = np.clip(1 - (freq[high] - bandwidth) / 0.3e6, 0, 1)
    return np.fft.ifft(spectrum * mask)


def make(standard, lines, offset_hz=0.0, level=8192.0, noise=4.0, seed=1, skip_every=0,
         start=300, sound=True, jump=None):
    """Returns slot_i, slot_q (int arrays), window, line_start (0/1 arrays).

    jump = (sample, hz) adds a carrier step part way through."""
    rng = np.random.default_rng(seed)
    samples = carrier.LINE_SAMPLES[standard]
    vestige, bandwidth, sounds = CHANNEL[standard]
    total = lines * samples
    video = np.concatenate([video_line(samples, k, rng) for k in range(lines)])
    base = envelope(video, standard).astype(complex)
    base = vsb(base, vestige, bandwidth)

    time = np.arange(total) / RATE
    if sound:
        for offset, amplitude, kind in sounds:
            tone = np.sin(2 * np.pi * 1e3 * time)
            if kind == "fm":
                phase = 2 * np.pi * offset * time + 30.0 * (1 - np.cos(2 * np.pi * 1e3 * time))
                base = base + amplitude * np.exp(1j * phase)
            else:
                base = base + amplitude * (1 + 0.5 * tone) * np.exp(2j * np.pi * offset * time)

    frequency = carrier.PICTURE_OFFSET_HZ[standard] + offset_hz + np.zeros(total)
    if jump is not None:
        frequency[jump[0]:] += jump[1]
    rotation = np.exp(1j * (2 * np.pi * np.cumsum(frequency) / RATE + rng.uniform(0, 2 * np.pi)))
    signal = level * base * rotation
    signal = signal + noise * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    slot_i = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    slot_q = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)

    position = np.arange(total) % samples
    line_number = np.arange(total) // samples
    first = WINDOW_PORCH if standard == carrier.STANDARD_L else WINDOW_TIP_START
    window = ((position >= first) & (position < first + WINDOW_LENGTH)).astype(np.int64)
    if skip_every:
        window[line_number % skip_every == skip_every - 1] = 0
    line_start = (position == 0).astype(np.int64)
    return (slot_i[start:], slot_q[start:], window[start:], line_start[start:])
