#!/usr/bin/env python3
# ====================================================================
# check_metal_eco.py  ECO DEF held to its base and connection list
# ====================================================================

import argparse
import re
import sys
from collections import Counter

FROZEN_LAYERS = {"M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "Pad"}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"check_metal_eco: no {name} section")
    return match.group(1)


def entries(body):
    found = {}
    for block in re.split(r"\n(?=\s*- )", body.strip()):
        if block.strip():
            found[block.split()[1]] = block
    return found


def lef_data(paths):
    vias, sizes = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            vias[name] = re.findall(r"LAYER (\S+) ;", body)
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return vias, sizes


def def_vias(text):
    vias = {}
    if not re.search(r"^VIAS ", text, re.M):
        return vias
    for name, block in entries(section(text, "VIAS")).items():
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
        vias[name] = list(layers.groups()) if layers else sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", block)))
    return vias


def shapes(block, vias):
    """Segments, patches and vias of one net's regular wiring."""
    found = []
    routing = block.split("+ ROUTED", 1)
    if len(routing) < 2:
        return found
    text = re.sub(r"\+ (USE|SOURCE|WEIGHT|PROPERTY)\b.*", "", routing[1])
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path.replace(";", " "))
        if not tokens:
            continue
        layer, last = tokens[0], None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    found.append((layer, "segment", last, (x, y)))
                last = (x, y)
            elif token == "RECT":
                found.append((layer, "patch", last, tokens[index + 1]))
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token in vias:
                found.append((token, "via", last, None))
                layers = [name for name in vias[token] if name != layer]
                layer = layers[-1] if layers else layer
            elif token not in ("TAPER", "VIRTUAL"):
                found.append((token, "unknown", last, None))
            index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    eco_text = open(args.eco).read()
    connections = [line.split("\t") for line in open(args.connections).read().splitlines() if line]
    if not connections:
        sys.exit("check_metal_eco: empty connection list")
    listed_nets = {net for action, inst, pin, net in connections}
    lef_vias, sizes = lef_data(args.lef)
    vias = {**lef_vias, **def_vias(base_text), **def_vias(eco_text)}
    faults = []

    # ------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------

    base_cells = entries(section(base_text, "COMPONENTS"))
    eco_cells = entries(section(eco_text, "COMPONENTS"))
    added = eco_cells.keys() - base_cells.keys()
    removed = base_cells.keys() - eco_cells.keys()
    resized = moved = 0
    for name in base_cells.keys() & eco_cells.keys():
        base_fields, eco_fields = base_cells[name].split(), eco_cells[name].split()
        if base_fields[2] != eco_fields[2]:
            resized += 1
        elif base_fields[3:] != eco_fields[3:]:
            moved += 1
    cell_counts = {"added": len(added), "removed": len(removed), "resized": resized, "moved": moved}
    for kind, count in cell_counts.items():
        print(f"check_metal_eco: cells {kind:<8} {count}")
        if count:
            faults.append(f"{count} cells {kind}")

    # ------------------------------------------------------------------
    # Fixed layout outside the nets
    # ------------------------------------------------------------------

    for name in ("SPECIALNETS", "PINS", "BLOCKAGES"):
        pattern = rf"^{name} \d+ ;\n.*?^END {name}\n"
        base_part = re.search(pattern, base_text, re.S | re.M)
        eco_part = re.search(pattern, eco_text, re.S | re.M)
        same = (base_part.group(0) if base_part else "") == (eco_part.group(0) if eco_part else "")
        print(f"check_metal_eco: {name.lower():<12} {'unchanged' if same else 'CHANGED'}")
        if not same:
            faults.append(f"{name} changed")
    for keyword in ("DIEAREA", "ROW", "TRACKS"):
        same = re.findall(rf"^{keyword} .*$", base_text, re.M) == re.findall(rf"^{keyword} .*$", eco_text, re.M)
        if not same:
            faults.append(f"{keyword} changed")

    # ------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------

    base_nets = entries(section(base_text, "NETS"))
    eco_nets = entries(section(eco_text, "NETS"))
    new_nets = eco_nets.keys() - base_nets.keys()
    lost_nets = base_nets.keys() - eco_nets.keys()
    changed = sorted(name for name in base_nets.keys() & eco_nets.keys()
                     if base_nets[name].split() != eco_nets[name].split())
    changed_all = sorted(set(changed) | new_nets)
    print(f"check_metal_eco: nets new     {len(new_nets)} {' '.join(sorted(new_nets))}")
    print(f"check_metal_eco: nets changed {len(changed_all)} {' '.join(changed_all)}")
    unlisted = sorted((set(changed_all) | lost_nets) - listed_nets)
    unchanged = sorted(listed_nets - set(changed_all))
    if lost_nets:
        faults.append(f"nets removed: {' '.join(sorted(lost_nets))}")
    if unlisted:
        faults.append(f"nets changed outside the connection list: {' '.join(unlisted[:5])}")
    if unchanged:
        faults.append(f"listed nets left unchanged: {' '.join(unchanged)}")

    # ------------------------------------------------------------------
    # Shapes by layer
    # ------------------------------------------------------------------

    # A via counts on its bottom, cut and top layers. M1 may change only
    # where a V1 via lands inside a spare cell.
    spare_boxes = []
    for name, block in eco_cells.items():
        if not name.startswith("spare_"):
            continue
        fields = block.split()
        place = re.search(r"\( (-?\d+) (-?\d+) \)", block)
        width, height = sizes[fields[2]]
        x, y = int(place.group(1)), int(place.group(2))
        spare_boxes.append((x, y, x + round(width * 1000), y + round(height * 1000)))

    def in_spare(point):
        return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in spare_boxes)

    # Shapes are compared by place over all changed nets together, so a
    # pin that keeps its via but changes net counts as unchanged.
    before, after = Counter(), Counter()
    for name in changed_all:
        before.update(shapes(base_nets.get(name, ""), vias))
        after.update(shapes(eco_nets[name], vias))
    layer_added, layer_removed = Counter(), Counter()
    m1_elsewhere = []
    for sign, difference in (("+", after - before), ("-", before - after)):
        for shape, count in difference.items():
            layer, kind, point, _ = shape
            if kind == "unknown":
                faults.append(f"unread wiring token {layer}")
                continue
            layers = vias[layer] if kind == "via" else [layer]
            for each in layers:
                (layer_added if sign == "+" else layer_removed)[each] += count
            if "M1" in layers and not (kind == "via" and in_spare(point)):
                m1_elsewhere.append(f"{sign}{layer} at {point}")

    for layer in sorted(set(layer_added) | set(layer_removed), key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 99)):
        print(f"check_metal_eco: layer {layer:<4} +{layer_added[layer]:<4} -{layer_removed[layer]}")
        if layer in FROZEN_LAYERS:
            faults.append(f"frozen layer {layer} changed")
    print(f"check_metal_eco: M1 changes away from spare V1 landings {len(m1_elsewhere)} {' '.join(m1_elsewhere[:4])}")
    if m1_elsewhere:
        faults.append(f"{len(m1_elsewhere)} M1 changes away from spare cells")

    for fault in faults:
        print(f"check_metal_eco: FAIL {fault}")
    print(f"check_metal_eco: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
