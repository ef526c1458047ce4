import argparse
import collections
import os
import re
import resource
import sys
import time

import klayout.db as db


class CompareError(Exception):
    pass


def layer_names(path):
    """Map (layer, datatype) to the kit's name, e.g. (68, 20) to met1.drawing."""
    if not os.path.isfile(path):
        raise CompareError("layer map %s not found" % path)
    names = {}
    with open(path) as handle:
        for entry in re.finditer(r"<name>\s*([\w.]+)\s*-\s*(\d+)/(\d+)\s*</name>", handle.read()):
            names[(int(entry.group(2)), int(entry.group(3)))] = entry.group(1)
    if not names:
        raise CompareError("no layer names read from %s" % path)
    return names


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def shape_key(shape):
    if shape.is_box():
        return ("box", str(shape.box))
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_text():
        return ("text", str(shape.text))
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", str(shape.polygon))
    return ("other", str(shape))


def unmatched(items, other):
    """Items of a multiset, grouped by key, that the other multiset does not hold."""
    left = []
    for key, group in items.items():
        left.extend(group[min(len(group), len(other.get(key, []))):])
    return left


class Side:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise CompareError("%s not found" % path)
        self.layout = db.Layout()
        self.layout.read(path)
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise CompareError("%s has no cell %s" % (path, top_name))
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise CompareError("%s has %d top cells, name one with --top" % (path, len(tops)))
            self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.instances = collections.defaultdict(list)
        for instance in self.top.each_inst():
            self.instances[instance_key(instance)].append(instance)
        self.cell_instances = {}
        self.holds = {}

    def index(self, layer):
        return self.layers.get(layer)

    def own_shapes(self, cell, layer):
        shapes = collections.defaultdict(list)
        index = self.index(layer)
        if index is not None:
            for shape in cell.shapes(index).each():
                shapes[shape_key(shape)].append(shape)
        return shapes

    def child_instances(self, cell):
        if cell.cell_index() not in self.cell_instances:
            self.cell_instances[cell.cell_index()] = collections.Counter(
                instance_key(instance) for instance in cell.each_inst())
        return self.cell_instances[cell.cell_index()]

    def holds_layer(self, name, layer):
        """Whether the cell or a cell below it has shapes on the layer."""
        key = (name, layer)
        if key not in self.holds:
            cell = self.layout.cell(name)
            index = self.index(layer)
            found = False
            if cell is not None and index is not None:
                found = not cell.shapes(index).is_empty() or any(
                    self.holds_layer(self.layout.cell(child).name, layer) for child in cell.each_child_cell())
            self.holds[key] = found
        return self.holds[key]


class Comparison:
    def __init__(self, first, second):
        self.first = first
        self.second = second
        self.memo = {}

        # placements found in both files, by cell, and the rest
        self.matched = {first: collections.defaultdict(list), second: collections.defaultdict(list)}
        self.unmatched = {first: [], second: []}
        for side, other in ((first, second), (second, first)):
            for key, group in side.instances.items():
                common = min(len(group), len(other.instances.get(key, [])))
                self.matched[side][key[0]].extend(group[:common])
                self.unmatched[side].extend(group[common:])

    def same_cell(self, name, layer):
        """Exact test of a cell on a layer, by its own shapes and placements, recursively."""
        key = (name, layer)
        if key in self.memo:
            return self.memo[key]
        first, second = self.first, self.second
        holds_a = first.holds_layer(name, layer)
        holds_b = second.holds_layer(name, layer)
        if not holds_a and not holds_b:
            result = True
        elif holds_a != holds_b:
            result = False
        else:
            cell_a = first.layout.cell(name)
            cell_b = second.layout.cell(name)
            shapes_a = first.own_shapes(cell_a, layer)
            shapes_b = second.own_shapes(cell_b, layer)
            result = (not unmatched(shapes_a, shapes_b) and not unmatched(shapes_b, shapes_a)
                      and first.child_instances(cell_a) == second.child_instances(cell_b)
                      and all(self.same_cell(child[0], layer) for child in first.child_instances(cell_a)))
        self.memo[key] = result
        return result

    def differing(self, side, layer):
        """Top-level placements that may differ on the layer."""
        chosen = [instance for instance in self.unmatched[side] if self.holds_either(instance.cell.name, layer)]
        for name, group in self.matched[side].items():
            if not self.same_cell(name, layer):
                chosen.extend(group)
        return chosen

    def holds_either(self, name, layer):
        return self.first.holds_layer(name, layer) or self.second.holds_layer(name, layer)

    def compare(self, layer):
        """Return (differs, test, detail) for one layer."""
        first, second = self.first, self.second
        shapes_a = first.own_shapes(first.top, layer)
        shapes_b = second.own_shapes(second.top, layer)
        extra_a = unmatched(shapes_a, shapes_b)
        extra_b = unmatched(shapes_b, shapes_a)
        placed_a = self.differing(first, layer)
        placed_b = self.differing(second, layer)
        if not (extra_a or extra_b or placed_a or placed_b):
            return False, "exact", ""

        region_a, texts_a = flatten(first, placed_a, extra_a, layer)
        region_b, texts_b = flatten(second, placed_b, extra_b, layer)
        labels = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())

        # The files are A = C + Xa and B = C + Xb, so they can differ only
        # inside Xa xor Xb. C may cover part of it, so every flattened shape of
        # both files there is taken again.
        candidate = region_a ^ region_b
        area = 0
        if not candidate.is_empty():
            window = db.Region([polygon.bbox() for polygon in candidate.each()])
            local_a = nearby(first, layer, window) & candidate
            local_b = nearby(second, layer, window) & candidate
            area = (local_a ^ local_b).area()
        if area == 0 and labels == 0:
            return False, "xor", ""
        detail = []
        if area:
            detail.append("%.4f um2" % (area * first.layout.dbu ** 2))
        if labels:
            detail.append("%d labels" % labels)
        return True, "xor", ", ".join(detail)


