#!/usr/bin/env python3
# ============================================================
# rdc_model.py : reference model of the read combiner
# ============================================================

import argparse
import sys
from dataclasses import dataclass, field

# ------------------------------------------------------------
# Sizes
# ------------------------------------------------------------
PORTS = 4
GROUPS = 4
WAYS = 4
SLOTS = 4
ADDR_W = 36
QUEUE_SRAM = 32
WRITE_BUFFER = 4

CTRL_RESET = 0x3
BGMAP_RESET = 0x05040302

WORD_CTRL = 0x00
WORD_BGMAP = 0x01
WORD_PEAK = 0x02
WORD_VALID = 0x03

HELD = "held"
HIT = "hit"
ALLOC = "alloc"


# ------------------------------------------------------------
# Address functions
# ------------------------------------------------------------
def address_bit(addr, position):
    if position >= ADDR_W:
        return 0
    return (addr >> position) & 1


def set_index(addr, set_w):
    folded = 0
    upper = addr >> 2
    for index in range(0, ADDR_W - 2, set_w):
        folded ^= (upper >> index) & ((1 << set_w) - 1)
    return folded


def bank_group(addr, bgmap):
    return address_bit(addr, bgmap & 0x3F) | (address_bit(addr, (bgmap >> 8) & 0x3F) << 1)


def bank(addr, bgmap):
    return address_bit(addr, (bgmap >> 16) & 0x3F) | (address_bit(addr, (bgmap >> 24) & 0x3F) << 1)


def parity(value):
    return bin(value).count("1") & 1


def channel(addr, hash0=0, hash1=0):
    upper = addr >> 2
    fold = parity(upper & hash0) | (parity(upper & hash1) << 1)
    return (addr & 3) ^ fold


def covers(wide, narrow):
    return (wide | narrow) == wide


# ------------------------------------------------------------
# Table state
# ------------------------------------------------------------
@dataclass
class Lookup:
    port: int
    addr: int
    mask: int
    tag: int
    set: int = 0
    group: int = 0
    bank: int = 0


@dataclass
class Entry:
    valid: bool = False
    open: bool = False
    issued: bool = False
    addr: int = 0
    mask: int = 0
    count: list = field(default_factory=lambda: [0] * PORTS)
    total: int = 0
    records: list = field(default_factory=lambda: [[None] * SLOTS for _ in range(PORTS)])


@dataclass
class Burst:
    addr: int
    mask: int
    entry: int
    bank: int
    group: int

    def word(self):
        return self.addr | (self.mask << 36) | (self.entry << 38) | (self.bank << 44)


@dataclass
class ListRead:
    entry: int
    mask: int
    count: list
    records: list


@dataclass
class Outcome:
    kind: str
    entry: int = -1
    slot: int = 0
    position: int = 0


