#!/usr/bin/env python3
"""Maps the static IR drop of each rail and partition instance at 1.25 times the peak workload's power."""

import argparse
import csv
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan
import targets
from targets import RAILS, TOLERANCE

POWER_FACTOR = 1.25
LIMIT_PCT = 3.0
PEAK_WORKLOAD = "workload"
MACRO_MW = {"fakeram7_64x256": 4.0, "fakeram7_2048x39": 3.0}
TOP_OWN = "rob_top"
BIN_UM = 1.0
SLICE_PIXELS_PER_UM = 3
GAP_UM = 0.6
TICK_MV = 3.0
SLICE_GDS = "build/rob_slice/final.gds"
LAYOUT_DEF = {"top": "build/rob_top/final.def", "slice": "build/rob_slice/final.def"}
OUTPUTS = re.compile(r"^(map_(VDD|VSS)_\w+\.csv|ir_\w+\.png|ir_table\.txt|ir_worst\.csv|ir_maps\.txt)$")


def clean(name):
    return name.replace("\\", "")


# sign-off runs
def ir_power_mw(folder):
    values = []
    for rail in RAILS:
        path = os.path.join(folder, f"{rail}.log")
        with open(path) as handle:
            found = re.search(r"^Total power\s*:\s*(\S+)\s*W\s*$", handle.read(), re.M)
        if found is None:
            raise ValueError(f"{path}: no total power")
        values.append(1e3 * float(found.group(1)))
    if abs(values[0] - values[1]) > 0.01 * max(values):
        raise ValueError(f"{folder}: the two rails were solved at {values[0]:.1f} and {values[1]:.1f} mW")
    return values[0]


def read_run(level, paths, unfinished):
    ir_mw = ir_power_mw(paths[f"{level}_ir"])
    report_path = paths[f"{level}_report"]
    if not os.path.isfile(report_path):
        if not unfinished:
            raise OSError(f"no {report_path}: the run has not finished")
        with open(paths[f"{level}_activity"]) as handle:
            found = re.search(r"\+test=(\S+)", handle.read())
        if found is None:
            raise ValueError(f"{paths[f'{level}_activity']}: no +test= argument")
        return {"verdict": None, "ir": None, "power_mw": ir_mw, "workload": found.group(1), "mode": None,
                "corner": None, "inputs": {}}
    with open(report_path) as handle:
        report = json.load(handle)
    items = [item for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    found = re.search(r"on the run test=([^,\s]+), mode ([^,\s]+), corner (\S+)", items[0]["text"] if items else "")
    if found is None:
        raise ValueError(f"{report_path}: no workload in the power check")
    power = float(report["figures"]["power_mw"])
    if abs(power - ir_mw) > 0.01 * power:
        raise ValueError(f"{report_path}: power {power:.2f} mW, but its IR logs were solved at {ir_mw:.2f} mW")
    return {"verdict": report["verdict"], "ir": report["checks"]["ir"]["status"], "power_mw": power,
            "workload": found.group(1), "mode": found.group(2), "corner": found.group(3), "inputs": report["inputs"]}


def describe(run):
    verdict = f"SIGNOFF {run['verdict']}, ir {run['ir']}" if run["verdict"] else "unfinished, no verdict yet"
    where = f" (mode {run['mode']}, corner {run['corner']})" if run["mode"] else ""
    return f"{verdict}, {run['power_mw']:.4g} mW on the bench run {run['workload']}{where}"


def macro_powers(paths):
    found = {}
    for key in ("top_limits", "slice_limits"):
        with open(paths[key], "rb") as handle:
            found.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    return found


# geometry
class Placement:
    FLIPS = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}

    def __init__(self, name, component, width, height):
        if component["status"] is None:
            raise ValueError(f"{name} has no place")
        if component["orient"] not in self.FLIPS:
            raise ValueError(f"{name} stands in {component['orient']}, which is not handled")
        self.x, self.y = component["x"], component["y"]
        self.width, self.height = width, height
        self.mirror_x, self.mirror_y = self.FLIPS[component["orient"]]
        self.box = (self.x, self.y, self.x + width, self.y + height)

    def map(self, x, y):
        return (self.x + (self.width - x if self.mirror_x else x), self.y + (self.height - y if self.mirror_y else y))

    def map_box(self, box):
        (x0, y0), (x1, y1) = self.map(box[0], box[1]), self.map(box[2], box[3])
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def holds(self, x, y):
        box = self.box
        return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def read_geometry(paths):
    cells = floorplan.read_lefs(paths["macro_lefs"])
    top = targets.read_def(paths["top_def"], ("COMPONENTS",))
    part = targets.read_def(paths["slice_def"], ("COMPONENTS",))
    if part["die"][:2] != [0.0, 0.0]:
        raise ValueError(f"{paths['slice_def']}: the die does not start at the origin")
    width, height = part["die"][2], part["die"][3]
    slices = {name: Placement(name, component, width, height)
              for name, component in sorted(top["COMPONENTS"].items()) if component["master"] == targets.SLICE_MASTER}
    if not slices:
        raise ValueError(f"{paths['top_def']}: no {targets.SLICE_MASTER} instance")

    def macros(design):
        return {clean(name): targets.placed_box(cells, component, name)
                for name, component in design["COMPONENTS"].items() if component["master"] in MACRO_MW}
    return {"die": top["die"], "slices": slices, "top_macros": macros(top), "slice_macros": macros(part)}


