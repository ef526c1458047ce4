#!/usr/bin/env python3
import glob
import os
import re
import sys

# a constraint that names nothing, in any log up to placement and its checks
unmatched = re.compile(r"\[WARNING STA-\d+\] (.* not found\.?|no valid objects specified.*)$")

logs = sorted(glob.glob(os.path.join(sys.argv[1], "[123]_*.log")))
logs += sorted(glob.glob(os.path.join(sys.argv[1], "check_*.log")))
if not logs:
    sys.exit("check_logs: no logs in " + sys.argv[1])

found = {}
for log in logs:
    for line in open(log, errors="replace"):
        match = unmatched.search(line)
        if match:
            found.setdefault(match.group(0), os.path.basename(log))

for message, log in sorted(found.items()):
    print("%s: %s" % (log, message))
if found:
    sys.exit("check_logs: %d constraints match nothing" % len(found))
print("check_logs: %d logs, every constraint matches" % len(logs))
