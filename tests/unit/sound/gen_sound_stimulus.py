#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_sound_stimulus.py
# Sound-path unit stimulus and expected frames
# ----------------------------------------------------------------------------
"""Writes one folder per case under the output directory:

  bb.hex        {q, i} per bb sample, 8 hex digits
  gap.hex       clk_dsp cycles from each sample to the next, 2 hex digits
                (case tight: every slot 8 cycles apart, the closest schedule)
  expected.hex  expected audio frames {ch2, ch1}, 8 hex digits
  config.txt    plusargs for the testbench

A case with a mid-run reset lists the frames of the samples before the
reset, then those of the samples after its release, because the sound path
must forget everything it took before the reset.

Usage: gen_sound_stimulus.py OUTPUT_DIR [CASE ...]
"""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from atvd_model import sound  # noqa: E402

SLOT_RATE_HZ = 13.5e6
FULL_SCALE   = 16376

# ----------------------------------------------------------------------------
# Cases: standard code, samples, carrier offsets (Hz), levels, tones (Hz),
# deviation (Hz) or AM depth, extra plusargs
# ----------------------------------------------------------------------------
CASES = {
    "bg":       (0, 72000, (5.5e6, 5.7421875e6), (0.22, 0.10), (15e3, 1e3), 50e3, "+no_underflow"),
    "dk":       (1, 72000, (6.5e6, 6.2578125e6), (0.22, 0.10), (15e3, 2e3), 50e3, "+no_underflow"),
    "i":        (2, 72000, (6.0e6,), (0.30,), (15e3,), 50e3, "+no_underflow"),
    "l":        (3, 72000, (6.5e6,), (0.30,), (1e3,), 0.8, "+no_underflow"),
    "mn":       (4, 72000, (4.5e6, 4.724212e6), (0.22, 0.10), (15e3, 1e3), 25e3, "+no_underflow"),
    "reserved": (6, 40000, (5.5e6, 5.7421875e6), (0.22, 0.10), (3e3, 1e3), 50e3, "+no_underflow"),
    "quiesce":  (0, 72000, (5.5e6, 5.7421875e6), (0.22, 0.10), (1e3, 5e3), 50e3,
                 "+quiesce_start=150000 +quiesce_cycles=30000"),
    "tight":    (0, 40000, (5.5e6, 5.7421875e6), (0.22, 0.10), (15e3, 1e3), 50e3, "+no_reads"),
    "overload": (0, 40000, (5.5e6, 5.7421875e6), (0.90, 0.90), (7e3, 11e3), 65e3, "+no_underflow"),
    "reset_dk": (1, 72000, (6.5e6, 6.2578125e6), (0.22, 0.10), (15e3, 2e3), 50e3, "+no_reads"),
    "reset_l":  (3, 72000, (6.5e6,), (0.30,), (1e3,), 0.8, "+no_reads"),
}

# Mid-run resets: reset asserted with sample first, released with sample last,
# which arrives in the first cycle after the release. No frame is read, so
# the trim stays at zero across the reset.
RESETS = {
    "reset_dk": (30011, 30048),
    "reset_l":  (36007, 36020),
}

CHROMA_HZ = {0: 4.43361875e6, 1: 4.43361875e6, 2: 4.43361875e6, 3: 4.40625e6,
             4: 3.579545e6, 6: 4.43361875e6}


def baseband(code, count, offsets, levels, tones, modulation, seed):
    rng = np.random.default_rng(seed)
    time = np.arange(count) / SLOT_RATE_HZ
    line = 64e-6
    sync = (np.mod(time, line) < 4.7e-6).astype(float)
    video = 0.5 + 0.4 * np.sin(2 * np.pi * 1.1e6 * time) * (1 - sync)
    picture = 0.45 * (1.0 - 0.7 * video * (1 - sync))
    signal = picture.astype(complex)
    signal += 0.05 * np.exp(1j * (2 * np.pi * CHROMA_HZ[code] * time + 0.3))
    for index, (offset, level, tone) in enumerate(zip(offsets, levels, tones)):
        carrier = 2 * np.pi * offset * time + 1.3 * index
        if code == sound.STANDARD_L:
            envelope = level * (1.0 + modulation * np.sin(2 * np.pi * tone * time))
            signal += envelope * np.exp(1j * carrier)
        else:
            swing = modulation / tone
            signal += level * np.exp(1j * (carrier - swing * np.cos(2 * np.pi * tone * time)))
    signal += (rng.normal(size=count) + 1j * rng.normal(size=count)) * 2e-4
    limit = 32767 / FULL_SCALE
    i = np.round(np.clip(signal.real, -limit, limit) * FULL_SCALE).astype(np.int64)
    q = np.round(np.clip(signal.imag, -limit, limit) * FULL_SCALE).astype(np.int64)
    return i, q


def slot_gaps(count, seed):
    """Slots at the nominal 115/13.5 cycle spacing with up to 2.5 cycles of
    jitter, never closer than 8 cycles."""
    rng = np.random.default_rng(seed)
    ideal = np.arange(count + 1) * (115.0 / 13.5) + rng.uniform(0.0, 2.5, size=count + 1)
    times = np.floor(ideal).astype(np.int64)
    for n in range(1, count + 1):
        times[n] = max(times[n], times[n - 1] + 8)
    return np.diff(times)


def write_case(directory, name):
    code, count, offsets, levels, tones, modulation, extra = CASES[name]
    seed = sum(map(ord, name))
    i, q = baseband(code, count, offsets, levels, tones, modulation, seed)
    if name in RESETS:
        first, last = RESETS[name]
        before = sound.sound_path(i[:first], q[:first], code)
        frames = before + sound.sound_path(i[last:], q[last:], code)
        extra = f"{extra} +reset_sample={last} +reset_lead={last - first} +frames_first={len(before)}"
    else:
        frames = sound.sound_path(i, q, code)

    if name == "tight":
        gaps = np.full(count, 8)
    else:
        gaps = slot_gaps(count, seed + 1)

    directory.mkdir(parents=True, exist_ok=True)
    header = "// Generated by tests/unit/sound/gen_sound_stimulus.py\n"
    with open(directory / "bb.hex", "w") as file:
        file.write(header)
        for a, b in zip(i.tolist(), q.tolist()):
            file.write(f"{b & 0xFFFF:04x}{a & 0xFFFF:04x}\n")
    with open(directory / "gap.hex", "w") as file:
        file.write(header)
        file.writelines(f"{g:02x}\n" for g in gaps.tolist())
    with open(directory / "expected.hex", "w") as file:
        file.write(header)
        for ch1, ch2 in frames:
            file.write(f"{ch2 & 0xFFFF:04x}{ch1 & 0xFFFF:04x}\n")
    plusargs = f"+standard={code} +samples={count} +frames={len(frames)} {extra}".strip()
    (directory / "config.txt").write_text(plusargs + "\n")
    print(f"{name}: {count} samples, {len(frames)} frames")


def main():
    output = pathlib.Path(sys.argv[1])
    names = sys.argv[2:] or list(CASES)
    for name in names:
        write_case(output / name, name)


if __name__ == "__main__":
    main()
