import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


shapes = {"die": microns(block.getDieArea()), "core": microns(block.getCoreArea()),
          "macros": [], "cells": [], "clock": [], "spares": [], "pins": []}

# macros, cells, clock buffers and spare cells
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK":
        shapes["macros"].append(microns(inst.getBBox()))
    elif inst.isPlaced() and master.getType() == "CORE":
        kind = "clock" if master.getName().startswith("sky130_fd_sc_hd__clkbuf") else "cells"
        if inst.getName().startswith("spare_"):
            kind = "spares"
        shapes[kind].append(microns(inst.getBBox()))

# signal pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            shapes["pins"].append(microns(box))

with open(sys.argv[2], "w") as handle:
    json.dump(shapes, handle)
