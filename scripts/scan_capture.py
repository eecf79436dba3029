#!/usr/bin/env python3
# Scan capture check

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import OUTPUT_PINS, CheckError, base_name, log, read_netlist, run, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
KINDS = ("clk alone", "ring_clk alone", "both clocks")
BROKEN_CHAIN = 3
TRIALS = 8
INSTANCE_HEADER = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s+\()", re.M)
STATEMENT = re.compile(r"\b(cell_\d+)(\s+\([^;]*;)")
SDF_PIN = re.compile(r"((?:\\.|[^\s.\\])+)")
SDF_IOPATH = re.compile(r"\(IOPATH\s+(\([a-z]+\s+\S+\)|\S+)\s+(\S+)\s+(\([^()]*\))\s*(\([^()]*\))?")
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([^()]*\))\s*(\([^()]*\))?")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^\s(){},]+)\s*\)")


def display_name(name):
    return name[1:] if name.startswith("\\") else name


# Time one common capture pulse at one corner, writing the netlist and delays when asked
def capture_timing(database, spef, corner, work, outputs, timeout):
    env = dict(os.environ, CAPTURE_DB=str(database), CAPTURE_SPEF=str(spef), CAPTURE_CORNER=corner,
               CAPTURE_WORK=str(work))
    if outputs:
        env["CAPTURE_NETLIST"] = str(outputs[0])
        env["CAPTURE_SDF"] = str(outputs[1])
    result = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                  str(ROOT / "scripts/scan_capture.tcl")], timeout, env)
    (work / f"timing_{corner}.log").write_text(result.stdout + result.stderr)
    if f"CAPTURE TIMING DONE {corner}" not in result.stdout:
        raise CheckError(f"the capture timing at {corner} did not finish")
    for output in outputs or ():
        if not output.is_file():
            raise CheckError(f"the capture timing at {corner} wrote no {output}")
    counts = {}
    paths = []
    for line in result.stdout.splitlines():
        found = re.match(r"(\d+) endpoints from (\S+) to (\S+)$", line)
        if found:
            counts[(found.group(2), found.group(3))] = int(found.group(1))
            continue
        fields = line.split()
        if fields[:1] == ["HOLD"]:
            if len(fields) != 8:
                raise CheckError(f"unread line of the capture timing: {line}")
            launch, capture, slack, _, _, start, end = fields[1:]
            paths.append({"launch": launch, "capture": capture, "slack": float(slack),
                          "start": start.rsplit("/", 1)[0], "end": end.rsplit("/", 1)[0]})
    if len(counts) != 2 or sum(counts.values()) != len(paths):
        raise CheckError(f"the capture timing at {corner} gave {len(paths)} paths against its counts {counts}")
    return paths


# Give every instance a plain name that both simulators and the delay file take
def rename_netlist(netlist, cells, work):
    names = {}

    def rename(found):
        name = found.group(4)
        if name not in cells or cells[name][0] != found.group(2):
            return found.group(0)
        names[name] = f"cell_{len(names)}"
        return f"{found.group(1)}{found.group(2)}{found.group(3)}{names[name]}{found.group(5)}"

    text = INSTANCE_HEADER.sub(rename, netlist.read_text())
    if len(names) != len(cells):
        raise CheckError(f"renamed {len(names)} of {len(cells)} instances")
    renamed = work / "netlist_renamed.v"
    renamed.write_text(text)
    return renamed, names


# Tie the scan enable of every flop of one chain high
def break_enables(netlist, victims, work):
    count = 0

    def tie(found):
        nonlocal count
        if found.group(1) not in victims:
            return found.group(0)
        count += 1
        return found.group(1) + re.sub(r"\.SE\([^)]*\)", ".SE(1'b1)", found.group(2), count=1)

    text = STATEMENT.sub(tie, netlist.read_text())
    if count != len(victims):
        raise CheckError(f"tied the scan enable of {count} of {len(victims)} flops")
    broken = work / "netlist_broken.v"
    broken.write_text(text)
    log(f"broken netlist: the SE pins of all {count} flops of chain {BROKEN_CHAIN} tied high")
    return broken


