#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_frontend.py
# Front-end unit tests against the bit-exact model
# ----------------------------------------------------------------------------
import argparse
import pathlib
import subprocess
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

from atvd_model import frontend as fe   # noqa: E402
import flat_tip                          # noqa: E402
import tv_signal as tv                   # noqa: E402

RTL = ROOT / "rtl"

# Start state of registers and memories that take no reset: zeros (the
# default build), all ones, or random from a seed
START = {"mode": "zeros", "seed": 1}


def start_build_options():
    return [] if START["mode"] == "zeros" else ["--x-initial", "unique"]


def start_run_options():
    if START["mode"] == "zeros":
        return []
    if START["mode"] == "ones":
        return ["+verilator+rand+reset+1"]
    return ["+verilator+rand+reset+2", f"+verilator+seed+{START['seed']}"]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def build(top, sources, work):
    work.mkdir(parents=True, exist_ok=True)
    binary = work / "obj" / f"V{top}"
    files = [str(HERE / f"{top}.sv")] + [str(RTL / s) for s in sources]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wall",
               "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL", "--top-module", top,
               "--Mdir", str(work / "obj"), "-o", f"V{top}"] + start_build_options() + files
    log = work / "verilator.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        print(log.read_text()[-4000:])
        raise RuntimeError(f"verilator failed for {top}")
    return binary


def simulate(binary, work, words, width):
    digits = (width + 3) // 4
    (work / "stim.hex").write_text("".join(f"{w:0{digits}x}\n" for w in words))
    subprocess.run([str(binary)] + start_run_options(), cwd=work, check=True, stdout=subprocess.DEVNULL)
    return (work / "result.txt").read_text().split("\n")


def field(value, bits):
    return int(value) & ((1 << bits) - 1)


def arrival_cycles(count, rng, ratio=115.0 / 54.0, bursts=()):
    """FIFO read cycles: one write each ratio cycles, seen 2 or 3 cycles
    later, at most one read per cycle; bursts are (start sample, length)
    read back to back as after a stall."""
    ready = np.ceil(np.arange(count) * ratio + rng.uniform(0, 1)) + 2 + rng.integers(0, 2, count)
    for start, length in bursts:
        ready[start:start + length] = ready[start]
    cycles = np.empty(count, dtype=np.int64)
    last = -1
    for k in range(count):
        last = max(int(ready[k]), last + 1)
        cycles[k] = last
    return cycles


