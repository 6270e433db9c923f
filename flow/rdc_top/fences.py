# ============================================================
# fences.py : each client port's crossbar output under and over its
#             partition, for global placement
# ============================================================
# The plan runs the crossbar output for client port p north over partition
# p on M7, from the crossbar output register in the row along the
# partition's south edge to the client output register by the port's pins
# on the top's north edge. Placed freely (runs P9 to P11), all four ports'
# output registers sat at x 280 to 320 um, where the four return engines'
# beats meet: port 0's hold registers at a median x of 284 um and its
# client registers at 275 um, although its pins lie above partition 0
# (32 to 156 um). The 1,088 nets from the south strip to the north strip
# then crossed the partition row between x 250 and 300 um, mostly through
# the 11.66 um channel between partitions 1 and 2 on M3 and M5, whose
# detours gave the 1,007 slew misses of run P9's sign-off, and the
# client tag registers stood in the south strip (the output misses on
# cl_rsp_tag).
#
# Here each port's output slice gets two exclusive regions for the global
# placer, which the global placement stage removes once it has placed them
# (later buffers join no group):
#   south: the crossbar output register (g_port[p].hold_*, its clock gate)
#          and every crossbar gate whose loads all belong to port p's
#          slice (the beat select, the slot select, the send logic), in
#          the row between the staging RAMs and partition p;
#   north: the client output registers (cl_rsp_data, cl_rsp_tag,
#          cl_rsp_sector, cl_rsp_valid of port p, g_port[p].client_*,
#          g_port[p].u_client_gate)
#          along the top's north edge above partition p.
# The port's grant logic (age, load, holder) is left free: it answers all
# four return engines within one cycle and belongs between them.
#
# FENCE_SIDES names the parts fenced. With both (run P12), every return
# engine's 256-bit beat, read straight from its staging RAM pins, had to
# reach all four ports' select logic under the four partitions: a scratch
# global route of run P12's placement had 205,796 overflow after two
# passes, nearly all horizontal, over the staging RAMs (y 70 to 85 um,
# where only M6 runs across them) and in the partition row, and run P12's
# own global route was still removing overflow after 16 passes and 40
# minutes (run P11, unfenced: none left after 14 minutes). The flow fences
# the north part only: the crossbar's output registers stay where the
# beats meet, as in run P11, and its outputs cross the partition row to
# the client registers above their own partitions.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import odb
import stage

design = stage.open_database(stage.env("IN"))
block = design.getBlock()

north_depth = stage.microns(block, float(stage.env("NORTH_FENCE")))

# Bits per port of each client response bus, from the top's ports
PORTS = len(stage.bus_bits(block, "cl_rsp_valid"))
WIDTHS = {}
for bus in ("data", "tag", "sector", "valid"):
    bits = len(stage.bus_bits(block, f"cl_rsp_{bus}"))
    if PORTS == 0 or bits % PORTS:
        sys.exit(f"error: cl_rsp_{bus} has {bits} bits for {PORTS} ports")
    WIDTHS[bus] = bits // PORTS


def seed(name):
    """(port, side) of a register or clock gate of a port's output slice."""
    plain = name.replace("\\", "")
    match = re.match(r"u_xbar/g_port\[(\d+)\]\.(\w+)", plain)
    if match:
        part = match.group(2)
        # The client output registers keep the slice's own name where
        # synthesis does not name them after the port they drive (the
        # one-bit client_sector of each port in run P13's netlist).
        if part == "u_client_gate" or part.startswith("client_"):
            return int(match.group(1)), "north"
        if part.startswith("hold_") or part == "u_hold_gate":
            return int(match.group(1)), "south"
        return None
    match = re.match(r"u_xbar/cl_rsp_(data|tag|sector|valid)\[(\d+)\]", plain)
    if match:
        return int(match.group(2)) // WIDTHS[match.group(1)], "north"
    return None


def is_state(inst):
    master = inst.getMaster()
    return master.isSequential() or master.isBlock() or master.getName().startswith("ICG")


members = {}
for inst in block.getInsts():
    found = seed(inst.getName())
    if found:
        members[inst.getName()] = found

# FENCE_SIDES names the parts that are fenced (south, north or both)
sides = stage.env("FENCE_SIDES").split()

# Gates of the crossbar whose loads all lie in one port's slice join its
# south part, repeated until nothing more joins.
changed = True
while changed:
    changed = False
    for inst in block.getInsts():
        name = inst.getName()
        if name in members or not name.startswith("u_xbar/") or is_state(inst):
            continue
        ports = set()
        alone = True
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            if net.getBTerms():
                alone = False
            for load in net.getITerms():
                if load.getInst().getName() == name:
                    continue
                owner = members.get(load.getInst().getName())
                if owner is None:
                    alone = False
                    break
                ports.add(owner[0])
        if alone and len(ports) == 1:
            members[name] = (ports.pop(), "south")
            changed = True

partitions = stage.macros(block, "rdc_chan")
rams = stage.macros(block, "fakeram7_64x256")
core = block.getCoreArea()
if len(partitions) != PORTS:
    sys.exit(f"error: {PORTS} client ports and {len(partitions)} partitions")

groups = {}
for port, partition in enumerate(partitions):
    box = partition.getBBox()
    below = [ram.getBBox().yMax() for ram in rams
             if ram.getBBox().xMax() > box.xMin() and ram.getBBox().xMin() < box.xMax()]
    if not below:
        sys.exit(f"error: no staging RAM under {partition.getName()}")
    boxes = {"south": (box.xMin(), max(below), box.xMax(), box.yMin()),
             "north": (box.xMin(), core.yMax() - north_depth, box.xMax(), core.yMax())}
    for side, (x0, y0, x1, y1) in boxes.items():
        if side not in sides:
            continue
        if y1 <= y0:
            sys.exit(f"error: no room for port {port}'s {side} fence")
        name = f"xbar_port{port}_{side}"
        region = odb.dbRegion_create(block, name)
        region.setRegionType("EXCLUSIVE")
        odb.dbBox_create(region, x0, y0, x1, y1)
        groups[(port, side)] = odb.dbGroup_create(region, name)
        print(f"{name:20s} {stage.to_microns(block, x0):8.2f} {stage.to_microns(block, y0):8.2f} "
              f"{stage.to_microns(block, x1):8.2f} {stage.to_microns(block, y1):8.2f} um")

counts = {}
areas = {}
for inst in block.getInsts():
    owner = members.get(inst.getName())
    if owner is None:
        continue
    if owner[0] not in range(len(partitions)):
        sys.exit(f"error: {inst.getName()} names port {owner[0]}")
    if owner[1] not in sides:
        continue
    groups[owner].addInst(inst)
    master = inst.getMaster()
    counts[owner] = counts.get(owner, 0) + 1
    areas[owner] = areas.get(owner, 0.0) + stage.to_microns(block, master.getWidth()) * \
        stage.to_microns(block, master.getHeight())
for key in sorted(groups):
    if not counts.get(key):
        sys.exit(f"error: port {key[0]}'s {key[1]} fence has no cells")
    print(f"port {key[0]} {key[1]:5s}: {counts[key]:5d} cells, {areas[key]:7.1f} um2")

design.writeDb(stage.env("OUT"))