# Trace a chain back from scan_out, keeping each flop's inversions to the port
def trace_chain(chain, cells, drivers):
    net = f"scan_out[{chain}]"
    order = []
    parity = 0
    tail = None
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            raise CheckError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise CheckError(f"chain {chain} stops at net {net}, which nothing drives")
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        cell = base_name(master)
        if cell.startswith("SDFH") and pin == "QN":
            order.append((name, parity))
            parity ^= 1
            net = pins.get("SI", "")
        elif cell.startswith("DLL") and pin == "Q":
            if tail is not None:
                raise CheckError(f"chain {chain} has two lockup latches")
            tail = len(order)
            net = pins.get("D", "")
        elif re.match(r"(BUF|HB)", cell):
            net = pins.get("A", "")
        elif re.match(r"(CK)?INV", cell):
            parity ^= 1
            net = pins.get("A", "")
        else:
            raise CheckError(f"chain {chain} reaches {name} ({master}) pin {pin}")
    order.reverse()
    return order, tail


# Follow a clock pin back to its port through buffers, inverters and clock gates
def clock_source(name, cells, drivers):
    net = cells[name][1].get("CLK", "")
    gates = []
    seen = set()
    while net not in ("clk", "ring_clk"):
        if net in seen or net not in drivers:
            raise CheckError(f"the clock of {display_name(name)} stops at net {net}")
        seen.add(net)
        driver, pin = drivers[net]
        if driver == "assign":
            net = pin
            continue
        master, pins = cells[driver]
        cell = base_name(master)
        if cell.startswith("ICG") and pin == "GCLK":
            gates.append(driver)
            net = pins.get("CLK", "")
        elif re.match(r"(BUF|HB|CKINV|INV)", cell):
            net = pins.get("A", "")
        else:
            raise CheckError(f"the clock of {display_name(name)} passes {display_name(driver)} ({master})")
    return net, gates


# Write the probes that read every scan flop and clock gate
def write_probes(flops, gates, macros, work):
    lines = ["// Capture probes", f"localparam int FLOPS = {len(flops)};",
             f"localparam int FLOP_BITS = {-(-len(flops) // 4096) * 4096};", f"localparam int GATES = {len(gates)};", "",
             "task automatic read_flops(output logic [FLOP_BITS-1:0] data, output logic [FLOP_BITS-1:0] state);",
             "  data = '0;", "  state = '0;"]
    for index, flop in enumerate(flops):
        lines.append(f"  data[{index}] = dut.{flop}.D;")
        lines.append(f"  state[{index}] = dut.{flop}.QN;")
    lines += ["endtask", "", "task automatic read_gates(output logic [GATES-1:0] enable);"]
    for index, gate in enumerate(gates):
        lines.append(f"  enable[{index}] = dut.{gate}.ENA | dut.{gate}.SE;")
    lines.append("endtask")
    (work / "capture_probes.svh").write_text("\n".join(lines) + "\n")

    # Deposit a state for the timing simulation, with random read data in every memory
    # IQN is the state register of the flop models that Yosys writes from the Liberty.
    lines = ["// Capture deposit", "task automatic write_state(input logic [FLOP_BITS-1:0] state);"]
    for index, flop in enumerate(flops):
        lines.append(f"  dut.{flop}.IQN = state[{index}];")
    for macro in macros:
        lines.append(f"  dut.{macro}.rdata_out = {{$urandom, $urandom}};")
    lines.append("endtask")
    (work / "capture_deposit.svh").write_text("\n".join(lines) + "\n")


def sdf_value(triple):
    values = [value for value in triple.strip("()").split(":") if value]
    return max(float(value) for value in values) if values else None


