#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_trim.py
# Replays a testbench trim log through the model
# ----------------------------------------------------------------------------
"""Usage: check_trim.py LOG CENTRE BAND [--expect-trim | --expect-zero]

The log holds 'E cycle write read_seen wr_count' lines for every event
cycle and 'T cycle trim' lines for every change of the RTL trim.  The
model's trim after each block must match the RTL, two cycles after the
completing read.  --expect-trim also requires a non-zero trim, and
--expect-zero a trim that never leaves zero."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from atvd_model.sound import replay_trim  # noqa: E402

TRIM_DELAY = 2


def main():
    log, centre, band = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    expect_trim = "--expect-trim" in sys.argv
    expect_zero = "--expect-zero" in sys.argv
    events = []
    rtl = []
    for line in pathlib.Path(log).read_text().splitlines():
        fields = line.split()
        if fields[0] == "E":
            cycle, write, read_seen, count = map(int, fields[1:])
            events.append((cycle, bool(write), bool(read_seen), count))
        elif fields[0] == "T":
            rtl.append((int(fields[1]), int(fields[2])))
        else:
            raise SystemExit(f"unparsed line: {line}")

    model = []
    previous = 0
    for cycle, _, trim in replay_trim(events, centre, band):
        if trim != previous:
            model.append((cycle + TRIM_DELAY, trim))
            previous = trim

    failures = 0
    if model != rtl:
        failures += 1
        for index, (a, b) in enumerate(zip(model, rtl)):
            if a != b:
                print(f"trim change {index}: model {a}, RTL {b}")
                break
        print(f"model {len(model)} changes, RTL {len(rtl)} changes")
    peak = max((abs(trim) for _, trim in rtl), default=0)
    if expect_trim and peak == 0:
        failures += 1
        print("trim never left zero")
    if expect_zero and peak != 0:
        failures += 1
        print("trim left zero at nominal clocks")
    reads = sum(1 for event in events if event[2])
    print(f"trim check: {reads} reads, {len(rtl)} trim changes, peak {peak}, "
          f"{'failed' if failures else 'matches the model'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