# ------------------------------------------------------------
# Match, merge and allocate for one loop cycle
# ------------------------------------------------------------
class Table:
    def __init__(self, entries=64):
        self.size = entries
        self.sets = entries // WAYS
        self.set_w = (self.sets - 1).bit_length()
        self.entries = [Entry() for _ in range(entries)]
        self.pri = 0

    def find_open(self, set_number, addr):
        for way in range(WAYS):
            entry = self.entries[set_number * WAYS + way]
            if entry.valid and entry.open and entry.addr == addr:
                return set_number * WAYS + way
        return None

    def evaluate(self, slots, room, merge_en, combine_en, cap=0):
        room_left = list(room)
        allocated = set()
        held_addrs = set()
        outcomes = [None] * PORTS
        allocs = [[] for _ in range(GROUPS)]
        peak = 0

        # lookups one at a time from the priority port
        for rank in range(PORTS):
            port = (self.pri + rank) % PORTS
            lookup = slots[port]
            if lookup is None:
                continue
            if lookup.addr in held_addrs:
                outcomes[port] = Outcome(HELD)
                continue

            index = self.find_open(lookup.set, lookup.addr)
            if index is not None:
                entry = self.entries[index]
                can_take = entry.mask == (entry.mask | lookup.mask) or (combine_en and not entry.issued)
                under_cap = cap == 0 or entry.total < cap
                if merge_en and entry.count[port] < SLOTS and can_take and under_cap:
                    slot = entry.count[port]
                    entry.records[port][slot] = (lookup.tag, lookup.mask)
                    outcomes[port] = Outcome(HIT, index, slot, entry.total)
                    entry.count[port] += 1
                    entry.total += 1
                    if not entry.issued:
                        entry.mask |= lookup.mask
                    peak = max(peak, entry.total)
                    continue

            free = [way for way in range(WAYS) if not self.entries[lookup.set * WAYS + way].valid]
            if free and room_left[lookup.group] > 0 and lookup.addr not in allocated:
                target = lookup.set * WAYS + free[0]
                fresh = Entry(valid=True, open=bool(merge_en), addr=lookup.addr, mask=lookup.mask, total=1)
                fresh.count[port] = 1
                fresh.records[port][0] = (lookup.tag, lookup.mask)
                self.entries[target] = fresh
                if index is not None:
                    self.entries[index].open = False
                room_left[lookup.group] -= 1
                allocated.add(lookup.addr)
                allocs[lookup.group].append(Burst(lookup.addr, lookup.mask, target, lookup.bank, lookup.group))
                outcomes[port] = Outcome(ALLOC, target, 0, 0)
                peak = max(peak, 1)
            else:
                outcomes[port] = Outcome(HELD)
                held_addrs.add(lookup.addr)

        # priority pointer
        held = [outcomes[port] is not None and outcomes[port].kind == HELD for port in range(PORTS)]
        if not held[self.pri]:
            for rank in range(1, PORTS):
                port = (self.pri + rank) % PORTS
                if held[port]:
                    self.pri = port
                    break
        return outcomes, allocs, peak

    def snapshot(self, index):
        entry = self.entries[index]
        records = [[entry.records[port][slot] for slot in range(entry.count[port])] for port in range(PORTS)]
        return ListRead(index, entry.mask, list(entry.count), records)


# ------------------------------------------------------------
# Bank-group queue
# ------------------------------------------------------------
class BankGroupQueue:
    def __init__(self):
        self.alloc = []
        self.buffer = []
        self.sram = []
        self.reading = None
        self.out = []

    def room(self):
        waiting = len(self.alloc) + len(self.buffer)
        return max(0, min(WRITE_BUFFER - waiting, QUEUE_SRAM + WRITE_BUFFER - len(self.sram) - waiting))

    def step(self, ready, allocs, table):
        popped = self.out[0] if (self.out and ready) else None
        issue = bool(self.sram) and len(self.out) + (self.reading is not None) <= 1

        out = self.out[1:] if popped else list(self.out)
        if self.reading is not None:
            out.append(self.reading)
        reading = None

        # issue takes the table mask as the loop left it at this edge
        sram = list(self.sram)
        if issue:
            burst = sram.pop(0)
            burst.mask = table.entries[burst.entry].mask
            table.entries[burst.entry].issued = True
            reading = burst

        # one SRAM write per cycle, oldest first
        waiting = self.buffer + self.alloc
        if waiting and len(self.sram) < QUEUE_SRAM:
            sram.append(waiting.pop(0))

        self.out = out
        self.reading = reading
        self.sram = sram
        self.buffer = waiting
        self.alloc = list(allocs)
        return popped


# ------------------------------------------------------------
# Partition, one call per clock edge
# ------------------------------------------------------------
@dataclass
class EdgeInputs:
    rst_n: int = 1
    lookups: list = field(default_factory=lambda: [None] * PORTS)
    cfg: tuple = None
    bq_ready: list = field(default_factory=lambda: [1] * GROUPS)
    close: int = None
    read: int = None
    free: int = None


