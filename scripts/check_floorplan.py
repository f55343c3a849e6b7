#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Floorplan, keep-out, pin, scan and layer targets
# ---------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

import numpy

from spare_cells import read_used_spares

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEP_OUT = 14.0
ROW_HEIGHT = 0.27
SCAN_CHAINS = {"clk": 8, "ring_clk": 1}
SCAN_EN_PORT_FANOUT = 32
WEST_PORTS = r"^(gram_\w+|ring_\w+|rst_n|clk)(\[\d+\])?$"
EAST_PORTS = r"^llr_\w+(\[\d+\])?$"
SOUTH_PORTS = r"^scan_\w+(\[\d+\])?$"
ASYNCHRONOUS_PORTS = {"rst_n", "ring_rst_n"}
# Macro pins lie on the master's west edge; the edge that each DEF orientation
# turns it to, and the floorplan script's names of the orientations
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east",
            "W": "south", "FW": "south", "E": "north", "FE": "north"}
ORIENTATION_NAMES = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S",
                     "R90": "W", "MXR90": "FW", "R270": "E", "MYR90": "FE"}
PLAN_NAMES = {orientation: name for name, orientation in ORIENTATION_NAMES.items()}
FACING_PAIRS = [("u_gram_bank1", "u_gram_bank0"), ("u_cavity_mean", "u_cavity_var"),
                ("u_post_mean", "u_post_var"), ("u_prior_mean", "u_prior_prec")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
THROUGH = re.compile(r"^(BUFx|INVx|CKINVDCx|HB)")

SPARE_SETTINGS = ("SPARE_PREFIX", "SPARE_LOGIC", "SPARE_FLOPS", "SPARE_TIE_FANOUT", "SPARE_REACH")
SPARE_NAME = re.compile(r"(?P<module>\d{3})_(?P<kind>[a-z0-9]+)_(?P<index>\d+)")
SPARE_HIGH = re.compile(r"^(NOR|OR|OAI|OA)\d")
SPARE_TIES = {"high": "TIEHIx1", "low": "TIELOx1"}
SPARE_FLAVOURS = {"L": "LVT", "SL": "SLVT"}
ROW_ORIENTATIONS = {"N": ("N", "FN"), "FS": ("FS", "S"), "S": ("S", "FS"), "FN": ("FN", "N")}
MASTER = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>SL|L|R)$")
# A module is about 11 um of row over four adjacent rows, 2.8 um of each. The
# width bound leaves room for a module whose rows are filled unevenly.
SPARE_CLUSTER = (8.0, 4 * ROW_HEIGHT)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(paths):
    """Masters: size, class and pin directions."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return masters


def def_sections(path):
    """Statements of each DEF section, as lists of words."""
    sections = collections.defaultdict(list)
    header = []
    section = None
    statement = []
    for line in open(path, encoding="utf-8", errors="replace"):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            header.append(words)
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        # Supply wiring is never read, and it is most of a routed DEF
        if section == "SPECIALNETS":
            continue
        statement += words
        if statement[-1] == ";":
            sections[section].append(statement[:-1])
            statement = []
    return header, sections


class Design:
    def __init__(self, path, masters):
        header, sections = def_sections(path)
        self.units = 1000.0
        self.rows = []
        self.sites = {}
        for words in header:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = [value / self.units for value in numbers[:4]]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                self.sites.setdefault(int(y), []).append((int(x), int(x + count * step), int(step), words[5]))
        if not self.rows:
            raise SystemExit(f"error: {path}: no rows")
        self.core = [min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[1] for row in self.rows)]
        self.core[3] += ROW_HEIGHT

        self.components = {}
        for words in sections["COMPONENTS"]:
            name, master = words[1], words[2]
            if master not in masters:
                raise SystemExit(f"error: {path}: no LEF for {master}")
            place = status = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM") and words[index + 1] == "(":
                    place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units, words[index + 5])
                    status = word
            self.components[name] = {"master": master, "place": place, "status": status}

        self.pins = {}
        for words in sections["PINS"]:
            name = words[1]
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
            layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM") and words[index + 1] == "(":
                    place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
            self.pins[name] = {"use": use, "direction": direction, "layers": layers, "place": place}

        self.blockages = []
        for words in sections["BLOCKAGES"]:
            if words[1] != "PLACEMENT":
                continue
            if "POLYGON" in words or "RECT" not in words:
                raise SystemExit(f"error: {path}: unread placement blockage {' '.join(words[:12])}")
            for index, word in enumerate(words):
                if word == "RECT":
                    numbers = [float(words[index + offset]) / self.units for offset in (2, 3, 6, 7)]
                    self.blockages.append({"soft": "SOFT" in words, "box": numbers})

        self.nets = {}
        self.net_of = {}
        for words in sections["NETS"]:
            name = words[1]
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name
        self.masters = masters

    def box(self, name):
        component = self.components[name]
        width, height = self.masters[component["master"]]["size"]
        x, y, orientation = component["place"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [x, y, x + width, y + height]

    def centre(self, name):
        box = self.box(name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def direction(self, instance, pin):
        """Direction as seen from the net: a port's input drives it, a port's output loads it."""
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.pins.get(pin, {}).get("direction"), "")
        return self.masters[self.components[instance]["master"]]["pins"].get(pin, "")

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, []) if self.direction(instance, pin) == "INPUT"]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24s} {detail}")
        self.failures += not passed


def read_config(path):
    settings = {}
    for line in re.sub(r"\\\n", " ", open(path).read()).splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line.split("#")[0])
        if match:
            settings[match[1]] = match[2]
    return settings


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_macro(design, name):
    return design.masters[design.components[name]["master"]]["class"].startswith("BLOCK")


def check_outline(report, design, settings):
    width = design.core[2] - design.core[0]
    height = design.core[3] - design.core[1]
    core_area = width * height
    cell_area = macro_area = 0.0
    for name, component in design.components.items():
        size = design.masters[component["master"]]["size"]
        if is_macro(design, name):
            macro_area += size[0] * size[1]
        elif not is_physical(component["master"]):
            cell_area += size[0] * size[1]
    utilization = 100.0 * (cell_area + macro_area) / core_area
    detail = (f"{utilization:.1f} % of a {width:.2f} x {height:.2f} um core "
              f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, target {UTILIZATION:g} %)")

    # A core frozen at RTL freeze keeps its size, and the utilization is then
    # reported, and judged only against the target from above
    frozen = [float(word) for word in settings.get("OUTLINE_CORE", "").split()]
    if frozen:
        if len(frozen) != 2:
            report.item("utilization", False, f"OUTLINE_CORE is not a width and a height: {frozen}")
        elif abs(width - frozen[0]) > 5e-3 or abs(height - frozen[1]) > 5e-3:
            report.item("utilization", False, f"core {width:.3f} x {height:.3f} um, not the frozen "
                        f"{frozen[0]:.3f} x {frozen[1]:.3f} um")
        else:
            report.item("utilization", utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
                        f"{detail}, at the core frozen at RTL freeze")
    else:
        report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, detail)
    report.item("aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                f"{width / height:.3f} (target {ASPECT:g})")
    return utilization


def overlap(low1, high1, low2, high2):
    return min(high1, high2) - max(low1, low2) > 1e-3


# A gap under one row height holds no row, so above and below a macro it counts
# as abutted: macro origins stand on the M4 track grid, and the macro heights
# are no multiples of its pitch.
def legal_gap(gap, abutted=5e-3):
    return -5e-3 < gap < abutted or gap >= KEEP_OUT - 5e-3


def wrapper_of(name, wrappers):
    found = [part for part in re.split(r"[./]", name) if part in wrappers]
    return found[0] if len(found) == 1 else None


def read_orientations(settings):
    """Orientation of each macro by wrapper, as MACRO_ORIENTATIONS gives it (DEF names), or a problem."""
    words = settings.get("MACRO_ORIENTATIONS", "").split()
    if not words:
        return None, "no MACRO_ORIENTATIONS in the settings"
    if len(words) % 2:
        return None, "MACRO_ORIENTATIONS is not pairs of wrapper and orientation"
    orientations = {}
    for wrapper, orientation in zip(words[0::2], words[1::2]):
        orientation = ORIENTATION_NAMES.get(orientation, orientation)
        if orientation not in PIN_EDGE:
            return None, f"MACRO_ORIENTATIONS gives {wrapper} the unknown orientation {orientation}"
        orientations[wrapper] = orientation
    return orientations, ""


def pin_edge_box(box, edge):
    """Coordinate of a box's pin edge and the span along it."""
    if edge in ("west", "east"):
        return (box[0] if edge == "west" else box[2]), (box[1], box[3])
    return (box[1] if edge == "south" else box[3]), (box[0], box[2])


