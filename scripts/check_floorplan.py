#!/usr/bin/env python3
"""Holds the slice's floorplan and placed DEF files to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

GRID = 0.192
ROW = 0.27
HEIGHT_STEP = 8.64
PIN_LAYERS = {"M4", "M6"}
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
GRID_LAYERS = {"M1", "M2", "M5", "M6"}
EAST_TRACK_SHARE = 0.55
UTILIZATION_TOLERANCE = 1.0
WEST_CONTROLS = ["clk", "rst_n", "test_mode", "scan_en", "bist_start"]

# east pins and the west pin of the neighbour that each one meets across the channel
PARTNERS = [
    (r"^(cmt_fwd_in|cmt_credit_fwd)", "-"),
    (r"^arr_fwd_(.*)$", r"arr_\1"),
    (r"^(rst_n|test_mode|scan_en|bist_start)_fwd$", r"\1"),
    (r"^scan_fwd(\[\d+\])$", r"scan_in\1"),
    (r"^scan_ret(\[\d+\])$", r"scan_out\1"),
    (r"^cmt_credit(\[\d+\])$", r"cmt_credit_fwd\1"),
    (r"^ret_bist_fail_in(\[\d+\])$", r"ret_bist_fail\1"),
    (r"^ret_(credit|hold|park|bist_busy)_in$", r"ret_\1[0]"),
    (r"^cmt_fwd_out_", ""),
    (r"^cmt_(.*)$", r"cmt_fwd_in_\1"),
]


def side_and_partner(port):
    for pattern, partner in PARTNERS:
        if re.search(pattern, port):
            if partner == "-":
                return "west", None
            if partner == "":
                return "east", None
            return "east", re.sub(pattern, partner, port)
    return "west", None


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_setup(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^set (\w+) (.+?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}").split()
    return settings


def read_lefs(paths):
    cells = {}
    current = None
    in_pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    cells[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS":
                    current["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    in_pin = words[1]
                    current["pins"][in_pin] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == in_pin:
                    in_pin = None
                elif words[0] == "RECT" and in_pin:
                    current["pins"][in_pin].append(tuple(float(w) for w in words[1:5]))
    return cells


def tokens(path):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            yield from line.split()


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "regions": {}, "groups": {}, "tracks": {}, "signal_layers": set()}
    words = list(tokens(path))
    units = 1000.0
    position = 0

    def statement(start):
        end = start
        while words[end] != ";":
            end += 1
        return words[start:end], end + 1

    section = None
    while position < len(words):
        word = words[position]
        if word == "PROPERTYDEFINITIONS":
            position = words.index("END", position) + 2
            continue
        if section is None:
            if word == "END":
                break
            if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "VIAS", "BLOCKAGES",
                        "NONDEFAULTRULES", "SCANCHAINS", "FILLS", "STYLES"):
                section = word
                _, position = statement(position)
                continue
            body, position = statement(position)
            if body[0] == "UNITS":
                units = float(body[3])
            elif body[0] == "DIEAREA":
                design["die"] = [float(body[i]) / units for i in (2, 3, 6, 7)]
            elif body[0] == "ROW":
                x, y = float(body[3]) / units, float(body[4]) / units
                count, step = int(body[7]), float(body[11]) / units
                design["rows"].append((x, y, x + count * step, body[5]))
            elif body[0] == "TRACKS":
                layer = body[body.index("LAYER") + 1]
                design["tracks"][(layer, body[1])] = (float(body[2]) / units, float(body[6]) / units)
            continue
        if word == "END":
            section = None
            position += 2
            continue
        body, position = statement(position)
        name = body[1]
        if section == "COMPONENTS":
            entry = {"master": body[2], "status": None}
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in body:
                    at = body.index(status)
                    entry.update(status=status, x=float(body[at + 2]) / units,
                                 y=float(body[at + 3]) / units, orient=body[at + 5])
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"net": body[body.index("NET") + 1], "layers": [], "use": "SIGNAL"}
            if "DIRECTION" in body:
                entry["direction"] = body[body.index("DIRECTION") + 1]
            if "USE" in body:
                entry["use"] = body[body.index("USE") + 1]
            for at, word in enumerate(body):
                if word == "LAYER":
                    entry["layers"].append((body[at + 1], [float(body[at + i]) / units for i in (3, 4, 7, 8)]))
                elif word in ("PLACED", "FIXED"):
                    entry["x"], entry["y"] = float(body[at + 2]) / units, float(body[at + 3]) / units
            design["pins"][name] = entry
        elif section == "NETS":
            ends = []
            at = 2
            while at < len(body) and body[at] == "(":
                ends.append((body[at + 1], body[at + 2]))
                at += 4
            design["nets"][name] = ends
            for at, word in enumerate(body):
                if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(body):
                    design["signal_layers"].add(body[at + 1])
        elif section == "SPECIALNETS":
            # straps and rails; vias and the fill patches of via stacks do not count
            for at, word in enumerate(body):
                if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and at + 5 < len(body):
                    shape = body[at + 5] if body[at + 3:at + 5] == ["+", "SHAPE"] else "STRIPE"
                    if shape in ("STRIPE", "FOLLOWPIN", "RING", "COREWIRE") and body[at + 1] in LAYER_ORDER:
                        following = body[at + 2:at + 16]
                        opens = [i for i, w in enumerate(following) if w == "("]
                        if len(opens) >= 2 and opens[1] - opens[0] == 4:
                            design["special_layers"].add(body[at + 1])
                elif word == "RECT" and at > 0 and body[at - 1] == "+":
                    design["special_layers"].add(body[at + 1])
        elif section == "REGIONS":
            boxes = [float(w) / units for w in body if re.fullmatch(r"-?\d+", w)]
            design["regions"][name] = [boxes[i:i + 4] for i in range(0, len(boxes), 4)]
        elif section == "GROUPS":
            members = []
            for word in body[2:]:
                if word == "+":
                    break
                members.append(word)
            design["groups"][name] = members
    return design


def oriented(point, size, orient):
    x, y = point
    w, h = size
    return {
        "N": (x, y), "S": (w - x, h - y), "W": (h - y, x), "E": (y, w - x),
        "FN": (w - x, y), "FS": (x, h - y), "FW": (y, x), "FE": (h - y, w - x),
    }[orient]


def cell_box(component, cell):
    w, h = cell["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        w, h = h, w
    return (component["x"], component["y"], component["x"] + w, component["y"] + h)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def on_grid(value, pitch, offset=0.0):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-6


def net_map(design):
    by_pin = {}
    for net, ends in design["nets"].items():
        for end in ends:
            by_pin[end] = net
    return by_pin


def drivers_and_loads(design, net):
    drivers, loads = [], []
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            direction = design["pins"][pin].get("direction")
            (drivers if direction == "INPUT" else loads).append((component, pin))
        elif pin in ("Y", "QN", "Q", "GCLK", "rd_out"):
            drivers.append((component, pin))
        else:
            loads.append((component, pin))
    return drivers, loads


def trace_back(design, by_pin, component, pin, through):
    """Follows a pin's net back through cells whose masters match `through` to a port, counting inversions."""
    seen = set()
    inversions = 0
    while True:
        net = by_pin.get((component, pin))
        if net is None or net in seen:
            return None, inversions
        seen.add(net)
        drivers, _ = drivers_and_loads(design, net)
        if len(drivers) != 1:
            return None, inversions
        component, out = drivers[0]
        if component == "PIN":
            return out, inversions
        master = design["components"][component]["master"]
        if not re.match(through, master):
            return None, inversions
        inversions += master.startswith("INV")
        pin = "CLK" if master.startswith("ICG") else "A"


