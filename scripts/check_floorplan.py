#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("pcd_top", "pcd_top_x32")
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = (2.99, 3.01)
# Frozen outlines by level (specification, sections Floorplan and Derivative pcd_top_x32), held here
# apart from the generator: die width and height, core corners, in um
FROZEN = {
    "pcd_top": ((387.504, 129.168), (2.160, 2.160, 385.344, 126.900)),
    "pcd_top_x32": ((398.844, 132.948), (2.160, 2.160, 396.684, 130.680)),
}
TOP_LAYER = "M7"
SITE = 0.054
PIN_TRACK = 0.048
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_L$")
SLOWED_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_R$")
BUFFER = re.compile(r"^(BUFx|HB)\w*_ASAP7_75t_\w+$")

# SRAMs from west to east: name, master, side of the pin face, flush with the south edge
MACROS = [
    ("u_row_bank0", "fakeram7_256x256", "east", True),
    ("u_row_bank1", "fakeram7_256x256", "west", True),
    ("u_weight_bank", "fakeram7_256x256", "east", True),
    ("u_list_l0", "fakeram7_256x32", "west", True),
    ("u_list_l1", "fakeram7_256x32", "west", False),
    ("u_row_bank2", "fakeram7_256x256", "east", True),
    ("u_row_bank3", "fakeram7_256x256", "west", True),
]

PIN_SIDES = [
    (re.compile(r"^pix_"), "north"),
    (re.compile(r"^det_"), "south"),
    (re.compile(r"^(ahb_|scan_|test_mode$|hclk$|hresetn$|core_rst_n$|core_clk$)"), "west"),
]

FAULTS = ("orientation", "keepout", "outline")

failures = []


def say(message):
    print(f"check_floorplan: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL: {message}")


