#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_tip.py
# Flat sync tip and porch against the training window
# ----------------------------------------------------------------------------
import argparse
import dataclasses
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

from atvd_model import frontend as fe   # noqa: E402
import stimulus as st                    # noqa: E402
import tv_signal as tv                   # noqa: E402

# A sample is flat when its carrier lies within these limits of the training
# level, which is the sync tip, or the blanking level for L.
LEVEL_TOLERANCE = 0.02
PHASE_TOLERANCE = 2.0          # degrees
RUN_MIN         = 8            # shorter runs are ringing, not a pulse or porch
SCAN_FIRST      = -12
SCAN_LAST       = 480
PORCH_SEARCH    = 20           # L: the porch run starts after the sync tip

KIND_NORMAL     = 0
KIND_EQUALIZING = 1
KIND_BROAD      = 2
KIND_NONE       = 3
KIND_NAMES      = ("normal", "equalizing", "broad", "no flat run")


# ----------------------------------------------------------------------------
# Flat ranges
# ----------------------------------------------------------------------------
def derotated(slot_i, slot_q, standard):
    omega = 2 * np.pi * fe.PICTURE_OFFSET_HZ[fe.standard_code(standard)] / fe.SLOT_RATE_HZ
    z = np.asarray(slot_i, dtype=float) + 1j * np.asarray(slot_q, dtype=float)
    return z * np.exp(-1j * omega * np.arange(len(z)))


def training_reference(z, starts, standard):
    """Median over the lines of the mean carrier in the middle of the
    training part.  Most lines carry a line sync, so the median is theirs."""
    middle = np.arange(90, 120) if fe.positive_modulation(standard) else np.arange(20, 40)
    means = np.array([np.mean(z[s + middle]) for s in starts if s + middle[-1] < len(z)])
    return np.median(means.real) + 1j * np.median(means.imag)


def flat_run(z, start, reference, standard):
    """(first, last) position of the first flat run of at least RUN_MIN
    samples on the line starting at slot start, or None."""
    segment = np.zeros(SCAN_LAST - SCAN_FIRST + 1, dtype=complex)
    part = z[max(0, start + SCAN_FIRST):start + SCAN_LAST + 1]
    offset = max(0, -(start + SCAN_FIRST))
    segment[offset:offset + len(part)] = part
    segment = segment / reference
    level = np.abs(np.abs(segment) - 1.0) <= LEVEL_TOLERANCE
    phase = np.abs(np.degrees(np.angle(segment))) <= PHASE_TOLERANCE
    flat = level & phase
    position = PORCH_SEARCH if fe.positive_modulation(standard) else SCAN_FIRST
    while position <= SCAN_LAST:
        if flat[position - SCAN_FIRST]:
            end = position
            while end + 1 <= SCAN_LAST and flat[end + 1 - SCAN_FIRST]:
                end += 1
            if end - position + 1 >= RUN_MIN:
                return position, end
            position = end
        position += 1
    return None


def pulse_kind(run, standard):
    """Line type from its flat run.  The tip of an equalizing pulse ends
    near 23 and that of a line sync near 54, while a broad pulse stays flat
    past 64 (4.7 us plus the edge).  For L the porch starts near 34 after an
    equalizing pulse, near 72 after a line sync and only at the serration
    after a broad pulse."""
    if run is None:
        return KIND_NONE
    if fe.positive_modulation(standard):
        return KIND_EQUALIZING if run[0] < 50 else KIND_NORMAL if run[0] < 150 else KIND_BROAD
    return KIND_EQUALIZING if run[1] < 40 else KIND_NORMAL if run[1] < 64 else KIND_BROAD


def crossing(level, positions, threshold, rising):
    """Interpolated position where level first crosses threshold."""
    above = level >= threshold if rising else level < threshold
    hits = np.flatnonzero(above[1:] & ~above[:-1]) + 1
    if not len(hits):
        return None
    k = hits[0]
    return positions[k - 1] + (threshold - level[k - 1]) / (level[k] - level[k - 1])


def edge_points(z, start, reference, standard):
    """50% points of a line sync: leading and trailing edge, or for L the
    end of the sync and the step into the active line (None without one)."""
    positions = np.arange(-15, 200)
    level = np.abs(z[start + positions] / reference)
    at = dict(zip(positions.tolist(), level))
    if fe.positive_modulation(standard):
        window = (positions > 40) & (positions < 80)
        first = crossing(level[window], positions[window], 0.5 * (at[30] + 1.0), True)
        window = positions > 120
        step = at[160] > 1.1
        second = crossing(level[window], positions[window], 0.5 * (1.0 + at[160]), True) if step else None
        return first, second
    middle = 0.5 * (1.0 + at[100])
    window = positions < 20
    first = crossing(level[window], positions[window], middle, True)
    window = (positions > 30) & (positions < 90)
    return first, crossing(level[window], positions[window], middle, False)


