#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_carrier_model.py
# Carrier acquisition and lock of the reference model
# ----------------------------------------------------------------------------
"""Runs the carrier-loop model from several starting offsets, including
whole multiples of the line frequency, and after a carrier step of one line
frequency while locked.  Prints one row per case and fails when a case does
not lock, loses lock again, or settles off the carrier.

With --false-lock the lock-loss threshold is raised out of reach, so that
only the phase and integral terms act after a carrier step.  The run then
passes only when every step case settles a whole number of line frequencies
off the carrier with the window phase still near zero, which is the false
lock that the frequency detector exists to remove.

With --l-sound the front end and the carrier loop run together on a
continuous L signal at the ADC with its AM sound carrier, from a chip reset
with CONTROL = 0x0F30.  The sync detector must lock within 12 lines and stay
locked, and the carrier loop must acquire over full windows, lock within 40
lines of the sync lock, stay locked, end within 100 Hz and drop a false lock
after 8 windows, at every phase of the sound tone.

With --image the front end and the carrier loop run from a chip reset on a
continuous signal of every standard with its own sound carriers, tuner
offsets up to 3 kHz and an uncorrected I/Q imbalance of -1.0 dB and -5
degrees, once with LMS_ENABLE low (CONTROL = 0x0E00 plus the standard code)
and once with it high (0x0F00 plus the code).  SYNC_LOCK must come and stay
set, and the carrier loop must lock within 40 lines of SYNC_LOCK, stay
locked and end within 100 Hz.  Lines to lock and to a lost lock count from
SYNC_LOCK.  Each row also gives fd over the full windows of those 40 lines,
less the level window, read by a second run of the loop with CARRIER_ENABLE
low and the integrator preset to the carrier.  These readings are printed
and not judged, but a case without any fails.

With --offset the same run carries a constant ADC offset on I and Q and no
imbalance.  From the reset it takes D/K at (+121, +21) codes, B/G at
(-62, -163), (+100, -100) and (+200, -200), and a seeded draw of every
standard with 0.07 to 0.2 of the 1024-code peak carrier at any angle,
judged as --image.  A second group splices (+70, -70), (+100, -100) or
(+140, -140) into every standard's signal at a line start 60 lines in.
Its lock must come at least 30 lines ahead of the offset and hold to the
end of 140 lines within 100 Hz.

With --pull-in the same run goes across the pull-in range, judged as
--image: B/G with the image and LMS_ENABLE low from -100 to +100 kHz,
B/G without imbalance and LMS_ENABLE high from -80 to -100 kHz, on a flat
picture and on colour bars with field sync, and a
seeded draw of every standard within 100 kHz, each case either with the
image and LMS_ENABLE low or without imbalance and LMS_ENABLE high.

With --l-bars the front end runs from a chip reset with every enable on
over both vertical intervals of a frame, from 22 lines ahead of the first
to 30 lines after the second field's picture returns.  L carries colour
bars from white, a ramp from black or flat grey, and B/G and M/N carry the
bars.  SYNC_LOCK must come within 12 lines and stay set to the end.  Each
row gives the lines where it fell and returned and every move of the line
start by 2 samples or more after the first lock."""

import argparse
import importlib.util
import pathlib
import sys
from collections import namedtuple
from multiprocessing import Pool

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / "model"))

import tv_signal  # noqa: E402
from atvd_model import carrier, chain, frontend  # noqa: E402

# ADC-rate signal of the front-end tests, under its own name
_spec = importlib.util.spec_from_file_location("adc_signal", HERE.parent / "frontend" / "tv_signal.py")
adc_signal = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(adc_signal)

# ----------------------------------------------------------------------------
# Cases: name, standard, offset (Hz), step (line, Hz) or None
# ----------------------------------------------------------------------------
LINE_HZ = 15625.0
CASES = (
    ("zero",             carrier.STANDARD_BG, 0.0,           None),
    ("3 kHz",            carrier.STANDARD_BG, 3000.0,        None),
    ("-5 kHz",           carrier.STANDARD_DK, -5000.0,       None),
    ("+1 line",          carrier.STANDARD_BG, LINE_HZ,       None),
    ("-1 line",          carrier.STANDARD_I,  -LINE_HZ,      None),
    ("+3 lines",         carrier.STANDARD_BG, 3 * LINE_HZ,   None),
    ("-4 lines",         carrier.STANDARD_DK, -4 * LINE_HZ,  None),
    ("+2 lines, L",      carrier.STANDARD_L,  2 * LINE_HZ,   None),
    ("+1 line, M/N",     carrier.STANDARD_MN, 15734.0,       None),
    ("step +1 line",     carrier.STANDARD_BG, 0.0,           (40, LINE_HZ)),
    ("step -2 lines",    carrier.STANDARD_BG, 1000.0,        (40, -2 * LINE_HZ)),
)
LINES            = 110
LOCK_LIMIT_LINES = 40                  # lock within this many lines of the start or step
FREQ_TOLERANCE   = 100.0               # Hz, loop frequency against the carrier at the end
PHASE_TOLERANCE  = 3.0                 # degrees, mean window phase over the last line


