# ============================================================
# waiter_cap.py : revision B waiter cap as gates on revision A
# ============================================================

import collections
import json
import os
import random
import sys
import time

import equivalence
import match_signals
import netsim

PREFIX = "eco_cap"

# added or moved cells that the specification allows the ECO
CELL_LIMIT = 200
INV = "INVx1_ASAP7_75t_L"
FLOP = "SDFHx1_ASAP7_75t_L"
UNREACHABLE = 10 ** 6


# ------------------------------------------------------------
# Simulation patterns
# ------------------------------------------------------------
def free_inputs(netlist):
    """Names of the free inputs, as netsim draws them."""
    names = set()
    for net, kind in netlist.ports.items():
        if kind == "INPUT":
            names.add(f"port {net}")
    for name, (master, pins) in netlist.cells.items():
        cell = netlist.library.cells.get(master)
        if cell is None or cell["latch"]:
            outputs = cell["outputs"] if cell else netlist.outputs.get(master, [])
            names.update(f"pin {name}/{pin}" for pin in pins if pin in outputs)
    names.update(f"flop {name}" for name in netlist.flops)
    return names


class Patterns:
    """Input words: uniform, biased, then one cluster around each witness.

    The biased half asks for several valid lookups of one address and small
    totals, the corners where the cap bites. A witness joins with copies
    that each flip about one input in 64, so that its neighbourhood is
    matched as well."""

    CLUSTER = 256
    FLIP = 64

    def __init__(self, names, width, seed=1):
        self.names = sorted(names)
        self.width = width
        self.witnesses = []
        half = width // 2
        draw = random.Random(seed)
        self.base = {}
        for name in self.names:
            low = draw.getrandbits(half)
            if "match_valid" in name or "pair_addr" in name:
                high = draw.getrandbits(half) | draw.getrandbits(half)
            elif "view_total" in name:
                high = draw.getrandbits(half) & draw.getrandbits(half)
            else:
                high = draw.getrandbits(half)
            self.base[name] = low | (high << half)

    def add(self, assignment):
        self.witnesses.append({name: value for name, value in assignment.items() if value})

    def words(self):
        words = dict(self.base)
        draw = random.Random(7)
        full = (1 << self.CLUSTER) - 1
        for index, witness in enumerate(self.witnesses):
            shift = self.width + index * self.CLUSTER
            for name in self.names:
                flips = full - 1
                for _ in range(self.FLIP.bit_length() - 1):
                    flips &= draw.getrandbits(self.CLUSTER)
                words[name] |= ((full if witness.get(name) else 0) ^ flips) << shift
        return words, self.width + len(self.witnesses) * self.CLUSTER


