# ============================================================
# stage.py : shared steps of the Python stages on OpenDB
# ============================================================

import os
import re
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))


def env(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"error: environment variable {name} is not set")
    return value


# The Tech object must outlive the session, or OpenROAD crashes.
_techs = []


def open_database(path):
    _techs.append(Tech())
    design = Design(_techs[-1])
    design.readDb(path)
    return design


def open_netlist(netlist, top, extra_lefs=()):
    _techs.append(Tech())
    design = Design(_techs[-1])
    commands = [f"source {FLOW_DIR}/libraries.tcl",
                "read_lef $tech_lef",
                "foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }"]
    commands += [f"read_lef {lef}" for lef in extra_lefs]
    commands += [f"read_verilog {netlist}", f"link_design {top}"]
    design.evalTclString("\n".join(commands))
    return design


def microns(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def to_microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap_down(value, grid):
    return (value // grid) * grid


def snap_up(value, grid):
    return -((-value) // grid) * grid


def site(block, name="asap7sc7p5t"):
    for lib in block.getDb().getLibs():
        found = lib.findSite(name)
        if found:
            return found
    sys.exit(f"error: site {name} not found")


def std_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def macros(block, master=None):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if master:
        found = [inst for inst in found if inst.getMaster().getName() == master]
    return sorted(found, key=lambda inst: inst.getName())


# ------------------------------------------------------------
# Synchronizer flops
# ------------------------------------------------------------
# Every synchronizer is an rdc_sync, whose first flop keeps the name of its
# meta signal. The second flop takes the name of the signal that it drives
# in the parent, so it is found as the flop that the first one feeds through
# inverters and buffers.
def synchronizer_flops(block):
    found = set()
    for inst in block.getInsts():
        if not re.search(r"_sync\\?\.meta\b", inst.getName()) or inst.findITerm("CLK") is None:
            continue
        found.add(inst.getName())
        nets = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
        while nets:
            net = nets.pop()
            if net is None:
                continue
            for term in net.getITerms():
                load = term.getInst()
                if not term.isInputSignal() or load == inst:
                    continue
                if load.findITerm("CLK") is not None and term.getMTerm().getName() == "D":
                    found.add(load.getName())
                elif re.match(r"(BUF|INV)", load.getMaster().getName()):
                    nets += [out.getNet() for out in load.getITerms() if out.isOutputSignal()]
    return found


# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------
# ASAP7's only scan flop is SDFHx1 (D, SI, SE, CLK, QN). Synthesis maps every
# plain flop to DFFHQNx1, which has the same outputs, so each is rebuilt as
# SDFHx1 on the same nets, with SE on the scan enable and SI left for stitching.
# Synchronizer flops stay plain and off the chains, because a scan mux between
# their stages would eat into the settling time.
def swap_scan_flops(block, enable_port="scan_en"):
    db = block.getDb()
    scan_master = db.findMaster("SDFHx1_ASAP7_75t_L")
    enable = block.findBTerm(enable_port).getNet()
    keep = synchronizer_flops(block)
    plain = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFFHQNx") and inst.getName() not in keep]
    for old in plain:
        name = old.getName()
        nets = {term.getMTerm().getName(): term.getNet() for term in old.getITerms()}
        old.rename(name + "_plain")
        new = odb.dbInst_create(block, scan_master, name)
        for pin in ("D", "CLK", "QN"):
            if nets.get(pin):
                new.findITerm(pin).connect(nets[pin])
        new.findITerm("SE").connect(enable)
        odb.dbInst_destroy(old)
    return len(plain)


# ------------------------------------------------------------
# Rows and tracks
# ------------------------------------------------------------
def make_rows(block, core):
    row_site = site(block)
    width = row_site.getWidth()
    height = row_site.getHeight()
    count = (core.yMax() - core.yMin()) // height
    sites = (core.xMax() - core.xMin()) // width
    for index in range(count):
        orient = "R0" if index % 2 == 0 else "MX"
        odb.dbRow_create(block, f"ROW_{index}", row_site, core.xMin(),
                         core.yMin() + index * height, orient, "HORIZONTAL",
                         sites, width)
    return count


def make_tracks(design):
    design.evalTclString(
        "source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")


# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
PIN_LENGTH = 0.24


def track_positions(block, layer_name, start, end):
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    vertical = layer.getDirection() == "VERTICAL"
    origin, count, step = (grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0))
    first = origin + max(0, -((origin - start) // step)) * step
    return list(range(first, min(end, origin + count * step) + 1, step))


def place_pin(block, bterm, layer_name, edge, position):
    layer = block.getTech().findLayer(layer_name)
    die = block.getDieArea()
    half = layer.getWidth() // 2
    length = microns(block, PIN_LENGTH)
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    if edge == "north":
        box = (position - half, die.yMax() - length, position + half, die.yMax())
    elif edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + length)
    elif edge == "west":
        box = (die.xMin(), position - half, die.xMin() + length, position + half)
    else:
        box = (die.xMax() - length, position - half, die.xMax(), position + half)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


# Pins of one edge in the order given, spread evenly over [start, end] on
# the layer's tracks.
def spread_pins(block, bterms, layer_name, edge, start, end):
    tracks = track_positions(block, layer_name, start, end)
    if len(bterms) > len(tracks):
        sys.exit(f"error: {len(bterms)} pins do not fit {len(tracks)} tracks on the {edge} edge")
    step = len(tracks) / len(bterms)
    for index, bterm in enumerate(bterms):
        place_pin(block, bterm, layer_name, edge, tracks[int((index + 0.5) * step)])


def bus_bits(block, name, first=None, last=None):
    bits = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bterm.getName())
        if match:
            index = int(match.group(1)) if match.group(1) else 0
            if (first is None or index >= first) and (last is None or index <= last):
                bits.append((index, bterm))
    return [bterm for index, bterm in sorted(bits, key=lambda item: item[0])]


# Rows of RGB bytes, top row first, as an uncompressed-filter PNG
def write_png(path, pixels, width, height):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))