def run(name, standard, offset, step):
    samples = carrier.LINE_SAMPLES[standard]
    jump = None if step is None else (step[0] * samples, step[1])
    slot_i, slot_q, window, line_start = tv_signal.make(standard, LINES, offset, seed=17, skip_every=9,
                                                        jump=jump)
    result = carrier.carrier_loop(slot_i, slot_q, window, line_start, standard)
    lock = result["lock"]
    start = 0 if step is None else step[0] * samples

    # first lock after the start or step, and no loss after it
    after = np.nonzero(lock[start:] == carrier.MODE_TRACK)[0]
    if step is not None:
        lost = np.nonzero(lock[start:] == carrier.MODE_ACQUIRE)[0]
        after = after[after > lost[0]] if len(lost) else after[:0]
    locked_at = (start + after[0]) if len(after) else None
    stable = locked_at is not None and bool(np.all(lock[locked_at:] == carrier.MODE_TRACK))

    final_offset = offset + (0.0 if step is None else step[1])
    error_hz = carrier.integ_to_hz(int(result["integ"][-1])) - final_offset
    last = slice(len(window) - samples, len(window))
    inside = window[last] == 1
    phase = np.degrees(np.angle(np.mean(result["bb_i"][last][inside] + 1j * result["bb_q"][last][inside])))

    lines_to_lock = None if locked_at is None else (locked_at - start) / samples
    passed = (lines_to_lock is not None and lines_to_lock <= LOCK_LIMIT_LINES and stable
              and abs(error_hz) <= FREQ_TOLERANCE and abs(phase) <= PHASE_TOLERANCE)
    return passed, lines_to_lock, stable, error_hz, phase


def false_lock():
    carrier.DROP_THRESHOLD = 1 << 30
    failures = 0
    for name, standard, offset, step in CASES:
        if step is None:
            continue
        _, _, _, error_hz, phase = run(name, standard, offset, step)
        lines = error_hz / LINE_HZ
        held = abs(lines) >= 0.9 and abs(lines - round(lines)) < 0.01 and abs(phase) <= PHASE_TOLERANCE
        failures += not held
        print("%-15s error %9.1f Hz (%5.2f line frequencies), phase %6.2f  %s" % (
            name, error_hz, lines, phase, "false lock" if held else "NO FALSE LOCK"))
    print("check_carrier_model --false-lock: %s" % ("shown" if failures == 0 else "not shown"))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# L with AM sound through the front end
# ----------------------------------------------------------------------------
L_CONTROL         = 0x0F30             # L, every enable on
L_LINES           = 110
L_STEP_LINES      = 120
L_STEP_AT         = 60                 # line of the carrier step
L_TONE_PHASES     = 8                  # tone phases at the start, every case
L_SYNC_OFFSET     = 1000.0             # tuner offset of the sync cases (Hz)
L_SYNC_LIMIT      = 12                 # first line's thresholds, one edge move, 8 hits
L_FULL_WINDOWS    = carrier.LOCK_WINDOWS
L_WINDOW_LENGTH   = frontend.TRAIN_LENGTH
L_FALSE_LOCK_HZ   = 10700.0            # above the lock-loss threshold at every level
L_FALSE_WINDOWS   = carrier.DROP_WINDOWS

# name, tone (Hz), AM depth
L_SYNC_CASES = (
    ("400 Hz",         400.0,   0.8),
    ("1 kHz",          1000.0,  0.8),
    ("1.5 kHz",        1500.0,  0.8),
    ("2 kHz",          2000.0,  0.8),
    ("3 kHz",          3000.0,  0.8),
    ("3 kHz, 50 %",    3000.0,  0.5),
    ("15 kHz, 30 %",   15000.0, 0.3),
)

# name, offset (Hz), AM depth of a 1 kHz tone (None without sound), step (Hz)
L_CARRIER_CASES = (
    ("+1 line",            LINE_HZ,     0.8,  None),
    ("-1 line",            -LINE_HZ,    0.8,  None),
    ("+10 kHz",            10000.0,     0.8,  None),
    ("+2 lines",           2 * LINE_HZ, 0.8,  None),
    ("+2 lines, no sound", 2 * LINE_HZ, None, None),
    ("+2 lines, 30 %",     2 * LINE_HZ, 0.3,  None),
    ("step +1 line",       1000.0,      0.8,  LINE_HZ),
)


