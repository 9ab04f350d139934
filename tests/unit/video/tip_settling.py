#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tip_settling.py
# Sync-tip code settling after carrier lock
# ----------------------------------------------------------------------------
import argparse
import dataclasses
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]

RUN_LINES  = 96
LATE_LINE  = 60
TIP_CODE   = 16
TIP_MARGIN = 2
SYNC_BIT   = 10
DATA_MASK  = 0x3FF

# CVBS words 2m and 2m + 1 carry clamp sample m + 7, and the Nyquist filter
# hands its output the flags of the slot NYQ_TAPS - 1 - NYQ_TAPS / 2 later.
INTERP_DELAY = 7

# Case, LMS_ENABLE.  STANDARD_CASE stands for standard_case("bg"), which was
# standard_bg in release 1.0 (default level and sound).
STANDARD_CASE = 'standard_case("bg")'
RUNS = (
    ("standard_dk", 1),
    ("standard_mn", 1),
    ("standard_i",  1),
    ("standard_i",  0),
    ("standard_bg", 0),
    ("standard_bg", 1),
    (STANDARD_CASE, 0),
    (STANDARD_CASE, 1),
)


class Miss(Exception):
    pass


# ----------------------------------------------------------------------------
# Tip code per line
# ----------------------------------------------------------------------------
def tip_codes(cvbs, line_slots, taps):
    """Median of the CVBS codes marked sync on each line, rounded half up,
    by line from the case start.  A line without a sync word gets None."""
    words = np.asarray(cvbs, dtype=np.int64)
    slot = np.arange(len(words)) // 2 + INTERP_DELAY + taps - 1 - taps // 2
    # The detected line start lies up to 4 slots ahead of the line boundary
    line = (slot + line_slots // 2) // line_slots
    marked = (words >> SYNC_BIT) & 1 == 1
    codes = {}
    for number in range(int(line[-1])):
        chosen = marked & (line == number)
        if chosen.any():
            codes[number] = int(np.floor(np.median(words[chosen] & DATA_MASK) + 0.5))
        else:
            codes[number] = None
    return codes


def inside(code):
    return code is not None and abs(code - TIP_CODE) <= TIP_MARGIN


# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------
def run_case(models, name, lms, lines, taps):
    gen_cases, stimulus, chain, carrier = models
    cases = gen_cases.build_cases()
    if name == STANDARD_CASE and hasattr(gen_cases, "standard_case"):
        case = gen_cases.standard_case("bg")
    elif name in cases:
        case = cases[name]
    else:
        raise Miss(f"{name}: no such case in gen_cases.build_cases()")
    standard = case.settings.standard
    settings = dataclasses.replace(case.settings, samples=gen_cases.line_samples(standard, lines))
    control = case.control & ~(1 << chain.LMS_BIT) | (lms << chain.LMS_BIT)

    stim = stimulus.synthesize(settings)
    result = chain.run(stim.i, stim.q, stim.ovr, [(gen_cases.ADDR_CONTROL, control)], taps=taps)
    if "carrier_lock" not in result.streams:
        raise Miss(f"{name}: the model gives no carrier_lock stream")
    if len(result.cvbs) == 0:
        raise Miss(f"{name}: the model gives no CVBS words")

    line_slots = carrier.LINE_SAMPLES[stimulus.STANDARDS[standard].code]
    tracking = np.flatnonzero(np.asarray(result.streams["carrier_lock"]) == carrier.MODE_TRACK)
    if len(tracking) == 0:
        raise Miss(f"{name} LMS_ENABLE={lms}: the carrier loop never locks in {lines} lines")
    lock_line = int(tracking[0]) // line_slots

    codes = tip_codes(result.cvbs, line_slots, taps)
    late = [code for number, code in codes.items() if number > LATE_LINE and code is not None]
    if not late:
        raise Miss(f"{name} LMS_ENABLE={lms}: no sync-tip word after line {LATE_LINE}")
    missing = sum(1 for number, code in codes.items() if number > LATE_LINE and code is None)

    outside = [number for number, code in codes.items() if number >= lock_line and not inside(code)]
    settled = max(outside) + 1 if outside else lock_line
    settle = settled - lock_line if settled <= LATE_LINE + 1 else None
    return {
        "case": name,
        "standard": stimulus.STANDARDS[standard].name,
        "lms": lms,
        "lock": lock_line,
        "settle": settle,
        "low": min(late),
        "high": max(late),
        "missing": missing,
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def load_model(directory):
    sys.path.insert(0, str(directory))
    import gen_cases
    import stimulus
    from atvd_model import carrier, chain
    for module in (gen_cases, stimulus, chain, carrier):
        if not pathlib.Path(module.__file__).resolve().is_relative_to(directory):
            raise Miss(f"{module.__name__} was loaded from {module.__file__}, not from {directory}")
    return gen_cases, stimulus, chain, carrier


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=str(ROOT / "model"), help="model directory")
    parser.add_argument("--taps", type=int, help="NYQ_TAPS, default that of the model")
    parser.add_argument("--lines", type=int, default=RUN_LINES)
    args = parser.parse_args()

    directory = pathlib.Path(args.model).resolve()
    try:
        models = load_model(directory)
        taps = args.taps or models[2].NYQ_TAPS_DEFAULT
        print(f"model {directory}, NYQ_TAPS {taps}, {args.lines} lines per case")
        print(f"tip code: median of the sync-marked CVBS codes of a line; band {TIP_CODE} +- {TIP_MARGIN}")
        print("%-20s %-9s %-10s %-12s %-15s %-16s %s" % (
            "case", "standard", "LMS_ENABLE", "carrier lock", "lines to settle",
            f"tips after {LATE_LINE}", "lines without tip"))
        for name, lms in RUNS:
            row = run_case(models, name, lms, args.lines, taps)
            print("%-20s %-9s %-10d %-12s %-15s %-16s %d" % (
                row["case"], row["standard"], row["lms"], f"line {row['lock']}",
                "not settled" if row["settle"] is None else row["settle"],
                f"{row['low']} to {row['high']}", row["missing"]))
    except Miss as miss:
        print(f"tip_settling: FAIL: {miss}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