@dataclass
class EdgeResult:
    accepted: list = field(default_factory=lambda: [None] * PORTS)
    outcomes: list = field(default_factory=lambda: [None] * PORTS)
    slots: list = field(default_factory=lambda: [None] * PORTS)
    popped: list = field(default_factory=lambda: [None] * GROUPS)


class Partition:
    def __init__(self, entries=64, cap_field=False):
        self.size = entries
        self.cap_field = cap_field
        self.rst_q = 0
        self.clear()

    def clear(self):
        self.table = Table(self.size)
        self.buffers = [[] for _ in range(PORTS)]
        self.slots = [None] * PORTS
        self.lk_ready = [0] * PORTS
        self.queues = [BankGroupQueue() for _ in range(GROUPS)]
        self.ctrl = CTRL_RESET
        self.bgmap = BGMAP_RESET
        self.peak = 0
        self.peak_pending = 0
        self.cfg_rdata = 0
        self.cfg_read_done = False
        self.close_reg = None
        self.free_reg = None
        self.read_reg = None
        self.read_stage = None
        self.wl = None

    @property
    def merge_en(self):
        return self.ctrl & 1

    @property
    def combine_en(self):
        return (self.ctrl >> 1) & 1

    @property
    def cap(self):
        return (self.ctrl >> 8) & 0xF if self.cap_field else 0

    def valid_entries(self):
        return sum(1 for entry in self.table.entries if entry.valid)

    def register_read(self, word):
        if word == WORD_CTRL:
            return self.ctrl
        if word == WORD_BGMAP:
            return self.bgmap
        if word == WORD_PEAK:
            return self.peak
        if word == WORD_VALID:
            return self.valid_entries()
        return 0

    def decode(self, port, request):
        addr, mask, tag = request
        return Lookup(port, addr, mask, tag, set_index(addr, self.table.set_w),
                      bank_group(addr, self.bgmap), bank(addr, self.bgmap))

    def step(self, inputs):
        result = EdgeResult()
        in_reset = not self.rst_q
        self.rst_q = inputs.rst_n
        if in_reset:
            self.clear()
            return result

        # list read: the SRAM read edge sees the entry as it is after R
        wl = self.read_stage
        read_stage = self.table.snapshot(self.read_reg) if self.read_reg is not None else None

        # loop cycle
        if self.close_reg is not None:
            self.table.entries[self.close_reg].open = False
        room = [queue.room() for queue in self.queues]
        result.slots = list(self.slots)
        outcomes, allocs, peak = self.table.evaluate(self.slots, room, self.merge_en, self.combine_en, self.cap)
        result.outcomes = outcomes
        if self.free_reg is not None:
            self.table.entries[self.free_reg] = Entry()

        # queues after the table update
        for group in range(GROUPS):
            result.popped[group] = self.queues[group].step(inputs.bq_ready[group], allocs[group], self.table)

        # configuration
        peak_register = max(self.peak, self.peak_pending)
        if inputs.cfg is not None:
            write, word, wdata = inputs.cfg
            if write:
                if word == WORD_CTRL:
                    self.ctrl = wdata & (0xF03 if self.cap_field else 0x3)
                elif word == WORD_BGMAP:
                    self.bgmap = wdata & 0x3F3F3F3F
                elif word == WORD_PEAK:
                    peak_register = 0
            else:
                self.cfg_rdata = self.register_read(word)
                self.cfg_read_done = True
        self.peak = peak_register
        self.peak_pending = peak

        # match stage takes heads, input buffers take transfers
        for port in range(PORTS):
            held = outcomes[port] is not None and outcomes[port].kind == HELD
            if not held:
                self.slots[port] = self.decode(port, self.buffers[port].pop(0)) if self.buffers[port] else None
            if inputs.lookups[port] is not None and self.lk_ready[port]:
                self.buffers[port].append(inputs.lookups[port])
                result.accepted[port] = inputs.lookups[port]
            self.lk_ready[port] = int(len(self.buffers[port]) <= 1)

        # return registers and list pipeline
        self.close_reg = inputs.close
        self.free_reg = inputs.free
        self.read_reg = inputs.read
        self.read_stage = read_stage
        self.wl = wl
        return result

    def bq_head(self, group):
        return self.queues[group].out[0] if self.queues[group].out else None


