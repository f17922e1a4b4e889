#!/usr/bin/env python3
# ====================================================================
# trace_chains.py  Trace and check the scan chains of a netlist
# ====================================================================

import argparse
import gzip
import re
import sys


class TraceError(Exception):
    pass


# --------------------------------------------------------------------
# Liberty pins and functions
# --------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths):
    """Pin directions and output functions of every cell, by name."""
    cells = {}
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|clocked_on|next_state)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as text:
            for line in text:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                match = header.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "functions": {}, "ff": {}}
                        cells[name] = cell
                    elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                        cell["ff"]["vars"] = [part.strip() for part in name.split(",")]
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = name
                        cell["pins"].setdefault(pin, "input")
                    rest = line[match.end():]
                else:
                    rest = line
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.group(1), match.group(2).strip()
                        if stack[-1] == "pin" and pin is not None and len(stack) == 3:
                            if key == "direction":
                                cell["pins"][pin] = value
                            elif key == "function":
                                cell["functions"][pin] = value
                        elif stack[-1] in ("ff", "latch") and len(stack) == 3:
                            cell["ff"][key] = value
                stack += ["other"] * rest.count("{")
                for _ in range(rest.count("}")):
                    kind = stack.pop() if stack else None
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind == "pin" and len(stack) == 2:
                        pin = None
    return cells


