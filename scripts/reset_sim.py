#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

from scan_shift import CELL_SUFFIX, CheckError, base_name, log, read_netlist, run, write_cell_models, write_netlist

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = ("ICGx1_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_L")
# Give the synchronizer flops an output delay of 50 ps
# The kit's flop is a zero-delay primitive whose output changes in the same
# time step as the clock gates' outputs. Without a delay, a register behind
# a forced-open gate can see the reset released on the very edge that
# releases it, which the clock-to-output delay prevents in silicon.
FLOP_DELAY = "0.05"
SOLVER_FILES = ("rtl/vtx_solver_compressor.sv", "rtl/vtx_solver_shifter.sv",
                "rtl/vtx_solver_multiplier.sv", "rtl/vtx_solver.sv")

# Outputs checked in and after reset, with their clock and idle value
# Every output has a stated value with no frame and no event in flight, so
# none may be unknown. vtx_tdata is low while vtx_tvalid is low, and the
# interface gives ring_out_data no don't-care cycles.
OUTPUTS = [
    ("vtx_tvalid", "CORE", 0, "control", "0"),
    ("vtx_tlast", "CORE", 1, "control", "0"),
    ("vtx_tdata", "CORE", 2, "data", "0"),
    ("scan_out", "CORE", 3, "control", "0"),
    ("ring_out_valid", "RING", 0, "control", "0"),
    ("ring_out_data", "RING", 1, "data", None),
]

# Registers read after reset and their defaults
READS = [
    (0x00, "CUT", 144),
    (0x01, "VTX_CAP", 4),
    (0x02, "FIT_CAP", 14),
    (0x03, "MIN_TRACKS", 2),
    (0x04, "FIT_BUDGET", 824),
    (0x08, "COMMIT", 0),
    (0x09, "SNAPSHOT", 0),
    (0x0A, "STATUS", 0),
]
DONE = 0x40

# Lose the reset of vtx_tvalid in the copy for the bad run
BAD_FILE = "rtl/vtx_seq_output.sv"
BAD_FROM = "    if (rst) begin\n      sending <= 1'b0;\n      next_index <= '0;\n      vtx_tvalid <= 1'b0;\n"
BAD_TO = "    if (rst) begin\n      sending <= 1'b0;\n      next_index <= '0;\n"

# Tie this synchronizer's output to its released level for the bad netlist run
BAD_SYNCHRONIZER = "core_reset.second_stage"
NETLIST_FIGURE = "reset_netlist_unknown_outputs"