def sdf_delays(found):
    rise = sdf_value(found.group(3))
    fall = sdf_value(found.group(4) or found.group(3))
    rise = fall if rise is None else rise
    fall = rise if fall is None else fall
    return rise, fall


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the cell arcs and wire delays of an SDF file
# Each output keeps the largest delay of its arcs, rise and fall apart, and
# each input pin the delay of the wire that reaches it.
def read_sdf(sdf, names):
    plain = {display_name(name): new for name, new in names.items()}
    outputs = {}
    wires = {}
    celltype = instance = None
    with open(sdf) as file:
        for line in file:
            if "(CELLTYPE" in line:
                celltype = line.split('"')[1]
                instance = None
            elif "(INSTANCE" in line:
                found = unescape(line.strip()[len("(INSTANCE"):-1].strip())
                instance = plain.get(found) if found else None
                if found and not instance and not re.match(r"(TAPCELL|FILLER|DECAP)", celltype):
                    raise CheckError(f"{sdf} times {found}, which the netlist lacks")
            elif "(INTERCONNECT" in line:
                found = SDF_INTERCONNECT.search(line)
                if not found:
                    raise CheckError(f"unread line of {sdf}: {line.strip()}")
                parts = SDF_PIN.findall(found.group(2))
                if len(parts) > 1:
                    sink = (plain[unescape(".".join(parts[:-1]))], parts[-1])
                    old = wires.get(sink, (0.0, 0.0))
                    wires[sink] = tuple(map(max, old, sdf_delays(found)))
            elif "(IOPATH" in line and instance:
                found = SDF_IOPATH.search(line)
                if not found:
                    raise CheckError(f"unread line of {sdf}: {line.strip()}")
                rise, fall = sdf_delays(found)
                if rise is None:
                    continue
                output = (instance, re.sub(r"\[\d+\]$", "", found.group(2)))
                old = outputs.get(output, (0.0, 0.0))
                outputs[output] = (max(old[0], rise), max(old[1], fall))
    return outputs, wires


# Write the netlist with the delays of one corner on its nets
# Icarus looks up every name of an SDF file in a list, which takes hours at
# this size, so the delays go into the netlist as delayed assignments, one
# behind each cell output and one in front of each cell input.
def write_timed_netlist(netlist, cells, outputs, wires, corner, work):
    declarations = []
    assignments = []

    def delay(values):
        return f"#({values[0] / 1000:.4f}, {values[1] / 1000:.4f})"

    def connect(instance, found):
        pin, net = found.group(1), found.group(2)
        if "'" in net:
            return found.group(0)
        if pin in OUTPUT_PINS and (instance, pin) in outputs:
            wire = f"out_{instance}_{pin}"
            declarations.append(f"  wire {wire};")
            assignments.append(f"  assign {delay(outputs[(instance, pin)])} {net} = {wire};")
            return f".{pin}({wire})"
        if pin not in OUTPUT_PINS and (instance, pin) in wires:
            wire = f"in_{instance}_{pin}"
            declarations.append(f"  wire {wire};")
            assignments.append(f"  assign {delay(wires[(instance, pin)])} {wire} = {net};")
            return f".{pin}({wire})"
        return found.group(0)

    def statement(found):
        instance = found.group(1)
        if cells[instance][0].startswith("fakeregfile"):
            return found.group(0)
        return instance + CONNECTION.sub(lambda pin: connect(instance, pin), found.group(2))

    text = STATEMENT.sub(statement, netlist.read_text())
    header = text.index(";", text.index("module vtx_engine")) + 1
    end = text.rindex("endmodule")
    text = ("`timescale 1ns/1ps\n" + text[:header] + "\n" + "\n".join(declarations) + "\n" + text[header:end]
            + "\n".join(assignments) + "\n" + text[end:])
    timed = work / f"netlist_{corner}.v"
    timed.write_text(text)
    return timed, len(assignments)


# Give the memory models the read delay of the corner
def write_timed_models(models, outputs, cells, corner, work):
    timed = work / f"cells_{corner}.v"
    timed.write_text("`timescale 1ns/1ps\n" + models.read_text())
    copies = []
    for model in sorted((ROOT / "rtl/models").glob("*.sv")):
        source = model.read_text()
        delays = [max(values) for (instance, _), values in outputs.items() if cells[instance][0] == model.stem]
        if source.count("rdata_out <=") != 1 or not delays:
            raise CheckError(f"{model} has no single read of rdata_out that the delays time")
        copy = work / f"{model.stem}_{corner}.sv"
        copy.write_text("`timescale 1ns/1ps\n" + source.replace("rdata_out <=", f"rdata_out <= #{max(delays) / 1000:.4f}"))
        copies.append(copy)
    return timed, copies