def evaluate(expression, values):
    """Value of a Liberty function for 0/1 values of its names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        word = take()
        if word == "!":
            value = 1 - primary()
        elif word == "(":
            value = either()
            take()
        elif word in ("0", "1"):
            value = int(word)
        else:
            value = values[word]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value |= differ()
        return value

    return either()


def one_input_role(cell):
    """'buffer' or 'inverter' for a one-input cell, else None."""
    inputs = [p for p, d in cell["pins"].items() if d == "input"]
    outputs = [p for p, d in cell["pins"].items() if d == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["ff"]:
        return None
    function = cell["functions"].get(outputs[0], "").replace(" ", "")
    name = inputs[0]
    if function in (name, "(" + name + ")"):
        return "buffer"
    if function in ("!" + name, "(!" + name + ")", name + "'", "(" + name + ")'"):
        return "inverter"
    return None


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    with open_text(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    return TOKEN.findall(source)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.ports = {}
        self.declarations = []
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_netlist(path, top):
    tokens = tokens_of(path)
    netlist = Netlist()
    position = 0
    widths = {}

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(value):
        word = take()
        if word != value:
            raise TraceError(f"{path}: expected '{value}' near token {position}, found '{word}'")

    def bits(name):
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return [name]

    def expression():
        """A connection as a list of bit nets, most significant first."""
        word = take()
        if word == "{":
            result = []
            while True:
                result += expression()
                word = take()
                if word == "}":
                    return result
                if word != ",":
                    raise TraceError(f"{path}: unexpected '{word}' in a concatenation")
        if re.match(r"\d+'", word):
            size = int(word.split("'")[0])
            return [f"const:{word}"] * size
        name = plain(word)
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = int(take())
            word = take()
            if word == ":":
                low = int(take())
                expect("]")
                step = 1 if high >= low else -1
                return [f"{name}[{index}]" for index in range(high, low - step, -step)]
            if word != "]":
                raise TraceError(f"{path}: unexpected '{word}' in a select")
            return [f"{name}[{high}]"]
        return bits(name)

    while position < len(tokens):
        if take() == "module":
            name = plain(take())
            if name == top:
                break
    else:
        raise TraceError(f"{path}: no module {top}")

    while tokens[position] != ";":
        position += 1
    position += 1

    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                expect(":")
                low = int(take())
                expect("]")
                width = (high, low)
            while True:
                name = plain(take())
                widths[name] = width
                if word != "wire":
                    netlist.declarations.append((word, name, width))
                    for bit in bits(name):
                        netlist.ports[bit] = word
                separator = take()
                if separator == ";":
                    break
        elif word == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise TraceError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            cell = plain(word)
            if tokens[position] == "#":
                raise TraceError(f"{path}: parameters on instance of {cell}")
            instance = plain(take())
            pins = {}
            expect("(")
            while tokens[position] != ")":
                expect(".")
                pin = plain(take())
                expect("(")
                pins[pin] = expression() if tokens[position] != ")" else []
                expect(")")
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
            netlist.instances[instance] = (cell, pins)
    return netlist


# --------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        missing = set()
        for instance, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                if any(pins.values()):
                    missing.add(cell)
                continue
            directions = cells[cell]["pins"]
            for pin, nets in pins.items():
                for net in nets:
                    if net.startswith("const:"):
                        continue
                    net = netlist.net(net)
                    if directions.get(pin) == "output":
                        if net in self.driver:
                            raise TraceError(f"net {net} has two drivers: {self.driver[net][0]} and {instance}")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        self.missing = missing
        self.scan_ports = {}

    def watch_ports(self, base):
        for port, direction in self.netlist.ports.items():
            if direction == "output" and port.startswith(base + "["):
                self.scan_ports.setdefault(self.netlist.net(port), []).append(port)

    def cell_of(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return self.netlist.net(nets[0]) if len(nets) == 1 else None

    def role(self, instance):
        cell = self.cells.get(self.cell_of(instance))
        return one_input_role(cell) if cell else None

    def is_scan_flop(self, instance):
        cell = self.cells.get(self.cell_of(instance))
        return bool(cell and cell["ff"] and "SI" in cell["pins"] and "SE" in cell["pins"])

    def flop_output(self, instance):
        cell = self.cells[self.cell_of(instance)]
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        if len(outputs) != 1:
            raise TraceError(f"{instance}: scan flop with outputs {outputs}")
        pin = outputs[0]
        ff = cell["ff"]
        stored = {evaluate(ff["next_state"], {"SE": 1, "SI": 1, "D": data}) for data in (0, 1)}
        if len(stored) != 1:
            raise TraceError(f"{instance}: the next state of {self.cell_of(instance)} does not follow SI")
        state = stored.pop()
        names = ff.get("vars", [])
        values = {names[0]: state, names[1]: 1 - state} if len(names) == 2 else {names[0]: state}
        return pin, 1 - evaluate(cell["functions"][pin], values)

    def flop_edge(self, instance):
        clocked = self.cells[self.cell_of(instance)]["ff"].get("clocked_on", "").replace(" ", "")
        return "fall" if clocked.startswith("!") or clocked.startswith("(!") else "rise"

    def reach(self, net):
        """Scan inputs and output ports that a net reaches through buffers
        and inverters, each with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                raise TraceError(f"buffer loop at net {current}")
            seen.add(current)
            for port in self.scan_ports.get(current, []):
                found.append(("port", port, inversions))
            for instance, pin in self.loads.get(current, []):
                if pin == "SI" and self.is_scan_flop(instance):
                    found.append(("flop", instance, inversions))
                    continue
                role = self.role(instance)
                if role:
                    output = [p for p, d in self.cells[self.cell_of(instance)]["pins"].items() if d == "output"][0]
                    next_net = self.pin_net(instance, output)
                    if next_net is not None:
                        pending.append((next_net, inversions + (role == "inverter")))
        return found

    def is_flop(self, instance):
        cell = self.cells.get(self.cell_of(instance))
        return bool(cell and cell["ff"])

    def first_stage(self, instance, clock, asynchronous):
        """Why a flop is a synchronizer's first stage, or None. It is one
        where its D comes, through buffers and inverters only, from a flop
        of another clock or from an asynchronous input port."""
        net = self.pin_net(instance, "D")
        for _ in range(64):
            if net is None:
                return None
            if self.netlist.ports.get(net) == "input":
                return f"D from input {net}" if net in asynchronous else None
            if net not in self.driver:
                return None
            source, _ = self.driver[net]
            if self.is_flop(source):
                root, _ = self.clock_root(source)
                return f"D from {source} on {root}" if root != clock else None
            if not self.role(source):
                return None
            cell = self.cells[self.cell_of(source)]
            net = self.pin_net(source, [p for p, d in cell["pins"].items() if d == "input"][0])
        return None

    def clock_root(self, instance):
        """The clock port behind a flop, and the inversions on the way."""
        net = self.pin_net(instance, "CLK")
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, 0
            if self.netlist.ports.get(net) == "input":
                return net, inversions
            if net not in self.driver:
                return None, 0
            source, pin = self.driver[net]
            cell = self.cells[self.cell_of(source)]
            role = one_input_role(cell)
            if role:
                inversions += role == "inverter"
                net = self.pin_net(source, [p for p, d in cell["pins"].items() if d == "input"][0])
            elif "GCLK" in cell["pins"] and "CLK" in cell["pins"]:
                net = self.pin_net(source, "CLK")
            else:
                return None, 0
        return None, 0