# Take the two kit cells that the RTL names, renamed from the kit's RVT models
def write_kit_cells(work):
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    files = sorted(kit.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if not os.environ.get("FLOW_HOME") or len(files) != 1:
        raise CheckError(f"no sequential cell models in {kit}")
    text = files[0].read_text()
    parts = ["`timescale 1ns/10ps"]
    primitives = {}
    for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(found.group(1), found.group(0))
    parts.extend(primitives.values())
    for cell in KIT_CELLS:
        model_name = cell[:-1] + "R"
        found = re.search(rf"^module\s+{model_name}\b.*?^endmodule", text, re.M | re.S)
        if not found:
            raise CheckError(f"the kit has no model of {model_name}")
        model = found.group(0).replace(model_name, cell, 1)
        if cell.startswith("DFF"):
            model, count = re.subn(r"\bbuf\s*\(QN, (int_fwire_\w+)\);", rf"buf #{FLOP_DELAY} (QN, \1);", model)
            if count != 1:
                raise CheckError(f"the kit model of {model_name} has no single output buffer to delay")
        parts.append("`celldefine\n" + model + "\n`endcelldefine")
    path = work / "kit_cells.v"
    path.write_text("\n\n".join(parts) + "\n")
    return path


# Translate the solver into plain Verilog with Yosys
# Icarus 13 stops on two of its constructs, the per-bit drivers of the
# select copies in vtx_solver and the indexed part-select of a packed row in
# vtx_solver_multiplier. Yosys keeps every register and reset as written.
def translate_solver(work):
    stub = work / "clock_gate_stub.v"
    stub.write_text("(* blackbox *)\nmodule ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    solver = work / "vtx_solver.v"
    sources = " ".join(str(ROOT / file) for file in ("rtl/vtx_pkg.sv", *SOLVER_FILES, "rtl/vtx_clock_gate.sv"))
    run(["yosys", "-q", "-p", f"read_verilog -lib {stub}; read_slang {sources} --top vtx_solver; "
         f"proc; opt_clean; write_verilog -noattr {solver}"], 300)
    return str(solver)


# Copy the RTL with one control register's reset removed
def break_reset(files, work):
    copy = work / "bad_rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    copied = []
    for file in files:
        target = copy / Path(file).name
        text = (ROOT / file).read_text()
        if file == BAD_FILE:
            if text.count(BAD_FROM) != 1:
                raise CheckError(f"the reset of vtx_tvalid is not where expected in {file}")
            text = text.replace(BAD_FROM, BAD_TO)
            log(f"bad RTL: the reset of vtx_tvalid removed in a copy of {file}")
        target.write_text(text)
        copied.append(str(target))
    if BAD_FILE not in files:
        raise CheckError(f"{BAD_FILE} is not in the design's file list")
    return copied


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# Delay the output of every flop and latch model that the netlist uses
# The clock reaches each flop through its own number of zero-delay buffers
# and gates. Yosys writes the models with nonblocking updates, so each clock
# edge settles before any flop output moves, and the delay keeps that order
# whatever the simulator's event order. The clock gates drive clocks and
# stay without a delay.
def delay_sequential_models(models, masters, work):
    delayed = []

    def delay(found):
        module = found.group(0)
        name = found.group(1)
        if name not in masters or "always" not in module or base_name(name).startswith("ICG"):
            return module
        module, count = re.subn(r"^(\s*assign) (QN?) = (IQN?);$", rf"\1 #{FLOP_DELAY} \2 = \3;", module, flags=re.M)
        if count != 1:
            raise CheckError(f"the model of {name} has no single state output to delay")
        delayed.append(name)
        return module

    text = re.sub(r"^module\s+(\w+)\b.*?^endmodule", delay, models.read_text(), flags=re.M | re.S)
    path = work / "cells_delayed.v"
    path.write_text("`timescale 1ns/1ps\n" + text)
    return path, delayed


# Tie the output of the core reset synchronizer high in a copy of the netlist
def tie_synchronizer(netlist, cells, work):
    name = next((name for name in cells if plain_name(name) == BAD_SYNCHRONIZER), None)
    if name is None or not base_name(cells[name][0]).startswith("DFFASRHQN"):
        raise CheckError(f"the netlist has no reset synchronizer flop {BAD_SYNCHRONIZER}")
    net = cells[name][1].get("QN", "")
    text = netlist.read_text()
    start = text.index(f" {name} ")
    end = text.index(";", start)
    statement = text[start:end]
    cut = re.sub(r"\.QN\([^()]*\)", ".QN()", statement, count=1)
    if not net or cut == statement:
        raise CheckError(f"could not cut the output of {BAD_SYNCHRONIZER}")
    close = text.index("endmodule", end)
    tied = work / "netlist_tied.v"
    tied.write_text(text[:start] + cut + text[end:close] + f" assign {net} = 1'b1;\n" + text[close:])
    log(f"bad netlist: the output of {BAD_SYNCHRONIZER} ({plain_name(net)}) tied high in a copy")
    return tied


# Name the cell behind each scan_out bit, through its port buffer
def scan_out_drivers(cells, drivers):
    names = []
    for bit in range(8):
        net = f"scan_out[{bit}]"
        name = "nothing"
        while net in drivers:
            name, pin = drivers[net]
            if name == "assign":
                name = f"an assignment from {pin}"
                net = pin
                continue
            master, pins = cells[name]
            if not re.match(r"(BUF|HB)", base_name(master)):
                name = f"{plain_name(name)} ({base_name(master)})"
                break
            net = pins.get("A", "")
        names.append(name)
    return names


# Compile the RTL, its memory models and the two kit cells
def build_rtl(arguments, work):
    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"]
    missing = [file for file in files if not (ROOT / file).is_file()]
    if missing:
        raise CheckError(f"missing RTL files: {' '.join(missing)}")
    if any(file not in files for file in SOLVER_FILES):
        raise CheckError("the solver's files are not all in the design's file list")
    sources = break_reset(files, work) if arguments.bad else [str(ROOT / file) for file in files]
    sources = [source for source in sources if "rtl/" + Path(source).name not in SOLVER_FILES]
    log("translating the solver with yosys")
    sources.append(translate_solver(work))
    macros = sorted(str(path) for path in (ROOT / "rtl/models").glob("*.sv"))
    if not macros:
        raise CheckError("no memory models in rtl/models")
    kit_cells = write_kit_cells(work)

    log(f"compiling with iverilog: {len(sources)} RTL files, {len(macros)} memory models, {len(KIT_CELLS)} kit cells")
    simulation = work / "reset_sim.vvp"
    if simulation.exists():
        simulation.unlink()
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "vtx_reset_sim_tb",
         str(ROOT / "tb/vtx_reset_sim_tb.sv"), *sources, *macros, str(kit_cells)], arguments.timeout)
    return simulation


