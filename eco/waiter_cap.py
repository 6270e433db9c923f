# ============================================================
# waiter_cap.py : revision B waiter cap as gates on revision A
# ============================================================

import itertools
import json

import match_signals

NUM_PORTS = match_signals.NUM_PORTS
PREFIX = "eco_cap"

INV = "INVx1_ASAP7_75t_L"
FLOP = "SDFHx1_ASAP7_75t_L"


class Patch:
    """The cap's cells and the loads that move onto them.

    Every input of the cap is found by its function: the simulated value
    of each net of revision A is compared with the RTL's term, so that the
    ECO does not depend on the names that synthesis gave to the loop."""

    def __init__(self, netlist, values, flop_values, mask, flop_names):
        self.netlist = netlist
        self.values = values
        self.mask = mask
        self.flop_names = flop_names
        self.cells = []
        self.moves = []
        self.count = 0
        self.inverted = {}
        self.by_value = {}
        for net, value in values.items():
            if net in netlist.driver or netlist.ports.get(net) == "INPUT":
                self.by_value.setdefault(value, []).append(net)
        registers = match_signals.Registers(netlist.flops)
        self.registers = registers
        self.flop_values = flop_values
        self.terms = match_signals.loop_terms(registers, flop_values, mask)

    # ------------------------------------------------------------
    # Cells and nets
    # ------------------------------------------------------------
    def net(self):
        self.count += 1
        return f"{PREFIX}_n{self.count}"

    def cell(self, master, inputs, outputs=("Y",), name=None):
        self.count += 1
        name = name or f"{PREFIX}_g{self.count}"
        pins = dict(inputs)
        created = []
        for pin in outputs:
            pins[pin] = self.net()
            created.append(pins[pin])
        self.cells.append((name, master, pins))
        return created[0] if len(created) == 1 else created

    # ------------------------------------------------------------
    # Nets of revision A by function
    # ------------------------------------------------------------
    def carriers(self, value):
        true = sorted(self.by_value.get(value, []), key=self._load_count)
        false = sorted(self.by_value.get(~value & self.mask, []), key=self._load_count)
        return true, false

    def _load_count(self, net):
        return len(self.netlist.loads.get(net, []))

    def source(self, value, polarity=True, what="net"):
        """A net with the value (or its complement), inverted here if need be."""
        if value in (0, self.mask):
            raise RuntimeError(f"{what}: constant in simulation, too few cycles")
        true, false = self.carriers(value)
        wanted, other = (true, false) if polarity else (false, true)
        if wanted:
            return wanted[0]
        if not other:
            raise RuntimeError(f"{what}: no net carries it")
        key = (other[0], polarity)
        if key not in self.inverted:
            self.inverted[key] = self.cell(INV, {"A": other[0]})
        return self.inverted[key]

    def replace(self, value, new_true, what):
        """Moves every load of a net that carries the value onto new_true.

        Loads inside the fan-in of the cap's own inputs stay, since those
        inputs are terms of revision A."""
        true, false = self.carriers(value)
        if not true and not false:
            raise RuntimeError(f"{what}: no net carries it")
        protected = self.protected_cells()
        new_false = None
        for nets, new in ((true, new_true), (false, None)):
            for net in nets:
                for load in self.netlist.loads.get(net, []):
                    if load[0].startswith(PREFIX) or load[0] in protected:
                        continue
                    if new is None:
                        if new_false is None:
                            new_false = self.cell(INV, {"A": new_true})
                        new = new_false
                    self.moves.append((load[0], load[1], net, new))
        return len(true) + len(false)

    def protected_cells(self):
        inputs = set()
        for name, master, pins in self.cells:
            for pin, net in pins.items():
                if not net.startswith(PREFIX):
                    inputs.add(net)
        key = frozenset(inputs)
        if getattr(self, "_protected_key", None) == key:
            return self._protected
        cone = set()
        stack = list(inputs)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.netlist.driver:
                continue
            seen.add(net)
            cell, pin = self.netlist.driver[net]
            if cell in self.netlist.flops or cell in cone:
                continue
            cone.add(cell)
            master, pins = self.netlist.cells[cell]
            library_cell = self.netlist.library.cells.get(master)
            if library_cell is None:
                continue
            stack.extend(pins[input_pin] for input_pin in library_cell["inputs"] if input_pin in pins)
        self._protected_key = key
        self._protected = cone
        return cone

    # ------------------------------------------------------------
    # The cap
    # ------------------------------------------------------------
    def build(self, clock_flop, scan_enable):
        terms = self.terms
        mask = self.mask

        # CTRL[11:8] register
        reset_n = self.source(self.flop_values[self.registers.index[("reset_n", None)]], True, "reset_n")
        valid = self.source(self.values["cfg_valid"], True, "cfg_valid")
        write = self.source(self.values["cfg_write"], True, "cfg_write")
        address = [self.source(self.values[f"cfg_addr[{bit}]"], True, f"cfg_addr[{bit}]") for bit in range(6)]
        address_low = self.cell("NOR3x1_ASAP7_75t_L", {"A": address[0], "B": address[1], "C": address[2]})
        address_high = self.cell("NOR3x1_ASAP7_75t_L", {"A": address[3], "B": address[4], "C": address[5]})
        ctrl = self.cell("AND2x2_ASAP7_75t_L", {"A": address_low, "B": address_high})
        load = self.cell("AND4x1_ASAP7_75t_L", {"A": reset_n, "B": valid, "C": write, "D": ctrl})
        no_write = self.cell("NAND3x1_ASAP7_75t_L", {"A": valid, "B": write, "C": ctrl})
        hold = self.cell("AND2x2_ASAP7_75t_L", {"A": reset_n, "B": no_write})
        read_ctrl = self.cell("AND2x2_ASAP7_75t_L", {"A": reset_n, "B": ctrl})

        clock_net = self.netlist.cells[clock_flop][1]["CLK"]
        cap_n, cap = [], []
        flops = []
        for bit in range(4):
            name = self.flop_names[bit]
            qn = self.net()
            cap_n.append(qn)
            flops.append(name)
            self.cells.append((name, FLOP, {"CLK": clock_net, "SE": scan_enable, "QN": qn}))
        for bit in range(4):
            cap.append(self.cell(INV, {"A": cap_n[bit]}))
        for bit in range(4):
            data = self.source(self.values[f"cfg_wdata[{8 + bit}]"], True, f"cfg_wdata[{8 + bit}]")
            next_value = self.cell("AO22x1_ASAP7_75t_L", {"A1": load, "A2": data, "B1": hold, "B2": cap[bit]})
            for index, (name, master, pins) in enumerate(self.cells):
                if name == flops[bit]:
                    pins["D"] = next_value

        # read data of CTRL[11:8]
        for bit in range(4):
            register = self.registers.flop("cfg_rdata", 8 + bit)
            master, pins = self.netlist.cells[register]
            old = pins["D"]
            new = self.cell("AO21x1_ASAP7_75t_L", {"A1": read_ctrl, "A2": cap[bit], "B": old})
            self.moves.append((register, "D", old, new))

        # cap decodes
        cap_one = self.cell("AND4x1_ASAP7_75t_L", {"A": cap[0], "B": cap_n[1], "C": cap_n[2], "D": cap_n[3]})
        low_odd = self.cell("XOR2x2_ASAP7_75t_L", {"A": cap[0], "B": cap[1]})
        low_any = self.cell("OR2x2_ASAP7_75t_L", {"A": cap[0], "B": cap[1]})
        cap_one_two = self.cell("AND3x1_ASAP7_75t_L", {"A": cap_n[2], "B": cap_n[3], "C": low_odd})
        cap_one_three = self.cell("AND3x1_ASAP7_75t_L", {"A": cap_n[2], "B": cap_n[3], "C": low_any})

        self.cap_open, self.cap_full, self.cap_turn = {}, {}, {}
        self.pending_replace = []

        # open entry, one lookup at a time
        # position = view_total + rank wraps at 32, as in the RTL. Against
        # the cap, position < cap when p[4] is low and p[3:0] + ~cap + 1
        # has no carry out, and position <= cap when p[3:0] + ~cap has none.
        cap_set = self.cell("OR4x1_ASAP7_75t_L", {"A": cap[0], "B": cap[1], "C": cap[2], "D": cap[3]})
        for q in range(NUM_PORTS):
            others = [r for r in range(NUM_PORTS) if r != q]
            earlier = [self.source(terms["earlier_same"][q][r], True, f"earlier_same[{q}][{r}]") for r in others]
            total = [self.flop_values[self.registers.flop("view_total", q * 5 + bit)] for bit in range(5)]
            total_n = [self.source(~value & mask, True, f"~view_total[{q}][{bit}]") for bit, value in enumerate(total)]
            total_p = {bit: self.source(total[bit], True, f"view_total[{q}][{bit}]") for bit in (2, 3)}

            rank_0_n, rank_1_n = self.cell("FAx1_ASAP7_75t_L", {"A": earlier[0], "B": earlier[1], "CI": earlier[2]},
                                           ("SN", "CON"))
            position = [self.cell("XOR2x2_ASAP7_75t_L", {"A": total_n[0], "B": rank_0_n})]
            carry_1_n = self.cell("OR2x2_ASAP7_75t_L", {"A": total_n[0], "B": rank_0_n})
            bit_1, carry = self.cell("FAx1_ASAP7_75t_L", {"A": total_n[1], "B": rank_1_n, "CI": carry_1_n},
                                     ("SN", "CON"))
            position.append(bit_1)
            for bit in (2, 3):
                position.append(self.cell("XNOR2x2_ASAP7_75t_L", {"A": total_n[bit], "B": carry}))
                carry = self.cell("AND2x2_ASAP7_75t_L", {"A": total_p[bit], "B": carry})
            position.append(self.cell("XNOR2x2_ASAP7_75t_L", {"A": total_n[4], "B": carry}))

            carry_less = self.cell("OR2x2_ASAP7_75t_L", {"A": position[0], "B": cap_n[0]})
            carry_equal = self.cell("AND2x2_ASAP7_75t_L", {"A": position[0], "B": cap_n[0]})
            for bit in (1, 2, 3):
                carry_less = self.cell("MAJx2_ASAP7_75t_L", {"A": position[bit], "B": cap_n[bit], "C": carry_less})
                carry_equal = self.cell("MAJx2_ASAP7_75t_L", {"A": position[bit], "B": cap_n[bit], "C": carry_equal})
            cap_open = self.cell("OAI21x1_ASAP7_75t_L", {"A1": position[4], "A2": carry_less, "B": cap_set})
            cap_full = self.cell("OA21x2_ASAP7_75t_L", {"A1": position[4], "A2": carry_less, "B": cap_set})
            rank_any = self.cell("NAND2x1_ASAP7_75t_L", {"A": rank_0_n, "B": rank_1_n})
            over = self.cell("OR2x2_ASAP7_75t_L", {"A": position[4], "B": carry_equal})
            cap_turn = self.cell("NAND3x1_ASAP7_75t_L", {"A": cap_set, "B": rank_any, "C": over})

            self.cap_open[q] = cap_open
            self.cap_full[q] = cap_full
            self.cap_turn[q] = cap_turn

        # new entry, one pair at a time
        # ~below = cap == 1 | cap in 1..2 & one joined | cap in 1..3 & two joined
        for q in range(NUM_PORTS):
            for a in range(NUM_PORTS):
                if a == q:
                    continue
                others = [r for r in range(NUM_PORTS) if r not in (q, a)]
                pins = []
                for r in others:
                    pins.append(self.source(terms["earlier_same"][q][r], True, f"earlier_same[{q}][{r}]"))
                    pins.append(self.source(terms["ahead"][r][a], True, f"ahead[{r}][{a}]"))
                one = self.cell("AO22x1_ASAP7_75t_L", {"A1": pins[0], "A2": pins[1], "B1": pins[2], "B2": pins[3]})
                two = self.cell("AND4x1_ASAP7_75t_L", {"A": pins[0], "B": pins[1], "C": pins[2], "D": pins[3]})
                below = self.cell("AOI221x1_ASAP7_75t_L", {"A1": cap_one_two, "A2": one, "B1": cap_one_three,
                                                           "B2": two, "C": cap_one})
                path = self.source(terms["new_path"][q][a], True, f"new_path[{q}][{a}]")
                path_b = self.cell("AND2x2_ASAP7_75t_L", {"A": path, "B": below})
                self.pending_replace.append((terms["new_path"][q][a], path_b, f"new_path[{q}][{a}]"))

        # loads move last, so that the cap's own inputs stay where they are
        families = self.open_entry_families()
        carriers = 0
        for value, new, what in self.pending_replace:
            carriers += self.replace(value, new, what)
        return flops, carriers, families

    # ------------------------------------------------------------
    # Open entry: every product of the loop's terms
    # ------------------------------------------------------------
    # Synthesis merges hit_open and want_new into their loads, so the nets
    # that carry them are not their only uses. Lookup q's outcome is
    # valid[q] and the open test (open_ok[q] or its complement) and the
    # clear test of each earlier lookup r (clear[q][r] = ~earlier_same[q][r]
    # | open_ok[r]). Revision B is revision A with open_ok[q] replaced by
    # open_ok[q] & cap_open[q] where it meets valid[q] or a clear test of
    # q, and every clear test of q gated by cap_turn[q]. Each net that
    # carries such a product is rebuilt that way. A bare open_ok[q] also
    # feeds the clear tests of later lookups, so it keeps its value.
    def open_entry_families(self):
        terms = self.terms
        mask = self.mask
        count = 0
        for q in range(NUM_PORTS):
            others = [r for r in range(NUM_PORTS) if r != q]
            open_ok = terms["open_ok"][q]
            clear = {r: (~terms["earlier_same"][q][r] | terms["open_ok"][r]) & mask for r in others}
            leads = [("valid", terms["valid"][q], None)]
            leads += [(f"earlier_same[{later}][{q}]", terms["earlier_same"][later][q], later) for later in others]
            leads.append(("", mask, None))
            for lead_name, lead, later in leads:
                for test in ("open", "closed", ""):
                    for size in range(len(others) + 1):
                        for subset in itertools.combinations(others, size):
                            if not lead_name and not subset:
                                continue
                            if not test and not subset:
                                continue
                            # earlier_same[later][q] & ~open_ok[q] is the
                            # complement of a clear test of the later lookup
                            if later is not None and test == "closed" and not subset:
                                continue
                            value = lead
                            if test == "open":
                                value &= open_ok
                            elif test == "closed":
                                value &= ~open_ok & mask
                            for r in subset:
                                value &= clear[r]
                            if value in (0, mask):
                                continue
                            true, false = self.carriers(value)
                            if not true and not false:
                                continue
                            new = self.family_net(q, value, lead_name, lead, test, subset, clear)
                            self.pending_replace.append((value, new, f"{lead_name}&{test}&{subset}[{q}]"))
                            count += 1
        return count

    def family_net(self, q, value, lead_name, lead, test, subset, clear):
        current = self.source(value, True, f"family of lookup {q}")
        if test == "open":
            return self.cell("AND2x2_ASAP7_75t_L", {"A": current, "B": self.cap_open[q]})
        if test == "closed":
            # closed or over the cap
            parts = [self.source(self.terms["open_ok"][q], True, f"open_ok[{q}]")]
            if lead_name:
                parts.append(self.source(lead, True, lead_name))
            parts += [self.clear_net(q, r, clear[r]) for r in subset]
            parts.append(self.cap_full[q])
            over = self.and_tree(parts)
            current = self.cell("OR2x2_ASAP7_75t_L", {"A": current, "B": over})
        return self.cell("AND2x2_ASAP7_75t_L", {"A": current, "B": self.cap_turn[q]}) if subset else current

    def clear_net(self, q, r, value):
        key = ("clear", q, r)
        if key not in self.inverted:
            earlier_n = self.source(~self.terms["earlier_same"][q][r] & self.mask, True, f"~earlier_same[{q}][{r}]")
            open_r = self.source(self.terms["open_ok"][r], True, f"open_ok[{r}]")
            self.inverted[key] = self.cell("OR2x2_ASAP7_75t_L", {"A": earlier_n, "B": open_r})
        return self.inverted[key]

    def and_tree(self, nets):
        while len(nets) > 1:
            group, nets = nets[:4], nets[4:]
            master = {2: "AND2x2_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L", 4: "AND4x1_ASAP7_75t_L"}[len(group)]
            pins = dict(zip("ABCD", group))
            nets.append(self.cell(master, pins))
        return nets[0]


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
    """Flops and output ports whose next values differ, over random cycles."""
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
    for net, kind in sorted(reference.ports.items()):
        if kind == "OUTPUT" and values.get(net) != reference_values.get(net):
            differ.append((net, "port"))
    return differ


