#!/usr/bin/env python3
# ====================================================================
# compare_spef.py  Two extractions of one layout, net by net
# ====================================================================

import argparse
import sys


def read_spef(path):
    """Total capacitance and the resistors of every net, by full name."""
    names, nets = {}, {}
    section = net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "map"
            elif section == "map" and keyword[1:].isdigit() and len(fields) == 2:
                names[keyword] = fields[1]
            elif keyword == "*D_NET":
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0, 0.0]
                section = None
            elif keyword == "*RES":
                section = "res"
            elif keyword in ("*CONN", "*CAP", "*END"):
                section = None
            elif section == "res":
                nets[net][1] += 1
                nets[net][2] += float(fields[-1])
    if not nets:
        sys.exit(f"compare_spef: no nets read from {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_spef(args.reference)
    candidate = read_spef(args.candidate)
    missing = sorted(reference.keys() - candidate.keys())
    extra = sorted(candidate.keys() - reference.keys())

    # Both files print 6 significant digits, so only rounding is allowed.
    differing = []
    for name in sorted(reference.keys() & candidate.keys()):
        (ref_cap, ref_count, ref_res), (cap, count, res) = reference[name], candidate[name]
        if count != ref_count or abs(cap - ref_cap) > 1e-6 * ref_cap + 1e-12 \
                or abs(res - ref_res) > 1e-5 * ref_res + 1e-6:
            differing.append(f"{name} C {ref_cap:g}/{cap:g} R {ref_res:.4f}/{res:.4f} ({ref_count}/{count} resistors)")

    print(f"compare_spef: {len(reference)} nets in the reference, {len(candidate)} in the candidate")
    print(f"compare_spef: missing {len(missing)}, extra {len(extra)}, differing {len(differing)}")
    for line in differing[:10]:
        print(f"compare_spef:   {line}")
    if missing or extra or differing:
        print("compare_spef: FAIL")
        sys.exit(1)
    print("compare_spef: PASS")


if __name__ == "__main__":
    main()
