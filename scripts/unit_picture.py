#!/usr/bin/env python3
# ====================================================================
# unit_picture.py  Placement of a cpmd DEF coloured by unit
# ====================================================================

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

# --------------------------------------------------------------------
# Units
# --------------------------------------------------------------------

ENGINE = re.compile(r"^g_engine\[(\d+)\]\.u_engine\.(.*)$")

ENGINE_PARTS = [
    (re.compile(r"^u_frontend\b"), "front end"),
    (re.compile(r"^(u_smp_hold|smp_word)\b"), "front end sample hold"),
    (re.compile(r"^u_branch_forward\b"), "branch metrics forward"),
    (re.compile(r"^u_branch_backward\b"), "branch metrics backward"),
    (re.compile(r"^u_acs_forward\b"), "recursion forward"),
    (re.compile(r"^u_acs_backward\b"), "recursion backward"),
    (re.compile(r"^u_reduction\b"), "reduction"),
    (re.compile(r"^u_norm\b"), "normalization"),
    (re.compile(r"^u_port\b"), "port"),
    (re.compile(r"^u_sequencer\b"), "sequencer"),
    (re.compile(r"^(g_stack|u_stack_hold|top_word|stack_next|back_tag)"), "stack path"),
]

TOP_UNITS = [
    (re.compile(r"^u_exchange\.(g_lane\[\d+\]|u_tx_link)\."), "exchange transmit"),
    (re.compile(r"^u_exchange\.u_rx_link\."), "exchange receive"),
    (re.compile(r"^u_exchange\."), "exchange"),
    (re.compile(r"^u_reestimator\."), "re-estimator"),
    (re.compile(r"^u_scheduler\."), "scheduler"),
    (re.compile(r"^u_sample_store\."), "sample store"),
    (re.compile(r"^u_writer\."), "sample writer"),
    (re.compile(r"^u_boundary_store\."), "boundary store"),
    (re.compile(r"^u_apriori_store\."), "a-priori store"),
    (re.compile(r"^(u_control|u_core_reset|u_\w*gate|g_engine_gate\[\d+\])\."), "control"),
    (re.compile(r"^(clkbuf_|clknet_|memory_clock_)"), "clock tree"),
    (re.compile(r"^(scan_en_|scan_in_buf|scan_out_buf)"), "scan"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
]

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Pins left out of the connectivity: clocks and the scan chain, which
# runs by location and so crosses units.
IGNORED_PINS = {"CLK", "SI", "SE", "clk"}
LARGEST_NET = 48

# Buffer trees that reach every unit give their neighbours no unit
SERVICE_UNITS = {"clock tree", "scan", "port buffers"}


def named_unit(name):
    match = ENGINE.match(name)
    if match:
        engine, rest = match.groups()
        for pattern, part in ENGINE_PARTS:
            if pattern.match(rest):
                return f"engine {engine} {part}"
        return f"engine {engine} other"
    for pattern, unit in TOP_UNITS:
        if pattern.match(name):
            return unit
    return None


# --------------------------------------------------------------------
# Colours
# --------------------------------------------------------------------

# Engine 0 in the full shade, engine 1 in the light one
LEGEND = [
    ("front end, sample hold", "#d95f02", "#fdb87a"),
    ("branch metrics (BM)", "#b59a00", "#f0de70"),
    ("recursion (ACS)", "#1f4fb4", "#8fb0ec"),
    ("reduction", "#1b8a3a", "#8fd6a0"),
    ("exchange", "#c8102e", None),
    ("re-estimator", "#7a3fb0", None),
    ("other logic", "#b8b8b8", None),
]

PART_COLOURS = {"front end": 0, "branch metrics": 1, "recursion": 2, "reduction": 3}
GREY = LEGEND[-1][1]

# Short names written over the densest spot of each unit
LABELS = {"exchange transmit": "exchange tx", "exchange receive": "exchange rx", "re-estimator": "re-estimator"}
for engine in "01":
    LABELS.update({
        f"engine {engine} front end": f"front end {engine}",
        f"engine {engine} front end sample hold": f"sample hold {engine}",
        f"engine {engine} branch metrics forward": f"BM fwd {engine}",
        f"engine {engine} branch metrics backward": f"BM bwd {engine}",
        f"engine {engine} recursion forward": f"ACS fwd {engine}",
        f"engine {engine} recursion backward": f"ACS bwd {engine}",
        f"engine {engine} reduction": f"reduction {engine}",
    })
LABEL_GRID = 20.0
MEMORY_FILL = "#f2efe6"
MEMORY_FRAME = "#303030"
HORIZONTAL_MARK = "#000000"
VERTICAL_MARK = "#00b7c7"
SPARE_MARK = "#e7298a"
SPARE = re.compile(r"^spare_([^_]+)_")


def unit_colour(unit):
    match = re.match(r"^engine (\d+) (.*?)( forward| backward| sample hold)?$", unit)
    if match and match.group(2) in PART_COLOURS:
        entry = LEGEND[PART_COLOURS[match.group(2)]]
        return entry[1] if match.group(1) == "0" else entry[2]
    if unit.startswith("exchange"):
        return LEGEND[4][1]
    if unit == "re-estimator":
        return LEGEND[5][1]
    return GREY


# --------------------------------------------------------------------
# LEF and DEF
# --------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        sys.exit("unit_picture: no macro sizes in the LEF files")
    return sizes


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.cells = []
        self.nets = []


def connections(text):
    head = re.split(r"\s\+\s|;", text, maxsplit=1)
    pins = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head[0]) if inst != "PIN"]
    return pins, len(head) > 1


