#!/usr/bin/env python3
"""Lists, checks and measures the spare cells of one level from its DEF (flow/spares.tcl)."""

import argparse
import collections
import fnmatch
import gzip
import math
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^(spare_g\d+)_([a-z]+\d*)_(\d+)$")
CHAIN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
SCAN_FLOP_MASTER = re.compile(r"^SDF")
TIE_MASTER = re.compile(r"^TIE(LO|HI)")
NOT_STANDARD = ("CORE SPACER", "CORE WELLTAP")
COLUMNS = ["instance", "cell", "group", "x_um", "y_um", "orient", "tie_nets", "clock_net", "clock_driver",
           "chain", "place"]
TRACE_LIMIT = 10000
UNIT_PREFIXES = {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "": 1.0}


class SpareError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def spare_kind(master):
    if master.startswith("SDFH"):
        return "flop"
    match = re.match(r"^([A-Z]+[0-9]*)", master)
    return match.group(1).lower() if match else ""


# LEF: size, class and pin directions of every macro

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise SpareError(f"{path}: no such LEF")
        macro = None
        pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
    for name, macro in masters.items():
        if macro["size"] is None:
            raise SpareError(f"LEF macro {name} has no SIZE")
    return masters


# DEF: components, port directions and the connections of every net, never its wires

class Design:
    def __init__(self, path, masters):
        self.path = str(path)
        self.masters = masters
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.read(path)
        missing = sorted({master for master, *_ in self.components.values() if master not in masters})
        if missing:
            raise SpareError(f"{path}: masters with no LEF read: {' '.join(missing[:8])}")
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.drivers = {}

    def read(self, path):
        if not Path(path).is_file():
            raise SpareError(f"{path}: no such DEF")
        declared = {}
        section = None
        statement = ""
        net = None
        net_open = False
        collecting = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if section is None:
                    words = text.split()
                    if words[:1] == ["DESIGN"]:
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif len(words) >= 2 and words[0] in ("COMPONENTS", "PINS", "NETS") and words[1].isdigit():
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if text == f"END {section}":
                    if statement or net_open:
                        raise SpareError(f"{path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                if not text:
                    continue
                where = f"{path}:{number}"
                if section == "COMPONENTS":
                    statement = f"{statement} {text}" if statement else text
                    if text.endswith(";"):
                        self.add_component(statement, where)
                        statement = ""
                elif section == "PINS":
                    if text.startswith("- "):
                        match = re.match(r"- (\S+) \+ NET (\S+)", text)
                        if not match:
                            raise SpareError(f"{where}: unparsed pin line: {text[:80]}")
                        direction = re.search(r"\+ DIRECTION (\S+)", text)
                        self.ports[match.group(1)] = direction.group(1) if direction else None
                else:
                    # wires are passed over up to the semicolon that ends the net
                    if net_open and not collecting:
                        net_open = not text.endswith(";")
                        continue
                    if not net_open:
                        match = re.match(r"- (\S+)(.*)$", text)
                        if not match:
                            raise SpareError(f"{where}: unparsed net line: {text[:80]}")
                        net = match.group(1)
                        if net in self.nets:
                            raise SpareError(f"{where}: net {net} twice")
                        self.nets[net] = []
                        net_open = collecting = True
                        text = match.group(2)
                    cut = len(text)
                    for mark in ("+", ";"):
                        at = text.find(mark)
                        if at >= 0:
                            cut = min(cut, at)
                    self.add_connections(net, text[:cut], where)
                    collecting = cut == len(text)
                    net_open = not text.endswith(";")
        if section is not None:
            raise SpareError(f"{path}: ends inside {section}")
        for name, found in (("COMPONENTS", self.components), ("PINS", self.ports), ("NETS", self.nets)):
            if name not in declared:
                raise SpareError(f"{path}: no {name} section")
            if declared[name] != len(found):
                raise SpareError(f"{path}: {name} declares {declared[name]}, {len(found)} read")
        if not hasattr(self, "design") or not hasattr(self, "units"):
            raise SpareError(f"{path}: no DESIGN or UNITS line")

    def add_component(self, statement, where):
        match = re.match(r"- (\S+) (\S+)(.*);$", statement)
        if not match:
            raise SpareError(f"{where}: unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if placed:
            location = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
        elif re.search(r"\+ (PLACED|FIXED|COVER)", rest):
            raise SpareError(f"{where}: unparsed placement of {name}")
        else:
            location = None
        if name in self.components:
            raise SpareError(f"{where}: component {name} twice")
        self.components[name] = (master, location)

    def add_connections(self, net, text, where):
        position = 0
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if text[position:match.start()].strip():
                raise SpareError(f"{where}: unparsed net text: {text[position:match.start()].strip()[:60]}")
            self.nets[net].append((match.group(1), match.group(2)))
            position = match.end()
        if text[position:].strip():
            raise SpareError(f"{where}: unparsed net text: {text[position:].strip()[:60]}")

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), self.ports.get(pin))
        return self.masters[self.master(inst)]["pins"].get(pin, {}).get("direction")

    def driver(self, net):
        """The one connection that drives the net, or None."""
        if net not in self.drivers:
            found = [connection for connection in self.nets.get(net, []) if self.direction(*connection) == "OUTPUT"]
            self.drivers[net] = found[0] if len(found) == 1 else None
        return self.drivers[net]

    def loads(self, net):
        return [connection for connection in self.nets.get(net, []) if connection != self.driver(net)]

    def size(self, inst):
        width, height = self.masters[self.master(inst)]["size"]
        orient = self.components[inst][1][2]
        return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)

    def centre(self, inst):
        x, y, _ = self.components[inst][1]
        width, height = self.size(inst)
        return x / self.units + width / 2, y / self.units + height / 2

    def signal_pins(self, inst, direction):
        pins = self.masters[self.master(inst)]["pins"]
        return sorted(name for name, pin in pins.items()
                      if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))

    def is_tie(self, net):
        driver = self.driver(net)
        return driver is not None and driver[0] != "PIN" and TIE_MASTER.match(self.master(driver[0])) is not None