# Put the printed pieces of each vector together, lowest bit first
def vectors(lines, widths):
    pieces = {}
    for fields in lines:
        if fields[0] in ("BEFORE", "AFTER"):
            key = (fields[0], tuple(int(field) for field in fields[1:-3]), fields[-3])
            pieces.setdefault(key, {})[int(fields[-2])] = fields[-1]
    result = {}
    for key, parts in pieces.items():
        text = "".join(parts[piece][::-1] for piece in sorted(parts))
        width = widths[key[2]]
        if len(text) < width or sorted(parts) != list(range(len(parts))):
            raise CheckError(f"{' '.join(map(str, key))} was printed in part")
        result[key] = text[:width]
    return result


# Compare each flop after a capture with its next state
def judge(kind, design, data, state, gates, observed):
    mismatches = []
    clocked = 0
    changed = 0
    unknown = 0
    for index, domain in enumerate(design["domains"]):
        pulsed = kind == 2 or (kind == 0) == (domain == "clk")
        enables = [gates[gate] for gate in design["flop_gates"][index]]
        if pulsed and any(value not in "01" for value in enables):
            unknown += 1
            continue
        if pulsed and all(value == "1" for value in enables):
            clocked += 1
            if data[index] not in "01":
                unknown += 1
                continue
            expected = "1" if data[index] == "0" else "0"
            changed += expected != state[index]
        else:
            expected = state[index]
        if observed[index] != expected:
            mismatches.append(index)
    return mismatches, clocked, changed, unknown


def describe(indices, design, limit=4):
    names = [design["display"][design["flops"][index]] for index in indices]
    chains = sorted({design["chain_of"][design["flops"][index]] for index in indices})
    shown = ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")
    return f"{shown}, on chain {', '.join(map(str, chains))}"


# Stream a simulation's output, keeping its result lines
def simulate(command, timeout, started, what):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    deadline = time.time() + timeout
    lines = []
    done = False
    for line in process.stdout:
        if time.time() > deadline:
            process.kill()
            raise CheckError(f"the {what} ran past {timeout} s")
        fields = line.split()
        if fields[:1] in (["OUT"], ["BEFORE"], ["AFTER"]):
            lines.append(fields)
            if fields[0] == "AFTER" and fields[-2] == "0":
                log(f"  {what}: capture {' '.join(fields[1:-3])} done, {time.time() - started:.0f} s")
        elif fields[:2] == ["CAPTURE", "DONE"]:
            done = True
        elif "CAPTURE ERROR" in line:
            process.kill()
            raise CheckError(f"the {what} stopped: {line.strip()}")
        elif line.strip():
            log(f"  {what}: {line.rstrip()[:200]}")
    if process.wait() != 0 or not done:
        raise CheckError(f"the {what} stopped before its end")
    return lines


