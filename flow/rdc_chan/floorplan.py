# ============================================================
# floorplan.py : partition outline, rows and scan flops
# ============================================================

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import odb
import stage

design = stage.open_netlist(stage.env("NETLIST"), "rdc_chan")
block = design.getBlock()
swapped = stage.swap_scan_flops(block)

# ------------------------------------------------------------
# Core from the synthesized area
# ------------------------------------------------------------
dbu = block.getDbUnitsPerMicron()
utilization = float(stage.env("UTILIZATION")) / 100.0
cell_area = sum(inst.getMaster().getArea() for inst in stage.std_cells(block))
macro_area = sum(inst.getMaster().getArea() for inst in stage.macros(block))
core_area = (cell_area + macro_area) / utilization

# Each macro column stacks two waiter lists and two queues, so the core is
# never shorter than that stack with a row gap between macros.
column = stage.macros(block, "fakeregfile_64x64")[:2] + stage.macros(block, "fakeregfile_32x46")[:2]
gap = stage.microns(block, float(stage.env("MACRO_GAP")))
column_height = sum(inst.getMaster().getHeight() for inst in column) + 3 * gap

# Corner on the 2.16 um grid shared by rows (0.27) and M4/M5 tracks (0.048)
grid = stage.microns(block, 2.16)
height = max(math.sqrt(core_area), column_height)
height = stage.snap_up(int(height), grid)
width = stage.snap_up(int(core_area / height), grid)
margin = stage.microns(block, float(stage.env("CORE_MARGIN")))
margin = stage.snap_up(margin, grid)

die = odb.Rect(0, 0, width + 2 * margin, height + 2 * margin)
core = odb.Rect(margin, margin, margin + width, margin + height)
block.setDieArea(die)
block.setCoreArea(core)
rows = stage.make_rows(block, core)
stage.make_tracks(design)

print(f"scan flops      {swapped}")
print(f"cell area       {cell_area / dbu ** 2:.1f} um2")
print(f"macro area      {macro_area / dbu ** 2:.1f} um2")
print(f"core            {stage.to_microns(block, width):.2f} x {stage.to_microns(block, height):.2f} um, {rows} rows")
print(f"die             {stage.to_microns(block, die.dx()):.2f} x {stage.to_microns(block, die.dy()):.2f} um")

design.writeDb(stage.env("OUT"))