# drop maps, in volts at 1x until they are reported
class Region:
    def __init__(self, name, scales):
        self.name = name
        self.points = 0
        self.worst = None
        self.grids = {scale: {} for scale in scales}
        self.macros = {}
        self.grid = None
        self.inside = None
        self.top_points = 0

    def add(self, name, x, y, drop):
        self.points += 1
        if self.worst is None or drop > self.worst[0]:
            self.worst = (drop, x, y, clean(name))
        for scale, cells in self.grids.items():
            key = (int(x * scale), int(y * scale))
            if drop > cells.get(key, float("-inf")):
                cells[key] = drop


def logged_agreement(folder, rail, worst, faults):
    logged = targets.logged_drop(folder, rail)
    if abs(worst - logged) > max(1e-5, 0.01 * logged):
        faults.append(f"{folder}/{rail}: the points reach {1e3 * worst:.2f} mV, the log {1e3 * logged:.2f} mV")


def rail_regions(paths, rail, geometry, supply, faults):
    own = Region(TOP_OWN, [1 / BIN_UM])
    nodes = {name: [] for name in geometry["slices"]}
    top_path = os.path.join(paths["top_ir"], f"{rail}.voltage.csv")
    for name, x, y, drop in targets.voltage_points(top_path, rail, supply):
        inside = next((n for n, placement in geometry["slices"].items() if placement.holds(x, y)), None)
        if inside:
            nodes[inside].append(drop)
            continue
        own.add(name, x, y, drop)
        if clean(name) in geometry["top_macros"]:
            own.macros[clean(name)] = (geometry["top_macros"][clean(name)], drop)
    slice_path = os.path.join(paths["slice_ir"], f"{rail}.voltage.csv")
    points = list(targets.voltage_points(slice_path, rail, supply))
    node_drops = [drop for drops in nodes.values() for drop in drops]
    if not points or not (own.points or node_drops):
        raise ValueError(f"{slice_path if not points else top_path}: no result points")
    logged_agreement(paths["top_ir"], rail, max(node_drops + ([own.worst[0]] if own.worst else [])), faults)
    logged_agreement(paths["slice_ir"], rail, max(point[3] for point in points), faults)
    slice_macros = {clean(name): drop for name, _, _, drop in points if clean(name) in geometry["slice_macros"]}
    missing = sorted(set(geometry["top_macros"]) - set(own.macros)) + sorted(set(geometry["slice_macros"]) - set(slice_macros))
    if missing:
        faults.append(f"{rail}: no result point for the macro {missing[0]}")

    regions = []
    if own.points:
        regions.append(own)
    else:
        faults.append(f"{rail} {TOP_OWN}: no result point outside the slices in {top_path}")
    inside = max(point[3] for point in points)
    for name, placement in geometry["slices"].items():
        if not nodes[name]:
            faults.append(f"{rail} {name}: no result point inside {name} in {top_path}")
            continue
        region = Region(name, [1 / BIN_UM, SLICE_PIXELS_PER_UM])
        region.grid, region.inside, region.top_points = max(nodes[name]), inside, len(nodes[name])
        for point, x, y, drop in points:
            region.add(point, *placement.map(x, y), drop + region.grid)
        for macro, drop in slice_macros.items():
            region.macros[macro] = (placement.map_box(geometry["slice_macros"][macro]), drop + region.grid)
        regions.append(region)
    return regions


