"""Pin vias of the flight stepping's changed nets, kept off the base's li1 mask.

A via from li1 to met1 draws a 0.17 um square of li1. Where the router sets
one 5 nm off the centre of a pin's 0.17 um strip, the square reaches past the
pin and the li1 mask changes, and the stepping may change no layer below
mcon. Where it sets a via's met1 pad closer to a held net than met1 spacing
allows, it cannot move the held net and leaves the fault.

After the changed nets are routed, each new li1 via of theirs is checked: its
li1 square must lie within its pin's li1, its met1 pad must keep met1 spacing
from other nets and from own-net shapes that it does not join (unless own
metal fills the space between them), and its cut must keep mcon spacing. A via that fails is moved by the least distance, in
steps of the manufacturing grid up to REACH, to a place where it passes and
where its pad still joins the wire that ended on it.

A via of the base that the stepping removes, and whose li1 square reached
past its pin, leaves that square as an li1 patch of the net that now owns the
pin, so that the li1 mask stays as it was. The patch has no cut and no met1.

The rules are sky130's li1, mcon and met1 rules as the technology LEF gives
them; the routed database is checked again afterwards by the router's own
check, and the GDS layer by layer against the base's.
"""
import collections
import math

import odb

MET1_SPACING = 0.14
MCON_SPACING = 0.19
REACH = 0.2
BRIDGE_REACH = 0.6
PATH_WINDOW = 1.5
GRID = 0.005
BIN = 5.0


def find_via(block, name):
    return block.getDb().getTech().findVia(name) or block.findVia(name)


def via_boxes(block, name, x, y):
    """The via's shapes by layer name, placed at x, y."""
    boxes = {}
    for box in find_via(block, name).getBoxes():
        boxes[box.getTechLayer().getName()] = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
    return boxes