def check_macros(report, design, settings):
    macros = [name for name in design.components if is_macro(design, name)]
    left, bottom, right, top = design.core
    expected, problem = read_orientations(settings)
    edge_faults, pair_faults, orientation_faults, facing_faults, halo_faults = [], [], [], [], []
    if problem:
        orientation_faults.append(problem)
    boxes = {name: design.box(name) for name in macros}
    for name, box in boxes.items():
        orientation = design.components[name]["place"][2]
        if box[0] < left - 5e-3 or box[1] < bottom - 5e-3 or box[2] > right + 5e-3 or box[3] > top + 5e-3:
            edge_faults.append(f"{name} outside the core")
        for gap, edge, abutted in ((box[0] - left, "west", 5e-3), (right - box[2], "east", 5e-3),
                                   (box[1] - bottom, "south", ROW_HEIGHT), (top - box[3], "north", ROW_HEIGHT)):
            if not legal_gap(gap, abutted):
                edge_faults.append(f"{name} {gap:.2f} um from the {edge} edge")
        wrapper = wrapper_of(name, expected or {})
        if expected is not None and wrapper is None:
            orientation_faults.append(f"{name} has no orientation in the settings")
        elif expected is not None and orientation != expected[wrapper]:
            orientation_faults.append(f"{name} {PLAN_NAMES.get(orientation, orientation)}, "
                                      f"{PLAN_NAMES[expected[wrapper]]} in the settings")
        if orientation not in PIN_EDGE:
            orientation_faults.append(f"{name} {orientation}")
            continue

        # The pin edge must face into the core, with a soft halo along it
        edge = PIN_EDGE[orientation]
        position, span = pin_edge_box(box, edge)
        core_edge = {"west": left, "east": right, "south": bottom, "north": top}[edge]
        if abs(position - core_edge) < KEEP_OUT - 5e-3:
            facing_faults.append(f"{name} faces the {edge} core edge")
        halo = []
        for blockage in design.blockages:
            outer, outer_span = pin_edge_box(blockage["box"], {"west": "east", "east": "west",
                                                               "south": "north", "north": "south"}[edge])
            if blockage["soft"] and abs(outer - position) < 5e-3 and overlap(*outer_span, *span):
                halo.append(blockage)
        if not halo:
            halo_faults.append(f"{name} on its {edge} edge")

    # Stacked macros may stand closer than two row halos and a row, since such a
    # gap holds no row and so no row segment without a tap
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    rowless_gap = max(ROW_HEIGHT, 2 * halo_y + ROW_HEIGHT)
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = boxes[first], boxes[second]
            if overlap(a[0], a[2], b[0], b[2]) and overlap(a[1], a[3], b[1], b[3]):
                pair_faults.append(f"{first} overlaps {second}")
            elif overlap(a[1], a[3], b[1], b[3]):
                gap = max(b[0] - a[2], a[0] - b[2])
                if not legal_gap(gap):
                    pair_faults.append(f"{first} {gap:.2f} um beside {second}")
            elif overlap(a[0], a[2], b[0], b[2]):
                gap = max(b[1] - a[3], a[1] - b[3])
                if not legal_gap(gap, rowless_gap):
                    pair_faults.append(f"{first} {gap:.2f} um above or below {second}")

    # Pairs whose pin edges face each other across a channel, where the settings
    # turn the west one east and the east one west; a turned pair faces its logic instead
    by_wrapper = {}
    wrappers = {part for pair in FACING_PAIRS for part in pair} | set(expected or {})
    for name in macros:
        wrapper = wrapper_of(name, wrappers)
        if wrapper:
            by_wrapper[wrapper] = name
    facing, turned = 0, []
    for west, east in FACING_PAIRS:
        if west not in by_wrapper or east not in by_wrapper:
            facing_faults.append(f"no {west} or {east}")
            continue
        planned = (expected or {}).get(west), (expected or {}).get(east)
        if expected is not None and (PIN_EDGE.get(planned[0]), PIN_EDGE.get(planned[1])) != ("east", "west"):
            turned.append(f"{west} {PLAN_NAMES.get(planned[0])} and {east} {PLAN_NAMES.get(planned[1])}")
            continue
        a, b = boxes[by_wrapper[west]], boxes[by_wrapper[east]]
        orientations = (design.components[by_wrapper[west]]["place"][2], design.components[by_wrapper[east]]["place"][2])
        if (PIN_EDGE.get(orientations[0]), PIN_EDGE.get(orientations[1])) != ("east", "west") or a[2] >= b[0] \
                or not overlap(a[1], a[3], b[1], b[3]):
            facing_faults.append(f"{west} and {east} do not face each other")
        else:
            facing += 1

    mouths = [blockage for blockage in design.blockages if blockage["soft"]]
    planned = ", ".join(f"{wrapper} {PLAN_NAMES[orientation]}" for wrapper, orientation in sorted((expected or {}).items()))
    report.item("macro count", len(macros) == 10, f"{len(macros)} macros")
    report.item("core edge keep-out", not edge_faults, "; ".join(edge_faults) or f"flush or {KEEP_OUT:g} um and more")
    report.item("macro keep-out", not pair_faults, "; ".join(pair_faults) or
                f"abutted, stacked under {rowless_gap:.2f} um or {KEEP_OUT:g} um and more apart")
    report.item("macro orientation", not orientation_faults, "; ".join(orientation_faults) or
                f"as the settings give them: {planned}")
    report.item("pins face channels", not facing_faults, "; ".join(facing_faults) or
                f"every pin edge faces the core, {facing} pairs face each other"
                + (f", turned to their logic: {'; '.join(turned)}" if turned else ""))
    report.item("pin edge halos", not halo_faults, ", ".join(halo_faults) or "a soft blockage on every pin edge")
    report.item("channel mouths", len(mouths) >= len(macros) + 3, f"{len(mouths)} soft blockages")