# tracing through the clock tree, the scan enable tree and the chains

def trace_back(design, net, ports, through_clock_gates):
    """Follows a net back through buffers, inverters and, if asked, clock gates to a port. Returns
    the port and the number of inverters passed, or None and the reason it stopped."""
    inversions = 0
    for _ in range(TRACE_LIMIT):
        if net is None:
            return None, "an unconnected pin on the way"
        driver = design.driver(net)
        if driver is None:
            return None, f"net {unescape(net)} has no single driver"
        inst, pin = driver
        if inst == "PIN":
            if pin in ports:
                return pin, inversions
            return None, f"port {pin}, which is none of {' '.join(ports)}"
        master = design.master(inst)
        if BUFFER_MASTER.match(master):
            inversions += 1 if INVERTER_MASTER.match(master) else 0
            net = design.net_of.get((inst, "A"))
        elif through_clock_gates and CLOCK_GATE_MASTER.match(master) and pin == "GCLK":
            net = design.net_of.get((inst, "CLK"))
        else:
            return None, f"{unescape(inst)} {pin} ({master})"
    return None, "a loop"


def trace_chains(design):
    """Every chain traced back from its scan_out port, its flops in order from scan_in. A chain that
    comes out of a macro stops there."""
    chains = {}
    for port in sorted(design.ports, key=lambda name: (len(name), name)):
        match = CHAIN_PORT.match(port)
        if not match or match.group(1) != "out":
            continue
        out_number = int(match.group(2))
        net = design.net_of.get(("PIN", port))
        links = []
        flops = []
        start = None
        end = None
        seen = set()
        load = ("PIN", port)
        while True:
            if net is None or net in seen:
                end = "an unconnected scan input" if net is None else "a loop"
                break
            seen.add(net)
            driver = design.driver(net)
            if driver is None:
                end = f"net {unescape(net)} has no single driver"
                break
            inst, pin = driver
            links.append((inst, load, net))
            if inst == "PIN":
                port_match = CHAIN_PORT.match(pin)
                if port_match and port_match.group(1) == "in":
                    start = int(port_match.group(2))
                else:
                    end = f"port {pin}"
                break
            master = design.master(inst)
            if SCAN_FLOP_MASTER.match(master) and pin in ("Q", "QN"):
                flops.append(inst)
                load = (inst, "SI")
            elif BUFFER_MASTER.match(master):
                load = (inst, "A")
            else:
                end = f"{unescape(inst)} {pin} ({master})"
                break
            net = design.net_of.get(load)
        flops.reverse()
        chains[out_number] = {"start": start, "end": end, "flops": flops, "links": links}
    return chains


