import collections
import hashlib
import os
import re
import sys
import tempfile

import odb

SECTIONS = re.compile(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|GROUPS|NONDEFAULTRULES)\s+\d+\s*;")


def sections(path):
    """DEF lines by section; lines outside a counted section go to 'header'."""
    result = collections.defaultdict(list)
    current = "header"
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            match = SECTIONS.match(line)
            if match:
                current = match.group(1)
                continue
            if current != "header" and line.startswith("END " + current):
                current = "header"
                continue
            # the writer's date and the design name's line say nothing about the layout
            if current == "header" and (line.startswith("DESIGN ") or line.startswith("#")):
                continue
            result[current].append(line)
    return result


def items(lines):
    """A section's items by name: each starts with a line '- NAME'."""
    result = {}
    key = None
    for line in lines:
        words = line.split()
        if len(words) > 1 and words[0] == "-":
            key = words[1]
            result[key] = []
        if key is not None:
            result[key].append(line)
    return result


def write(path, folder, name):
    if not os.path.exists(path):
        sys.exit("compare_layout: no database " + path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    out = os.path.join(folder, name + ".def")
    odb.write_def(db.getChip().getBlock(), out)
    return sections(out)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python flow/compare_layout.py FIRST.odb SECOND.odb")
    with tempfile.TemporaryDirectory() as folder:
        first = write(sys.argv[1], folder, "first")
        second = write(sys.argv[2], folder, "second")

    print("compare_layout: %s against %s" % (sys.argv[1], sys.argv[2]))
    for name in sorted(set(first) | set(second)):
        lines_first = first.get(name, [])
        lines_second = second.get(name, [])
        digest_first = hashlib.sha256("\n".join(lines_first).encode()).hexdigest()[:12]
        digest_second = hashlib.sha256("\n".join(lines_second).encode()).hexdigest()[:12]
        if digest_first == digest_second:
            print("same     %-12s %8d lines, sha256 %s" % (name, len(lines_first), digest_first))
            continue
        if sorted(" ".join(lines_first).split()) == sorted(" ".join(lines_second).split()):
            print("order    %-12s %8d lines, the same words in another order" % (name, len(lines_first)))
            continue
        count_first = collections.Counter(lines_first)
        count_second = collections.Counter(lines_second)
        only_first = sum((count_first - count_second).values())
        only_second = sum((count_second - count_first).values())
        print("differs  %-12s %8d and %8d lines, %d only in the first, %d only in the second" % (
            name, len(lines_first), len(lines_second), only_first, only_second))
        if name != "header":
            items_first = items(lines_first)
            items_second = items(lines_second)
            changed = sum(1 for key in items_first if key in items_second and items_first[key] != items_second[key])
            print("         %d items in the first, %d in the second, %d in both but different, "
                  "%d only in the first, %d only in the second" % (
                      len(items_first), len(items_second), changed, len(set(items_first) - set(items_second)),
                      len(set(items_second) - set(items_first))))
        for line in list((count_first - count_second).elements())[:3]:
            print("         first:  " + line.strip()[:150])
        for line in list((count_second - count_first).elements())[:3]:
            print("         second: " + line.strip()[:150])


main()
