#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace and shift simulation of atvd
# ------------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Chain order of the testbench, scan input and scan output of each
CHAINS = [(f"scan_in_dsp[{k}]", f"scan_out_dsp[{k}]") for k in range(8)] + [
    ("scan_in_adc", "scan_out_adc"),
    ("scan_in_vid", "scan_out_vid"),
    ("scan_in_aud", "scan_out_aud"),
]

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
]

TESTBENCH = Path("tests/scan/scan_shift_tb.sv")


class CheckError(Exception):
    pass


# ==============================================================================
# Liberty
# ==============================================================================
def read_liberty(path):
    """Pin directions and functions of each cell, and which cells hold state."""
    text = Path(path).read_text()
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]+)\s*;')
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        if match.group(1):
            group = match.group(1)
            name = match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "state": False}
                cells[name] = cell
            elif group == "pin" and cell is not None and len(stack) == 3:
                pin = {"direction": None, "function": None}
                cell["pins"][name] = pin
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell["state"] = True
        elif match.group(0) == "}":
            if not stack:
                raise CheckError(f"unbalanced braces in {path}")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "pin" and len(stack) == 2:
                pin = None
        elif pin is not None and len(stack) == 3:
            key = match.group(3)
            value = match.group(4).strip().strip('"')
            if key in ("direction", "function"):
                pin[key] = value
        elif cell is not None and len(stack) == 2 and match.group(3) == "clock_gating_integrated_cell":
            cell["state"] = True
    if not cells:
        raise CheckError(f"no cells read from {path}")
    return cells


def classify(cells):
    """Buffers and inverters by their function, scan flops by their pins."""
    kinds = {}
    for name, cell in cells.items():
        inputs = [p for p, v in cell["pins"].items() if v["direction"] == "input"]
        outputs = [p for p, v in cell["pins"].items() if v["direction"] == "output"]
        if cell["state"]:
            if "SCD" in inputs and "SCE" in inputs:
                kinds[name] = ("scan_flop", None)
            elif "CLK" in inputs and any(cell["pins"][p]["function"] in ("IQ", "IQN") for p in outputs):
                kinds[name] = ("flop", None)
            else:
                kinds[name] = ("state", None)
            continue
        if len(inputs) == 1 and len(outputs) == 1:
            function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "")
            source = inputs[0]
            if function in (source, f"({source})"):
                kinds[name] = ("buffer", (source, outputs[0], 0))
                continue
            if function in (f"!{source}", f"!({source})", f"({source})'", f"{source}'"):
                kinds[name] = ("buffer", (source, outputs[0], 1))
                continue
        kinds[name] = ("logic", None)
    return kinds


# ==============================================================================
# Netlist
# ==============================================================================
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


