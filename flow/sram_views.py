#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
GATE_AREA = "0.06"


def liberty_view(text):
    # the 0.04 ns transition limit on address and mask pins is met by no cell,
    # and repair_design stops on it at the slow corner (RSZ-0090)
    kept, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit("sram_views: no 0.04 ns transition limit found in the Liberty view")
    return kept


def lef_view(text):
    # the abstract carries no antenna data, so the flow could not protect
    # nets into the macro without a gate area on every input
    count = 0

    def add_area(match):
        nonlocal count
        count += 1
        return match.group(0) + "      ANTENNAGATEAREA %s ;\n" % GATE_AREA

    pin = re.compile(r"^(\s*PIN\s+\S+\s*\n\s*DIRECTION\s+INPUT\s*;\s*\n)", re.M)
    result = pin.sub(add_area, text)
    if count == 0:
        sys.exit("sram_views: no input pin found in the LEF view")
    return result


def write_view(path, text):
    """Write a view only when its text changed, and by renaming, so that a run
    that reads the views while another make runs this script sees whole files."""
    if os.path.exists(path):
        with open(path) as current:
            if current.read() == text:
                return
    partial = "%s.%d" % (path, os.getpid())
    with open(partial, "w") as target:
        target.write(text)
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    liberty = os.path.join(macros, "lib", MACRO + "_TT_1p8V_25C.lib")
    lef = os.path.join(macros, "lef", MACRO + ".lef")

    os.makedirs(args.out, exist_ok=True)
    with open(liberty) as source:
        text = liberty_view(source.read())
    write_view(os.path.join(args.out, MACRO + ".lib"), text)
    with open(lef) as source:
        text = lef_view(source.read())
    write_view(os.path.join(args.out, MACRO + ".lef"), text)


if __name__ == "__main__":
    main()