# ------------------------------------------------------------
# Patch by rectification against revision B
# ------------------------------------------------------------
class Patch:
    """Cells and moved loads that turn revision A into revision B.

    Each net of revision A is paired with the nets of revision B that have
    its function with the cap at zero. Going through revision A in
    topological order, a net whose value from its (already patched) inputs
    differs from the only revision B value paired with it is driven anew.
    The new driver is a net already carrying that value, or a copy of the
    revision B cell behind it, built the same way from its inputs."""

    def __init__(self, revision_a, revision_b, words, width, cap_flops):
        self.a = revision_a
        self.b = revision_b
        self.cap_flops = cap_flops
        zero = {name: 0 for name in cap_flops}
        self.values_a, _, self.mask = revision_a.simulate(width, 0, free=words)
        self.values_b, self.flops_b, _ = revision_b.simulate(width, 0, free=words)
        values_zero, _, _ = revision_b.simulate(width, 0, zero, free=words)
        self.cells = []
        self.moves = []
        self.count = 0

        # revision B nets by value, with the cap at zero and free
        self.paired = collections.defaultdict(list)
        for net, value in values_zero.items():
            self.paired[value].append((net, False))
            self.paired[~value & self.mask].append((net, True))
        self.drivers = collections.defaultdict(list)
        for net, value in self.values_b.items():
            if net in revision_b.driver:
                cell = revision_b.library.cells.get(revision_b.cells[revision_b.driver[net][0]][0])
                if cell and not (cell["state"] or cell["gate"] or cell["latch"]):
                    self.drivers[value].append(net)

    # ------------------------------------------------------------
    # Nets to drive anew
    # ------------------------------------------------------------
    def _targets(self, value):
        return {(self.values_b[net] ^ (self.mask if inverted else 0)) & self.mask
                for net, inverted in self.paired.get(value, [])}

    def plan(self):
        netlist, mask = self.a, self.mask
        seen = {net: self.values_a.get(net, 0) for net in netlist.sources | set(netlist.held)}
        self.position = {}
        carried = {}
        renew = {}

        def choose(net, value, position):
            self.position[net] = position
            targets = self._targets(self.values_a[net])
            if len(targets) == 1 and value not in targets:
                renew[net] = targets.pop()
            return renew.get(net, value)

        self._propagate(seen, carried, choose)

        # a net whose every load is renewed as well keeps its driver
        needed = {}
        for net in sorted(renew, key=lambda item: -self.position[item]):
            keep = netlist.ports.get(net) == "OUTPUT"
            for cell_name, pin in netlist.loads.get(net, []):
                master, pins = netlist.cells[cell_name]
                cell = netlist.library.cells.get(master)
                if cell is None or cell["state"] or cell["gate"] or cell["latch"]:
                    keep = True
                    break
                if any(pins.get(out) is not None and pins.get(out) not in needed for out in cell["outputs"]):
                    keep = True
                    break
            if keep:
                needed[net] = renew[net]
        if len(needed) < len(renew):
            self._propagate(seen, carried, lambda net, value, position: needed.get(net, value))
        self.seen, self.carried, self.renew = seen, carried, needed

    def _propagate(self, seen, carried, choose):
        """Revision A's cells in order, each net taking the value chosen from
        what its patched inputs give."""
        netlist, mask = self.a, self.mask
        for position, name in enumerate(netlist._order):
            master, pins = netlist.cells[name]
            cell = netlist.library.cells[master]
            inputs = {pin: seen.get(pins.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None or net in netlist.held:
                    continue
                carried[net] = netlist._evaluate(function, inputs, mask)
                seen[net] = choose(net, carried[net], position)

    def sinks(self):
        """Flop, clock gate and macro inputs and output ports still wrong."""
        a, b = self.a, self.b
        wrong = []
        for name, (master, pins) in a.cells.items():
            cell = a.library.cells.get(master)
            if cell is not None and not (cell["state"] or cell["gate"]):
                continue
            outputs = cell["outputs"] if cell else a.outputs.get(master, [])
            reference = b.cells[name][1]
            for pin, net in pins.items():
                if pin in outputs or pin in ("CLK", "GCLK"):
                    continue
                wanted = self.values_b.get(reference.get(pin), 0)
                if self.seen.get(net, 0) != wanted:
                    wrong.append((name, pin, net, wanted))
        for net, kind in a.ports.items():
            if kind == "OUTPUT" and self.seen.get(net, 0) != self.values_b.get(net, 0):
                raise RuntimeError(f"output port {net} differs")
        return wrong

    # ------------------------------------------------------------
    # New drivers
    # ------------------------------------------------------------
    def build(self, clock, scan_enable):
        self.available = collections.defaultdict(list)
        self.level = {}
        self.cost_memo = {}
        for net, value in self.seen.items():
            self.available[self.carried[net] if net in self.renew else value].append((self.position.get(net, -1), net))

        # CTRL[11:8] flops on the clock leaf of merge_en
        flops = []
        for bit, name in enumerate(self.cap_flops):
            data_n = f"{PREFIX}_cap_n{bit}"
            self.available[~self.flops_b[name] & self.mask].append((-1, data_n))
            flops.append([name, FLOP, {"CLK": clock, "SE": scan_enable, "QN": data_n}])

        for net in sorted(self.renew, key=lambda item: self.position[item]):
            new = self.realize(self.renew[net], self.position[net])
            for cell_name, pin in self.a.loads.get(net, []):
                self.moves.append((cell_name, pin, net, new))
        for cell_name, pin, net, wanted in self.sinks():
            self.moves.append((cell_name, pin, net, self.realize(wanted, float("inf"))))
        for name, master, pins in flops:
            pins["D"] = self.realize(self.values_b[self.b.cells[name][1]["D"]], float("inf"))
            self.cells.append((name, master, pins))

    def _found(self, value, limit):
        best = None
        for position, net in self.available.get(value, []):
            if position < limit and (best is None or position < best[0]):
                best = (position, net)
        return best

    def _options(self, value):
        for inverted in (False, True):
            wanted = (~value & self.mask) if inverted else value
            for net in self.drivers.get(wanted, [])[:6]:
                yield inverted, net

    def _inputs(self, net):
        cell_name, pin = self.b.driver[net]
        master, pins = self.b.cells[cell_name]
        library_cell = self.b.library.cells[master]
        return master, pin, [(input_pin, pins[input_pin]) for input_pin in library_cell["inputs"] if input_pin in pins]

    def cost(self, value, limit):
        """New cells needed for a net with the value, ahead of position limit."""
        if self._found(value, limit):
            return 0
        if self._found(~value & self.mask, limit):
            return 1
        key = (value, limit)
        if key not in self.cost_memo:
            self.cost_memo[key] = UNREACHABLE
            best = UNREACHABLE
            for inverted, net in self._options(value):
                total = 1 + inverted
                for input_pin, input_net in self._inputs(net)[2]:
                    total += self.cost(self.values_b[input_net], limit)
                    if total >= best:
                        break
                best = min(best, total)
            self.cost_memo[key] = best
        return self.cost_memo[key]

    def realize(self, value, limit):
        found = self._found(value, limit)
        if found:
            return found[1]
        found = self._found(~value & self.mask, limit)
        if found:
            return self.cell(INV, {"A": found[1]}, "Y", value, found[0])
        if self.cost(value, limit) >= UNREACHABLE:
            raise RuntimeError("no revision B logic for a renewed net")
        choices = []
        for inverted, net in self._options(value):
            total = 1 + inverted + sum(self.cost(self.values_b[input_net], limit) for _, input_net in self._inputs(net)[2])
            choices.append((total, inverted, net))
        total, inverted, net = min(choices, key=lambda choice: choice[0])
        master, output, inputs = self._inputs(net)
        pins, level = {}, -1
        for input_pin, input_net in inputs:
            pins[input_pin] = self.realize(self.values_b[input_net], limit)
            level = max(level, self.level.get(pins[input_pin], self.position.get(pins[input_pin], -1)))
        new = self.cell(master, pins, output, self.values_b[net], level)
        if inverted:
            new = self.cell(INV, {"A": new}, "Y", value, level)
        return new

    def cell(self, master, inputs, output, value, level):
        self.count += 1
        net = f"{PREFIX}_n{self.count}"
        pins = dict(inputs)
        pins[output] = net
        self.cells.append((f"{PREFIX}_g{self.count}", master, pins))
        self.available[value].append((level, net))
        self.level[net] = level
        return net


# ------------------------------------------------------------
# Edits on a netlist held as JSON
# ------------------------------------------------------------
def apply_to_json(data, patch):
    cells = {name: [name, master, dict(pins)] for name, master, pins in data["cells"]}
    for name, master, pins in patch.cells:
        cells[name] = [name, master, dict(pins)]
    for instance, pin, old, new in patch.moves:
        cells[instance][2][pin] = new
    return {"top": data["top"], "cells": list(cells.values()), "ports": data["ports"],
            "outputs": data.get("outputs", {})}


def compare(netlist, reference, width, seed, override=None):
    """Flops, macro inputs and output ports that differ, over random cycles."""
    values, flop_values, mask = netlist.simulate(width, seed, override)
    reference_values, reference_flops, _ = reference.simulate(width, seed, override)
    next_values = netlist.next_values(values, flop_values, mask)
    reference_next = reference.next_values(reference_values, reference_flops, mask)
    differ = []
    for name in sorted(set(reference_next) | set(next_values)):
        if name not in next_values or name not in reference_next:
            differ.append((name, "missing"))
        elif next_values[name] != reference_next[name]:
            differ.append((name, bin(next_values[name] ^ reference_next[name]).count("1")))
    for name, (master, pins) in sorted(reference.cells.items()):
        if master in reference.library.cells:
            continue
        outputs = reference.outputs.get(master, [])
        ours = netlist.cells.get(name, (None, {}))[1]
        for pin, net in pins.items():
            if pin not in outputs and values.get(ours.get(pin)) != reference_values.get(net):
                differ.append((f"{name}/{pin}", "macro"))
    for net, kind in sorted(reference.ports.items()):
        if kind == "OUTPUT" and values.get(net) != reference_values.get(net):
            differ.append((net, "port"))
    return differ


def failing_cycles(netlist, reference, width, seed, names):
    """Input values of each cycle in which some flop differs."""
    values, flop_values, mask = netlist.simulate(width, seed)
    reference_values, reference_flops, _ = reference.simulate(width, seed)
    ours = netlist.next_values(values, flop_values, mask)
    theirs = reference.next_values(reference_values, reference_flops, mask)
    differ = 0
    for name in theirs:
        if name in ours:
            differ |= ours[name] ^ theirs[name]
    cycles = [cycle for cycle in range(width) if differ >> cycle & 1]
    words = {name: random.Random(f"{seed}/{name}").getrandbits(width) for name in names}
    return [{name: word >> cycle & 1 for name, word in words.items()} for cycle in cycles[:4]]


# ------------------------------------------------------------
# Rehearsal on the synthesized netlists
# ------------------------------------------------------------
# The cap is added to revision A's synthesized netlist, and every register,
# macro input and output is compared with revision B's synthesized netlist,
# over random cycles and by an equivalence proof with the registers paired
# by name. A witness of either check joins the patterns and the patch is
# built again. The witnesses are kept beside the report, so that a later
# run starts from them.
def rehearse(library_dir, netlist_a, netlist_b, report, width=2048, seeds=(11, 12, 13, 14, 15, 16),
             pattern_width=65536, rounds=80):
    library = netsim.Library(library_dir)
    revision_a = netsim.Netlist(netlist_a, library, held={"scan_en": 0})
    revision_b = netsim.Netlist(netlist_b, library, held={"scan_en": 0})
    cap_flops = sorted(name for name in revision_b.flops if "waiter_cap" in name)
    zero = {name: 0 for name in cap_flops}
    lines = []

    # with the cap at zero the two revisions must agree unpatched, and with
    # the cap free they must not
    baseline = sum(len([item for item in compare(revision_a, revision_b, width, seed, zero) if item[0] not in zero])
                   for seed in seeds)
    miter = equivalence.Miter(revision_a, revision_b, {f"flop {name}": 0 for name in cap_flops})
    baseline_proof = miter.differ()
    control = equivalence.Miter(revision_a, revision_b).witness()
    lines.append(f"cap at zero      {baseline} points differ over {len(seeds)} seeds, "
                 f"{len(baseline_proof)} by proof (revision A unpatched)")
    lines.append(f"cap free         revision A unpatched {'differs' if control else 'agrees, so the proof is broken'}")
    failed = baseline + len(baseline_proof) + (0 if control else 1)

    # patch, check, add witnesses
    names = free_inputs(revision_a) | free_inputs(revision_b)
    patterns = Patterns(names, pattern_width)
    stored = report + ".witnesses.json"
    if os.path.exists(stored):
        with open(stored) as handle:
            for witness in json.load(handle):
                patterns.add(witness)
    with open(netlist_a) as handle:
        data = json.load(handle)
    clock = revision_a.cells[match_signals.Registers(revision_a.flops).flop("merge_en")][1]["CLK"]
    patched_path = report + ".netlist.json"
    for round_index in range(rounds):
        start = time.time()
        words, total_width = patterns.words()
        patch = Patch(revision_a, revision_b, words, total_width, cap_flops)
        patch.plan()
        patch.build(clock, "scan_en")
        with open(patched_path, "w") as handle:
            json.dump(apply_to_json(data, patch), handle)
        revision_e = netsim.Netlist(patched_path, library, held={"scan_en": 0})
        witnesses = []
        for seed in seeds:
            witnesses += failing_cycles(revision_e, revision_b, width, seed, names)[:1]
        if not witnesses:
            witnesses = equivalence.Miter(revision_e, revision_b).witnesses(4)
        print(f"round {round_index}: {len(patch.cells)} cells, {len(patch.renew)} nets renewed, "
              f"{len(witnesses)} witnesses, {time.time() - start:.0f} s", flush=True)
        if not witnesses:
            break
        for witness in witnesses:
            patterns.add(witness)
        with open(stored, "w") as handle:
            json.dump(patterns.witnesses, handle)

    # final checks
    lines.append(f"cells added      {len(patch.cells)}")
    lines.append(f"loads moved      {len(patch.moves)}")
    lines.append(f"nets renewed     {len(patch.renew)}")
    lines.append(f"witnesses        {len(patterns.witnesses)} ({round_index + 1} rounds)")
    for seed in seeds:
        differ = compare(revision_e, revision_b, width, seed)
        failed += len(differ)
        lines.append(f"seed {seed:<4d}        {len(differ)} registers, macro inputs or outputs differ in {width} cycles")
        for name, count in differ[:20]:
            lines.append(f"    {name}  {count}")
    miter = equivalence.Miter(revision_e, revision_b)
    differ = miter.differ()
    failed += len(differ) + len(miter.missing)
    lines.append(f"proof            {len(differ)} registers, macro inputs or outputs differ, "
                 f"{len(miter.points)} compared, {len(miter.missing)} unpaired")
    for name in sorted(differ)[:20]:
        lines.append(f"    {name}")
    if len(patch.cells) > CELL_LIMIT:
        failed += 1
    lines.append(f"size             {len(patch.cells)} cells added, at most {CELL_LIMIT} allowed")
    lines.append("result           " + ("FAIL" if failed else "PASS"))
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(rehearse(*sys.argv[1:5]))
