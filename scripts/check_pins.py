#!/usr/bin/env python3
# ====================================================================
# check_pins.py  Signal pins of a LEF or DEF against the pin plan
# ====================================================================

import argparse
import sys
from decimal import Decimal, InvalidOperation

PLAN_COLUMNS = ["port", "edge", "layer", "x", "y", "width", "depth"]
EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise Unreadable(f"{where}: '{text}' is not a number")
    return value


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0.0") else text


def describe(layer, rect):
    x0, y0, x1, y1 = rect
    return (f"{layer} centre ({show((x0 + x1) / 2)}, {show((y0 + y1) / 2)}) "
            f"size {show(x1 - x0)} x {show(y1 - y0)}")


# --------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------

def plan_rect(edge, x, y, width, depth):
    if edge in ("south", "north"):
        half_x, half_y = width / 2, depth / 2
    else:
        half_x, half_y = depth / 2, width / 2
    return (x - half_x, y - half_y, x + half_x, y + half_y)


def read_plan(path, faults):
    rows = {}
    header_seen = False
    with open(path) as plan:
        for number_of_line, line in enumerate(plan, 1):
            where = f"{path} line {number_of_line}"
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if not header_seen:
                if fields != PLAN_COLUMNS:
                    faults.append(f"{where}: header is not {' '.join(PLAN_COLUMNS)}")
                    return rows
                header_seen = True
                continue
            if len(fields) != len(PLAN_COLUMNS):
                faults.append(f"{where}: unparsed, {len(fields)} fields")
                continue
            port, edge, layer = fields[:3]
            if edge not in EDGES:
                faults.append(f"{where}: unparsed, edge '{edge}'")
                continue
            try:
                x, y, width, depth = (number(field, where) for field in fields[3:])
            except Unreadable as error:
                faults.append(f"{error}")
                continue
            if width <= 0 or depth <= 0:
                faults.append(f"{where}: {port} has no area")
                continue
            if port in rows:
                faults.append(f"{where}: {port} planned twice")
                continue
            rows[port] = (edge, layer, plan_rect(edge, x, y, width, depth))
    if not header_seen:
        faults.append(f"{path}: no header line")
    return rows


def edge_touched(edge, rect, die):
    index = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
    return rect[index] == die[index]


# --------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------

LEF_HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
LEF_MACRO = ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY")


def read_lef(path):
    pins = {}
    supplies = set()
    die = None
    dbu = None
    state = "top"
    pin = None
    layer = None
    with open(path) as lef:
        for number_of_line, line in enumerate(lef, 1):
            where = f"line {number_of_line}"
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.replace(";", " ;").split()
            keyword = words[0]

            if state == "units":
                if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                    dbu = number(words[2], where)
                elif words == ["END", "UNITS"]:
                    state = "top"
                else:
                    raise Unreadable(f"{where}: unparsed '{text}'")
            elif state == "top":
                if keyword == "UNITS":
                    state = "units"
                elif keyword == "MACRO":
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                elif keyword not in LEF_HEADER:
                    raise Unreadable(f"{where}: unparsed '{text}'")
            elif state == "macro":
                if keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                    die = (Decimal(0), Decimal(0), number(words[1], where), number(words[3], where))
                elif keyword == "ORIGIN" and [number(word, where) for word in words[1:3]] == [0, 0]:
                    pass
                elif keyword == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                    state = "pin"
                elif keyword == "OBS":
                    state = "obs"
                elif keyword == "END":
                    state = "top"
                elif keyword not in LEF_MACRO:
                    raise Unreadable(f"{where}: unparsed '{text}'")
            elif state == "pin":
                if keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    state = "port"
                elif keyword == "END" and words[1:] == [pin["name"]]:
                    if pin["use"] in SUPPLY_USES:
                        supplies.add(pin["name"])
                    elif pin["name"] in pins:
                        raise Unreadable(f"{where}: pin {pin['name']} given twice")
                    else:
                        pins[pin["name"]] = pin["shapes"]
                    state = "macro"
                elif keyword not in ("DIRECTION", "SHAPE") and not keyword.startswith("ANTENNA"):
                    raise Unreadable(f"{where}: unparsed '{text}'")
            elif state == "port":
                if keyword == "LAYER" and len(words) == 3:
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 6 and layer:
                    x0, y0, x1, y1 = (number(word, where) for word in words[1:5])
                    pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif words == ["END"]:
                    layer = None
                    state = "pin"
                else:
                    raise Unreadable(f"{where}: unparsed '{text}'")
            elif state == "obs":
                if words == ["END"]:
                    state = "macro"
                elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA"):
                    raise Unreadable(f"{where}: unparsed '{text}'")
            else:
                raise Unreadable(f"{where}: text after END LIBRARY")

    if state != "done":
        raise Unreadable("ends without END LIBRARY")
    if die is None or dbu is None:
        raise Unreadable("no SIZE or no UNITS")
    return pins, supplies, die


# --------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------

