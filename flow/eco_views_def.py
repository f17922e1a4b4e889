#!/usr/bin/env python3
# ====================================================================
# eco_views_def.py  DEF copy in the base database's order
# ====================================================================

import argparse
import re
import sys

PIN_CONNECTION = re.compile(r" \( PIN \S+ \)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order = [line.split()[0] for line in open(args.order) if line.strip()]

    # Sections
    head, pins, nets, tail = [], [], {}, []
    net_names = []
    section = None
    current = None
    with open(args.source) as source:
        for line in source:
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if section == "pins":
                if line.startswith("END PINS"):
                    section = None
                else:
                    pins.append(line)
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = None
                    continue
                if line.startswith("    - "):
                    current = line.split()[1]
                    net_names.append(current)
                    nets[current] = []
                nets[current].append(PIN_CONNECTION.sub("", line))
                continue
            if net_names or pins:
                tail.append(line)
            else:
                head.append(line)

    if not pins or not nets:
        sys.exit(f"eco_views_def: FAIL no PINS or NETS in {args.source}")
    if not order:
        sys.exit(f"eco_views_def: FAIL no net order in {args.order}")

    # Supply pins last
    entries, entry = [], []
    for line in pins:
        if line.startswith("    - ") and entry:
            entries.append(entry)
            entry = []
        entry.append(line)
    if entry:
        entries.append(entry)
    signal = [entry for entry in entries if not re.search(r"\+ USE (POWER|GROUND)", "".join(entry))]
    supply = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)", "".join(entry))]

    # Nets in the base's order, then those that the base does not hold
    listed = [name for name in order if name in nets]
    known = set(listed)
    extra = [name for name in net_names if name not in known]
    if not listed:
        sys.exit(f"eco_views_def: FAIL no net of {args.source} in {args.order}")

    with open(args.out, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(nets)} ;\n")
        for name in listed + extra:
            out.writelines(nets[name])
        out.write("END NETS\n")
        out.write(f"PINS {len(entries)} ;\n")
        for entry in signal + supply:
            out.writelines(entry)
        out.write("END PINS\n")
        out.writelines(tail)

    print(f"eco_views_def: {len(listed)} nets in the base's order, {len(extra)} after them, "
          f"{len(entries)} pins after the nets")


if __name__ == "__main__":
    main()