def check_ports(report, design):
    width, height = design.die[2], design.die[3]
    faults = []
    west = []
    signals = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        if pin["place"] is None:
            faults.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        if re.match(WEST_PORTS, name):
            west.append((y, name))
            if x > 0.5:
                faults.append(f"{name} not on the west edge")
        elif re.match(EAST_PORTS, name):
            if x < width - 0.5:
                faults.append(f"{name} not on the east edge")
        elif re.match(SOUTH_PORTS, name):
            if y > 0.5 or x > width / 2:
                faults.append(f"{name} not on the west half of the south edge")
        else:
            faults.append(f"{name} has no side")
    if west and min(west)[1] != "clk":
        faults.append(f"{min(west)[1]} south of clk on the west edge")
    report.item("pin sides", not faults, "; ".join(faults[:6]) or f"{len(signals)} ports, clk at the south end of the west edge")


def trace_source(design, instance, pin, through_gates):
    """Port name or (instance) behind a pin, through buffers and inverters (and clock gates)."""
    for _ in range(64):
        net = design.net_of.get((instance, pin))
        if net is None:
            return None
        driver = design.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return ("port", driver[1])
        master = design.components[driver[0]]["master"]
        if through_gates and master.startswith("ICG"):
            instance, pin = driver[0], "CLK"
        elif THROUGH.match(master):
            instance, pin = driver[0], "A"
        else:
            return ("cell", driver[0])
    return None


def scan_targets(design, net):
    """SI pins and scan outputs reached from a net through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design.loads(current):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((instance, pin))
            elif THROUGH.match(design.components[instance]["master"]) and pin == "A":
                output = design.net_of.get((instance, "Y"))
                if output:
                    pending.append(output)
    return found


def check_scan(report, design, prefix):
    # Spare flops are tied off and belong to no chain, so they are held by the spare items instead.
    spares = {name for name in design.components if prefix and name.startswith(prefix)}
    flops = {name: component["master"] for name, component in design.components.items()
             if component["master"].startswith(("DFF", "SDF")) and name not in spares}
    roots = {}
    for name in flops:
        source = trace_source(design, name, "CLK", True)
        roots[name] = source[1] if source and source[0] == "port" else None
    first_stages = set()
    for name in flops:
        source = trace_source(design, name, "D", False)
        if source and source[0] == "port" and source[1] in ASYNCHRONOUS_PORTS:
            first_stages.add(name)
        elif source and source[0] == "cell" and source[1] in flops and roots[source[1]] != roots[name]:
            first_stages.add(name)

    scan = {name for name, master in flops.items() if master.startswith("SDF")}
    plain = set(flops) - scan
    faults = []
    if plain - first_stages:
        faults.append(f"{len(plain - first_stages)} flops outside the chains, such as {sorted(plain - first_stages)[0]}")

    chains, in_chain = [], collections.Counter()
    ports = sorted((name for name in design.pins if name.startswith("scan_in[")), key=lambda name: int(name[8:-1]))
    for port in ports:
        index = port[8:-1]
        members, net = [], design.net_of.get(("PIN", port))
        while net is not None and len(members) <= len(flops):
            targets = scan_targets(design, net)
            if len(targets) != 1:
                faults.append(f"chain {index} branches or stops after {len(members)} flops")
                break
            instance, pin = targets[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {pin}")
                break
            if instance in spares:
                faults.append(f"chain {index} holds the spare {instance}")
            members.append(instance)
            in_chain[instance] += 1
            net = design.net_of.get((instance, "QN"))
        chains.append((index, members))

    expected = sum(SCAN_CHAINS.values())
    if len(chains) != expected:
        faults.append(f"{len(chains)} scan inputs for {expected} chains")
    lengths = collections.defaultdict(list)
    for index, members in chains:
        clocks = {roots.get(member) for member in members}
        if len(clocks) > 1:
            faults.append(f"chain {index} crosses clocks {sorted(map(str, clocks))}")
        elif members:
            lengths[clocks.pop()].append(len(members))
        if members and members[-1] in first_stages:
            faults.append(f"chain {index} ends on the synchronizer stage {members[-1]}")
        if first_stages & set(members):
            faults.append(f"chain {index} holds a synchronizer first stage")
    for clock, count in SCAN_CHAINS.items():
        if len(lengths[clock]) != count:
            faults.append(f"{len(lengths[clock])} chains on {clock}, {count} planned")
        elif max(lengths[clock]) - min(lengths[clock]) > max(1, 0.02 * max(lengths[clock])):
            faults.append(f"chains on {clock} unbalanced, {min(lengths[clock])} to {max(lengths[clock])} flops")
    missing = scan - set(in_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if any(count > 1 for count in in_chain.values()):
        faults.append("a flop sits in two chains")
    summary = ", ".join(f"{clock} {lengths[clock]}" for clock in SCAN_CHAINS)
    spare_flops = sum(design.components[name]["master"].startswith(("DFF", "SDF")) for name in spares)
    report.item("scan chains", not faults, "; ".join(faults[:6]) or
                f"{len(scan)} scan flops, {len(first_stages)} synchronizer first stages and {spare_flops} spare flops "
                f"left out; lengths {summary}")

    # Scan enable tree
    enable_faults = []
    for name in scan:
        source = trace_source(design, name, "SE", False)
        if source != ("port", "scan_en"):
            enable_faults.append(f"{name}/SE not driven from scan_en")
            break
    port_net = design.net_of.get(("PIN", "scan_en"))
    fanout = len(design.loads(port_net)) if port_net else 0
    if fanout > SCAN_EN_PORT_FANOUT:
        enable_faults.append(f"scan_en drives {fanout} pins unbuffered")
    pending, tree_nets, widest = [port_net] if port_net else [], 0, 0
    while pending:
        net = pending.pop()
        tree_nets += 1
        loads = design.loads(net)
        widest = max(widest, len(loads))
        for instance, pin in loads:
            if instance != "PIN" and pin == "A" and THROUGH.match(design.components[instance]["master"]):
                pending.append(design.net_of.get((instance, "Y")))
    report.item("scan enable tree", not enable_faults, "; ".join(enable_faults) or
                f"scan_en port net fanout {fanout}, {tree_nets} nets in its tree, widest {widest}")


# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

def read_spare_settings(settings, masters):
    """Spare settings with the content of one module, or the reason they can't be used."""
    missing = [name for name in SPARE_SETTINGS if not settings.get(name)]
    if len(missing) == len(SPARE_SETTINGS):
        return None, "no spare settings"
    if missing:
        return None, f"no {', '.join(missing)}"
    spare = {"prefix": settings["SPARE_PREFIX"], "dense units": settings.get("SPARE_DENSE_UNITS", "").split()}
    for key, role in (("SPARE_LOGIC", "logic"), ("SPARE_FLOPS", "flop")):
        words = settings[key].split()
        if not words or len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
            return None, f"{key} is not pairs of cell and count"
        spare[role] = [(base, int(count)) for base, count in zip(words[0::2], words[1::2])]
    try:
        spare["fanout"] = int(settings["SPARE_TIE_FANOUT"])
        spare["reach"] = float(settings["SPARE_REACH"])
        spare["dense pitch"] = float(settings.get("SPARE_DENSE_PITCH", "0"))
    except ValueError:
        return None, "SPARE_TIE_FANOUT, SPARE_REACH or SPARE_DENSE_PITCH is not a number"
    if spare["fanout"] < 1 or spare["reach"] <= 0:
        return None, "SPARE_TIE_FANOUT and SPARE_REACH must be positive"

    # Content of a module: (kind, index) -> (base, role), tie cells by the loads they carry
    content, loads = {}, {"high": 0, "low": 0}
    for role in ("logic", "flop"):
        for base, count in spare[role]:
            master = masters.get(f"{base}_ASAP7_75t_L")
            if master is None:
                return None, f"no LEF for {base}_ASAP7_75t_L"
            inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
            loads[tie_value(base, role)] += count * len(inputs)
            for index in range(count):
                content[(base.lower(), index)] = (base, role)
    for value, base in SPARE_TIES.items():
        for index in range(math.ceil(loads[value] / spare["fanout"])):
            content[(base.lower(), index)] = (base, "tie")
    spare["content"] = content
    spare["loads"] = loads
    return spare, ""


