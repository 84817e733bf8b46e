#!/usr/bin/env python3
"""Floorplan generator"""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.46
# Starting utilization that a synthesis may give in the frozen outline
UTILIZATION_BAND = 0.02
ASPECT = 3.0
# Frozen outlines by level: die and core, width by height in um
FROZEN = {
    "pcd_top": ((387.504, 129.168), (383.184, 124.74)),
    "pcd_top_x32": ((398.844, 132.948), (394.524, 128.52)),
}
MARGIN = 2.16
ROW = 0.27
SITE = 0.054
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 0.048
SRAM_WIDE = "fakeram7_256x256"
SRAM_LIST = "fakeram7_256x32"
SCAN_FLOPS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
STRIP = 28.0
CHANNEL = 28.0
BACK_TO_BACK = 2.0
# Space between the two stacked list banks: twice the row keep-out, so that no row starts
# between them and the router has room beside u_list_l1's south pins
LIST_GAP = 4.32


def fail(message):
    print(f"floorplan: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    """Count leaf cells by master over the whole hierarchy."""
    modules, current = {}, None
    header = re.compile(r"^\s*module\s+(\\\S+|\w+)")
    instance = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\(")
    for line in Path(path).read_text().splitlines():
        if match := header.match(line):
            current = modules.setdefault(match[1].lstrip("\\"), {})
        elif line.strip().startswith("endmodule"):
            current = None
        elif current is not None and (match := instance.match(line)):
            master = match[1].lstrip("\\")
            if master not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                current[master] = current.get(master, 0) + 1
    children = {child for module in modules.values() for child in module if child in modules}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        fail(f"expected one top module in {path}, found {tops}")

    def flatten(name):
        counts = {}
        for master, count in modules[name].items():
            if master in modules:
                for leaf, number in flatten(master).items():
                    counts[leaf] = counts.get(leaf, 0) + number * count
            else:
                counts[master] = counts.get(master, 0) + count
        return counts

    return flatten(tops[0])


def snap(value, grid, round_up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if round_up else math.floor(steps + 1e-9)) * grid, 6)


def main():
    parser = argparse.ArgumentParser(description="Size the outline and place the SRAMs of a pcd_top level")
    parser.add_argument("--level", default="pcd_top", choices=sorted(FROZEN))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    args = parser.parse_args()

    # Read cell sizes
    platform = Path(args.platform)
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [platform / "lef" / f"{name}.lef" for name in (SRAM_WIDE, SRAM_LIST)]
    for path in [Path(args.netlist), *lefs]:
        if not path.is_file():
            fail(f"missing input {path}")
    sizes = read_sizes(lefs)
    print(f"floorplan: read {len(sizes)} cell sizes from {len(lefs)} LEF files")

    # Count the synthesized cells, taking each flop at its scan size
    counts = read_netlist(args.netlist)
    unknown = sorted(master for master in counts if master not in sizes)
    if unknown:
        fail(f"no LEF size for {unknown[:5]}")
    cell_area = macro_area = 0.0
    cells = flops = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height * count
            continue
        base, _, flavor = master.partition("_ASAP7_75t_")
        if base in SCAN_FLOPS:
            width, height = sizes[f"{SCAN_FLOPS[base]}_ASAP7_75t_{flavor}"]
            flops += count
        cell_area += width * height * count
        cells += count
    macros = {name: counts.get(name, 0) for name in (SRAM_WIDE, SRAM_LIST)}
    if macros != {SRAM_WIDE: 5, SRAM_LIST: 2}:
        fail(f"expected five {SRAM_WIDE} and two {SRAM_LIST}, found {macros}")
    print(f"floorplan: {cells} standard cells ({flops} scan flops), {cell_area:.0f} um2; SRAMs {macro_area:.0f} um2")

    # Size an outline from this synthesis at the starting utilization, 3:1
    core_target = (cell_area + macro_area) / args.utilization
    # (3h - 2m)(h - 2m) = core_target, solved for the die height h
    b = -(2 * MARGIN * ASPECT + 2 * MARGIN)
    c = 4 * MARGIN * MARGIN - core_target
    sized_height = snap((-b + math.sqrt(b * b - 4 * ASPECT * c)) / (2 * ASPECT), SITE)
    print(f"floorplan: this synthesis sizes the die at {sized_height * ASPECT:.3f} x {sized_height:.3f} um")

    # Keep the frozen outline
    # Each level's outline was sized once this way from its frozen RTL's synthesis (specification,
    # sections Floorplan and Derivative pcd_top_x32); a later synthesis only has to fit it.
    (die_width, die_height), frozen_core = FROZEN[args.level]
    print(f"floorplan: {args.level} outline frozen")
    core_lx = core_ly = MARGIN
    core_ux = round(core_lx + snap(die_width - 2 * MARGIN, SITE), 6)
    core_uy = round(core_ly + snap(die_height - 2 * MARGIN, ROW), 6)
    if (round(core_ux - core_lx, 3), round(core_uy - core_ly, 3)) != frozen_core:
        fail(f"core {core_ux - core_lx:.3f} x {core_uy - core_ly:.3f} um differs from the frozen {frozen_core}")
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    utilization = (cell_area + macro_area) / core_area
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_ux - core_lx:.3f} x {core_uy - core_ly:.3f} um")
    print(f"floorplan: starting utilization {100 * utilization:.2f}% (target {100 * args.utilization:.0f}%)")
    if abs(utilization - args.utilization) > UTILIZATION_BAND:
        fail(f"synthesis gives {100 * utilization:.2f}% in the frozen outline, more than "
             f"{100 * UTILIZATION_BAND:.0f} points from the {100 * args.utilization:.0f}% target")

    # Lay the banks out west to east, flush with the south edge of the core
    bank_width, bank_height = sizes[SRAM_WIDE]
    list_width, list_height = sizes[SRAM_LIST]
    if core_uy - core_ly < bank_height + 10:
        fail(f"core height {core_uy - core_ly:.2f} um leaves no north band above the {bank_height} um banks")
    columns = [
        ("u_row_bank0", SRAM_WIDE, STRIP, "MY"),
        ("u_row_bank1", SRAM_WIDE, CHANNEL, "R0"),
        ("u_weight_bank", SRAM_WIDE, BACK_TO_BACK, "MY"),
    ]
    x = core_lx
    placements = []
    for name, master, gap, orient in columns:
        x = snap(x + gap, MACRO_X_GRID, round_up=True)
        placements.append((name, master, x, core_ly, orient))
        x += bank_width
    spine_west = x
    bank3_x = snap(core_ux - bank_width, MACRO_X_GRID)
    bank2_x = snap(bank3_x - CHANNEL - bank_width, MACRO_X_GRID)
    list_x = snap(bank2_x - list_width, MACRO_X_GRID)
    placements += [
        ("u_list_l0", SRAM_LIST, list_x, core_ly, "R0"),
        ("u_list_l1", SRAM_LIST, list_x, snap(core_ly + list_height + LIST_GAP, MACRO_Y_GRID, round_up=True), "R0"),
        ("u_row_bank2", SRAM_WIDE, bank2_x, core_ly, "MY"),
        ("u_row_bank3", SRAM_WIDE, bank3_x, core_ly, "R0"),
    ]
    spine = list_x - spine_west
    if spine < 60:
        fail(f"spine of {spine:.1f} um between the weight bank and the lists is too narrow")
    print(f"floorplan: spine {spine:.1f} um wide, north band {core_uy - core_ly - bank_height:.1f} um high")

    # Write the outline and the macro placement
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core_lx:.3f} {core_ly:.3f} {core_ux:.3f} {core_uy:.3f}\n"
        f"export PCD_TARGET_UTILIZATION = {args.utilization}\n")
    lines = [
        f"# {args.level} SRAM placement",
        "",
        "# Find a macro by its master and the last part of its hierarchical name",
        "proc pcd_macro {master pattern} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {",
        "      lappend found [$inst getName]",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    error \"pcd_macro: $master $pattern matches [llength $found] instances\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
    ]
    for name, master, x, y, orient in placements:
        lines.append(f"place_macro -macro_name [pcd_macro {master} *{name}*] -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
        print(f"floorplan: {name:14s} {master} at ({x:8.3f}, {y:7.3f}) {orient}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {out / 'floorplan.mk'} and {out / 'macros.tcl'}")


if __name__ == "__main__":
    main()
