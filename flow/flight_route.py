import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))
import flight_vias  # noqa: E402

parser = argparse.ArgumentParser(
    prog="openroad -python flow/flight_route.py",
    description="Route the changed nets of a metal-only patch while every other net is held.")
parser.add_argument("patched", help="patched database (.odb)")
parser.add_argument("changed", help="changed nets, one name a line as the database prints it")
parser.add_argument("output", help="routed database (.odb); its DEF is written beside it")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--source", action="append", default=[], help="Tcl settings sourced before global route")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--work", required=True, help="folder for the scratch session's files")
parser.add_argument("--bottom-layer", default="met1")
parser.add_argument("--top-layer", default="met4")
parser.add_argument("--end-iteration", type=int, help="last iteration of the detailed router")
parser.add_argument("--clip", help="cells whose pins on changed nets the router sees without the li1 under other nets' met1, a name a line")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
log_file = open(os.path.join(args.work, "flight_route.log"), "w")
started = time.time()
failures = []


def log(text):
    line = "flight_route: %s" % text
    print(line, flush=True)
    log_file.write(line + "\n")
    log_file.flush()


def step(name):
    log("%-28s at %7.1f s" % (name, time.time() - started))


def fail(text):
    failures.append(text)
    log("FAIL " + text)


def stop():
    log("%d failures, %.1f s" % (len(failures), time.time() - started))
    log_file.close()
    sys.stdout.flush()
    # sys.exit would print a traceback under openroad -python
    os._exit(1 if failures else 0)


def def_sections(path):
    """DEF lines by section; the header holds every line outside a counted section."""
    sections = collections.defaultdict(list)
    current = "header"
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            words = line.split()
            if current == "header" and len(words) == 3 and words[2] == ";" and words[1].isdigit():
                current = words[0]
                continue
            if current != "header" and line.startswith("END " + current):
                current = "header"
                continue
            # the writer's date and comments say nothing about the layout
            if current == "header" and line.startswith("#"):
                continue
            sections[current].append(line)
    return sections


def def_items(lines):
    items = {}
    name = None
    for line in lines:
        words = line.split()
        if len(words) > 1 and words[0] == "-":
            name = words[1]
            items[name] = []
        if name is not None:
            items[name].append(line)
    return items


def routing(name, lines):
    """The routing statements of a NETS item, each as (layer, taper, elements)."""
    words = " ".join(lines).split()
    if words[-1] == ";":
        words = words[:-1]
    if "ROUTED" not in words:
        return []
    first = words.index("ROUTED")
    if words[first - 1] != "+":
        raise ValueError("net %s: unparsed routing %s" % (name, " ".join(words[first - 1:first + 4])))
    statements = []
    current = []
    for word in words[first + 1:]:
        if word == "NEW":
            statements.append(current)
            current = []
        elif word.startswith("+"):
            raise ValueError("net %s: unparsed keyword %s after the routing" % (name, word))
        else:
            current.append(word)
    statements.append(current)

    result = []
    for statement in statements:
        layer = statement[0]
        index = 1
        taper = False
        if index < len(statement) and statement[index] == "TAPER":
            taper = True
            index += 1
        elements = []
        x = y = None
        while index < len(statement):
            word = statement[index]
            if word == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                if len(values) not in (2, 3):
                    raise ValueError("net %s: unparsed point %s" % (name, " ".join(values)))
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                elements.append(("point", x, y, extension))
                index = close + 1
            elif word == "RECT":
                if statement[index + 1:index + 2] != ["("] or statement[index + 6:index + 7] != [")"]:
                    raise ValueError("net %s: unparsed patch" % name)
                elements.append(("rect",) + tuple(int(value) for value in statement[index + 2:index + 6]))
                index += 7
            elif word in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
                raise ValueError("net %s: unparsed keyword %s in the routing" % (name, word))
            else:
                elements.append(("via", word))
                index += 1
        result.append((layer, taper, elements))
    return result