# --------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------

def trace(graph, scan_in, scan_out, count):
    chains = []
    owner = {}
    graph.watch_ports(scan_out)
    for index in range(count):
        start = f"{scan_in}[{index}]"
        if graph.netlist.ports.get(start) != "input":
            raise TraceError(f"no input port {start}")
        reached = graph.reach(graph.netlist.net(start))
        if len(reached) != 1:
            raise TraceError(f"{start} reaches {len(reached)} scan inputs or ports: "
                             + ", ".join(name for _, name, _ in reached[:4]))
        kind, name, inversions = reached[0]
        head = inversions
        flops = []
        while kind == "flop":
            if name in owner:
                raise TraceError(f"chain {index} runs into {name}, already on chain {owner[name]}")
            owner[name] = index
            pin, inverted = graph.flop_output(name)
            net = graph.pin_net(name, pin)
            reached = graph.reach(net) if net is not None else []
            if len(reached) != 1:
                raise TraceError(f"chain {index} breaks after flop {len(flops) + 1} ({name}): its {pin} "
                                 f"reaches {len(reached)} scan inputs or ports")
            next_kind, next_name, next_inversions = reached[0]
            root, clock_inversions = graph.clock_root(name)
            if root is None:
                raise TraceError(f"no clock port found behind {name}")
            edge = graph.flop_edge(name)
            if clock_inversions % 2:
                edge = "fall" if edge == "rise" else "rise"
            flops.append({"name": name, "clock": root, "edge": edge,
                          "invert": (next_inversions + inverted) % 2})
            kind, name, inversions = next_kind, next_name, next_inversions
        end = f"{scan_out}[{index}]"
        if name != end:
            raise TraceError(f"chain {index} from {start} ends at {name}, not at {end}")
        if not flops:
            raise TraceError(f"chain {index} holds no flop")
        clocks = sorted({flop["clock"] for flop in flops})
        if len(clocks) != 1:
            raise TraceError(f"chain {index} mixes clocks {clocks}")
        chains.append({"index": index, "clock": clocks[0], "head": head % 2, "flops": flops})

    left_out = [i for i in graph.netlist.instances if graph.is_scan_flop(i) and i not in owner]
    if left_out:
        raise TraceError(f"{len(left_out)} scan flops are on no chain, such as {left_out[0]}")
    return chains


# --------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------

def index_range(text):
    """Chain indices from a list such as 0-14 or 3,5."""
    indices = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        indices.update(range(int(low), int(high or low) + 1))
    return indices


def read_stitch_report(path):
    """Clock and length of each chain as the stitching step wrote them."""
    planned = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0] == "chain":
                continue
            if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
                raise TraceError(f"{path}: unparsed line: {line.strip()}")
            planned[int(words[0])] = (words[1], int(words[2]))
    return planned