def chain_places(chains):
    places = {}
    for out_number, chain in chains.items():
        if chain["start"] is None:
            continue
        for place, flop in enumerate(chain["flops"], 1):
            places[flop] = (chain["start"], place)
    return places


# the list

def spare_cells(design):
    spares = {}
    for inst, (master, location) in design.components.items():
        match = SPARE_NAME.match(inst)
        if match:
            spares[inst] = {"group": match.group(1), "kind": match.group(2)}
    return spares


def port_or_instance(design, net):
    driver = design.driver(net) if net else None
    if driver is None:
        return "-"
    return f"port {driver[1]}" if driver[0] == "PIN" else unescape(driver[0])


def spare_rows(design, spares, places):
    rows = {}
    for inst in sorted(spares):
        master, location = design.components[inst]
        kind = spares[inst]["kind"]
        if location is None:
            x = y = orient = "-"
        else:
            x, y, orient = f"{location[0] / design.units:.3f}", f"{location[1] / design.units:.3f}", location[2]
        if kind == "flop":
            pins = ["D"]
        elif TIE_MASTER.match(master):
            pins = design.signal_pins(inst, "OUTPUT")
        else:
            pins = design.signal_pins(inst, "INPUT")
        ties = ",".join(f"{pin}={unescape(design.net_of.get((inst, pin), '-'))}" for pin in pins) or "-"
        clock_net = clock_driver = chain = place = "-"
        if kind == "flop":
            net = design.net_of.get((inst, "CLK"))
            clock_net = unescape(net) if net else "-"
            clock_driver = port_or_instance(design, net)
            if inst in places:
                chain, place = (str(value) for value in places[inst])
        rows[inst] = [inst, master, spares[inst]["group"], x, y, orient, ties, clock_net, clock_driver, chain, place]
    return rows


def list_header(def_path):
    return [f"# generated by scripts/spares.py from {def_path}",
            "# x_um and y_um are the lower-left corner of the cell; chain and place count from scan_in, 1 first",
            "\t".join(COLUMNS)]


def read_list(path):
    path = Path(path)
    if not path.is_file():
        raise SpareError(f"{path}: no such list")
    lines = path.read_text().splitlines()
    match = re.match(r"^# generated by scripts/spares\.py from (\S+)$", lines[0]) if lines else None
    if not match:
        raise SpareError(f"{path}: not written by scripts/spares.py")
    body = [line for line in lines[1:] if not line.startswith("#")]
    if not body or body[0].split("\t") != COLUMNS:
        raise SpareError(f"{path}: the column line is not {' '.join(COLUMNS)}")
    rows = {}
    for line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not SPARE_NAME.match(fields[0]):
            raise SpareError(f"{path}: unparsed line '{line[:80]}'")
        if fields[0] in rows:
            raise SpareError(f"{path}: {fields[0]} twice")
        rows[fields[0]] = fields
    return match.group(1), rows


def write_list(args):
    design = Design(args.def_file, read_lefs(args.lef))
    spares = spare_cells(design)
    rows = spare_rows(design, spares, chain_places(trace_chains(design)))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(list_header(args.def_file)) + "\n")
        for row in rows.values():
            out.write("\t".join(row) + "\n")
    groups = len({spare["group"] for spare in spares.values()})
    return [f"list {args.out} from {args.def_file}: {len(rows)} spare cells in {groups} groups"], []


# the check