# ------------------------------------------------------------
# Return delivery
# ------------------------------------------------------------
def deliveries(listread, sectors):
    """Responses (port, tag, sector) that the beats of one burst produce, in delivery order per port."""
    responses = []
    for sector in sectors:
        for port in range(PORTS):
            for tag, mask in listread.records[port]:
                if (mask >> sector) & 1:
                    responses.append((port, tag, sector))
    return responses


# ------------------------------------------------------------
# Trace runner
# ------------------------------------------------------------
class TraceRunner:
    """Runs a partition with an always-ready scheduler and a return side that closes,
    reads and frees each burst a fixed number of cycles after its pop."""

    def __init__(self, entries=64, return_delay=3, cap_field=False):
        self.partition = Partition(entries, cap_field)
        self.return_delay = return_delay
        self.requests = {}
        self.bursts = []
        self.responses = []
        self.log = []

    def run(self, events, cycles=None):
        by_cycle = {}
        for event in events:
            by_cycle.setdefault(event[0], []).append(event[1:])
        last = max(by_cycle) if by_cycle else 0
        end = cycles if cycles is not None else last + 80
        pending = [[] for _ in range(PORTS)]
        returns = []
        frees = []
        cfg_queue = []
        part = self.partition

        # two edges of reset
        part.step(EdgeInputs(rst_n=0))
        part.step(EdgeInputs(rst_n=1))

        for cycle in range(end):
            for item in by_cycle.get(cycle, []):
                if item[0] == "lookup":
                    pending[item[1]].append(tuple(item[2:5]))
                elif item[0] == "cfg":
                    cfg_queue.append((1, item[1], item[2]))
            inputs = EdgeInputs()
            for port in range(PORTS):
                if pending[port]:
                    inputs.lookups[port] = pending[port][0]
            if cfg_queue:
                inputs.cfg = cfg_queue.pop(0)
            due = [item for item in returns if item[0] <= cycle]
            if due:
                returns.remove(due[0])
                inputs.close = due[0][1]
                inputs.read = due[0][1]
                frees.append((cycle + 4, due[0][1], due[0][2]))
            ready_frees = [item for item in frees if item[0] <= cycle]
            if ready_frees:
                frees.remove(ready_frees[0])
                inputs.free = ready_frees[0][1]

            wl_before = part.wl
            result = part.step(inputs)
            for port in range(PORTS):
                if result.accepted[port] is not None:
                    pending[port].pop(0)
            for port in range(PORTS):
                lookup = result.slots[port]
                outcome = result.outcomes[port]
                if lookup is not None and outcome is not None and outcome.kind != HELD:
                    self.log.append((cycle, port, lookup.tag, lookup.addr, outcome.kind, outcome.entry,
                                     outcome.slot, outcome.position))
            for group in range(GROUPS):
                burst = result.popped[group]
                if burst is not None:
                    self.bursts.append((cycle, group, burst))
                    returns.append((cycle + self.return_delay, burst.entry, burst.mask))
            if wl_before is not None:
                sectors = [sector for sector in range(2) if (wl_before.mask >> sector) & 1]
                for response in deliveries(wl_before, sectors):
                    self.responses.append((cycle,) + response)
        return self


def parse_trace(lines):
    events = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        cycle = int(text[0], 0)
        if text[1] == "lookup" and len(text) == 6:
            events.append((cycle, "lookup", int(text[2], 0), int(text[3], 0), int(text[4], 0), int(text[5], 0)))
        elif text[1] == "cfg" and len(text) == 4:
            events.append((cycle, "cfg", int(text[2], 0), int(text[3], 0)))
        else:
            raise ValueError(f"line {number}: expected 'CYCLE lookup PORT ADDR MASK TAG' or 'CYCLE cfg WORD VALUE'")
    return events