# Load by shifting, pulse one kind, unload, in zero-delay simulation
def check_shifted(design, netlist, models, work, timeout, started, failures):
    log("building the zero-delay simulation with verilator")
    macros = sorted((ROOT / "rtl/models").glob("*.sv"))
    objects = work / "verilator"
    simulation = objects / "scan_capture"
    if simulation.exists():
        simulation.unlink()
    # Compile the C++ without optimization, which halves the build and costs the short run little
    run(["verilator", "--binary", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", f"-I{work}",
         "--top-module", "scan_capture_tb", "--Mdir", str(objects), "-o", "scan_capture",
         str(ROOT / "scripts/scan_capture_tb.sv"), str(models), *map(str, macros), str(netlist)], timeout)
    log(f"built in {time.time() - started:.0f} s")

    length = design["longest"]
    lines = simulate([str(simulation), f"+length={length}"], timeout, started, "zero-delay simulation")
    widths = {"D": len(design["flops"]), "QN": len(design["flops"]), "GATES": len(design["gates"])}
    printed = vectors(lines, widths)
    unloads = {phase: {} for phase in range(4)}
    for fields in lines:
        if fields[0] == "OUT":
            unloads[int(fields[1])][int(fields[2])] = fields[3]
    before = {}
    after = {}
    for kind in range(3):
        try:
            before[kind] = tuple(printed[("BEFORE", (kind,), field)] for field in ("D", "QN", "GATES"))
            after[kind] = printed[("AFTER", (kind,), "QN")]
        except KeyError:
            raise CheckError("the zero-delay simulation did not run all three captures")
    flops = len(design["flops"])

    # Read back each capture from the shift that follows it
    summary = {}
    for kind in range(3):
        samples = unloads[kind + 1]
        if len(samples) != length:
            raise CheckError(f"the unload after {KINDS[kind]} gave {len(samples)} of {length} cycles")
        unloaded = ["x"] * flops
        for chain, order in design["chains"].items():
            for n, (flop, parity) in enumerate(reversed(order)):
                bit = samples[n][7 - chain]
                unloaded[design["index"][flop]] = str(int(bit) ^ parity) if bit in "01" else "x"
        data, state, enables = before[kind]
        wrong, clocked, changed, unknown = judge(kind, design, data, state, enables, unloaded)
        direct = judge(kind, design, data, state, enables, after[kind])[0]
        summary[KINDS[kind]] = (clocked, len(wrong), len(direct), unknown)
        verdict = "pass" if not wrong and not direct and not unknown else "FAIL"
        log(f"{verdict}  shifted capture, {KINDS[kind]}: {clocked} flops clocked ({changed} changed), {flops - clocked} held, "
            f"{len(wrong)} wrong when unloaded, {len(direct)} wrong when read, {unknown} unknown")
        if wrong:
            failures.append(f"shifted capture, {KINDS[kind]}: {len(wrong)} flops unloaded wrong, {describe(wrong, design)}")
        if direct:
            failures.append(f"shifted capture, {KINDS[kind]}: {len(direct)} flops read wrong, {describe(direct, design)}")
        if unknown:
            failures.append(f"shifted capture, {KINDS[kind]}: {unknown} flops with an unknown next state")
    return summary


# Deposit random states and pulse each kind with the delays of one corner
def check_timed(design, netlist, cells, models, sdf, names, races, corner, work, timeout, started, failures):
    log(f"reading the delays of {sdf}")
    outputs, wires = read_sdf(sdf, names)
    timed, assignments = write_timed_netlist(netlist, cells, outputs, wires, corner, work)
    timed_models, macro_models = write_timed_models(models, outputs, cells, corner, work)
    log(f"{assignments} delayed assignments from {len(outputs)} cell outputs and {len(wires)} wires, "
        f"{time.time() - started:.0f} s")
    log(f"building the timing simulation with iverilog at {corner}")
    simulation = work / "timing.vvp"
    run(["iverilog", "-g2012", f"-I{work}", "-s", "scan_capture_timing_tb", "-o", str(simulation),
         str(ROOT / "scripts/scan_capture_timing_tb.sv"), str(timed_models), *map(str, macro_models),
         str(timed)], timeout)
    log(f"built in {time.time() - started:.0f} s, simulating {TRIALS} trials of three captures")
    lines = simulate(["vvp", "-n", str(simulation), f"+trials={TRIALS}"], timeout, started, "timing simulation")
    widths = {"D": len(design["flops"]), "QN": len(design["flops"]), "GATES": len(design["gates"])}
    printed = vectors(lines, widths)
    before = {}
    after = {}
    for trial in range(TRIALS):
        for kind in range(3):
            try:
                before[(trial, kind)] = tuple(printed[("BEFORE", (trial, kind), field)] for field in ("D", "QN", "GATES"))
                after[(trial, kind)] = printed[("AFTER", (trial, kind), "QN")]
            except KeyError:
                raise CheckError(f"the timing simulation did not run trial {trial}, {KINDS[kind]}")

    # Predict which race endpoints take a new value
    index = design["index"]
    seen = {}
    apart_wrong = {}
    unexplained_by_kind = {kind: 0 for kind in KINDS}
    for trial in range(TRIALS):
        for kind in range(3):
            data, state, enables = before[(trial, kind)]
            wrong, clocked, changed, unknown = judge(kind, design, data, state, enables, after[(trial, kind)])
            expected = set()
            if kind == 2:
                for race in races:
                    start = index[race["start"]]
                    end = index[race["end"]]
                    start_toggles = data[start] == state[start] and all(
                        enables[gate] == "1" for gate in design["flop_gates"][start])
                    end_clocked = all(enables[gate] == "1" for gate in design["flop_gates"][end])
                    if start_toggles and end_clocked:
                        expected.add(end)
            found = set(wrong)
            if kind != 2:
                apart_wrong.setdefault(trial, set()).update(found)
            for end in found & expected:
                seen.setdefault(end, []).append(trial)
            unexplained = found - expected
            missed = expected - found
            unexplained_by_kind[KINDS[kind]] += len(unexplained)
            verdict = "pass" if not unexplained and not missed and not unknown else "FAIL"
            log(f"{verdict}  timed capture at {corner}, trial {trial}, {KINDS[kind]}: {clocked} flops clocked "
                f"({changed} changed), "
                f"{len(found & expected)} took the other domain's new value as timed, {len(unexplained)} other "
                f"flops wrong, {len(missed)} timed races not seen, {unknown} unknown")
            if unexplained:
                failures.append(f"timed capture at {corner}, {KINDS[kind]}: {len(unexplained)} flops wrong, "
                                f"{describe(sorted(unexplained), design)}")
            if missed:
                failures.append(f"timed capture at {corner}, {KINDS[kind]}: {len(missed)} timed races not seen, "
                                f"{describe(sorted(missed), design)}")
            if unknown:
                failures.append(f"timed capture at {corner}, {KINDS[kind]}: {unknown} flops with an unknown next state")
    if not seen:
        failures.append(f"timed capture at {corner}: no flop took the other domain's new value in {TRIALS} trials "
                        f"with both clocks")
    for end in sorted(seen, key=lambda end: design["display"][design["flops"][end]]):
        race = next(race for race in races if index[race["end"]] == end)
        right = sum(end not in apart_wrong[trial] for trial in seen[end])
        log(f"race  {design['display'][race['start']]} into {design['display'][race['end']]}: "
            f"slack {race['slack']:.1f} ps at {corner}, new value taken in {len(seen[end])} of {TRIALS} trials, "
            f"next state taken with the clocks apart in {right} of them")
    return seen, unexplained_by_kind