def def_statements(path):
    """Yield (line number, tokens) of the statements of the PINS section."""
    section = None
    statement = []
    start = 0
    with open(path) as design:
        for number_of_line, line in enumerate(design, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    yield number_of_line, words
                elif words[:1] == ["DIEAREA"]:
                    yield number_of_line, words
                elif words[:1] == ["PINS"]:
                    section = "pins"
                    yield number_of_line, words
                continue
            for word in line.split():
                if not statement:
                    start = number_of_line
                if word == "END" and not statement:
                    statement = [word]
                    continue
                statement.append(word)
                if statement == ["END", "PINS"]:
                    yield number_of_line, statement
                    return
                if word == ";":
                    yield start, statement
                    statement = []
    raise Unreadable("no complete PINS section")


def def_pin(tokens, where, dbu):
    if tokens[0] != "-" or tokens[-1] != ";" or len(tokens) < 3:
        raise Unreadable(f"{where}: unparsed pin statement")
    name = tokens[1]
    use = "SIGNAL"
    special = False
    shapes = []
    location = None
    orient = None
    index = 2
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise Unreadable(f"{where}: unparsed '{tokens[index]}' in pin {name}")
        option = tokens[index + 1]
        if option == "NET" or option == "DIRECTION":
            index += 3
        elif option == "USE":
            use = tokens[index + 2]
            index += 3
        elif option == "SPECIAL":
            special = True
            index += 2
        elif option == "PORT":
            index += 2
        elif option == "LAYER":
            layer = tokens[index + 2]
            box = tokens[index + 3:index + 11]
            if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise Unreadable(f"{where}: unparsed LAYER of pin {name}")
            shapes.append((layer, [number(box[i], where) / dbu for i in (1, 2, 5, 6)]))
            index += 11
        elif option in ("PLACED", "FIXED", "COVER"):
            box = tokens[index + 2:index + 6]
            if len(box) != 4 or box[0] != "(" or box[3] != ")":
                raise Unreadable(f"{where}: unparsed location of pin {name}")
            location = (number(box[1], where) / dbu, number(box[2], where) / dbu)
            orient = tokens[index + 6]
            index += 7
        else:
            raise Unreadable(f"{where}: unparsed '+ {option}' in pin {name}")
        if index >= len(tokens):
            raise Unreadable(f"{where}: pin {name} cut short")
    if special or use in SUPPLY_USES:
        return name, None
    if location is None:
        return name, "unplaced"
    if orient != "N":
        raise Unreadable(f"{where}: pin {name} in orientation {orient}, only N is read")
    placed = []
    for layer, (x0, y0, x1, y1) in shapes:
        rect = (location[0] + min(x0, x1), location[1] + min(y0, y1),
                location[0] + max(x0, x1), location[1] + max(y0, y1))
        placed.append((layer, rect))
    return name, placed


def read_def(path):
    pins = {}
    supplies = set()
    dbu = None
    die = None
    expected = None
    closed = False
    for number_of_line, tokens in def_statements(path):
        where = f"line {number_of_line}"
        if tokens[0] == "UNITS":
            dbu = number(tokens[3], where)
        elif tokens[0] == "DIEAREA":
            if dbu is None:
                raise Unreadable(f"{where}: DIEAREA before UNITS")
            if len(tokens) != 10:
                raise Unreadable(f"{where}: only a rectangular DIEAREA is read")
            die = tuple(number(tokens[i], where) / dbu for i in (2, 3, 6, 7))
        elif tokens[0] == "PINS":
            expected = int(tokens[1])
        elif tokens == ["END", "PINS"]:
            closed = True
        else:
            if dbu is None:
                raise Unreadable(f"{where}: PINS before UNITS")
            name, shapes = def_pin(tokens, where, dbu)
            if name in pins or name in supplies:
                raise Unreadable(f"{where}: pin {name} given twice")
            if shapes is None:
                supplies.add(name)
            else:
                pins[name] = shapes
    if not closed or die is None:
        raise Unreadable(f"no END PINS or no DIEAREA")
    if expected != len(pins) + len(supplies):
        raise Unreadable(f"PINS {expected} but {len(pins) + len(supplies)} read")
    return pins, supplies, die


# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

def compare(plan, pins, supplies, die):
    faults = []
    for port, (edge, layer, rect) in sorted(plan.items()):
        if port in supplies:
            faults.append(f"{port} is a supply pin")
            continue
        if not edge_touched(edge, rect, die):
            faults.append(f"{port} planned off the {edge} edge of the die")
        if port not in pins:
            faults.append(f"{port} missing")
            continue
        shapes = pins[port]
        if shapes == "unplaced":
            faults.append(f"{port} unplaced")
        elif len(shapes) != 1:
            faults.append(f"{port} has {len(shapes)} shapes, planned one")
        elif shapes[0] != (layer, rect):
            faults.append(f"{port} moved, {describe(*shapes[0])}, planned {describe(layer, rect)}")
    for port in sorted(set(pins) - set(plan)):
        faults.append(f"{port} extra, not in the plan")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the signal pins of LEF and DEF files with the pin plan.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--def", dest="defs", action="append", default=[])
    args = parser.parse_args()

    failed = False

    def fail(where, message):
        nonlocal failed
        failed = True
        print(f"check_pins: FAIL {where}: {message}")

    if not args.lef and not args.defs:
        fail(args.plan, "no LEF or DEF given")
    plan_faults = []
    try:
        plan = read_plan(args.plan, plan_faults)
    except OSError as error:
        fail(args.plan, error.strerror)
        plan = None
    for fault in plan_faults:
        print(f"check_pins: FAIL {fault}")
        failed = True
    if plan is not None and not plan:
        fail(args.plan, "no pins")

    for path, reader in [(path, read_lef) for path in args.lef] + [(path, read_def) for path in args.defs]:
        try:
            pins, supplies, die = reader(path)
        except OSError as error:
            fail(path, error.strerror)
            continue
        except (Unreadable, IndexError, ValueError) as error:
            fail(path, error if isinstance(error, Unreadable) else f"unparsed ({error})")
            continue
        if not plan:
            continue
        faults = compare(plan, pins, supplies, die)
        for fault in faults:
            fail(path, fault)
        if not faults:
            print(f"check_pins: PASS {path}: {len(plan)} signal pins as planned, "
                  f"{len(supplies)} supply pins left out")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