def tie_value(base, role):
    return "high" if role == "logic" and SPARE_HIGH.match(base) else "low"


def role_of(base):
    if base.startswith(("DFF", "SDF")):
        return "flop"
    return "tie" if base.startswith(("TIEHI", "TIELO")) else "logic"


class Spares:
    """Spare instances of a design by module."""

    def __init__(self, design, spare, used=None):
        self.design = design
        self.spare = spare
        self.modules = collections.defaultdict(dict)
        self.unnamed = []
        self.cells = {}
        for name, component in design.components.items():
            if not name.startswith(spare["prefix"]):
                continue
            match = SPARE_NAME.fullmatch(name[len(spare["prefix"]):])
            if match is None:
                self.unnamed.append(name)
                continue
            module = match["module"]
            self.modules[module][(match["kind"], int(match["index"]))] = name
            parts = MASTER.match(component["master"])
            base, flavour = (parts["base"], parts["flavour"]) if parts else (component["master"], "")
            self.cells[name] = {"module": module, "base": base, "flavour": flavour, "role": role_of(base)}
        self.used = {name for name in used or {} if name in self.cells and self.cells[name]["role"] != "tie"}

    def named(self):
        return list(self.cells) + self.unnamed

    def of_role(self, *roles):
        return [name for name, cell in self.cells.items() if cell["role"] in roles]

    def unused(self, *roles):
        return [name for name in self.of_role(*roles) if name not in self.used]

    def module_used(self, module):
        return any(name in self.used for name in self.modules[module].values())

    def ties(self, module):
        return {name for name in self.modules[module].values() if self.cells[name]["role"] == "tie"}


def listed(faults, limit=6):
    text = "; ".join(faults[:limit])
    return text + (f"; and {len(faults) - limit} more" if len(faults) > limit else "")


def check_spare_modules(report, spares):
    content = spares.spare["content"]
    faults = [f"{name} breaks the naming" for name in spares.unnamed]
    if not spares.modules:
        faults.append(f"no spare cells named {spares.spare['prefix']}*")
    slvt = 0
    for module, cells in sorted(spares.modules.items()):
        missing = sorted(set(content) - set(cells))
        extra = sorted(set(cells) - set(content))
        if missing:
            faults.append(f"module {module} lacks {', '.join(f'{kind}_{index}' for kind, index in missing)}")
        if extra:
            faults.append(f"module {module} has extra {', '.join(f'{kind}_{index}' for kind, index in extra)}")
        logic_flavours = set()
        for key, name in cells.items():
            if key not in content:
                continue
            base, role = content[key]
            cell = spares.cells[name]
            if cell["base"] != base:
                faults.append(f"{name} is {spares.design.components[name]['master']}, {base} planned")
            elif role == "logic":
                logic_flavours.add(cell["flavour"])
            elif cell["flavour"] != "L":
                faults.append(f"{name} is {spares.design.components[name]['master']}, LVT planned")
        if len(logic_flavours) > 1 or not logic_flavours <= set(SPARE_FLAVOURS):
            faults.append(f"module {module} logic in {', '.join(sorted(logic_flavours))}, one of L or SL planned")
        slvt += logic_flavours == {"SL"}
    roles = collections.Counter(role for _base, role in content.values())
    ties = collections.Counter(base for base, role in content.values() if role == "tie")
    report.item("spare modules", not faults, listed(faults) or
                f"{len(spares.modules)} modules of {len(content)} cells ({roles['logic']} logic, {roles['flop']} flops, "
                f"{', '.join(f'{count} {base}' for base, count in sorted(ties.items()))}), {slvt} with SLVT logic")


def check_spare_rows(report, spares):
    design = spares.design
    faults = []
    for name in spares.named():
        component = design.components[name]
        if component["place"] is None:
            faults.append(f"{name} unplaced")
            continue
        x, y, orientation = component["place"]
        x, y = round(x * design.units), round(y * design.units)
        width = round(design.masters[component["master"]]["size"][0] * design.units)
        rows = [row for row in design.sites.get(y, []) if row[0] <= x and x + width <= row[1]]
        if not rows:
            faults.append(f"{name} on no row")
        elif (x - rows[0][0]) % rows[0][2]:
            faults.append(f"{name} off the site grid")
        elif orientation not in ROW_ORIENTATIONS.get(rows[0][3], ()):
            faults.append(f"{name} in {orientation} on a row in {rows[0][3]}")
        elif component["status"] != "FIXED":
            faults.append(f"{name} {component['status']}, not fixed")
    report.item("spare rows", not faults, listed(faults) or
                f"{len(spares.named())} spare cells fixed on rows and on the site grid")