def print_run(runner, out=sys.stdout):
    print("# cycle port tag addr outcome entry slot position", file=out)
    for cycle, port, tag, addr, kind, entry, slot, position in runner.log:
        print(f"{cycle:5d} {port} {tag:4d} 0x{addr:09x} {kind:5s} {entry:2d} {slot} {position}", file=out)
    print("# cycle group addr mask entry bank", file=out)
    for cycle, group, burst in runner.bursts:
        print(f"{cycle:5d} {group} 0x{burst.addr:09x} {burst.mask} {burst.entry:2d} {burst.bank}", file=out)
    print("# cycle port tag sector", file=out)
    for cycle, port, tag, sector in runner.responses:
        print(f"{cycle:5d} {port} {tag:4d} {sector}", file=out)


# ------------------------------------------------------------
# Replay of a partition testbench run (+trace)
# ------------------------------------------------------------
def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def replay_inputs(words):
    lk_valid = int(words[1], 2)
    lk_addr, lk_mask, lk_tag = int(words[2], 16), int(words[3], 16), int(words[4], 16)
    inputs = EdgeInputs(rst_n=int(words[0], 2))
    inputs.lookups = [(field(lk_addr, 36 * port, 36), field(lk_mask, 2 * port, 2), field(lk_tag, 10 * port, 10))
                      if (lk_valid >> port) & 1 else None for port in range(PORTS)]
    if int(words[5], 2):
        inputs.cfg = (int(words[6], 2), int(words[7], 16), int(words[8], 16))
    inputs.bq_ready = [(int(words[9], 2) >> group) & 1 for group in range(GROUPS)]
    inputs.close = int(words[11], 16) if int(words[10], 2) else None
    inputs.read = int(words[13], 16) if int(words[12], 2) else None
    inputs.free = int(words[15], 16) if int(words[14], 2) else None
    return inputs


def compare_outputs(part, words):
    lk_ready, bq_valid, bq_data = int(words[0], 2), int(words[1], 2), int(words[2], 16)
    wl_valid, wl_entry, wl_mask = int(words[3], 2), int(words[4], 16), int(words[5], 16)
    wl_count, wl_record, cfg_rdata = int(words[6], 16), int(words[7], 16), int(words[8], 16)
    differences = []
    if part.cfg_read_done and cfg_rdata != part.cfg_rdata:
        differences.append(f"cfg_rdata {cfg_rdata:08x}, model {part.cfg_rdata:08x}")
    expected_ready = sum(ready << port for port, ready in enumerate(part.lk_ready))
    if expected_ready != lk_ready:
        differences.append(f"lk_ready {lk_ready:04b}, model {expected_ready:04b}")
    for group in range(GROUPS):
        head = part.bq_head(group)
        if (head is not None) != bool((bq_valid >> group) & 1):
            differences.append(f"bq_valid[{group}]")
        elif head is not None and field(bq_data, group * 46, 46) != head.word():
            differences.append(f"bq group {group}: {field(bq_data, group * 46, 46):012x}, model {head.word():012x}")
    listread = part.wl
    if (listread is not None) != bool(wl_valid):
        differences.append("wl_valid")
    elif listread is not None:
        count = sum(value << (3 * port) for port, value in enumerate(listread.count))
        if (listread.entry, listread.mask, count) != (wl_entry, wl_mask, wl_count):
            differences.append(f"list of entry {wl_entry}: mask {wl_mask} count {wl_count:03x}, "
                               f"model entry {listread.entry} mask {listread.mask} count {count:03x}")
        for port in range(PORTS):
            for slot, (tag, mask) in enumerate(listread.records[port]):
                if field(wl_record, port * 64 + slot * 16, 16) != (mask << 10) | tag:
                    differences.append(f"list of entry {wl_entry}: port {port} slot {slot}")
    return differences


