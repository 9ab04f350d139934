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
lock that the frequency detector exists to remove."""

import argparse
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / "model"))

import tv_signal  # noqa: E402
from atvd_model import carrier  # noqa: E402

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--false-lock", action="store_true", help="run the step cases without lock loss")
    if parser.parse_args().false_lock:
        return false_lock()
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