def connections(lines):
    words = " ".join(lines).split()
    if "ROUTED" in words:
        return words[:words.index("ROUTED") - 1]
    return [word for word in words if word != ";"]


def layer_lengths(statements):
    """Centre-line length of a net's routing on each layer, in database units."""
    lengths = collections.Counter()
    for layer, taper, elements in statements:
        previous = None
        for element in elements:
            if element[0] == "point" and previous is not None and layer is not None:
                lengths[layer] += abs(element[1] - previous[1]) + abs(element[2] - previous[2])
            if element[0] == "point":
                previous = element
            elif element[0] == "via":
                layer = None
    return lengths


def patches(name, statements):
    """The router's patches (RECT) as absolute rectangles; the path iterator of odb leaves them out."""
    result = []
    for layer, taper, elements in statements:
        point = None
        for element in elements:
            if element[0] == "point":
                point = element
            elif element[0] == "via":
                layer = None
            elif element[0] == "rect":
                if point is None or layer is None:
                    raise ValueError("net %s: a patch that follows no point on a layer" % name)
                x, y = point[1], point[2]
                result.append(("rect", layer, x + element[1], y + element[2], x + element[3], y + element[4]))
    return result


def wire_shapes(wire):
    """Segments (with their extensions) and vias of a wire, patches excepted."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append(("via", via.getName(), shape.point.x(), shape.point.y()))
            else:
                shapes.append(("rect", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def find_via(block, name):
    return block.getDb().getTech().findVia(name) or block.findVia(name)


def digest(shapes):
    keys = sorted(" ".join(str(value) for value in shape) for shape in shapes)
    return hashlib.sha256("\n".join(keys).encode()).hexdigest()


def special_boxes(shape):
    """Special wire boxes for a held rectangle, shortened by half their width at
    both ends along their direction. The width must be even, so a square or a
    box with an odd width is cut across into pieces of even width."""
    layer, x1, y1, x2, y2 = shape[1:]
    if x2 - x1 > y2 - y1 and (y2 - y1) % 2 == 0:
        width = y2 - y1
        return [(layer, x1 + width // 2, y1, x2 - width // 2, y2, odb.dbSBox.HORIZONTAL, width)]
    if y2 - y1 > x2 - x1 and (x2 - x1) % 2 == 0:
        width = x2 - x1
        return [(layer, x1, y1 + width // 2, x2, y2 - width // 2, odb.dbSBox.VERTICAL, width)]
    if (y2 - y1) % 2 == 0:
        return [(layer, x1 + width // 2, low, x2 - width // 2, low + width, odb.dbSBox.HORIZONTAL, width)
                for low, width in even_pieces(y1, y2, x2 - x1)]
    if (x2 - x1) % 2 == 0:
        return [(layer, low, y1 + width // 2, low + width, y2 - width // 2, odb.dbSBox.VERTICAL, width)
                for low, width in even_pieces(x1, x2, y2 - y1)]
    raise ValueError("a held %s box %d %d %d %d has two odd sides" % (layer, x1, y1, x2, y2))


def even_pieces(low, high, length):
    """Cut low..high into pieces of even width, each shorter than length."""
    widest = (length - 1) // 2 * 2
    if widest < 2:
        raise ValueError("no even cut of %d..%d below %d" % (low, high, length))
    count = -(-(high - low) // widest)
    widths = [(high - low) // count // 2 * 2] * count
    for index in range((high - low - sum(widths)) // 2):
        widths[index] += 2
    pieces = []
    for width in widths:
        pieces.append((low, width))
        low += width
    return pieces


def router_view(layer, x1, y1, x2, y2, direction, width):
    if direction == odb.dbSBox.HORIZONTAL:
        return ("rect", layer, x1 - width // 2, y1, x2 + width // 2, y2)
    return ("rect", layer, x1, y1 - width // 2, x2, y2 + width // 2)


def held_view(shapes):
    """Held shapes as the detailed router is meant to see them in the scratch session."""
    view = []
    for shape in shapes:
        if shape[0] == "via":
            view.append(shape)
        else:
            view += [router_view(*box) for box in special_boxes(shape)]
    return view


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.append(("via", via.getName(), x, y))
            else:
                direction = box.getDirection()
                width = box.getDY() if direction == odb.dbSBox.HORIZONTAL else box.getDX()
                shapes.append(router_view(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                                          box.yMax(), direction, width))
    return shapes


def unconnected_terms(net):
    """Terms of a routed net that its wire does not join to the first term; patches are left out."""
    nodes = []
    terms = []
    for iterm in net.getITerms():
        terms.append((len(nodes), iterm.getInst().getName() + "/" + iterm.getMTerm().getName()))
        nodes.append([(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                      for layer, rect in iterm.getGeometries()])
    for bterm in net.getBTerms():
        terms.append((len(nodes), "PIN " + bterm.getName()))
        nodes.append([(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()])
    if net.getWire() is not None:
        for shape in wire_shapes(net.getWire()):
            if shape[0] == "rect":
                nodes.append([shape[1:]])
            else:
                via, x, y = find_via(net.getBlock(), shape[1]), shape[2], shape[3]
                nodes.append([(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                               x + box.xMax(), y + box.yMax()) for box in via.getBoxes()])

    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = collections.defaultdict(list)
    for index, boxes in enumerate(nodes):
        for box in boxes:
            by_layer[box[0]].append((box[1:], index))
    for boxes in by_layer.values():
        boxes.sort()
        for position, (first, first_index) in enumerate(boxes):
            for second, second_index in boxes[position + 1:]:
                if second[0] > first[2]:
                    break
                if second[1] <= first[3] and first[1] <= second[3]:
                    parent[root(first_index)] = root(second_index)
    if not terms:
        return []
    anchor = root(terms[0][0])
    return [name for index, name in terms if root(index) != anchor]


def tcl(design, command):
    """Run a Tcl command; evalTclString returns an error's message like a result, so catch it."""
    design.evalTclString("set flight_code [catch {%s} flight_result]" % command)
    result = design.evalTclString("set flight_result")
    if design.evalTclString("set flight_code") != "0":
        raise RuntimeError("%s: %s" % (command.split()[0], result))
    return result


