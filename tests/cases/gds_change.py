import argparse
import os
import sys

import klayout.db as db

ROOT = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def lowest(shapes):
    return min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, str(shape)))


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS file with one shape of one layer moved.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="66/20", help="layer/datatype of the moved shape (poly.drawing)")
    parser.add_argument("--shift", type=float, default=0.05, help="move along x, in um")
    arguments = parser.parse_args()

    # the changed file is a test input of the build, never of the checkout
    target = os.path.realpath(arguments.target)
    if target == ROOT or target.startswith(ROOT + os.sep):
        print("gds_change: %s lies in the checkout, write it under build/" % arguments.target)
        return 2

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    number, datatype = (int(part) for part in arguments.layer.split("/"))
    layer = layout.find_layer(number, datatype)
    if layer is None:
        print("gds_change: %s has no layer %s" % (arguments.source, arguments.layer))
        return 2
    shift = db.Trans(int(round(arguments.shift / layout.dbu)), 0)

    # a shape of the top cell itself, or else one shape in a private copy of
    # the cell under one placement, so that exactly one flattened shape moves
    if not top.shapes(layer).is_empty():
        shape = lowest(list(top.shapes(layer).each()))
        where = "top cell %s" % top.name
    else:
        placements = [instance for instance in top.each_inst() if not instance.cell.shapes(layer).is_empty()]
        if not placements:
            print("gds_change: no cell placed in %s has shapes on %s" % (top.name, arguments.layer))
            return 2
        instance = min(placements, key=lambda item: (item.trans.disp.y, item.trans.disp.x, item.cell.name))
        copy = layout.create_cell(instance.cell.name + "_moved")
        copy.copy_tree(instance.cell)
        instance.cell = copy
        shape = lowest(list(copy.shapes(layer).each()))
        where = "copy %s of the cell placed at %s" % (copy.name, instance.trans.disp)
    before = str(shape)
    shape.transform(shift)
    print("gds_change: moved %s by %.3f um on %s in %s" % (before, arguments.shift, arguments.layer, where))

    os.makedirs(os.path.dirname(target), exist_ok=True)
    layout.write(target)
    print("gds_change: wrote %s" % target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