def check_spare_clusters(report, spares):
    design = spares.design
    faults, largest = [], (0.0, 0.0, "")
    for module, cells in sorted(spares.modules.items()):
        boxes = [design.box(name) for name in cells.values() if design.components[name]["place"]]
        if not boxes:
            continue
        width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
        height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
        if width > SPARE_CLUSTER[0] + 1e-3 or height > SPARE_CLUSTER[1] + 1e-3:
            faults.append(f"module {module} spans {width:.2f} x {height:.2f} um")
        if width * height > largest[0] * largest[1]:
            largest = (width, height, module)
    report.item("spare clusters", not faults, listed(faults) or
                f"largest module {largest[2]} {largest[0]:.2f} x {largest[1]:.2f} um, "
                f"bound {SPARE_CLUSTER[0]:g} x {SPARE_CLUSTER[1]:g} um")


def check_spare_keep_outs(report, spares, settings):
    design = spares.design
    try:
        halo = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    except (KeyError, ValueError):
        report.item("spare keep-outs", False, "no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y in the settings")
        return
    keep_outs = []
    for name in design.components:
        if is_macro(design, name) and design.components[name]["place"]:
            box = design.box(name)
            keep_outs.append((f"{name} and its halo", [box[0] - halo[0], box[1] - halo[1],
                                                       box[2] + halo[0], box[3] + halo[1]]))
    for blockage in design.blockages:
        kind = "soft" if blockage["soft"] else "hard"
        keep_outs.append((f"the {kind} blockage at {blockage['box'][0]:.2f} {blockage['box'][1]:.2f}", blockage["box"]))
    faults = []
    for name in spares.named():
        if design.components[name]["place"] is None:
            continue
        box = design.box(name)
        for what, keep_out in keep_outs:
            if overlap(box[0], box[2], keep_out[0], keep_out[2]) and overlap(box[1], box[3], keep_out[1], keep_out[3]):
                faults.append(f"{name} in {what}")
    macros = sum(1 for what, _box in keep_outs if what.endswith("halo"))
    report.item("spare keep-outs", not faults, listed(faults) or
                f"no spare in {macros} macros with halos of {halo[0]:g} x {halo[1]:g} um "
                f"or in {len(design.blockages)} placement blockages")


def check_spare_ties(report, spares):
    design = spares.design
    faults, counts = [], collections.Counter()
    for name in spares.unused("logic", "flop"):
        cell = spares.cells[name]
        ties = spares.ties(cell["module"])
        value = tie_value(cell["base"], cell["role"])
        for pin, direction in design.masters[design.components[name]["master"]]["pins"].items():
            if direction != "INPUT":
                continue
            net = design.net_of.get((name, pin))
            driver = design.driver(net) if net else None
            if net is None:
                faults.append(f"{name}/{pin} unconnected")
            elif driver is None or driver[0] not in ties:
                faults.append(f"{name}/{pin} on {net}, which no tie cell of module {cell['module']} drives")
            elif spares.cells[driver[0]]["base"] != SPARE_TIES[value]:
                faults.append(f"{name}/{pin} tied {'low' if value == 'high' else 'high'}, {value} planned")
            else:
                counts[value] += 1
    report.item("spare tie inputs", not faults, listed(faults) or
                f"{counts['high']} inputs tied high and {counts['low']} low by their own module's tie cells"
                + (f", {len(spares.used)} used spares left to their own items" if spares.used else ""))


def check_spare_clocks(report, spares):
    design = spares.design
    faults = []
    flops = spares.unused("flop")
    for name in flops:
        net = design.net_of.get((name, "CLK"))
        driver = design.driver(net) if net else None
        if driver is None or driver[0] not in spares.ties(spares.cells[name]["module"]) \
                or spares.cells[driver[0]]["base"] != SPARE_TIES["low"]:
            faults.append(f"{name}/CLK on {net or 'no net'}, not tied low in its module")
    report.item("spare flop clocks", (bool(flops) or bool(spares.used)) and not faults, listed(faults) or
                f"{len(flops)} {'unused ' if spares.used else ''}spare flop clocks tied low")


def check_spare_outputs(report, spares):
    design = spares.design
    faults, open_pins = [], 0
    for name in spares.unused("logic", "flop"):
        for pin, direction in design.masters[design.components[name]["master"]]["pins"].items():
            if direction != "OUTPUT":
                continue
            net = design.net_of.get((name, pin))
            loads = design.loads(net) if net else []
            if loads:
                instance, load_pin = loads[0]
                faults.append(f"{name}/{pin} drives {len(loads)} pins, such as {instance}/{load_pin}")
            else:
                open_pins += 1
    report.item("spare outputs", not faults, listed(faults) or f"{open_pins} spare outputs drive nothing")


def check_spare_fanout(report, spares):
    design = spares.design
    limit = spares.spare["fanout"]
    faults, widest, nets, idle = [], 0, 0, 0
    for name in spares.of_role("tie"):
        cell = spares.cells[name]
        outputs = [pin for pin, direction in design.masters[design.components[name]["master"]]["pins"].items()
                   if direction == "OUTPUT"]
        net = design.net_of.get((name, outputs[0])) if outputs else None
        loads = design.loads(net) if net else []
        if not loads and spares.module_used(cell["module"]):
            idle += 1
            continue
        if not loads:
            faults.append(f"{name} drives nothing")
            continue
        nets += 1
        widest = max(widest, len(loads))
        if len(loads) > limit:
            faults.append(f"{net} has {len(loads)} loads")
        strangers = [instance for instance, _pin in loads
                     if instance not in spares.cells or spares.cells[instance]["module"] != cell["module"]]
        if strangers:
            faults.append(f"{net} also loads {strangers[0]}, outside module {cell['module']}")
    report.item("spare tie fanout", not faults, listed(faults) or
                f"{nets} tie nets, at most {widest} loads (limit {limit})"
                + (f", {idle} tie cells of used modules idle" if idle else ""))


def function_cells(design, spares):
    return [name for name, component in design.components.items()
            if component["place"] and name not in spares.cells and not name.startswith(spares.spare["prefix"])
            and not is_physical(component["master"]) and not is_macro(design, name)]