def read_def(path, sizes):
    design = Design()
    section = None
    pending = ""
    net = None
    collecting = False
    declared = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design.dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    design.die = [v / design.dbu for v in values[:4]]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                    declared["components"] = int(line.split()[1])
                elif line.startswith("NETS"):
                    section = "nets"
                    declared["nets"] = int(line.split()[1])
                continue

            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += line.strip() + " "
                if not pending.rstrip().endswith(";"):
                    continue
                text, pending = pending.strip(), ""
                match = COMPONENT.match(text)
                if not match:
                    sys.exit(f"unit_picture: {path}:{number}: unparsed component: {text[:120]}")
                name, master, rest = match.groups()
                name = name.replace("\\", "")
                if PHYSICAL.match(master):
                    design.cells.append((name, master, None))
                    continue
                place = PLACEMENT.search(rest)
                if not place:
                    sys.exit(f"unit_picture: {path}:{number}: {name} is not placed")
                if master not in sizes:
                    sys.exit(f"unit_picture: {path}:{number}: no LEF size for {master}")
                width, height = sizes[master]
                if place.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(place.group(2)) / design.dbu
                y = int(place.group(3)) / design.dbu
                design.cells.append((name, master, (x, y, x + width, y + height)))
                continue

            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = []
                design.nets.append(net)
                pins, closed = connections(stripped[2:].partition(" ")[2])
                net.extend(pins)
                collecting = not closed
            elif collecting and stripped.startswith("("):
                pins, closed = connections(stripped)
                net.extend(pins)
                collecting = not closed

    if design.die is None or not design.cells:
        sys.exit(f"unit_picture: {path} has no die area or no components")
    if section == "components":
        sys.exit(f"unit_picture: {path} ends inside COMPONENTS")
    found = {"components": len(design.cells), "nets": len(design.nets)}
    for section, count in found.items():
        if declared.get(section) != count:
            sys.exit(f"unit_picture: {path} declares {declared.get(section)} {section.lower()}, {count} were read")
    return design


# --------------------------------------------------------------------
# Unit of every cell
# --------------------------------------------------------------------

# Synthesis names flops and kept instances by hierarchy, but most gates
# are anonymous. Each of those takes the unit that most of its
# neighbours had in the round before, weighted down on wide nets,
# round after round from the named cells outwards.
def assign_units(design, sizes):
    index = {}
    units = []
    named = []
    for number, (name, master, box) in enumerate(design.cells):
        if box is None or master.startswith("fakeram"):
            units.append("memory" if box is not None else "physical")
            named.append(True)
            continue
        unit = named_unit(name)
        if unit not in SERVICE_UNITS:
            index[name] = number
        units.append(unit)
        named.append(unit is not None)

    cell_nets = collections.defaultdict(list)
    nets = []
    for pins in design.nets:
        members = sorted({index[inst] for inst, pin in pins if inst in index and pin not in IGNORED_PINS})
        if 2 <= len(members) <= LARGEST_NET:
            for member in members:
                cell_nets[member].append(len(nets))
            nets.append(members)

    fresh = [n for n, unit in enumerate(units) if unit is not None and n in cell_nets]
    rounds = 0
    while fresh:
        rounds += 1
        candidates = {other for n in fresh for net in cell_nets[n] for other in nets[net] if units[other] is None}
        decided = {}
        for cell in candidates:
            votes = collections.Counter()
            for net in cell_nets[cell]:
                weight = 1.0 / (len(nets[net]) - 1)
                for other in nets[net]:
                    if units[other] is not None:
                        votes[units[other]] += weight
            decided[cell] = max(sorted(votes), key=votes.get)
        for cell, unit in decided.items():
            units[cell] = unit
        fresh = list(decided)

    for number, unit in enumerate(units):
        if unit is None:
            units[number] = "unassigned"
    return units, named, rounds


