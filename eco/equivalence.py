# ============================================================
# equivalence.py : register-matched equivalence of two netlists
# ============================================================

import os
import re
import subprocess
import tempfile

import netsim


# ------------------------------------------------------------
# And-inverter graph
# ------------------------------------------------------------
class Graph:
    def __init__(self):
        self.inputs = []
        self.input_index = {}
        self.nodes = []
        self.table = {}
        self.names = {}

    def input(self, name):
        if name not in self.input_index:
            self.inputs.append(name)
            self.nodes.append(None)
            self.input_index[name] = 2 * len(self.nodes)
            self.names[len(self.nodes)] = name
        return self.input_index[name]

    def conjoin(self, a, b):
        if a == 0 or b == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        if b == 1:
            return a
        key = (a, b) if a > b else (b, a)
        if key not in self.table:
            self.nodes.append(key)
            self.table[key] = 2 * len(self.nodes)
        return self.table[key]


class Literal:
    __slots__ = ("graph", "value")

    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def __and__(self, other):
        return Literal(self.graph, self.graph.conjoin(self.value, other.value))

    def __or__(self, other):
        return ~(~self & ~other)

    def __invert__(self):
        return Literal(self.graph, self.value ^ 1)

    def __xor__(self, other):
        return (self & ~other) | (~self & other)


# ------------------------------------------------------------
# Netlist onto the graph
# ------------------------------------------------------------
_compiled = {}


def _evaluate(graph, function, variables):
    code = _compiled.get(function)
    if code is None:
        code = compile(netsim._python_expression(function), function, "eval")
        _compiled[function] = code
    return eval(code, {"ZERO": Literal(graph, 0), "ONES": Literal(graph, 1)}, variables)


def build(graph, netlist):
    """Next value of every flop, inputs of every macro and value of every
    output port, as literals.

    Free inputs are named as in netsim.Netlist.simulate, so two netlists
    built onto one graph share the ports, flops and macro pins of one name."""
    zero = Literal(graph, 0)
    values = {net: Literal(graph, graph.input(key)) for net, key in netlist.free_nets()}
    flop_values = {name: Literal(graph, graph.input(f"flop {name}")) for name in netlist.flops}
    for net, value in netlist.held.items():
        values[net] = Literal(graph, 1 if value else 0)

    def state(cell, value):
        return value if cell["state"] == "IQ" else ~value

    for name, cell in netlist.flops.items():
        master, pins = netlist.cells[name]
        for pin, function in cell["outputs"].items():
            if pin in pins and pins[pin] not in netlist.held:
                values[pins[pin]] = _evaluate(graph, function, {cell["state"]: state(cell, flop_values[name])})

    for name in netlist._order:
        master, pins = netlist.cells[name]
        cell = netlist.library.cells[master]
        inputs = {pin: values.get(pins.get(pin), zero) for pin in cell["inputs"]}
        for pin, function in cell["outputs"].items():
            net = pins.get(pin)
            if net is not None and net not in netlist.held:
                values[net] = _evaluate(graph, function, inputs)

    result = {}
    for name, cell in netlist.flops.items():
        master, pins = netlist.cells[name]
        inputs = {pin: values.get(pins.get(pin), zero) for pin in cell["inputs"]}
        inputs[cell["state"]] = state(cell, flop_values[name])
        next_state = _evaluate(graph, cell["next"], inputs)
        data = next_state if cell["state"] == "IQ" else ~next_state
        enable = _clock_enable(netlist, name, values, graph)
        result[f"flop {name}"] = (data & enable) | (flop_values[name] & ~enable)
    for name, (master, pins) in netlist.cells.items():
        if master not in netlist.library.cells:
            outputs = netlist.outputs.get(master, [])
            for pin, net in pins.items():
                if pin not in outputs:
                    result[f"pin {name}/{pin}"] = values.get(net, zero)
    for net, kind in netlist.ports.items():
        if kind == "OUTPUT":
            result[f"port {net}"] = values.get(net, zero)
    return result


def _clock_enable(netlist, name, values, graph):
    gate = netlist.clock_gate(name)
    if gate is None:
        return Literal(graph, 1)
    zero = Literal(graph, 0)
    return values.get(gate.get("ENA"), zero) | values.get(gate.get("SE"), zero)


# ------------------------------------------------------------
# Binary AIGER
# ------------------------------------------------------------
def _number(value):
    data = bytearray()
    while value & ~0x7F:
        data.append((value & 0x7F) | 0x80)
        value >>= 7
    data.append(value)
    return bytes(data)