def check_spares(args):
    design = Design(args.def_file, read_lefs(args.lef))
    spares = spare_cells(design)
    chains = trace_chains(design)
    places = chain_places(chains)
    faults = []
    if not spares:
        faults.append(f"{args.def_file} holds no spare cells")

    for inst in sorted(spares):
        master, location = design.components[inst]
        kind = spares[inst]["kind"]
        if spare_kind(master) != kind:
            faults.append(f"{inst} is a {master}, not a {kind}")
        if location is None:
            faults.append(f"{inst} is not placed")
        if kind == "flop":
            check_flop(design, inst, chains, places, args.clock_ports, faults)
            continue
        if TIE_MASTER.match(master):
            for pin in design.signal_pins(inst, "OUTPUT"):
                for load_inst, load_pin in design.loads(design.net_of.get((inst, pin))):
                    if load_inst not in spares:
                        faults.append(f"tie cell {inst} drives {unescape(load_inst)} {load_pin}, which is no spare")
            continue
        for pin in design.signal_pins(inst, "INPUT"):
            net = design.net_of.get((inst, pin))
            if net is None:
                faults.append(f"gate {inst} input {pin} is unconnected")
            elif not design.is_tie(net):
                faults.append(f"gate {inst} input {pin} is on {unescape(net)}, which no tie cell drives")
        for pin in design.signal_pins(inst, "OUTPUT"):
            loads = design.loads(design.net_of.get((inst, pin)))
            if loads:
                load_inst, load_pin = loads[0]
                where = f"port {load_pin}" if load_inst == "PIN" else f"{unescape(load_inst)} {load_pin}"
                more = f" and {len(loads) - 1} more" if len(loads) > 1 else ""
                faults.append(f"gate {inst} output {pin} drives {where}{more}")

    # the list against the DEF
    listed_from, listed = read_list(args.list)
    if Path(listed_from).resolve() != Path(args.def_file).resolve():
        faults.append(f"{args.list} was generated from {listed_from}, not {args.def_file}")
    rows = spare_rows(design, spares, places)
    for inst in sorted(set(rows) - set(listed)):
        faults.append(f"spare {inst} of the DEF is not in the list")
    for inst in sorted(set(listed) - set(rows)):
        faults.append(f"list row {inst} is no spare of the DEF")
    for inst in sorted(set(rows) & set(listed)):
        differing = [f"{column} {listed[inst][index]} in the list, {rows[inst][index]} in the DEF"
                     for index, column in enumerate(COLUMNS) if listed[inst][index] != rows[inst][index]]
        if differing:
            faults.append(f"list row {inst}: {'; '.join(differing)}")

    groups = len({spare["group"] for spare in spares.values()})
    flops = sum(1 for spare in spares.values() if spare["kind"] == "flop")
    complete = sum(1 for chain in chains.values() if chain["start"] is not None)
    lines = [f"spares of {design.design} in {args.def_file}, list {args.list}",
             f"{len(spares)} spare cells in {groups} groups, {flops} flops; {complete} of {len(chains)} scan chains "
             f"traced from scan_in to scan_out; {len(listed)} list rows"]
    return lines, faults


def check_flop(design, inst, chains, places, clock_ports, faults):
    net = design.net_of.get((inst, "D"))
    if net is None:
        faults.append(f"flop {inst} D is unconnected")
    elif not design.is_tie(net):
        faults.append(f"flop {inst} D is on {unescape(net)}, which no tie cell drives")
    port, found = trace_back(design, design.net_of.get((inst, "CLK")), clock_ports, True)
    if port is None:
        faults.append(f"flop {inst} CLK does not trace back to a clock port: it stops at {found}")
    port, found = trace_back(design, design.net_of.get((inst, "SE")), ["scan_en"], False)
    if port is None:
        faults.append(f"flop {inst} SE does not trace back to scan_en: it stops at {found}")
    elif found % 2:
        faults.append(f"flop {inst} SE is scan_en inverted")
    if inst not in places:
        broken = [out for out, chain in chains.items() if inst in chain["flops"]]
        if broken:
            end = chains[broken[0]]["end"]
            faults.append(f"flop {inst} is on the chain to scan_out[{broken[0]}], which stops at {end}")
        else:
            faults.append(f"flop {inst} is on no scan chain traced from a scan_in port to a scan_out port")


# the figures