# --------------------------------------------------------------------
# Congestion reports
# --------------------------------------------------------------------

VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion\s*$")
BBOX = re.compile(r"^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
OVERFLOW = re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)")


def read_congestion(path):
    edges = []
    direction = None
    excess = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("srcs:"):
                continue
            match = VIOLATION.match(text)
            if match:
                if direction is not None:
                    sys.exit(f"unit_picture: {path}:{number}: violation without a bbox")
                direction, excess = match.group(1).lower(), None
                continue
            match = OVERFLOW.match(text)
            if match and direction is not None:
                excess = int(match.group(3))
                continue
            match = BBOX.match(text)
            if match and direction is not None and excess is not None:
                x0, y0, x1, y1 = (float(v) for v in match.groups())
                edges.append((direction, excess, x0, y0, x1, y1))
                direction = None
                continue
            sys.exit(f"unit_picture: {path}:{number}: unparsed line: {text[:120]}")
    if direction is not None:
        sys.exit(f"unit_picture: {path} ends inside a violation")
    if not edges:
        sys.exit(f"unit_picture: {path} holds no overflow edges")
    return edges


# --------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------

def memory_label(name):
    engine = re.match(r"^g_engine\[(\d+)\]", name)
    if engine:
        return f"stack E{engine.group(1)}"
    for word, label in (("u_sample_store", "sample"), ("u_boundary_store", "boundary"),
                        ("u_apriori_store", "a-priori")):
        if name.startswith(word):
            return label
    return name.split(".")[0]


def colour_value(text):
    return int(text.lstrip("#"), 16)


def spare_groups(design):
    groups = {}
    for name, master, box in design.cells:
        match = SPARE.match(name)
        if match and box is not None:
            x0, y0, x1, y1 = groups.get(match.group(1), box)
            groups[match.group(1)] = (min(x0, box[0]), min(y0, box[1]), max(x1, box[2]), max(y1, box[3]))
    return groups


