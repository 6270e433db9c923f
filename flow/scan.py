# ============================================================
# scan.py : scan chains stitched by placed location
# ============================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
import stage

design = stage.open_database(stage.env("IN"))
block = design.getBlock()


# ------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------
# A flop's clock is traced back through clock gates and buffers to the
# port that drives it.
def clock_port(iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 32:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    driver = net.getFirstOutput()
    if driver is None:
        return None
    inst = driver.getInst()
    name = inst.getMaster().getName()
    if name.startswith("ICG"):
        return clock_port(inst.findITerm("CLK"), depth + 1)
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    if len(inputs) == 1:
        return clock_port(inputs[0], depth + 1)
    return None


synchronizers = stage.synchronizer_flops(block)
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in synchronizers]
scanned = sorted(name for name in synchronizers
                 if block.findInst(name).getMaster().getName().startswith("SDFH"))
if scanned:
    sys.exit(f"error: synchronizer flops are scan flops: {scanned}")
domains = {}
for inst in flops:
    port = clock_port(inst.findITerm("CLK"))
    if port is None:
        sys.exit(f"error: no clock port found for {inst.getName()}")
    domains.setdefault(port, []).append(inst)


# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------
# The flops of a domain are cut into bands of equal count from north to
# south, one band a chain, and each band is ordered along x in the
# direction of the chain's next stop: the scan output or the partitions.
def bands(insts, count, eastward):
    ordered = sorted(insts, key=lambda inst: (-inst.getLocation()[1], inst.getLocation()[0]))
    size = len(ordered) / count
    chains = []
    for index in range(count):
        band = ordered[int(index * size):int((index + 1) * size)]
        chains.append(sorted(band, key=lambda inst: inst.getLocation()[0], reverse=not eastward))
    return chains


def port_net(bterm):
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    return net


# Tie cells and buffers left driving nothing once the RTL's scan outputs
# are taken over
def remove_if_unused(net):
    if net is None or net.getBTerms() or any(term.isInputSignal() for term in net.getITerms()):
        return
    driver = net.getFirstOutput()
    if driver is not None:
        inst = driver.getInst()
        inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal()]
        odb.dbInst_destroy(inst)
        for upstream in inputs:
            remove_if_unused(upstream)
    if net.isValid() and not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)


def drive_output(bterm, net):
    previous = bterm.getNet()
    bterm.disconnect()
    bterm.connect(net)
    remove_if_unused(previous)


def connect_input(iterm, net):
    previous = iterm.getNet()
    if previous is not None:
        iterm.disconnect()
        remove_if_unused(previous)
    iterm.connect(net)


# The RTL ties each partition's scan inputs low. An AND gate with the scan
# enable, placed at the partition's pin, passes the chain only in shift, so
# that in functional mode the partition's inputs are those of the RTL (the
# sign-off equivalence compares a hardened block's inputs) and no functional
# register's toggling reaches the partition's chains. The gate is of the
# main (LVT) flavour, whose Liberty every stage and the flat timing read: the
# RVT gate of runs P11 to P15 had no timing view there, so the flow left the
# shift paths through it untimed and the flat timing stopped on it.
SCAN_GATE = "AND2x2_ASAP7_75t_L"


def gated(net, partition, index):
    enable = block.findBTerm("scan_en").getNet()
    if enable is None:
        sys.exit("error: the scan enable port has no net")
    master = block.getDb().findMaster(SCAN_GATE)
    if master is None:
        sys.exit(f"error: no cell {SCAN_GATE}")
    name = f"scan_gate_{partition.getName()}_{index}"
    gate = odb.dbInst_create(block, master, name)
    found, x, y = partition.findITerm(f"scan_in[{index}]").getAvgXY()
    if not found:
        sys.exit(f"error: no shape for {partition.getName()}/scan_in[{index}]")
    gate.setLocation(x, y)
    gate.setPlacementStatus("PLACED")
    gate.findITerm("A").connect(net)
    gate.findITerm("B").connect(enable)
    output = odb.dbNet_create(block, f"{name}_net")
    gate.findITerm("Y").connect(output)
    return output


eastward = os.environ.get("SCAN_DIRECTION", "east") == "east"

# Partitions are passed in row order, starting from the end of the row that
# the top's own flops lead to.
partition_master = os.environ.get("PARTITION", "")
partitions = []
if partition_master:
    partitions = sorted(stage.macros(block, partition_master),
                        key=lambda inst: inst.getLocation()[0], reverse=eastward)

report = []
for entry in stage.env("SCAN_CHAINS").split():
    domain, indices = entry.split("=")
    indices = [int(index) for index in indices.split(",")]
    members = domains.pop(domain, [])
    chains = bands(members, len(indices), eastward)
    for index, chain in zip(indices, chains):
        net = port_net(block.findBTerm(f"scan_in[{index}]"))
        for inst in chain:
            connect_input(inst.findITerm("SI"), net)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, block.makeNewNetName()))
            net = output.getNet()

        # Each partition's chain of the same index follows the top's own flops
        if domain == "clk":
            for partition in partitions:
                connect_input(partition.findITerm(f"scan_in[{index}]"), gated(net, partition, index))
                tail = partition.findITerm(f"scan_out[{index}]")
                if tail.getNet() is None:
                    tail.connect(odb.dbNet_create(block, block.makeNewNetName()))
                net = tail.getNet()

        drive_output(block.findBTerm(f"scan_out[{index}]"), net)
        report.append(f"chain {index} {domain} {len(chain)} flops " +
                      " ".join(inst.getName() for inst in chain))

if domains:
    sys.exit(f"error: flops on clocks without a chain: {sorted(domains)}")

with open(stage.env("OUT") + ".chains", "w") as listing:
    listing.write("\n".join(report) + "\n")
for line in report:
    print(line[:line.index(" flops") + 6])

design.writeDb(stage.env("OUT"))