def read_liberty(paths):
    """Whether each cell is a register, its leakage figures, and the leakage unit in watts."""
    cells = {}
    units = set()
    for path in paths:
        if not Path(path).is_file():
            raise SpareError(f"{path}: no such Liberty file")
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        depth = 0
        cell_depth = None
        group = None
        with opener(path, "rt") as lib:
            for line in lib:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is None:
                    cell = {"register": False, "leakage": None, "states": []}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                        cell["register"] = True
                    elif re.match(r"leakage_power\s*\(", text):
                        group = {"when": None, "value": None}
                    elif group is not None and text.startswith("when"):
                        group["when"] = text.split(":", 1)[1].strip(' ;"')
                    elif group is not None and text.startswith("value"):
                        group["value"] = float(text.split(":", 1)[1].strip(' ;"'))
                    elif depth == cell_depth + 1 and text.startswith("cell_leakage_power"):
                        cell["leakage"] = float(text.split(":", 1)[1].strip(" ;"))
                else:
                    unit = re.match(r'leakage_power_unit\s*:\s*"?(\d+)\s*([munpf]?)W"?', text)
                    if unit:
                        units.add(int(unit.group(1)) * UNIT_PREFIXES[unit.group(2)])
                depth += text.count("{") - text.count("}")
                if group is not None and "}" in text:
                    if group["value"] is None:
                        raise SpareError(f"{path}: a leakage_power group with no value")
                    cell["states"].append((group["when"], group["value"]))
                    group = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if len(units) != 1:
        raise SpareError(f"the Liberty files give leakage units {sorted(units) or 'none'}")
    return cells, units.pop()


def when_allows(when, known):
    """Whether a leakage state, a product of pin literals, can hold with the pins known."""
    for literal in re.split(r"[*&\s]+", when.replace("(", " ").replace(")", " ").strip()):
        if not literal:
            continue
        match = re.fullmatch(r"(!?)(\w+)(')?", literal)
        if not match:
            raise SpareError(f"cannot read the leakage state '{when}'")
        value = 0 if bool(match.group(1)) != bool(match.group(3)) else 1
        if known.get(match.group(2), value) != value:
            return False
    return True