def replay(lines, entries=64, out=sys.stdout):
    """Steps the model with the pins of each edge and compares the pins that the next edge samples."""
    edges = {}
    for line in lines:
        words = line.split()
        if len(words) > 3 and words[0] == "edge" and words[2] in ("in", "out"):
            edges.setdefault(int(words[1]), {})[words[2]] = words[3:]
    part = Partition(entries)
    compared = 0
    failed = 0
    in_step = False
    for cycle in sorted(edges):
        edge = edges[cycle]
        if "in" not in edge or "out" not in edge:
            continue
        if in_step:
            compared += 1
            differences = compare_outputs(part, edge["out"])
            if differences:
                failed += 1
                if failed <= 10:
                    print(f"edge {cycle}: " + "; ".join(differences), file=out)
        inputs = replay_inputs(edge["in"])
        part.step(inputs)
        in_step = in_step or not inputs.rst_n
    print(f"{compared - failed} passed, {failed} failed", file=out)
    return compared > 0 and failed == 0


# ------------------------------------------------------------
# Self-test
# ------------------------------------------------------------
def lookup(port, addr, mask, tag, set_w=4, bgmap=BGMAP_RESET):
    return Lookup(port, addr, mask, tag, set_index(addr, set_w), bank_group(addr, bgmap), bank(addr, bgmap))


def kinds(outcomes):
    return [None if outcome is None else outcome.kind for outcome in outcomes]


def case_issued_full_list():
    # port 1's list on an issued entry is full: port 0 merges, port 1 allocates and closes it
    table = Table()
    address = 0x40
    table.evaluate([None, lookup(1, address, 1, 10), None, None], [4] * 4, 1, 1)
    for tag in (11, 12, 13):
        table.evaluate([None, lookup(1, address, 1, tag), None, None], [4] * 4, 1, 1)
    first = table.find_open(set_index(address, 4), address)
    table.entries[first].issued = True
    outcomes, allocs, _ = table.evaluate([lookup(0, address, 1, 20), lookup(1, address, 2, 21), None, None],
                                         [4] * 4, 1, 1)
    second = table.find_open(set_index(address, 4), address)
    return [kinds(outcomes), outcomes[0].entry == first, second != first,
            table.entries[second].mask, table.entries[first].mask, len(allocs[0])]


def case_four_same_address(merge_en):
    table = Table()
    slots = [lookup(port, 0x84, 1 << (port & 1), port) for port in range(PORTS)]
    outcomes, _, peak = table.evaluate(slots, [4] * 4, merge_en, 1)
    return [kinds(outcomes), [outcome.position for outcome in outcomes], peak]


def case_held_rank():
    # merging off, ports 0 and 1 to one address: port 1 waits exactly one cycle
    table = Table()
    slots = [lookup(0, 0x100, 1, 1), lookup(1, 0x100, 1, 2), None, None]
    first, _, _ = table.evaluate(slots, [4] * 4, 0, 1)
    pri_after_first = table.pri
    second, _, _ = table.evaluate([None, slots[1], None, None], [4] * 4, 0, 1)
    return [kinds(first), pri_after_first, kinds(second)]


def case_full_set():
    table = Table()
    target = set_index(0x10, 4)
    addrs = [addr for addr in range(0x10, 0x100000, 4) if set_index(addr, 4) == target][:5]
    for tag, addr in enumerate(addrs[:4]):
        table.evaluate([lookup(0, addr, 1, tag), None, None, None], [4] * 4, 1, 1)
    held, _, _ = table.evaluate([lookup(0, addrs[4], 1, 9), None, None, None], [4] * 4, 1, 1)
    table.entries[target * WAYS + 2] = Entry()
    taken, _, _ = table.evaluate([lookup(0, addrs[4], 1, 9), None, None, None], [4] * 4, 1, 1)
    return [kinds(held), kinds(taken), taken[0].entry == target * WAYS + 2]