def chain_faults(graph, chains, arguments):
    """Every rule that a traced chain breaks, as lines of text."""
    faults = []
    expected_clock = {}
    for item in arguments.clock:
        clock, _, indices = item.partition("=")
        for index in index_range(indices):
            expected_clock[index] = clock
    for chain in chains:
        wanted = expected_clock.get(chain["index"])
        if wanted and chain["clock"] != wanted:
            faults.append(f"chain {chain['index']} runs on {chain['clock']}, not on {wanted}")

    planned = read_stitch_report(arguments.report) if arguments.report else {}
    if arguments.report and len(planned) != arguments.chains:
        faults.append(f"{arguments.report} lists {len(planned)} chains, not {arguments.chains}")
    for chain in chains:
        if chain["index"] not in planned:
            continue
        clock, length = planned[chain["index"]]
        if len(chain["flops"]) != length or chain["clock"] != clock:
            faults.append(f"chain {chain['index']} holds {len(chain['flops'])} flops on {chain['clock']}, "
                          f"the stitching wrote {length} on {clock}")

    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clock"], []).append(len(chain["flops"]))
    for clock, lengths in by_clock.items():
        if len(lengths) > 1 and max(lengths) - min(lengths) > arguments.spread:
            faults.append(f"chains on {clock} hold {min(lengths)} to {max(lengths)} flops, "
                          f"more than {arguments.spread} apart")

    asynchronous = set(arguments.asynchronous)
    for chain in chains:
        last = chain["flops"][-1]["name"]
        reason = graph.first_stage(last, chain["clock"], asynchronous)
        if reason is None and re.search(arguments.first_stage_names, last):
            reason = "named as one"
        if reason:
            faults.append(f"chain {chain['index']} ends on a synchronizer's first stage, {last}: {reason}")
    return faults


def write_chain_table(chains, path):
    """The table that the harnesses read, and the flop names beside it."""
    with open(path, "w") as table:
        for chain in chains:
            steps = " ".join(("R" if flop["edge"] == "rise" else "F") + str(flop["invert"])
                             for flop in chain["flops"])
            table.write(f"{chain['index']} {chain['clock']} {len(chain['flops'])} {chain['head']} {steps}\n")
    with open(path + ".names", "w") as names:
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                names.write(f"{chain['index']} {position} {flop['name']}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cpmd")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[], help="CLOCK=INDICES, such as core_clk=0-14")
    parser.add_argument("--report", help="the stitching step's table of chains")
    parser.add_argument("--spread", type=int, default=2, help="most flops between chains of one clock")
    parser.add_argument("--asynchronous", action="append", default=[], help="input ports that are synchronized")
    parser.add_argument("--first-stage-names", default=r"(meta_stage|sync_stage1)\b")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.lib)
        netlist = read_netlist(arguments.netlist, arguments.top)
        graph = Graph(netlist, cells)
        if graph.missing:
            raise TraceError(f"cells without Liberty: {sorted(graph.missing)[:8]}")
        chains = trace(graph, arguments.scan_in, arguments.scan_out, arguments.chains)
        faults = chain_faults(graph, chains, arguments)
    except (TraceError, OSError) as error:
        print(f"trace_chains: FAIL {error}", file=sys.stderr)
        return 1

    for chain in chains:
        flops = chain["flops"]
        inversions = chain["head"] + sum(flop["invert"] for flop in flops)
        print(f"chain {chain['index']:2d}  {chain['clock']:9s} {len(flops):5d} flops  "
              f"{'inverting' if inversions % 2 else 'non-inverting'}  {flops[0]['name']} .. {flops[-1]['name']}")
    print(f"trace_chains: {len(chains)} chains, {sum(len(c['flops']) for c in chains)} scan flops")
    if faults:
        for fault in faults:
            print(f"trace_chains: FAIL {fault}", file=sys.stderr)
        return 1

    write_chain_table(chains, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