def l_signal(offset, tone, depth, tone_phase, lines):
    """L at 54 Msps: a line sync on every line, sync at zero carrier, flat
    grey, peak carrier 1024 codes, sound 6.5 MHz up at -10 dB."""
    sound = [] if depth is None else [(6.5e6, -10.0, 0.0, tone, 1.3, depth, tone_phase)]
    signal = adc_signal.Signal(standard=carrier.STANDARD_L, sound=sound, video="flat", field_sync=False,
                               sync_carrier=0.0, carrier_error_hz=offset, burst=False, first_line=300,
                               level_dbfs=-6.0, seed=5)
    return adc_signal.synthesize(signal, lines * 4 * carrier.LINE_SAMPLES[carrier.STANDARD_L])


def l_run(job):
    """Front end and carrier loop from a chip reset, with a carrier step
    spliced in at L_STEP_AT lines when step is given."""
    offset, tone, depth, tone_phase, step, with_loop = job
    control = chain.control_from_writes([(chain.ADDR_CONTROL, L_CONTROL)])
    lines = L_LINES if step is None else L_STEP_LINES
    adc_i, adc_q, _ = l_signal(offset, tone, depth, tone_phase, lines)
    if step is not None:
        after_i, after_q, _ = l_signal(offset + step, tone, depth, tone_phase, lines)
        cut = L_STEP_AT * 4 * carrier.LINE_SAMPLES[control.standard]
        adc_i = np.concatenate((adc_i[:cut], after_i[cut:]))
        adc_q = np.concatenate((adc_q[:cut], after_q[cut:]))
    front = frontend.FrontEnd(control.standard, lms_enable=control.lms_enable).run(adc_i, adc_q)
    result = {"sync_lock": front["lock"]}
    if with_loop:
        flags = front["flags"]
        loop = carrier.carrier_loop(front["slot_i"], front["slot_q"], flags[:, frontend.FLAG_WINDOW],
                                    flags[:, frontend.FLAG_LINE_START], control.standard,
                                    enable=control.carrier_enable)
        result.update(window=flags[:, frontend.FLAG_WINDOW], lock=loop["lock"], integ=loop["integ"],
                      windows=loop["windows"])
    return result


def tone_phases():
    return [2 * np.pi * k / L_TONE_PHASES for k in range(L_TONE_PHASES)]


def l_sync(pool):
    """Lines to SYNC_LOCK and lock held to the end, every tone phase."""
    samples = carrier.LINE_SAMPLES[carrier.STANDARD_L]
    jobs = [(L_SYNC_OFFSET, tone, depth, phase, None, False)
            for _, tone, depth in L_SYNC_CASES for phase in tone_phases()]
    results = pool.map(l_run, jobs)
    failures = 0
    print("%-15s %5s %6s %16s %8s %9s" % ("sync case", "depth", "phases", "lines to lock", "locked", "held"))
    for number, (name, tone, depth) in enumerate(L_SYNC_CASES):
        worst = 0.0
        locked = held = 0
        for result in results[number * L_TONE_PHASES:(number + 1) * L_TONE_PHASES]:
            lock = result["sync_lock"]
            rise = np.flatnonzero(lock)
            if len(rise) == 0:
                worst = float("inf")
                continue
            locked += 1
            worst = max(worst, rise[0] / samples)
            held += bool(np.all(lock[rise[0]:]))
        passed = worst <= L_SYNC_LIMIT and held == L_TONE_PHASES
        failures += not passed
        print("%-15s %4.0f%% %6d %16s %5d/%-2d %6d/%-2d  %s" % (
            name, 100 * depth, L_TONE_PHASES, "never" if worst == float("inf") else "%.1f worst" % worst,
            locked, L_TONE_PHASES, held, L_TONE_PHASES, "pass" if passed else "FAIL"))
    return failures


