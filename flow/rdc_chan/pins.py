# ============================================================
# pins.py : partition pins in data-flow order
# ============================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import stage

design = stage.open_database(stage.env("IN"))
block = design.getBlock()
die = block.getDieArea()


def bits(name, first=None, last=None):
    return stage.bus_bits(block, name, first, last)


corner = stage.microns(block, float(stage.env("PIN_CORNER")))

# ------------------------------------------------------------
# North edge
# ------------------------------------------------------------
# Configuration comes from the APB unit on the west, the lookup ports from
# the steering registers of client ports 0 to 3, west to east. The top runs
# its chains through the row from east to west, so scan leaves at the west
# corner and enters at the east corner, next to the neighbouring partitions.
north = bits("scan_out")
north += bits("cfg_valid") + bits("cfg_write") + bits("cfg_addr") + bits("cfg_wdata") + bits("cfg_rdata")
for port in range(4):
    north += bits("lk_valid", port, port) + bits("lk_ready", port, port)
    north += bits("lk_addr", 36 * port, 36 * port + 35)
    north += bits("lk_mask", 2 * port, 2 * port + 1)
    north += bits("lk_tag", 10 * port, 10 * port + 9)
north += bits("scan_in")

# ------------------------------------------------------------
# South edge
# ------------------------------------------------------------
# Queues 0 and 1 and waiter lists 0 and 1 sit in the west column, 2 and 3 in
# the east, so their pins flank the return interface and the clock, which
# enters at the middle of the edge.
def queue(group):
    return bits("bq_valid", group, group) + bits("bq_ready", group, group) + \
        bits("bq_data", 46 * group, 46 * group + 45)


def records(port):
    return bits("wl_record", 64 * port, 64 * port + 63)


centre = bits("ret_close_valid") + bits("ret_close_entry") + bits("ret_read_valid") + \
    bits("ret_read_entry") + bits("ret_free_valid") + bits("ret_free_entry") + \
    bits("rst_n") + bits("scan_en") + bits("wl_valid") + bits("wl_entry") + \
    bits("wl_mask") + bits("wl_count")
south = queue(0) + queue(1) + records(0) + records(1) + centre + records(2) + records(3) + queue(2) + queue(3)
south.insert(len(south) // 2, *bits("clk"))

# ------------------------------------------------------------
# Placement and completeness
# ------------------------------------------------------------
placed = {bterm.getName() for bterm in north + south}
missing = sorted(bterm.getName() for bterm in block.getBTerms()
                 if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed)
if missing or len(placed) != len(north) + len(south):
    sys.exit(f"error: pins without a side or placed twice: {missing[:20]}")

stage.spread_pins(block, north, "M5", "north", die.xMin() + corner, die.xMax() - corner)
stage.spread_pins(block, south, "M5", "south", die.xMin() + corner, die.xMax() - corner)
print(f"pins            {len(north)} north, {len(south)} south")

design.writeDb(stage.env("OUT"))
