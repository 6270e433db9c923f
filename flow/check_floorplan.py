# ============================================================
# check_floorplan.py : placed design against floorplan targets
# ============================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
import stage

# Targets
LEVEL              = stage.env("LEVEL")
TOP_LAYER          = {"rdc_chan": "M6", "rdc_top": "M7"}
UTILIZATION        = 52.0
UTILIZATION_GROWTH = 8.0
KEEPOUT            = 5.0
CHANNEL            = 12.0
STAGING_CHANNEL    = 30.0
CHAINS             = 8
SLVT_SHARE         = 28.0

design = stage.open_database(stage.env("IN"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []
lines = []


def um(value):
    return value / dbu


def result(name, passed, detail):
    lines.append(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")
    if not passed:
        failures.append(f"{name}: {detail}")


def finish():
    print("\n".join(lines))
    if failures:
        print(f"\n{LEVEL}: {len(failures)} floorplan check(s) failed:")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    with open(stage.env("OUT"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"\n{LEVEL}: floorplan checks passed")
    sys.exit(0)


# ------------------------------------------------------------
# Synchronizer flops
# ------------------------------------------------------------
# Found by structure, not by name: a first stage samples a flop of the other
# clock or is cleared from an input pin, and a second stage samples a first
# stage of its own clock through buffers or inverters alone.
def upstream(term):
    net = term.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0]
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif inst.findITerm("CLK") is not None or not re.match(r"(BUF|INV)", master):
            return inst
        else:
            net = [other for other in inst.getITerms() if other.isInputSignal()][0].getNet()
    return None


def clock_of(inst):
    source = upstream(inst.findITerm("CLK"))
    return source.getName() if isinstance(source, odb.dbBTerm) else None


all_flops = [inst for inst in block.getInsts() if inst.findITerm("CLK") is not None
             and inst.findITerm("D") is not None and not inst.getMaster().getName().startswith("ICG")]
clocks = {inst.getName(): clock_of(inst) for inst in all_flops}
first_stages = set()
for inst in all_flops:
    source = upstream(inst.findITerm("D"))
    foreign = isinstance(source, odb.dbInst) and source.getName() in clocks \
        and clocks[source.getName()] != clocks[inst.getName()]
    clears = [inst.findITerm(pin) for pin in ("RESETN", "SETN") if inst.findITerm(pin) is not None]
    cleared = any(isinstance(upstream(pin), odb.dbBTerm) for pin in clears)
    if foreign or cleared:
        first_stages.add(inst.getName())
synchronizers = set(first_stages)
for inst in all_flops:
    source = upstream(inst.findITerm("D"))
    if isinstance(source, odb.dbInst) and source.getName() in first_stages \
            and clocks[source.getName()] == clocks[inst.getName()]:
        synchronizers.add(inst.getName())


# True where the flop is a scan flop or its output reaches a scan input
def scanned(inst):
    if inst.findITerm("SI") is not None:
        return True
    nets = [inst.findITerm("QN").getNet()]
    for _ in range(64):
        net = nets.pop() if nets else None
        if net is None:
            return False
        if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
            return True
        for term in net.getITerms():
            pin = term.getMTerm().getName()
            if term.isInputSignal() and (pin == "SI" or pin.startswith("scan_in")):
                return True
            if term.isInputSignal() and re.match(r"(BUF|INV)", term.getInst().getMaster().getName()):
                nets.append(term.getInst().getFirstOutput().getNet())
    return False


expected = {"rdc_chan": 0, "rdc_top": 12}[LEVEL]
on_chains = sorted(name for name in synchronizers if scanned(block.findInst(name)))
result("synchronizer flops", len(synchronizers) == expected and not on_chains,
       f"{len(synchronizers)} found (planned {expected}), {len(on_chains)} scan flops or on a chain "
       f"{on_chains[:4]}")
if os.environ.get("ONLY") == "synchronizers":
    finish()

# ------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------
def settings(level):
    text = open(os.path.join(stage.FLOW_DIR, "flow.mk")).read().replace("\\\n", " ")
    found = {}
    for match in re.finditer(rf"^{re.escape(level)}\.(\w+)\s*:=(.*)$", text, re.MULTILINE):
        found[match.group(1)] = dict(re.findall(r"(\w+)=(\"[^\"]*\"|\S*)", match.group(2)))
    return found


flow = settings(LEVEL)
for name in ("global_place", "place"):
    layer = flow.get(name, {}).get("TOP_LAYER")
    result(f"routing layer, {name}", layer == TOP_LAYER[LEVEL],
           f"TOP_LAYER={layer}, target {TOP_LAYER[LEVEL]}")
highest = block.getMaxRoutingLayer()
if highest > 0:
    name = block.getTech().findRoutingLayer(highest).getName()
    result("routing layer, database", name == TOP_LAYER[LEVEL], f"{name}, target {TOP_LAYER[LEVEL]}")
else:
    result("routing layer, database", False, "no routing layers set in the database")

# ------------------------------------------------------------
# Placement and utilization
# ------------------------------------------------------------
# Fill cells of a routed design count neither as area nor as logic
insts = [inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"]
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
result("every instance placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")

macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
used = sum(inst.getMaster().getArea() for inst in insts)
utilization = 100.0 * used / core.area()
if LEVEL == "rdc_chan":
    sized = float(flow.get("floorplan", {}).get("UTILIZATION", "0"))
    result("core sized at utilization", sized == UTILIZATION, f"UTILIZATION={sized:g}, target {UTILIZATION:g}")
    # Taps and repair buffers may add up to the growth allowance
    result("utilization after repair", UTILIZATION - 1 <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
           f"{utilization:.1f}%, allowed {UTILIZATION - 1:g} to {UTILIZATION + UTILIZATION_GROWTH:g}%")
else:
    ratio = die.dx() / die.dy()
    result("outline about 2:1, long edges N/S", 1.8 <= ratio <= 2.3,
           f"{um(die.dx()):.1f} x {um(die.dy()):.1f} um, ratio {ratio:.2f}")
    lines.append(f"      utilization                  {utilization:.1f}%")

# Every supply pin of every instance, macros included, must be on a net of
# its own kind
floating = []
for inst in insts:
    for term in inst.getITerms():
        kind = term.getSigType()
        if kind in ("POWER", "GROUND") and (term.getNet() is None or term.getNet().getSigType() != kind):
            floating.append(f"{inst.getName()}/{term.getMTerm().getName()}")
result("supplies connected", not floating, f"{len(floating)} supply pins off their net {floating[:3]}")

logic = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
share = 100.0 * slvt / max(1, len(logic))
result("SLVT share", share <= SLVT_SHARE, f"{share:.1f}% of {len(logic)} cells, limit {SLVT_SHARE:g}%")

# ------------------------------------------------------------
# Macros: inside the core, apart, keep-outs clear
# ------------------------------------------------------------
def pin_edge(inst):
    box = inst.getBBox()
    sides = set()
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND") or not term.getMTerm().getMPins():
            continue
        pin = term.getBBox()
        distances = {"west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
                     "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax()}
        sides.add(min(distances, key=distances.get))
    return sides


def band(box, side, width):
    if side == "west":
        return (box.xMin() - width, box.yMin(), box.xMin(), box.yMax())
    if side == "east":
        return (box.xMax(), box.yMin(), box.xMax() + width, box.yMax())
    if side == "south":
        return (box.xMin(), box.yMin() - width, box.xMax(), box.yMin())
    return (box.xMin(), box.yMax(), box.xMax(), box.yMax() + width)


def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


def extent(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(box, area):
    return area[0] <= box.xMin() and area[1] <= box.yMin() and box.xMax() <= area[2] and box.yMax() <= area[3]


outside = [inst.getName() for inst in macros if not inside(inst.getBBox(), extent(core))]
result("macros inside the core", not outside, f"{len(macros)} macros, outside: {outside[:3]}")
crossing = [(first.getName(), second.getName()) for index, first in enumerate(macros)
            for second in macros[index + 1:] if overlaps(first.getBBox(), extent(second.getBBox()))]
result("macros apart", not crossing, f"overlaps: {crossing[:3]}")

# Pin edges of memories are held free for pin escape
memories = [inst for inst in macros if inst.getMaster().getName().startswith("fake")]
keepout = stage.microns(block, KEEPOUT)
blocked = []
for inst in memories:
    for side in pin_edge(inst):
        area = band(inst.getBBox(), side, keepout)
        blocked += [(inst.getName(), cell.getName()) for cell in cells if overlaps(cell.getBBox(), area)]
result(f"keep-out {KEEPOUT:g} um at pin edges", not blocked,
       f"{len(memories)} memories, {len(blocked)} cells inside {blocked[:2]}")

# ------------------------------------------------------------
# Macro arrangement
# ------------------------------------------------------------
centre_x = (core.xMin() + core.xMax()) / 2
if LEVEL == "rdc_chan":
    wrong = []
    for inst in memories:
        box = inst.getBBox()
        facing = "east" if (box.xMin() + box.xMax()) / 2 < centre_x else "west"
        if pin_edge(inst) != {facing}:
            wrong.append(f"{inst.getName()} {inst.getOrient()} pins {sorted(pin_edge(inst))}")
    result("memory pins face the centre", not wrong and len(memories) == 8,
           f"{len(memories)} memories {wrong[:2]}")
    misplaced = []
    for west in (True, False):
        column = [inst for inst in memories if ((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < centre_x) == west]
        waiters = [inst.getBBox().yMin() for inst in column if inst.getMaster().getName() == "fakeregfile_64x64"]
        queues = [inst.getBBox().yMax() for inst in column if inst.getMaster().getName() == "fakeregfile_32x46"]
        if len(waiters) != 2 or len(queues) != 2 or min(waiters) < max(queues):
            misplaced.append("west" if west else "east")
    result("waiter lists above queues", not misplaced, f"columns out of order: {misplaced}")
else:
    partitions = sorted([inst for inst in macros if inst.getMaster().getName() == "rdc_chan"],
                        key=lambda inst: inst.getBBox().xMin())
    rows = {inst.getBBox().yMin() for inst in partitions}
    orients = {inst.getOrient() for inst in partitions}
    gaps = [um(second.getBBox().xMin() - first.getBBox().xMax()) for first, second in zip(partitions, partitions[1:])]
    result("partitions in one row", len(partitions) == 4 and len(rows) == 1 and orients == {"R0"},
           f"{len(partitions)} partitions, {len(rows)} rows, orientations {sorted(orients)}")
    result(f"channels at most {CHANNEL:g} um", bool(gaps) and max(gaps) <= CHANNEL and min(gaps) >= 0,
           "channels " + " ".join(f"{gap:.2f}" for gap in gaps))
    wrong = []
    for partition in partitions:
        box = partition.getBBox()
        pair = sorted([inst for inst in memories if inst.getBBox().yMax() <= box.yMin()
                       and box.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box.xMax()],
                      key=lambda inst: inst.getBBox().xMin())
        if len(pair) != 2:
            wrong.append(f"{partition.getName()}: {len(pair)} RAMs beneath")
            continue
        channel = um(pair[1].getBBox().xMin() - pair[0].getBBox().xMax())
        if pin_edge(pair[0]) != {"east"} or pin_edge(pair[1]) != {"west"}:
            wrong.append(f"{partition.getName()}: RAM pins do not face the channel")
        if abs(channel - STAGING_CHANNEL) > 0.1:
            wrong.append(f"{partition.getName()}: channel {channel:.2f} um")
        area = (pair[0].getBBox().xMax(), pair[0].getBBox().yMin(), pair[1].getBBox().xMin(), pair[0].getBBox().yMax())
        inside = [cell.getName() for cell in cells if overlaps(cell.getBBox(), area)]
        if inside:
            wrong.append(f"{partition.getName()}: {len(inside)} cells in the RAM channel")
    result("staging RAM pairs mirrored", not wrong, f"{wrong[:2]}")

# ------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------
def side_of(bterm):
    pins = list(bterm.getBPins())
    if not pins:
        return None
    box = pins[0].getBBox()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


if LEVEL == "rdc_chan":
    expected = [(r"lk_|cfg_|scan_in|scan_out", "north"), (r"bq_|ret_|wl_|clk$|rst_n$|scan_en$", "south")]
else:
    expected = [(r"cl_", "north"), (r"sch_|rr_|clk$", "south"),
                (r"apb_|rst_n$|scan_|test_mode$", "west")]
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    want = next((side for pattern, side in expected if re.match(pattern, name)), "unassigned")
    if side_of(bterm) != want:
        wrong.append(f"{name} on {side_of(bterm)}, wants {want}")
result("pin sides", not wrong, f"{len(wrong)} wrong {wrong[:3]}")

if LEVEL == "rdc_chan":
    clock = block.findBTerm("clk").getBPins()[0].getBBox()
    offset = um(abs((clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2))
    result("clk at the middle of south", offset <= 0.05 * um(die.dx()), f"{offset:.2f} um from the middle")
else:
    strays = []
    for index, partition in enumerate(partitions):
        box = partition.getBBox()
        for bterm in block.getBTerms():
            field = re.match(r"(cl_\w+|sch_\w+|rr_\w+)\[(\d+)\]", bterm.getName())
            if not field:
                continue
            width = {"cl_req_addr": 36, "cl_req_mask": 2, "cl_req_tag": 10, "cl_rsp_tag": 10,
                     "cl_rsp_data": 256, "sch_data": 184, "sch_valid": 4, "sch_ready": 4,
                     "rr_entry": 6, "rr_data": 256}.get(field.group(1), 1)
            if int(field.group(2)) // width != index:
                continue
            pin = bterm.getBPins()[0].getBBox()
            if not (box.xMin() <= pin.xMin() and pin.xMax() <= box.xMax()):
                strays.append(bterm.getName())
    result("port p above partition p", not strays, f"{len(strays)} outside {strays[:3]}")

    # The client output registers of port p stand in the north strip above
    # partition p, next to the port's pins (fenced for global placement;
    # legalization may leave a register's centre up to 2.16 um beyond the
    # partition's edge, as it did five of run P13's)
    near = 2.16 * dbu
    widths = {"data": 256, "tag": 10, "sector": 1, "valid": 1}
    misplaced = []
    found = 0
    for inst in block.getInsts():
        # named by the port bus, or by the port's register where synthesis
        # kept that name (the sector)
        name = inst.getName().replace("\\", "")
        field = re.match(r"u_xbar/cl_rsp_(data|tag|sector|valid)\[(\d+)\]", name)
        own = re.match(r"u_xbar/g_port\[(\d+)\]\.client_(sector|tag|data)", name)
        if not (field or own) or not inst.getMaster().isSequential():
            continue
        found += 1
        index = int(field.group(2)) // widths[field.group(1)] if field else int(own.group(1))
        box = partitions[index].getBBox() if index < len(partitions) else None
        cell = inst.getBBox()
        centre = (cell.xMin() + cell.xMax()) / 2
        if box is None or not (box.xMin() - near <= centre <= box.xMax() + near and cell.yMin() >= box.yMax()):
            misplaced.append(inst.getName())
    result("client registers above p", found == 4 * (256 + 10 + 1 + 1) and not misplaced,
           f"{found} registers, {len(misplaced)} outside {misplaced[:3]}")

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------
# A chain is followed from scan_in[k] through each flop's SI and QN, and
# through buffers, inverters, the scan-enable gates in front of partitions
# and partition scan ports, to scan_out[k].
flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}


def next_stop(net, index):
    frontier = [net]
    visited = set()
    while frontier:
        current = frontier.pop(0)
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        if any(bterm.getName() == f"scan_out[{index}]" for bterm in current.getBTerms()):
            return "end", None
        for term in current.getITerms():
            inst = term.getInst()
            pin = term.getMTerm().getName()
            if inst.getName() in flops and pin == "SI":
                return "flop", inst
            if inst.getMaster().isBlock() and pin == f"scan_in[{index}]":
                return "partition", inst
        for term in current.getITerms():
            inst = term.getInst()
            inputs = [other for other in inst.getITerms() if other.isInputSignal()]
            if term.isInputSignal() and len(inputs) == 1 and not inst.getMaster().isBlock() \
                    and inst.getName() not in flops and inst.getFirstOutput() is not None:
                frontier.append(inst.getFirstOutput().getNet())
            # the top's gate in front of a partition's scan input
            if term.isInputSignal() and scan_gate(inst, term):
                frontier.append(inst.getFirstOutput().getNet())
    return None, None


# True for an AND gate whose other input is the scan enable or a buffered
# copy of it
def scan_gate(inst, term):
    if not inst.getMaster().getName().startswith("AND2") or inst.getFirstOutput() is None:
        return False
    others = [other for other in inst.getITerms() if other.isInputSignal() and other != term]
    if len(others) != 1:
        return False
    net = others[0].getNet()
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            return True
        driver = net.getFirstOutput()
        if driver is None:
            return False
        inputs = [other for other in driver.getInst().getITerms() if other.isInputSignal()]
        if not driver.getInst().getMaster().getName().startswith("BUF") or len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def follow(index):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    order = []
    passed = []
    for _ in range(len(flops) + 100):
        kind, inst = next_stop(net, index)
        if kind == "end":
            return order, passed, None
        if kind is None:
            return order, passed, "chain stops before its scan output"
        if kind == "flop":
            order.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        else:
            passed.append(inst.getName())
            net = inst.findITerm(f"scan_out[{index}]").getNet()
    return order, passed, "chain loops"


count = CHAINS + (1 if LEVEL == "rdc_top" else 0)
stitched = [inst for inst in cells if inst.getName() in flops and inst.findITerm("SI").getNet() is not None]
if not stitched:
    result("scan chains", False, "not stitched: no scan flop has SI connected")
else:
    seen = []
    lengths = []
    problems = []
    for index in range(count):
        order, passed, error = follow(index)
        seen += order
        lengths.append(len(order))
        if error:
            problems.append(f"chain {index}: {error} after {len(order)} flops")
        # Clock chains of the top pass every partition in row order, either way
        row = [inst.getName() for inst in sorted(
            (inst for inst in macros if inst.getMaster().getName() == "rdc_chan"),
            key=lambda inst: inst.getLocation()[0])] if LEVEL == "rdc_top" and index < CHAINS else []
        if passed not in (row, row[::-1]):
            problems.append(f"chain {index}: partitions {passed}, wanted {row} in either order")
    missing = flops - set(seen)
    twice = len(seen) - len(set(seen))
    clock_chains = lengths[:CHAINS]
    spread = max(clock_chains) - min(clock_chains)
    result("scan chains", not problems and not missing and not twice and spread <= 1,
           f"{count} chains of {lengths} flops, {len(missing)} flops off chain, {twice} twice, "
           f"{problems[:2]}")

# ------------------------------------------------------------
# Result
# ------------------------------------------------------------
finish()
