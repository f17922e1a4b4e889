#!/usr/bin/env python3
# ====================================================================
# power_by_unit.py  Sign-off power of cpmd summed by unit
# ====================================================================
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture

MEMORY_KINDS = [
    (re.compile(r"^u_sample_store\."), "sample memories"),
    (re.compile(r"^u_apriori_store\."), "a-priori memories"),
    (re.compile(r"^u_boundary_store\."), "boundary memories"),
    (re.compile(r"^g_engine\[\d+\]\.u_engine\."), "stack memories"),
]


def memory_kind(name):
    for pattern, kind in MEMORY_KINDS:
        if pattern.match(name):
            return kind
    sys.exit(f"power_by_unit: memory {name} belongs to no known store")


# Engine parts fold into their engine, and the exchange's sides into
# the exchange, so the table stays at the level of the floorplan.
def coarse(unit):
    match = re.match(r"^engine (\d+) ", unit)
    if match:
        return f"engine {match.group(1)}"
    if unit.startswith("exchange"):
        return "exchange"
    return unit


def read_power(path):
    power = {}
    with open(path) as stream:
        head = stream.readline().rstrip("\n").split("\t")
        if head[:1] != ["instance"] or "total_w" not in head:
            sys.exit(f"power_by_unit: {path} has no instance and total_w columns")
        column = head.index("total_w")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(head):
                sys.exit(f"power_by_unit: {path} line {number} has {len(words)} fields")
            power[words[0].replace("\\", "")] = float(words[column])
    if not power:
        sys.exit(f"power_by_unit: {path} lists no instance")
    return power


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of cpmd summed by unit")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("instances", metavar="INSTANCES_TSV")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="Power by unit")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="fixed estimate added for each memory macro, in mW")
    args = parser.parse_args()

    sizes = unit_picture.read_sizes(args.lef)
    design = unit_picture.read_def(args.def_file, sizes)
    units, _, _ = unit_picture.assign_units(design, sizes)
    power = read_power(args.instances)

    # Every placed cell must have a power figure, and every figure a cell
    totals = collections.Counter()
    counts = collections.Counter()
    seen = set()
    for (name, master, box), unit in zip(design.cells, units):
        if unit == "physical" or unit_picture.PHYSICAL.match(name):
            seen.add(name)
            continue
        if name not in power:
            sys.exit(f"power_by_unit: {name} ({master}) has no power figure")
        seen.add(name)
        group = memory_kind(name) if master.startswith("fakeram") else coarse(unit)
        totals[group] += power[name]
        counts[group] += 1
    # The sign-off adds its fixed estimate of each macro's own power
    # beside the clock-pin power that the macros' Liberty gives.
    macros = sum(count for group, count in counts.items() if group.endswith("memories"))
    if args.macro_mw > 0.0:
        totals["memory estimate"] = macros * args.macro_mw / 1000
        counts["memory estimate"] = 0

    missing = [name for name, watts in power.items() if name not in seen and watts > 0.0]
    if missing:
        sys.exit(f"power_by_unit: {len(missing)} powered instances are not in the DEF, {missing[0]} first")

    total = sum(totals.values())
    print(args.title)
    print("=" * len(args.title))
    print()
    print(".. table::")
    print()
    print("   ==========================  ========  ==========  ========")
    print("   unit                        cells     power (mW)  share")
    print("   ==========================  ========  ==========  ========")
    for group in sorted(totals, key=lambda key: -totals[key]):
        print(f"   {group:<26}  {counts[group]:>8}  {totals[group] * 1000:>10.2f}  {100 * totals[group] / total:>7.1f}%")
    print("   ==========================  ========  ==========  ========")
    print(f"   {'total':<26}  {sum(counts.values()):>8}  {total * 1000:>10.2f}  {100.0:>7.1f}%")
    print("   ==========================  ========  ==========  ========")


if __name__ == "__main__":
    main()
