# ============================================================
# selftest.py : floorplan check against damaged placed databases
# ============================================================

import math
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import stage

BUILD_DIR     = os.path.join(ROOT, os.environ.get("BUILD_DIR", "build"))
WORK_DIR      = os.path.join(BUILD_DIR, "checks", "floorplan")
CHECK         = os.path.join(ROOT, "flow", "check_floorplan.py")
CHANNEL_SHIFT = float(os.environ.get("CHANNEL_SHIFT", "2.0"))
SLVT_TARGET   = 30.0


def logic_cells(block):
    return sorted((inst for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")),
                  key=lambda inst: inst.getName())


# ------------------------------------------------------------
# Damage
# ------------------------------------------------------------
def widen_channel(block):
    partition = block.findInst("u_chan3")
    x, y = partition.getLocation()
    status = partition.getPlacementStatus()
    # a FIRM instance refuses a new origin
    partition.setPlacementStatus("PLACED")
    partition.setLocation(x + stage.microns(block, CHANNEL_SHIFT), y)
    partition.setPlacementStatus(status)
    moved = partition.getLocation()[0] - x
    return stage.to_microns(block, moved) == CHANNEL_SHIFT, f"u_chan3 moved east by {stage.to_microns(block, moved):g} um"


def swap_to_slvt(block):
    db = block.getDb()
    cells = logic_cells(block)
    wanted = math.ceil(len(cells) * SLVT_TARGET / 100.0)
    have = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    candidates = [inst for inst in cells if inst.getMaster().getName().endswith("_L")
                  and db.findMaster(inst.getMaster().getName()[:-2] + "_SL") is not None]
    # every n-th candidate first, so the swapped cells spread over the die
    step = max(1, len(candidates) // max(1, wanted - have))
    for inst in candidates[::step] + candidates:
        if have >= wanted:
            break
        name = inst.getMaster().getName()
        if name.endswith("_L") and inst.swapMaster(db.findMaster(name[:-2] + "_SL")):
            have += 1
    share = 100.0 * have / len(cells)
    return share > SLVT_TARGET - 1, f"{have} of {len(cells)} cells on SLVT ({share:.1f}%)"


def unplace_cell(block):
    cells = logic_cells(block)
    inst = cells[len(cells) // 2]
    inst.setPlacementStatus("UNPLACED")
    return not inst.isPlaced(), f"{inst.getName()} ({inst.getMaster().getName()}) unplaced"


# The SI of one flop moves to the net of its predecessor's SI, so the
# predecessor is bypassed while the chain still reaches its output.
def bypass_flop(block):
    flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
                   key=lambda inst: inst.getName())
    driver = {}
    for flop in flops:
        net = flop.findITerm("QN").getNet()
        if net is not None:
            driver[net.getId()] = flop
    for flop in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
        scan_input = flop.findITerm("SI")
        net = scan_input.getNet()
        previous = driver.get(net.getId()) if net is not None else None
        if previous is None or previous.findITerm("SI").getNet() is None:
            continue
        target = previous.findITerm("SI").getNet()
        scan_input.disconnect()
        scan_input.connect(target)
        return True, f"{flop.getName()}/SI moved from {net.getName()} to {target.getName()}, bypassing {previous.getName()}"
    return False, "no flop driven directly by another flop's QN"


# One of the top's scan-enable gates in front of a partition gets the test
# mode on its enable input, so the chain no longer passes it in shift.
def ungate_partition(block):
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not inst.getName().startswith("scan_gate_"):
            continue
        enable = inst.findITerm("B")
        target = block.findBTerm("test_mode").getNet()
        enable.disconnect()
        enable.connect(target)
        return True, f"{inst.getName()}/B moved to {target.getName()}"
    return False, "no scan-enable gate in front of a partition"


# One chain flop takes its scan input from a synchronizer's output, so the
# synchronizer feeds the chain.
def chain_synchronizer(block):
    source = block.findInst("u_apb/request_core$_DFF_P_")
    if source is None:
        return False, "no flop u_apb/request_core$_DFF_P_"
    flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
                    and inst.findITerm("SI").getNet() is not None), key=lambda inst: inst.getName())
    if not flops:
        return False, "no stitched scan flop"
    flop = flops[len(flops) // 2]
    target = source.findITerm("QN").getNet()
    flop.findITerm("SI").disconnect()
    flop.findITerm("SI").connect(target)
    return True, f"{flop.getName()}/SI moved to {target.getName()}, the output of {source.getName()}"


def move_client_register(block):
    for inst in block.getInsts():
        if inst.getName().startswith("u_xbar/cl_rsp_tag"):
            x, y = inst.getLocation()
            inst.setLocation(x, block.getCoreArea().yMin())
            return True, f"{inst.getName()} moved to the core's south edge"
    return False, "no client tag register"


# ------------------------------------------------------------
# Cases: level, name, damage, item that must fail
# ------------------------------------------------------------
CASES = [
    ("rdc_chan", "clean",    None,          None),
    ("rdc_top",  "clean",    None,          None),
    ("rdc_top",  "channel",  widen_channel, "channels at most 12 um"),
    ("rdc_chan", "slvt",     swap_to_slvt,  "SLVT share"),
    ("rdc_top",  "slvt",     swap_to_slvt,  "SLVT share"),
    ("rdc_chan", "unplaced", unplace_cell,  "every instance placed"),
    ("rdc_top",  "unplaced", unplace_cell,  "every instance placed"),
    ("rdc_chan", "scan",     bypass_flop,   "scan chains"),
    ("rdc_top",  "scan",     bypass_flop,   "scan chains"),
    ("rdc_top",  "scan_gate", ungate_partition, "scan chains"),
    ("rdc_top",  "client",   move_client_register, "client registers above p"),
    ("rdc_top",  "synchronizer", chain_synchronizer, "synchronizer flops"),
]


def run_case(level, name, damage, item):
    source = os.path.join(BUILD_DIR, level, "placed.odb")
    if not os.path.exists(source):
        return False, f"{source} is missing"
    database = source
    note = "unchanged"
    if damage is not None:
        design = stage.open_database(source)
        built, note = damage(design.getBlock())
        if not built:
            return False, f"bad input not built: {note}"
        database = os.path.join(WORK_DIR, f"{level}.{name}.odb")
        design.writeDb(database)

    prefix = os.path.join(WORK_DIR, f"{level}.{name}")
    environment = dict(os.environ, LEVEL=level, IN=database, OUT=prefix + ".txt")
    run = subprocess.run(["openroad", "-python", "-exit", CHECK], cwd=ROOT, env=environment,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(prefix + ".log", "w") as log:
        log.write(run.stdout)
    failed = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]

    if item is None:
        passed = run.returncode == 0 and not failed and "floorplan checks passed" in run.stdout
        return passed, f"{note}, exit {run.returncode}, {len(failed)} FAIL lines"
    expected = [line for line in failed if line.startswith(f"FAIL  {item}")]
    others = [line.split("  ")[1].strip() for line in failed if line not in expected]
    passed = run.returncode != 0 and bool(expected)
    detail = expected[0] if expected else f"no FAIL for '{item}'"
    return passed, f"{note}; exit {run.returncode}; {detail}" + (f"; also failed: {others}" if others else "")


# ------------------------------------------------------------
# Run
# ------------------------------------------------------------
os.makedirs(WORK_DIR, exist_ok=True)
results = []
for level, name, damage, item in CASES:
    passed, detail = run_case(level, name, damage, item)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {level:8s} {name:9s} {detail}", flush=True)

print(f"\nselftest: {results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