def leakage(cell, known):
    """The cell's leakage: cell_leakage_power if the library gives it, else the mean over the states
    that the known pins allow of the state's leakage summed over the supply pins."""
    if cell["leakage"] is not None:
        return cell["leakage"], cell["leakage"]
    states = collections.defaultdict(float)
    for when, value in cell["states"]:
        states[when] += value
    conditional = {when: value for when, value in states.items() if when is not None}
    if not conditional:
        if None not in states:
            raise SpareError("a cell with no leakage figure")
        return states[None], states[None]
    allowed = [value for when, value in conditional.items() if when_allows(when, known)]
    if not allowed:
        raise SpareError("no leakage state fits the tied pins")
    return sum(allowed) / len(allowed), sum(conditional.values()) / len(conditional)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[index]) if index == 0 else str(cell).rjust(widths[index])
                       for index, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def measure(args):
    masters = read_lefs(args.lef)
    design = Design(args.def_file, masters)
    liberty, unit = read_liberty(args.liberty)
    spares = spare_cells(design)
    if not spares:
        raise SpareError(f"{args.def_file} holds no spare cells")
    groups = collections.defaultdict(list)
    for inst, spare in spares.items():
        if design.components[inst][1] is None:
            raise SpareError(f"{inst} is not placed")
        groups[spare["group"]].append(inst)
    lines = [f"spares of {design.design} in {args.def_file}", "",
             f"{len(groups)} groups, {len(spares)} spare cells"]

    # cells, area and leakage by type
    nanowatts = unit / 1e-9
    by_master = collections.OrderedDict()
    for inst in sorted(spares, key=lambda name: (design.master(name), name)):
        master = design.master(inst)
        if master not in liberty:
            raise SpareError(f"{master} is in no Liberty file given")
        known = {}
        for pin in design.signal_pins(inst, "INPUT") + design.signal_pins(inst, "OUTPUT"):
            driver = design.driver(design.net_of.get((inst, pin))) if design.net_of.get((inst, pin)) else None
            source = design.master(driver[0]) if driver and driver[0] != "PIN" else ""
            if source.startswith("TIELO"):
                known[pin] = 0
            elif source.startswith("TIEHI"):
                known[pin] = 1
        try:
            tied, average = leakage(liberty[master], known)
        except SpareError as error:
            raise SpareError(f"{master}: {error}")
        width, height = masters[master]["size"]
        entry = by_master.setdefault(master, {"kind": spares[inst]["kind"], "cells": 0, "area": 0.0,
                                              "tied": 0.0, "average": 0.0})
        entry["cells"] += 1
        entry["area"] += width * height
        entry["tied"] += tied * nanowatts
        entry["average"] += average * nanowatts
    rows = [[master, entry["kind"], entry["cells"], f"{entry['area']:.3f}", f"{entry['tied']:.3f}",
             f"{entry['average']:.3f}"] for master, entry in by_master.items()]
    spare_area = sum(entry["area"] for entry in by_master.values())
    tied_total = sum(entry["tied"] for entry in by_master.values())
    average_total = sum(entry["average"] for entry in by_master.values())
    rows.append(["all spares", "", len(spares), f"{spare_area:.3f}", f"{tied_total:.3f}", f"{average_total:.3f}"])
    lines += ["", "Spare cells by type", ""]
    lines += table(rows, ["cell", "kind", "cells", "area um2", "leakage nW, tied", "leakage nW, all states"])

    attributed = sorted(master for master in by_master if liberty[master]["leakage"] is not None)
    given = (f"cell_leakage_power is used for {' '.join(attributed)}." if attributed
             else "The Liberty files give no spare cell a cell_leakage_power.")
    standard = 0.0
    for inst, (master, _) in design.components.items():
        macro = masters[master]
        if macro["class"].startswith("CORE") and macro["class"] not in NOT_STANDARD:
            standard += macro["size"][0] * macro["size"][1]
    lines += ["",
              "Standard-cell area counts every cell of LEF class CORE, so taps (CORE WELLTAP), fill and "
              "decaps (CORE SPACER), macros and the slices (BLOCK) are left out.",
              f"standard cells {standard:.1f} um2, of which spares {spare_area:.1f} um2 "
              f"({100 * spare_area / standard:.2f}%); without the spares {standard - spare_area:.1f} um2, "
              f"to which the spares add {100 * spare_area / (standard - spare_area):.2f}%",
              f"{given} A cell's leakage is otherwise the mean of its leakage_power states (VDD and VSS "
              f"summed), over the states that its tied pins allow (tied) or over all states. The files give "
              f"{unit:g} W a unit, and the table nW.",
              f"spare leakage {tied_total:.3f} nW tied, {average_total:.3f} nW over all states"]

    # distance from every register to the nearest whole group
    reach = {}
    for group, cells in groups.items():
        centres = [design.centre(inst) for inst in cells]
        reach[group] = [max(-(sx * x + sy * y) for x, y in centres) for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))]
    registers = {}
    for inst, (master, location) in design.components.items():
        if inst in spares:
            continue
        klass = masters[master]["class"]
        if not klass.startswith("CORE") or klass in NOT_STANDARD:
            continue
        if master not in liberty:
            raise SpareError(f"{master} is in no Liberty file given")
        if not liberty[master]["register"]:
            continue
        if location is None:
            raise SpareError(f"register {unescape(inst)} is not placed")
        x, y = design.centre(inst)
        best = None
        for group, (a, b, c, d) in reach.items():
            distance = max(x + y + a, x - y + b, -x + y + c, -x - y + d)
            if best is None or distance < best[0]:
                best = (distance, group)
        registers[unescape(inst)] = best
    if not registers:
        raise SpareError(f"{args.def_file} holds no register")
    distances = [distance for distance, _ in registers.values()]
    worst = max(registers, key=lambda name: registers[name][0])
    lines += ["", "A register's distance to a group is the largest Manhattan distance from its centre to a cell "
              "centre of the group; its reach is the distance to the nearest group. Registers are the standard "
              "cells with an ff or latch group in Liberty, the spare flops aside.", ""]
    rows = [["all registers", len(registers), f"{max(distances):.1f}", worst, registers[worst][1],
             f"{percentile(distances, 0.5):.1f}", f"{percentile(distances, 0.9):.1f}"]]
    for entry in args.region:
        name, pattern = entry.split("=", 1)
        chosen = {inst: figure for inst, figure in registers.items() if fnmatch.fnmatchcase(inst, pattern)}
        if not chosen:
            raise SpareError(f"region {name}: no register matches {pattern}")
        values = [distance for distance, _ in chosen.values()]
        farthest = max(chosen, key=lambda inst: chosen[inst][0])
        rows.append([f"{name} ({pattern})", len(chosen), f"{max(values):.1f}", farthest, chosen[farthest][1],
                     f"{percentile(values, 0.5):.1f}", f"{percentile(values, 0.9):.1f}"])
    lines += table(rows, ["registers", "count", "max um", "farthest register", "nearest group", "p50 um", "p90 um"])

    # chains
    chains = trace_chains(design)
    rows = []
    for out_number, chain in sorted(chains.items()):
        spare_flops = sum(1 for flop in chain["flops"] if flop in spares)
        start = "-" if chain["start"] is None else f"scan_in[{chain['start']}]"
        rows.append([f"scan_out[{out_number}]", start, len(chain["flops"]), spare_flops,
                     len(chain["flops"]) - spare_flops, chain["end"] or "-"])
    lines += ["", "Scan chains of this level, traced back from each scan_out port", ""]
    lines += table(rows, ["chain", "from", "flops", "spare flops", "without spares", "stops at"])
    return lines, []