def net_name(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.wires = set()
        self.instances = {}
        self.alias = {}
        self.parse(tokens(Path(path).read_text()))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def parse(self, items):
        position = 0
        count = len(items)

        def read_reference():
            # One bit: a name with an optional bit select, or a constant
            nonlocal position
            name = items[position]
            position += 1
            if position < count and items[position] == "[" and not name.startswith("\\"):
                name += "[" + items[position + 1] + "]"
                position += 3
            return net_name(name)

        while position < count and items[position] != "module":
            position += 1
        if position == count:
            raise CheckError("no module in the netlist")
        while items[position] != ";":
            position += 1
        position += 1

        while position < count:
            word = items[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                direction = word
                position += 1
                width = None
                if items[position] == "[":
                    width = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while True:
                    name = net_name(items[position])
                    self.wires.add(name)
                    if direction != "wire":
                        if width is None:
                            self.ports[name] = direction
                        else:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = direction
                    position += 1
                    if items[position] == ";":
                        position += 1
                        break
                    position += 1
                continue
            if word == "assign":
                position += 1
                target = read_reference()
                if items[position] != "=":
                    raise CheckError(f"unread assign near {target}")
                position += 1
                source = read_reference()
                if items[position] != ";":
                    raise CheckError(f"unread assign to {target}")
                position += 1
                self.alias[self.find(target)] = self.find(source)
                continue

            # Instance: MASTER NAME ( .PIN(NET), ... );
            master = word
            name = net_name(items[position + 1])
            position += 2
            if items[position] != "(":
                raise CheckError(f"unread statement at {master} {name}")
            position += 1
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    raise CheckError(f"unread connection of {name}")
                pin = items[position + 1]
                position += 3
                nets = []
                if items[position] == "{":
                    position += 1
                    while items[position] != "}":
                        if items[position] == ",":
                            position += 1
                            continue
                        nets.append(read_reference())
                    position += 1
                elif items[position] != ")":
                    nets.append(read_reference())
                position += 1
                pins[pin] = nets
            position += 1
            if items[position] != ";":
                raise CheckError(f"unread end of instance {name}")
            position += 1
            self.instances[name] = (master, pins)

    def loads(self):
        """Every net's load pins, as (instance, pin) pairs."""
        result = {}
        for name, (_master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    result.setdefault(self.find(net), []).append((name, pin))
        return result


# ==============================================================================
# Chain trace
# ==============================================================================
def trace_chains(netlist, kinds):
    loads = netlist.loads()
    # Only the scan outputs end a chain. A last flop may also drive a
    # functional output.
    scan_outputs = {}
    for _scan_in, scan_out in CHAINS:
        if netlist.ports.get(scan_out) == "output":
            scan_outputs.setdefault(netlist.find(scan_out), []).append(scan_out)

    def successors(net):
        """Scan inputs and output ports that a net reaches through buffers."""
        found = []
        pending = [(netlist.find(net), 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in scan_outputs.get(current, []):
                found.append(("port", port, parity))
            for instance, pin in loads.get(current, []):
                master, pins = netlist.instances[instance]
                kind, detail = kinds.get(master, ("unknown", None))
                if kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", instance, parity))
                elif kind == "buffer" and pin == detail[0]:
                    for output in pins.get(detail[1], []):
                        pending.append((netlist.find(output), parity ^ detail[2]))
        return found

    flop_pins = {}
    for name, (master, pins) in netlist.instances.items():
        if kinds.get(master, ("", None))[0] == "scan_flop":
            flop_pins[name] = pins

    results = []
    on_chain = set()
    for scan_in, scan_out in CHAINS:
        row = {"chain": scan_out, "length": None, "traced": 0, "parity": 0, "first": "-", "last": "-",
               "error": None}
        results.append(row)
        if scan_in not in netlist.ports or scan_out not in netlist.ports:
            row["error"] = "port missing"
            continue
        members = []
        found = successors(scan_in)
        parity = 0
        while True:
            if len(found) != 1:
                place = members[-1] if members else scan_in
                what = "no scan input or output" if not found else f"{len(found)} branches"
                row["error"] = f"{what} after {place}"
                break
            kind, target, step = found[0]
            parity ^= step
            if kind == "port":
                if target != scan_out:
                    row["error"] = f"ends at {target}"
                break
            if target in on_chain:
                row["error"] = f"{target} already on a chain"
                break
            on_chain.add(target)
            members.append(target)
            pins = flop_pins[target]
            found = []
            for output, inverted in (("Q", 0), ("Q_N", 1)):
                for net in pins.get(output, []):
                    found += [(entry[0], entry[1], entry[2] ^ inverted) for entry in successors(net)]
        row["length"] = len(members) if row["error"] is None else None
        row["traced"] = len(members)
        row["parity"] = parity
        if members:
            row["first"] = members[0]
            row["last"] = members[-1]

    off_chain = sorted(set(flop_pins) - on_chain)
    plain_flops = sum(1 for master, _pins in netlist.instances.values() if kinds.get(master, ("", None))[0] == "flop")
    return results, off_chain, plain_flops


# ==============================================================================
# Flow report
# ==============================================================================
def read_report(path):
    rows = {}
    off_chain = None
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "domain", "length"]:
        raise CheckError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "off_chain" and len(fields) == 3:
            off_chain = int(fields[2])
        elif len(fields) == 5 and fields[2].isdigit():
            rows[fields[0]] = (int(fields[2]), fields[3].replace("\\", ""), fields[4].replace("\\", ""))
        else:
            raise CheckError(f"{path}: unread line '{line}'")
    return rows, off_chain


# ==============================================================================
# Simulation
# ==============================================================================
def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found")
    return path


def kit_clock_gate(cell_models, destination):
    """The kit's own model of the scan clock gate, which read_liberty leaves out."""
    udp = Path(cell_models, "sg13g2_udp.v").read_text()
    cells = Path(cell_models, "sg13g2_stdcell.v").read_text()
    primitive = re.search(r"^primitive ihp_latch\b.*?^endprimitive", udp, flags=re.S | re.M)
    module = re.search(r"^module sg13g2_slgcp_1\b.*?^endmodule", cells, flags=re.S | re.M)
    if primitive is None or module is None:
        raise CheckError("kit model of ihp_latch or sg13g2_slgcp_1 not found")
    parts = ["`timescale 1ns/10ps", primitive.group(0), "`celldefine", module.group(0), "`endcelldefine", ""]
    Path(destination).write_text("\n".join(parts))


def simulation_netlist(netlist_path, netlist, destination):
    """A copy in which no instance shares its name with a net, which Verilator refuses."""
    clashes = set(netlist.instances) & netlist.wires
    if not clashes:
        return Path(netlist_path)
    taken = netlist.wires | set(netlist.instances)
    renamed = {}
    for name in clashes:
        new_name = name + "_cell"
        while new_name in taken:
            new_name += "_"
        taken.add(new_name)
        renamed[name] = new_name
    header = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
    count = 0
    with open(netlist_path) as source, open(destination, "w") as copy:
        for line in source:
            match = header.match(line)
            if match and net_name(match.group(2)) in renamed:
                name = renamed[net_name(match.group(2))]
                name = "\\" + name + " " if match.group(2).startswith("\\") else name
                line = match.group(1) + name + match.group(3) + line[match.end():]
                count += 1
            copy.write(line)
    if count != len(renamed):
        raise CheckError(f"renamed {count} of {len(renamed)} instances that share a net's name")
    return Path(destination)


def build(args, work, netlist_file):
    require_tool("yosys")
    verilator = require_tool("verilator")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cell_models = Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram_models = [Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", name) for name in SRAM_MODELS]
    for path in sram_models + [Path(args.liberty), TESTBENCH]:
        if not path.is_file():
            raise CheckError(f"{path} missing")

    # Flip-flops and gates from Liberty, since Verilator cannot run the kit's
    # edge-triggered primitives. The clock gate keeps the kit's own model.
    cells_file = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells_file}"],
                   check=True, stdout=subprocess.DEVNULL)
    kit_clock_gate(cell_models, work / "clock_gate_cell.v")

    sources = [cells_file, work / "clock_gate_cell.v", *sram_models, netlist_file, TESTBENCH]
    # The shift takes about a second, so the C++ is compiled without
    # optimization. At 90,000 cells that cut its compile from 7 minutes to 1.
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "-DFUNCTIONAL", "--top-module", "scan_shift_tb",
               "-j", str(args.jobs), "--build-jobs", str(args.jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(work / "obj"), "-o", "../scan_shift_tb", *map(str, sources)]

    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "build.sha256"
    binary = work / "scan_shift_tb"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return None

    start = time.monotonic()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        tail = (work / "build.log").read_text().splitlines()[-20:]
        raise CheckError("verilator build failed:\n" + "\n".join(tail))
    stamp.write_text(digest.hexdigest())
    return time.monotonic() - start


def simulate(args, work, lengths):
    plusargs = [f"+seed={args.seed}", f"+extra={args.extra}"]
    plusargs += [f"+length{index}={length}" for index, length in enumerate(lengths)]
    start = time.monotonic()
    log_path = work / "run.log"
    with open(log_path, "w") as log:
        result = subprocess.run([str(work / "scan_shift_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}", *plusargs],
                                stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    seconds = time.monotonic() - start
    chains = {}
    verdict = None
    for line in log_path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["CHAIN"] and len(fields) == 10:
            chains[int(fields[1])] = {"measured": int(fields[5]), "mismatches": int(fields[7]),
                                      "compared": int(fields[9])}
        elif line.startswith("SCAN SHIFT "):
            verdict = line
    if result.returncode != 0 or verdict is None or len(chains) != len(CHAINS):
        tail = log_path.read_text().splitlines()[-10:]
        raise CheckError("simulation did not finish:\n" + "\n".join(tail))
    return chains, seconds


# ==============================================================================
# Main
# ==============================================================================
def main():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="chain report of the scan stage, compared when it exists")
    parser.add_argument("--liberty", default=f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="pattern bits beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    misses = []

    try:
        if not Path(args.netlist).is_file():
            raise CheckError(f"netlist {args.netlist} missing")
        start = time.monotonic()
        kinds = classify(read_liberty(args.liberty))
        netlist = Netlist(args.netlist)
        rows, off_chain, plain_flops = trace_chains(netlist, kinds)
        trace_seconds = time.monotonic() - start

        report, report_off_chain = ({}, None)
        if args.report and Path(args.report).is_file():
            report, report_off_chain = read_report(args.report)
        elif args.report:
            print(f"note: no chain report at {args.report}, lengths come from the trace alone")

        # The simulation takes the traced length, or the report's where the
        # trace broke, so that a broken chain is still shifted and measured.
        lengths = []
        for row in rows:
            if row["length"] is not None:
                lengths.append(row["length"])
            elif row["chain"] in report:
                lengths.append(report[row["chain"]][0])
            else:
                lengths.append(-1)
        netlist_file = simulation_netlist(args.netlist, netlist, work / "netlist.v")
        renamed = len(set(netlist.instances) & netlist.wires)
        build_seconds = build(args, work, netlist_file)
        tool_version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        chains, run_seconds = simulate(args, work, lengths)
    except (CheckError, subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError) as error:
        print(f"check-scan-shift: cannot run: {error}")
        print("check-scan-shift: FAIL")
        return 1

    print(f"{'chain':<16} {'traced':>7} {'report':>7} {'shifted':>8} {'compared':>9} {'wrong':>6}  result")
    for index, row in enumerate(rows):
        sim = chains[index]
        reasons = []
        if row["error"]:
            reasons.append(f"trace: {row['error']}")
        if report:
            entry = report.get(row["chain"])
            if entry is None:
                reasons.append("not in report")
            else:
                if row["length"] is not None and entry[0] != row["length"]:
                    reasons.append("length differs from report")
                if row["length"] is not None and (entry[1], entry[2]) != (row["first"], row["last"]):
                    reasons.append("end flops differ from report")
        if row["parity"]:
            reasons.append("inverting")
        if sim["measured"] != lengths[index] or lengths[index] < 0:
            reasons.append("shift length differs")
        if sim["mismatches"] != 0 or sim["compared"] <= 0:
            reasons.append("pattern mismatch")
        traced = str(row["length"]) if row["length"] is not None else f"({row['traced']})"
        reported = str(report[row["chain"]][0]) if row["chain"] in report else "-"
        shifted = str(sim["measured"]) if sim["measured"] >= 0 else "none"
        result = "pass" if not reasons else "FAIL " + ", ".join(reasons)
        print(f"{row['chain']:<16} {traced:>7} {reported:>7} {shifted:>8} {sim['compared']:>9} {sim['mismatches']:>6}  {result}")
        if reasons:
            misses.append(row["chain"])

    whole = sum(row["traced"] for row in rows if row["error"] is None)
    broken = sum(row["traced"] for row in rows if row["error"] is not None)
    print(f"scan flops on whole chains {whole}, on broken chains {broken}, on none {len(off_chain)}, "
          f"plain flops {plain_flops}" + (f" (report {report_off_chain})" if report_off_chain is not None else ""))
    if off_chain:
        misses.append("scan flops on no chain")
        print("  on none: " + " ".join(off_chain[:5]) + (" ..." if len(off_chain) > 5 else ""))
    if report_off_chain is not None and plain_flops != report_off_chain:
        misses.append("plain flops")
    build_text = "build reused" if build_seconds is None else f"build {build_seconds:.1f} s"
    print(f"trace {trace_seconds:.1f} s, {build_text}, shift {run_seconds:.1f} s, "
          f"{tool_version}, netlist {args.netlist}" + (f", {renamed} instances renamed" if renamed else ""))
    if misses:
        print(f"check-scan-shift: FAIL ({len(misses)} misses)")
        return 1
    print("check-scan-shift: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
