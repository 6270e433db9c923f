# ============================================================
# floorplan.py : top outline around four partitions in a row
# ============================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import odb
import stage

design = stage.open_netlist(stage.env("NETLIST"), "rdc_top", [stage.env("BLOCK_LEF")])
block = design.getBlock()
swapped = stage.swap_scan_flops(block)

# ------------------------------------------------------------
# Outline from the partition's size
# ------------------------------------------------------------
# West to east: the APB and reset strip, four partitions with their
# channels and a narrow east margin. South to north: the return strip
# with the staging RAMs, the partitions, the client strip.
partitions = stage.macros(block, "rdc_chan")
if len(partitions) != 4:
    sys.exit(f"error: expected 4 partitions, found {len(partitions)}")
master = partitions[0].getMaster()


def length(name):
    return stage.microns(block, float(stage.env(name)))


grid = stage.microns(block, 2.16)
width = length("WEST_STRIP") + 4 * master.getWidth() + 3 * length("CHANNEL") + length("EAST_STRIP")
height = length("SOUTH_STRIP") + master.getHeight() + length("NORTH_STRIP")
width = stage.snap_up(width, grid)
height = stage.snap_up(height, grid)
margin = stage.snap_up(length("CORE_MARGIN"), grid)

die = odb.Rect(0, 0, width + 2 * margin, height + 2 * margin)
core = odb.Rect(margin, margin, margin + width, margin + height)
block.setDieArea(die)
block.setCoreArea(core)
rows = stage.make_rows(block, core)
stage.make_tracks(design)

print(f"scan flops      {swapped}")
print(f"partition       {stage.to_microns(block, master.getWidth()):.2f} x {stage.to_microns(block, master.getHeight()):.2f} um")
print(f"core            {stage.to_microns(block, width):.2f} x {stage.to_microns(block, height):.2f} um, {rows} rows")
print(f"die             {stage.to_microns(block, die.dx()):.2f} x {stage.to_microns(block, die.dy()):.2f} um")

design.writeDb(stage.env("OUT"))
