#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib


def printed(name):
    return name.strip().replace("\\", "").replace("/", ".")


def matches(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


parser = argparse.ArgumentParser(description="Compare the stepping's changed nets with the frozen exceptions.")
parser.add_argument("--changed", required=True, help="changed nets, one a line, as the database prints them")
parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] except list")
args = parser.parse_args()

names = sorted({printed(line) for line in open(args.changed) if line.strip()})
if not names:
    sys.exit(f"flight_except: no changed nets in {args.changed}")
patterns = tomllib.load(open(args.config, "rb"))["frozen"]["except"]

# every changed net is excepted, and every exception names a changed net
missing = [name for name in names if not any(matches(pattern, name) for pattern in patterns)]
unused = [pattern for pattern in patterns if not any(matches(pattern, name) for name in names)]
for name in missing:
    print(f"flight_except: changed net {name} is not under [frozen] except")
for pattern in unused:
    print(f"flight_except: [frozen] except names {pattern}, which no changed net matches")
if missing or unused:
    print("flight_except: the stepping's own nets, for the except list:")
    print("except = [\"flight_*\", " + ", ".join(f'"{name}"' for name in names if not name.startswith("flight_")) + "]")
    sys.exit(1)
print(f"flight_except: {len(names)} changed nets, each under one of {len(patterns)} exceptions")