def flatten(side, instances, shapes, layer):
    """Polygons and labels of top-level placements and shapes on a layer, flattened."""
    region = db.Region()
    texts = collections.Counter()
    index = side.index(layer)
    if index is None:
        return region, texts
    for shape in shapes:
        if shape.is_text():
            texts[str(shape.text)] += 1
        elif not shape.is_edge() and not shape.is_point():
            region.insert(shape.polygon)
    for instance in instances:
        placements = list(instance.cell_inst.each_cplx_trans())
        for item in db.RecursiveShapeIterator(side.layout, instance.cell, index).each():
            shape = item.shape()
            for placement in placements:
                trans = placement * item.trans()
                if shape.is_text():
                    texts[str(shape.text.transformed(trans))] += 1
                elif not shape.is_edge() and not shape.is_point():
                    region.insert(shape.polygon.transformed(trans))
    return region, texts


def nearby(side, layer, window):
    """Every shape of the layer, flattened, whose box overlaps the window."""
    index = side.index(layer)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(side.layout, side.top, index, window, True))


def drawn(name):
    """Whether a layer goes to a mask: a drawing datatype, or a layer that the map does not name."""
    purpose = name.partition(".")[2]
    return purpose in ("drawing", "maskAdd", "maskDrop") or (not purpose and name != "boundary")


def allowed(name, layer, allow):
    return "%d/%d" % layer in allow or name in allow or name.split(".")[0] in allow


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ: a kit layer with every datatype (met1), "
                             "one datatype by name (met1.pin) or by number (68/16)")
    parser.add_argument("--top", help="top cell, where a file has several")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                            "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    arguments = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(arguments.layer_map)
        first = Side(arguments.first, arguments.top)
        second = Side(arguments.second, arguments.top)
    except (CompareError, RuntimeError) as error:
        print("compare_gds: %s" % error)
        return 2
    loaded = time.time()
    comparison = Comparison(first, second)

    changed = []
    refused = []
    print("%-9s %-20s %-8s %-6s %s" % ("layer", "name", "result", "test", "difference"))
    for layer in sorted(set(first.layers) | set(second.layers)):
        name = names.get(layer, "%d/%d" % layer)
        differs, test, detail = comparison.compare(layer)
        result = "same"
        if differs:
            changed.append(name)
            result = "differs"
            if not allowed(name, layer, arguments.allow):
                refused.append(name)
                result = "REFUSED"
        print("%-9s %-20s %-8s %-6s %s" % ("%d/%d" % layer, name, result, test, detail))

    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print("read %.1f s, compared %.1f s, peak memory %.0f MB" % (loaded - start, time.time() - loaded, memory))
    print("changed layers: %s" % (" ".join(changed) or "none"))
    masks = sorted({name.split(".")[0] for name in changed if drawn(name)})
    print("mask set: %s" % (" ".join(masks) or "none"))
    if refused:
        print("FAIL: layers outside the allowed set differ: %s" % " ".join(refused))
        return 1
    print("PASS: %s" % ("only allowed layers differ" if changed else "no layer differs"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