def l_carrier_figures(result, offset, step):
    """Figures of one carrier run: full windows ended before the lock (-1
    when the lock came at the end of a short one), the short ones, lines
    from SYNC_LOCK (or the step) to lock, lock held, final error and
    the longest run of windows tracking a false lock."""
    samples = carrier.LINE_SAMPLES[carrier.STANDARD_L]
    lock = result["lock"]
    window = result["window"]
    error = carrier.integ_to_hz(result["integ"].astype(float)) - offset
    sync = np.flatnonzero(result["sync_lock"])
    if step is not None:
        start = L_STEP_AT * samples
        error[start:] -= step
        lost = np.flatnonzero(lock[start:] == carrier.MODE_ACQUIRE)
        rises = np.flatnonzero(lock[start:] == carrier.MODE_TRACK)
        rises = rises[rises > lost[0]] + start if len(lost) else rises[:0]
    else:
        start = sync[0] if len(sync) else len(lock)
        rises = np.flatnonzero(lock == carrier.MODE_TRACK)
    rise = rises[0] if len(rises) else None

    # full windows between the level window (or the step) and the lock
    edges = np.diff(np.concatenate(([0], window, [0])))
    begins = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1)
    if step is None:
        begins, ends = begins[1:], ends[1:]
    before = (begins >= start) & (ends <= (len(lock) if rise is None else rise))
    full = int(np.sum(before & (ends - begins == L_WINDOW_LENGTH)))
    short = int(np.sum(before & (ends - begins < L_WINDOW_LENGTH)))
    # the mode changes at the sample after the window end
    if rise is not None and not np.any((ends + 1 == rise) & (ends - begins == L_WINDOW_LENGTH)):
        full = -1

    # windows that end tracking a carrier more than L_FALSE_LOCK_HZ off
    run = longest = 0
    for end, _, _ in result["windows"]:
        if lock[end - 1] == carrier.MODE_TRACK and abs(error[end]) > L_FALSE_LOCK_HZ:
            run += 1
            longest = max(longest, run)
        else:
            run = 0

    lines = None if rise is None else (rise - start) / samples
    held = rise is not None and bool(np.all(lock[rise:] == carrier.MODE_TRACK))
    return full, short, lines, held, error[-1], longest


def l_carrier(pool):
    jobs = [(offset, 1000.0, depth, phase, step, True)
            for _, offset, depth, step in L_CARRIER_CASES for phase in tone_phases()]
    results = pool.map(l_run, jobs)
    failures = 0
    print("%-19s %10s %6s %6s %8s %7s %10s %6s" % ("carrier case", "offset Hz", "full", "short", "lock at",
                                                  "held", "error Hz", "false"))
    for number, (name, offset, depth, step) in enumerate(L_CARRIER_CASES):
        figures = [l_carrier_figures(result, offset, step)
                   for result in results[number * L_TONE_PHASES:(number + 1) * L_TONE_PHASES]]
        fewest = min(f[0] for f in figures)
        short = max(f[1] for f in figures)
        slowest = max(float("inf") if f[2] is None else f[2] for f in figures)
        held = sum(f[3] for f in figures)
        error = max((f[4] for f in figures), key=abs)
        longest = max(f[5] for f in figures)
        passed = (fewest >= L_FULL_WINDOWS and slowest <= LOCK_LIMIT_LINES and held == L_TONE_PHASES
                  and abs(error) <= FREQ_TOLERANCE and longest <= L_FALSE_WINDOWS)
        failures += not passed
        print("%-19s %10.0f %6d %6d %8s %4d/%-2d %10.1f %6d  %s" % (
            name, offset, fewest, short, "never" if slowest == float("inf") else "%.1f" % slowest,
            held, L_TONE_PHASES, error, longest, "pass" if passed else "FAIL"))
    return failures


def l_sound():
    with Pool(2) as pool:
        failures = l_sync(pool) + l_carrier(pool)
    print("check_carrier_model --l-sound: %s" % ("passed" if failures == 0 else "%d cases failed" % failures))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Uncorrected I/Q image through the front end
# ----------------------------------------------------------------------------
WORKERS          = 3
IMAGE_LINES      = 110
IMAGE_OFFSETS    = (-3000.0, -1500.0, 0.0, 1500.0, 3000.0)
IMAGE_CONTROLS   = (0x0E00, 0x0F00)    # LMS_ENABLE low, then high, before the standard code
IMAGE_GAIN_DB    = -1.0                # Q against I, image at -22.8 dB
IMAGE_PHASE_DEG  = -5.0
IMAGE_FD_LIMIT   = carrier.LOCK_THRESHOLD

# standard, tuner offset (Hz), CONTROL less the standard, imbalance, ADC
# offset (I, Q), line of the offset's splice (None: from the reset), and
# colour bars with field sync in place of a flat picture with a line sync on
# every line
ImageCase = namedtuple("ImageCase", "standard offset base image dc dc_line bars",
                       defaults=(True, (0, 0), None, False))