def drive(part, schedule, edges, bq_ready=1):
    """Steps a partition, holding each (edge, port, request) on its port until accepted."""
    pending = [[] for _ in range(PORTS)]
    for edge in range(edges):
        for start, port, request in schedule:
            if start == edge:
                pending[port].append(request)
        inputs = EdgeInputs(bq_ready=[bq_ready] * GROUPS)
        inputs.lookups = [queue[0] if queue else None for queue in pending]
        result = part.step(inputs)
        for port in range(PORTS):
            if result.accepted[port] is not None:
                pending[port].pop(0)
    return part


def case_issue_edge():
    # the lookup in the cycle that ends with the issue edge still ORs its sector in
    results = []
    for offset in range(4):
        part = Partition()
        part.step(EdgeInputs(rst_n=0))
        part.step(EdgeInputs(rst_n=1))
        part.step(EdgeInputs())
        drive(part, [(0, 0, (0x200, 1, 1)), (offset, 1, (0x200, 2, 2))], 12, bq_ready=0)
        head = part.bq_head(bank_group(0x200, BGMAP_RESET))
        results.append((head.mask, part.valid_entries()))
    return results


def case_deliveries():
    listread = ListRead(5, 3, [2, 0, 1, 0], [[(7, 1), (8, 3)], [], [(9, 2)], []])
    return deliveries(listread, [0, 1])


def case_trace():
    trace = ["0 lookup 0 0x300 1 1", "0 lookup 1 0x300 2 2", "1 lookup 2 0x300 3 3"]
    runner = TraceRunner().run(parse_trace(trace))
    return [len(runner.bursts), runner.bursts[0][2].mask, sorted((r[1], r[2], r[3]) for r in runner.responses)]


SELFTEST = [
    ("issued entry, full list", case_issued_full_list,
     [[HIT, ALLOC, None, None], True, True, 2, 1, 1]),
    ("four lookups, merging on", lambda: case_four_same_address(1),
     [[ALLOC, HIT, HIT, HIT], [0, 1, 2, 3], 4]),
    ("four lookups, merging off", lambda: case_four_same_address(0),
     [[ALLOC, HELD, HELD, HELD], [0, 0, 0, 0], 1]),
    ("held lookup taken next cycle", case_held_rank,
     [[ALLOC, HELD, None, None], 1, [None, ALLOC, None, None]]),
    ("full set", case_full_set,
     [[HELD, None, None, None], [ALLOC, None, None, None], True]),
    ("lookup around issue", case_issue_edge,
     [(3, 1), (3, 1), (3, 1), (1, 2)]),
    ("deliveries", case_deliveries,
     [(0, 7, 0), (0, 8, 0), (0, 8, 1), (2, 9, 1)]),
    ("trace", case_trace,
     [1, 3, [(0, 1, 0), (1, 2, 1), (2, 3, 0), (2, 3, 1)]]),
]


def selftest():
    passed = 0
    failed = 0
    for name, case, expected in SELFTEST:
        got = case()
        if got == expected:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name}: expected {expected}, got {got}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Read combiner reference model")
    parser.add_argument("trace", nargs="?", help="lines 'CYCLE lookup PORT ADDR MASK TAG' or 'CYCLE cfg WORD VALUE'")
    parser.add_argument("--entries", type=int, default=64, choices=(32, 64))
    parser.add_argument("--return-delay", type=int, default=3)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--replay", metavar="LOG", help="output of a partition testbench run with +trace")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest() else 1
    if args.replay:
        with open(args.replay) as handle:
            return 0 if replay(handle.readlines(), args.entries) else 1
    if not args.trace:
        parser.error("a trace file or --selftest is needed")
    with open(args.trace) as handle:
        events = parse_trace(handle.readlines())
    print_run(TraceRunner(args.entries, args.return_delay).run(events))
    return 0


if __name__ == "__main__":
    sys.exit(main())