# ------------------------------------------------------------
# Rehearsal on the synthesized netlists
# ------------------------------------------------------------
# The cap is added to revision A's synthesized netlist and every register
# and output is compared with revision B's synthesized netlist over random
# cycles (random register states, ports and memory outputs).
def rehearse(library_dir, netlist_a, netlist_b, report, width=2048, seeds=(11, 12, 13)):
    import netsim
    library = netsim.Library(library_dir)
    revision_a = netsim.Netlist(netlist_a, library, held={"scan_en": 0})
    revision_b = netsim.Netlist(netlist_b, library, held={"scan_en": 0})
    flop_names = sorted(name for name in revision_b.flops if "waiter_cap" in name)

    # with the cap held at zero, the two revisions must agree unpatched
    zero = {name: 0 for name in flop_names}
    baseline = [item for item in compare(revision_a, revision_b, width, seeds[0], zero) if item[0] not in zero]

    values, flop_values, mask = revision_a.simulate(131072, 3)
    patch = Patch(revision_a, values, flop_values, mask, flop_names)
    flops, carriers, families = patch.build(patch.registers.flop("merge_en"), "scan_en")
    with open(netlist_a) as handle:
        patched = apply_to_json(json.load(handle), patch)
    patched_path = report + ".netlist.json"
    with open(patched_path, "w") as handle:
        json.dump(patched, handle)
    revision_e = netsim.Netlist(patched_path, library, held={"scan_en": 0})
    lines = [f"cells added      {len(patch.cells)}",
             f"loads moved      {len(patch.moves)}",
             f"nets rebuilt     {carriers} ({families} products of the open-entry terms)"]
    lines.append(f"cap at zero      {len(baseline)} registers or outputs differ, revision A unpatched")
    failed = len(baseline)
    for seed in seeds:
        differ = [item for item in compare(revision_e, revision_b, width, seed) if item[0] not in flops]
        failed += len(differ)
        lines.append(f"seed {seed:<4d}        {len(differ)} registers or outputs differ in {width} cycles")
        for name, count in differ[:20]:
            lines.append(f"    {name}  {count}")
    lines.append("result           " + ("FAIL" if failed else "PASS"))
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    import sys
    sys.exit(rehearse(*sys.argv[1:5]))