# Compile the netlist of a database with the kit's cells and the memory models
def build_netlist(arguments, work, started):
    database = arguments.db.resolve()
    if not database.is_file():
        raise CheckError(f"{database} does not exist")
    if database.suffix == ".odb":
        log(f"writing the netlist of {database} without taps, fill and decap")
        (work / "netlist.v").unlink(missing_ok=True)
        netlist = write_netlist(database, work)
    else:
        netlist = database
    log(f"reading {netlist}")
    cells, drivers = read_netlist(netlist)
    masters = {master for master, _ in cells.values() if CELL_SUFFIX.match(master)}
    macros = sorted((ROOT / "rtl/models").glob("*.sv"))
    memories = {master for master, _ in cells.values() if not CELL_SUFFIX.match(master)}
    unmodelled = memories - {macro.stem for macro in macros}
    if unmodelled:
        raise CheckError(f"no model in rtl/models of {' '.join(sorted(unmodelled))}")
    log(f"{len(cells)} cells of {len(masters)} kinds and {len(memories)} memory kinds")
    if arguments.bad:
        netlist = tie_synchronizer(netlist, cells, work)

    log("writing the cell models from the kit's slow-corner Liberty with yosys")
    models = write_cell_models(masters, work)
    models, delayed = delay_sequential_models(models, masters, work)
    kinds = " ".join(sorted({base_name(master) for master in delayed}))
    log(f"output delay of {FLOP_DELAY} ns on {len(delayed)} flop and latch models ({kinds})")

    log(f"compiling with iverilog: the netlist, {len(masters)} cell models, {len(macros)} memory models")
    simulation = work / "reset_sim_netlist.vvp"
    if simulation.exists():
        simulation.unlink()
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "vtx_reset_sim_tb",
         str(ROOT / "tb/vtx_reset_sim_tb.sv"), str(models), *map(str, macros), str(netlist)], arguments.timeout)
    log(f"built in {time.time() - started:.0f} s")
    return simulation, scan_out_drivers(cells, drivers)


def simulate(simulation, timeout):
    log("simulating both resets at their minimum lengths, then reads of the ring registers")
    result = run(["vvp", "-n", str(simulation)], timeout)
    samples = {"CORE": [], "RING": []}
    done = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] in (["CORE"], ["RING"]):
            samples[fields[0]].append(fields[1:])
        elif fields[:2] == ["RESET", "DONE"]:
            done = True
        elif fields[:1] == ["RESET"]:
            log(line)
    if not done or not samples["CORE"] or not samples["RING"]:
        raise CheckError("the simulation stopped before its end")
    log(f"{len(samples['CORE'])} clk samples and {len(samples['RING'])} ring_clk samples, from reset to well after release")
    log(f"then {len(READS)} register reads through the ring")
    return samples


