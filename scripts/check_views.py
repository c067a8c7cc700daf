#!/usr/bin/env python3
# ============================================================================
# check_views.py    Hand-off views of a level against its routed DEF
# ============================================================================

# python3 scripts/check_views.py LEVEL LEVEL_DIR SDC_DIR LIB...
#
# Each LIB is a timing view named LEVEL_CORNER.lib (functional mode) or
# LEVEL_CORNER_MODE.lib, judged with the constraints SDC_DIR/LEVEL.MODE.sdc.

import os
import re
import sys

level, level_dir, sdc_dir = sys.argv[1:4]
libraries = sys.argv[4:]
def_path = os.path.join(level_dir, "final.def")
lef_path = os.path.join(level_dir, "views", f"{level}.lef")
misses = []


def miss(view, text):
    misses.append(f"{os.path.basename(view)}: {text}")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        print(f"check_views FAIL {level}: cannot read {path} ({error.strerror})")
        sys.exit(1)


def covered(rect, shapes, tolerance):
    """True where the union of shapes covers rect."""
    x0, y0, x1, y1 = rect
    near = [s for s in shapes if s[0] < x1 and s[2] > x0 and s[1] < y1 and s[3] > y0]
    xs = sorted({x0, x1, *(min(max(s[0], x0), x1) for s in near), *(min(max(s[2], x0), x1) for s in near)})
    ys = sorted({y0, y1, *(min(max(s[1], y0), y1) for s in near), *(min(max(s[3], y0), y1) for s in near)})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if xb - xa <= tolerance or yb - ya <= tolerance:
                continue
            mx, my = (xa + xb) / 2, (ya + yb) / 2
            if not any(s[0] <= mx <= s[2] and s[1] <= my <= s[3] for s in near):
                return False
    return True


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

text = read(def_path)
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        print(f"check_views FAIL {level}: no {name} in {def_path}")
        sys.exit(1)
    return text[start:end]


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
        "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }[orient]
    return (turned[0] + origin[0], turned[1] + origin[1], turned[2] + origin[0], turned[3] + origin[1])


# Pins: direction, use and shapes in microns from the die's corner
def_pins = {}
for entry in section("PINS").split("\n    - ")[1:]:
    name = entry.split()[0]
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    use = re.search(r"\+ USE (\w+)", entry)
    shapes = []
    for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not placed:
            continue
        origin = (int(placed.group(1)), int(placed.group(2)))
        for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            rect = transform([int(v) for v in corners], origin, placed.group(3))
            shapes.append((layer, tuple(v / dbu - die[i % 2] for i, v in enumerate(rect))))
    net = re.search(r"\+ NET (\S+)", entry)
    def_pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                      "net": net.group(1) if net else name}

# Layers with signal wires, and the nets that reach a cell. A port whose net
# reaches none is unread and needs no arc.
nets = section("NETS")
signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)\b", nets))
connected_nets = set()
for entry in nets.split("\n    - ")[1:]:
    head = entry.split(" + ", 1)[0].split("\n      +", 1)[0]
    if any(owner != "PIN" for owner, _ in re.findall(r"\( (\S+) (\S+) \)", head)):
        connected_nets.add(entry.split()[0])
straps = {}
net = None
for line in section("SPECIALNETS").splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1)
    wire = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
    if not wire or net is None:
        continue
    layer, width = wire.group(1), int(wire.group(2))
    x0, y0 = int(wire.group(3)), int(wire.group(4))
    x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
    y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
    if width == 0:
        continue
    if y0 == y1:
        rect = (min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2)
    else:
        rect = (x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1))
    straps.setdefault((net, layer), []).append(tuple(v / dbu - die[i % 2] for i, v in enumerate(rect)))
def_layers = sorted(signal_layers | {layer for _, layer in straps}, key=lambda name: int(name[1:]))
top_signal = max(int(name[1:]) for name in signal_layers)
blocked_layers = {f"M{index}" for index in range(1, top_signal + 1)}
supply_layers = {name for name in def_layers if int(name[1:]) > top_signal}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

text = read(lef_path)
macro = re.search(rf"\nMACRO {re.escape(level)}\n(.*?)\nEND {re.escape(level)}\n", text, re.S)
if not macro:
    print(f"check_views FAIL {level}: no macro {level} in {lef_path}")
    sys.exit(1)
body = macro.group(1)
lef_pins = {}
obstructions = {}
for block in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
    name, pin_text = block
    shapes = []
    layer = None
    for line in pin_text.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line.replace("  ", " "))
        if found:
            shapes.append((layer, tuple(float(v) for v in found.groups())))
    direction = re.search(r"DIRECTION (\w+)", pin_text)
    use = re.search(r"USE (\w+)", pin_text)
    lef_pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
obs = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
layer = None
for line in (obs.group(1) if obs else "").splitlines():
    found = re.match(r"\s*LAYER (\S+)", line)
    if found:
        layer = found.group(1)
    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
    if found:
        obstructions.setdefault(layer, []).append(tuple(float(v) for v in found.groups()))

size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
tolerance = 1.0 / dbu
outline = (0.0, 0.0, die[2] - die[0], die[3] - die[1])
if not size or abs(float(size.group(1)) - outline[2]) > tolerance or abs(float(size.group(2)) - outline[3]) > tolerance:
    miss(lef_path, f"size {size.groups() if size else None} is not the die of {outline[2]:.3f} by {outline[3]:.3f}")

for name in sorted(set(def_pins) - set(lef_pins)):
    miss(lef_path, f"pin {name} of the DEF is missing")