def check_spare_reach(report, spares):
    """Manhattan distance from every function cell to the nearest spare of each type, centre to centre."""
    design = spares.design
    limit = spares.spare["reach"]
    cells = function_cells(design, spares) + sorted(spares.used)
    centres = numpy.array([design.centre(name) for name in cells])
    kinds = sorted({base for base, _role in spares.spare["content"].values()})
    faults, worst, beyond_counts = [], {}, {}
    for base in kinds:
        names = [name for name, cell in spares.cells.items()
                 if cell["base"] == base and design.components[name]["place"] and name not in spares.used]
        if not names:
            faults.append(f"no placed {'unused ' if spares.used else ''}spare {base}")
            continue
        points = numpy.array([design.centre(name) for name in names])
        nearest = numpy.full(len(centres), numpy.inf)
        for start in range(0, len(points), 32):
            block = points[start:start + 32]
            distance = numpy.abs(centres[:, :1] - block[:, 0]) + numpy.abs(centres[:, 1:] - block[:, 1])
            nearest = numpy.minimum(nearest, distance.min(axis=1))
        far = int(nearest.argmax())
        beyond = int((nearest > limit + 1e-6).sum())
        worst[base] = (float(nearest[far]), cells[far], centres[far], beyond)
        beyond_counts[base] = beyond
        if beyond:
            faults.append(f"{beyond} cells farther than {limit:g} um from every {base}, worst {cells[far]} at "
                          f"{centres[far][0]:.1f} {centres[far][1]:.1f} ({nearest[far]:.1f} um)")
    farthest = max(worst.items(), key=lambda item: item[1][0]) if worst else None

    # After a fix the reach of the spares left over is a figure for the record, not a target.
    if not spares.used:
        report.item("spare reach", bool(worst) and not faults, listed(faults) or
                    f"{len(cells)} function cells within {limit:g} um of all {len(kinds)} spare types, worst "
                    f"{farthest[1][0]:.1f} um ({farthest[0]} from {farthest[1][1]})")
        return worst
    gone = [base for base in kinds if base not in worst]
    report.item("spare reach", bool(cells), f"reach of the {len(spares.cells) - len(spares.used)} unused spares to "
                f"{len(cells)} logic cells, reported and not judged: "
                f"{sum(1 for count in beyond_counts.values() if not count)} of {len(kinds)} types within {limit:g} um "
                f"of every cell" + (f", none left of {', '.join(gone)}" if gone else ""))
    return worst


def ungated_leaf_nets(design, spares, clock):
    """Nets that clock function flops or clock gates and reach the clock port through buffers and
    inverters alone, and the count of such nets that pass a clock gate. A fix can take a clock from
    the net ahead of a fine gate as well as from one that clocks flops."""
    roots = {}

    def root(net):
        trail = []
        answer = None
        for _ in range(64):
            if net in roots:
                answer = roots[net]
                break
            trail.append(net)
            driver = design.driver(net)
            if driver is None:
                break
            if driver[0] == "PIN":
                answer = "ungated" if driver[1] == clock else None
                break
            master = design.components[driver[0]]["master"]
            if master.startswith("ICG"):
                answer = "gated"
                break
            if not THROUGH.match(master):
                break
            net = design.net_of.get((driver[0], "A"))
            if net is None:
                break
        for name in trail:
            roots[name] = answer
        return answer

    leaves, gated = {}, 0
    for net, members in design.nets.items():
        flops = [instance for instance, pin in members if pin == "CLK" and instance != "PIN"
                 and instance not in spares.cells and design.components[instance]["place"]
                 and design.components[instance]["master"].startswith(("DFF", "SDF", "ICG"))]
        if not flops:
            continue
        kind = root(net)
        if kind == "ungated":
            # Every pin counts, the clock taps that the flow hangs on a leaf net too
            points = [instance for instance, _pin in members if instance != "PIN"
                      and instance in design.components and design.components[instance]["place"]]
            leaves[net] = numpy.array([design.centre(name) for name in points])
        elif kind == "gated":
            gated += 1
    return leaves, gated


def check_spare_leaf_reach(report, spares, clock, judged):
    """Manhattan distance from each module's unused spare flops to the nearest pin of an ungated leaf net,
    so that a fix clocks a spare flop on every cycle without a clock gate's enable. Before the tree is
    built the clock net is one net, so the reach is judged on the final DEF alone."""
    design = spares.design
    limit = spares.spare["reach"]
    leaves, gated = ungated_leaf_nets(design, spares, clock)
    if not leaves:
        report.item("spare leaf reach", False, f"no ungated leaf net of {clock} clocks a flop or a gate")
        return
    names = list(leaves)
    points = numpy.concatenate([leaves[name] for name in names])
    owner = numpy.concatenate([numpy.full(len(leaves[name]), index) for index, name in enumerate(names)])
    faults, distances, skipped = [], [], 0
    for module, members in sorted(spares.modules.items()):
        flops = [name for name in members.values() if spares.cells[name]["role"] == "flop"
                 and name not in spares.used and design.components[name]["place"]]
        if not flops:
            skipped += 1
            continue
        best = (numpy.inf, None)
        for name in flops:
            x, y = design.centre(name)
            distance = numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)
            nearest = int(distance.argmin())
            if distance[nearest] < best[0]:
                best = (float(distance[nearest]), names[owner[nearest]])
        distances.append((best[0], module, best[1]))
        if best[0] > limit + 1e-6:
            faults.append(f"module {module} {best[0]:.1f} um from the nearest ungated leaf net {best[1]}")
    if not distances:
        report.item("spare leaf reach", False, "no module with an unused spare flop")
        return
    worst = max(distances)
    summary = (f"{len(leaves)} ungated leaf nets of {clock} ({gated} gated leaf nets left out"
               + (f", {skipped} modules without an unused flop" if skipped else "")
               + f"), worst {worst[0]:.1f} um (module {worst[1]} to {worst[2]})")
    if not judged:
        report.item("spare leaf reach", True, f"before the tree, reported and not judged: {len(faults)} of "
                    f"{len(distances)} modules beyond {limit:g} um of {summary}")
        return
    report.item("spare leaf reach", not faults, listed(faults) or
                f"{len(distances)} modules within {limit:g} um of {summary}")


def note(name, detail):
    print(f"      {name:<24s} {detail}")


