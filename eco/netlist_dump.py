# ============================================================
# netlist_dump.py : flat netlist of a database as JSON
# ============================================================

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import stage

# Source
# NETLIST with TOP reads a Verilog netlist, DB a database.
if os.environ.get("DB"):
    design = stage.open_database(os.environ["DB"])
else:
    design = stage.open_netlist(stage.env("NETLIST"), stage.env("TOP"))
block = design.getBlock()

# Cells and their signal pins
cells = []
outputs = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in outputs:
        outputs[master.getName()] = [mterm.getName() for mterm in master.getMTerms()
                                     if mterm.getIoType() == "OUTPUT"]
    pins = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is not None:
            pins[iterm.getMTerm().getName()] = net.getName()
    cells.append([inst.getName(), inst.getMaster().getName(), pins])

# Ports
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if bterm.getNet() is not None:
        ports[bterm.getNet().getName()] = bterm.getIoType()

with open(stage.env("OUT"), "w") as out:
    json.dump({"top": block.getName(), "cells": cells, "ports": ports, "outputs": outputs}, out)
print(f"{len(cells)} cells, {len(ports)} ports")