# spacing (Hz), level (dB), FM deviation (Hz), tone (Hz), carrier phase (rad), AM depth
STANDARD_SOUND = {
    carrier.STANDARD_BG: [(5.5e6, -13.0, 25.0e3, 1000.0, 1.3), (5.7421875e6, -20.0, 25.0e3, 1000.0, 0.4)],
    carrier.STANDARD_DK: [(6.5e6, -13.0, 25.0e3, 1000.0, 1.3), (6.2578125e6, -20.0, 25.0e3, 1000.0, 0.4)],
    carrier.STANDARD_I:  [(6.0e6, -13.0, 25.0e3, 1000.0, 1.3)],
    carrier.STANDARD_L:  [(6.5e6, -10.0, 0.0, 1000.0, 1.3, 0.8)],
    carrier.STANDARD_MN: [(4.5e6, -13.0, 12.5e3, 1000.0, 1.3), (4.724212e6, -20.0, 12.5e3, 1000.0, 0.4)],
}
STANDARD_NAMES = {carrier.STANDARD_BG: "B/G", carrier.STANDARD_DK: "D/K", carrier.STANDARD_I: "I",
                  carrier.STANDARD_L: "L", carrier.STANDARD_MN: "M/N"}


def control_word(base, standard):
    return base | (standard << chain.STANDARD_SHIFT)


def window_edges(window):
    """First sample and end (first sample after it) of every window."""
    edges = np.diff(np.concatenate(([0], window, [0])))
    return np.flatnonzero(edges == 1), np.flatnonzero(edges == -1)


def lines_between(first, last, samples):
    return None if first is None or last is None else (last - first) / samples


def image_signal(case, dc, count):
    """ADC codes of one case with a constant offset dc on I and Q."""
    imbalance = (IMAGE_GAIN_DB, IMAGE_PHASE_DEG) if case.image else (0.0, 0.0)
    signal = adc_signal.Signal(standard=case.standard, sound=STANDARD_SOUND[case.standard],
                               video="bars" if case.bars else "flat", field_sync=case.bars, sync_carrier=0.0,
                               carrier_error_hz=case.offset, first_line=300,
                               level_dbfs=-6.0, gain_error_db=imbalance[0], phase_error_deg=imbalance[1],
                               dc=dc, seed=5)
    return adc_signal.synthesize(signal, count)


def image_run(case):
    """Front end and carrier loop from a chip reset.  The loop runs a second
    time with CARRIER_ENABLE low and the integrator preset to the carrier,
    so that its windows read fd with the NCO on the right frequency."""
    word = control_word(case.base, case.standard)
    control = chain.control_from_writes([(chain.ADDR_CONTROL, word)])
    samples = carrier.LINE_SAMPLES[control.standard]

    # offset from the reset, or spliced in at a line start
    if case.dc_line is None:
        adc_i, adc_q, _ = image_signal(case, case.dc, IMAGE_LINES * 4 * samples)
        dc_at = None
    else:
        count = STEP_LINES * 4 * samples
        adc_i, adc_q, starts = image_signal(case, (0, 0), count)
        after_i, after_q, _ = image_signal(case, case.dc, count)
        cut = starts[case.dc_line]
        adc_i = np.concatenate((adc_i[:cut], after_i[cut:]))
        adc_q = np.concatenate((adc_q[:cut], after_q[cut:]))
        dc_at = cut // 4

    front = frontend.FrontEnd(control.standard, lms_enable=control.lms_enable).run(adc_i, adc_q)
    window = front["flags"][:, frontend.FLAG_WINDOW]
    line_start = front["flags"][:, frontend.FLAG_LINE_START]
    loop = carrier.carrier_loop(front["slot_i"], front["slot_q"], window, line_start, control.standard,
                                enable=control.carrier_enable)
    preset = dict(carrier.initial_state(), integ=int(round(case.offset / carrier.integ_to_hz(1.0))))
    still = carrier.carrier_loop(front["slot_i"], front["slot_q"], window, line_start, control.standard,
                                 enable=0, state=preset)

    # SYNC_LOCK, CARRIER_LOCK, its first loss and return
    sync = front["lock"]
    lock = loop["lock"]
    rises = np.flatnonzero(sync)
    sync_at = rises[0] if len(rises) else None
    tracking = np.flatnonzero(lock == carrier.MODE_TRACK)
    lock_at = tracking[0] if len(tracking) else None
    losses = [] if lock_at is None else np.flatnonzero(lock[lock_at:] == carrier.MODE_ACQUIRE) + lock_at
    lost_at = losses[0] if len(losses) else None
    returns = [] if lost_at is None else tracking[tracking > lost_at]
    back_at = returns[0] if len(returns) else None

    # fd at the right frequency over the lock budget, the level window left out
    begins, ends = window_edges(window)
    stop = len(window) if sync_at is None else sync_at + LOCK_LIMIT_LINES * samples
    inside = ends <= stop
    lengths = ends - begins
    counted = set(ends[inside & (lengths == L_WINDOW_LENGTH)][1:].tolist())
    readings = np.array([fd for end, fd, _ in still["windows"] if end in counted], dtype=np.int64)

    return {
        "control": word,
        "sync_lines": lines_between(0, sync_at, samples),
        "sync_held": sync_at is not None and bool(np.all(sync[sync_at:])),
        "lock_lines": lines_between(sync_at, lock_at, samples),
        "lock_held": lock_at is not None and lost_at is None,
        "lost_lines": lines_between(sync_at, lost_at, samples),
        "back_lines": lines_between(sync_at, back_at, samples),
        "dc_lines": lines_between(sync_at, dc_at, samples),
        "error": carrier.integ_to_hz(int(loop["integ"][-1])) - case.offset,
        "readings": readings,
        "short": int(np.sum(inside & (lengths < L_WINDOW_LENGTH))),
    }