# patched database and changed nets
step("read patched database")
patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, args.patched)
block = patched_db.getChip().getBlock()
tech = patched_db.getTech()

with open(args.changed) as lines:
    changed = [line.strip() for line in lines if line.strip() and not line.startswith("#")]
changed_set = set(changed)
if len(changed_set) != len(changed):
    log("%d names are listed twice" % (len(changed) - len(changed_set)))
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail("changed net %s is not in %s" % (name, args.patched))
    elif net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        fail("changed net %s is a supply or special net" % name)
if failures:
    stop()
log("%d changed nets in %s" % (len(changed_set), args.changed))

# reference DEF of the patched design
step("write patched DEF")
patched_def = os.path.join(args.work, "patched.def")
odb.write_def(block, patched_def)
patched_sections = def_sections(patched_def)
patched_nets = def_items(patched_sections["NETS"])

# Every other net is made special, so that neither router routes it again or
# moves it. Its segments, vias and patches are kept here and become special
# wires once the scratch session has read the DEF.
step("hold unchanged nets")
held = {}
held_digest = {}
held_clock = 0
unrouted_held = []
for net in block.getNets():
    name = net.getName()
    if net.isSpecial():
        continue
    wire = net.getWire()
    if name in changed_set:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    held[name] = []
    if wire is not None:
        held[name] = wire_shapes(wire) + patches(name, routing(name, patched_nets[name]))
        odb.dbWire_destroy(wire)
    elif net.getITermCount() + net.getBTermCount() > 1:
        unrouted_held.append(name)
    net.setSpecial()
    held_digest[name] = digest(held_view(held[name]))
    if net.getSigType() == "CLOCK":
        held_clock += 1
