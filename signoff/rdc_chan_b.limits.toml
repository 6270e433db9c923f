# Revision B of the channel partition (rdc_chan_b): the waiter cap as a functional
# ECO on revision A's routed partition. Same limits as rdc_chan, plus the ECO's own:
# floorplan, macros, pins and clock tree frozen, at most 200 cells added or moved.
include = "signoff/rdc_chan.limits.toml"

[frozen]
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200
