# ============================================================
# chains.py : scan chain lengths and inversions from a netlist
# ============================================================

import os
import re
import sys

CHAINS = {"rdc_chan": 8, "rdc_top": 9}
PARTITION = "rdc_chan"
SCAN_ENABLE = "scan_en"


# ------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------
# Reads the structural Verilog that OpenROAD writes: a net, nothing or a
# concatenation of nets (most significant first) on each pin, and escaped
# names kept with their backslash.
class Module:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}


NET = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
CELL = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+" + NET + r"\s*=\s*" + NET + r"$")
DECLARATIONS = ("input", "output", "inout", "wire")


def connections(text):
    pins = {}
    for pin, value in PIN.findall(text):
        if value.startswith("{"):
            nets = [net.strip() for net in value[1:-1].split(",")]
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
        elif value:
            pins[pin] = value
    return pins


# Statements end with a semicolon at the end of a line
def statements(path):
    with open(path) as source:
        parts = []
        for line in source:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line == "endmodule":
                yield line
                continue
            parts.append(line)
            if line.endswith(";"):
                yield " ".join(parts)[:-1].strip()
                parts = []


def read_netlist(path, modules):
    module = None
    for statement in statements(path):
        if statement.startswith("module "):
            module = Module(statement.split()[1].split("(")[0])
            modules[module.name] = module
        elif statement == "endmodule":
            module = None
        elif module is None or statement.startswith(DECLARATIONS):
            continue
        elif statement.startswith("assign "):
            match = ASSIGN.match(statement)
            if not match:
                sys.exit(f"error: {path}: unreadable statement '{statement[:80]}'")
            target, source_net = match.groups()
            module.aliases.setdefault(source_net, []).append(target)
        else:
            match = CELL.match(statement)
            if not match:
                sys.exit(f"error: {path}: unreadable statement '{statement[:80]}'")
            master, name, pins = match.groups()
            module.cells[name] = (master, connections(pins))
            for pin, net in module.cells[name][1].items():
                module.loads.setdefault(net, []).append((name, pin))
                if pin == "Y":
                    module.drivers[net] = name
    if not modules:
        sys.exit(f"error: no module in {path}")


# ------------------------------------------------------------
# Chain tracer
# ------------------------------------------------------------
# From a net, the chain continues through buffers and inverters to the
# next scan input, partition scan input or scan output port. Exactly one
# such end must be reachable, or the chain is broken or forked.
def plain(name):
    return name.replace("\\", "")


def kind(master):
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("SDFH"):
        return "scan"
    if master == PARTITION:
        return "partition"
    if master.startswith("AND2"):
        return "and"
    return "other"


# True if a net is the scan enable port or a buffered copy of it
def from_enable(module, net):
    for _ in range(64):
        if net == SCAN_ENABLE:
            return True
        driver = module.drivers.get(net)
        if driver is None:
            # an assign names the net as a copy of another
            net = next((source for source, targets in module.aliases.items() if net in targets), None)
            if net is None:
                return False
            continue
        master, connections = module.cells[driver]
        if kind(master) != "buffer":
            return False
        net = connections.get("A")
    return False


def next_stops(module, net, index):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{index}]":
            stops.append(("port", None, current, parity))
        for alias in module.aliases.get(current, []):
            pending.append((alias, parity))
        for name, pin in module.loads.get(current, []):
            master, connections = module.cells[name]
            role = kind(master)
            if role == "buffer" and pin == "A":
                pending.append((connections.get("Y"), parity))
            elif role == "inverter" and pin == "A":
                pending.append((connections.get("Y"), parity ^ 1))
            elif role == "and" and pin == "A" and from_enable(module, connections.get("B")):
                # the top's gate in front of a partition's scan input
                pending.append((connections.get("Y"), parity))
            elif role == "scan" and pin == "SI":
                stops.append(("scan", name, connections.get("QN"), parity))
            elif role == "partition" and pin == f"scan_in[{index}]":
                stops.append(("partition", name, connections.get(f"scan_out[{index}]"), parity))
    return stops


def trace(modules, top, index, cache):
    key = (top, index)
    if key in cache:
        return cache[key]
    module = modules[top]
    flops = []
    parity = 0
    net = f"scan_in[{index}]"
    while True:
        stops = next_stops(module, net, index)
        if len(stops) != 1:
            where = flops[-1] if flops else "scan_in"
            problem = "ends nowhere" if not stops else "forks to " + ", ".join(plain(stop[1] or stop[2]) for stop in stops)
            sys.exit(f"error: {top} chain {index} {problem} after {plain(where)}")
        role, name, output, step = stops[0]
        parity ^= step
        if role == "port":
            break
        if not output:
            sys.exit(f"error: {top} chain {index}: {plain(name)} drives no net")
        if role == "scan":
            # the flop's only output is QN
            flops.append(plain(name))
            parity ^= 1
        else:
            inner, inner_parity = trace(modules, module.cells[name][0], index, cache)
            flops.extend(f"{plain(name)}/{flop}" for flop in inner)
            parity ^= inner_parity
        net = output
        if len(flops) > 100000:
            sys.exit(f"error: {top} chain {index} loops")
    cache[key] = (flops, parity)
    return cache[key]


# ------------------------------------------------------------
# Chain lists of the scan stage
# ------------------------------------------------------------
def read_list(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "chain" or fields[4] != "flops" or len(fields) != 5 + int(fields[3]):
                sys.exit(f"error: {path}: unreadable line '{line[:80]}'")
            chains[int(fields[1])] = [plain(name) for name in fields[5:]]
    return chains


def main():
    top = os.environ["TOP"]
    netlists = os.environ["NETLISTS"].split()
    lists = dict(entry.split("=") for entry in os.environ["CHAIN_LISTS"].split())
    out = os.environ["OUT"]

    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    for name in (top, *[level for level in lists if level != top]):
        if name not in modules:
            sys.exit(f"error: module {name} not found in {' '.join(netlists)}")

    cache = {}
    results = [trace(modules, top, index, cache) for index in range(CHAINS[top])]

    # Each level's own flops must follow the stage's chain list exactly
    partitions = partition_names(modules[top])
    for level, path in lists.items():
        listed = read_list(path)
        for index in range(CHAINS[level]):
            if (level, index) not in cache:
                sys.exit(f"error: {level} chain {index} is listed in {path} but not reached from {top}")
            flops = cache[(level, index)][0]
            if level == top:
                flops = [flop for flop in flops if flop.split("/")[0] not in partitions]
            if flops != listed.get(index):
                sys.exit(f"error: {level} chain {index}: netlist order differs from {path}")

    with open(out, "w") as table:
        for flops, parity in results:
            table.write(f"{len(flops):08x}\n{parity:08x}\n")
    with open(os.path.splitext(out)[0] + ".txt", "w") as summary:
        for index, (flops, parity) in enumerate(results):
            line = f"chain {index} {len(flops)} flops {'inverted' if parity else 'upright'}"
            summary.write(line + "\n")
            print(line)


def partition_names(module):
    return {plain(name) for name, (master, _) in module.cells.items() if master == PARTITION}


if __name__ == "__main__":
    main()