def frames(cycles, payload):
    """One word per cycle from cycle 0 to the last sample, valid in bit 0 of
    the tuple, payload words elsewhere."""
    total = int(cycles[-1]) + 1
    out = [0] * total
    for cycle, word in zip(cycles, payload):
        out[int(cycle)] = word
    return out


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail=""):
        print(f"{'PASS' if good else 'FAIL'} {name} {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def compare(expected, observed):
    """Index of the first mismatch, or -1; length mismatch counts."""
    for n, (a, b) in enumerate(zip(expected, observed)):
        if tuple(a) != tuple(b):
            return n
    return -1 if len(expected) == len(observed) else min(len(expected), len(observed))


def check_compare(tally):
    """The comparison must report a single changed value."""
    expected = [(1, 2), (3, 4), (5, 6)]
    tally.check("compare_detects_change", compare(expected, [(1, 2), (3, 5), (5, 6)]) == 1)
    tally.check("compare_detects_missing", compare(expected, expected[:2]) == 2)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def tv_codes(standard, count, seed, **extra):
    sig = tv.Signal(standard=standard, seed=seed, gain_error_db=0.7, phase_error_deg=-4.0,
                    dc=(37.0, -55.0), **extra)
    i, q, _ = tv.synthesize(sig, count)
    return i, q


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def test_dc_remove(tally, work, rng):
    binary = build("tb_dc_remove", ["dc_remove.sv"], work / "dc_remove")
    i, q = tv_codes(0, 40000, 3)
    extreme = rng.choice([-2048, 2047], size=(2, 3000))
    i = np.concatenate((i, extreme[0]))
    q = np.concatenate((q, extreme[1]))
    cycles = arrival_cycles(len(i), rng, bursts=((1000, 300),))
    words = frames(cycles, [(1 << 24) | (field(b, 12) << 12) | field(a, 12) for a, b in zip(i, q)])
    lines = simulate(binary, work / "dc_remove", words, 25)
    observed = [tuple(int(v) for v in line.split()) for line in lines if line]
    model = fe.DcRemove()
    out_i, out_q = model.process(i, q)
    # dc as seen by each output sample
    dc = fe.DcRemove()
    expected = []
    for n in range(len(i)):
        a, b = dc.process(i[n:n + 1], q[n:n + 1])
        expected.append((int(a[0]), int(b[0]), dc.dc[0], dc.dc[1]))
    expected_out = [(int(a), int(b)) for a, b in zip(out_i, out_q)]
    bad = compare(expected_out, [o[:2] for o in observed])
    tally.check("dc_remove_output", bad < 0, f"samples {len(observed)} first mismatch {bad}")
    # the register value after each sample's block update
    bad = compare([e[2:] for e in expected[1:]], [o[2:] for o in observed[1:]])
    tally.check("dc_remove_estimate", bad < 0,
                f"final dc {observed[-1][2:]} model {dc.dc}")
    # the model's estimate settles on a constant offset within one LSB
    settle = fe.DcRemove()
    settle.process(np.full(600000, 37), np.full(600000, -55))
    tally.check("dc_remove_model_settles", settle.dc == [37 * 8, -55 * 8], f"dc {settle.dc}")


def test_iq_correct(tally, work, rng):
    binary = build("tb_iq_correct", ["iq_correct.sv", "pipelined_multiplier.sv"], work / "iq_correct")
    count = 6000
    i, q = tv_codes(1, count, 5)
    di, dq = fe.dc_remove(i, q)
    wild = rng.integers(-32768, 32768, size=(2, 2000))
    di = np.concatenate((di, wild[0]))
    dq = np.concatenate((dq, wild[1]))
    count = len(di)
    cycles = arrival_cycles(count, rng, bursts=((500, 100),))
    loads = []
    schedule = {}
    at = 300
    weights = [(1200, -900), (-32768, 32767), (32767, 32767), (-5, 7), (0, 0), (20000, -20000)]
    for w in weights:
        index = at + int(rng.integers(100, 600))
        issue_cycle = int(cycles[index - 40])
        schedule[issue_cycle] = (index % 1024, w)
        loads.append((index, w[0], w[1]))
        at = index + 50
    words = [0] * (int(cycles[-1]) + 1)
    for n, cycle in enumerate(cycles):
        words[int(cycle)] = (1 << 32) | (field(dq[n], 16) << 16) | field(di[n], 16)
    held = (0, 0)
    for cycle in range(len(words)):
        if cycle in schedule:
            index, held = schedule[cycle]
            words[cycle] |= (1 << 75) | (index << 65)
        words[cycle] |= (field(held[1], 16) << 49) | (field(held[0], 16) << 33)
    lines = simulate(binary, work / "iq_correct", words, 76)
    observed = [tuple(int(v) for v in line.split()) for line in lines if line]
    out_i, out_q = fe.iq_correct(di, dq, loads)
    expected = list(zip(out_i.tolist(), out_q.tolist()))
    bad = compare(expected, observed)
    tally.check("iq_correct_output", bad < 0, f"samples {len(observed)} first mismatch {bad}")
    saturated = int(np.sum(np.abs(out_i) == 32767) + np.sum(out_i == -32768))
    tally.check("iq_correct_saturation_exercised", saturated > 0, f"saturated {saturated}")


def test_halfband(tally, work, rng, burst):
    name = "halfband_burst" if burst else "halfband"
    binary = build("tb_halfband_dec", ["halfband_dec.sv", "slot_buffer.sv"], work / name)
    i, q = tv_codes(4, 30000, 7)
    di, dq = fe.dc_remove(i, q)
    ci, cq = fe.iq_correct(di, dq)
    wild = rng.integers(-32768, 32768, size=(2, 3000))
    ci = np.concatenate((ci, wild[0]))
    cq = np.concatenate((cq, wild[1]))
    bursts = ((4000, 400),) if burst else ()
    cycles = arrival_cycles(len(ci), rng, bursts=bursts)
    words = frames(cycles, [(1 << 32) | (field(b, 16) << 16) | field(a, 16) for a, b in zip(ci, cq)])
    lines = simulate(binary, work / name, words, 33)
    rows = {"h1": [], "h2": [], "sl": [], "ov": []}
    for line in lines:
        if line:
            tag, cycle, a, b = line.split()
            rows[tag].append((int(cycle), int(a), int(b)))
    h1_i, h1_q = fe.halfband_dec(ci, cq)
    h2_i, h2_q = fe.halfband_dec(h1_i, h1_q)
    bad = compare(list(zip(h1_i.tolist(), h1_q.tolist())), [r[1:] for r in rows["h1"]])
    tally.check(f"{name}_first_stage", bad < 0, f"samples {len(rows['h1'])} first mismatch {bad}")
    bad = compare(list(zip(h2_i.tolist(), h2_q.tolist())), [r[1:] for r in rows["h2"]])
    tally.check(f"{name}_second_stage", bad < 0, f"samples {len(rows['h2'])} first mismatch {bad}")
    latency1 = {rows["h1"][m][0] - int(cycles[2 * (m + fe.HB_DROP) + 1]) for m in range(len(rows["h1"]))}
    tally.check(f"{name}_fixed_latency", len(latency1) == 1, f"latencies {sorted(latency1)}")
    slot_cycles, lost = fe.slot_buffer_times([r[0] for r in rows["h2"]])
    tally.check(f"{name}_slot_times", slot_cycles[:len(rows["sl"])] == [r[0] for r in rows["sl"]]
                and len(rows["ov"]) == lost,
                f"slots {len(rows['sl'])} lost {lost} overflow pulses {len(rows['ov'])}")
    spacing = np.diff([r[0] for r in rows["sl"]])
    tally.check(f"{name}_slot_spacing", spacing.min() >= fe.SLOT_CYCLES, f"min spacing {spacing.min()}")
    if burst:
        tally.check(f"{name}_overflow_seen", lost > 0, f"lost {lost}")
    else:
        tally.check(f"{name}_no_overflow", lost == 0 and not rows["ov"], f"lost {lost}")
        data = [r[1:] for r in rows["sl"]]
        bad = compare(list(zip(h2_i.tolist(), h2_q.tolist())), data)
        tally.check(f"{name}_slot_data", bad < 0, f"first mismatch {bad}")


# ----------------------------------------------------------------------------
# Sync detector, sync-tip store and estimator
# ----------------------------------------------------------------------------
SRAM_MODELS = pathlib.Path(__import__("os").environ.get("PDK_ROOT", "/nonexistent")) \
    / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SYNC_LMS_RTL = ["atvd_pkg.sv", "sync_detect.sv", "pipelined_multiplier.sv", "synctip_store.sv",
                "sram_1p.sv", "iq_lms.sv", "wide_multiplier.sv"]
SYNC_LMS_MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
                   "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
ESTIMATE_CYCLES_MAX = fe.LMS_APPLY_WAIT * fe.SLOT_CYCLES


def build_sync_lms(work):
    """The estimator test needs the PDK's memory models."""
    macros = [SRAM_MODELS / name for name in SYNC_LMS_MACROS]
    missing = [str(m) for m in macros if not m.is_file()]
    if missing:
        raise RuntimeError(f"memory models not found: {missing}")
    work.mkdir(parents=True, exist_ok=True)
    top = "tb_sync_lms"
    files = [str(HERE / f"{top}.sv")] + [str(RTL / s) for s in SYNC_LMS_RTL] + [str(m) for m in macros]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-DFUNCTIONAL", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", top,
               "--Mdir", str(work / "obj"), "-o", f"V{top}"] + start_build_options() + files
    log = work / "verilator.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        print(log.read_text()[-4000:])
        raise RuntimeError(f"verilator failed for {top}")
    return work / "obj" / f"V{top}"