def spare_summary(spares, worst, listed_pools):
    """Mix and distribution of the spares, printed for the floorplan document."""
    design = spares.design
    area = sum(design.masters[design.components[name]["master"]]["size"][0] * ROW_HEIGHT for name in spares.cells)
    cells = function_cells(design, spares)
    function_area = sum(design.masters[design.components[name]["master"]]["size"][0] * ROW_HEIGHT for name in cells)
    roles = collections.Counter(cell["role"] for cell in spares.cells.values())
    note("spare mix", f"{len(spares.modules)} modules, {len(spares.cells)} cells ({roles['logic']} logic, "
         f"{roles['flop']} flops, {roles['tie']} ties), {area:.1f} um2, "
         f"{100 * area / max(function_area, 1e-9):.2f} % of the function cells' {function_area:.0f} um2")

    # Pools as the insertion listed them, or else dense where most function cells
    # within the dense pitch belong to the dense units
    units = spares.spare["dense units"]
    pitch = spares.spare["dense pitch"]
    pools = collections.Counter()
    if listed_pools:
        for module, members in spares.modules.items():
            flavours = {spares.cells[name]["flavour"] for name in members.values()
                        if spares.cells[name]["role"] == "logic"}
            pools[(listed_pools.get(module, "unlisted"), "SLVT" if flavours == {"SL"} else "LVT")] += 1
        note("spare pools", ", ".join(f"{pools[pool, 'LVT'] + pools[pool, 'SLVT']} {pool} "
                                      f"({pools[pool, 'SLVT']} SLVT)" for pool in sorted({key[0] for key in pools}))
             + ", as listed by the insertion")
    elif units and pitch > 0:
        centres = numpy.array([design.centre(name) for name in cells])
        dense = numpy.array([name.split(".")[0].split("/")[0] in units for name in cells])
        for module, members in sorted(spares.modules.items()):
            placed = [design.centre(name) for name in members.values() if design.components[name]["place"]]
            if not placed:
                continue
            x, y = numpy.mean(placed, axis=0)
            near = numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y) <= pitch
            pool = "dense" if near.any() and dense[near].mean() > 0.5 else "base"
            flavours = {spares.cells[name]["flavour"] for name in members.values()
                        if spares.cells[name]["role"] == "logic"}
            pools[(pool, "SLVT" if flavours == {"SL"} else "LVT")] += 1
        note("spare pools", f"{pools['dense', 'LVT'] + pools['dense', 'SLVT']} modules among the dense units' cells "
             f"({pools['dense', 'SLVT']} SLVT), {pools['base', 'LVT'] + pools['base', 'SLVT']} elsewhere "
             f"({pools['base', 'SLVT']} SLVT), by the cells within {pitch:g} um")
    else:
        note("spare pools", "no SPARE_DENSE_UNITS or SPARE_DENSE_PITCH, pools not told apart")

    for base in sorted({base for base, _role in spares.spare["content"].values()}):
        flavours = collections.Counter(SPARE_FLAVOURS.get(cell["flavour"], cell["flavour"])
                                       for cell in spares.cells.values() if cell["base"] == base)
        mix = ", ".join(f"{count} {flavour}" for flavour, count in sorted(flavours.items())) or "none"
        reach = ""
        if base in worst:
            distance, name, centre, beyond = worst[base]
            reach = f"; worst reach {distance:5.1f} um from {name} at {centre[0]:.1f} {centre[1]:.1f}"
            if spares.used:
                limit = spares.spare["reach"]
                reach += (f" of the unused ones, beyond {limit:g} um for {beyond} cells" if beyond
                          else f" of the unused ones, within {limit:g} um")
        note(f"spare {base}", mix + reach)