def image_passed(case, result):
    """Acquisition from the reset, or a lock taken ahead of a spliced offset
    that holds to the end."""
    measured = len(result["readings"]) > 0 and result["sync_lines"] is not None
    if not (measured and result["lock_held"] and abs(result["error"]) <= FREQ_TOLERANCE):
        return False
    if case.dc_line is None:
        return result["sync_held"] and result["lock_lines"] <= LOCK_LIMIT_LINES
    return result["dc_lines"] - result["lock_lines"] >= STEP_HELD_LINES


def text_lines(lines):
    return "never" if lines is None else "%.1f" % lines


def image_table(title, cases, pool):
    """Runs the cases and prints one row each, the offset and the image
    ahead of the columns of --image.  Returns the failures."""
    results = pool.map(image_run, cases)
    failures = 0
    print(title)
    print("%-11s %6s %5s %-4s %7s %9s %6s %10s %8s %9s %8s %8s %9s %6s %6s" % (
        "dc I, Q", "dc at", "image", "std", "CONTROL", "offset Hz", "sync", "lock after", "lost at",
        "error Hz", "fd min", "fd max", ">= %d" % IMAGE_FD_LIMIT, "short", "back"))
    for case, result in zip(cases, results):
        passed = image_passed(case, result)
        failures += not passed
        print("%-11s %6s %5s %s %6s  %s" % (
            "%+d, %+d" % case.dc, "-" if case.dc_line is None else text_lines(result["dc_lines"]),
            "yes" if case.image else "no", image_columns(case, result),
            "-" if result["lost_lines"] is None else text_lines(result["back_lines"]),
            "pass" if passed else "FAIL"))
    print("%s: %d of %d cases failed" % (title, failures, len(cases)))
    return failures


def image_columns(case, result):
    readings = result["readings"]
    measured = len(readings) > 0
    if result["lost_lines"] is not None:
        lost = "%.1f" % result["lost_lines"]
    else:
        lost = "held" if result["lock_held"] else "-"
    return "%-4s %#7x %9.0f %6s %10s %8s %9.1f %8s %8s %9s %6d" % (
        STANDARD_NAMES[case.standard], result["control"], case.offset, text_lines(result["sync_lines"]),
        text_lines(result["lock_lines"]), lost, result["error"],
        "%d" % readings.min() if measured else "-", "%d" % readings.max() if measured else "-",
        "%d/%d" % (np.sum(np.abs(readings) >= IMAGE_FD_LIMIT), len(readings)), result["short"])


def image():
    cases = [ImageCase(standard, offset, base) for base in IMAGE_CONTROLS for standard in sorted(STANDARD_SOUND)
             for offset in IMAGE_OFFSETS]
    with Pool(WORKERS) as pool:
        results = pool.map(image_run, cases)
    failures = 0
    print("%-4s %7s %9s %6s %10s %8s %9s %8s %8s %9s %6s" % (
        "std", "CONTROL", "offset Hz", "sync", "lock after", "lost at", "error Hz", "fd min", "fd max",
        ">= %d" % IMAGE_FD_LIMIT, "short"))
    for case, result in zip(cases, results):
        passed = image_passed(case, result)
        failures += not passed
        print("%s  %s" % (image_columns(case, result), "pass" if passed else "FAIL"))
    print("check_carrier_model --image: %s" % (
        "passed" if failures == 0 else "%d of %d cases failed" % (failures, len(cases))))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# ADC offset from the reset and after lock
# ----------------------------------------------------------------------------
PEAK_CODES       = 1024
OFFSET_SEED      = 11
OFFSET_DRAWS     = 20
OFFSET_EXAMPLES  = (
    ImageCase(carrier.STANDARD_DK, 1132.0, 0x0F00, False, (121, 21)),
    ImageCase(carrier.STANDARD_BG, 1453.0, 0x0E00, False, (-62, -163)),
)
STEP_LINES       = 140
STEP_AT_LINE     = 60                  # line start of the splice, from the first sample
STEP_HELD_LINES  = 30                  # lock held ahead of the offset
STEP_OFFSETS     = (70, 100, 140)