for name in sorted(set(lef_pins) - set(def_pins)):
    miss(lef_path, f"pin {name} is not in the DEF")
for name in sorted(set(def_pins) & set(lef_pins)):
    routed, abstract = def_pins[name], lef_pins[name]
    if routed["direction"] != abstract["direction"] or routed["use"] != abstract["use"]:
        miss(lef_path, f"pin {name} is {abstract['direction']} {abstract['use']}, "
                       f"the DEF's {routed['direction']} {routed['use']}")
    if not routed["shapes"]:
        miss(lef_path, f"pin {name} has no shape in the DEF")
    for shape_layer, rect in routed["shapes"]:
        same_layer = [r for l, r in abstract["shapes"] if l == shape_layer]
        if not covered(rect, same_layer, tolerance):
            miss(lef_path, f"pin {name} does not cover its DEF shape on {shape_layer} at "
                           + " ".join(f"{v:.3f}" for v in rect))
    if routed["use"] in ("POWER", "GROUND"):
        for strap_layer in sorted(supply_layers):
            same_layer = [r for l, r in abstract["shapes"] if l == strap_layer]
            for rect in straps.get((name, strap_layer), []):
                if not covered(rect, same_layer, tolerance):
                    miss(lef_path, f"supply strap of {name} on {strap_layer} at "
                                   + " ".join(f"{v:.3f}" for v in rect) + " is no pin shape")

for layer in sorted(blocked_layers, key=lambda name: int(name[1:])):
    if not covered(outline, obstructions.get(layer, []), tolerance):
        miss(lef_path, f"{layer} is routed but not blocked over the whole outline")
for layer in sorted(obstructions):
    if re.fullmatch(r"M\d+", layer) and layer not in blocked_layers:
        miss(lef_path, f"{layer} carries no signal wire but is blocked")
open_layers = ", ".join(sorted(supply_layers)) or "none"
print(f"check_views {level}: {len(lef_pins)} pins, M1 to M{top_signal} blocked, supply-only layers {open_layers}")

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------


def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    root = ("root", "", {}, [])
    stack = [root]
    for line in text.splitlines():
        line = line.strip()
        opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if opened:
            group = (opened.group(1), opened.group(2), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        if line.startswith("}"):
            stack.pop()
    return root


def pins_of(cell):
    for child in cell[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from (grand for grand in child[3] if grand[0] == "pin")


signal_pins = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
for path in libraries:
    stem = os.path.basename(path)[:-len(".lib")]
    parts = stem[len(level) + 1:].split("_")
    mode = parts[1] if len(parts) > 1 else "func"
    constraints = read(os.path.join(sdc_dir, f"{level}.{mode}.sdc"))
    clock_ports = set(re.findall(r"create_clock .*\[get_ports (\S+?)\]", constraints))
    held_ports = set(re.findall(r"set_case_analysis [01] \[get_ports (\S+?)\]", constraints))

    library = liberty_groups(read(path))
    top = [group for group in library[3] if group[0] == "library"]
    if not top or top[0][1] != stem:
        miss(path, f"library name is {top[0][1] if top else 'missing'}, not {stem}")
        continue
    cells = [group for group in top[0][3] if group[0] == "cell" and group[1] == level]
    if not cells:
        miss(path, f"no cell {level}")
        continue
    pins = {pin[1]: pin for pin in pins_of(cells[0])}
    for name in sorted(set(signal_pins) - set(pins)):
        miss(path, f"port {name} is missing")
    for name in sorted(set(pins) - set(signal_pins)):
        miss(path, f"pin {name} is not a port of the DEF")

    arcs = 0
    unread = set()
    for name in sorted(set(signal_pins) & set(pins)):
        pin = pins[name]
        direction = pin[2].get("direction", "")
        expected = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[signal_pins[name]["direction"]]
        if direction != expected:
            miss(path, f"port {name} is {direction}, not {expected}")
        timings = [(child[2].get("timing_type", "combinational"), child[2].get("related_pin", ""))
                   for child in pin[3] if child[0] == "timing"]
        kinds = {kind for kind, _ in timings}
        if direction == "input":
            if name in clock_ports:
                if pin[2].get("clock") != "true":
                    miss(path, f"clock {name} is not marked as a clock")
                continue
            if name in held_ports:
                continue
            if signal_pins[name]["net"] not in connected_nets:
                unread.add(name)
                continue
            if not any(kind.startswith("setup_") for kind in kinds):
                miss(path, f"input {name} has no setup arc")
            if not any(kind.startswith("hold_") for kind in kinds):
                miss(path, f"input {name} has no hold arc")
        elif direction == "output":
            edges = [related for kind, related in timings
                     if kind in ("rising_edge", "falling_edge", "combinational") and related]
            if not edges:
                miss(path, f"output {name} has no delay arc")
        arcs += len(timings)
    held = ", ".join(sorted(held_ports & set(pins))) or "none"
    print(f"check_views {stem}: {len(pins)} ports, {arcs} arcs, held by case analysis: {held}, "
          f"unread: {', '.join(sorted(unread)) or 'none'}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for line in misses[:40]:
    print(f"check_views miss {line}")
if len(misses) > 40:
    print(f"check_views miss ... and {len(misses) - 40} more")
if misses:
    print(f"check_views FAIL {level}: {len(misses)} misses in the abstract and {len(libraries)} timing views")
    sys.exit(1)
print(f"check_views PASS {level}: abstract and {len(libraries)} timing views")
