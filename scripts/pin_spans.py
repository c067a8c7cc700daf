#!/usr/bin/env python3
# ============================================================================
# pin_spans.py    Pin group spans of a routed DEF
# ============================================================================

# python3 scripts/pin_spans.py flow/pin_order.csv LEVEL/final.def
#
# Prints the pin order table of one level as a reStructuredText table: each
# group of flow/pin_order.csv with its planned share of the die width, the
# x of its first and last pin centre in um and its pin count. Exits 1 when a
# group names a port that the DEF lacks, when a group has no pin, or when a
# signal pin of the DEF belongs to no group.

import csv
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pin_spans.py PIN_ORDER.csv FINAL.def")
order_file, def_file = sys.argv[1:]

# ----------------------------------------------------------------------------
# Pins of the DEF
# ----------------------------------------------------------------------------

units = None
design = None
die = None
pins = {}
with open(def_file) as lines:
    in_pins = False
    name = None
    special = False
    offset = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] == "PINS":
            in_pins = True
        elif words[0] == "END" and words[1:2] == ["PINS"]:
            break
        elif not in_pins:
            continue
        elif words[0] == "-":
            name = words[1]
            special = "SPECIAL" in words
            offset = None
        elif name and not special and "LAYER" in words and offset is None:
            box = [int(value) for value in re.findall(r"-?\d+", line)[-4:]]
            offset = (box[0] + box[2]) / 2.0
        elif name and not special and ("FIXED" in words or "PLACED" in words):
            x, y = [int(value) for value in re.findall(r"-?\d+", line)[:2]]
            orient = words[-2]
            if orient in ("N", "FS"):
                x += offset or 0
            elif orient in ("S", "FN"):
                x -= offset or 0
            else:
                sys.exit(f"pin_spans: {name} has orientation {orient}, not one of N, S, FN, FS")
            pins.setdefault(name, []).append((x / units, y / units))

if units is None or die is None or not pins:
    sys.exit(f"pin_spans: {def_file} has no units, die area or signal pins")

# ----------------------------------------------------------------------------
# Groups of the table
# ----------------------------------------------------------------------------

def ports_of(pattern):
    """DEF pins that a port pattern of the table names, sorted by bit."""
    if pattern.endswith("[*]"):
        base = pattern[:-3]
        bits = [int(match.group(1)) for pin in pins
                for match in [re.fullmatch(re.escape(base) + r"\[(\d+)\]", pin)] if match]
        return [f"{base}[{bit}]" for bit in sorted(bits)]
    return [pattern] if pattern in pins else []

errors = []
rows = []
grouped = set()
with open(order_file) as table:
    for row in csv.DictReader(table):
        if row["level"] != design:
            continue
        names = []
        for pattern in row["ports"].split():
            found = ports_of(pattern)
            if not found:
                errors.append(f"group '{row['group']}' names {pattern}, which the DEF lacks")
            names += found
        if not names:
            errors.append(f"group '{row['group']}' has no pin")
            continue
        grouped.update(names)
        x_values = [x for name in names for x, y in pins[name]]
        share = f"{float(row['start']):.3f} to {float(row['end']):.3f}"
        rows.append((row["group"], share, min(x_values), max(x_values), len(names)))

if not rows:
    errors.append(f"no group of {order_file} is for {design}")
loose = sorted(set(pins) - grouped)
if loose:
    errors.append(f"{len(loose)} pins of the DEF belong to no group, such as {' '.join(loose[:4])}")

if errors:
    for error in errors:
        print(f"pin_spans: {error}", file=sys.stderr)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

rule = "=" * 30 + "  " + "=" * 14 + "  " + "=" * 10 + "  " + "=" * 10 + "  " + "=" * 5
print(rule)
print(f"{'Group':30}  {'Share of width':14}  {'First (um)':>10}  {'Last (um)':>10}  {'Pins':>5}")
print(rule)
for group, share, first, last, count in rows:
    print(f"{group:30}  {share:14}  {first:10.3f}  {last:10.3f}  {count:5d}")
print(rule)
