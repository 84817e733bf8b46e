#!/usr/bin/env python3
"""Synthesized netlist comparison"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
HEADER = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
SOURCE = re.compile(r'\(\* src = "[^"]*" \*\)')


def say(message):
    print(f"compare_netlist: {message}", flush=True)


def read_modules(path):
    modules, current = {}, None
    for line in Path(path).read_text().splitlines():
        if match := HEADER.match(line):
            current = modules.setdefault(match[1].lstrip("\\"), [])
        elif line.strip().startswith("endmodule"):
            current = None
        elif current is not None and (match := INSTANCE.match(line)):
            master = match[1].lstrip("\\")
            if master not in KEYWORDS:
                current.append((master, match[2].lstrip("\\")))
    return modules


def flatten(path, top):
    """Leaf cells by master and flop instances by hierarchical name."""
    modules = read_modules(path)
    if top not in modules:
        raise ValueError(f"no module {top} in {path}")
    cells, flops = Counter(), set()

    def walk(name, prefix):
        for master, instance in modules[name]:
            if master in modules:
                walk(master, f"{prefix}{instance}/")
                continue
            cells[master] += 1
            if FLOP.match(master):
                flops.add(f"{prefix}{instance}")

    walk(top, "")
    return cells, flops


def main():
    parser = argparse.ArgumentParser(description="Compare two synthesized netlists by cell type and flop name")
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--top", default="pcd_top")
    parser.add_argument("--out", type=Path, help="write the result here as well")
    parser.add_argument("--label", help="what is compared, for the head of --out")
    args = parser.parse_args()

    lines = []
    try:
        say(f"reading {args.reference}")
        reference_cells, reference_flops = flatten(args.reference, args.top)
        say(f"reading {args.candidate}")
        candidate_cells, candidate_flops = flatten(args.candidate, args.top)
    except (OSError, ValueError) as error:
        say(f"ERROR: {error}")
        return 1

    # Compare cell counts by type
    masters = sorted(set(reference_cells) | set(candidate_cells))
    differing = [m for m in masters if reference_cells[m] != candidate_cells[m]]
    lines.append(f"cells: reference {sum(reference_cells.values())}, candidate {sum(candidate_cells.values())}, "
                 f"{len(masters)} types, {len(differing)} with different counts")
    for master in differing:
        lines.append(f"  {master}: {reference_cells[master]} -> {candidate_cells[master]}")

    # Compare flop names
    only_reference = sorted(reference_flops - candidate_flops)
    only_candidate = sorted(candidate_flops - reference_flops)
    lines.append(f"flops: reference {len(reference_flops)}, candidate {len(candidate_flops)}, "
                 f"{len(only_reference)} only in the reference, {len(only_candidate)} only in the candidate")
    for name in only_reference[:20]:
        lines.append(f"  only in the reference: {name}")
    for name in only_candidate[:20]:
        lines.append(f"  only in the candidate: {name}")

    # Compare the whole text, less the source locations, which name the checkout's path
    def text(path):
        return [line for line in (SOURCE.sub("", raw).rstrip() for raw in path.read_text().splitlines()) if line]

    reference_text = text(args.reference)
    candidate_text = text(args.candidate)
    text_differs = sum(1 for a, b in zip(reference_text, candidate_text) if a != b)
    text_differs += abs(len(reference_text) - len(candidate_text))
    lines.append(f"text: {len(reference_text)} and {len(candidate_text)} lines without source attributes, "
                 f"{text_differs} differ")

    same = not differing and not only_reference and not only_candidate and not text_differs
    lines.append("PASS: same cells by type, flop names and text" if same else "FAIL: the netlists differ")
    for line in lines:
        say(line)
    if args.out:
        head = f"# Written by scripts/compare_netlist.py: {args.label or f'{args.reference} against {args.candidate}'}"
        args.out.write_text("\n".join([head] + lines) + "\n")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
