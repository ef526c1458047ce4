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


def held(first, second, changed):
    """Every net outside the changed list keeps its wiring; clock nets first."""
    nets_first = items(first.get("NETS", []))
    nets_second = items(second.get("NETS", []))
    unknown = sorted(changed - set(nets_first) - set(nets_second))
    for name in unknown:
        print("FAIL     changed net %s is in neither database" % name)
    failures = len(unknown)
    for kind in ("clock", "signal"):
        equal = 0
        total = 0
        for name in sorted(set(nets_first) | set(nets_second)):
            if name in changed:
                continue
            lines = nets_first.get(name) or nets_second.get(name)
            if ("+ USE CLOCK" in " ".join(lines)) != (kind == "clock"):
                continue
            total += 1
            if nets_first.get(name) == nets_second.get(name):
                equal += 1
            else:
                print("FAIL     unchanged %s net %s differs" % (kind, name))
                failures += 1
        print("held     %d of %d %s nets outside the changed list are the same" % (equal, total, kind))
    same = sum(1 for name in changed if name in nets_first and nets_first.get(name) == nets_second.get(name))
    print("changed  %d nets listed, %d only in the second, %d the same in both" % (
        len(changed), sum(1 for name in changed if name not in nets_first), same))
    for name in sorted(set(first) | set(second)):
        if name != "NETS" and first.get(name, []) != second.get(name, []):
            print("FAIL     section %s differs" % name)
            failures += 1
    return failures


def main():
    arguments = sys.argv[1:]
    listed = None
    if "--held" in arguments:
        index = arguments.index("--held")
        with open(arguments[index + 1]) as lines:
            listed = {line.strip() for line in lines if line.strip()}
        if not listed:
            sys.exit("compare_layout: no nets in " + arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) != 2:
        sys.exit("usage: openroad -python flow/compare_layout.py FIRST.odb SECOND.odb [--held CHANGED_NETS]")
    sys.argv[1:] = arguments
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


    if listed is not None:
        failures = held(first, second, listed)
        if failures:
            print("compare_layout: %d differences outside the changed nets" % failures)
            sys.stdout.flush()
            os._exit(1)
        print("compare_layout: every net outside the changed list and every other section is the same")


main()