def adc_offset():
    rng = np.random.default_rng(OFFSET_SEED)
    standards = sorted(STANDARD_SOUND)
    drawn = []
    for number in range(OFFSET_DRAWS):
        size = rng.uniform(0.07, 0.2) * PEAK_CODES
        angle = rng.uniform(0.0, 2 * np.pi)
        drawn.append(ImageCase(standards[number % len(standards)], float(round(rng.uniform(-3000.0, 3000.0))),
                               IMAGE_CONTROLS[rng.integers(2)], False,
                               (int(round(size * np.cos(angle))), int(round(size * np.sin(angle))))))
    fixed = [ImageCase(carrier.STANDARD_BG, 0.0, base, False, (size, -size))
             for size in (100, 200) for base in IMAGE_CONTROLS]
    steps = [ImageCase(standard, 0.0, base, False, (size, -size), STEP_AT_LINE)
             for standard in standards for size in STEP_OFFSETS for base in IMAGE_CONTROLS]
    with Pool(WORKERS) as pool:
        failures = (image_table("offset from the reset", list(OFFSET_EXAMPLES) + fixed + drawn, pool)
                    + image_table("offset after lock", steps, pool))
    print("check_carrier_model --offset: %s" % ("passed" if failures == 0 else "%d cases failed" % failures))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Tuner offsets across the pull-in range
# ----------------------------------------------------------------------------
PULL_SEED        = 13
PULL_DRAWS       = 60
PULL_RANGE_HZ    = 100.0e3


def pull_in():
    rng = np.random.default_rng(PULL_SEED)
    standards = sorted(STANDARD_SOUND)
    drawn = []
    for number in range(PULL_DRAWS):
        image = bool(rng.integers(2))
        drawn.append(ImageCase(standards[number % len(standards)],
                               float(round(rng.uniform(-PULL_RANGE_HZ, PULL_RANGE_HZ))),
                               IMAGE_CONTROLS[0 if image else 1], image))
    sweep = [ImageCase(carrier.STANDARD_BG, 1000.0 * khz, IMAGE_CONTROLS[0]) for khz in range(-100, 101, 10)]
    below = [ImageCase(carrier.STANDARD_BG, -1000.0 * khz, IMAGE_CONTROLS[1], False) for khz in range(80, 101, 5)]
    bars = [case._replace(bars=True) for case in below]
    with Pool(WORKERS) as pool:
        failures = (image_table("B/G with the image, LMS_ENABLE low", sweep, pool)
                    + image_table("B/G without imbalance, LMS_ENABLE high", below, pool)
                    + image_table("the same on colour bars with field sync", bars, pool)
                    + image_table("drawn cases", drawn, pool))
    print("check_carrier_model --pull-in: %s" % ("passed" if failures == 0 else "%d cases failed" % failures))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Pictures across both vertical intervals through the front end
# ----------------------------------------------------------------------------
# First line (0-based) of the run, 22 lines ahead of the first vertical
# interval, and the first picture line of the second field in the signal
FIELD_FIRST      = {625: 600, 525: 503}
FIELD_RETURN     = {625: 335, 525: 283}
FIELD_AFTER      = 30                  # lines after the second field's picture returns
FIELD_START_US   = 20.0

# name, standard, video, sound
FIELD_CASES = (
    ("L, bars",            carrier.STANDARD_L,  "bars", True),
    ("L, bars, no sound",  carrier.STANDARD_L,  "bars", False),
    ("L, ramp from black", carrier.STANDARD_L,  "ramp", True),
    ("L, grey",            carrier.STANDARD_L,  "flat", True),
    ("B/G, bars",          carrier.STANDARD_BG, "bars", True),
    ("M/N, bars",          carrier.STANDARD_MN, "bars", True),
)


def field_run(job):
    """SYNC_LOCK and line starts from a chip reset with every enable on."""
    standard, video, sound = job
    word = control_word(0x0F00, standard)
    control = chain.control_from_writes([(chain.ADDR_CONTROL, word)])
    samples = carrier.LINE_SAMPLES[control.standard]
    lines = frontend.FIELD_LINES[control.standard]
    count = lines - FIELD_FIRST[lines] + FIELD_RETURN[lines] + FIELD_AFTER
    signal = adc_signal.Signal(standard=control.standard, sound=STANDARD_SOUND[control.standard] if sound else [],
                               video=video, field_sync=True, sync_carrier=0.0, carrier_error_hz=L_SYNC_OFFSET,
                               first_line=FIELD_FIRST[lines], start_us=FIELD_START_US, level_dbfs=-6.0, seed=5)
    adc_i, adc_q, _ = adc_signal.synthesize(signal, count * 4 * samples)
    front = frontend.FrontEnd(control.standard, lms_enable=control.lms_enable).run(adc_i, adc_q)
    return {"control": word, "lines": count, "lock": front["lock"],
            "line_start": np.flatnonzero(front["flags"][:, frontend.FLAG_LINE_START])}


