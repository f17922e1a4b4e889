#!/usr/bin/env python3
# ====================================================================
# check_vt.py  SLVT share and Vt of flops and clock cells
# ====================================================================

import argparse
import collections
import re
import sys

LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def netlist_cells(path):
    cells = []
    pattern = re.compile(r"^\s+([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.append((match.group(2).lstrip("\\"), match.group(1)))
    return cells, set()


def def_cells(path):
    cells, clock_cells = [], set()
    text = open(path).read()
    body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
        cells.append((match.group(1).replace("\\", ""), match.group(2)))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for net in nets.split(";"):
        if "USE CLOCK" in net:
            clock_cells.update(name.replace("\\", "") for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net) if name != "PIN")
    return cells, clock_cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a netlist or DEF")
    parser.add_argument("design", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    reader = def_cells if args.design.endswith(".def") else netlist_cells
    cells, clock_cells = reader(args.design)
    logic = [(name, master) for name, master in cells if VT.search(master) and not PHYSICAL.match(master)]

    by_vt = collections.Counter(VT.search(master).group(1) for _, master in logic)
    share = 100.0 * by_vt["SL"] / max(1, len(logic))
    faults = []
    if share > args.limit:
        faults.append(f"SLVT share {share:.1f}% is over {args.limit:g}%")
    slvt_seq = sorted(name for name, master in logic if SEQUENTIAL.match(master) and master.endswith("_SL"))
    if slvt_seq:
        faults.append(f"{len(slvt_seq)} flops or clock gates are SLVT, such as {slvt_seq[0]}")
    slvt_clock = sorted(name for name, master in logic
                        if name in clock_cells and REPEATER.match(master) and master.endswith("_SL"))
    if slvt_clock:
        faults.append(f"{len(slvt_clock)} clock buffers are SLVT, such as {slvt_clock[0]}")

    print(f"check_vt: {len(logic)} cells, RVT {by_vt['R']}, LVT {by_vt['L']}, SLVT {by_vt['SL']} ({share:.1f}%)")
    for fault in faults:
        print(f"check_vt: FAIL {fault}")
    if not faults:
        print("check_vt: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