def check_floorplan(results, design, cells, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    results.check("die grid", die[:2] == [0.0, 0.0] and on_grid(width, GRID) and on_grid(height, GRID),
                  f"{width:.3f} x {height:.3f} um from the origin, on the {GRID} um grid of the M4 to M7 tracks")
    results.check("die height", on_grid(height, HEIGHT_STEP),
                  f"{height:.3f} um is {height / HEIGHT_STEP:.2f} steps of {HEIGHT_STEP} um")
    results.check("die height setting", abs(float(settings["die_height"][0]) - height) < 1e-6,
                  f"setup gives {settings['die_height'][0]} um")

    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + ROW)
    results.check("rows", all(on_grid(r[1] - core[1], ROW) for r in rows),
                  f"{len(rows)} row pieces of {ROW} um in a core of {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    # starting utilization: cells (scan flops in, taps out) over the core less the macros and halos
    halo_x, halo_y = (float(v) for v in settings["macro_halo"])
    macro_area = 0.0
    std_area = 0.0
    macros = []
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            results.check("cells", False, f"{component['master']} of {name} is in no LEF")
            continue
        w, h = cell["size"]
        if cell["class"].startswith("BLOCK"):
            box = cell_box(component, cell)
            macros.append((name, component, box))
            halo = (max(box[0] - halo_x, core[0]), max(box[1] - halo_y, core[1]),
                    min(box[2] + halo_x, core[2]), min(box[3] + halo_y, core[3]))
            macro_area += (halo[2] - halo[0]) * (halo[3] - halo[1])
        elif cell["class"] == "CORE":
            std_area += w * h
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = 100 * std_area / free
    target = float(settings["utilization_target"][0])
    results.check("starting utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{std_area:.1f} um2 of cells in {free:.1f} um2 clear of the macros and halos: "
                  f"{utilization:.1f}% against {target:.0f} +- {UTILIZATION_TOLERANCE}")
    scan = sum(1 for c in design["components"].values() if c["master"].startswith("SDFH"))
    plain = sum(1 for c in design["components"].values() if re.match(r"DFF", c["master"]))
    results.check("scan flops counted", scan > 0 and plain == 0,
                  f"{scan} scan flops and {plain} plain flops at the start of placement")
    return core, macros


def check_placed(results, design, cells, settings, core):
    width, height = design["die"][2], design["die"][3]
    halo_x, halo_y = (float(v) for v in settings["macro_halo"])
    by_pin = net_map(design)

    unplaced = [n for n, c in design["components"].items() if c["status"] is None]
    area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
               for c in design["components"].values() if cells[c["master"]]["class"] == "CORE")
    results.check("placed", not unplaced, f"{len(unplaced)} cells without a place" +
                  (f", such as {unplaced[0]}" if unplaced else "") + f"; {area:.1f} um2 of cells after placement")

    # macros: inside the core, fixed, pin edge facing the channel between them and neither pin edge
    macros = []
    for name, component in design["components"].items():
        cell = cells[component["master"]]
        if not cell["class"].startswith("BLOCK"):
            continue
        box = cell_box(component, cell)
        macros.append(box)
        pins = [oriented(p, cell["size"], component["orient"])
                for rects in cell["pins"].values() for r in rects for p in ((r[0], r[1]), (r[2], r[3]))]
        signal = [oriented(p, cell["size"], component["orient"])
                  for pin, rects in cell["pins"].items() if pin not in ("VDD", "VSS")
                  for r in rects for p in ((r[0], r[1]), (r[2], r[3]))]
        w, h = box[2] - box[0], box[3] - box[1]
        gaps = {"west": min(p[0] for p in signal), "east": w - max(p[0] for p in signal),
                "south": min(p[1] for p in signal), "north": h - max(p[1] for p in signal)}
        facing = min(gaps, key=gaps.get)
        inward = "east" if box[0] - core[0] < core[2] - box[2] else "west"
        results.check(f"macro {name}", facing == inward and component["status"] in ("FIXED", "FIRM")
                      and box[0] >= core[0] - 1e-6 and box[2] <= core[2] + 1e-6
                      and box[1] >= core[1] - 1e-6 and box[3] <= core[3] + 1e-6,
                      f"{component['orient']}, pins face {facing} (toward the channel: {inward}), {component['status']}, "
                      f"at ({box[0]:.3f}, {box[1]:.3f})")
        del pins
        m4 = design["tracks"].get(("M4", "Y"))
        pin_y = [component["y"] + oriented(((r[0] + r[2]) / 2, (r[1] + r[3]) / 2), cell["size"], component["orient"])[1]
                 for pin, rects in cell["pins"].items() if pin not in ("VDD", "VSS") for r in rects]
        results.check(f"macro {name} pins on M4 tracks", m4 is not None and all(on_grid(y, m4[1], m4[0]) for y in pin_y),
                      f"{len(pin_y)} pins" + (f", M4 tracks at {m4[0]} + k {m4[1]} um" if m4 else ", no M4 tracks"))

    # keep-outs: halos clear of standard cells
    intruders = []
    for name, component in design["components"].items():
        cell = cells[component["master"]]
        if cell["class"].startswith("BLOCK") or component["status"] is None:
            continue
        box = cell_box(component, cell)
        for macro in macros:
            halo = (macro[0] - halo_x, macro[1] - halo_y, macro[2] + halo_x, macro[3] + halo_y)
            if overlap(box, halo):
                intruders.append(name)
    results.check("macro halos", not intruders, f"{len(intruders)} cells inside a halo of {halo_x} x {halo_y} um" +
                  (f", such as {intruders[0]}" if intruders else ""))

    # pins: sides, layers, tracks and pairs
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    wrong_side, wrong_layer, off_track = [], [], []
    for name, pin in signal_pins.items():
        side, _ = side_and_partner(name)
        at_edge = "west" if pin["x"] - 0.0 < width - pin["x"] else "east"
        layer = pin["layers"][0][0]
        if side != at_edge or (name in WEST_CONTROLS and at_edge != "west"):
            wrong_side.append(name)
        if layer not in PIN_LAYERS:
            wrong_layer.append(name)
        track = design["tracks"].get((layer, "Y"))
        if track is None or not on_grid(pin["y"], track[1], track[0]):
            off_track.append(name)
    results.check("pin sides", not wrong_side, f"{len(signal_pins)} pins, {len(wrong_side)} on the wrong edge" +
                  (f", such as {wrong_side[0]}" if wrong_side else ""))
    results.check("pin layers", not wrong_layer and not off_track,
                  f"{len(wrong_layer)} pins off {sorted(PIN_LAYERS)}, {len(off_track)} off their layer's tracks")
    unpaired = []
    pairs = 0
    for name in signal_pins:
        side, partner = side_and_partner(name)
        if partner is None:
            continue
        pairs += 1
        other = signal_pins.get(partner)
        if other is None or abs(other["y"] - signal_pins[name]["y"]) > 1e-6 \
                or other["layers"][0][0] != signal_pins[name]["layers"][0][0]:
            unpaired.append(f"{name}/{partner}")
    results.check("pin pairs", pairs > 0 and not unpaired,
                  f"{pairs} pairs meet across the channel at one height and layer, {len(unpaired)} do not" +
                  (f", such as {unpaired[0]}" if unpaired else ""))
    east = sum(1 for n in signal_pins if side_and_partner(n)[0] == "east")
    tracks = height / design["tracks"][("M4", "Y")][1] + height / design["tracks"][("M6", "Y")][1]
    results.check("east edge tracks", east / tracks <= EAST_TRACK_SHARE,
                  f"{east} pins on {tracks:.0f} M4 and M6 tracks, {100 * east / tracks:.0f}% "
                  f"(at most {100 * EAST_TRACK_SHARE:.0f}%)")

    # keep-outs: pass-through buffers fixed beside their pins, and they and their repeaters clear of
    # the compare logic
    def buffered_output(net, depth):
        """The output pin that a net reaches through at most depth buffers, and those buffers."""
        for component, pin in design["nets"].get(net, []):
            if component == "PIN" and design["pins"][pin].get("direction") == "OUTPUT":
                return pin, []
        if depth == 0:
            return None, []
        loads = [c for c, p in design["nets"].get(net, []) if c != "PIN" and p == "A"
                 and design["components"][c]["master"].startswith("BUF")]
        for load in loads:
            found, chain = buffered_output(by_pin.get((load, "Y")), depth - 1)
            if found:
                return found, [load] + chain
        return None, []

    feedthroughs = {}
    repeaters = []
    for name, component in design["components"].items():
        if not component["master"].startswith("BUF"):
            continue
        ends = design["nets"].get(by_pin.get((name, "A")), [])
        inputs = [p for c, p in ends if c == "PIN" and design["pins"][p].get("direction") == "INPUT"]
        if not inputs:
            continue
        output, chain = buffered_output(by_pin.get((name, "Y")), 2)
        if output:
            feedthroughs[name] = inputs[0]
            repeaters.extend(chain)
    astray = [f for f, port in feedthroughs.items()
              if design["components"][f]["status"] not in ("FIXED", "FIRM")
              or not 0 <= design["pins"][port]["y"] - design["components"][f]["y"] < ROW + 1e-6]
    results.check("feedthrough buffers", len(feedthroughs) > 0 and not astray,
                  f"{len(feedthroughs)} pass-through buffers, {len(astray)} not fixed in the row of their input pin" +
                  (f", such as {astray[0]}" if astray else ""))
    members = [m for m in design["groups"].get("compare", []) if m in design["components"]]
    if members:
        xs = sorted(design["components"][m]["x"] for m in members)
        ys = sorted(design["components"][m]["y"] for m in members)
        tenth = len(members) // 10
        span = (xs[tenth], ys[tenth], xs[-tenth - 1], ys[-tenth - 1])
        inside = [f for f in list(feedthroughs) + repeaters
                  if overlap(cell_box(design["components"][f], cells[design["components"][f]["master"]]), span)]
        results.check("feedthroughs clear", not inside,
                      f"{len(inside)} of {len(feedthroughs) + len(repeaters)} pass-through buffers and repeaters "
                      f"in the span of the compare logic "
                      f"({span[0]:.1f}, {span[1]:.1f}) to ({span[2]:.1f}, {span[3]:.1f}) um, which holds 80% of its "
                      f"{len(members)} cells in each direction")
    else:
        results.check("feedthroughs clear", False, "no compare group in the placed DEF")

    # scan chains, by their connections
    chains = int(settings["scan_chains"][0])
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    visited = set()
    lengths = []
    faults = []
    def behind(net):
        """Scan inputs and ports reached from a net, through the buffers, inverters and delay cells that repair put in."""
        inputs, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in design["nets"].get(current, []):
                if component == "PIN":
                    ports.append(pin)
                elif pin == "SI" and component in scan_flops:
                    inputs.append(component)
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", design["components"][component]["master"]):
                    queue.append(by_pin.get((component, "Y")))
        return inputs, ports

    for chain in range(chains):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        count = 0
        end = None
        while net is not None:
            inputs, ports = behind(net)
            if len(inputs) > 1:
                faults.append(f"chain {chain} forks at net {net}")
                break
            if not inputs:
                end = f"scan_out[{chain}]" if f"scan_out[{chain}]" in ports else (ports[0] if ports else None)
                break
            flop = inputs[0]
            if flop in visited:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            visited.add(flop)
            count += 1
            net = by_pin.get((flop, "QN"))
        lengths.append(count)
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end} after {count} flops")
    missing = len(scan_flops - visited)
    results.check("scan chains", not faults and missing == 0 and lengths and max(lengths) - min(lengths) <= chains,
                  f"{chains} chains of {lengths} flops, {missing} scan flops in none" +
                  (f"; {faults[0]}" if faults else ""))
    enables = {}
    for flop in scan_flops:
        port, inversions = trace_back(design, by_pin, flop, "SE", r"(BUF|INV)")
        enables[(port, inversions % 2)] = enables.get((port, inversions % 2), 0) + 1
    results.check("scan enable tree", list(enables) == [("scan_en", 0)],
                  "SE pins traced through buffers and inverter pairs: " +
                  ", ".join(f"{count} to {port}{' inverted' if odd else ''}" for (port, odd), count in enables.items()))
    clocks = {trace_back(design, by_pin, f, "CLK", r"(BUF|INV|ICG)")[0] for f in scan_flops}
    results.check("one clock per chain", clocks == {"clk"},
                  f"scan flops clocked from {sorted(str(c) for c in clocks)}")

    # routing layers
    results.check("routing layer setting", settings.get("max_routing_layer") == [TOP_LAYER],
                  f"setup routes up to {settings.get('max_routing_layer')}, the partition's limit is {TOP_LAYER}")
    supply_layers = {layer for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") for layer, _ in p["layers"]}
    results.check("supply pins", supply_layers == {TOP_LAYER}, f"supply pins on {sorted(supply_layers)}")
    grid_layers = {layer for layer in design["special_layers"] if layer in LAYER_ORDER}
    results.check("grid layers", grid_layers <= GRID_LAYERS and TOP_LAYER in grid_layers,
                  f"grid wires on {sorted(grid_layers)}")
    high = [layer for layer in design["signal_layers"]
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER)]
    results.check("signal layers", not high, f"signal wiring above {TOP_LAYER}: {sorted(set(high)) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    results = Results()
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        sorted(glob.glob(os.path.join(args.platform, "lef", "fakeram7_*.lef")))
    try:
        settings = read_setup(args.setup)
        cells = read_lefs(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        core, _ = check_floorplan(results, floorplan, cells, settings)
        check_placed(results, placed, cells, settings, core)
    except (OSError, KeyError, IndexError, ValueError) as error:
        results.check("readable inputs", False, f"{type(error).__name__}: {error}")

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