def is_li1_via(block, name):
    via = find_via(block, name)
    return via is not None and via.getBottomLayer().getName() == "li1"


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def intersection(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    if box[0] >= box[2] or box[1] >= box[3]:
        return None
    return box


def uncovered(box, rects):
    """Pieces of box that no rectangle covers."""
    pieces = [box]
    for rect in rects:
        remaining = []
        for piece in pieces:
            inner = intersection(piece, rect)
            if inner is None:
                remaining.append(piece)
                continue
            x1, y1, x2, y2 = piece
            if y1 < inner[1]:
                remaining.append((x1, y1, x2, inner[1]))
            if inner[3] < y2:
                remaining.append((x1, inner[3], x2, y2))
            if x1 < inner[0]:
                remaining.append((x1, inner[1], inner[0], inner[3]))
            if inner[2] < x2:
                remaining.append((inner[2], inner[1], x2, inner[3]))
        pieces = remaining
    return pieces


def transformed(inst, box):
    transform = inst.getTransform()
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


class Layout:
    """li1, mcon and met1 shapes near the places in question, each with its
    owner: a net's name, or the instance for a cell's own obstructions. Pin
    shapes carry their instance's name, since only they can take a via."""

    LAYERS = ("li1", "mcon", "met1")

    def __init__(self, scale, places, reach):
        self.size = int(BIN * scale)
        self.bins = set()
        for x, y in places:
            for bin_x in range((x - reach) // self.size, (x + reach) // self.size + 1):
                for bin_y in range((y - reach) // self.size, (y + reach) // self.size + 1):
                    self.bins.add((bin_x, bin_y))
        self.shapes = collections.defaultdict(list)
        self.keys = collections.defaultdict(list)

    def covers(self, rect):
        return [(bin_x, bin_y)
                for bin_x in range(rect[0] // self.size, rect[2] // self.size + 1)
                for bin_y in range(rect[1] // self.size, rect[3] // self.size + 1)
                if (bin_x, bin_y) in self.bins]

    def add(self, layer, rect, owner, key=None, pin=None):
        if layer not in self.LAYERS:
            return
        entry = [layer, rect, owner, key, pin]
        for place in self.covers(rect):
            self.shapes[place].append(entry)
        if key is not None:
            self.keys[key].append(entry)

    def remove(self, key):
        for entry in self.keys.pop(key, []):
            for place in self.covers(entry[1]):
                self.shapes[place].remove(entry)

    def around(self, layer, rect, margin):
        seen = set()
        margin = int(math.ceil(margin))
        grown = (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)
        for place in self.covers(grown):
            for entry in self.shapes[place]:
                if entry[0] == layer and id(entry) not in seen and distance(entry[1], grown) == 0:
                    seen.add(id(entry))
                    yield entry

    def wanted(self, rect):
        return bool(self.covers(rect))


def collect(block, layout, patches):
    """Every wire, special wire, pin and obstruction of the block that falls
    near the places in question; patches are the routers' RECT patches by
    net, which the wire path iterator leaves out."""
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for shape in via.getBoxes():
                        rect = (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                        if layout.wanted(rect):
                            layout.add(shape.getTechLayer().getName(), rect, name)
                else:
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if layout.wanted(rect):
                        layout.add(box.getTechLayer().getName(), rect, name)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    x, y = shape.point.x(), shape.point.y()
                    key = (name, via.getName(), x, y)
                    for part in via.getBoxes():
                        rect = (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                        if layout.wanted(rect):
                            layout.add(part.getTechLayer().getName(), rect, name, key)
                else:
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if layout.wanted(rect):
                        layout.add(box.getTechLayer().getName(), rect, name)
    for name, rects in patches.items():
        for layer, x1, y1, x2, y2 in rects:
            if layout.wanted((x1, y1, x2, y2)):
                layout.add(layer, (x1, y1, x2, y2), name)
    for inst in block.getInsts():
        box = inst.getBBox()
        if not layout.wanted((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            continue
        for iterm in inst.getITerms():
            owner = iterm.getNet().getName() if iterm.getNet() is not None else "%s/%s" % (
                inst.getName(), iterm.getMTerm().getName())
            for layer, rect in iterm.getGeometries():
                layout.add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), owner,
                           pin=inst.getName())
        for obstruction in inst.getMaster().getObstructions():
            layer = obstruction.getTechLayer()
            if layer is not None:
                layout.add(layer.getName(), transformed(inst, obstruction), "cell " + inst.getName())


def pin_li1(layout, net, square):
    return [entry[1] for entry in layout.around("li1", square, 0) if entry[4] and entry[2] == net]


def between(a, b):
    """The space between two rectangles: the gap along an axis where they are
    apart, their overlap along one where they are not."""
    sides = []
    for low, high in ((0, 2), (1, 3)):
        if a[high] <= b[low]:
            sides.append((a[high], b[low]))
        elif b[high] <= a[low]:
            sides.append((b[high], a[low]))
        else:
            sides.append((max(a[low], b[low]), min(a[high], b[high])))
    return (sides[0][0], sides[1][0], sides[0][1], sides[1][1])


def met1_faults(layout, net, shape, key, scale, new_shapes=()):
    """met1 spacing of a new shape of net: from other nets, and from own-net
    shapes that it does not touch, unless own metal fills the space between
    them. Shapes of key, the via's own, are left out; new_shapes are the
    net's other new shapes."""
    found = []
    spacing = MET1_SPACING * scale
    for layer_name, rect, owner, other_key, pin in layout.around("met1", shape, spacing):
        if other_key == key and key is not None:
            continue
        gap = distance(rect, shape)
        if owner != net and gap < spacing:
            found.append("met1 %.3f um from %s" % (gap / scale, owner))
        elif owner == net and 0 < gap < spacing:
            space = between(rect, shape)
            own = [entry[1] for entry in layout.around("met1", space, 0)
                   if entry[2] == net and (key is None or entry[3] != key)] + list(new_shapes)
            if space[0] == space[2] or space[1] == space[3] or uncovered(space, own):
                found.append("met1 %.3f um from %s" % (gap / scale, owner))
    return found


def faults(layout, block, net, via, x, y, key, joined, cover, scale, bridge_from=None):
    """Why a via of net at x, y would break a rule, or an empty list, and the
    bridge it needs. cover lists the li1 that the via's square must lie in.
    joined holds the own-net met1 shapes that the via's pad joined where the
    router put it, each with the overlap it had; a pad that keeps less of an
    overlap is bridged to bridge_from, the old pad, by a met1 patch over both."""
    boxes = via_boxes(block, via, x, y)
    found = []
    if cover is not None and uncovered(boxes["li1"], cover):
        found.append("li1 square outside the pin")
    bridge = None
    for rect, width, height in joined:
        inner = intersection(rect, boxes["met1"])
        if inner is None or inner[2] - inner[0] < width or inner[3] - inner[1] < height:
            if bridge_from is None:
                found.append("pad leaves the wire")
                return found, None
            pad = boxes["met1"]
            bridge = (min(pad[0], bridge_from[0]), min(pad[1], bridge_from[1]),
                      max(pad[2], bridge_from[2]), max(pad[3], bridge_from[3]))
            break
    shapes = [boxes["met1"]] + ([bridge] if bridge else [])
    for shape in shapes:
        found += met1_faults(layout, net, shape, key, scale, shapes)
    spacing = MCON_SPACING * scale
    for layer_name, rect, owner, other_key, pin in layout.around("mcon", boxes["mcon"], spacing):
        if other_key == key and key is not None:
            continue
        gap = distance(rect, boxes["mcon"])
        if gap < spacing:
            found.append("mcon %.3f um from %s" % (gap / scale, owner))
    return found, bridge


def li1_vias(block, statements):
    """(index, via, x, y) of each li1 via standing alone in a statement; a via
    inside a path is returned with index None, since it cannot be moved alone."""
    result = []
    for index, (layer, taper, elements) in enumerate(statements):
        for position, element in enumerate(elements):
            if element[0] != "via" or not is_li1_via(block, element[1]):
                continue
            point = elements[position - 1] if position > 0 else None
            if point is None or point[0] != "point":
                raise ValueError("a via %s that follows no point" % element[1])
            alone = len(elements) == 2 and position == 1
            result.append((index if alone else None, element[1], point[1], point[2]))
    return result


def path_rects(points, half):
    """Rectangles of a met1 path of width 2 * half through points, each
    segment extended by half at both ends as a routed wire is."""
    rects = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        rects.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return rects


def corners(points):
    """The path's points where it turns, with both ends."""
    kept = [points[0]]
    for previous, point, following in zip(points, points[1:], points[2:]):
        if (previous[0] == point[0]) != (point[0] == following[0]) or (previous[1] == point[1]) != (
                point[1] == following[1]):
            kept.append(point)
    kept.append(points[-1])
    return kept


def route_around(layout, block, name, via, x, y, key, scale, cover_of, window, step):
    """A via of net name on its pin within window of x, y, reached by a met1
    path of minimum width from the net's own met1 other than the via's pad:
    a breadth-first search on a grid of step. Returns the via's place and the
    path's points, or None."""
    half = int(round(MET1_SPACING * scale)) // 2
    spacing = MET1_SPACING * scale
    lows = (x - window, y - window)

    def free(point):
        square = (point[0] - half, point[1] - half, point[0] + half, point[1] + half)
        for entry in layout.around("met1", square, spacing):
            if entry[3] == key:
                continue
            if entry[2] != name and distance(entry[1], square) < spacing:
                return False
        return True

    def joins_own(point):
        square = (point[0] - half, point[1] - half, point[0] + half, point[1] + half)
        for entry in layout.around("met1", square, 0):
            if entry[2] == name and entry[3] != key and not entry[4] and intersection(entry[1], square):
                return True
        return False

    def target(point):
        square = via_boxes(block, via, point[0], point[1])["li1"]
        cover = cover_of(name, square)
        if uncovered(square, cover):
            return False
        found, bridge = faults(layout, block, name, via, point[0], point[1], key, [], cover, scale)
        return not found

    count = 2 * window // step + 1
    grid = [(lows[0] + i * step, lows[1] + j * step) for i in range(count) for j in range(count)]
    sources = [point for point in grid if joins_own(point) and free(point)]
    parent = {point: None for point in sources}
    queue = collections.deque(sorted(sources, key=lambda point: math.hypot(point[0] - x, point[1] - y)))
    while queue:
        point = queue.popleft()
        if target(point):
            path = []
            while point is not None:
                path.append(point)
                point = parent[point]
            return path[0], corners(path[::-1])
        for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
            near = (point[0] + dx, point[1] + dy)
            if near in parent or abs(near[0] - x) > window or abs(near[1] - y) > window:
                continue
            if free(near):
                parent[near] = point
                queue.append(near)
            else:
                parent[near] = False
    return None


def keep_li1(block, changed, base_statements, final_statements, patches, log):
    """Move or add the changed nets' li1 vias as the module says. The routing
    statements in final_statements are changed in place. Returns the names of
    the nets whose statements changed, a list of faults left, and the
    instances whose pin could take no via."""
    scale = block.getDbUnitsPerMicron()
    grid = int(round(GRID * scale))
    reach = int(round(REACH * scale))
    far = int(round(BRIDGE_REACH * scale))

    base = {}
    for name in changed:
        for index, via, x, y in li1_vias(block, base_statements.get(name, [])):
            base[(x, y)] = (name, via)
    new = []
    for name in changed:
        for index, via, x, y in li1_vias(block, final_statements.get(name, [])):
            new.append([name, index, via, x, y])
    removed = set(base) - set((x, y) for name, index, via, x, y in new)

    places = [(x, y) for name, index, via, x, y in new] + sorted(removed)
    layout = Layout(scale, places, far + int(2 * scale))
    collect(block, layout, patches)
    # the base's squares of removed vias, which the li1 mask holds
    base_squares = [via_boxes(block, base[place][1], *place)["li1"] for place in sorted(removed)]

    problems = []
    edited = set()
    stuck = set()
    steps = sorted(((dx, dy) for dx in range(-reach, reach + 1, grid) for dy in range(-reach, reach + 1, grid)
                    if (dx, dy) != (0, 0) and math.hypot(dx, dy) <= reach), key=lambda step: math.hypot(*step))

    # a second, coarser ring out to BRIDGE_REACH for vias that the first
    # leaves without a place; each needs a bridge to its old pad
    coarse = 2 * grid
    far_steps = sorted(((dx, dy) for dx in range(-far, far + 1, coarse) for dy in range(-far, far + 1, coarse)
                        if reach < math.hypot(dx, dy) <= far), key=lambda step: math.hypot(*step))

    def cover_of(name, square):
        return pin_li1(layout, name, square) + [box for box in base_squares if intersection(box, square)]

    def move(item, x, y, bridge, reason):
        name, index, via, old_x, old_y = item
        key = (name, via, old_x, old_y)
        elements = [("point", x, y, None), ("via", via)]
        layout.remove(key)
        new_key = (name, via, x, y)
        for part, rect in via_boxes(block, via, x, y).items():
            layout.add(part, rect, name, new_key)
        layer, taper, old = final_statements[name][index]
        final_statements[name][index] = (layer, taper, elements)
        if bridge is not None:
            # a patch of its own on met1 (in the via's statement it would lie
            # on li1) over both pads, and a wire from the old place to the new
            # inside it: extraction follows wires and vias, not patches
            final_statements[name].append(("met1", False, [
                ("point", x, y, None), ("rect", bridge[0] - x, bridge[1] - y, bridge[2] - x, bridge[3] - y)]))
            points = [(old_x, old_y)] + ([(x, old_y)] if x != old_x and y != old_y else []) + [(x, y)]
            final_statements[name].append(("met1", False, [("point", px, py, None) for px, py in points]))
            layout.add("met1", bridge, name, new_key)
        item[3], item[4] = x, y
        edited.add(name)
        log("via %s of %s moved by %+.3f %+.3f um from %.3f %.3f%s (%s)" % (
            via, name, (x - old_x) / scale, (y - old_y) / scale, old_x / scale, old_y / scale,
            ", bridged" if bridge else "", reason))

    def joins(item):
        name, index, via, x, y = item
        key = (name, via, x, y)
        pad = via_boxes(block, via, x, y)["met1"]
        joined = []
        for entry in layout.around("met1", pad, 0):
            inner = intersection(entry[1], pad)
            if entry[2] == name and entry[3] != key and not entry[4] and inner is not None:
                joined.append((entry[1], min(inner[2] - inner[0], int(MET1_SPACING * scale)),
                               min(inner[3] - inner[1], int(MET1_SPACING * scale))))
        return key, pad, joined

    # new vias off their pin, or too near other shapes
    moved = 0
    for item in new:
        name, index, via, x, y = item
        if (x, y) in base:
            continue
        key, pad, joined = joins(item)
        square = via_boxes(block, via, x, y)["li1"]
        found, bridge = faults(layout, block, name, via, x, y, key, joined, cover_of(name, square), scale)
        if not found:
            continue
        if index is None:
            problems.append("via %s of %s at %.3f %.3f sits inside a path: %s" % (
                via, name, x / scale, y / scale, "; ".join(found)))
            continue
        # first the places of removed vias of the base on the same pin, where
        # the li1 square is the base's, then the grid around
        candidates = [(px - x, py - y) for px, py in sorted(removed, key=lambda p: math.hypot(p[0] - x, p[1] - y))
                      if math.hypot(px - x, py - y) <= far
                      and pin_li1(layout, name, via_boxes(block, via, px, py)["li1"])]
        for dx, dy in candidates + steps + far_steps:
            square = via_boxes(block, via, x + dx, y + dy)["li1"]
            left, bridge = faults(layout, block, name, via, x + dx, y + dy, key, joined, cover_of(name, square),
                                  scale, bridge_from=pad)
            if not left:
                break
        else:
            found_path = route_around(layout, block, name, via, x, y, key, scale, cover_of,
                                      int(round(PATH_WINDOW * scale)), 2 * grid)
            if found_path is None:
                stuck.update(entry[4] for entry in layout.around("li1", via_boxes(block, via, x, y)["li1"], 0)
                             if entry[4] and entry[2] == name)
                problems.append("via %s of %s at %.3f %.3f has no place within %.3f um, nor one reached by a "
                                "path within %.1f um: %s" % (via, name, x / scale, y / scale, far / scale,
                                                             PATH_WINDOW, "; ".join(found)))
                continue
            (to_x, to_y), points = found_path
            move(item, to_x, to_y, None, "; ".join(found))
            if len(points) > 1:
                final_statements[name].append(("met1", False, [("point", px, py, None) for px, py in points]))
                for rect in path_rects(points, int(round(MET1_SPACING * scale)) // 2):
                    layout.add("met1", rect, name)
                log("  with a met1 path through %s" % " ".join("(%.3f %.3f)" % (px / scale, py / scale)
                                                             for px, py in points))
            moved += 1
            continue
        move(item, x + dx, y + dy, bridge, "; ".join(found))
        moved += 1

    # removed vias of the base whose square the li1 mask would lose
    drawn = 0
    for place in sorted(removed):
        x, y = place
        name, via = base[place]
        square = via_boxes(block, via, x, y)["li1"]
        pins = [entry for entry in layout.around("li1", square, 0) if entry[4]]
        squares = [entry[1] for entry in layout.around("li1", square, 0) if not entry[4] and entry[3] is not None]
        if not uncovered(square, [entry[1] for entry in pins] + squares):
            continue
        owners = set(entry[2] for entry in pins)
        if len(owners) != 1:
            problems.append("removed via of %s at %.3f %.3f: its square touches the pins of %s" % (
                name, x / scale, y / scale, " ".join(sorted(owners)) or "no net"))
            continue
        owner = owners.pop()
        if owner not in final_statements:
            problems.append("removed via of %s at %.3f %.3f: its pin is on %s, which is held" % (
                name, x / scale, y / scale, owner))
            continue
        # a new via of the owner on the same pin may move onto the place
        done = False
        for item in new:
            if item[0] != owner or item[1] is None or (item[3], item[4]) in base:
                continue
            if math.hypot(item[3] - x, item[4] - y) > far:
                continue
            if not pin_li1(layout, owner, via_boxes(block, item[2], item[3], item[4])["li1"]):
                continue
            key, pad, joined = joins(item)
            found, bridge = faults(layout, block, owner, item[2], x, y, key, joined, None, scale, bridge_from=pad)
            if not found:
                move(item, x, y, bridge, "onto the base's via of %s" % name)
                done = True
                break
        if done:
            continue
        # the base's li1 square alone, as a patch of the pin's net: no cut and
        # no met1, so nothing above li1 stands in its way
        final_statements[owner].append(("li1", False, [
            ("point", x, y, None), ("rect", square[0] - x, square[1] - y, square[2] - x, square[3] - y)]))
        layout.add("li1", square, owner, (owner, "li1", x, y))
        edited.add(owner)
        drawn += 1
        log("via %s of %s at %.3f %.3f, which the stepping removes, leaves its li1 square on %s" % (
            via, name, x / scale, y / scale, owner))
    log("li1 vias: %d new, %d moved; %d removed, %d squares kept" % (len(new), moved, len(removed), drawn))
    return edited, problems, stuck
