#!/usr/bin/env python3
"""Lockstep co-simulation of the RTL against its netlist"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "model"))

BENCH = ROOT / "tb" / "lockstep"
TESTBENCH = BENCH / "lockstep_tb.v"
MODELS = BENCH / "lockstep_models.v"
LEVELS = ("pcd_top", "pcd_top_x32")
RENAMED = "lockstep_netlist"
WEIGHT_BANK = r"\u_compute/u_weight_store/u_weight_bank/u_macro"
INJECT_SCOPE = r"\u_compute/u_dot_array/g_lane[0].u_lane/"
MAX_BEATS = 32768
MAX_TRANSFERS = 8192

# Stimulus
STRIPE_ROWS_VALUE = 32
STRIPES = 2
AHB_WORDS = range(0, 5)
NETWORK_WORDS = 139
PASS_RATES = {2: 0.10, 1: 0.40, 0: 0.40}
START_GAP = 40

END = re.compile(r"^lockstep_tb: END (.*)$")
STRIPE_END = re.compile(r"^lockstep_tb: record at \d+ ps last 1 data ([0-9a-f]{16})$")
FIGURES = ("core_cycles", "hclk_cycles", "core_compares", "hclk_compares", "mismatches", "unknowns", "beats",
           "detections", "stripe_ends", "ahb_okay", "ahb_error", "ahb_reads", "ahb_writes")
CORE_PORTS = 4
HCLK_PORTS = 3
COMPARED_BITS = 1 + 64 + 1 + 1 + 32 + 1 + 1
DEFAULT_CYCLES = {"verilator": 40000, "icarus": 12000}
REPORT_LIMIT = 20


def say(message):
    print(f"rtl_lockstep: {message}", flush=True)


def fail(message):
    print(f"rtl_lockstep: FAIL: {message}", flush=True)
    sys.exit(1)


try:
    import numpy as np
    import four_state
    import gen_cases
    import pcd_model as model
    import scan_shift
except ImportError as error:
    fail(f"can't import {error.name}: {error}")

# Let the imported scan shift and four-state functions fail under this check's name
scan_shift.fail = fail
four_state.fail = fail


def run_tool(command, timeout, what):
    # Start each tool in a session of its own, so that a time-out also ends the compiler jobs it started
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"{what} timed out after {timeout} s")
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


# Netlist copy

def prepare_netlist(source, target, inject, top):
    text = source.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if modules != [top]:
        fail(f"{source} holds modules {modules}, expected one flat {top}")
    if len(re.findall(r"^\s*endmodule\b", text, re.M)) != 1:
        fail(f"{source} does not end its one module exactly once")
    if f"{WEIGHT_BANK} " not in text:
        fail(f"{source} has no weight bank instance {WEIGHT_BANK}")
    text = re.sub(rf"^(\s*module\s+){top}(\s*\()", rf"\g<1>{RENAMED}\g<2>", text, count=1, flags=re.M)

    if inject:
        text = inject_fault(text)
    target.write_text(text)
    return len(instance_masters(text))


def instance_masters(text):
    return [master for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M) if master != "module"]


def inject_fault(text):
    """Turn the first XNOR2 of dot-array lane 0 into an XOR2"""
    pattern = re.compile(r"^(\s*)XNOR2(x\w+_ASAP7_75t_\w+)(\s+)(" + re.escape(INJECT_SCOPE) + r"\S+)", re.M)
    match = pattern.search(text)
    if not match:
        fail(f"inject: no XNOR2 cell under {INJECT_SCOPE}")
    original = f"XNOR2{match.group(2)}"
    swapped = f"XOR2{match.group(2)}"
    say(f"inject: {match.group(4)} changed from {original} to {swapped}")
    return text[:match.start()] + f"{match.group(1)}{swapped}{match.group(3)}{match.group(4)}" + text[match.end():]


# Cell models

def build_cells(build, timeout):
    yosys = shutil.which("yosys")
    if not yosys:
        fail("yosys is not on PATH")
    libraries = scan_shift.standard_libraries()
    output = build / "asap7_cells.v"
    say(f"building cell models from {len(libraries)} Liberty files")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {output}"
    result = run_tool([yosys, "-q", "-p", script], timeout, "yosys")
    if result.returncode != 0 or not output.is_file():
        fail(f"yosys read_liberty failed: {(result.stderr or result.stdout).strip()[-400:]}")

    # Wrap the clock gates, which have no Liberty function, around the own latch model
    text = output.read_text()
    modeled = set(re.findall(r"^module (\w+)\(", text, re.M))
    gates = set()
    for path in libraries:
        for cell, body in re.findall(r"^\s*cell\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)",
                                     scan_shift.liberty_text(path), re.S | re.M):
            if cell in modeled:
                continue
            if "latch_posedge_precontrol" not in body:
                fail(f"{cell} in {path.name} has no Liberty function and is not a known clock gate")
            gates.add(cell)
    wrappers = ["`timescale 1ns/1ps", ""]
    for gate in sorted(gates):
        wrappers.append(f"module {gate}(input CLK, input ENA, input SE, output GCLK);\n"
                        f"  lockstep_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    physical = scan_shift.physical_cells() - modeled - gates
    for cell in sorted(physical):
        wrappers.append(f"module {cell}();\nendmodule\n")
    output.write_text("\n".join(wrappers) + "\n" + text)
    say(f"{len(modeled)} cells from Liberty, {len(gates)} clock gates, {len(physical)} physical-only cells")
    return output, modeled | gates | physical


# RTL copy

def prepare_rtl(build, top):
    destination = build / "rtl"
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    sources = four_state.rtl_sources(top)
    if not sources:
        fail("no RTL in rtl/")
    blanked = 0
    for source in sources:
        try:
            text, count = four_state.strip_concurrent(source.read_text())
        except ValueError as error:
            fail(f"{source.name}: {error}")
        if four_state.LEFTOVER.search(text):
            fail(f"{source.name}: a temporal operator is left after stripping")
        blanked += count
        (destination / source.name).write_text(text)
    say(f"copied {len(sources)} RTL files, {blanked} concurrent assertions blanked (Icarus can't read them)")
    return sorted(destination.glob("*.sv"))


# Stimulus

def make_stimulus(build, seed):
    rng = np.random.default_rng(seed)
    words = gen_cases.random_weights(rng)
    images = [gen_cases.random_image(rng, STRIPE_ROWS_VALUE) for _ in range(STRIPES)]
    shift = gen_cases.tune_shifts(rng, images[0], words)
    thresholds = gen_cases.cascade_thresholds(images[0], STRIPE_ROWS_VALUE, words, shift, PASS_RATES)
    config = [(model.STRIPE_ROWS, STRIPE_ROWS_VALUE), (model.SHIFT, shift)] + gen_cases.threshold_writes(thresholds)

    # Expected records of the first stripe, as a figure for the run
    beats = gen_cases.image_beats(images[0])
    records, _ = model.run(words, beats, {0: config})
    expected = sum(1 for last, _ in records if not last)
    if expected == 0:
        fail(f"seed {seed} gives no detection in stripe 0, choose another seed")
    for image in images[1:]:
        beats += gen_cases.image_beats(image)
    if len(beats) > MAX_BEATS:
        fail(f"{len(beats)} beats exceed the testbench's {MAX_BEATS}")

    # Backdoor image of the weight bank: the AHB words start at 0, the unused words are random
    bank = list(words[:NETWORK_WORDS])
    for _ in range(model.WEIGHT_WORDS - NETWORK_WORDS):
        bank.append(sum(int(rng.integers(0, 1 << 32)) << (32 * part) for part in range(model.PARTS_PER_WORD)))
    for word in AHB_WORDS:
        bank[word] = 0

    transfers = []

    def add(write, address, data=0, gap=None):
        gap = int(rng.integers(0, 4)) if gap is None else gap
        transfers.append((gap, write, address, data))

    # Identity and reset values
    add(False, model.ID, gap=START_GAP)
    for address in (0x0004, model.CTRL, model.STATUS, model.LANES, model.STRIPE_ROWS):
        add(False, address)

    # Weight words through the assembly register, parts 0 to 6 in random order, then part 7
    for word in AHB_WORDS:
        for part in [int(part) for part in rng.permutation(7)] + [7]:
            address = model.WEIGHT_BASE + 32 * word + 4 * part
            add(True, address, (words[word] >> (32 * part)) & 0xFFFFFFFF, gap=int(rng.integers(0, 2)))
    for _ in range(24):
        word = int(rng.integers(0, model.WEIGHT_WORDS))
        add(False, model.WEIGHT_BASE + 32 * word + 4 * int(rng.integers(0, 8)))

    # Configuration, read back, then enable
    for address, data in config:
        add(True, address, data)
    for address, _ in config:
        add(False, address)
    add(True, model.CTRL, model.CTRL_EN)

    # Traffic while the stripes run: register reads, configuration rewrites, counter clears
    readable = [model.ID, 0x0004, model.CTRL, model.STATUS, model.LANES] + [address for address, _ in config] + \
        [model.COUNTER_BASE + 4 * index for index in range(len(model.COUNTER_NAMES))] + [0x0014, 0x0038, 0x1FFC]
    while len(transfers) < MAX_TRANSFERS // 2:
        draw = rng.random()
        gap = int(rng.integers(0, 40))
        if draw < 0.85:
            add(False, int(rng.choice(readable)), gap=gap)
        elif draw < 0.97:
            address, data = config[int(rng.integers(0, len(config)))]
            add(True, address, data, gap=gap)
        else:
            add(True, model.CTRL, model.CTRL_EN | model.CTRL_CLEAR, gap=gap)

    beats_file = build / "beats.hex"
    transfers_file = build / "transfers.hex"
    weights_file = build / "weights.hex"
    beats_file.write_text("".join(f"{int(beat.user) << 1 | int(beat.last):01x}{beat.data:08x}\n" for beat in beats))
    transfers_file.write_text("".join(f"{gap:04x}{int(write) << 15 | address:04x}{data:08x}\n"
                                      for gap, write, address, data in transfers))
    weights_file.write_text("".join(f"{word:064x}\n" for word in bank))
    say(f"stimulus: {len(beats)} beats in {STRIPES} stripes of {STRIPE_ROWS_VALUE} rows, {len(transfers)} AHB "
        f"transfers, SHIFT=0x{shift:07X}, thresholds L2 {thresholds[2]} L1 {thresholds[1]} L0 {thresholds[0]}, "
        f"{expected} detections in stripe 0 by the reference model")
    return beats_file, len(beats), transfers_file, len(transfers), weights_file, expected


# Simulation

def compile_icarus(build, netlist, cells, timeout, top):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    rtl = prepare_rtl(build, top)
    image = build / "lockstep.vvp"
    if image.exists():
        image.unlink()

    # Put the testbench and models first, so that the netlist and RTL inherit their timescale
    command = ["iverilog", "-g2012", "-s", "lockstep_tb", "-o", str(image), f"-DPCD_DUT={top}",
               f"-Plockstep_tb.MAX_BEATS={MAX_BEATS}", f"-Plockstep_tb.MAX_TRANSFERS={MAX_TRANSFERS}",
               f"-Plockstep_tb.REPORT_LIMIT={REPORT_LIMIT}",
               str(TESTBENCH), str(MODELS), str(cells), str(netlist), *map(str, rtl)]
    say("compiling both copies with iverilog -g2012")
    result = run_tool(command, timeout, "iverilog")
    log = result.stdout + result.stderr
    (build / "compile.log").write_text(log)
    shown = 0
    for line in log.splitlines():
        if "constant selects in always_* processes" in line or "timescale" in line:
            continue
        if shown < 20:
            say(f"iverilog: {line}")
        shown += 1
    if result.returncode != 0 or not image.is_file():
        fail(f"iverilog exited with {result.returncode}, see {build / 'compile.log'}")
    return ["vvp", "-n", str(image)]


def compile_verilator(build, netlist, cells, timeout, top):
    if not shutil.which("verilator"):
        fail("verilator is not on PATH")
    objects = build / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    rtl = four_state.rtl_sources(top)
    if not rtl:
        fail("no RTL in rtl/")

    # Build with four make jobs into a single-threaded model. The cell models give many lint warnings,
    # so only errors stop the build.
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "--top-module", "lockstep_tb",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY",
               "-Wno-LATCH", f"-DPCD_DUT={top}", f"-GMAX_BEATS={MAX_BEATS}", f"-GMAX_TRANSFERS={MAX_TRANSFERS}",
               f"-GREPORT_LIMIT={REPORT_LIMIT}",
               "-CFLAGS", "-O1", "-Mdir", str(objects),
               str(TESTBENCH), str(MODELS), str(cells), str(netlist), *map(str, rtl)]
    say("compiling both copies with Verilator, which takes about 3 minutes")
    result = run_tool(command, timeout, "verilator")
    log = result.stdout + result.stderr
    (build / "compile.log").write_text(log)
    errors = [line for line in log.splitlines() if line.startswith("%Error")]
    for line in errors[:20]:
        say(f"verilator: {line}")
    image = objects / "Vlockstep_tb"
    if result.returncode != 0 or errors or not image.is_file():
        fail(f"verilator exited with {result.returncode}, see {build / 'compile.log'}")
    return [str(image)]


def simulate(build, command, timeout):
    log_path = build / "simulation.log"
    say(f"running {Path(command[0]).name}, log in {log_path}")
    started = time.monotonic()
    shown = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=build,
                                   start_new_session=True)
        while process.poll() is None:
            if time.monotonic() - started > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                fail(f"simulation timed out after {timeout} s")
            time.sleep(1)
            shown = show_progress(log_path, shown)
    show_progress(log_path, shown)
    return log_path.read_text(errors="replace").splitlines(), process.returncode, time.monotonic() - started


def show_progress(log_path, shown):
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines[shown:]:
        if line.startswith(("lockstep_tb:", "ERROR", "FATAL", "%Error", "[")):
            print(f"  {line}", flush=True)
    return len(lines)


# Main

def main():
    parser = argparse.ArgumentParser(description="Co-simulate the RTL and netlist of a level in lockstep")
    parser.add_argument("--level", default="pcd_top", choices=LEVELS, help="top of the RTL and the netlist")
    parser.add_argument("--netlist", help="Verilog netlist of the level (default its final netlist)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="verilator (2-state, random start values) or icarus (4-state, unknown outputs fail)")
    parser.add_argument("--build", help="build folder (default build/lockstep/SIMULATOR for pcd_top and "
                                        "build/LEVEL/lockstep/SIMULATOR otherwise, and inject/ below it for --inject)")
    parser.add_argument("--seed", type=int, default=1, help="stimulus, handshake and start-value seed, 1 or more")
    parser.add_argument("--cycles", type=int,
                        help=f"core_clk cycles to simulate (default {DEFAULT_CYCLES['verilator']} with Verilator, "
                             f"{DEFAULT_CYCLES['icarus']} with Icarus)")
    parser.add_argument("--valid-percent", type=int, default=90, help="share of cycles with a beat on offer")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool step")
    parser.add_argument("--inject", action="store_true",
                        help="turn one XNOR2 of dot-array lane 0 into an XOR2 in the netlist copy (must FAIL)")
    args = parser.parse_args()
    cycles = args.cycles or DEFAULT_CYCLES[args.simulator]
    if cycles < 1000 or args.seed < 1 or args.timeout < 1 or not 1 <= args.valid_percent <= 100:
        fail("--cycles must be at least 1000, --seed and --timeout positive, --valid-percent 1 to 100")

    started = time.monotonic()
    top = args.level
    flow = ROOT / "build" / "flow" if top == "pcd_top" else ROOT / "build" / top / "flow"
    build = (ROOT / "build" if top == "pcd_top" else ROOT / "build" / top) / "lockstep" / args.simulator
    if args.inject:
        build = build / "inject"
    build = (Path(args.build) if args.build else build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for path in (TESTBENCH, MODELS):
        if not path.is_file():
            fail(f"missing {path}")

    # Netlist
    source = Path(args.netlist or flow / "results" / "asap7" / top / "base" / "6_final.v")
    if not source.is_file():
        fail(f"no netlist {source}")
    netlist = build / "netlist.v"
    say(f"reading {source}")
    instances = prepare_netlist(source, netlist, args.inject, top)
    say(f"{instances} instances, module {top} renamed to {RENAMED} in {netlist}")

    cells, known = build_cells(build, args.timeout)
    masters = set(instance_masters(netlist.read_text()))
    missing = sorted(masters - known - {"fakeram7_256x256", "fakeram7_256x32"})
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")
    beats_file, beat_count, transfers_file, transfer_count, weights_file, expected = make_stimulus(build, args.seed)

    # Build and run
    compile_started = time.monotonic()
    if args.simulator == "verilator":
        command = compile_verilator(build, netlist, cells, args.timeout, top)
        command += ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        command = compile_icarus(build, netlist, cells, args.timeout, top)
    compiled = time.monotonic() - compile_started
    say(f"compiled in {compiled:.0f} s")
    command += [f"+seed={args.seed}", f"+cycles={cycles}", f"+valid_percent={args.valid_percent}",
                f"+beats={beats_file}", f"+beat_count={beat_count}", f"+transfers={transfers_file}",
                f"+transfer_count={transfer_count}", f"+weights={weights_file}"]
    lines, returncode, simulated = simulate(build, command, args.timeout)

    # Figures
    figures = None
    assertions = 0
    first_difference = None
    first_stripe = None
    for line in lines:
        if first_stripe is None and (match := STRIPE_END.match(line)):
            first_stripe = int(match.group(1), 16) & 0xFFFFFFFF
        if match := END.match(line):
            figures = dict(item.split("=") for item in match.group(1).split())
        elif line.startswith(("ERROR:", "FATAL")) or "Assertion failed" in line:
            assertions += 1
        elif line.startswith("lockstep_tb: FAIL"):
            fail(line.split("FAIL: ", 1)[-1])
        elif first_difference is None and line.startswith(("lockstep_tb: MISMATCH", "lockstep_tb: UNKNOWN")):
            first_difference = line.split(": ", 1)[1]
    if assertions:
        fail(f"{assertions} RTL assertion failures, see {build / 'simulation.log'}")
    if returncode != 0:
        fail(f"{Path(command[0]).name} exited with {returncode}, see {build / 'simulation.log'}")
    if figures is None or set(figures) != set(FIGURES):
        fail(f"the testbench wrote no complete END line, see {build / 'simulation.log'}")
    figures = {name: int(value) for name, value in figures.items()}

    # The RTL against the reference model, for information only
    if first_stripe is not None:
        say(f"stripe 0 end record counts {first_stripe} detections, the reference model {expected}")

    problems = []
    if figures["mismatches"] + figures["unknowns"] >= REPORT_LIMIT:
        problems.append(f"the testbench stopped at difference {REPORT_LIMIT}")
    if figures["mismatches"]:
        problems.append(f"{figures['mismatches']} mismatches")
    if figures["unknowns"]:
        problems.append(f"{figures['unknowns']} unknown outputs")
    if figures["core_cycles"] < cycles and not problems:
        problems.append(f"the run stopped after {figures['core_cycles']} of {cycles} cycles")
    if figures["detections"] == 0:
        problems.append("no detection record came out")
    if figures["ahb_okay"] == 0:
        problems.append("no AHB transfer ended OKAY")
    if figures["ahb_error"]:
        problems.append(f"{figures['ahb_error']} AHB transfers ended with ERROR, which the stimulus never asks for")
    if figures["beats"] < STRIPE_ROWS_VALUE * model.BEATS_PER_ROW:
        problems.append(f"only {figures['beats']} beats taken, less than one stripe")
    if first_difference:
        problems.append(f"first {first_difference}")

    elapsed = time.monotonic() - started
    compared = CORE_PORTS * figures["core_compares"] + HCLK_PORTS * figures["hclk_compares"]
    summary = (f"{args.simulator}, {figures['core_cycles']} core and {figures['hclk_cycles']} hclk cycles, "
               f"{compared} port comparisons on 7 outputs ({COMPARED_BITS} bits, scan_out left out), "
               f"{figures['beats']} beats, {figures['detections']} detections, {figures['stripe_ends']} stripe ends, "
               f"{figures['ahb_okay'] + figures['ahb_error']} AHB transfers "
               f"({figures['ahb_writes']} writes, {figures['ahb_reads']} reads), seed {args.seed}, "
               f"compile {compiled:.0f} s, simulation {simulated:.0f} s, total {elapsed:.0f} s")
    if problems:
        print(f"rtl_lockstep: FAIL: {'; '.join(problems)}; {summary}", flush=True)
        sys.exit(1)
    print(f"rtl_lockstep: PASS: {summary}", flush=True)


if __name__ == "__main__":
    main()