# table
def table(regions, supply):
    limit_mv = 10 * LIMIT_PCT * supply
    rows = []
    for rail, region in regions:
        drop = 1e3 * POWER_FACTOR * region.worst[0]
        pct = 100 * POWER_FACTOR * region.worst[0] / supply
        if region.grid is None:
            points, grid, inside = f"{region.points:,}", f"{drop:.2f} mV", "-"
        else:
            points = f"{region.top_points} + {region.points:,}"
            grid = f"{1e3 * POWER_FACTOR * region.grid:.2f} mV"
            inside = f"{1e3 * POWER_FACTOR * region.inside:.2f} mV"
        rows.append({"rail": rail, "instance": region.name, "points": points, "top grid": grid, "inside": inside,
                     "drop": f"{drop:.2f} mV", "share": f"{pct:.2f}%", "limit": f"{LIMIT_PCT:g}% ({limit_mv:.1f} mV)",
                     "verdict": "PASS" if pct <= LIMIT_PCT + 1e-9 else "FAIL",
                     "worst point (um)": f"({region.worst[1]:.3f}, {region.worst[2]:.3f})", "at": region.worst[3],
                     "drop_mv": drop, "pct": pct})
    return rows


def format_table(rows, supply):
    heading = ["rail", "instance", "points", "top grid", "inside", "drop", "share", "limit", "verdict",
               "worst point (um)", "at"]
    titles = dict(zip(heading, heading), share=f"of {supply:g} V")
    lines = [titles] + rows
    widths = {key: max(len(line[key]) for line in lines) for key in heading}
    return ["  ".join(line[key].ljust(widths[key]) for key in heading).rstrip() for line in lines]


