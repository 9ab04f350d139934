#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# offset_settling.py
# SYNC_LOCK and estimator weight under an ADC offset
# ----------------------------------------------------------------------------
"""Runs the front-end model from a chip reset on a B/G signal with its A2
sound and the same DC offset on I and Q, with LMS_ENABLE high, and prints
the lines to the first SYNC_LOCK, the largest weight magnitude and the line
after which it stays within 328 LSBs."""

import importlib.util
import pathlib
import sys
from multiprocessing import Pool

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

from atvd_model import carrier, frontend  # noqa: E402

_spec = importlib.util.spec_from_file_location("adc_signal", HERE / "tv_signal.py")
adc_signal = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(adc_signal)

SOUND        = [(5.5e6, -13.0, 25.0e3, 1000.0, 1.3), (5.7421875e6, -20.0, 25.0e3, 1000.0, 0.4)]
WEIGHT_LIMIT = 328
WORKERS      = 4

# peak carrier (ADC codes), offset (codes), lines
CASES = (
    (1024, 0, 200), (1024, 200, 200), (1024, 300, 200),
    (40, 0, 120), (40, 100, 120), (40, 300, 120), (80, 300, 120), (160, 300, 120),
)


def run(case):
    peak, offset, lines = case
    samples = carrier.LINE_SAMPLES[carrier.STANDARD_BG]
    signal = adc_signal.Signal(standard=carrier.STANDARD_BG, sound=SOUND, video="flat", field_sync=False,
                               first_line=300, level_dbfs=20 * np.log10(peak / 2047.0),
                               dc=(float(offset), float(offset)), seed=5)
    adc_i, adc_q, _ = adc_signal.synthesize(signal, lines * 4 * samples)
    front_end = frontend.FrontEnd(carrier.STANDARD_BG, lms_enable=1)
    result = front_end.run(adc_i, adc_q)
    rises = np.flatnonzero(result["lock"])
    sync = rises[0] / samples if len(rises) else None
    weights = [(slot / samples, float(np.hypot(*word))) for slot, word, _ in front_end.lms.updates]
    largest = max((size for _, size in weights), default=0.0)
    outside = [line for line, size in weights if size > WEIGHT_LIMIT]
    settled = None
    if weights and (not outside or outside[-1] < weights[-1][0]):
        settled = outside[-1] if outside else 0.0
    return sync, largest, settled


def main():
    with Pool(WORKERS) as pool:
        results = pool.map(run, CASES)
    print("%6s %6s %6s %10s %12s %14s" % ("peak", "offset", "lines", "SYNC_LOCK", "weight max", "within 328 after"))
    failures = 0
    for (peak, offset, lines), (sync, largest, settled) in zip(CASES, results):
        failures += sync is None
        print("%6d %6d %6d %10s %12.0f %14s" % (peak, offset, lines, "never" if sync is None else "%.1f" % sync,
                                               largest, "not in run" if settled is None else "%.0f" % settled))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