def write_aiger(graph, outputs, path):
    # inputs first, then the gates in their order of creation
    variable = {}
    for index, name in enumerate(graph.inputs):
        variable[graph.input_index[name] >> 1] = index + 1
    gates = []
    for index, key in enumerate(graph.nodes):
        if key is not None:
            gates.append((index + 1, key))
    for position, (old, key) in enumerate(gates):
        variable[old] = len(graph.inputs) + position + 1

    def renumber(literal):
        return 2 * variable[literal >> 1] + (literal & 1) if literal > 1 else literal

    count = len(graph.inputs) + len(gates)
    with open(path, "wb") as handle:
        handle.write(f"aig {count} {len(graph.inputs)} 0 {len(outputs)} {len(gates)}\n".encode())
        for literal in outputs:
            handle.write(f"{renumber(literal)}\n".encode())
        for old, (a, b) in gates:
            lhs = 2 * variable[old]
            first, second = sorted((renumber(a), renumber(b)), reverse=True)
            handle.write(_number(lhs - first) + _number(first - second))


# ------------------------------------------------------------
# Check
# ------------------------------------------------------------
def evaluate(graph, literals, assignment):
    """Values of literals for input values given by name (missing ones 0)."""
    value = [0] * (len(graph.nodes) + 1)
    for index, key in enumerate(graph.nodes):
        if key is None:
            value[index + 1] = assignment.get(graph.names[index + 1], 0)
        else:
            a, b = key
            value[index + 1] = (value[a >> 1] ^ (a & 1)) & (value[b >> 1] ^ (b & 1))
    return [value[literal >> 1] ^ (literal & 1) for literal in literals]


def _prove(graph, literals, folder, abc):
    """None when every literal is constant 0, else an assignment making one 1."""
    path = os.path.join(folder, "miter.aig")
    write_aiger(graph, literals, path)
    run = subprocess.run([abc, "-c", f"&r {path}; &cec -m -C 100000"], capture_output=True, text=True, check=False)
    if "Networks are equivalent" in run.stdout:
        return None
    if "NOT EQUIVALENT" not in run.stdout:
        raise RuntimeError("ABC gave no answer:\n" + run.stdout[-2000:] + run.stderr[-2000:])

    # an output that is 1 for every input comes without a witness
    match = re.search(r"INPUT: \S+ = (\d+)'h([0-9a-fA-F]+)", run.stdout)
    word = int(match.group(2), 16) if match else 0
    return {name: (word >> index) & 1 for index, name in enumerate(graph.inputs)}


class Miter:
    """Each compared point of two netlists, xored, on one graph.

    Free inputs named in constants are tied to those values."""

    def __init__(self, netlist, reference, constants=None):
        self.graph = Graph()
        for name, value in (constants or {}).items():
            self.graph.input_index[name] = 1 if value else 0
        ours = build(self.graph, netlist)
        theirs = build(self.graph, reference)
        names = sorted(set(ours) | set(theirs))
        self.missing = [name for name in names if name not in ours or name not in theirs]
        self.points = {name: (ours[name] ^ theirs[name]).value for name in names if name not in self.missing}

    def witness(self, abc="yosys-abc"):
        """Input values under which some point differs, or None."""
        pending = [literal for literal in self.points.values() if literal != 0]
        if not pending:
            return None
        with tempfile.TemporaryDirectory() as folder:
            return _prove(self.graph, pending, folder, abc)

    def witnesses(self, count, abc="yosys-abc"):
        """Up to count witnesses, each for points the earlier ones miss."""
        found = self._search(abc, count)[0]
        unique = {id(assignment): assignment for assignment in found.values()}
        return list(unique.values())

    def differ(self, abc="yosys-abc", limit=2000):
        """Every differing point, each with a witness."""
        found, pending = self._search(abc, limit)
        if pending:
            raise RuntimeError(f"{len(pending)} points of the miter left unresolved")
        return found

    def _search(self, abc, limit):
        differ = {}
        pending = {name: literal for name, literal in self.points.items() if literal != 0}
        with tempfile.TemporaryDirectory() as folder:
            for _ in range(limit):
                if not pending:
                    break
                assignment = _prove(self.graph, list(pending.values()), folder, abc)
                if assignment is None:
                    pending = {}
                    break
                hits = evaluate(self.graph, list(pending.values()), assignment)
                found = [name for name, hit in zip(pending, hits) if hit]
                if not found:
                    raise RuntimeError("ABC witness sets no point of the miter")
                for name in found:
                    differ[name] = assignment
                    del pending[name]
        return differ, pending
