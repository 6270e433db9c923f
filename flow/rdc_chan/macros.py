# ============================================================
# macros.py : waiter and queue register files in two columns
# ============================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import stage

design = stage.open_database(stage.env("IN"))
block = design.getBlock()
core = block.getCoreArea()
gap = stage.microns(block, float(stage.env("MACRO_GAP")))

# Macro y on the 2.16 um grid keeps rows and the M4 pin tracks aligned
grid = stage.microns(block, 2.16)


def by_index(inst):
    return [int(number) for number in re.findall(r"\d+", inst.getName())]


waiters = sorted(stage.macros(block, "fakeregfile_64x64"), key=by_index)
queues = sorted(stage.macros(block, "fakeregfile_32x46"), key=by_index)
if len(waiters) != 4 or len(queues) != 4:
    sys.exit(f"error: expected 4 waiter and 4 queue macros, found {len(waiters)} and {len(queues)}")

# ------------------------------------------------------------
# Columns
# ------------------------------------------------------------
# Pins lie on the macro's west edge, so the west column is mirrored (MY)
# and the east column is not: both pin edges then face the centre. Waiter
# lists stand at the top of each column and queues at the bottom.
columns = {
    "west": ([waiters[0], waiters[1], queues[0], queues[1]], "MY"),
    "east": ([waiters[2], waiters[3], queues[2], queues[3]], "R0"),
}

def place(inst, side, orient, y):
    width = inst.getMaster().getWidth()
    x = core.xMin() if side == "west" else core.xMax() - width
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


for side, (stack, orient) in columns.items():
    top = core.yMax()
    for inst in stack[:2]:
        y = stage.snap_down(top - inst.getMaster().getHeight(), grid)
        place(inst, side, orient, y)
        top = y - gap
    bottom = core.yMin()
    for inst in reversed(stack[2:]):
        place(inst, side, orient, bottom)
        bottom = stage.snap_up(bottom + inst.getMaster().getHeight() + gap, grid)
    if bottom > top + gap:
        sys.exit(f"error: {side} column does not fit the core height")

for inst in waiters + queues:
    box = inst.getBBox()
    print(f"{inst.getName():50s} {inst.getOrient():3s} "
          f"{stage.to_microns(block, box.xMin()):8.3f} {stage.to_microns(block, box.yMin()):8.3f}")

design.writeDb(stage.env("OUT"))