# pictures
GLYPHS = {
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    "V": ["#   #", "#   #", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "D": ["#### ", "#   #", "#   #", "#   #", "#   #", "#   #", "#### "],
    "S": [" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "#   #", "#   #"],
    "u": ["     ", "     ", "#   #", "#   #", "#   #", "#  ##", " ## #"],
    "s": ["     ", "     ", " ####", "#    ", " ### ", "    #", "#### "],
    "l": [" ##  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "i": ["  #  ", "     ", " ##  ", "  #  ", "  #  ", "  #  ", " ### "],
    "c": ["     ", "     ", " ### ", "#    ", "#    ", "#   #", " ### "],
    "e": ["     ", "     ", " ### ", "#   #", "#####", "#    ", " ### "],
    "_": ["     ", "     ", "     ", "     ", "     ", "     ", "#####"],
    " ": ["     "] * 7,
}
TEXT_SCALE = 2
VIRIDIS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
STEPS = 48
EMPTY = (236, 236, 236)
OVER = (215, 25, 28)
BLACK = (0, 0, 0)
MACRO_EDGE = (110, 110, 110)
WHITE = (255, 255, 255)


def colour(fraction):
    if fraction > 1 + 1e-9:
        return OVER
    step = round(max(0.0, fraction) * STEPS) / STEPS
    at = step * (len(VIRIDIS) - 1)
    low = min(int(at), len(VIRIDIS) - 2)
    part = at - low
    return tuple(round(a + (b - a) * part) for a, b in zip(VIRIDIS[low], VIRIDIS[low + 1]))


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                self.put(x, y, rgb)

    def frame(self, x0, y0, x1, y1, rgb):
        for x in range(x0, x1 + 1):
            self.put(x, y0, rgb)
            self.put(x, y1, rgb)
        for y in range(y0, y1 + 1):
            self.put(x0, y, rgb)
            self.put(x1, y, rgb)

    def text(self, x, y, words, rgb=BLACK):
        for char in words:
            for row, line in enumerate(GLYPHS[char]):
                for column, mark in enumerate(line):
                    if mark == "#":
                        self.fill(x + column * TEXT_SCALE, y + row * TEXT_SCALE, x + (column + 1) * TEXT_SCALE,
                                  y + (row + 1) * TEXT_SCALE, rgb)
            x += 6 * TEXT_SCALE

    def save(self, path):
        ppm = path[:-4] + ".ppm"
        with open(ppm, "wb") as handle:
            handle.write(f"P6\n{self.width} {self.height}\n255\n".encode())
            handle.write(self.pixels)
        # strip the time chunks, so that the same results give the same file
        subprocess.run(["convert", ppm, "-strip", "-define", "png:exclude-chunks=date,time", f"PNG8:{path}"], check=True)
        os.remove(ppm)


def draw(path, title, area, scale, regions, outlines, limit_v):
    """Map of area (x0, y0, x1, y1 in um) at scale pixels per um, with a colour bar in mV."""
    margin, head = 8, 28
    width = math.ceil((area[2] - area[0]) * scale - 1e-6)
    height = math.ceil((area[3] - area[1]) * scale - 1e-6)
    bar_x = margin + width + 12
    canvas = Canvas(bar_x + 14 + 8 + 2 * 6 * TEXT_SCALE + margin, head + height + margin)
    canvas.fill(margin, head, margin + width, head + height, EMPTY)

    def pixel(x, y):
        return margin + int((x - area[0]) * scale), head + height - 1 - int((y - area[1]) * scale)

    def span(box):
        (x0, y1), (x1, y0) = pixel(box[0], box[1]), pixel(box[2] - 1e-6, box[3] - 1e-6)
        return x0, y0, x1, y1

    worst = {}
    for region in regions:
        for (bx, by), drop in region.grids[scale].items():
            x, y = pixel((bx + 0.5) / scale, (by + 0.5) / scale)
            if margin <= x < margin + width and head <= y < head + height and drop > worst.get((x, y), float("-inf")):
                worst[(x, y)] = drop

    # An empty pixel takes the worst of its neighbours within GAP_UM, because above one pixel per um
    # the rails' terminals, 0.54 um apart, leave empty pixel rows between them.
    reach = int(GAP_UM * scale)
    if reach:
        gaps = {}
        for y in range(head, head + height):
            for x in range(margin, margin + width):
                if (x, y) not in worst:
                    near = [worst[(x + dx, y + dy)] for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                            if (x + dx, y + dy) in worst]
                    if near:
                        gaps[(x, y)] = max(near)
        worst.update(gaps)
    for (x, y), drop in worst.items():
        canvas.put(x, y, colour(POWER_FACTOR * drop / limit_v))

    # each macro in the colour of its one result point
    for region in regions:
        for box, drop in region.macros.values():
            x0, y0, x1, y1 = span(box)
            canvas.fill(x0, y0, x1 + 1, y1 + 1, colour(POWER_FACTOR * drop / limit_v))
    for region in regions:
        for box, _ in region.macros.values():
            canvas.frame(*span(box), MACRO_EDGE)
    for box in outlines:
        canvas.frame(*span(box), BLACK)

    # colour bar
    canvas.text(margin, 6, title)
    canvas.text(bar_x, 6, "mV")
    for y in range(head, head + height):
        canvas.fill(bar_x, y, bar_x + 14, y + 1, colour((head + height - 1 - y) / (height - 1)))
    canvas.frame(bar_x, head, bar_x + 13, head + height - 1, BLACK)
    limit_mv = 1e3 * limit_v
    for step in range(int(limit_mv / TICK_MV + 1e-9) + 1):
        y = head + height - 1 - round(step * TICK_MV / limit_mv * (height - 1))
        canvas.fill(bar_x + 14, y, bar_x + 18, y + 1, BLACK)
        canvas.text(bar_x + 21, min(max(head, y - 7), head + height - 14), f"{step * TICK_MV:g}")
    canvas.save(path)


# outputs
def write_maps(out, regions):
    for rail, region in regions:
        cells = region.grids[1 / BIN_UM]
        with open(os.path.join(out, f"map_{rail}_{region.name}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["x_um", "y_um", "drop_mv"])
            for bx, by in sorted(cells, key=lambda key: (key[1], key[0])):
                writer.writerow([f"{bx * BIN_UM:g}", f"{by * BIN_UM:g}", f"{1e3 * POWER_FACTOR * cells[(bx, by)]:.3f}"])


def provenance(paths, runs, command, pictures):
    block = " and ".join(name for name in pictures if not name.endswith("_slice.png"))
    zoom = " and ".join(name for name in pictures if name.endswith("_slice.png"))
    text = [f"{block} map the static IR drop of the whole block, one rail each, at {POWER_FACTOR:g} times the power "
            f"of the bench run {PEAK_WORKLOAD}, with the four slices outlined in black and the macros in grey."]
    if zoom:
        text.append(f"The same command writes {zoom} into its output folder, the slice instance with the largest "
                    "drop of each rail.")
    text.append("")
    text.append("Written by scripts/ir_maps.py (make ir-maps) as")
    text.append(f"    {command}")
    text.append("from the IR results of the sign-off runs")
    for level in ("top", "slice"):
        text.append(f"    {paths[f'{level}_run']}: {describe(runs[level])}")
    return "\n".join(text) + "\n"


def produce(paths, out, unfinished, command):
    """Writes the maps, pictures and table into out; returns the report's lines and the faults."""
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if OUTPUTS.match(name):
            os.remove(os.path.join(out, name))
    faults = []
    try:
        runs = {level: read_run(level, paths, unfinished) for level in ("top", "slice")}
        supply = targets.supply_voltage(paths["top_ir"])
        if abs(targets.supply_voltage(paths["slice_ir"]) - supply) > 1e-6:
            raise ValueError("the two runs were solved at different supplies")
        macros = macro_powers(paths)
        geometry = read_geometry(paths)
        regions = []
        for rail in RAILS:
            regions += [(rail, region) for region in rail_regions(paths, rail, geometry, supply, faults)]
    except targets.MEASURE_ERRORS as error:
        faults.append(f"cannot be measured: {error}")
        return [f"FAIL {faults[-1]}"], faults

    limit_v = LIMIT_PCT / 100 * supply
    lines = [f"Static IR drop at {POWER_FACTOR:g} times the power of the bench run {PEAK_WORKLOAD}, "
             f"limit {LIMIT_PCT:g}% of {supply:g} V ({1e3 * limit_v:.1f} mV)", ""]
    for level in ("top", "slice"):
        run = runs[level]
        if run["workload"] != PEAK_WORKLOAD:
            faults.append(f"{level} run: its power comes from the bench run {run['workload']}, not {PEAK_WORKLOAD}")
        layout = run["inputs"].get(LAYOUT_DEF[level])
        lines.append(f"{level + ' run':<10} {paths[f'{level}_run']}: {describe(run)}"
                     + (f", layout sha256 {layout[:12]}" if layout else ""))
    judged = runs["slice"]["inputs"].get(SLICE_GDS)
    used = runs["top"]["inputs"].get(SLICE_GDS)
    if judged and used and judged != used:
        faults.append(f"the top run used a slice GDS ({used[:12]}) other than the slice run's ({judged[:12]})")
        lines.append(f"slice GDS  the top run used {used[:12]}, the slice run judged {judged[:12]}")
    elif judged and used:
        lines.append(f"slice GDS  the top run used the one that the slice run judged (sha256 {used[:12]})")
    else:
        lines.append("slice GDS  not compared, because a run has no report yet")
    for master, wanted in MACRO_MW.items():
        if macros.get(master) != wanted:
            faults.append(f"{master}: {macros.get(master)} mW in the limits files, {wanted:g} mW required")
    lines.append("macros     " + ", ".join(f"{master} {macros.get(master):g} mW" for master in MACRO_MW if master in macros)
                 + " (power.macro_mw of the limits files)")
    lines.append(f"scale      every drop of the two runs times {POWER_FACTOR:g}")
    lines.append("")

    rows = table(regions, supply)
    lines += format_table(rows, supply)
    failed = [row for row in rows if row["verdict"] == "FAIL"]
    for row in failed:
        faults.append(f"{row['rail']} {row['instance']}: {row['drop']} ({row['share']}) is over {LIMIT_PCT:g}%")
    lines.append(f"{len(rows) - len(failed)} passed, {len(failed)} failed")
    lines += [f"FAIL {fault}" for fault in faults]

    write_maps(out, regions)
    with open(os.path.join(out, "ir_worst.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rail", "instance", "drop_mv", "drop_pct", "limit_pct", "verdict", "x_um", "y_um", "at"])
        for (rail, region), row in zip(regions, rows):
            writer.writerow([rail, region.name, f"{row['drop_mv']:.3f}", f"{row['pct']:.3f}", f"{LIMIT_PCT:g}",
                             row["verdict"], f"{region.worst[1]:.3f}", f"{region.worst[2]:.3f}", region.worst[3]])

    slice_boxes = [placement.box for placement in geometry["slices"].values()]
    pictures = []
    for rail in RAILS:
        held = [region for r, region in regions if r == rail]
        name = f"ir_{rail.lower()}.png"
        draw(os.path.join(out, name), rail, geometry["die"], 1 / BIN_UM, held, slice_boxes, limit_v)
        pictures.append(name)
        parts = [region for region in held if region.name in geometry["slices"]]
        if parts:
            worst = max(parts, key=lambda region: region.worst[0])
            box = geometry["slices"][worst.name].box
            name = f"ir_{rail.lower()}_slice.png"
            draw(os.path.join(out, name), f"{rail} {worst.name}", box, SLICE_PIXELS_PER_UM, [worst], [box], limit_v)
            pictures.append(name)

    with open(os.path.join(out, "ir_table.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "ir_maps.txt"), "w") as handle:
        handle.write(provenance(paths, runs, command, pictures))
    return lines, faults


def run_paths(top_run, slice_run, platform):
    paths = {"top_limits": "signoff/rob_top.limits.toml", "slice_limits": "signoff/rob_slice.limits.toml",
             "macro_lefs": [os.path.join(platform, "lef", f"{master}.lef") for master in MACRO_MW]}
    for level, run in (("top", top_run), ("slice", slice_run)):
        paths.update({f"{level}_run": run, f"{level}_report": os.path.join(run, "report.json"),
                      f"{level}_ir": os.path.join(run, "ir"), f"{level}_def": os.path.join(run, "layout", "final.def"),
                      f"{level}_activity": os.path.join(run, "activity", "run.log.cmd")})
    return paths


# spoiled copies of the results, each of which must fail
def spoil(source, target, missing=(), changes=None):
    """A copy of a result folder: links to the files left as they are, altered copies of the others."""
    os.makedirs(target)
    for name in sorted(os.listdir(source)):
        if not name.endswith((".voltage.csv", ".log", ".json")) or name in missing:
            continue
        if changes and name in changes:
            targets.copy_lines(os.path.join(source, name), os.path.join(target, name), changes[name])
        else:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
    return target


def self_test(paths, scratch, command):
    if os.path.isdir(scratch):
        shutil.rmtree(scratch)
    os.makedirs(scratch)
    supply = targets.supply_voltage(paths["top_ir"])
    cases = []

    def case(name, changes, expect):
        cases.append((name, dict(paths, **changes), expect))

    def passes(faults):
        return not faults

    case("unaltered copies of both runs' results",
         {"top_ir": spoil(paths["top_ir"], os.path.join(scratch, "top_ir_copy")),
          "slice_ir": spoil(paths["slice_ir"], os.path.join(scratch, "slice_ir_copy"))}, passes)

    case("top results without VSS.log",
         {"top_ir": spoil(paths["top_ir"], os.path.join(scratch, "top_ir_no_log"), missing={"VSS.log"})},
         lambda faults: any("VSS.log" in fault for fault in faults))

    count = {"line": 0}

    def garble(line):
        count["line"] += 1
        return "u_payload_low.u_macro,VDD,M1,12.0\n" if count["line"] == 50 else line
    case("slice VDD results with a garbled line 50",
         {"slice_ir": spoil(paths["slice_ir"], os.path.join(scratch, "slice_ir_garbled"), changes={"VDD.voltage.csv": garble})},
         lambda faults: any("VDD.voltage.csv:50: unparsed line" in fault for fault in faults))

    # u_slice2 fed 14 mV low at 1x: 1.25 x (14 + 3.9) mV is over the 21 mV limit, and the log says so too
    def deeper(line):
        if line.startswith("u_slice2,"):
            fields = line.rstrip("\n").split(",")
            fields[-1] = f"{supply - 0.014:.6f}"
            return ",".join(fields) + "\n"
        return line

    def logged(line):
        return "Worstcase IR drop: 1.40e-02 V\n" if line.startswith("Worstcase IR drop") else line
    case("top VDD results with u_slice2 fed 14 mV low",
         {"top_ir": spoil(paths["top_ir"], os.path.join(scratch, "top_ir_deep"),
                          changes={"VDD.voltage.csv": deeper, "VDD.log": logged})},
         lambda faults: len(faults) == 1 and faults[0].startswith("VDD u_slice2:") and "over" in faults[0])

    case("top VSS results without the point of u_slice1",
         {"top_ir": spoil(paths["top_ir"], os.path.join(scratch, "top_ir_sparse"),
                          changes={"VSS.voltage.csv": lambda line: None if line.startswith("u_slice1,") else line})},
         lambda faults: any(fault.startswith("VSS u_slice1: no result point") for fault in faults))

    folder = spoil(os.path.dirname(paths["top_report"]), os.path.join(scratch, "top_report"),
                   changes={"report.json": lambda line: line.replace("on the run test=workload,", "on the run test=line_rate,")})
    case("top report with the power of the bench run line_rate",
         {"top_report": os.path.join(folder, "report.json")},
         lambda faults: any("line_rate" in fault for fault in faults))

    failures = 0
    for number, (name, altered, expect) in enumerate(cases):
        _, faults = produce(altered, os.path.join(scratch, f"out{number}"), False, command)
        ok = expect(faults)
        failures += not ok
        wanted = "PASS" if expect is passes else "FAIL"
        detail = faults[0] if faults else "no fault"
        print(f"{'PASS' if ok else 'FAIL'} {name}: expected {wanted}; {detail}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", default=os.path.join("build", "signoff", "rob_top"), help="the top's sign-off run")
    parser.add_argument("--slice-run", default=os.path.join("build", "signoff", "rob_slice"), help="the slice's sign-off run")
    parser.add_argument("--out", default=os.path.join("build", "irmaps"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--unfinished", action="store_true",
                        help="read a run that has no report.json yet, with the power of its IR logs")
    parser.add_argument("--self-test", metavar="FOLDER", default=None,
                        help="feed spoiled copies of the results, written to FOLDER, and pass only if each fails")
    args = parser.parse_args()

    paths = run_paths(args.top_run, args.slice_run, args.platform)
    command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
    if args.self_test:
        try:
            return 1 if self_test(paths, args.self_test, command) else 0
        except targets.MEASURE_ERRORS as error:
            print(f"FAIL self-test inputs: {type(error).__name__}: {error}")
            return 1
    lines, faults = produce(paths, args.out, args.unfinished, command)
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