def main():
    parser = argparse.ArgumentParser(description="Scan capture with separate and common clock pulses")
    parser.add_argument("database", type=Path, help="routed database (.odb)")
    parser.add_argument("--spef", type=Path, help="its extracted parasitics, by default beside the database")
    parser.add_argument("--work", type=Path, default=Path("build/vtx_engine/scan_capture"))
    parser.add_argument("--bad", action="store_true", help="run on a copy with one chain's capture broken, which must fail")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    arguments = parser.parse_args()

    started = time.time()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    database = arguments.database.resolve()
    spef = (arguments.spef or database.with_suffix(".spef")).resolve()
    for path in (database, spef):
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
    failures = []

    # Static timing of one common capture pulse, slow and fast
    races = {}
    netlist = work / "netlist.v"
    sdf = work / "capture_ff.sdf"
    for corner in ("ff", "ss"):
        log(f"timing one common capture pulse at {corner} on {database}")
        outputs = (netlist, sdf) if corner == "ff" else None
        paths = capture_timing(database, spef, corner, work, outputs, arguments.timeout)
        for launch, capture in (("capture_ring_clk", "capture_clk"), ("capture_clk", "capture_ring_clk")):
            group = [path for path in paths if path["launch"] == launch]
            missed = [path for path in group if path["slack"] < 0]
            worst = min((path["slack"] for path in group), default=float("nan"))
            log(f"{launch} to {capture} at {corner}: {len(group)} endpoints, {len(missed)} miss hold, "
                f"worst slack {worst:.1f} ps")
        races[corner] = [path for path in paths if path["slack"] < 0]
        log(f"{time.time() - started:.0f} s")

    # Netlist, chains and clock domains
    log(f"reading {netlist}")
    cells, _ = read_netlist(netlist)
    renamed, names = rename_netlist(netlist, cells, work)
    cells, drivers = read_netlist(renamed)
    display = {new: display_name(old) for old, new in names.items()}
    plain = {display_name(old): new for old, new in names.items()}
    flops = sorted((name for name, (master, _) in cells.items() if base_name(master).startswith("SDFH")),
                   key=lambda name: int(name.split("_")[1]))
    log(f"{len(cells)} cells, {len(flops)} scan flops")
    chains = {}
    chain_of = {}
    ring_by_chain = set()
    for chain in range(CHAINS):
        order, tail = trace_chain(chain, cells, drivers)
        chains[chain] = order
        for flop, _ in order:
            chain_of[flop] = chain
        if chain == 7 and tail:
            ring_by_chain = {flop for flop, _ in order[-tail:]}
        log(f"chain {chain}: {len(order)} flops" + (f", the last {tail} behind the lockup latch" if tail else ""))
    if len(chain_of) != len(flops):
        raise CheckError(f"{len(flops) - len(chain_of)} scan flops lie on no chain")
    domains = []
    flop_gates = []
    gates = sorted({gate for flop in flops for gate in clock_source(flop, cells, drivers)[1]},
                   key=lambda name: int(name.split("_")[1]))
    gate_index = {gate: index for index, gate in enumerate(gates)}
    for flop in flops:
        port, path_gates = clock_source(flop, cells, drivers)
        domains.append(port)
        flop_gates.append([gate_index[gate] for gate in path_gates])
    ring_by_tree = {flop for flop, domain in zip(flops, domains) if domain == "ring_clk"}
    log(f"{len(flops) - len(ring_by_tree)} flops on the clk tree, {len(ring_by_tree)} on the ring_clk tree, "
        f"{len(gates)} clock gates on their paths")
    verdict = "pass" if ring_by_tree == ring_by_chain else "FAIL"
    log(f"{verdict}  the ring_clk tree clocks exactly the {len(ring_by_chain)} flops behind chain 7's lockup latch")
    if verdict == "FAIL":
        failures.append(f"{len(ring_by_tree ^ ring_by_chain)} flops sit on one clock tree and the other domain's part of chain 7")
    macros = sorted(name for name, (master, _) in cells.items() if master.startswith("fakeregfile"))
    design = {"flops": flops, "index": {flop: index for index, flop in enumerate(flops)}, "domains": domains,
              "flop_gates": flop_gates, "gates": gates, "chains": chains, "chain_of": chain_of,
              "display": display, "longest": max(len(order) for order in chains.values())}
    for corner in races:
        for race in races[corner]:
            start = plain.get(race["start"])
            end = plain.get(race["end"])
            if start not in design["index"] or end not in design["index"]:
                raise CheckError(f"race path {race['start']} to {race['end']} at {corner} is not between scan flops")
            race["start"] = start
            race["end"] = end
    write_probes(flops, gates, macros, work)
    if arguments.bad:
        renamed = break_enables(renamed, {flop for flop, _ in chains[BROKEN_CHAIN]}, work)

    # Cell models from the kit's Liberty
    masters = {master for master, _ in cells.values() if not master.startswith("fakeregfile")}
    models = write_cell_models(masters, work)

    # Each clock alone, loaded and unloaded through the chains
    shifted = check_shifted(design, renamed, models, work, arguments.timeout, started, failures)

    # Each clock alone and both together, with the delays of the fast corner
    seen, timed = check_timed(design, renamed, cells, models, sdf, names, races["ff"], "ff", work,
                              arguments.timeout, started, failures)

    # Figures
    for failure in failures:
        log(f"FAIL {failure}")
    elapsed = time.time() - started
    log(f"{elapsed:.0f} s")
    apart = sum(summary[1] + summary[2] for kind, summary in shifted.items() if kind != KINDS[2])
    apart += sum(count for kind, count in timed.items() if kind != KINDS[2])
    worst = {corner: min((race["slack"] for race in races[corner]), default=0.0) for corner in races}
    verdict = "fail" if failures else "pass"
    log(f"{'FAIL' if failures else 'PASS'} scan capture: {apart} flops wrong with the clocks pulsed apart, "
        f"{len(seen)} flops took the other domain's new value with both together")
    log(f"FIGURE scan_capture_races {len(races['ff'])} worst_ff_ps {worst['ff']:.1f} worst_ss_ps {worst['ss']:.1f} "
        f"simulated {len(seen)} apart_wrong {apart} {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        log(f"FAIL {error}")
        log("FIGURE scan_capture_races none fail")
        sys.exit(1)