def line_table(z, flags, standard):
    """(first, last, kind) for every line start flag.  z is the derotated
    slot stream of the same signal without sound, noise, imbalance or DC."""
    starts = np.flatnonzero(flags[:, fe.FLAG_LINE_START])
    reference = training_reference(z, starts, standard)
    table = []
    for start in starts:
        run = flat_run(z, start, reference, standard)
        first, last = run if run is not None else (1, 0)
        table.append((first, last, pulse_kind(run, standard)))
    return table


# ----------------------------------------------------------------------------
# Model run per standard
# ----------------------------------------------------------------------------
STANDARD_NAMES = (("B/G", "bg"), ("D/K", "dk"), ("I", "i"), ("L", "l"), ("M/N", "mn"))
LOCK_LINES_BEFORE = 33
RUN_LINES         = 66


def front_end(adc_i, adc_q):
    dc_i, dc_q = fe.dc_remove(adc_i, adc_q)
    iq_i, iq_q = fe.iq_correct(dc_i, dc_q)
    h1_i, h1_q = fe.halfband_dec(iq_i, iq_q)
    return fe.halfband_dec(h1_i, h1_q)


def standard_ranges(name, video, phases):
    """Flat ranges of every detected line for runs across both vertical
    intervals, at several phases of the line edge against the slot grid.
    Returns {kind: [(first, last), ...]}, the window positions seen and
    the 50% points of the line syncs."""
    spec = st.STANDARDS[name]
    code = spec.code
    field_lines = (spec.lines - 3, spec.lines // 2 - 3) if spec.lines == 625 else (0, spec.lines // 2)
    ranges = {kind: [] for kind in range(4)}
    windows = {kind: [] for kind in range(4)}
    edges = []
    for field_line in field_lines:
        for phase in range(phases):
            settings = st.Settings(standard=name, samples=RUN_LINES * spec.line_samples,
                                   start_line=(field_line - LOCK_LINES_BEFORE) % spec.lines,
                                   start_sample=phase, video=video, carrier_error_hz=0.0, seed=31 + phase)
            real = st.synthesize(settings)
            clean = st.synthesize(st.Settings(**{**settings.__dict__, "sound": [], "noise_rms": 0.0}))
            slot_i, slot_q = front_end(real.i, real.q)
            flags, lock = fe.sync_detect(slot_i, slot_q, code)
            z = derotated(*front_end(clean.i, clean.q), code)
            table = line_table(z, flags, code)
            starts = np.flatnonzero(flags[:, fe.FLAG_LINE_START])
            window = flags[:, fe.FLAG_WINDOW]
            reference = training_reference(z, starts, code)
            for start, (first, last, kind) in zip(starts, table):
                if not lock[start]:
                    continue
                ranges[kind].append((first, last))
                if kind == KIND_NORMAL and start + 200 < len(z):
                    edges.append(edge_points(z, start, reference, code))
                seen = np.flatnonzero(window[start:start + fe.LINE_SAMPLES[code]])
                if len(seen):
                    windows[kind].append((int(seen[0]), int(seen[-1]), (first, last)))
    return ranges, windows, edges


# ----------------------------------------------------------------------------
# Margins: short sync pulses and line timing that drifts against the slots
# ----------------------------------------------------------------------------
MARGIN_LINES = 60


def window_overrun(slot_i, slot_q, z, code):
    """Flat ends of the line syncs and how far each window runs past its
    line's flat end."""
    flags, lock = fe.sync_detect(slot_i, slot_q, code)
    table = line_table(z, flags, code)
    starts = np.flatnonzero(flags[:, fe.FLAG_LINE_START])
    ends = []
    overrun = []
    for start, (first, last, kind) in zip(starts, table):
        seen = np.flatnonzero(flags[start:start + fe.LINE_SAMPLES[code], fe.FLAG_WINDOW])
        if lock[start] and kind == KIND_NORMAL and len(seen):
            ends.append(last)
            overrun.append(max(int(seen[-1]) - last, first - int(seen[0])))
    return ends, overrun


def short_sync(name, width):
    spec = dataclasses.replace(st.STANDARDS[name], hsync_us=width)
    saved = st.STANDARDS[name]
    st.STANDARDS[name] = spec
    try:
        settings = st.Settings(standard=name, samples=MARGIN_LINES * spec.line_samples, start_line=100,
                               video="flat", carrier_error_hz=0.0, seed=41)
        real = st.synthesize(settings)
        clean = st.synthesize(st.Settings(**{**settings.__dict__, "sound": [], "noise_rms": 0.0}))
    finally:
        st.STANDARDS[name] = saved
    return window_overrun(*front_end(real.i, real.q), derotated(*front_end(clean.i, clean.q), spec.code),
                          spec.code)


def drifting_lines(code, ppm):
    """The unit-test signal with its line rate moved by ppm, so that the
    edge walks across the slot grid and the flywheel follows it."""
    saved = tv.STANDARDS[code]
    tv.STANDARDS[code] = (saved[0] * (1.0 + ppm * 1e-6),) + saved[1:]
    try:
        samples = 3 * MARGIN_LINES * 3456
        real = tv.synthesize(tv.Signal(standard=code, seed=43, first_line=100), samples)
        clean = tv.synthesize(tv.Signal(standard=code, seed=43, first_line=100, sound=[], noise_rms=0.0), samples)
    finally:
        tv.STANDARDS[code] = saved
    return window_overrun(*front_end(real[0], real[1]), derotated(*front_end(clean[0], clean[1]), code), code)


MARGIN_CASES = (
    ("B/G, sync 4.5 us", lambda: short_sync("bg", 4.5)),
    ("M/N, sync 4.6 us", lambda: short_sync("mn", 4.6)),
    ("B/G, line timing +300 ppm", lambda: drifting_lines(0, 300.0)),
    ("B/G, line timing -300 ppm", lambda: drifting_lines(0, -300.0)),
)


def summary(runs):
    """Flat in every line, then in any line."""
    return max(r[0] for r in runs), min(r[1] for r in runs), min(r[0] for r in runs), max(r[1] for r in runs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phases", type=int, default=4, help="edge phases against the slot grid, in ADC samples")
    parser.add_argument("--check", action="store_true", help="fail when a window sample lies off the flat run")
    args = parser.parse_args()
    print(f"flat: level within {100 * LEVEL_TOLERANCE:.0f} %, phase within {PHASE_TOLERANCE:.0f} degrees")
    print(f"training window positions {fe.TRAIN_START} to {fe.TRAIN_START + fe.TRAIN_LENGTH - 1}, "
          f"L {fe.TRAIN_START_L} to {fe.TRAIN_START_L + fe.TRAIN_LENGTH - 1}")
    print("%-5s %-11s %6s %13s %13s %9s %13s" % ("std", "line", "lines", "flat (all)", "flat (any)",
                                                 "windows", "window span"))
    misses = 0
    for label, name in STANDARD_NAMES:
        video = "bars" if st.STANDARDS[name].positive else "flat"
        ranges, windows, edges = standard_ranges(name, video, args.phases)
        if not windows[KIND_NORMAL]:
            print(f"{label}: no window on a line sync")
            misses += 1
        for kind in range(4):
            found = ranges[kind]
            if not found:
                continue
            flat = summary(found) if kind != KIND_NONE else None
            spans = windows[kind]
            span = (min(w[0] for w in spans), max(w[1] for w in spans)) if spans else None
            bad = sum(1 for first, last, run in spans if first < run[0] or last > run[1])
            misses += bad
            print("%-5s %-11s %6d %13s %13s %9d %13s%s" % (
                label, KIND_NAMES[kind], len(found),
                "-" if flat is None else f"{flat[0]} to {flat[1]}",
                "-" if flat is None else f"{flat[2]} to {flat[3]}",
                len(spans), "-" if span is None else f"{span[0]} to {span[1]}",
                f"  {bad} OFF FLAT" if bad else ""))
        for number, label_edge in enumerate(("sync end" if st.STANDARDS[name].positive else "leading edge",
                                             "active step" if st.STANDARDS[name].positive else "trailing edge")):
            points = [e[number] for e in edges if e[number] is not None]
            if points:
                print("%-5s %-13s 50%% point %.1f to %.1f over %d lines" % (
                    label, label_edge, min(points), max(points), len(points)))
    print("%-27s %6s %13s %14s" % ("margin case", "lines", "flat end", "least margin"))
    for label, run in MARGIN_CASES:
        ends, overrun = run()
        bad = sum(1 for value in overrun if value > 0)
        misses += bad + (not overrun)
        print("%-27s %6d %13s %14s%s" % (label, len(ends), f"{min(ends)} to {max(ends)}" if ends else "-",
                                         f"{-max(overrun)}" if overrun else "-", f"  {bad} OFF FLAT" if bad else ""))
    print(f"flat_tip: {misses} misses")
    return 1 if args.check and misses else 0


if __name__ == "__main__":
    sys.exit(main())
