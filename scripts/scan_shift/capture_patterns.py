#!/usr/bin/env python3
# ====================================================================
# capture_patterns.py  Clock gate capture patterns for the scan chains
# ====================================================================

import argparse
import itertools
import random
import re
import sys

from trace_chains import Graph, TraceError, evaluate, read_liberty, read_netlist, trace, write_chain_table

X = 2


# --------------------------------------------------------------------
# Cell functions
# --------------------------------------------------------------------

class Functions:
    """Truth tables of cell outputs and flop states, built on first use."""

    def __init__(self, cells):
        self.cells = cells
        self.tables = {}

    def output(self, cell, pin):
        key = (cell, pin)
        if key not in self.tables:
            function = self.cells[cell]["functions"].get(pin)
            inputs = [p for p, d in self.cells[cell]["pins"].items() if d == "input"]
            if function is None or self.cells[cell]["ff"]:
                self.tables[key] = None
            else:
                self.tables[key] = (inputs, table_of(function, inputs))
        return self.tables[key]

    def flop(self, cell):
        """Pins of the next state, its table, the stored value that a
        scan input of 0 and 1 leaves, and the output pin and polarity."""
        key = (cell, "ff")
        if key not in self.tables:
            definition = self.cells[cell]
            ff = definition["ff"]
            names = ff.get("vars", [])
            inputs = [p for p, d in definition["pins"].items() if d == "input" and p != "CLK"]
            stored = [evaluate(ff["next_state"], {"SE": 1, "SI": bit, "D": 0}) for bit in (0, 1)]
            outputs = [p for p, d in definition["pins"].items() if d == "output"]
            if len(outputs) != 1:
                raise TraceError(f"{cell}: scan flop with outputs {outputs}")

            def pin_value(state):
                values = {names[0]: state}
                if len(names) == 2:
                    values[names[1]] = 1 - state
                return evaluate(definition["functions"][outputs[0]], values)

            self.tables[key] = (inputs, table_of(ff["next_state"], inputs), stored, outputs[0],
                                [pin_value(stored[0]), pin_value(stored[1])])
        return self.tables[key]


def table_of(function, inputs):
    table = []
    for index in range(1 << len(inputs)):
        values = {name: (index >> bit) & 1 for bit, name in enumerate(inputs)}
        table.append(evaluate(function, values))
    return table


def look_up(table, values):
    """Table value for inputs that may hold X: X where the known inputs
    leave it open."""
    unknown = [bit for bit, value in enumerate(values) if value == X]
    base = sum(value << bit for bit, value in enumerate(values) if value != X)
    results = set()
    for combination in range(1 << len(unknown)):
        index = base
        for position, bit in enumerate(unknown):
            index |= ((combination >> position) & 1) << bit
        results.add(table[index])
        if len(results) > 1:
            return X
    return results.pop()


# --------------------------------------------------------------------
# Net values
# --------------------------------------------------------------------

class Evaluator:
    """Net values in the capture cycle for a given load of the chains.
    Flops off the chains, memory outputs and latches count as X."""

    def __init__(self, graph, functions, inputs, load):
        self.graph = graph
        self.functions = functions
        self.inputs = inputs
        self.load = load
        self.values = {}

    def fanin(self, net):
        """Input nets and a function of their values, or a value."""
        graph = self.graph
        if net.startswith("const:"):
            digits = net.split("'")[-1][1:]
            return digits if digits in ("0", "1") else X
        if graph.netlist.ports.get(net) == "input":
            return self.inputs.get(net, 0)
        if net not in graph.driver:
            return X
        instance, pin = graph.driver[net]
        cell = graph.cell_of(instance)
        if graph.is_scan_flop(instance):
            if instance not in self.load:
                return X
            return self.functions.flop(cell)[4][self.load[instance]]
        entry = self.functions.output(cell, pin)
        if entry is None:
            return X
        inputs, table = entry
        nets = [graph.pin_net(instance, name) for name in inputs]
        if any(n is None for n in nets):
            return X
        return nets, table

    def value(self, net):
        values = self.values
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            source = self.fanin(current)
            if not isinstance(source, tuple):
                values[current] = int(source)
                pending.pop()
                continue
            nets, table = source
            missing = [n for n in nets if n not in values]
            if missing:
                pending += missing
                continue
            values[current] = look_up(table, [values[n] for n in nets])
            pending.pop()
        return values[net]

    def captured(self, instance):
        """Scan-input sense of the value that a flop takes in capture."""
        inputs, table, stored, _, _ = self.functions.flop(self.graph.cell_of(instance))
        nets = [self.graph.pin_net(instance, name) for name in inputs]
        if any(n is None for n in nets):
            return X
        state = look_up(table, [self.value(n) for n in nets])
        if state == X:
            return X
        return 1 if state == stored[1] else 0