def frame_line(standard, sample):
    """Line number (from 1) of the line that starts nearest a slot sample."""
    samples = carrier.LINE_SAMPLES[standard]
    lines = frontend.FIELD_LINES[standard]
    start = FIELD_START_US * 1e-6 * carrier.SLOT_RATE_HZ
    return (FIELD_FIRST[lines] + int(round((sample + start) / samples))) % lines + 1


def l_bars():
    jobs = [(standard, video, sound) for _, standard, video, sound in FIELD_CASES]
    with Pool(WORKERS) as pool:
        results = pool.map(field_run, jobs)
    failures = 0
    print("%-19s %7s %10s %8s %8s  %-28s %s" % ("case", "CONTROL", "lines", "lock at", "unlocked",
                                              "falls (line-return)", "moves of 2 or more (line:samples)"))
    for (name, standard, _, _), result in zip(FIELD_CASES, results):
        samples = carrier.LINE_SAMPLES[standard]
        lines = frontend.FIELD_LINES[standard]
        lock = result["lock"]
        rises = np.flatnonzero(lock)
        sync_at = rises[0] if len(rises) else len(lock)

        # falls and returns of SYNC_LOCK after the first lock
        falls = []
        for change in np.flatnonzero(np.diff(lock[sync_at:])) + sync_at + 1:
            if lock[change]:
                falls[-1][1] = "%d" % frame_line(standard, change)
            else:
                falls.append(["%d" % frame_line(standard, change), "-"])
        unlocked = np.sum(lock[sync_at:] == 0) / samples

        # line-start moves after the first lock
        starts = result["line_start"]
        moves = np.diff(starts) - samples
        large = np.flatnonzero((starts[1:] > sync_at) & (np.abs(moves) >= 2))
        jumps = ["%d:%+d" % (frame_line(standard, starts[k + 1]), moves[k]) for k in large]

        # first lock in time, ahead of the first vertical interval
        locked = sync_at < len(lock) and sync_at / samples <= L_SYNC_LIMIT
        passed = locked and bool(np.all(lock[sync_at:]))
        failures += not passed
        first = FIELD_FIRST[lines] + 1
        last = (FIELD_FIRST[lines] + result["lines"] - 1) % lines + 1
        print("%-19s %#7x %10s %8s %8.1f  %-28s %s  %s" % (
            name, result["control"], "%d-%d" % (first, last),
            "%.1f" % (sync_at / samples) if sync_at < len(lock) else "never", unlocked,
            " ".join("-".join(fall) for fall in falls) or "none", " ".join(jumps) or "none",
            "pass" if passed else "FAIL"))
    print("check_carrier_model --l-bars: %s" % (
        "passed" if failures == 0 else "%d of %d cases failed" % (failures, len(FIELD_CASES))))
    return 1 if failures else 0

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--false-lock", action="store_true", help="run the step cases without lock loss")
    parser.add_argument("--l-sound", action="store_true", help="run L with AM sound through the front end")
    parser.add_argument("--image", action="store_true", help="acquire with an uncorrected I/Q image")
    parser.add_argument("--offset", action="store_true", help="acquire and hold the lock with an ADC offset")
    parser.add_argument("--pull-in", action="store_true", help="acquire across the pull-in range")
    parser.add_argument("--l-bars", action="store_true", help="keep SYNC_LOCK across the fields of L pictures")
    arguments = parser.parse_args()
    if arguments.false_lock:
        return false_lock()
    if arguments.l_sound:
        return l_sound()
    if arguments.image:
        return image()
    if arguments.offset:
        return adc_offset()
    if arguments.pull_in:
        return pull_in()
    if arguments.l_bars:
        return l_bars()
    failures = 0
    print("%-15s %-5s %10s %8s %7s %10s %8s" % ("case", "std", "offset Hz", "lock at", "stable", "error Hz",
                                                "phase"))
    for name, standard, offset, step in CASES:
        passed, lines_to_lock, stable, error_hz, phase = run(name, standard, offset, step)
        failures += not passed
        lock_text = "-" if lines_to_lock is None else "%.1f" % lines_to_lock
        print("%-15s %-5d %10.0f %8s %7s %10.1f %8.2f  %s" % (name, standard, offset, lock_text, stable, error_hz,
                                                              phase, "pass" if passed else "FAIL"))
    print("check_carrier_model: %d passed, %d failed" % (len(CASES) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