def slot_stream(standard, lines, seed, **extra):
    """Slot samples of the open-loop chain (zero weight) for a test signal."""
    i, q = tv_codes(standard, lines * 3456, seed, **extra)
    di, dq = fe.dc_remove(i, q)
    ci, cq = fe.iq_correct(di, dq)
    h1_i, h1_q = fe.halfband_dec(ci, cq)
    return fe.halfband_dec(h1_i, h1_q)


def slot_gaps(count, rng):
    """Mostly the minimum spacing of 8 cycles, some longer."""
    gaps = np.full(count, fe.SLOT_CYCLES, dtype=np.int64)
    longer = rng.random(count) < 0.3
    gaps[longer] += rng.integers(1, 5, int(longer.sum()))
    gaps[0] = 4
    return gaps


def run_sync_lms(binary, work, standard, slot_i, slot_q, gaps, enable, file_flags=None, options=()):
    """Plays the slots and returns the records of the testbench by kind."""
    count = len(slot_i)
    flags_word = np.zeros(count, dtype=np.int64) if file_flags is None else file_flags
    words = [(int(g) << 37) | (int(e) << 36) | (int(f) << 32) | (field(b, 16) << 16) | field(a, 16)
             for g, e, f, a, b in zip(gaps, enable, flags_word, slot_i, slot_q)]
    work.mkdir(parents=True, exist_ok=True)
    (work / "stim.hex").write_text("".join(f"{w:012x}\n" for w in words))
    command = [str(binary), f"+standard={standard}"] + start_run_options()
    if file_flags is not None:
        command.append("+file_flags")
    command += list(options)
    subprocess.run(command, cwd=work, check=True, stdout=subprocess.DEVNULL)
    records = {}
    for line in (work / "result.txt").read_text().split("\n"):
        if line:
            kind, *values = line.split()
            records.setdefault(kind, []).append(tuple(int(v) for v in values))
    return records


def enable_runs(enable):
    """(start, stop, value) for each run of a constant enable."""
    edges = np.flatnonzero(np.diff(enable)) + 1
    bounds = [0] + edges.tolist() + [len(enable)]
    return [(a, b, int(enable[a])) for a, b in zip(bounds[:-1], bounds[1:])]


def model_store_lms(standard, slot_i, slot_q, flags, enable):
    store = fe.SynctipStore()
    lms = fe.IqLms(standard)
    filled = []
    loads = []
    for start, stop, value in enable_runs(enable):
        chunk = store.process(slot_i[start:stop], slot_q[start:stop], flags[start:stop], value)
        filled += chunk
        loads += lms.process(flags[start:stop], chunk, value)
    # the accumulator and the intermediate values of every block
    acc = (0, 0)
    blocks = []
    for count, (_, _, words) in enumerate(filled):
        acc, info = fe.lms_block(words, standard, acc, min(count, fe.LMS_STEP_UPDATES))
        blocks.append((acc, info))
    return filled, loads, blocks


def expected_records(blocks):
    """The estimator's records by kind, from the model's intermediate values."""
    pictures = []
    rhos = []
    downs = []
    sums = []
    for _, info in blocks:
        for line in info["lines"]:
            pictures.append(line["pictures"])
            rhos += [(hypothesis,) + rho for hypothesis, rho in enumerate(line.get("rho", []))]
            if "error" in line:
                downs += [(0, line["error"][0]), (1, line["error"][1])]
        sums.append(info["error"])
    return {"PIC": pictures, "RHO": rhos, "DOWN": downs, "ESUM": sums}


