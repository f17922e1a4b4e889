#!/usr/bin/env python3
# ====================================================================
# metal_eco_splice.py  Routed ECO nets spliced into the patched DEF
# ====================================================================

import argparse
import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_blocks(lines, start, end):
    blocks = {}
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1]
        blocks[name] = (first, index + 1)
        index += 1
    return blocks


def via_blocks(lines):
    if not any(line.startswith("VIAS ") for line in lines):
        return {}, None
    start, end = sections(lines, "VIAS")
    return {lines[first].split()[1]: lines[first:last]
            for name, (first, last) in net_blocks(lines, start, end).items()}, (start, end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = open(args.nets).read().split()

    routed_start, routed_end = sections(routed, "NETS")
    routed_nets = net_blocks(routed, routed_start, routed_end)
    patched_start, patched_end = sections(patched, "NETS")
    patched_nets = net_blocks(patched, patched_start, patched_end)

    faults = []
    wiring = {}
    for name in changed:
        if name not in routed_nets or name not in patched_nets:
            faults.append(f"{name} missing from the {'routed' if name not in routed_nets else 'patched'} DEF")
            continue
        first, last = routed_nets[name]
        block = routed[first:last]
        if not any("ROUTED" in line for line in block):
            faults.append(f"{name} has no wiring after routing")
        wiring[name] = block
    if faults:
        sys.exit("metal_eco_splice: " + "; ".join(faults))

    # Vias that the router generated go into the patched DEF's list
    routed_vias, _ = via_blocks(routed)
    patched_vias, patched_via_span = via_blocks(patched)
    used = set()
    for block in wiring.values():
        used.update(re.findall(r"\)\s+(\S+)", " ".join(block)))
    added_vias = sorted(name for name in used if name in routed_vias and name not in patched_vias)

    output = []
    index = 0
    replaced = {first: name for name, (first, last) in patched_nets.items() if name in wiring}
    while index < len(patched):
        if index in replaced:
            name = replaced[index]
            output.extend(wiring[name])
            index = patched_nets[name][1]
            continue
        line = patched[index]
        if added_vias and patched_via_span and index == patched_via_span[1]:
            for name in added_vias:
                output.extend(routed_vias[name])
        if added_vias and patched_via_span and index == patched_via_span[0]:
            line = f"VIAS {len(patched_vias) + len(added_vias)} ;"
        output.append(line)
        index += 1
    if added_vias and not patched_via_span:
        sys.exit("metal_eco_splice: the patched DEF has no VIAS section for " + " ".join(added_vias))

    with open(args.out, "w") as out:
        out.write("\n".join(output))
    print(f"metal_eco_splice: {len(wiring)} nets spliced, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
