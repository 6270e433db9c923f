# ============================================================
# netsim.py : bit-parallel simulation of a flat cell netlist
# ============================================================

import glob
import gzip
import json
import os
import random
import re


# ------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------
def _python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1'b0\b|\b0\b", "ZERO", text)
    text = re.sub(r"\b1'b1\b|\b1\b", "ONES", text)
    return text.strip()


class Library:
    """Cell pins and functions from the typical Liberty files of ASAP7."""

    def __init__(self, lib_dir):
        self.cells = {}
        files = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_TT_nldm_*.lib*"))
        for path in sorted(files):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        for match in re.finditer(r"\n\s*cell \((\S+)\) \{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cell = {"outputs": {}, "inputs": [], "state": None, "next": None, "gate": False, "latch": False}
            for pin in re.finditer(r"\n\s*pin \((\w+)\) \{(.*?)\n\s{4,6}\}", body, re.S):
                pin_body = pin.group(2)
                direction = re.search(r"direction : (\w+);", pin_body)
                function = re.search(r'\bfunction : "([^"]*)";', pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            flop = re.search(r'ff \((\w+),(\w+)\) \{.*?next_state : "([^"]*)";', body, re.S)
            if flop:
                cell["state"] = flop.group(1)
                cell["next"] = flop.group(3)
            if re.search(r"latch \(", body):
                cell["latch"] = True
                cell["state"] = re.search(r"latch \((\w+),", body).group(1)
            if "clock_gating_integrated_cell" in body:
                cell["gate"] = True
            self.cells.setdefault(name, cell)


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
class Netlist:
    """A flat netlist from netlist_dump.py, evaluated 'width' cycles at once.

    Every flop, latch and macro output is a free input. A flop's value is
    the data it holds (Q), whatever the polarity of its state variable, and
    its next value is taken with scan enable low and its clock gate's
    enable applied."""

    def __init__(self, path, library, held=None):
        with open(path) as handle:
            data = json.load(handle)
        self.library = library
        self.cells = {name: (master, pins) for name, master, pins in data["cells"]}
        self.ports = data["ports"]
        self.outputs = data.get("outputs", {})
        self.held = held or {}
        self.flops = {}
        self.sources = set(net for net, kind in self.ports.items() if kind == "INPUT")
        self.driver = {}
        self.loads = {}
        self._order = []
        self._prepare()

    def _prepare(self):
        combinational = []
        for name, (master, pins) in self.cells.items():
            cell = self.library.cells.get(master)
            outputs = cell["outputs"] if cell else self.outputs.get(master, [])
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver.setdefault(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is None or cell["latch"]:
                for pin, net in pins.items():
                    if pin in outputs:
                        self.sources.add(net)
            elif cell["state"]:
                self.flops[name] = cell
                for pin in cell["outputs"]:
                    if pin in pins:
                        self.sources.add(pins[pin])
            elif not cell["gate"]:
                combinational.append(name)
        self._order = self._sort(combinational)

    def _sort(self, names):
        waiting = {}
        ready = []
        for name in names:
            master, pins = self.cells[name]
            cell = self.library.cells[master]
            needed = {pins[pin] for pin in cell["inputs"] if pin in pins} - self.sources
            needed = {net for net in needed if net in self.driver}
            waiting[name] = needed
            if not needed:
                ready.append(name)
        users = {}
        for name, needed in waiting.items():
            for net in needed:
                users.setdefault(net, []).append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.cells[name]
            for pin in self.library.cells[master]["outputs"]:
                net = pins.get(pin)
                for user in users.get(net, []):
                    waiting[user].discard(net)
                    if not waiting[user]:
                        ready.append(user)
                users.pop(net, None)
        if len(order) != len(names):
            raise RuntimeError(f"combinational loop: {len(names) - len(order)} cells unordered")
        return order

    # value of each flop's state variable from its data value
    def _state_value(self, cell, value, mask):
        return value if cell["state"] == "IQ" else (~value & mask)

    def simulate(self, width, seed, flop_override=None, forced=None, free=None):
        """Returns the value of every net, each flop's value and the mask.

        Each free input draws its value from its own name (a port's, a
        flop's, or a macro's instance and pin), so two netlists of one
        design see the same values on the same registers and ports. Words
        in free, keyed like the draws ("port cfg_valid"), replace them."""
        mask = (1 << width) - 1

        def draw(key):
            if free and key in free:
                return free[key] & mask
            return random.Random(f"{seed}/{key}").getrandbits(width)

        values = {net: draw(key) for net, key in self.free_nets()}
        flop_values = {name: draw(f"flop {name}") for name in self.flops}
        flop_values.update(flop_override or {})
        for net, value in self.held.items():
            values[net] = mask if value else 0
        for name, cell in self.flops.items():
            master, pins = self.cells[name]
            state = self._state_value(cell, flop_values[name], mask)
            for pin, function in cell["outputs"].items():
                if pin in pins and pins[pin] not in self.held:
                    values[pins[pin]] = self._evaluate(function, {cell["state"]: state}, mask)
        self._propagate(values, mask, forced or {})
        return values, flop_values, mask

    def _propagate(self, values, mask, forced=None):
        for name in self._order:
            master, pins = self.cells[name]
            cell = self.library.cells[master]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is not None and net not in self.held:
                    values[net] = self._evaluate(function, inputs, mask)
                    if forced and net in forced:
                        values[net] ^= forced[net]

    _compiled = {}

    def _evaluate(self, function, variables, mask):
        code = self._compiled.get(function)
        if code is None:
            code = compile(_python_expression(function), function, "eval")
            self._compiled[function] = code
        return eval(code, {"ZERO": 0, "ONES": mask}, variables) & mask

    def free_nets(self):
        """Input ports and the outputs of macros and latches, with the key
        that names each one's free value."""
        for net, kind in self.ports.items():
            if kind == "INPUT":
                yield net, f"port {net}"
        for name, (master, pins) in self.cells.items():
            cell = self.library.cells.get(master)
            if cell is None or cell["latch"]:
                outputs = cell["outputs"] if cell else self.outputs.get(master, [])
                for pin, net in pins.items():
                    if pin in outputs:
                        yield net, f"pin {name}/{pin}"

    def clock_gate(self, name):
        """The pins of the clock gate, if any, ahead of a flop's clock pin."""
        master, pins = self.cells[name]
        net = pins.get("CLK")
        while net in self.driver:
            driver, pin = self.driver[net]
            driver_master, driver_pins = self.cells[driver]
            cell = self.library.cells.get(driver_master)
            if cell and cell["gate"]:
                return driver_pins
            if cell and len(cell["inputs"]) == 1:
                net = driver_pins[cell["inputs"][0]]
                continue
            break
        return None

    def clock_enable(self, name, values, mask):
        """The enable of the clock gate, if any, ahead of a flop's clock pin."""
        gate = self.clock_gate(name)
        if gate is None:
            return mask
        return (values[gate["ENA"]] | values[gate["SE"]]) & mask

    def next_values(self, values, flop_values, mask):
        result = {}
        for name, cell in self.flops.items():
            master, pins = self.cells[name]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
            inputs[cell["state"]] = self._state_value(cell, flop_values[name], mask)
            state = self._evaluate(cell["next"], inputs, mask)
            data = state if cell["state"] == "IQ" else (~state & mask)
            enable = self.clock_enable(name, values, mask)
            result[name] = (data & enable) | (flop_values[name] & ~enable & mask)
        return result
