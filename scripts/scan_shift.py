#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan" / "scan_shift_tb.v"
MODELS = ROOT / "tb" / "scan" / "scan_models.v"
SHIFT_SDC = ROOT / "constraints" / "pcd_top_shift.sdc"
LEVELS = ("pcd_top", "pcd_top_x32")
CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 15 + ["hclk"]
VT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
MAX_CYCLES = 65536
REQUIRED_PORTS = [
    ("core_clk", "input", None),
    ("hclk", "input", None),
    ("scan_en", "input", None),
    ("test_mode", "input", None),
    ("scan_in", "input", (CHAINS - 1, 0)),
    ("scan_out", "output", (CHAINS - 1, 0)),
]

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
SRAM = re.compile(r"^fakeram7_\w+$")
SYNCHRONIZER_FIRST = re.compile(r"stage1(\W|$)")

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    print(f"scan_shift: FAIL: {message}", flush=True)
    sys.exit(1)


# Netlist reading

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.raw_names = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


def constant(token):
    value = token.split("'")[1][1:].lower().replace("_", "")
    if token.split("'")[1][0].lower() != "b" or len(value) != 1:
        raise ValueError(f"constant {token} is not a single bit")
    return f"1'b{value}"


def expand(name, msb, lsb):
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, top):
        self.top = top
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.ranges = {}

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("unexpected end of file")
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}' but found '{token}' (token {self.position})")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ValueError(f"expected a number but found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def reference(self):
        """One connection term, as a list of bit nets, most significant first"""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.reference())
                if self.take() == "}":
                    return bits
        if "'" in token:
            return [constant(token)]
        name = identifier(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return expand(name, msb, lsb)
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.ranges:
            return expand(name, *self.ranges[name])
        return [name]

    def parse(self):
        netlist = Netlist()
        modules = 0
        while self.peek() is not None:
            if self.take() != "module":
                continue
            modules += 1
            name = identifier(self.take())
            if name != self.top:
                raise ValueError(f"module {name} found; only a flat {self.top} is read")
            while self.take() != ";":
                pass
            self.body(netlist)
        if modules != 1:
            raise ValueError(f"{modules} modules found, expected one flat {self.top}")
        return netlist

    def body(self, netlist):
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bits = self.range()
                while True:
                    name = identifier(self.take())
                    if bits:
                        self.ranges[name] = bits
                    if keyword in ("input", "output", "inout"):
                        netlist.ports[name] = (keyword, bits)
                    if self.take() == ";":
                        break
                continue
            if keyword == "assign":
                left = self.reference()
                self.take("=")
                right = self.reference()
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    if target != source:
                        netlist.aliases[target] = source
                continue
            self.instance(netlist, keyword)

    def instance(self, netlist, master):
        if self.peek() == "#":
            raise ValueError(f"parameterized instance of {master} is not expected in a netlist")
        raw = self.take()
        name = identifier(raw)
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.reference()
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            raise ValueError(f"instance {name} appears twice")
        netlist.instances[name] = (master, pins)
        netlist.raw_names[name] = raw


def read_netlist(path, top):
    text = Path(path).read_text()
    try:
        netlist = Parser(text, top).parse()
    except ValueError as error:
        fail(f"can't parse {path}: {error}")
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            pins[pin] = [netlist.net(bit) for bit in bits]
    return netlist


def write_netlist(odb, target, build, timeout):
    if not odb.is_file():
        fail(f"no database {odb}")
    openroad = shutil.which("openroad")
    if not openroad:
        fail("openroad is not on PATH")
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{target}}}\n")
    say(f"writing the netlist of {odb}")
    try:
        result = subprocess.run([openroad, "-exit", "-no_splash", str(script)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out after {timeout} s")
    if result.returncode != 0 or not target.is_file():
        fail(f"openroad could not write the netlist: {(result.stderr or result.stdout).strip()[-400:]}")


# Cell models

def standard_libraries():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for group in VT_GROUPS:
        for vt in VT_TAGS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {vt} TT Liberty file in {folder}, found {len(found)}")
            files.append(found[0])
    return files


def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def physical_cells():
    """LEF cells with only supply pins, which have no Liberty entry"""
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    cells = set()
    for tag in VT_TAGS.values():
        found = sorted(folder.glob(f"asap7sc7p5t_*_{tag}_1x_*.lef"))
        if len(found) != 1:
            fail(f"expected one {tag} cell LEF in {folder}, found {len(found)}")
        text = found[0].read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            uses = re.findall(r"^\s*PIN \S+.*?USE (\w+)", match.group(2), re.S | re.M)
            if uses and all(use in ("POWER", "GROUND") for use in uses):
                cells.add(match.group(1))
    return cells


def build_models(build, timeout):
    libraries = standard_libraries()
    output = build / "asap7_cells.v"
    say(f"building cell models from {len(libraries)} Liberty files")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {output}"
    yosys = shutil.which("yosys")
    if not yosys:
        fail("yosys is not on PATH")
    try:
        result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"yosys timed out after {timeout} s")
    if result.returncode != 0 or not output.is_file():
        fail(f"yosys read_liberty failed: {result.stderr.strip()[-400:]}")

    # Clock gates have no Liberty function, so each one wraps the hand model
    text = output.read_text()
    modeled = set(re.findall(r"^module (\w+)\(", text, re.M))
    gates = set()
    for path in libraries:
        for cell, body in re.findall(r"^\s*cell\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)",
                                     liberty_text(path), re.S | re.M):
            if cell in modeled:
                continue
            if "latch_posedge_precontrol" not in body:
                fail(f"{cell} in {path.name} has no Liberty function and is not a known clock gate")
            gates.add(cell)
    wrappers = ["`timescale 1ns/1ps", ""]
    for gate in sorted(gates):
        wrappers.append(f"module {gate}(input CLK, input ENA, input SE, output GCLK);\n"
                        f"  scan_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    physical = physical_cells() - modeled - gates
    for cell in sorted(physical):
        wrappers.append(f"module {cell}();\nendmodule\n")
    output.write_text("\n".join(wrappers) + "\n" + text)

    directions = {}
    for match in re.finditer(r"^module (\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)^endmodule",
                             output.read_text() + "\n" + MODELS.read_text(), re.S | re.M):
        pins = {}
        for direction, name in re.findall(r"\b(input|output|inout)\b(?:\s*\[[^\]]*\])?\s+(\w+)",
                                          match.group(2) + ";" + match.group(3)):
            pins[name] = direction
        directions[match.group(1)] = pins
    say(f"{len(modeled)} cells from Liberty, {len(gates)} clock gates, "
        f"{len(physical)} physical-only cells")
    return output, directions


# Chain tracing

class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}
        unknown = {}
        for name, (master, pins) in netlist.instances.items():
            model = directions.get(master)
            if model is None:
                unknown[master] = unknown.get(master, 0) + 1
                continue
            for pin, bits in pins.items():
                direction = model.get(pin)
                if direction is None:
                    fail(f"{name} connects pin {pin}, which {master} does not have")
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        if unknown:
            listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items()))
            fail(f"no simulation model for {listed}")

        self.input_ports = {}
        self.output_ports = {}
        for port, (direction, bits) in netlist.ports.items():
            names = expand(port, *bits) if bits else [port]
            for name in names:
                if direction == "input":
                    self.input_ports[netlist.net(name)] = name
                else:
                    self.output_ports.setdefault(netlist.net(name), []).append(name)
        self.clock_cache = {}

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def scan_targets(self, net):
        """SI pins and scan_out ports fed by a net through buffers and inverters"""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pin_net(name, "Y")
                    if output is not None:
                        pending.append((output, inversions + bool(INVERTER.match(master))))
        return found

    def clock(self, net):
        """Port that a clock net comes from through buffers, inverters and clock gates"""
        path = []
        while net not in self.clock_cache:
            path.append(net)
            if net in self.input_ports:
                result = self.input_ports[net]
                break
            if net not in self.driver or len(path) > 256:
                result = "none"
                break
            name, _ = self.driver[net]
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(name, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin_net(name, "CLK")
            else:
                result = f"logic ({master})"
                break
            if net is None:
                result = "none"
                break
        else:
            result = self.clock_cache[net]
        for step in path:
            self.clock_cache[step] = result
        return result


def trace_chains(connect):
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        chain = {"index": index, "flops": [], "parities": [], "inversions": 0, "clocks": set(),
                 "end": None, "error": None}
        chains.append(chain)
        start = connect.netlist.net(port)
        if start not in connect.input_ports:
            chain["error"] = f"no input port {port}"
            continue
        net = start
        while True:
            targets = connect.scan_targets(net)
            if not targets:
                chain["error"] = f"ends after {len(chain['flops'])} flops, no SI or scan_out on net {net}"
                break
            if len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:4])
                chain["error"] = f"forks after {len(chain['flops'])} flops to {names}"
                break
            kind, name, inversions = targets[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = name
                if name != f"scan_out[{index}]":
                    chain["error"] = f"ends at {name}"
                break
            if name in on_chain:
                chain["error"] = f"reaches {name} a second time"
                break
            on_chain.add(name)
            chain["flops"].append(name)
            chain["parities"].append(chain["inversions"] % 2)
            chain["inversions"] += 1
            chain["clocks"].add(connect.clock(connect.pin_net(name, "CLK")))
            net = connect.pin_net(name, "QN")
            if net is None:
                chain["error"] = f"{name} has no QN net"
                break
    return chains, on_chain


# Bad input

def inject(kind, netlist, chains, source, target):
    text = source.read_text()
    if kind == "cut":
        chain = max(chains, key=lambda item: len(item["flops"]))
        flop = chain["flops"][len(chain["flops"]) // 2]
        say(f"inject cut: SI of {flop} (flop {len(chain['flops']) // 2} of chain {chain['index']}) tied to 0")
        text = rewire(text, netlist.raw_names[flop], "SI")
    elif kind == "gate":
        gates = sorted(name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(master))
        if not gates:
            fail("inject gate: the netlist has no clock gate")
        say(f"inject gate: SE of clock gate {gates[0]} tied to 0")
        text = rewire(text, netlist.raw_names[gates[0]], "SE")
    target.write_text(text)


def rewire(text, raw_name, pin):
    start = re.search(r"(?<=\s)" + re.escape(raw_name) + r"\s*\(", text)
    if not start:
        fail(f"inject: {raw_name} not found in the netlist text")
    end = text.index(";", start.end())
    statement = text[start.end():end]
    changed, count = re.subn(r"\.\s*" + pin + r"\s*\((?:\\\S+\s|[^()])*\)", f".{pin}(1'b0)", statement, count=1)
    if count != 1:
        fail(f"inject: pin {pin} of {raw_name} not found")
    return text[:start.end()] + changed + text[end:]


# Simulation

def shift_period():
    if not SHIFT_SDC.is_file():
        fail(f"no shift constraints {SHIFT_SDC}")
    periods = {}
    for clock, period in re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", SHIFT_SDC.read_text()):
        periods[clock] = float(period)
    if set(periods) != {"core_clk", "hclk"} or len(set(periods.values())) != 1:
        fail(f"expected core_clk and hclk at one period in {SHIFT_SDC.name}, found {periods}")
    # ASAP7 Liberty time unit is 1 ps
    return periods["core_clk"] / 1000.0


def simulate(netlist_path, cells, build, period, stimulus, timeout, top):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    if not iverilog or not vvp:
        fail("iverilog or vvp is not on PATH")
    stimulus_file = build / "stimulus.hex"
    response_file = build / "response.txt"
    stimulus_file.write_text("".join(f"{word:04x}\n" for word in stimulus))
    if response_file.exists():
        response_file.unlink()

    image = build / "scan_shift.vvp"
    say(f"compiling with Icarus ({period:g} ns shift clock)")
    started = time.monotonic()
    command = [iverilog, "-g2005", "-o", str(image), "-s", "scan_shift_tb", f"-DPCD_DUT={top}",
               f"-Pscan_shift_tb.PERIOD_NS={period}", f"-Pscan_shift_tb.MAX_CYCLES={MAX_CYCLES}",
               str(TESTBENCH), str(MODELS), str(cells), str(netlist_path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out after {timeout} s")
    if result.returncode != 0:
        fail(f"iverilog failed: {(result.stderr or result.stdout).strip()[-1500:]}")
    compiled = time.monotonic() - started
    say(f"compiled in {compiled:.0f} s, shifting {len(stimulus)} cycles")

    started = time.monotonic()
    log = build / "simulation.log"
    with open(log, "w") as output:
        process = subprocess.Popen([vvp, "-n", str(image), f"+stimulus={stimulus_file}",
                                    f"+response={response_file}", f"+cycles={len(stimulus)}"],
                                   stdout=output, stderr=subprocess.STDOUT)
        shown = 0
        while process.poll() is None:
            if time.monotonic() - started > timeout:
                process.kill()
                process.wait()
                fail(f"simulation timed out after {timeout} s")
            time.sleep(1)
            shown = show_progress(log, shown)
        show_progress(log, shown)
    simulated = time.monotonic() - started
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}, see {log}")
    if not response_file.is_file():
        fail("the simulation wrote no response")

    lines = response_file.read_text().split()
    if not lines or lines[-1] != "done":
        fail("the response is incomplete")
    samples = []
    counts = {}
    words = iter(lines[:-1])
    for word in words:
        if word in ("gate_faults", "sram_faults"):
            counts[word] = int(next(words))
        elif len(word) == CHAINS and set(word) <= set("01xz"):
            samples.append(word)
        else:
            fail(f"unparsed response line '{word}'")
    if len(samples) != len(stimulus) or set(counts) != {"gate_faults", "sram_faults"}:
        fail(f"the response holds {len(samples)} of {len(stimulus)} cycles")
    return samples, counts, compiled, simulated


def show_progress(log, shown):
    lines = log.read_text(errors="replace").splitlines()
    for line in lines[shown:]:
        if line.startswith("scan_shift_tb:"):
            print(f"  {line}", flush=True)
    return len(lines)


def compare(chain, samples, stimulus):
    index = chain["index"]
    stream = [sample[CHAINS - 1 - index] for sample in samples]
    known = [cycle for cycle, bit in enumerate(stream) if bit in "01"]
    chain["first_known"] = known[0] if known else None
    chain["mismatches"] = None
    chain["unknown"] = None
    length = len(chain["flops"]) if chain["error"] is None else chain["first_known"]
    if length is None:
        return
    flip = chain["inversions"] % 2 if chain["error"] is None else int(stream[length]) ^ (stimulus[0] >> index & 1)
    mismatches = 0
    unknown = 0
    for cycle in range(length, len(stream)):
        if stream[cycle] not in "01":
            unknown += 1
        elif int(stream[cycle]) != (stimulus[cycle - length] >> index & 1) ^ flip:
            mismatches += 1
    chain["mismatches"] = mismatches
    chain["unknown"] = unknown
    chain["compared"] = len(stream) - length


# Main

def main():
    parser = argparse.ArgumentParser(description="Simulate scan shift through every chain of a netlist")
    parser.add_argument("--level", default="pcd_top", choices=LEVELS, help="top of the netlist")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="Verilog netlist of the level (default its final netlist)")
    source.add_argument("--odb", help="OpenROAD database, written to a netlist first")
    parser.add_argument("--build", help="build folder (default build/scan for pcd_top and build/LEVEL/scan otherwise, "
                                        "or inject_KIND below it)")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="stimulus seed")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool step")
    parser.add_argument("--chain-order", help="write each chain's flops in shift order to this CSV file")
    parser.add_argument("--inject", choices=("cut", "gate"),
                        help="check a broken copy: cut one SI connection, or tie one clock gate's SE low")
    args = parser.parse_args()
    if args.margin < 1 or args.timeout < 1:
        fail("--margin and --timeout must be positive")

    started = time.monotonic()
    top = args.level
    flow = ROOT / "build" / "flow" if top == "pcd_top" else ROOT / "build" / top / "flow"
    build = ROOT / "build" / "scan" if top == "pcd_top" else ROOT / "build" / top / "scan"
    if args.inject:
        build = build / f"inject_{args.inject}"
    build = Path(args.build) if args.build else build
    build.mkdir(parents=True, exist_ok=True)
    for path in (TESTBENCH, MODELS):
        if not path.is_file():
            fail(f"missing {path}")
    period = shift_period()

    # Netlist
    if args.odb:
        netlist_path = build / "from_odb.v"
        write_netlist(Path(args.odb), netlist_path, build, args.timeout)
    else:
        netlist_path = Path(args.netlist or flow / "results" / "asap7" / top / "base" / "6_final.v")
        if not netlist_path.is_file():
            fail(f"no netlist {netlist_path}")
    say(f"reading {netlist_path}")
    netlist = read_netlist(netlist_path, top)
    say(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")
    for port, direction, bits in REQUIRED_PORTS:
        if netlist.ports.get(port) != (direction, bits):
            fail(f"port {port} is {netlist.ports.get(port)}, expected {direction} {bits or 'scalar'}")

    cells, directions = build_models(build, args.timeout)
    connect = Connectivity(netlist, directions)
    chains, on_chain = trace_chains(connect)

    if args.inject:
        if any(chain["error"] for chain in chains):
            fail("inject needs a netlist whose chains trace cleanly")
        broken = build / f"inject_{args.inject}.v"
        inject(args.inject, netlist, chains, netlist_path, broken)
        netlist_path = broken
        netlist = read_netlist(netlist_path, top)
        connect = Connectivity(netlist, directions)
        chains, on_chain = trace_chains(connect)

    # Flops outside the chains
    masters = [master for master, _ in netlist.instances.values()]
    scan_flops = sum(1 for master in masters if SCAN_FLOP.match(master))
    plain_flops = sum(1 for master in masters if PLAIN_FLOP.match(master))
    gates = sum(1 for master in masters if CLOCK_GATE.match(master))
    srams = sum(1 for master in masters if SRAM.match(master))
    say(f"{scan_flops} scan flops, {plain_flops} plain flops, {gates} clock gates, {srams} SRAMs")
    for chain in chains:
        state = chain["error"] or f"{len(chain['flops'])} flops to {chain['end']}"
        say(f"traced chain {chain['index']}: {state}")

    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + args.margin
    if cycles > MAX_CYCLES:
        fail(f"{cycles} cycles exceed the testbench's {MAX_CYCLES}")
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    samples, counts, compiled, simulated = simulate(netlist_path, cells, build, period, stimulus, args.timeout, top)

    # Per-chain results
    failures = []
    print()
    print(f"{'chain':>5}  {'clock':<10} {'flops':>6} {'first bit':>9} {'inverts':>7} "
          f"{'compared':>8} {'mismatch':>8} {'unknown':>7}  result")
    for chain in chains:
        compare(chain, samples, stimulus)
        index = chain["index"]
        clocks = sorted(chain["clocks"])
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        if len(clocks) > 1:
            problems.append(f"mixed clocks {', '.join(clocks)}")
        elif clocks and clocks[0] != CHAIN_CLOCKS[index]:
            problems.append(f"clocked by {clocks[0]}, expected {CHAIN_CLOCKS[index]}")
        if chain["first_known"] is None:
            problems.append("scan_out never leaves X")
        elif chain["error"] is None and chain["first_known"] != len(chain["flops"]):
            problems.append(f"first known bit after {chain['first_known']} cycles, netlist has "
                            f"{len(chain['flops'])} flops")
        if chain["flops"] and SYNCHRONIZER_FIRST.search(chain["flops"][-1]):
            problems.append(f"ends on the synchronizer first stage {chain['flops'][-1]}")
        if chain["mismatches"]:
            problems.append(f"{chain['mismatches']} bits differ")
        if chain["unknown"]:
            problems.append(f"{chain['unknown']} unknown bits after the flush")
        result = "PASS" if not problems else "FAIL"
        inverts = "yes" if chain["inversions"] % 2 else "no"
        first = "-" if chain["first_known"] is None else chain["first_known"]
        compared = chain.get("compared", "-")
        mismatch = "-" if chain["mismatches"] is None else chain["mismatches"]
        unknown = "-" if chain["unknown"] is None else chain["unknown"]
        print(f"{index:>5}  {'/'.join(clocks) or '-':<10} {len(chain['flops']):>6} {first:>9} {inverts:>7} "
              f"{compared:>8} {mismatch:>8} {unknown:>7}  {result}")
        for problem in problems:
            print(f"{'':>7}{problem}")
            failures.append(f"chain {index}: {problem}")
    print()

    # Design-wide checks
    stitched = len(on_chain)
    say(f"{stitched} of {scan_flops} scan flops on chains, {gates} clock gates, {srams} SRAMs")
    if stitched != scan_flops:
        failures.append(f"{scan_flops - stitched} scan flops are on no chain")
    if plain_flops:
        failures.append(f"{plain_flops} flops have no scan input")
    if counts["gate_faults"]:
        failures.append(f"clock gates closed in shift {counts['gate_faults']} times")
    if counts["sram_faults"]:
        failures.append(f"SRAMs enabled in shift {counts['sram_faults']} times")

    # Chain order for the tester
    if args.chain_order:
        with open(args.chain_order, "w") as handle:
            handle.write("chain,clock,position,flop,inverted_from_scan_in\n")
            for chain in chains:
                clock = "/".join(sorted(chain["clocks"]))
                for position, (flop, parity) in enumerate(zip(chain["flops"], chain["parities"])):
                    handle.write(f"{chain['index']},{clock},{position},{flop.lstrip(chr(92))},{parity}\n")
        say(f"chain order written to {args.chain_order}")

    elapsed = time.monotonic() - started
    lengths = [len(chain["flops"]) for chain in chains]
    say(f"compile {compiled:.0f} s, simulation {simulated:.0f} s, total {elapsed:.0f} s")
    if failures:
        for failure in failures:
            print(f"scan_shift: {failure}")
        print(f"scan_shift: FAIL: {len(failures)} problems, "
              f"{sum(1 for chain in chains if chain['error'] is None)} of {CHAINS} chains traced, "
              f"{cycles} cycles")
        sys.exit(1)
    print(f"scan_shift: PASS: {CHAINS} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{cycles} cycles at {period:g} ns, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