# spoiled copies, one fault each

def nearest_other(design, spares, inst, wanted):
    """The connection nearest the instance, of a cell that is no spare, that wanted() accepts."""
    x, y = design.centre(inst)
    best = None
    for other, (master, location) in design.components.items():
        if other in spares or location is None or not plain_logic(design, master):
            continue
        for connection in wanted(other):
            distance = abs(design.centre(other)[0] - x) + abs(design.centre(other)[1] - y)
            if best is None or distance < best[0]:
                best = (distance, connection)
    if best is None:
        raise SpareError(f"nothing near {inst} to spoil it with")
    return best[1]


def plain_logic(design, master):
    klass = design.masters[master]["class"]
    return klass.startswith("CORE") and klass not in NOT_STANDARD and not TIE_MASTER.match(master)


def driven_nets(design, inst):
    if BUFFER_MASTER.match(design.master(inst)) or CLOCK_GATE_MASTER.match(design.master(inst)):
        return []
    nets = []
    for pin in design.signal_pins(inst, "OUTPUT"):
        net = design.net_of.get((inst, pin))
        if net and design.loads(net) and design.driver(net) == (inst, pin):
            nets.append(net)
    return nets


def load_pins(design, inst):
    master = design.master(inst)
    if BUFFER_MASTER.match(master) or CLOCK_GATE_MASTER.match(master) or SCAN_FLOP_MASTER.match(master):
        return []
    return [(inst, "A")] if (inst, "A") in design.net_of else []


def move_pin(text, nets_start, connection, source, target):
    """Takes one connection off its net and puts it on another, which is made if it is not there."""
    inst, pin = connection
    if source is not None:
        start, end = net_statement(text, nets_start, source)
        statement, count = re.subn(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)\s?", "", text[start:end], count=1)
        if not count:
            raise SpareError(f"net {source} has no connection {inst} {pin}")
        text = text[:start] + statement + text[end:]
    found = net_statement(text, nets_start, target, missing_ok=True)
    if found is None:
        declared = re.compile(r"^NETS (\d+) ;$", re.M).search(text, nets_start)
        ending = text.index("\nEND NETS", nets_start)
        text = (text[:declared.start(1)] + str(int(declared.group(1)) + 1) + text[declared.end(1):ending]
                + f"\n    - {target} ( {inst} {pin} ) + USE SIGNAL ;" + text[ending:])
    else:
        head = text.index("- ", found[0]) + len(f"- {target}")
        text = text[:head] + f" ( {inst} {pin} )" + text[head:]
    return text


def net_statement(text, nets_start, net, missing_ok=False):
    match = re.compile(rf"^\s*- {re.escape(net)}(?=[ \n])", re.M).search(text, nets_start)
    if match is None:
        if missing_ok:
            return None
        raise SpareError(f"no net {net} in the NETS section")
    return match.start(), text.index(";", match.end()) + 1