log("%d nets held (%d clock nets), %d shapes" % (len(held), held_clock, sum(len(shapes) for shapes in held.values())))
if unrouted_held:
    fail("%d nets that are not listed as changed have no wire: %s" % (len(unrouted_held), " ".join(unrouted_held[:20])))
    stop()

scratch_def = os.path.join(args.work, "scratch.def")
odb.write_def(block, scratch_def)
odb.dbDatabase.destroy(patched_db)

# scratch session from the DEF
step("read scratch session")
session_tech = openroad.Tech()
for lef in args.lef:
    session_tech.readLef(lef)
design = openroad.Design(session_tech)
design.readDef(scratch_def)
scratch = design.getBlock()

# Held wires are made here, not written into the DEF. The detailed router reads
# a special box as a path along its longer side and extends it by half its
# width at both ends, so each box is shortened by that much (a square is cut in
# two). Drawn as is, a held met1 wire looked 70 nm longer and gave spacing
# faults where the layout was clean.
scratch_tech = scratch.getDb().getTech()
for name, shapes in held.items():
    if not shapes:
        continue
    swire = odb.dbSWire_create(scratch.findNet(name), "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(swire, find_via(scratch, shape[1]), shape[2], shape[3], "NONE")
            continue
        for box in special_boxes(shape):
            odb.dbSBox_create(swire, scratch_tech.findLayer(box[0]), *box[1:5], "NONE", box[5], box[6])


def check_held(when):
    moved = []
    for name, expected in held_digest.items():
        net = scratch.findNet(name)
        if net is None or not net.isSpecial() or net.getWire() is not None:
            moved.append(name)
        elif digest(special_shapes(net)) != expected:
            moved.append(name)
    if moved:
        fail("%d held nets differ %s: %s" % (len(moved), when, " ".join(moved[:20])))
    else:
        log("every held net is as in the patched design %s" % when)


check_held("in the scratch session")
for name in changed:
    net = scratch.findNet(name)
    if net is None or net.isSpecial() or net.getWire() is not None:
        fail("changed net %s is not a plain unrouted net in the scratch session" % name)
if failures:
    stop()

# The router takes a pin's access points from one cell of each master and
# orientation, and so can set a via under a held wire of another net. A cell
# listed under --clip gets a copy of its master in the scratch session whose
# pins on changed nets leave out the li1 where a via's pad would come within
# met1 spacing of another net's met1. The routed wiring goes back onto the
# real cell, whose pins are unchanged.
CLIP_MARGIN = 0.17
SQUARE = 0.17


def macro_text(name):
    for path in args.lef:
        with open(path) as source:
            text = source.read()
        start = re.search(r"^MACRO %s\s*$" % re.escape(name), text, re.M)
        if start is None:
            continue
        end = re.search(r"^END %s\s*$" % re.escape(name), text[start.start():], re.M)
        if end is None:
            raise ValueError("macro %s in %s has no END" % (name, path))
        return text[start.start():start.start() + end.end()]
    raise ValueError("macro %s is in none of the LEFs" % name)


def clipped_pin(text, pin, pieces):
    """The macro's text with pin's li1 rectangles replaced by pieces (in um)."""
    match = re.search(r"^(\s*)PIN %s\s*$(.*?)^\s*END %s\s*$" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
    if match is None:
        raise ValueError("pin %s not found" % pin)
    body = match.group(2)
    if "POLYGON" in body or "VIA " in body:
        raise ValueError("pin %s has shapes other than rectangles" % pin)
    ports = list(re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S))
    if not ports:
        raise ValueError("pin %s has no port" % pin)
    kept = []
    for port in ports:
        layer = None
        for line in port.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer != "li1":
                kept.append("      LAYER %s ;\n        %s\n" % (layer, line.strip()))
    port_text = "    PORT\n      LAYER li1 ;\n%s%s    END\n" % (
        "".join("        RECT %.3f %.3f %.3f %.3f ;\n" % piece for piece in pieces), "".join(kept))
    new_body = body[:ports[0].start()] + "\n" + port_text + body[ports[-1].end():]
    return text[:match.start(2)] + new_body + text[match.end(2):]


clip_cells = []
if args.clip:
    with open(args.clip) as lines:
        clip_cells = sorted(set(line.strip() for line in lines if line.strip()))
if clip_cells:
    step("clip pins")
    scale = scratch.getDbUnitsPerMicron()
    margin = int(round(CLIP_MARGIN * scale))
    square = int(round(SQUARE * scale))
    cells = []
    for name in clip_cells:
        inst = scratch.findInst(name)
        if inst is None:
            fail("cell %s to clip is not in the design" % name)
            continue
        cells.append(inst)
    if failures:
        stop()
    places = [((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) // 2)
              for inst in cells]
    shapes = flight_vias.Layout(scale, places, int(10 * scale))
    flight_vias.collect(scratch, shapes, {})
    clones = []
    for inst in cells:
        inverse = inst.getTransform()
        inverse.invert()
        pieces_by_pin = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getName() not in changed_set:
                continue
            li1 = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                   for layer, rect in iterm.getGeometries() if layer.getName() == "li1"]
            if not li1:
                continue
            whole = (min(r[0] for r in li1), min(r[1] for r in li1), max(r[2] for r in li1), max(r[3] for r in li1))
            blockers = [(r[0] - margin, r[1] - margin, r[2] + margin, r[3] + margin)
                        for layer, r, owner, key, pin in shapes.around("met1", whole, margin) if owner != net.getName()]
            pieces = [piece for rect in li1 for piece in flight_vias.uncovered(rect, blockers)
                      if piece[2] - piece[0] >= square and piece[3] - piece[1] >= square]
            if sorted(pieces) == sorted(li1):
                continue
            pin = iterm.getMTerm().getName()
            if not pieces:
                log("pin %s/%s has no li1 clear of other nets' met1 and is left whole" % (inst.getName(), pin))
                continue
            local = []
            for piece in pieces:
                low, high = odb.Point(piece[0], piece[1]), odb.Point(piece[2], piece[3])
                inverse.apply(low)
                inverse.apply(high)
                local.append(tuple(value / scale for value in (
                    min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))))
            pieces_by_pin[pin] = sorted(local)
            log("pin %s/%s clipped to %d of its %d li1 rectangles or their parts" % (
                inst.getName(), pin, len(pieces), len(li1)))
        if not pieces_by_pin:
            log("cell %s keeps its pins: no li1 of theirs lies near other nets' met1" % inst.getName())
            continue
        master = inst.getMaster().getName()
        clone = "%s_flight_%d" % (master, len(clones))
        text = macro_text(master)
        for pin, pieces in sorted(pieces_by_pin.items()):
            text = clipped_pin(text, pin, pieces)
        text = re.sub(r"^MACRO %s\s*$" % re.escape(master), "MACRO " + clone, text, count=1, flags=re.M)
        text = re.sub(r"^END %s\s*$" % re.escape(master), "END " + clone, text, count=1, flags=re.M)
        clones.append((inst, clone, text))
    if clones:
        clone_lef = os.path.join(args.work, "clipped.lef")
        with open(clone_lef, "w") as output:
            output.write('VERSION 5.7 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
            output.write("\n\n".join(text for inst, clone, text in clones))
            output.write("\n\nEND LIBRARY\n")
        tcl(design, "read_lef {%s}" % clone_lef)
        for inst, clone, text in clones:
            master = scratch.getDb().findMaster(clone)
            if master is None or not inst.swapMaster(master):
                fail("cell %s could not take the clipped master %s" % (inst.getName(), clone))
            else:
                log("cell %s routed as %s (%s)" % (inst.getName(), clone, clone_lef))
    if failures:
        stop()

# global and detailed route
step("global route")
openroad.set_thread_count(args.threads)
tcl(design, "set_thread_count %d" % args.threads)
tcl(design, "set_routing_layers -signal %s-%s" % (args.bottom_layer, args.top_layer))
for path in args.source:
    tcl(design, "source {%s}" % path)

# The global router ignores the wires of special signal nets and would take the
# channels for empty. Each held wire is shown to it as an obstruction on its
# layer, and removed again before detailed route.
lowest = scratch_tech.findLayer(args.bottom_layer).getRoutingLevel()
highest = scratch_tech.findLayer(args.top_layer).getRoutingLevel()
existing = len(scratch.getObstructions())
obstructions = []
for shapes in held.values():
    for shape in shapes:
        if shape[0] == "via":
            continue
        layer = scratch_tech.findLayer(shape[1])
        if lowest <= layer.getRoutingLevel() <= highest:
            obstructions.append(odb.dbObstruction_create(scratch, layer, *shape[2:]))
held.clear()
log("%d held wires shown to the global router as obstructions" % len(obstructions))
tcl(design, "global_route -verbose -congestion_report_file {%s}" % os.path.join(args.work, "congestion.rpt"))
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
if len(scratch.getObstructions()) != existing:
    fail("held wires are left as obstructions in the scratch session")

# Jumpers move a long run near a gate up a layer in the global route. No diode
# may be added, since the patch adds no cell. Without a margin, four event
# nets still broke the rule on met3 after detailed routing (3,224 against
# 2,956), because the global route's estimate of the runs is shorter.
instances = len(scratch.getInsts())
tcl(design, "repair_antennas -jumper_only -iterations 5 -ratio_margin 30")
if len(scratch.getInsts()) != instances:
    fail("antenna repair added %d cells" % (len(scratch.getInsts()) - instances))

step("detailed route")
drc_report = os.path.join(args.work, "drc.rpt")
if os.path.exists(drc_report):
    os.remove(drc_report)
limit = "" if args.end_iteration is None else "-droute_end_iter %d" % args.end_iteration
tcl(design, "detailed_route -output_drc {%s} -verbose 1 %s" % (drc_report, limit))
violations = int(tcl(design, "drt::detailed_route_num_drvs"))
if not os.path.exists(drc_report):
    fail("the detailed router wrote no report %s" % drc_report)
# Violations that the router leaves at a pin via are mended below, where the
# via is moved; the check of the routed database then decides.
log("detailed route: %d violations (report %s)" % (violations, drc_report))
check_held("after routing")

# antennas, opens and wire of the changed nets
step("check changed nets")
antenna_nets = []
for name in changed:
    if int(tcl(design, "check_antennas -net {%s}" % name)) > 0:
        antenna_nets.append(name)

# the checker keeps its report file and rewrites it at every call, so this call comes last
antenna_report = os.path.join(args.work, "antennas.rpt")
tcl(design, "check_antennas -verbose -report_file {%s}" % antenna_report)
log("antennas: %d of %d changed nets break the rule%s" % (
    len(antenna_nets), len(changed), (": " + " ".join(antenna_nets)) if antenna_nets else ""))
with open(os.path.join(args.work, "antenna_nets.txt"), "w") as listing:
    listing.write("".join(name + "\n" for name in antenna_nets))

for name in changed:
    net = scratch.findNet(name)
    terms = net.getITermCount() + net.getBTermCount()
    if terms < 2:
        log("%s has %d terms and needs no wire" % (name, terms))
        continue
    if net.getWire() is None:
        fail("changed net %s is unrouted" % name)
        continue
    outside = set()
    for shape in wire_shapes(net.getWire()):
        if shape[0] == "via":
            layer = find_via(scratch, shape[1]).getTopLayer()
        else:
            layer = scratch_tech.findLayer(shape[1])
        if (shape[0] == "rect" and layer.getRoutingLevel() < lowest) or layer.getRoutingLevel() > highest:
            outside.add(layer.getName())
    if outside:
        fail("changed net %s is routed on %s, outside %s to %s" % (
            name, " ".join(sorted(outside)), args.bottom_layer, args.top_layer))
    open_terms = unconnected_terms(net)
    if open_terms:
        fail("changed net %s is open at %s" % (name, " ".join(open_terms)))

routed_def = os.path.join(args.work, "routed.def")
odb.write_def(scratch, routed_def)
routed_nets = def_items(def_sections(routed_def)["NETS"])

# Splice the new wires into the patched database, which is read again so that
# everything else stays exactly as it came.
step("splice into patched database")
output_db = odb.dbDatabase.create()
odb.read_db(output_db, args.patched)
output = output_db.getChip().getBlock()
output_tech = output_db.getTech()


def encode(net, statements):
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not statements:
        return
    rule = net.getNonDefaultRule()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, taper, elements in statements:
        layer = output_tech.findLayer(layer_name)
        if rule is None or taper:
            encoder.newPath(layer, "ROUTED")
        else:
            encoder.newPath(layer, "ROUTED", rule.getLayerRule(layer))
        for element in elements:
            if element[0] == "point" and element[3] is not None:
                encoder.addPoint(element[1], element[2], element[3])
            elif element[0] == "point":
                encoder.addPoint(element[1], element[2])
            elif element[0] == "rect":
                encoder.addRect(*element[1:])
            elif output_tech.findVia(element[1]) is not None:
                encoder.addTechVia(output_tech.findVia(element[1]))
            elif output.findVia(element[1]) is not None:
                encoder.addVia(output.findVia(element[1]))
            else:
                raise ValueError("net %s: via %s is in neither the technology nor the block" % (
                    net.getName(), element[1]))
    encoder.end()


final_statements = {name: routing(name, routed_nets[name]) for name in changed}
for name in changed:
    encode(output.findNet(name), final_statements[name])

# pin vias kept off the base's li1 and clear of held wires (flow/flight_vias.py)
step("pin vias")
base_statements = {name: routing(name, patched_nets[name]) for name in changed}
net_patches = {}
for name, lines in patched_nets.items():
    if name not in changed_set and any("RECT" in line for line in lines):
        net_patches[name] = [shape[1:] for shape in patches(name, routing(name, lines))]
for name in changed:
    net_patches[name] = [shape[1:] for shape in patches(name, final_statements[name])]
edited, problems, stuck = flight_vias.keep_li1(output, changed, base_statements, final_statements, net_patches, log)
for problem in problems:
    fail(problem)
if stuck:
    log("%d cells whose pin takes no via: %s" % (len(stuck), " ".join(sorted(stuck))))
for name in sorted(edited):
    encode(output.findNet(name), final_statements[name])
    # joined by wires and vias alone, as extraction sees a net; patches do not count
    open_terms = unconnected_terms(output.findNet(name))
    if open_terms:
        fail("changed net %s is open at %s after its pin vias were moved" % (name, " ".join(open_terms)))

odb.write_db(output_db, args.output)
output_def = os.path.splitext(args.output)[0] + ".def"
odb.write_def(output, output_def)

# compare with the patched design
step("compare")
output_sections = def_sections(output_def)
for section in sorted(set(patched_sections) | set(output_sections)):
    if section != "NETS" and patched_sections[section] != output_sections[section]:
        fail("section %s differs from the patched design" % section)
output_nets = def_items(output_sections["NETS"])
differ = [name for name in patched_nets if name not in changed_set and patched_nets[name] != output_nets.get(name)]
if set(output_nets) != set(patched_nets):
    fail("the output's nets are not the patched design's")
if differ:
    fail("%d unchanged nets differ from the patched design: %s" % (len(differ), " ".join(differ[:20])))
else:
    log("all %d unchanged nets equal the patched design, line for line" % (len(patched_nets) - len(changed_set)))
spliced = 0
for name in changed:
    if connections(output_nets[name]) != connections(patched_nets[name]):
        fail("changed net %s has other connections than in the patched design" % name)
    if routing(name, output_nets[name]) != final_statements[name]:
        fail("changed net %s lost its routing in the splice" % name)
    else:
        spliced += 1
log("%d changed nets spliced as routed" % spliced)

# The special wires of the scratch session stood in for the held nets. The
# routed database is checked again as it is, in a session of its own.
step("check routed database")
drc_check = os.path.join(args.work, "check_drc.rpt")
if os.path.exists(drc_check):
    os.remove(drc_check)
environment = dict(os.environ, FLIGHT_ROUTED=args.output, FLIGHT_DRC=drc_check, FLIGHT_THREADS=str(args.threads))
with open(os.path.join(args.work, "check_drc.log"), "w") as check_log:
    checker = subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(os.path.dirname(os.path.abspath(sys.argv[0])), "flight_route.tcl")],
                             env=environment, stdout=check_log, stderr=subprocess.STDOUT)