def check_spare_list(report, spares, path):
    """The insertion's list of modules against the placed modules: name, lower left, flavour and pool."""
    design = spares.design
    prefix = spares.spare["prefix"]
    faults, pools = [], {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 7 or not words[0].startswith(prefix) or words[3] not in ("dense", "base", "reach") \
                or words[4] not in SPARE_FLAVOURS:
            faults.append(f"line {number} unread")
            continue
        module = words[0][len(prefix):]
        pools[module] = words[3]
        if module not in spares.modules:
            faults.append(f"{words[0]} not in the DEF")
            continue
        names = list(spares.modules[module].values())
        boxes = [design.box(name) for name in names if design.components[name]["place"]]
        corner = (min(box[0] for box in boxes), min(box[1] for box in boxes)) if boxes else None
        if corner is None or abs(corner[0] - float(words[1])) > 1e-3 or abs(corner[1] - float(words[2])) > 1e-3:
            faults.append(f"{words[0]} listed at {words[1]} {words[2]}, placed at "
                          f"{'nowhere' if corner is None else f'{corner[0]:.3f} {corner[1]:.3f}'}")
        flavours = {spares.cells[name]["flavour"] for name in names if spares.cells[name]["role"] == "logic"}
        if flavours != {words[4]}:
            faults.append(f"{words[0]} listed in {words[4]}, placed in {', '.join(sorted(flavours))}")
        if words[4] == "SL" and words[3] != "dense":
            faults.append(f"{words[0]} has SLVT logic in the {words[3]} pool")
    faults += [f"{prefix}{module} not listed" for module in sorted(set(spares.modules) - set(pools))]
    report.item("spare list", bool(pools) and not faults, listed(faults) or
                f"{len(pools)} modules listed at their places, SLVT logic in the dense pool alone")
    return pools


def check_spares(report, design, spare, settings, placement=True, spare_list=None, used=None):
    spares = Spares(design, spare, used[0] if used else None)
    listed_pools = check_spare_list(report, spares, spare_list) if spare_list else None
    if used:
        check_used_spares(report, spares, *used)
    check_spare_modules(report, spares)
    if placement:
        check_spare_rows(report, spares)
        check_spare_clusters(report, spares)
        check_spare_keep_outs(report, spares, settings)
    check_spare_ties(report, spares)
    check_spare_clocks(report, spares)
    check_spare_outputs(report, spares)
    check_spare_fanout(report, spares)
    worst = check_spare_reach(report, spares)
    check_spare_leaf_reach(report, spares, settings.get("TREE_CLOCK", "clk"), judged=not placement)
    spare_summary(spares, worst, listed_pools)


def is_tie(design, instance):
    return instance != "PIN" and design.components[instance]["master"].startswith(tuple(SPARE_TIES.values()))


def leaf_clock(design, net):
    """Clock port of a tree net that a buffer drives and that clocks function flops, or None."""
    driver = design.driver(net) if net else None
    if driver is None or driver[0] == "PIN" or not design.components[driver[0]]["master"].startswith("BUF"):
        return None
    flops = [instance for instance, pin in design.loads(net) if pin == "CLK" and instance != "PIN"
             and design.components[instance]["master"].startswith(("DFF", "SDF", "ICG"))]
    source = trace_source(design, driver[0], "A", True)
    return source[1] if flops and source and source[0] == "port" else None


def check_used_spares(report, spares, used, list_faults):
    """Used spares as function cells: named in the list, clocked from the tree, inputs off the ties."""
    design = spares.design
    faults = list(list_faults)
    for name, (master, role) in used.items():
        if name not in design.components:
            faults.append(f"{name} is not in the DEF")
        elif name not in spares.cells:
            faults.append(f"{name} is not a spare cell")
        elif design.components[name]["master"] != master:
            faults.append(f"{name} listed as {master}, placed as {design.components[name]['master']}")
        elif spares.cells[name]["role"] == "tie":
            faults.append(f"{name} is a tie cell, which no fix uses")
    valid = [name for name in used if name in spares.cells and spares.cells[name]["role"] != "tie"]
    roles = collections.Counter(spares.cells[name]["role"] for name in valid)
    report.item("used spares", bool(used) and not faults, listed(faults) or
                f"{len(used)} used spares ({roles['logic']} logic, {roles['flop']} flops) in "
                f"{len({spares.cells[name]['module'] for name in valid})} modules")

    # Inputs: a used flop keeps SE and SI on a tie-low net, so it stays off the chains
    input_faults, driven = [], 0
    for name in valid:
        flop = spares.cells[name]["role"] == "flop"
        for pin, direction in design.masters[design.components[name]["master"]]["pins"].items():
            if direction != "INPUT":
                continue
            net = design.net_of.get((name, pin))
            driver = design.driver(net) if net else None
            if flop and pin == "CLK":
                continue
            if flop and pin in ("SE", "SI"):
                if driver is None or not is_tie(design, driver[0]) \
                        or not design.components[driver[0]]["master"].startswith(SPARE_TIES["low"]):
                    input_faults.append(f"{name}/{pin} on {net or 'no net'}, not tied low")
            elif driver is None:
                input_faults.append(f"{name}/{pin} on {net or 'no net'}, which nothing drives")
            elif is_tie(design, driver[0]):
                input_faults.append(f"{name}/{pin} still on the tie net {net}")
            else:
                driven += 1
    report.item("used spare inputs", bool(valid) and not input_faults, listed(input_faults) or
                f"{driven} inputs driven by logic, SE and SI of {roles['flop']} used flops tied low")

    clock_faults, roots = [], collections.Counter()
    for name in valid:
        if spares.cells[name]["role"] != "flop":
            continue
        net = design.net_of.get((name, "CLK"))
        root = leaf_clock(design, net)
        if root is None:
            clock_faults.append(f"{name}/CLK on {net or 'no net'}, not a leaf net of a clock tree")
        else:
            roots[root] += 1
    report.item("used spare clocks", not clock_faults, listed(clock_faults) or
                (f"{roles['flop']} used flops on leaf nets of "
                 + ", ".join(f"{root} ({count})" for root, count in sorted(roots.items()))
                 if roles["flop"] else "no used flop"))

    output_faults = []
    for name in valid:
        for pin, direction in design.masters[design.components[name]["master"]]["pins"].items():
            net = design.net_of.get((name, pin)) if direction == "OUTPUT" else None
            if direction == "OUTPUT" and not (net and design.loads(net)):
                output_faults.append(f"{name}/{pin} drives nothing")
    report.item("used spare outputs", bool(valid) and not output_faults, listed(output_faults) or
                f"every output of {len(valid)} used spares drives logic or a port")


def place_text(place):
    return f"{place[0]:.3f} {place[1]:.3f} {place[2]}" if place else "unplaced"


def check_spare_final(report, placed, final, prefix):
    """Every spare stays at its placed master, place and orientation."""
    before = {name: component for name, component in placed.components.items() if name.startswith(prefix)}
    after = {name: component for name, component in final.components.items() if name.startswith(prefix)}
    faults = [f"{name} dropped" for name in sorted(set(before) - set(after))]
    faults += [f"{name} added" for name in sorted(set(after) - set(before))]
    for name in sorted(set(before) & set(after)):
        if before[name]["master"] != after[name]["master"]:
            faults.append(f"{name} {before[name]['master']} became {after[name]['master']}")
        elif before[name]["place"] != after[name]["place"]:
            faults.append(f"{name} moved from {place_text(before[name]['place'])} to {place_text(after[name]['place'])}")
    report.item("spares kept", bool(before) and not faults, listed(faults) or
                f"{len(before)} spare cells at their placed master, place and orientation")


def check_layers(report, design, settings):
    faults = []
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if high != "M7":
        faults.append(f"MAX_ROUTING_LAYER is {high}, M7 planned")
    if low not in LAYERS or LAYERS.index(low) > LAYERS.index("M7"):
        faults.append(f"MIN_ROUTING_LAYER is {low}")
    for name, pin in design.pins.items():
        for layer in pin["layers"]:
            if pin["use"] in ("POWER", "GROUND"):
                if layer != "M9":
                    faults.append(f"supply pin {name} on {layer}")
            elif layer not in LAYERS[:7]:
                faults.append(f"{name} on {layer}")
    supplies = [name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(supplies) != ["VDD", "VSS"]:
        faults.append(f"supply pins {supplies}")
    report.item("routing layers", not faults, "; ".join(faults[:6]) or "signals M2 to M7, supply pins on M9")


def main():
    parser = argparse.ArgumentParser(description="Hold the layout to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="layout settings (make syntax)")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--final", help="final DEF, whose spares must match the placed ones")
    parser.add_argument("--spare-list", help="modules as the spare insertion listed them")
    parser.add_argument("--used-spares", help="spares that a fix put to use in the final DEF (instance, master, role)")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    if arguments.used_spares and not arguments.final:
        parser.error("--used-spares needs the final DEF (--final)")
    masters = read_lef(arguments.lef)
    settings = read_config(arguments.config)
    report = Report()
    used = read_used_spares(arguments.used_spares) if arguments.used_spares else None

    print(f"floorplan {arguments.floorplan}")
    floorplan = Design(arguments.floorplan, masters)
    check_outline(report, floorplan, settings)
    check_macros(report, floorplan, settings)
    check_ports(report, floorplan)
    del floorplan

    print(f"placement {arguments.placed}")
    placed = Design(arguments.placed, masters)
    unplaced = [name for name, component in placed.components.items() if component["place"] is None]
    report.item("placed", not unplaced, f"{len(unplaced)} unplaced of {len(placed.components)} instances")
    check_macros(report, placed, settings)
    check_ports(report, placed)

    # Without the spare settings no spare is left out of the scan items, and the spare items fail.
    spare, problem = read_spare_settings(settings, masters)
    report.item("spare settings", spare is not None, problem or
                f"prefix {spare['prefix']}, {len(spare['content'])} cells a module, tie fanout {spare['fanout']}, "
                f"reach {spare['reach']:g} um")
    check_scan(report, placed, spare["prefix"] if spare else None)
    check_layers(report, placed, settings)
    if spare:
        check_spares(report, placed, spare, settings, spare_list=arguments.spare_list)

    # Spares keep their place to the end, so rows, clusters and keep-outs hold in the final DEF once
    # every spare is found where it was placed.
    if arguments.final:
        print(f"final {arguments.final}")
        final = Design(arguments.final, masters)
        if spare:
            check_spare_final(report, placed, final, spare["prefix"])
            del placed
            check_spares(report, final, spare, settings, placement=False, spare_list=arguments.spare_list,
                         used=used)
        else:
            report.item("spares kept", False, "no spare settings")
    else:
        print("note: no final DEF given, so the spares were not held to their placed master and place")

    print(f"FLOORPLAN {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