def stop(message):
    print(f"check_floorplan: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def relaunch():
    """Run again inside OpenROAD, whose Python holds the database module."""
    if os.environ.get("PCD_IN_OPENROAD"):
        stop("the odb module is missing even inside openroad")
    tool = shutil.which("openroad")
    if not tool:
        stop("openroad is not on PATH")
    os.environ["PCD_IN_OPENROAD"] = "1"
    os.execv(tool, [tool, "-no_splash", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line):
            settings[match[1]] = match[2]
    return settings


def read_block(odb, path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        stop(f"{path} holds no design")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_scan_tie(inst):
    """A tie cell whose only loads are scan inputs, which stitching removes."""
    if not inst.getMaster().getName().startswith("TIELO"):
        return False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.isOutputSignal() is False:
            continue
        loads = [other for other in net.getITerms() if other.isInputSignal()]
        return bool(loads) and all(other.getMTerm().getName() == "SI" for other in loads)
    return False


def check_outline(block, outline, level):
    frozen_die, frozen_core = FROZEN[level]
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    aspect = width / height
    say(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.4f} (allowed {ASPECT[0]} to {ASPECT[1]})")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fail(f"die aspect {aspect:.4f} is not 3:1")
    if width <= height:
        fail("the long side does not run east-west")
    if abs(width - frozen_die[0]) > 0.0005 or abs(height - frozen_die[1]) > 0.0005:
        fail(f"die {width:.3f} x {height:.3f} um ({width * height:.0f} um2) differs from the frozen "
             f"{frozen_die[0]:.3f} x {frozen_die[1]:.3f} um")
    core = block.getCoreArea()
    found = tuple(round(microns(block, v), 3) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    say(f"core {found}")
    if any(abs(a - b) > 0.0005 for a, b in zip(found, frozen_core)):
        fail(f"core {found} differs from the frozen {frozen_core}")
    planned = outline.get("DIE_AREA", "").split()
    if len(planned) != 4 or abs(float(planned[2]) - width) > 0.01 or abs(float(planned[3]) - height) > 0.01:
        fail(f"die {width:.3f} x {height:.3f} differs from the generated outline {planned}")


def check_utilization(odb, start_path, placed, target_pct):
    start = read_block(odb, start_path)
    core = start.getCoreArea()
    core_area = microns(start, core.dx()) * microns(start, core.dy())
    cells = macros = 0.0
    ties = 0
    for inst in start.getInsts():
        if inst.getMaster().isBlock():
            macros += area(start, inst)
        elif is_scan_tie(inst):
            ties += 1
        else:
            cells += area(start, inst)
    starting = 100.0 * (cells + macros) / core_area
    say(f"starting utilization {starting:.2f}% (target {target_pct:.0f}% within {UTILIZATION_TOLERANCE_PCT}), "
        f"cells {cells:.0f} um2, SRAMs {macros:.0f} um2, core {core_area:.0f} um2, {ties} scan ties left out")
    if abs(starting - target_pct) > UTILIZATION_TOLERANCE_PCT:
        fail(f"starting utilization {starting:.2f}% is off the {target_pct:.0f}% target")

    core = placed.getCoreArea()
    core_area = microns(placed, core.dx()) * microns(placed, core.dy())
    used = sum(area(placed, inst) for inst in placed.getInsts() if not inst.getMaster().getName().startswith("FILLER"))
    say(f"placed utilization {100.0 * used / core_area:.2f}% (cells, taps and SRAMs over the core)")


def face(inst):
    """The side of the SRAM on which its signal pins lie."""
    box = inst.getBBox()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        centre = (pin.xMin() + pin.xMax()) / 2
        return "west" if centre - box.xMin() < box.xMax() - centre else "east"
    return None


def check_macros(block, fault):
    core = block.getCoreArea()
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found.setdefault(inst.getMaster().getName(), []).append(inst)
    say(f"SRAMs: {', '.join(f'{len(insts)} {name}' for name, insts in sorted(found.items()))}")
    if fault == "orientation":
        inst = next(inst for inst in found.get("fakeram7_256x256", []) if "u_row_bank0" in inst.getName())
        say(f"injecting a fault: {inst.getName()} turned to R0")
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setPlacementStatus(status)

    placed = []
    for name, master, side, south in MACROS:
        insts = [inst for inst in found.get(master, []) if re.search(rf"(^|[/.]){name}([/.]|$)", inst.getName())]
        if len(insts) != 1:
            fail(f"{name}: {len(insts)} instances of {master} match, expected one")
            continue
        inst = insts[0]
        box = inst.getBBox()
        x, y = microns(block, box.xMin()), microns(block, box.yMin())
        orient = inst.getOrient()
        pins = face(inst)
        say(f"{name:14s} at ({x:8.3f}, {y:7.3f}) {orient:3s} pins {pins}, {inst.getPlacementStatus()}")
        if orient not in ("R0", "MY"):
            fail(f"{name} is {orient}, not upright")
        if pins != side:
            fail(f"{name} has its pins {pins}, planned {side}")
        if south and box.yMin() != core.yMin():
            fail(f"{name} is not flush with the south edge of the core")
        if abs(round((x - microns(block, core.xMin())) / SITE) * SITE - (x - microns(block, core.xMin()))) > 1e-6:
            fail(f"{name} is off the {SITE} um site grid")
        if abs(round(y / PIN_TRACK) * PIN_TRACK - y) > 1e-6:
            fail(f"{name} puts its M4 pins off the {PIN_TRACK} um track grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is not fixed")
        placed.append((name, x))
    order = [name for name, _ in sorted(placed, key=lambda item: item[1])]
    planned = [name for name, *_ in MACROS if name in order]
    if [name for name in order if name != "u_list_l1"] != [name for name in planned if name != "u_list_l1"]:
        fail(f"SRAMs from west to east are {order}, planned {planned}")
    return [inst for insts in found.values() for inst in insts]


def check_keepouts(block, macros, settings, fault):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0)
    say(f"keep-out around each SRAM: {halo_x} um east-west, {halo_y} um north-south")
    if halo_x <= 0 or halo_y <= 0:
        fail("the flow sets no keep-out around the SRAMs")
        return
    if fault == "keepout":
        inst = next(inst for inst in macros if "u_list_l1" in inst.getName())
        say(f"injecting a fault: {inst.getName()} moved 5 um west into the rows")
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x - 5 * block.getDbUnitsPerMicron(), y)
        inst.setPlacementStatus(status)
    grown = []
    for inst in macros:
        box = inst.getBBox()
        dbu = block.getDbUnitsPerMicron()
        # Allow one database unit, since the rows stop on the site grid just outside the halo
        grown.append((inst.getName(), box.xMin() - int(halo_x * dbu) + 1, box.yMin() - int(halo_y * dbu) + 1,
                      box.xMax() + int(halo_x * dbu) - 1, box.yMax() + int(halo_y * dbu) - 1))

    def inside(box):
        return [name for name, x0, y0, x1, y1 in grown
                if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()]

    rows = sum(1 for row in block.getRows() if inside(row.getBBox()))
    cells = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and inside(inst.getBBox())]
    say(f"rows inside a keep-out: {rows}; cells inside a keep-out: {len(cells)}")
    if rows:
        fail(f"{rows} rows reach into an SRAM keep-out")
    if cells:
        fail(f"{len(cells)} cells lie in an SRAM keep-out, such as {cells[:3]}")


def check_pins(block):
    die = block.getDieArea()
    sides = {"north": 0, "south": 0, "west": 0, "east": 0}
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} is not placed")
            continue
        box = boxes[0]
        if box.yMax() >= die.yMax():
            side = "north"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.xMin() <= die.xMin():
            side = "west"
        else:
            side = "east"
        sides[side] += 1
        planned = next((want for pattern, want in PIN_SIDES if pattern.match(name)), None)
        if side != planned:
            wrong.append(f"{name} on the {side} edge, planned {planned}")
        layer = box.getTechLayer().getName()
        if int(layer[1:]) > int(TOP_LAYER[1:]):
            wrong.append(f"{name} on {layer}, above {TOP_LAYER}")
        if name == "core_clk":
            middle = (die.yMin() + die.yMax()) / 2
            offset = abs((box.yMin() + box.yMax()) / 2 - middle) / die.dy()
            say(f"core_clk at {100 * offset:.1f}% of the height from the middle of the west edge")
            if offset > 0.1:
                wrong.append("core_clk is not mid-west")
    say(f"pins: {sides['north']} north, {sides['south']} south, {sides['west']} west, {sides['east']} east")
    for message in wrong:
        fail(message)