def check_store_lms(tally, name, records, standard, filled, loads, blocks):
    end = records.get("END", [(-1, -1)])[0]
    tally.check(f"{name}_testbench_finished", end != (-1, -1))
    rtl_fills = [r[0] for r in records.get("FILL", [])]
    tally.check(f"{name}_fill_slots", rtl_fills == [f[0] for f in filled],
                f"rtl {len(rtl_fills)} model {len(filled)} first {rtl_fills[:3]} {[f[0] for f in filled][:3]}")
    expected = expected_records(blocks)
    for kind, label in (("PIC", "picture_sums"), ("RHO", "phase_tests"), ("DOWN", "line_errors"),
                        ("ESUM", "block_errors")):
        observed = records.get(kind, [])
        bad = compare(expected[kind], observed)
        detail = f"values {len(expected[kind])} first mismatch {bad}"
        if bad >= 0:
            detail += (f" model {expected[kind][bad] if bad < len(expected[kind]) else None}"
                       f" rtl {observed[bad] if bad < len(observed) else None}")
        tally.check(f"{name}_{label}", bad < 0, detail)
    done = records.get("DONE", [])
    bad = compare([b[0] for b in blocks], [d[1:] for d in done])
    tally.check(f"{name}_weight_accumulator", bad < 0, f"first mismatch {bad}")
    longest = max([d[0] for d in done], default=0)
    tally.check(f"{name}_estimate_time", longest < ESTIMATE_CYCLES_MAX and end[1] == 0,
                f"longest {longest} cycles, limit {ESTIMATE_CYCLES_MAX}, loads while busy {end[1]}")
    expected = [(index // 4 - fe.LMS_APPLY_DELAY, index % 1024, re, im) for index, re, im in loads]
    bad = compare(expected, records.get("LOAD", []))
    tally.check(f"{name}_weight_loads", bad < 0, f"loads {len(expected)} first mismatch {bad}")
    return len(filled), len(expected)


class PulseWidths(fe.SyncDetect):
    """The model's detector, keeping the width of every pulse it ends."""

    def __init__(self, standard):
        super().__init__(standard)
        self.widths = []

    def classify(self):
        self.widths.append(self.width)
        return super().classify()


def add_bursts(standard, slot_i, slot_q):
    """Copies 4 to 19 sync-tip samples of each line into its active part,
    so that pulses around the 16-sample glitch limit occur."""
    flags, _ = fe.sync_detect(slot_i, slot_q, standard)
    starts = np.flatnonzero(flags[:, fe.FLAG_LINE_START])
    slot_i = slot_i.copy()
    slot_q = slot_q.copy()
    for number, start in enumerate(starts[1:-1]):
        length = 4 + number % 16
        source = slice(start + 5, start + 5 + length)
        target = slice(start + 430, start + 430 + length)
        slot_i[target] = slot_i[source]
        slot_q[target] = slot_q[source]
    return slot_i, slot_q


def flat_lines(standard, segments, flags, work):
    """Writes the flat range of every line start for the testbench, taken
    from the same segments without sound, noise, tuner offset, imbalance or
    DC."""
    code = fe.standard_code(standard)
    parts = []
    for lines, seed, extra in segments:
        # the tuner offset turns the carrier by up to 4 degrees across a window
        fields = dict(extra, sound=[], noise_rms=0.0, carrier_error_hz=0.0)
        sig = tv.Signal(standard=code, seed=seed, **fields)
        i, q, _ = tv.synthesize(sig, lines * 3456)
        parts.append(flat_tip.derotated(*flat_tip.front_end(i, q), code))
    table = flat_tip.line_table(np.concatenate(parts), flags, code)
    work.mkdir(parents=True, exist_ok=True)
    (work / "flat.txt").write_text("".join(f"{first} {last}\n" for first, last, _ in table))
    return table


def check_window_flat(tally, name, records, table):
    """Every window lies inside the flat range of its line, and windows on
    line syncs were seen."""
    counts = {kind: [0, 0, 0] for kind in range(len(flat_tip.KIND_NAMES))}
    for kind in (row[2] for row in table):
        counts[kind][0] += 1
    for line, first, last, inside in records.get("WINDOW", []):
        kind = table[line][2] if 0 <= line < len(table) else flat_tip.KIND_NONE
        counts[kind][1] += 1
        counts[kind][2] += 1 - inside
    off = sum(c[2] for c in counts.values())
    detail = ", ".join(f"{flat_tip.KIND_NAMES[k]} {c[0]} lines {c[1]} windows {c[2]} off"
                       for k, c in counts.items() if c[0] or c[1])
    tally.check(f"{name}_window_flat", off == 0 and counts[flat_tip.KIND_NORMAL][1] > 0, detail)


def test_sync_case(tally, work, rng, name, standard, segments, vertical=True, bursts=False):
    """segments: (lines, seed, extra Signal fields) played back to back.
    vertical: the case must skip lines of a vertical interval, otherwise it
    must lose lock and find it again.  bursts: short pulses in every line."""
    binary = build_sync_lms(work / "sync_lms")
    parts = [slot_stream(fe.standard_code(standard), lines, seed, **extra)
             for lines, seed, extra in segments]
    slot_i = np.concatenate([p[0] for p in parts])
    slot_q = np.concatenate([p[1] for p in parts])
    if bursts:
        slot_i, slot_q = add_bursts(standard, slot_i, slot_q)
        model = PulseWidths(standard)
        model.process(slot_i, slot_q)
        near = sorted({w for w in model.widths if 12 <= w < 20})
        tally.check(f"{name}_short_pulses", any(w < 16 for w in near) and 16 in near,
                    f"widths near the limit {near}")
    gaps = slot_gaps(len(slot_i), rng)
    enable = np.ones(len(slot_i), dtype=np.int64)
    flags, lock = fe.sync_detect(slot_i, slot_q, standard)
    table = flat_lines(standard, segments, flags, work / name)
    records = run_sync_lms(binary, work / name, standard, slot_i, slot_q, gaps, enable)
    check_window_flat(tally, name, records, table)
    expected = [(n,) + tuple(int(v) for v in flags[n]) + (int(lock[n]),) for n in range(len(slot_i))]
    observed = records.get("F", [])
    bad = compare(expected, observed)
    tally.check(f"{name}_flags", bad < 0, f"slots {len(observed)} first mismatch {bad}"
                + (f" model {expected[bad]} rtl {observed[bad] if bad < len(observed) else None}"
                   if bad >= 0 else ""))
    end = records.get("END", [(-1, -1)])[0]
    tally.check(f"{name}_flags_three_cycles", end[0] == 0 and len(observed) == len(slot_i),
                f"timing errors {end[0]}")
    locked = int(lock.sum())
    windows = int(flags[:, fe.FLAG_WINDOW].sum())
    skipped = int(np.sum(flags[:, fe.FLAG_SKIP] & flags[:, fe.FLAG_LINE_START] & lock))
    losses = int(np.sum((lock[:-1] == 1) & (lock[1:] == 0)))
    seen = skipped > 0 if vertical else losses > 0 and lock[-1] == 1
    tally.check(f"{name}_exercised", locked > 0 and windows > 0 and seen,
                f"locked slots {locked} window slots {windows} skipped locked lines {skipped} "
                f"lock losses {losses}")
    if len(slot_i) > 250 * fe.LINE_SAMPLES[fe.standard_code(standard)]:
        model = fe.SyncDetect(standard)
        predicted = 0
        for n in range(len(slot_i)):
            if model.pos == 0 and model.locked and model.skip and not model.vert_prev \
                    and model.since_vsync >= model.skip_from:
                predicted += 1
            model.step(int(slot_i[n]), int(slot_q[n]))
        tally.check(f"{name}_predicted_skip_exercised", predicted > 0, f"lines skipped ahead of the broad pulses {predicted}")
    filled, loads, blocks = model_store_lms(fe.standard_code(standard), slot_i, slot_q, flags, enable)
    fills, load_count = check_store_lms(tally, name, records, fe.standard_code(standard),
                                        filled, loads, blocks)
    tally.check(f"{name}_estimator_exercised", fills >= 2 and load_count >= 1,
                f"fills {fills} loads {load_count}")


def test_lms_keep(tally, work, rng):
    """Weights hold while dsp_quiesce is high and survive a reset of the
    region that leaves rst_keep_n high."""
    binary = build_sync_lms(work / "sync_lms")
    slot_i, slot_q = slot_stream(0, 44, 21, first_line=600)
    gaps = slot_gaps(len(slot_i), rng)
    enable = np.ones(len(slot_i), dtype=np.int64)
    held = run_sync_lms(binary, work / "lms_quiesce", 0, slot_i, slot_q, gaps, enable, options=["+quiesce"])
    accumulators = {d[1:] for d in held.get("DONE", [])}
    tally.check("lms_quiesce_holds", len(held.get("FILL", [])) >= 2 and not held.get("LOAD")
                and accumulators == {(0, 0)},
                f"fills {len(held.get('FILL', []))} loads {len(held.get('LOAD', []))} accumulators {accumulators}")
    kept = run_sync_lms(binary, work / "lms_keep", 0, slot_i, slot_q, gaps, enable,
                        options=["+soft_reset_after_load=2"])
    records = kept.get("KEEP", [])
    tally.check("lms_soft_reset_keeps", len(records) == 2 and records[0] == records[1]
                and records[0][2:] != (0, 0) and records[0][:2] == kept["DONE"][-1][1:],
                f"before {records[:1]} after {records[1:]}")


def synthetic_lines(rng, kinds, lengths):
    """Flags of a slot stream built line by line.  kinds: per line one of
    good, skip, bad (one level failure), bad_last (failure on the last
    sample), short (29 captures), long (31 captures), idle (enable low)."""
    flags = []
    enable = []
    for kind, length in zip(kinds, lengths):
        line = np.zeros((length, 4), dtype=np.int64)
        line[0, 0] = 1
        if kind not in ("skip", "idle"):
            captures = list(range(42, 57)) + list(range(123, 138))
            if kind == "short":
                captures.remove(int(rng.choice(captures[:-1])))
            if kind == "long":
                captures.insert(15, 57)
            for pos in captures:
                line[pos, 1] = 1
                line[pos, 3] = 1
            line[137, 2] = 1
            if kind == "bad":
                line[int(rng.choice(captures)), 3] = 0
            if kind == "bad_last":
                line[137, 3] = 0
        flags.append(line)
        enable.append(np.full(length, 0 if kind == "idle" else 1, dtype=np.int64))
    return np.concatenate(flags), np.concatenate(enable)


def flags_from_file(flags4):
    flags = np.zeros((len(flags4), 6), dtype=np.int64)
    flags[:, fe.FLAG_LINE_START] = flags4[:, 0]
    flags[:, fe.FLAG_CAPTURE] = flags4[:, 1]
    flags[:, fe.FLAG_CAPTURE_LAST] = flags4[:, 2]
    flags[:, fe.FLAG_LEVEL_OK] = flags4[:, 3]
    return flags


def place_load_points(rng, kinds, lengths):
    """Moves one line start after each fill to exactly 1,699 or 1,700 slots
    after it, alternately, by changing the length of the line before.  The
    store decides from the flags alone, so later fills move by the same
    amount."""
    flags4, enable = synthetic_lines(rng, kinds, lengths)
    zero = np.zeros(len(flags4), dtype=np.int64)
    store = fe.SynctipStore()
    fills = []
    for start, stop, value in enable_runs(enable):
        fills += [f[0] for f in store.process(zero[start:stop], zero[start:stop],
                                              flags_from_file(flags4[start:stop]), value)]
    lengths = list(lengths)
    moved = 0
    for number, fill in enumerate(fills):
        fill += moved
        starts = np.concatenate(([0], np.cumsum(lengths)[:-1]))
        target = fill + fe.LMS_APPLY_WAIT - (number % 2)
        line = int(np.searchsorted(starts, target - 150))
        change = target - int(starts[line])
        if lengths[line - 1] + change < 140 or starts[line] <= fill:
            raise RuntimeError("load point cannot be placed")
        lengths[line - 1] += change
        moved += change
    return lengths


def block_data(rng, kind, pos, phase):
    """Samples of one line at positions pos for a block kind."""
    count = len(pos)
    if kind == "zero":
        return np.zeros(count, dtype=np.int64), np.zeros(count, dtype=np.int64)
    if kind == "constant":
        return np.full(count, -12345, dtype=np.int64), np.full(count, 23456, dtype=np.int64)
    if kind == "full":
        return rng.integers(-32768, 32768, count), rng.integers(-32768, 32768, count)
    if kind == "corner":
        return rng.choice([-32768, 32767], count), rng.choice([-32768, 32767], count)
    omega = 2 * np.pi * fe.PICTURE_OFFSET_HZ[0] / fe.SLOT_RATE_HZ
    if kind == "sound_heavy":
        # strong carrier on the notch zero, weak picture on its mirror
        y = 20000 * np.exp(-1j * (omega * pos + phase)) + 300 * np.exp(1j * omega * pos)
        return np.round(y.real).astype(np.int64), np.round(y.imag).astype(np.int64)
    if kind in ("late", "early", "moved", "bright"):
        # tone with an image and a sound carrier on its mirror.  late and
        # early take the porch range one sample after or before its place,
        # moved turns the sound carrier between the ranges as FM would, and
        # bright has the porch four times the tip with the sound moved.
        porch = pos >= 100
        shift = {"late": 1, "early": -1}.get(kind, 0)
        at = pos + np.where(porch, shift, 0)
        tip_level, porch_level = (5000.0, 20000.0) if kind == "bright" else (20000.0, 5000.0)
        tone = np.where(porch, porch_level, tip_level) * np.exp(1j * (omega * at + phase))
        jump = rng.uniform(0.6, 2.5) * rng.choice([-1, 1]) if kind in ("moved", "bright") else 0.0
        sound = 6000 * np.exp(-1j * (omega * at - 1.1 - np.where(porch, jump, 0.0)))
        y = tone + (0.12 - 0.05j) * np.conj(tone) + sound + rng.normal(0, 30, count) * (1 + 1j)
        return np.round(y.real).astype(np.int64), np.round(y.imag).astype(np.int64)
    # tone with an image of the given sign, tip four times the porch; the
    # image_ kinds drive the weight to its limits, faint gives a small error
    sign = -1 if kind.endswith("minus") else 1
    scale = {"small_plus": 0.01, "small_minus": 0.003, "tiny": 0.0004}.get(kind, 1.0)
    image = {"image_plus": 0.9 + 0.3j, "image_minus": 0.9 + 0.3j, "faint": 0.0001}.get(kind, 0.25 + 0.1j)
    noise = 3.0 if kind == "faint" else 30 * scale
    level = np.where(pos < 100, 20000.0, 5000.0) * scale
    tone = level * np.exp(1j * (omega * pos + phase))
    y = tone + sign * image * np.conj(tone) + rng.normal(0, noise, count) * (1 + 1j)
    y = np.clip(y.real, -32768, 32767) + 1j * np.clip(y.imag, -32768, 32767)
    return np.round(y.real).astype(np.int64), np.round(y.imag).astype(np.int64)


def tone_block(alpha, phases):
    """Buffer words of 8 lines of a tone with an image, tip four times the
    porch, scaled by alpha."""
    omega = 2 * np.pi * fe.PICTURE_OFFSET_HZ[0] / fe.SLOT_RATE_HZ
    pos = np.concatenate((np.arange(42, 57), np.arange(123, 138)))
    words = []
    for phase in phases:
        tone = np.where(pos < 100, 20000.0, 5000.0) * alpha * np.exp(1j * (omega * pos + phase))
        y = tone + (0.25 + 0.1j) * np.conj(tone)
        words += list(zip(np.round(y.real).astype(int).tolist(), np.round(y.imag).astype(int).tolist()))
    return words


def amplitude_block(rng, target):
    """Buffer words whose larger picture amplitude is exactly target, found
    by bisection on the scale.  Used on both sides of the cube levels."""
    phases = rng.uniform(0, 2 * np.pi, fe.STORE_LINES)

    def amplitude(alpha):
        return max(fe.lms_block(tone_block(alpha, phases), 0, (0, 0))[1]["lines"][0]["amp"])

    grid = np.linspace(0.5, 1.0, 201)
    values = [amplitude(a) for a in grid]
    bracket = [k for k in range(200) if values[k] < target <= values[k + 1]]
    low, high = grid[bracket[0]], grid[bracket[0] + 1]
    for _ in range(40):
        middle = (low + high) / 2
        if amplitude(middle) >= target:
            high = middle
        else:
            low = middle
    words = tone_block(high, phases)
    if amplitude(high) != target:
        raise RuntimeError(f"no block with amplitude {target}")
    return words


def store_state(kinds):
    """Buffer lines in use after a line sequence (the store decides from the
    flags alone)."""
    rng = np.random.default_rng(0)
    flags4, enable = synthetic_lines(rng, kinds, [300] * len(kinds))
    zero = np.zeros(len(flags4), dtype=np.int64)
    store = fe.SynctipStore()
    for start, stop, value in enable_runs(enable):
        store.process(zero[start:stop], zero[start:stop], flags_from_file(flags4[start:stop]), value)
    return store.line + store.pair_open


def test_store_lms(tally, work, rng):
    """Synthetic flags: pairs, bad, short and skipped lines, enable low,
    extreme data, the skip paths of the estimator, both weight limits and
    the cube levels."""
    binary = build_sync_lms(work / "sync_lms")
    mixed = ["good", "good", "bad", "good", "skip", "good", "good", "short", "good", "long",
             "good", "good", "bad_last", "good", "idle", "good", "good"] + ["idle"] * 6
    compact = ["good"] * 8 + ["idle"] * 6
    plan = ([("image_plus", compact)] * 18
            + [(block, mixed) for block in ("full", "corner", "zero", "constant", "small_plus",
                                            "small_minus", "tiny", "sound_heavy", "sound_heavy")])
    kinds = []
    line_data = []
    for block, pattern in plan:
        kinds += pattern
        line_data += [block] * len(pattern)

    # blocks of known words on both sides of each cube level
    for target in (20641, 20642, 26007, 26008):
        kinds += ["good"] * (fe.STORE_LINES - store_state(kinds))
        line_data += ["image_plus"] * (len(kinds) - len(line_data))
        words = amplitude_block(rng, target)
        for line in range(fe.STORE_LINES):
            kinds.append("good")
            line_data.append(words[line * fe.STORE_LINE_WORDS:(line + 1) * fe.STORE_LINE_WORDS])
        kinds += ["idle"] * 6
        line_data += ["zero"] * 6

    for block, pattern in ([(kind, compact) for kind in ("late", "early", "moved", "bright", "faint")] * 2
                           + [("image_minus", compact)] * 36):
        kinds += pattern
        line_data += [block] * len(pattern)

    lengths = place_load_points(rng, kinds, [300] * len(kinds))
    flags4, enable = synthetic_lines(rng, kinds, lengths)
    count = len(flags4)
    slot_i = np.zeros(count, dtype=np.int64)
    slot_q = np.zeros(count, dtype=np.int64)
    start = 0
    capture = np.concatenate((np.arange(42, 57), np.arange(123, 138)))
    for data, length in zip(line_data, lengths):
        if isinstance(data, str):
            a, b = block_data(rng, data, np.arange(length), rng.uniform(0, 2 * np.pi))
            slot_i[start:start + length] = a
            slot_q[start:start + length] = b
        else:
            slot_i[start + capture] = [w[0] for w in data]
            slot_q[start + capture] = [w[1] for w in data]
        start += length
    flags = flags_from_file(flags4)
    file_flags = (flags4[:, 0] << 3) | (flags4[:, 1] << 2) | (flags4[:, 2] << 1) | flags4[:, 3]
    gaps = slot_gaps(count, rng)
    records = run_sync_lms(binary, work / "store_lms", 0, slot_i, slot_q, gaps, enable, file_flags)
    filled, loads, blocks = model_store_lms(0, slot_i, slot_q, flags, enable)
    check_store_lms(tally, "store_lms", records, 0, filled, loads, blocks)
    waits = [index // 4 - fe.LMS_APPLY_DELAY - f[0] for (index, _, _), f in zip(loads, filled)]
    tally.check("store_lms_load_boundary", fe.LMS_APPLY_WAIT in waits
                and any(w > fe.LMS_APPLY_WAIT for w in waits),
                f"slots from fill to load {sorted(set(waits))[:6]}")
    lines = [line for _, info in blocks for line in info["lines"]]
    skipped = sum(1 for b in blocks if b[1].get("skipped"))
    silent = sum(1 for line in lines if "error" not in line)
    limits = {b[0][0] for b in blocks} | {b[0][1] for b in blocks}
    limited = int(fe.LMS_WEIGHT_LIMIT in limits) + int(-fe.LMS_WEIGHT_LIMIT in limits)
    amps = {max(line["amp"]) for line in lines if "amp" in line}
    levels = all(a in amps for a in (20641, 20642, 26007, 26008))
    saturated = sum(1 for b in blocks if "delta" in b[1] and fe.LMS_DELTA_LIMIT in map(abs, b[1]["delta"]))
    steps = sorted({line["step"] for line in lines if line.get("coherent")})
    orders = sorted({line["sizes"][1] > line["sizes"][0] for line in lines if "sizes" in line})
    downs = sorted({line["down"] for line in lines if "down" in line})
    q_shifts = sorted({line["shift_q"] for line in lines if "shift_q" in line})
    error_shifts = sorted({b[1]["shift_error"] for b in blocks if "shift_error" in b[1]})
    totals = sorted({b[1]["total"] for b in blocks if "total" in b[1]})
    late = sum(1 for b in blocks if "delta" in b[1] and b[1]["updates"] >= fe.LMS_STEP_UPDATES)
    tally.check("store_lms_exercised", skipped >= 2 and silent >= 8 and limited == 2 and levels
                and saturated >= 1 and len(filled) >= 30 and steps == [-1, 0, 1] and orders == [False, True]
                and -4 in downs and min(downs) < -4 and min(q_shifts) < 0 < max(q_shifts)
                and min(error_shifts) < 0 < max(error_shifts) and min(totals) < 0 < max(totals) and late >= 1,
                f"fills {len(filled)} skipped blocks {skipped} silent lines {silent} weight limits {limited} "
                f"cube levels {levels} delta limited {saturated} coherent steps {steps} size orders {orders} "
                f"downs {downs[:3]}..{downs[-3:]} q shifts {q_shifts[0]}..{q_shifts[-1]} "
                f"error shifts {error_shifts} step shifts {totals} late steps {late}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
UNITS = {
    "dc_remove": lambda t, w, r: test_dc_remove(t, w, r),
    "iq_correct": lambda t, w, r: test_iq_correct(t, w, r),
    "halfband": lambda t, w, r: test_halfband(t, w, r, False),
    "halfband_burst": lambda t, w, r: test_halfband(t, w, r, True),
    "sync_bg": lambda t, w, r: test_sync_case(t, w, r, "sync_bg", 0, [(44, 21, {"first_line": 600})]),
    "sync_dk_jump": lambda t, w, r: test_sync_case(
        t, w, r, "sync_dk_jump", 1, [(30, 22, {"first_line": 40}),
                                     (34, 23, {"first_line": 90, "start_us": 47.3})], False),
    "sync_i": lambda t, w, r: test_sync_case(t, w, r, "sync_i", 2, [(36, 24, {"first_line": 295})]),
    "sync_l": lambda t, w, r: test_sync_case(t, w, r, "sync_l", 3, [(44, 25, {"first_line": 600})]),
    "sync_l_flat": lambda t, w, r: test_sync_case(t, w, r, "sync_l_flat", 3,
                                                  [(44, 33, {"first_line": 600, "video": "flat"})]),
    "sync_mn": lambda t, w, r: test_sync_case(t, w, r, "sync_mn", 4, [(44, 26, {"first_line": 500})]),
    "sync_reserved": lambda t, w, r: test_sync_case(t, w, r, "sync_reserved", 6,
                                                    [(40, 27, {"first_line": 290})]),
    "sync_glitch": lambda t, w, r: test_sync_case(t, w, r, "sync_glitch", 0,
                                                  [(44, 30, {"first_line": 600})], bursts=True),
    "sync_bg_field": lambda t, w, r: test_sync_case(t, w, r, "sync_bg_field", 0,
                                                    [(345, 28, {"first_line": 600})]),
    "sync_dk_field": lambda t, w, r: test_sync_case(t, w, r, "sync_dk_field", 1,
                                                    [(44, 32, {"first_line": 600})]),
    "sync_mn_field": lambda t, w, r: test_sync_case(t, w, r, "sync_mn_field", 4,
                                                    [(300, 29, {"first_line": 500})]),
    # estimator cases of the convergence run, open loop
    "lms_bg_a2": lambda t, w, r: test_sync_case(
        t, w, r, "lms_bg_a2", 0, [(44, 31, {"first_line": 600, "carrier_error_hz": -5000.0,
                                             "sound": [(5.5e6, -13.0, 50e3, 15000.0),
                                                       (5.7421875e6, -20.0, 50e3, 1000.0)]})]),
    "lms_bg_line": lambda t, w, r: test_sync_case(
        t, w, r, "lms_bg_line", 0, [(44, 32, {"first_line": 600, "carrier_error_hz": 7812.5,
                                               "sound": [(5.5e6, -13.0), (5.7421875e6, -20.0)]})]),
    "lms_dk_a2": lambda t, w, r: test_sync_case(
        t, w, r, "lms_dk_a2", 1, [(90, 33, {"first_line": 600, "carrier_error_hz": 1000.0,
                                             "sound": [(6.5e6, -10.0, 50e3, 1000.0),
                                                       (6.2578125e6, -17.0, 50e3, 3000.0)]})]),
    "lms_l_am": lambda t, w, r: test_sync_case(
        t, w, r, "lms_l_am", 3, [(90, 34, {"first_line": 600, "carrier_error_hz": -6000.0, "burst": False,
                                            "sound": [(6.5e6, -10.0, 0.0, 1000.0, 1.3, 0.5)]})]),
    "lms_mn_fm": lambda t, w, r: test_sync_case(
        t, w, r, "lms_mn_fm", 4, [(44, 35, {"first_line": 500, "carrier_error_hz": 3000.0,
                                             "sound": [(4.5e6, -7.0, 25e3, 15000.0)]})]),
    "store_lms": lambda t, w, r: test_store_lms(t, w, r),
    "lms_keep": lambda t, w, r: test_lms_keep(t, w, r),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "h3" / "unit"))
    parser.add_argument("--start", choices=("zeros", "ones", "random"), default="zeros",
                        help="start state of registers without reset")
    parser.add_argument("--seed", type=int, default=1, help="seed of a random start, 1 or more")
    parser.add_argument("units", nargs="*", default=list(UNITS))
    args = parser.parse_args()
    START["mode"] = args.start
    START["seed"] = args.seed
    print(f"start state {args.start}" + (f", seed {args.seed}" if args.start == "random" else ""))
    tally = Tally()
    check_compare(tally)
    rng = np.random.default_rng(11)
    for unit in args.units:
        UNITS[unit](tally, pathlib.Path(args.work).resolve(), rng)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