def spoil(args):
    if args.fault == "list-row":
        _, rows = read_list(args.list)
        lines = Path(args.list).read_text().splitlines(keepends=True)
        name = args.name or sorted(rows)[0]
        kept = [line for line in lines if line.split("\t", 1)[0] != name]
        if len(kept) == len(lines):
            raise SpareError(f"{args.list} has no row {name}")
        Path(args.out).write_text("".join(kept))
        return [f"spoil {args.fault}: {args.out} is {args.list} without the row of {name}"], []

    design = Design(args.def_file, read_lefs(args.lef))
    spares = spare_cells(design)
    flops = sorted(inst for inst, spare in spares.items() if spare["kind"] == "flop")
    gates = sorted(inst for inst, spare in spares.items()
                   if spare["kind"] != "flop" and not TIE_MASTER.match(design.master(inst)))
    if not flops or not gates:
        raise SpareError(f"{args.def_file} holds no spare gate or flop to spoil")
    text = Path(args.def_file).read_text()
    nets_start = re.compile(r"^NETS \d+ ;$", re.M).search(text).start()

    if args.fault in ("gate-input", "flop-d"):
        inst = args.name or (gates[0] if args.fault == "gate-input" else flops[0])
        pin = "D" if args.fault == "flop-d" else design.signal_pins(inst, "INPUT")[0]
        signal = nearest_other(design, spares, inst, lambda other: driven_nets(design, other))
        text = move_pin(text, nets_start, (inst, pin), design.net_of[(inst, pin)], signal)
        note = f"{inst} {pin} moved onto {signal}"
    elif args.fault == "gate-output":
        inst = args.name or gates[0]
        pin = design.signal_pins(inst, "OUTPUT")[0]
        load = nearest_other(design, spares, inst, lambda other: load_pins(design, other))
        net = design.net_of.get((inst, pin)) or f"{inst}_{pin}_spoiled"
        if (inst, pin) not in design.net_of:
            text = move_pin(text, nets_start, (inst, pin), None, net)
            nets_start = re.compile(r"^NETS \d+ ;$", re.M).search(text).start()
        text = move_pin(text, nets_start, load, design.net_of[load], net)
        note = f"{inst} {pin} drives {load[0]} {load[1]}"
    else:
        chains = trace_chains(design)
        places = chain_places(chains)
        inst = args.name or next((flop for flop in flops if flop in places), None)
        if inst is None:
            raise SpareError("no spare flop is on a chain")
        links = [link for chain in chains.values() for link in chain["links"] if link[0] == inst]
        _, load, net = links[0]
        text = move_pin(text, nets_start, load, net, design.net_of[(inst, "SI")])
        note = f"{load[0]} {load[1]} moved from {net} onto {design.net_of[(inst, 'SI')]}, so the chain skips {inst}"
    Path(args.out).write_text(text)
    return [f"spoil {args.fault}: {args.out} from {args.def_file}, {note}"], []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="file for the report, which is printed as well")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list", help="writes the hand-off list of the spares")
    check = commands.add_parser("check", help="checks the spares of the DEF and the list")
    figures = commands.add_parser("measure", help="counts, area, leakage, reach and chains")
    spoiling = commands.add_parser("spoil", help="writes a copy of the DEF or the list with one fault")
    for command in (listing, check, figures, spoiling):
        command.add_argument("--def", dest="def_file", required=command is not spoiling)
        command.add_argument("--lef", nargs="+", required=command is not spoiling,
                             help="the kit's LEFs and those of every macro in the DEF")
    listing.add_argument("--out", required=True)
    check.add_argument("--list", required=True)
    check.add_argument("--clock-ports", nargs="+", default=["clk", "reg_clk"])
    figures.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty files of the kit")
    figures.add_argument("--region", action="append", default=[], help="NAME=PATTERN, a glob on register names")
    spoiling.add_argument("fault", choices=["gate-input", "gate-output", "flop-d", "flop-off-chain", "list-row"])
    spoiling.add_argument("--list")
    spoiling.add_argument("--out", required=True)
    spoiling.add_argument("--name", help="the spare to spoil, else the first of its kind")
    args = parser.parse_args()
    if args.command == "measure" and not all(re.fullmatch(r"[\w-]+=\S+", entry) for entry in args.region):
        parser.error("--region takes NAME=PATTERN")
    if args.command == "spoil" and not (args.list if args.fault == "list-row" else args.def_file and args.lef):
        parser.error("list-row takes --list, the other faults --def and --lef")

    run = {"list": write_list, "check": check_spares, "measure": measure, "spoil": spoil}[args.command]
    try:
        lines, faults = run(args)
    except SpareError as fault:
        lines, faults = [f"{args.command}: cannot run"], [str(fault)]
    except (OSError, ValueError, KeyError, IndexError) as fault:
        lines, faults = [f"{args.command}: cannot run"], [f"{type(fault).__name__}: {fault}"]
    shown = 40
    lines += [f"FAIL: {fault}" for fault in faults[:shown]]
    if len(faults) > shown:
        lines.append(f"FAIL: and {len(faults) - shown} more")
    if faults or args.command != "spoil":
        lines.append(f"spares: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