def check_layers(settings):
    top = settings.get("MAX_ROUTING_LAYER")
    say(f"MAX_ROUTING_LAYER is {top}")
    if top != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {top}, the specification's top signal layer is {TOP_LAYER}")


def scan_enable_source(iterm, known={}):
    """The port behind a scan-enable pin, through buffers only."""
    net = iterm.getNet()
    if net is not None and net.getName() in known:
        return known[net.getName()]
    start = net.getName() if net is not None else None
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            known[start] = net.getBTerms()[0].getName()
            return known[start]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
            return None
        source = [other for other in drivers[0].getInst().getITerms() if other.isInputSignal()]
        net = source[0].getNet() if source else None
    return None


def read_hold_swaps(path):
    swaps = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            stop(f"{path} line {number}: expected instance, old and new cell")
        swaps[words[0]] = words[2]
    return swaps


def check_scan(block, plain_patterns, chains, swaps):
    flops = plain = stitched = tied = slowed = 0
    wrong = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        name = inst.getName()
        flops += 1
        if any(re.search(pattern, name) for pattern in plain_patterns):
            plain += 1
            continue
        if SLOWED_FLOP.match(master.getName()) and swaps.get(name) == master.getName():
            slowed += 1
        elif not SCAN_FLOP.match(master.getName()):
            wrong.append(f"{name} is a {master.getName()}")
            continue
        if scan_enable_source(inst.findITerm("SE")) != "scan_en":
            wrong.append(f"{name}/SE is not driven from scan_en")
        net = inst.findITerm("SI").getNet()
        drivers = [other.getInst().getMaster().getName() for other in net.getITerms() if other.isOutputSignal()] if net else []
        if drivers and drivers[0].startswith("TIELO"):
            tied += 1
        else:
            stitched += 1
    say(f"flops: {flops}, of which {flops - plain - len(wrong) - slowed} LVT SDFH scan flops, "
        f"{slowed} slowed to RVT by the hold ECO and {plain} plain by plan")
    say(f"scan inputs: {stitched} stitched, {tied} tied low")
    for message in wrong[:10]:
        fail(message)
    if len(wrong) > 10:
        fail(f"{len(wrong) - 10} more flops break the scan plan")
    if not flops:
        fail("the design holds no flops")
    if chains:
        heads = set()
        for inst in block.getInsts():
            if SCAN_FLOP.match(inst.getMaster().getName()):
                source = scan_enable_source(inst.findITerm("SI"), {})
                if source and source.startswith("scan_in"):
                    heads.add(source)
        heads = len(heads)
        say(f"chains starting at scan_in: {heads} (expected {chains})")
        if heads != chains or tied:
            fail(f"{heads} chains are stitched and {tied} scan inputs are tied, expected {chains} chains")
    elif tied:
        say("note: chains are not stitched yet, so chain order and domains are not checked")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("--level", default="pcd_top", choices=LEVELS,
                        help="the level, whose frozen outline the check holds")
    parser.add_argument("--odb", help="placed database (default the level's final database)")
    parser.add_argument("--floorplan-odb", help="database after the scan swap, before taps "
                                                "(default the level's 2_1_floorplan.odb)")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"), help="flow settings (config.mk)")
    parser.add_argument("--outline", help="generated outline (default the level's floorplan/floorplan.mk)")
    parser.add_argument("--plain-flop", action="append", default=[], help="regular expression of flops kept plain")
    parser.add_argument("--chains", type=int, default=0, help="require this many stitched chains")
    parser.add_argument("--eco-swaps", help="swap list of the ECO, whose RVT scan flops are allowed")
    parser.add_argument("--inject", choices=FAULTS, help="break the loaded design in memory, to see the check fail")
    args = parser.parse_args()

    flow = ROOT / "build" / "flow" if args.level == "pcd_top" else ROOT / "build" / args.level / "flow"
    results = flow / "results" / "asap7" / args.level / "base"
    args.odb = args.odb or str(results / "6_final.odb")
    args.floorplan_odb = args.floorplan_odb or str(results / "2_1_floorplan.odb")
    args.outline = args.outline or str(flow / "floorplan" / "floorplan.mk")
    for path in (args.odb, args.floorplan_odb, args.config, args.outline) + ((args.eco_swaps,) if args.eco_swaps else ()):
        if not Path(path).is_file():
            stop(f"missing input {path}")
    try:
        import odb
    except ImportError:
        relaunch()

    settings = read_settings(args.config)
    outline = read_settings(args.outline)
    say(f"reading {args.odb}")
    block = read_block(odb, args.odb)
    if block.getName() != args.level:
        stop(f"{args.odb} holds {block.getName()}, not {args.level}")
    target = outline.get("PCD_TARGET_UTILIZATION")
    if target is None:
        stop(f"{args.outline} gives no PCD_TARGET_UTILIZATION")
    target_pct = 100.0 * float(target)

    say("outline")
    if args.inject == "outline":
        die = block.getDieArea()
        say("injecting a fault: die 5% lower")
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + int(0.95 * die.dy())))
    check_outline(block, outline, args.level)
    say("utilization")
    check_utilization(odb, args.floorplan_odb, block, target_pct)
    say("SRAM placement")
    macros = check_macros(block, args.inject)
    say("keep-outs")
    check_keepouts(block, macros, settings, args.inject)
    say("pins")
    check_pins(block)
    say("routing layers")
    check_layers(settings)
    say("scan")
    check_scan(block, args.plain_flop, args.chains, read_hold_swaps(args.eco_swaps) if args.eco_swaps else {})

    if failures:
        say(f"FAIL: {len(failures)} problems")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