# --------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------

GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}


def clock_gates(graph):
    return sorted(instance for instance, (cell, _) in graph.netlist.instances.items()
                  if cell in graph.cells and GATE_PINS <= set(graph.cells[cell]["pins"]))


def behind(graph, gate):
    """Scan flops clocked through a gate, over buffers and inverters,
    and the other loads of the gated clock."""
    flops = []
    others = []
    pending = [graph.pin_net(gate, "GCLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            role = graph.role(instance)
            if role:
                cell = graph.cells[graph.cell_of(instance)]
                output = [p for p, d in cell["pins"].items() if d == "output"][0]
                pending.append(graph.pin_net(instance, output))
            elif pin == "CLK" and graph.is_scan_flop(instance):
                flops.append(instance)
            else:
                others.append(instance)
    return sorted(flops), sorted(others)


def clocked_text(graph, flops, others):
    """Registers and other loads behind a gate, the largest first."""
    registers = {}
    for flop in flops:
        name = re.sub(r"(\[\d+\])?(\$_\w+)?$", "", flop)
        registers[name] = registers.get(name, 0) + 1
    parts = [f"{name} ({count})" for name, count in sorted(registers.items(), key=lambda item: -item[1])]
    parts += [f"{name} ({graph.cell_of(name)})" for name in others]
    if len(parts) > 6:
        parts = parts[:6] + [f"{len(parts) - 6} more"]
    return ", ".join(parts) if parts else "nothing"


def cone_flops(graph, net):
    """Scan flops in the logic cone of a net."""
    flops = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen or current not in graph.driver:
            continue
        seen.add(current)
        instance, _ = graph.driver[current]
        cell = graph.cells[graph.cell_of(instance)]
        if graph.is_scan_flop(instance):
            flops.add(instance)
        elif not cell["ff"]:
            pending += [graph.pin_net(instance, p) for p, d in cell["pins"].items() if d == "input"]
    return sorted(flops)


def test_enable_text(graph, functions, gate, inputs):
    """How the gate's test enable follows scan_en and test_mode."""
    net = graph.pin_net(gate, "SE")
    values = []
    for scan_en, test_mode in ((0, 0), (0, 1), (1, 0), (1, 1)):
        levels = dict(inputs, scan_en=scan_en, test_mode=test_mode)
        values.append(Evaluator(graph, functions, levels, {}).value(net))
    names = {(0, 0, 1, 1): "scan_en", (0, 1, 1, 1): "scan_en | test_mode", (0, 1, 0, 1): "test_mode",
             (0, 0, 0, 0): "low", (1, 1, 1, 1): "high"}
    return names.get(tuple(values), "".join("x" if v == X else str(v) for v in values))


# --------------------------------------------------------------------
# Patterns
# --------------------------------------------------------------------

def enable_pair(graph, functions, inputs, load, enable_net, flops, limit):
    """Loads A and B, B with one cone flop flipped, that set the enable
    low and high. The search starts from the given load and flips the
    fewest cone flops first."""
    for count in range(len(flops) + 1):
        for flipped in itertools.combinations(flops, count):
            low = dict(load)
            for flop in flipped:
                low[flop] ^= 1
            if Evaluator(graph, functions, inputs, low).value(enable_net) != 0:
                continue
            for flop in flops:
                high = dict(low)
                high[flop] ^= 1
                if Evaluator(graph, functions, inputs, high).value(enable_net) == 1:
                    return low, high, flop
        limit -= 1
        if limit < 0:
            break
    return None


def predict(graph, functions, inputs, load, flops):
    evaluator = Evaluator(graph, functions, inputs, load)
    return {flop: evaluator.captured(flop) for flop in flops}


def write_load(out, label, chains, load):
    for chain in chains:
        bits = "".join(str(load[flop["name"]]) for flop in chain["flops"])
        out.write(f"load {label} {chain['index']} {bits}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cpmd")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--hold", action="append", default=[],
                        help="PORT=VALUE held in capture, the other inputs are low")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tries", type=int, default=8, help="random loads tried for each gate")
    parser.add_argument("--cone-limit", type=int, default=16, help="most scan flops in an enable cone")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, help="chain table")
    parser.add_argument("--patterns", required=True)
    arguments = parser.parse_args()

    inputs = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        inputs[port] = int(value)

    try:
        cells = read_liberty(arguments.lib)
        netlist = read_netlist(arguments.netlist, arguments.top)
        graph = Graph(netlist, cells)
        if graph.missing:
            raise TraceError(f"cells without Liberty: {sorted(graph.missing)[:8]}")
        chains = trace(graph, arguments.scan_in, arguments.scan_out, arguments.chains)
        functions = Functions(cells)
        place = {flop["name"]: (chain["index"], position)
                 for chain in chains for position, flop in enumerate(chain["flops"])}
        gates = clock_gates(graph)
        if not gates:
            raise TraceError("no clock gate in the netlist")

        # Gates and enable pairs
        cases = []
        untested = []
        for number, gate in enumerate(gates):
            enable_net = graph.pin_net(gate, "ENA")
            flops, others = behind(graph, gate)
            cone = cone_flops(graph, enable_net)
            test_enable = test_enable_text(graph, functions, gate, inputs)
            clocked = clocked_text(graph, flops, others)
            print(f"gate {gate}: ENA on {enable_net} from {len(cone)} scan flops, SE follows {test_enable}, "
                  f"{len(flops)} scan flops and {len(others)} other loads behind GCLK")
            print(f"  clocks {clocked}")
            reason = None
            text = f"clocks {clocked}"
            if not flops:
                reason = "no scan flop behind the gate"
            elif not cone:
                reason = "no scan flop in the enable cone"
            elif len(cone) > arguments.cone_limit:
                reason = f"more scan flops in the enable cone than the {arguments.cone_limit} searched"
                text = f"{len(cone)} in the enable cone, {text}"
            if reason:
                print(f"  not tested: {reason}")
                untested.append((gate, reason, text))
                continue
            # A gate is tested only where a running clock would change a
            # flop behind it in A too, because a closed gate is otherwise
            # indistinguishable from an open one.
            chosen = None
            found = {"pair": 0, "low": 0, "high": 0}
            for attempt in range(arguments.tries):
                generator = random.Random(arguments.seed * 7919 + number * 131 + attempt)
                load = {name: generator.getrandbits(1) for name in place}
                pair = enable_pair(graph, functions, inputs, load, enable_net, cone, 3)
                if pair is None:
                    continue
                found["pair"] += 1
                low, high, flop = pair
                expect_low = predict(graph, functions, inputs, low, flops)
                expect_high = predict(graph, functions, inputs, high, flops)
                changed_low = sum(expect_low[f] not in (X, low[f]) for f in flops)
                changed_high = sum(expect_high[f] not in (X, high[f]) for f in flops)
                found["low"] += changed_low > 0
                found["high"] += changed_high > 0
                if changed_low and changed_high:
                    chosen = (low, high, flop, expect_low, expect_high, changed_low, changed_high)
                    break
            if chosen is None:
                tries = arguments.tries
                if not found["pair"]:
                    reason = (f"no load in {tries} tries, with three cone flops flipped at most, "
                              "sets the enable low and then high")
                elif not found["low"]:
                    reason = (f"with the enable low, the flops behind the gate would keep their value "
                              f"under a running clock too ({tries} loads)")
                else:
                    reason = (f"no load in {tries} tries changes a flop behind the gate with the enable "
                              "low and with it high")
                print(f"  not tested: {reason}")
                untested.append((gate, reason, text))
                continue
            low, high, flop, expect_low, expect_high, changed_low, changed_high = chosen
            chain, position = place[flop]
            print(f"  enable low in A, high in B with {flop} (chain {chain} position {position}) "
                  f"loaded {low[flop]}, then {high[flop]}")
            print(f"  captured data differs from the load at {changed_low} flops in A and "
                  f"{changed_high} in B, X at {sum(v == X for v in expect_high.values())} in B")
            cases.append((gate, flops, low, high, flop, expect_low, expect_high))
        if not cases:
            raise TraceError("no clock gate can be tested")
    except (TraceError, OSError) as error:
        print(f"capture_patterns: FAIL {error}", file=sys.stderr)
        return 1

    # Chain table and patterns
    write_chain_table(chains, arguments.out)
    symbols = {0: "0", 1: "1", X: "x"}
    with open(arguments.patterns, "w") as out:
        for gate, flops, low, high, flop, expect_low, expect_high in cases:
            chain, position = place[flop]
            out.write(f"gate {gate} {len(flops)} {chain} {position}\n")
            write_load(out, "A", chains, low)
            write_load(out, "B", chains, high)
            for label, expect in (("A", expect_low), ("B", expect_high)):
                for chain in chains:
                    text = "".join(symbols[expect[f["name"]]] if f["name"] in expect else "-"
                                   for f in chain["flops"])
                    if text.strip("-"):
                        out.write(f"expect {label} {chain['index']} {text}\n")
            out.write("end\n")

    # Untested gates by reason
    reasons = {}
    for gate, reason, text in untested:
        reasons.setdefault(reason, []).append((gate, text))
    for reason, items in sorted(reasons.items(), key=lambda item: -len(item[1])):
        print(f"not tested, {len(items)} gates: {reason}")
        for gate, text in items:
            print(f"  {gate}  {text}")
    print(f"capture_patterns: {len(cases)} of {len(gates)} clock gates with a pattern pair")
    return 0


if __name__ == "__main__":
    sys.exit(main())
