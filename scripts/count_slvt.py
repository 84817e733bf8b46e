#!/usr/bin/env python3
"""SLVT share of standard cells"""

import argparse
import os
import shutil
import sys
from pathlib import Path

CAP_PCT = 25.0
LEVELS = ("pcd_top", "pcd_top_x32")
ROOT = Path(__file__).resolve().parent.parent
EXCLUDED = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"count_slvt: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def relaunch():
    """Run again inside OpenROAD, whose Python holds the database module."""
    if os.environ.get("PCD_IN_OPENROAD"):
        fail("the odb module is missing even inside openroad")
    tool = shutil.which("openroad")
    if not tool:
        fail("openroad is not on PATH")
    os.environ["PCD_IN_OPENROAD"] = "1"
    os.execv(tool, [tool, "-no_splash", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])


def main():
    parser = argparse.ArgumentParser(description="Count SLVT standard cells against the cap")
    parser.add_argument("odb", nargs="?", help="placed or routed database (default the level's final database)")
    parser.add_argument("--level", choices=LEVELS,
                        help="level of the database, which its top must match (default pcd_top, not matched)")
    parser.add_argument("--cap", type=float, default=CAP_PCT, help="largest SLVT share in percent")
    parser.add_argument("--inject", action="store_true",
                        help="swap every third logic cell to SLVT in memory, to see the check fail")
    args = parser.parse_args()

    level = args.level or "pcd_top"
    if args.odb is None:
        flow = ROOT / "build" / "flow" if level == "pcd_top" else ROOT / "build" / level / "flow"
        args.odb = str(flow / "results" / "asap7" / level / "base" / "6_final.odb")
    if not Path(args.odb).is_file():
        fail(f"no database {args.odb}")
    try:
        import odb
    except ImportError:
        relaunch()

    # Read the database
    print(f"count_slvt: reading {args.odb}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        fail(f"{args.odb} holds no design")
    block = db.getChip().getBlock()
    if args.level and block.getName() != args.level:
        fail(f"{args.odb} holds {block.getName()}, not {args.level}")

    # Swap cells to SLVT in memory for the bad-input run
    if args.inject:
        swapped = 0
        for index, inst in enumerate(block.getInsts()):
            name = inst.getMaster().getName()
            if index % 3 or not name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R")) or name.startswith(EXCLUDED):
                continue
            twin = db.findMaster(name.rpartition("_ASAP7_75t_")[0] + "_ASAP7_75t_SL")
            if twin is not None:
                inst.swapMaster(twin)
                swapped += 1
        print(f"count_slvt: injected {swapped} SLVT cells (not written back)")

    # Count standard cells by threshold voltage
    flavors = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    skipped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(EXCLUDED):
            skipped += 1
            continue
        flavor = name.rpartition("_ASAP7_75t_")[2]
        if flavor not in flavors:
            fail(f"unknown cell {name} ({inst.getName()})")
        flavors[flavor] += 1
    total = sum(flavors.values())
    if not total:
        fail("no standard cells found")

    # Report against the cap
    share = 100.0 * flavors["SL"] / total
    print(f"count_slvt: {total} standard cells ({skipped} macros, taps, fill and decap left out)")
    for flavor, count in flavors.items():
        print(f"count_slvt:   {flavor:4s} {count:7d}  {100.0 * count / total:6.2f}%")
    print(f"count_slvt: SLVT share {share:.2f}% against a cap of {args.cap:.0f}%")
    if share > args.cap:
        fail(f"SLVT share {share:.2f}% is over the cap")
    print("count_slvt: PASS")


if __name__ == "__main__":
    main()