if checker.returncode != 0 or not os.path.exists(drc_check):
    fail("the check of the routed database did not finish (%s)" % os.path.join(args.work, "check_drc.log"))
else:
    markers = []
    with open(drc_check) as lines:
        for line in lines:
            words = line.split()
            if line.strip().startswith("srcs:"):
                markers.append([[word[4:] for word in words[1:] if word.startswith("net:")], None])
            elif line.strip().startswith("bbox =") and markers:
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", line.split(" on ")[0])]
                if len(numbers) != 4:
                    fail("unparsed marker line in %s: %s" % (drc_check, line.strip()))
                else:
                    markers[-1][1] = [int(round(number * output.getDbUnitsPerMicron())) for number in numbers]
    touched = sorted(set(name for names, box in markers for name in names if name in changed_set))
    log("check_drc: %d markers, %d of them on changed nets" % (
        len(markers), sum(1 for names, box in markers if set(names) & changed_set)))
    if touched:
        fail("check_drc finds faults on changed nets %s" % " ".join(touched))
    # The router takes a pin's access point from a cell of the same master and
    # orientation, and so can set it on a held wire. The cells of a changed
    # net at such a fault are clipped in the next round (see --clip), and a
    # spare that fails again is passed over.
    reach = output.getDbUnitsPerMicron()
    for names, box in markers:
        if box is None:
            fail("a marker in %s has no box" % drc_check)
            continue
        for name in set(names) & changed_set:
            for iterm in output.findNet(name).getITerms():
                cell = iterm.getInst().getBBox()
                if (cell.xMin() - reach <= box[2] and box[0] <= cell.xMax() + reach
                        and cell.yMin() - reach <= box[3] and box[1] <= cell.yMax() + reach):
                    stuck.add(iterm.getInst().getName())

# cells at faults, for the next round
with open(os.path.join(args.work, "stuck_cells.txt"), "w") as listing:
    listing.write("".join(name + "\n" for name in sorted(stuck)))
if stuck:
    log("cells at faults, for the next round: %s" % " ".join(sorted(stuck)))

# report
total = 0
scale = output.getDbUnitsPerMicron()
for name in changed:
    wire = output.findNet(name).getWire()
    length = wire.getLength() / scale if wire is not None else 0
    total += length
    lengths = layer_lengths(routing(name, output_nets[name]))
    split = " ".join("%s %.0f" % (layer, lengths[layer] / scale) for layer in sorted(lengths))
    log("routed %-32s %8.1f um (%s)%s" % (name, length, split, "  antenna" if name in antenna_nets else ""))
log("routed %d nets, %.1f um of wire; held %d nets; %d violations; %d antenna nets" % (
    len(changed), total, len(held_digest), violations, len(antenna_nets)))
log("wrote %s and %s" % (args.output, output_def))
stop()