# Check each output in every sample
def check_outputs(samples, unjudged):
    unknown_outputs = 0
    failures = 0
    for name, clock, column, kind, idle in OUTPUTS:
        unknown = 0
        wrong = 0
        first = None
        for cycle, in_reset, phase, *values in samples[clock]:
            value = values[column]
            where = f"{cycle} ({'in reset' if in_reset == '0' else phase})"
            if re.search(r"[xXzZ]", value):
                unknown += 1
                first = first or where
            elif idle is not None and phase == "idle" and set(value) != {idle}:
                wrong += 1
                first = first or where
        if name in unjudged:
            log(f"note  {name:15} {'test':7} {len(samples[clock])} samples, {unknown} unknown, not judged")
            for bit, driver in enumerate(unjudged[name]):
                count = sum(values[column][-1 - bit] not in "01" for _, _, _, *values in samples[clock])
                if count:
                    log(f"note  {name}[{bit}] unknown in {count} samples, driven by {driver}")
            continue
        verdict = "pass" if unknown == 0 and wrong == 0 else "FAIL"
        detail = f", first at cycle {first}" if first else ""
        log(f"{verdict:4}  {name:15} {kind:7} {len(samples[clock])} samples, {unknown} unknown, {wrong} not idle{detail}")
        unknown_outputs += unknown > 0
        failures += verdict == "FAIL"
    return unknown_outputs, failures


# Check the answers of the register reads
def check_reads(samples):
    failures = 0
    frames = []
    previous = "0"
    for _, _, phase, valid, data in samples["RING"]:
        if phase == "read" and valid == "1":
            if previous != "1":
                frames.append([])
            frames[-1].append(int(data, 2) if re.fullmatch(r"[01]{8}", data) else None)
        previous = valid
    for index, (address, name, default) in enumerate(READS):
        expected = [0xFF, DONE, address, *default.to_bytes(4, "little")]
        answer = frames[index] if index < len(frames) else []
        verdict = "pass" if answer == expected else "FAIL"
        shown = " ".join("xx" if byte is None else f"{byte:02x}" for byte in answer) or "none"
        log(f"{verdict:4}  read {name:11} 0x{address:02x} answer {shown}, default {default}")
        failures += verdict == "FAIL"
    if len(frames) != len(READS):
        log(f"FAIL  {len(frames)} frames came back for {len(READS)} reads")
        failures += 1
    return failures


def parse_arguments():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL or of a final netlist")
    parser.add_argument("--db", type=Path, help="simulate the netlist of this database (.odb) or this netlist (.v)")
    parser.add_argument("--work", type=Path, default=Path("build/vtx_engine/reset_sim"))
    parser.add_argument("--bad", action="store_true",
                        help="run on a copy with one reset removed, or with the core reset synchronizer's output tied "
                        "in the netlist, which must fail")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    return parser.parse_args()


def main(arguments):
    started = time.time()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # RTL
    if not arguments.db:
        simulation = build_rtl(arguments, work)
        samples = simulate(simulation, arguments.timeout)
        unknown_outputs, failures = check_outputs(samples, {})
        failures += check_reads(samples)
        log(f"{time.time() - started:.0f} s")
        log(f"FIGURE reset_unknown_outputs {unknown_outputs}")
        return 1 if failures else 0

    # Netlist
    simulation, scan_drivers = build_netlist(arguments, work, started)
    samples = simulate(simulation, arguments.timeout)
    # Report scan_out without judging it
    # In functional mode each scan_out bit shows the last flop of its chain,
    # which need not have a reset.
    unknown_outputs, failures = check_outputs(samples, {"scan_out": scan_drivers})
    wrong_reads = check_reads(samples)
    log(f"{time.time() - started:.0f} s")
    verdict = "FAIL" if failures or wrong_reads else "PASS"
    log(f"{verdict} reset simulation of the netlist of {arguments.db.name}: {unknown_outputs} outputs unknown, "
        f"{failures} outputs failed, {wrong_reads} reads wrong")
    log(f"FIGURE {NETLIST_FIGURE} {unknown_outputs}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    arguments = parse_arguments()
    figure = NETLIST_FIGURE if arguments.db else "reset_unknown_outputs"
    try:
        sys.exit(main(arguments))
    except CheckError as error:
        log(f"FAIL {error}")
        log(f"FIGURE {figure} none")
        sys.exit(1)
