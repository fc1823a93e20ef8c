#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    print(f"FAIL latency: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("source", help="a sign-off report.json, or the log of the bench's latency run")
parser.add_argument("--expect", nargs="+", required=True, metavar="STROBE=CLOCKS")
parser.add_argument("--max", type=int, required=True, help="longest latency allowed, in clocks")
args = parser.parse_args()

expected = {}
for item in args.expect:
    name, _, clocks = item.partition("=")
    if not clocks.isdigit():
        fail(f"bad expectation '{item}'")
    expected[name] = int(clocks)

# FIGURES
# A report gives each figure with its least and greatest value over the runs. A log gives every printed value.
values = {}
try:
    with open(args.source) as source:
        text = source.read()
except OSError as error:
    fail(f"{args.source}: {error.strerror}")
if args.source.endswith(".json"):
    try:
        figures = json.loads(text)["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{args.source} has no figures table")
    for name in expected:
        found = [figures.get(f"bench_{kind}{name}_latency") for kind in ("", "min_", "max_")]
        if None in found:
            continue
        try:
            values[name] = [float(value) for value in found]
        except (TypeError, ValueError):
            fail(f"{args.source}: figure bench_{name}_latency is not a number")
else:
    for match in re.finditer(r"^FIGURE (\w+)_latency (\S+)\s*$", text, re.MULTILINE):
        try:
            values.setdefault(match.group(1), []).append(float(match.group(2)))
        except ValueError:
            fail(f"{args.source}: unreadable line '{match.group(0).strip()}'")

# VERDICT
# Every reading must be the specified whole number of clocks, so a latency that moves between runs fails.
misses = []
parts = []
for name, clocks in expected.items():
    if name not in values:
        misses.append(f"no {name} latency in {args.source}")
        continue
    readings = sorted(set(values[name]))
    shown = "/".join(f"{value:g}" for value in readings)
    parts.append(f"{name} {shown} (specified {clocks})")
    if readings != [float(clocks)]:
        misses.append(f"{name} latency {shown}, specified {clocks}")
    if clocks > args.max or max(readings) > args.max:
        misses.append(f"{name} latency above {args.max}")
line = ", ".join(parts) + f" clocks, at most {args.max}, from {args.source}"
if misses:
    fail("; ".join(misses) + (f" ({line})" if parts else ""))
print(f"PASS latency: {line}")
