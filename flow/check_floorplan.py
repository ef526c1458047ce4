import math
import os
import re
import sys

import odb

WEST = re.compile(r"^(tag_\w+|ring_\w+|clk|rst_n|scan_en|scan_mode|scan_in)(\[\d+\])?$")
EAST = re.compile(r"^(tlm_\w+|srf_\w+|scan_out)(\[\d+\])?$")
PIN_LAYERS = {"met2", "met3"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
DOMAINS = [("clk", 8), ("ring_clk", 1)]
ASPECT = (1.35, 1.75)
UTILIZATION_TOLERANCE = 1.0
TOP_EDGE_GRID = (6.9, 1.5)
CHIP_PITCH = 39.44
CHIP_PHASE = {"VDD": 25.72, "VSS": 6.00}
SPARE_REACH = 50
SRAM_SUPPLY = {"VDD": "vccd1", "VSS": "vssd1"}
MEAN_HOP_LIMIT = 50.0

failures = []


def check(condition, message):
    print("%s  %s" % ("pass" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def load(path):
    if not os.path.exists(path):
        sys.exit("check_floorplan: no database " + path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_buffer(inst):
    return re.search(r"__(buf|clkbuf)_\d+$", inst.getMaster().getName()) is not None


def is_tap(inst):
    return re.search(r"__(tapvpwrvgnd|fill|decap)", inst.getMaster().getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        if re.search(r"dlclkp_\d+$", inst.getMaster().getName()):
            iterm = inst.findITerm("CLK")
            continue
        pins = inputs(inst)
        if len(pins) != 1:
            return ""
        iterm = pins[0]
    return ""


def source_inst(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None or net.getBTerms():
            return None
        source = driver(net)
        if source is None:
            return None
        if not is_buffer(source.getInst()):
            return source.getInst()
        iterm = inputs(source.getInst())[0]
    return None


def loads_through_buffers(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0]
            if output.getNet() is not None:
                found += loads_through_buffers(output.getNet())
        else:
            found.append(iterm)
    return found


def ports_through_buffers(net):
    found = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            output = [pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()][0]
            if output.getNet() is not None:
                found += ports_through_buffers(output.getNet())
    return found


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def utilization(block, with_taps):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        if is_tap(inst) and not with_taps:
            continue
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
    return 100.0 * area / (core.dx() * core.dy())


def check_outline(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    aspect = width / height
    print("      die %.2f x %.2f um, core %.2f x %.2f um" % (
        microns(block, die.dx()), microns(block, die.dy()), width, height))
    check(ASPECT[0] <= aspect <= ASPECT[1],
          "core aspect %.2f within %.2f to %.2f, wide side horizontal" % (aspect, *ASPECT))


def check_utilization(floorplan, placed):
    target = float(os.environ["TARGET_UTILIZATION"])
    start = utilization(floorplan, with_taps=False)
    check(abs(start - target) <= UTILIZATION_TOLERANCE,
          "floorplan utilization %.1f%% (cells and macros over the core), target %.0f%%" % (start, target))
    print("      placed utilization %.1f%% with taps and buffers, %.1f%% without taps" % (
        utilization(placed, with_taps=True), utilization(placed, with_taps=False)))


def srams(block):
    fifo, banks = [], {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != os.environ["SRAM_MASTER"]:
            continue
        name = inst.getName()
        match = re.search(r"(?:\[|bank_?|slope_?|lane_?)([0-9]+)", name, re.I)
        if re.search("fifo", name, re.I):
            fifo.append(inst)
        elif match:
            banks.setdefault(int(match.group(1)), []).append(inst)
        else:
            check(False, "SRAM %s is neither the FIFO nor a numbered bank" % name)
    return fifo, banks


def check_macros(block):
    fifo, banks = srams(block)
    slopes = int(os.environ.get("NUM_SLOPES", "8"))
    check(len(fifo) == 1 and sorted(banks) == list(range(slopes))
          and all(len(found) == 1 for found in banks.values()),
          "one FIFO SRAM and banks 0 to %d, one SRAM each" % (slopes - 1))
    if len(fifo) != 1 or sorted(banks) != list(range(slopes)):
        return
    core = block.getCoreArea()
    north_count = (slopes + 1) // 2
    north = [fifo[0]] + [banks[k][0] for k in range(north_count)]
    south = [banks[k][0] for k in range(north_count, slopes)]
    gap = float(os.environ["SRAM_GAP"])
    grid, lift = TOP_EDGE_GRID

    for row, orient, read_side in ((north, "MX", "south"), (south, "R0", "north")):
        boxes = [inst.getBBox() for inst in row]
        check(len({box.yMin() for box in boxes}) == 1, "%s row on one line: %s" % (
            read_side == "south" and "north" or "south", ", ".join(inst.getName() for inst in row)))
        check(all(a.xMax() < b.xMin() for a, b in zip(boxes, boxes[1:])),
              "row runs west to east in data-flow order")
        gaps = [microns(block, b.xMin() - a.xMax()) for a, b in zip(boxes, boxes[1:])]
        if gaps:
            check(min(gaps) >= gap - 0.5, "channels between SRAMs %.1f um or more (smallest %.1f)" % (
                gap, min(gaps)))
        for inst in row:
            box = inst.getBBox()
            read_pin = inst.findITerm("dout1[0]").getBBox()
            facing = "south" if read_pin.yMin() == box.yMin() else (
                "north" if read_pin.yMax() == box.yMax() else "side")
            check(inst.getOrient() == orient and facing == read_side,
                  "%s is %s with its read port facing %s" % (inst.getName(), inst.getOrient(), facing))
            top = microns(block, box.yMax())
            offset = top - grid * int(top / grid)
            check(abs(offset - lift) < 0.01,
                  "%s top edge %.2f um lies %.2f um above a multiple of %.1f um (target %.1f)" % (
                      inst.getName(), top, offset, grid, lift))
    for k in range(north_count, slopes):
        upper = banks[k - north_count][0].getBBox()
        lower = banks[k][0].getBBox()
        check(upper.xMin() == lower.xMin() and lower.yMax() < upper.yMin(),
              "bank %d lies under bank %d" % (k, k - north_count))

    margins = {
        "west": microns(block, min(inst.getBBox().xMin() for inst in north) - core.xMin()),
        "north": microns(block, core.yMax() - north[0].getBBox().yMax()),
        "south": microns(block, south[0].getBBox().yMin() - core.yMin()) if south else 0.0,
    }
    check(margins["west"] >= float(os.environ["SRAM_END_MARGIN"]) - 0.5,
          "west end channel %.1f um" % margins["west"])
    for side in ("north", "south"):
        check(margins[side] >= float(os.environ["SRAM_EDGE_MARGIN"]) - 0.5,
              "%s edge strip %.1f um" % (side, margins[side]))
    channel = microns(block, north[0].getBBox().yMin() - (south[0].getBBox().yMax() if south else core.yMin()))
    print("      central channel %.1f um high" % channel)


def check_keepouts(block):
    keepout = int(float(os.environ["SRAM_KEEPOUT"]) * block.getDbUnitsPerMicron())
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            if (box.xMin() < macro.xMax() + keepout and macro.xMin() - keepout < box.xMax()
                    and box.yMin() < macro.yMax() + keepout and macro.yMin() - keepout < box.yMax()):
                intruders.append(inst.getName())
                break
    check(not intruders, "no cell within %s um of an SRAM (%d inside: %s)" % (
        os.environ["SRAM_KEEPOUT"], len(intruders), " ".join(intruders[:5])))
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    check(len(soft) >= len(macros) - 2, "%d soft blockages over the channels between SRAMs" % len(soft))


def check_pins(block):
    die = block.getDieArea()
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if box.xMin() == die.xMin():
                    side = "west"
                elif box.xMax() == die.xMax():
                    side = "east"
                elif box.yMax() == die.yMax():
                    side = "north"
                elif box.yMin() == die.yMin():
                    side = "south"
                else:
                    side = "inside"
                wanted = "west" if WEST.match(name) else ("east" if EAST.match(name) else "none")
                if side != wanted or layer not in PIN_LAYERS:
                    misplaced.append("%s on %s %s (wanted %s)" % (name, side, layer, wanted))
        if not bterm.getBPins():
            misplaced.append(name + " has no pin")
    check(not misplaced, "pins: inputs and ring west, outputs east, none north or south, on %s%s" % (
        "/".join(sorted(PIN_LAYERS)), (": " + "; ".join(misplaced[:6])) if misplaced else ""))


def placed_box(inst, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for point in corners:
        inst.getTransform().apply(point)
    xs = sorted(point.x() for point in corners)
    ys = sorted(point.y() for point in corners)
    return odb.Rect(xs[0], ys[0], xs[1], ys[1])


def supply_shapes(block, net):
    straps, met4, vias = [], [], []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via.getBottomLayer().getName() == "met4" and via.getTopLayer().getName() == "met5":
                    vias.append(box)
            elif box.getTechLayer().getName() == "met5":
                straps.append(box)
            elif box.getTechLayer().getName() == "met4":
                met4.append(box)
    return straps, met4, vias


def ring_sides(block, pin_name):
    sides = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != os.environ["SRAM_MASTER"]:
            continue
        for mpin in inst.getMaster().findMTerm(pin_name).getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == "met4":
                    sides.append((inst.getName(), placed_box(inst, box)))
    return sides


def check_supply(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    for name, phase in CHIP_PHASE.items():
        net = block.findNet(name)
        bterm = block.findBTerm(name)
        wrong = []
        for pin in bterm.getBPins() if bterm else []:
            for box in pin.getBoxes():
                centre = microns(block, (box.yMin() + box.yMax()) / 2)
                if box.getTechLayer().getName() != "met5" or abs((centre - phase) / CHIP_PITCH
                                                                  - round((centre - phase) / CHIP_PITCH)) > 1e-3:
                    wrong.append("%s at %.2f" % (box.getTechLayer().getName(), centre))
        check(bterm is not None and net is not None and not wrong,
              "%s pins only on met5 straps centred %.2f um above each %.2f um of the chip grid%s" % (
                  name, phase, CHIP_PITCH, (": " + ", ".join(wrong[:4])) if wrong else ""))
        if net is None:
            continue

        # straps: every position of the grid that fits in the core, across the die
        straps, met4, vias = supply_shapes(block, net)
        half = 1.6
        expected = []
        centre = phase
        while centre + half <= microns(block, core.yMax()) + 1e-6:
            if centre - half >= microns(block, core.yMin()) - 1e-6:
                expected.append(round(centre, 2))
            centre += CHIP_PITCH
        centres = sorted(round(microns(block, (box.yMin() + box.yMax()) / 2), 2) for box in straps)
        short = [box for box in straps if box.xMin() > die.xMin() or box.xMax() < die.xMax()]
        check(centres == expected and not short,
              "%s: %d met5 straps from %.2f to %.2f um, every grid position inside the core, each across "
              "the die (%d found%s)" % (name, len(expected), expected[0], expected[-1], len(centres),
                                        ", %d short" % len(short) if short else ""))

        # a via4 wherever a strap crosses a met4 strap or SRAM ring side of its net
        targets = [("met4 strap", box) for box in met4] + ring_sides(block, SRAM_SUPPLY[name])
        missing = []
        crossings = 0
        sides_joined = {}
        for strap in straps:
            for owner, target in targets:
                if target.yMin() > strap.yMin() or target.yMax() < strap.yMax():
                    continue
                if target.xMax() <= strap.xMin() or target.xMin() >= strap.xMax():
                    continue
                crossings += 1
                joined = any(target.xMin() <= (via.xMin() + via.xMax()) // 2 <= target.xMax()
                             and strap.yMin() <= (via.yMin() + via.yMax()) // 2 <= strap.yMax() for via in vias)
                if owner != "met4 strap":
                    key = (owner, target.xMin())
                    sides_joined[key] = sides_joined.get(key, 0) + (1 if joined else 0)
                if not joined:
                    missing.append("%s at (%.2f, %.2f)" % (owner, microns(block, target.xMin()),
                                                            microns(block, strap.yMin())))
        sides = {(owner, box.xMin()) for owner, box in targets if owner != "met4 strap"}
        bare = [key for key in sides if not sides_joined.get(key)]
        check(crossings and not missing and not bare,
              "%s: via4 at all %d crossings of a met5 strap with a met4 strap or SRAM ring side, "
              "%d ring sides joined by %d to %d straps each%s" % (
                  name, crossings, len(sides), min(sides_joined.values(), default=0),
                  max(sides_joined.values(), default=0),
                  (": missing at " + ", ".join(missing[:4])) if missing else ""))


def check_layers(block):
    check(os.environ.get("MIN_ROUTING_LAYER") == "met1" and os.environ.get("MAX_ROUTING_LAYER") == "met4",
          "flow routes signals on %s to %s" % (os.environ.get("MIN_ROUTING_LAYER"),
                                               os.environ.get("MAX_ROUTING_LAYER")))
    # li1 below met1 carries the router's pin access, so only higher layers count
    top_level = block.getDataBase().getTech().findLayer(max(SIGNAL_LAYERS)).getRoutingLevel()
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                above.add(net.getName())
    check(not above, "no signal wire above met4 (%d nets)" % len(above))


def check_scan(block):
    flops = {}
    nonscan = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.findMTerm("SCD") is not None:
            flops[inst.getName()] = inst
        elif re.search(r"__e?df\w+_\d+$", master.getName()) or re.search(r"__dl\w*x\w*_\d+$", master.getName()):
            nonscan.append(inst.getName())
    check(not nonscan, "full scan: no flop without scan (%d: %s)" % (len(nonscan), " ".join(nonscan[:5])))

    domain, falling = {}, set()
    for name, inst in flops.items():
        pin = inst.findITerm("CLK") or inst.findITerm("CLK_N")
        domain[name] = clock_root(pin)
        if pin.getMTerm().getName() == "CLK_N":
            falling.add(name)
    enable = block.findBTerm("scan_en")
    enabled = {iterm.getInst().getName() for iterm in loads_through_buffers(enable.getNet())
               if iterm.getMTerm().getName() == "SCE"} if enable and enable.getNet() else set()
    check(set(flops) <= enabled, "scan_en reaches every scan flop (%d of %d)" % (
        len(set(flops) & enabled), len(flops)))

    seen = set()
    index = 0
    for name, count in DOMAINS:
        lengths = []
        for _ in range(count):
            chain, hops, problem = [], [], ""
            bterm = block.findBTerm("scan_in[%d]" % index)
            net = bterm.getNet() if bterm else None
            while net is not None:
                if "scan_out[%d]" % index in ports_through_buffers(net) and chain:
                    break
                scan_pins = [iterm for iterm in loads_through_buffers(net)
                             if iterm.getMTerm().getName() == "SCD"]
                if len(scan_pins) != 1:
                    problem = "%d scan inputs after %s" % (len(scan_pins), chain[-1] if chain else "scan_in")
                    break
                inst = scan_pins[0].getInst()
                if inst.getName() in seen:
                    problem = "loops back to " + inst.getName()
                    break
                if chain:
                    (x0, y0), (x1, y1) = center(flops[chain[-1]]), center(inst)
                    hops.append(microns(block, abs(x1 - x0) + abs(y1 - y0)))
                chain.append(inst.getName())
                seen.add(inst.getName())
                net = inst.findITerm("Q").getNet()
            else:
                problem = problem or "ends without reaching scan_out[%d]" % index
            if not problem:
                strangers = [flop for flop in chain if domain[flop] != name]
                if strangers:
                    problem = "%d flops of another domain, %s" % (len(strangers), strangers[0])
            edges = [flop in falling for flop in chain]
            if not problem and edges != sorted(edges, reverse=True):
                problem = "a falling-edge flop follows a rising-edge one"
            if not problem:
                last = flops[chain[-1]]
                source = source_inst(last.findITerm("D"))
                if source is not None and (re.search(r"__conb_\d+$", source.getMaster().getName())
                                           or domain.get(source.getName(), name) != name):
                    problem = "ends on the synchronizer first stage " + chain[-1]
            mean = sum(hops) / len(hops) if hops else 0.0
            check(not problem and mean <= MEAN_HOP_LIMIT,
                  "chain %d (%s): %d flops, mean hop %.1f um%s" % (
                      index, name, len(chain), mean, (", " + problem) if problem else ""))
            lengths.append(len(chain))
            index += 1
        if lengths:
            check(max(lengths) - min(lengths) <= 1, "%s chains balanced (%d to %d flops)" % (
                name, min(lengths), max(lengths)))
    missing = sorted(set(flops) - seen)
    check(not missing, "every scan flop in a chain (%d left out: %s)" % (len(missing), " ".join(missing[:5])))
    return flops, domain



def check_ring_corner(block, flops, domain):
    fifo, banks = srams(block)
    slopes = int(os.environ.get("NUM_SLOPES", "8"))
    first_south = banks.get((slopes + 1) // 2)
    if not first_south:
        check(False, "ring corner: no south row")
        return
    corner = first_south[0].getBBox()
    ring = [name for name, clock in domain.items() if clock == "ring_clk" and not name.startswith("spare_")]
    outside = [name for name in ring
               if flops[name].getBBox().xMax() > corner.xMin() or flops[name].getBBox().yMin() > corner.yMax()]
    check(ring and not outside, "ring_clk flops in the south-west corner under the FIFO (%d of %d outside%s)" % (
        len(outside), len(ring), (": " + " ".join(outside[:4])) if outside else ""))

    # The ring's spare group stands beside the status snapshot, on the
    # corner's north side, so its ring_clk flop may lie just outside it.
    reach = SPARE_REACH * block.getDbUnitsPerMicron()
    spares = [name for name, clock in domain.items() if clock == "ring_clk" and name.startswith("spare_")]
    far = [name for name in spares
           if flops[name].getBBox().xMax() > corner.xMin() + reach or flops[name].getBBox().yMin() > corner.yMax() + reach]
    check(spares and not far, "spare ring_clk flops within %d um of the south-west corner (%d of %d farther%s)" % (
        SPARE_REACH, len(far), len(spares), (": " + " ".join(far)) if far else ""))


def main():
    results = os.environ.get("RESULTS_DIR", ".")
    placed_path = os.environ.get("CHECK_ODB", os.path.join(results, "3_place.odb"))
    floorplan_path = os.environ.get("CHECK_FLOORPLAN_ODB", os.path.join(results, "2_floorplan.odb"))
    _, floorplan = load(floorplan_path)
    _, placed = load(placed_path)
    print("check_floorplan: %s" % placed_path)

    check_outline(placed)
    check_utilization(floorplan, placed)
    check_macros(placed)
    check_keepouts(placed)
    check_pins(placed)
    check_supply(placed)
    check_layers(placed)
    flops, domain = check_scan(placed)
    check_ring_corner(placed, flops, domain)

    if failures:
        print("check_floorplan: %d failures" % len(failures))
        sys.exit(1)
    print("check_floorplan: all targets met")


main()