def render(design, units, area, width, edges, boxes, spares, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cpmd")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    for colour in [GREY] + [entry[1] for entry in LEGEND[:-1]] + [entry[2] for entry in LEGEND[:4]]:
        layer(("cell", colour))
    for (name, master, box), unit in zip(design.cells, units):
        if box is None or unit == "memory":
            continue
        top.shapes(layer(("cell", unit_colour(unit)))).insert(kdb.DBox(*box))

    memories = [(name, box) for (name, master, box), unit in zip(design.cells, units) if unit == "memory"]
    for name, box in memories:
        top.shapes(layer(("memory",))).insert(kdb.DBox(*box))

    # Markers keep their size in pixels, since a gcell edge is about
    # two pixels wide in a picture of the whole die.
    x0, y0, x1, y1 = area
    scale = (x1 - x0) / width
    for direction, excess, bx0, by0, bx1, by1 in edges:
        cx, cy = (bx0 + bx1) / 2, (by0 + by1) / 2
        long_side, short_side = 9 * scale, 3 * scale
        half_w, half_h = (long_side, short_side) if direction == "horizontal" else (short_side, long_side)
        top.shapes(layer(("edge", direction))).insert(
            kdb.DBox(cx - half_w / 2, cy - half_h / 2, cx + half_w / 2, cy + half_h / 2))
    for bx0, by0, bx1, by1 in boxes:
        top.shapes(layer(("box",))).insert(kdb.DBox(bx0, by0, bx1, by1))
    for sx0, sy0, sx1, sy1 in spares:
        cx, cy, half = (sx0 + sx1) / 2, (sy0 + sy1) / 2, 5 * scale
        top.shapes(layer(("spare",))).insert(kdb.DBox(cx - half, cy - half, cx + half, cy + half))
    top.shapes(layer(("die",))).insert(kdb.DBox(*design.die))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    handle = view.show_layout(layout, False)
    view.active_cellview_index = handle
    view.max_hier()
    view.clear_layers()
    for key, index in layers.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.dither_pattern = 0
        node.width = 1
        if key[0] == "cell":
            node.fill_color = node.frame_color = colour_value(key[1])
        elif key[0] == "memory":
            node.fill_color, node.frame_color, node.width = colour_value(MEMORY_FILL), colour_value(MEMORY_FRAME), 2
        elif key[0] == "edge":
            colour = HORIZONTAL_MARK if key[1] == "horizontal" else VERTICAL_MARK
            node.fill_color, node.frame_color = colour_value(colour), colour_value("#000000")
        elif key[0] == "spare":
            node.fill_color, node.frame_color, node.width = colour_value(SPARE_MARK), colour_value("#000000"), 2
        else:
            node.dither_pattern = 1
            node.frame_color, node.width = colour_value("#000000"), 2 if key[0] == "box" else 1
        view.insert_layer(view.end_layers(), node)

    height = round(width * (y1 - y0) / (x1 - x0))
    view.save_image_with_options(path, width, height, 0, 2, 0, kdb.DBox(x0, y0, x1, y1), False)
    return height, memories


def label_spots(design, units):
    bins = collections.defaultdict(collections.Counter)
    for (name, master, box), unit in zip(design.cells, units):
        if unit in LABELS:
            bins[unit][(int(box[0] // LABEL_GRID), int(box[1] // LABEL_GRID))] += 1
    spots = []
    for unit, counts in bins.items():
        (column, row), count = counts.most_common(1)[0]
        spots.append((LABELS[unit], (column + 0.5) * LABEL_GRID, (row + 0.5) * LABEL_GRID))
    return spots


def pixel(area, width, height, x, y):
    x0, y0, x1, y1 = area
    return (x - x0) / (x1 - x0) * width, (y1 - y) / (y1 - y0) * height


def annotate(raw, final, area, width, height, memories, spots, edges, spares, title, comment):
    font = "DejaVu-Sans"
    strip = 80 if edges or spares else 58
    command = ["convert", raw, "-gravity", "South", "-background", "#ffffff", "-splice", f"0x{strip}"]
    command += ["-font", font, "-fill", "#202020", "-pointsize", "11", "-gravity", "Center"]
    for name, (mx0, my0, mx1, my1) in memories:
        px, py = pixel(area, width, height, (mx0 + mx1) / 2, (my0 + my1) / 2)
        if 0 <= px < width and 0 <= py < height:
            command += ["-annotate", f"{px - width / 2:+.0f}{py - (height + strip) / 2:+.0f}", memory_label(name)]
    taken = []
    for label, x, y in sorted(spots, key=lambda spot: -spot[2]):
        px, py = pixel(area, width, height, x, y)
        if 0 <= px < width and 0 <= py < height:
            half = 3.5 * len(label) + 4
            px = min(max(px, half), width - half)
            while any(abs(px - qx) < half + qhalf and abs(py - qy) < 14 for qx, qy, qhalf in taken):
                py += 14
            taken.append((px, py, half))
            offset = f"{px - width / 2:+.0f}{py - (height + strip) / 2:+.0f}"
            command += ["-stroke", "#ffffff", "-strokewidth", "3", "-annotate", offset, label,
                        "-stroke", "none", "-annotate", offset, label]

    top = height + 8
    x = 8
    command += ["-gravity", "NorthWest", "-pointsize", "12", "-stroke", "none"]
    for label, first, second in LEGEND:
        command += ["-fill", first, "-draw", f"rectangle {x},{top} {x + 12},{top + 12}"]
        x_text = x + 16
        if second:
            command += ["-fill", second, "-draw", f"rectangle {x + 14},{top} {x + 26},{top + 12}"]
            x_text = x + 30
        command += ["-fill", "#202020", "-annotate", f"+{x_text}+{top - 1}", label]
        x += (30 if second else 16) + int(7 * len(label)) + 14
    line = top + 22
    command += ["-fill", "#202020", "-annotate", f"+8+{line}",
                "Engine 0 in the full shade, engine 1 in the light one. Memories are named by role, stacks by engine."]
    if edges:
        line += 22
        command += ["-fill", HORIZONTAL_MARK, "-draw", f"rectangle 8,{line + 4} 26,{line + 9}",
                    "-fill", VERTICAL_MARK, "-stroke", "#000000", "-draw", f"rectangle 200,{line} 205,{line + 14}",
                    "-stroke", "none", "-fill", "#202020",
                    "-annotate", f"+32+{line}", "horizontal overflow edge",
                    "-annotate", f"+212+{line}", "vertical overflow edge"]
    if spares:
        line += 22
        command += ["-fill", SPARE_MARK, "-stroke", "#000000", "-draw", f"rectangle 8,{line} 20,{line + 12}",
                    "-stroke", "none", "-fill", "#202020",
                    "-annotate", f"+28+{line}", f"spare cell group ({spares}), enlarged"]
    command += ["-fill", "#606060", "-gravity", "NorthEast", "-annotate", f"+8+{line}", title]
    command += ["-set", "comment", comment, "-define", "png:exclude-chunks=date,time", "-colors", "256", f"PNG8:{final}"]
    subprocess.run(command, check=True)


# --------------------------------------------------------------------
# Count table
# --------------------------------------------------------------------

def count_table(design, units, named, box, stream):
    bx0, by0, bx1, by1 = box
    inside = collections.Counter()
    by_name = collections.Counter()
    area = collections.Counter()
    totals = collections.Counter()
    for (name, master, cell), unit, is_named in zip(design.cells, units, named):
        if unit in ("memory", "physical"):
            continue
        totals[unit] += 1
        cx, cy = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        if bx0 <= cx < bx1 and by0 <= cy < by1:
            inside[unit] += 1
            by_name[unit] += int(is_named)
            area[unit] += (cell[2] - cell[0]) * (cell[3] - cell[1])

    stream.write(f"box x {bx0:g} to {bx1:g}, y {by0:g} to {by1:g} um\n\n")
    stream.write(f"{'unit':<34} {'cells':>7} {'by name':>8} {'area um2':>9} {'of unit':>8}\n")
    for unit, count in sorted(inside.items(), key=lambda item: (-item[1], item[0])):
        share = 100.0 * count / totals[unit]
        stream.write(f"{unit:<34} {count:7d} {by_name[unit]:8d} {area[unit]:9.1f} {share:7.1f}%\n")
    stream.write(f"{'total':<34} {sum(inside.values()):7d} {sum(by_name.values()):8d} {sum(area.values()):9.1f}\n\n")


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def corners(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise argparse.ArgumentTypeError(f"{text} is not X0,Y0,X1,Y1 in um")
    return values


def main():
    parser = argparse.ArgumentParser(description="Placement of a cpmd DEF coloured by unit")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--congestion", metavar="REPORT")
    parser.add_argument("--box", action="append", type=corners, default=[], metavar="X0,Y0,X1,Y1")
    parser.add_argument("--area", type=corners, metavar="X0,Y0,X1,Y1")
    parser.add_argument("--table", metavar="FILE")
    parser.add_argument("--spares", action="store_true", help="mark the groups of spare_* cells")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    edges = read_congestion(args.congestion) if args.congestion else []
    sizes = read_sizes(args.lef)
    design = read_def(args.def_file, sizes)
    units, named, rounds = assign_units(design, sizes)

    logic = [is_named for unit, is_named in zip(units, named) if unit not in ("memory", "physical")]
    print(f"unit_picture: {len(logic)} cells, {sum(logic)} named by hierarchy, the rest by connectivity"
          f" in {rounds} rounds, {units.count('unassigned')} unassigned")
    if edges:
        for direction in ("horizontal", "vertical"):
            chosen = [edge for edge in edges if edge[0] == direction]
            print(f"unit_picture: {len(chosen)} {direction} overflow edges, overflow {sum(e[1] for e in chosen)}")

    if args.box:
        stream = open(args.table, "w") if args.table else sys.stdout
        stream.write(f"Cells by unit in {args.def_file} (fill, decap and tap cells left out)\n\n")
        for box in args.box:
            count_table(design, units, named, box, stream)
        if args.table:
            stream.close()
            sys.stdout.write(open(args.table).read())

    spares = list(spare_groups(design).values()) if args.spares else []
    if args.spares:
        if not spares:
            sys.exit(f"unit_picture: {args.def_file} holds no spare_* cells")
        print(f"unit_picture: {len(spares)} spare groups")

    area = args.area or design.die
    folder = tempfile.mkdtemp(prefix="unit_picture.")
    try:
        raw = os.path.join(folder, "raw.png")
        height, memories = render(design, units, area, args.width, edges, args.box, spares, raw)
        title = args.title or args.def_file
        if args.congestion:
            title += ", " + os.path.basename(args.congestion)
        annotate(raw, args.png, area, args.width, height, memories, label_spots(design, units), edges, len(spares),
                 title,
                 f"Made by scripts/unit_picture.py from {args.def_file}")
    finally:
        shutil.rmtree(folder)
    print(f"unit_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
