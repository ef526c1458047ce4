import argparse
import re
import sys

# chip grid on met5, from the die's south edge
CHIP_PITCH = 39.44
CHIP_STRAP_WIDTH = 3.2
CHIP_PHASE = {"VSS": 6.00, "VDD": 6.00 + CHIP_PITCH / 2}
CHIP_MARGIN_NET = "VSS"
COPIES = 6
TOLERANCE = 0.0025

failures = []


class LefError(Exception):
    pass


def check(condition, message):
    print("%s  %s" % ("pass" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def statements(path):
    """Yield each LEF statement as a list of tokens, comments removed."""
    pending = []
    with open(path) as lef:
        for line in lef:
            words = re.findall(r'"[^"]*"|[^\s;]+|;', line.split("#", 1)[0])
            if not words:
                continue

            # block openers and closers (MACRO, PIN, PORT, OBS, END) stand alone on their line
            if not pending and words[-1] != ";" and words[0] != "SPACINGTABLE":
                yield words
                continue
            pending.extend(words)
            while ";" in pending:
                at = pending.index(";")
                yield pending[:at]
                pending = pending[at + 1:]
    if pending:
        raise LefError("%s: statement without end: %s" % (path, " ".join(pending)))


def read_abstract(path):
    macro = {"name": None, "size": None, "symmetry": [], "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obs = False
    for words in statements(path):
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "UNITS", "FOREIGN", "CLASS", "PORT"):
            if key == "DATABASE" and words[1:] != ["MICRONS", "1000"]:
                raise LefError("unexpected units: " + " ".join(words))
            continue
        if key == "MACRO":
            if macro["name"]:
                raise LefError("more than one macro")
            macro["name"] = words[1]
        elif key == "SYMMETRY":
            macro["symmetry"] = words[1:]
        elif key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError("unparsed SIZE: " + " ".join(words))
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif key == "DIRECTION":
            continue
        elif key == "USE":
            if pin is None:
                raise LefError("USE outside a pin")
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
            pin = None
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if len(words) != 5 or layer is None:
                raise LefError("unparsed RECT: " + " ".join(words))
            box = tuple(float(value) for value in words[1:])
            if in_obs:
                macro["obstructions"].append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise LefError("RECT outside a pin or obstruction")
        elif key == "END":
            if len(words) == 1:
                if in_obs:
                    in_obs = False
                layer = None
            elif pin is not None and words[1] == pin["name"]:
                pin = None
        else:
            raise LefError("unparsed statement: " + " ".join(words))
    if not macro["name"] or not macro["size"]:
        raise LefError("%s: no macro or no SIZE" % path)
    return macro


def met5_spacing(path):
    """Spacing table of met5 in the technology LEF: [(width, [(run, spacing)])]."""
    rows = []
    in_met5 = False
    for words in statements(path):
        if words[:2] == ["LAYER", "met5"] and len(words) == 2:
            in_met5 = True
        elif in_met5 and words[:2] == ["END", "met5"]:
            break
        elif in_met5 and words[0] == "SPACING" and len(words) == 2:
            rows.append((0.0, [(0.0, float(words[1]))]))
        elif in_met5 and words[0] == "SPACINGTABLE":
            if "PARALLELRUNLENGTH" not in words:
                raise LefError("met5: unparsed spacing table: " + " ".join(words))
            at = words.index("PARALLELRUNLENGTH")
            rest = words[at + 1:]
            runs = []
            while rest and rest[0] != "WIDTH":
                runs.append(float(rest.pop(0)))
            while rest:
                if rest[0] != "WIDTH" or len(rest) < 2 + len(runs):
                    raise LefError("met5: unparsed spacing table row: " + " ".join(rest))
                width = float(rest[1])
                rows.append((width, list(zip(runs, [float(value) for value in rest[2:2 + len(runs)]]))))
                rest = rest[2 + len(runs):]
    if not rows:
        raise LefError("%s: no met5 spacing" % path)
    return rows


def required_spacing(table, width, run):
    spacing = 0.0
    for row_width, columns in table:
        if width + 1e-9 >= row_width:
            for column_run, value in columns:
                if run + 1e-9 >= column_run:
                    spacing = value
    return spacing


def on_grid(centre, net):
    steps = (centre - CHIP_PHASE[net]) / CHIP_PITCH
    return abs(steps - round(steps)) * CHIP_PITCH <= TOLERANCE


def check_pins(macro):
    width, height = macro["size"]
    for net in CHIP_PHASE:
        pin = macro["pins"].get(net)
        shapes = pin["shapes"] if pin else []
        wrong = []
        for layer, (x0, y0, x1, y1) in shapes:
            centre = (y0 + y1) / 2
            if layer != "met5" or not on_grid(centre, net) or y1 - y0 > CHIP_STRAP_WIDTH + TOLERANCE:
                wrong.append("%s %.3f to %.3f" % (layer, y0, y1))
        check(shapes and not wrong,
              "%s: every pin shape on met5 within a %s strap of the chip grid (%d of %d off%s)" % (
                  net, net, len(wrong), len(shapes), (": " + ", ".join(wrong[:3])) if wrong else ""))

        centres = sorted({round((y0 + y1) / 2, 3) for layer, (x0, y0, x1, y1) in shapes if layer == "met5"})
        steps = sorted({round(high - low, 3) for low, high in zip(centres, centres[1:])})
        check(steps and all(abs(step - CHIP_PITCH) <= TOLERANCE for step in steps),
              "%s: straps repeat every %.2f um (steps %s um)" % (
                  net, CHIP_PITCH, ", ".join("%.2f" % step for step in steps) or "none"))
        first = CHIP_PHASE[net]
        while first < CHIP_PHASE[CHIP_MARGIN_NET] + CHIP_PITCH / 4:
            first += CHIP_PITCH
        check(centres and abs(centres[0] - first) <= TOLERANCE,
              "%s: lowest strap centred %.2f um above the south edge (%s)" % (
                  net, first, "%.2f um" % centres[0] if centres else "no strap"))

    edge = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if y0 <= TOLERANCE or y1 >= height - TOLERANCE:
                edge.append("%s %s at y %.3f to %.3f" % (name, layer, y0, y1))
    check(not edge, "no signal pin on the north or south edge%s" % ((": " + "; ".join(edge[:4])) if edge else ""))

    flips = [value for value in macro["symmetry"] if value == "X"]
    check(not flips, "symmetry allows no flip about the x axis (SYMMETRY %s)" % (
        " ".join(macro["symmetry"]) if macro["symmetry"] else "none"))


def block_straps(macro):
    """Full-width met5 supply shapes: (centre, net, y0, y1)."""
    width, _ = macro["size"]
    straps = []
    for net in CHIP_PHASE:
        pin = macro["pins"].get(net)
        for layer, (x0, y0, x1, y1) in pin["shapes"] if pin else []:
            if layer == "met5" and x0 <= TOLERANCE and x1 >= width - TOLERANCE:
                straps.append(((y0 + y1) / 2, net, y0, y1))
    return sorted(straps)


def check_column(macro):
    width, height = macro["size"]
    straps = block_straps(macro)
    column = []
    for copy in range(COPIES):
        base = copy * height
        column.append((base + CHIP_PHASE[CHIP_MARGIN_NET], CHIP_MARGIN_NET, "chip", copy))
        column.extend((base + centre, net, "block", copy) for centre, net, _, _ in straps)
    column.sort()

    breaks = []
    start = column[0][0] if column else None
    if start is None or abs(start - CHIP_PHASE[CHIP_MARGIN_NET]) > TOLERANCE:
        breaks.append("first strap at %s" % ("none" if start is None else "%.3f" % start))
    for (low, low_net, _, low_copy), (high, high_net, _, high_copy) in zip(column, column[1:]):
        if abs(high - low - CHIP_PITCH / 2) > TOLERANCE or low_net == high_net:
            breaks.append("copy %d %s %.3f to copy %d %s %.3f" % (low_copy, low_net, low, high_copy, high_net, high))
    top = COPIES * height
    if column and abs(column[-1][0] + CHIP_PITCH / 2 - (top + CHIP_PHASE[CHIP_MARGIN_NET])) > TOLERANCE:
        breaks.append("last strap at %.3f does not lead on to the next column's margin strap at %.3f" % (
            column[-1][0], top + CHIP_PHASE[CHIP_MARGIN_NET]))
    check(not breaks, "%d copies R0 at a %.2f um pitch: %d straps, VSS and VDD alternating %.2f um apart "
          "from the foot to the top%s" % (COPIES, height, len(column), CHIP_PITCH / 2,
                                          (": " + "; ".join(breaks[:4])) if breaks else ""))
    block = {net: sum(1 for _, strap_net, _, _ in straps if strap_net == net) for net in CHIP_PHASE}
    print("info  block straps per copy: %s" % ", ".join("%s %d" % item for item in sorted(block.items())))


def check_spacing(macro, table):
    width, height = macro["size"]
    shapes = []
    for copy in range(COPIES):
        base = copy * height
        owner = "copy %d" % copy
        centre = base + CHIP_PHASE[CHIP_MARGIN_NET]
        shapes.append(("chip", CHIP_MARGIN_NET, (0.0, centre - CHIP_STRAP_WIDTH / 2, width, centre + CHIP_STRAP_WIDTH / 2)))
        for name, pin in macro["pins"].items():
            for layer, (x0, y0, x1, y1) in pin["shapes"]:
                if layer == "met5":
                    shapes.append((owner, name, (x0, base + y0, x1, base + y1)))
        for layer, (x0, y0, x1, y1) in macro["obstructions"]:
            if layer == "met5":
                shapes.append((owner, None, (x0, base + y0, x1, base + y1)))
    shapes.sort(key=lambda shape: shape[2][1])

    # an obstruction stands for any net of its own copy
    window = max(CHIP_PITCH, max(spacing for _, columns in table for _, spacing in columns))
    close = []
    closest = None
    for index, (owner, net, (x0, y0, x1, y1)) in enumerate(shapes):
        for other_owner, other_net, (u0, v0, u1, v1) in shapes[index + 1:]:
            if v0 - y1 > window:
                break
            if net is not None and net == other_net:
                continue
            if owner == other_owner and owner != "chip" and (net is None or other_net is None):
                continue
            gap_y = max(v0 - y1, y0 - v1, 0.0)
            gap_x = max(u0 - x1, x0 - u1, 0.0)
            gap = (gap_x ** 2 + gap_y ** 2) ** 0.5
            run = min(x1, u1) - max(x0, u0)
            wider = max(min(x1 - x0, y1 - y0), min(u1 - u0, v1 - v0))
            needed = required_spacing(table, wider, run)
            first = "%s %s" % (owner, net or "obstruction")
            second = "%s %s" % (other_owner, other_net or "obstruction")
            if closest is None or gap - needed < closest[0]:
                closest = (gap - needed, gap, needed, first, second)
            if gap + TOLERANCE < needed:
                close.append("%s and %s %.3f um apart at y %.3f" % (first, second, gap, y1))
    check(not close, "met5 spacing of the technology LEF between nets, within and across abutments%s" % (
        (": " + "; ".join(close[:4])) if close else ""))
    if closest:
        print("info  closest met5 shapes of different nets: %s and %s, %.3f um (%.3f um needed)" % (
            closest[3], closest[4], closest[1], closest[2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    try:
        macro = read_abstract(arguments.abstract)
        table = met5_spacing(arguments.tech_lef)
    except (LefError, OSError, ValueError) as error:
        sys.exit("check_abutment: %s" % error)

    print("check_abutment: %s, %s %.2f x %.2f um" % (arguments.abstract, macro["name"], *macro["size"]))
    check_pins(macro)
    check_column(macro)
    check_spacing(macro, table)
    if failures:
        print("check_abutment: %d failures" % len(failures))
        sys.exit(1)
    print("check_abutment: %d copies abut with the chip grid in phase" % COPIES)


main()
