#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Floorplan, keep-out, pin, scan and layer targets
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys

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
MACRO_ORIENTATIONS = {"N", "FN"}
FACING_PAIRS = [("u_gram_bank1", "u_gram_bank0"), ("u_cavity_mean", "u_cavity_var"),
                ("u_post_mean", "u_post_var"), ("u_prior_mean", "u_prior_prec")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
THROUGH = re.compile(r"^(BUFx|INVx|CKINVDCx|HB)")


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
        if not words:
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
        for words in header:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = [value / self.units for value in numbers[:4]]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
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
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM") and words[index + 1] == "(":
                    place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units, words[index + 5])
            self.components[name] = {"master": master, "place": place}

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
            numbers = [float(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
            self.blockages.append({"soft": "SOFT" in words, "box": numbers[:4]})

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
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_macro(design, name):
    return design.masters[design.components[name]["master"]]["class"].startswith("BLOCK")


def check_outline(report, design):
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
    report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{utilization:.1f} % of a {width:.2f} x {height:.2f} um core "
                f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, target {UTILIZATION:g} %)")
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


def check_macros(report, design):
    macros = [name for name in design.components if is_macro(design, name)]
    left, bottom, right, top = design.core
    edge_faults, pair_faults, orientation_faults, facing_faults, halo_faults = [], [], [], [], []
    boxes = {name: design.box(name) for name in macros}
    for name, box in boxes.items():
        orientation = design.components[name]["place"][2]
        if box[0] < left - 5e-3 or box[1] < bottom - 5e-3 or box[2] > right + 5e-3 or box[3] > top + 5e-3:
            edge_faults.append(f"{name} outside the core")
        for gap, edge, abutted in ((box[0] - left, "west", 5e-3), (right - box[2], "east", 5e-3),
                                   (box[1] - bottom, "south", ROW_HEIGHT), (top - box[3], "north", ROW_HEIGHT)):
            if not legal_gap(gap, abutted):
                edge_faults.append(f"{name} {gap:.2f} um from the {edge} edge")
        if orientation not in MACRO_ORIENTATIONS:
            orientation_faults.append(f"{name} {orientation}")
            continue

        # Pins on the west edge in N, on the east edge in FN; they must face into the core
        pin_x = box[0] if orientation == "N" else box[2]
        if abs(pin_x - (left if orientation == "N" else right)) < KEEP_OUT - 5e-3:
            facing_faults.append(f"{name} faces the core edge")
        halo = [blockage for blockage in design.blockages if blockage["soft"]
                and abs((blockage["box"][2] if orientation == "N" else blockage["box"][0]) - pin_x) < 5e-3
                and overlap(blockage["box"][1], blockage["box"][3], box[1], box[3])]
        if not halo:
            halo_faults.append(name)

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
                if not legal_gap(gap, ROW_HEIGHT):
                    pair_faults.append(f"{first} {gap:.2f} um above or below {second}")

    # Pairs whose pin edges face each other across a channel: west one MY, east one R0
    by_wrapper = {}
    for name in macros:
        for part in re.split(r"[./]", name):
            by_wrapper[part] = name
    for west, east in FACING_PAIRS:
        if west not in by_wrapper or east not in by_wrapper:
            facing_faults.append(f"no {west} or {east}")
            continue
        a, b = boxes[by_wrapper[west]], boxes[by_wrapper[east]]
        orientations = (design.components[by_wrapper[west]]["place"][2], design.components[by_wrapper[east]]["place"][2])
        if orientations != ("FN", "N") or a[2] >= b[0] or not overlap(a[1], a[3], b[1], b[3]):
            facing_faults.append(f"{west} and {east} do not face each other")

    mouths = [blockage for blockage in design.blockages if blockage["soft"]]
    report.item("macro count", len(macros) == 10, f"{len(macros)} macros")
    report.item("core edge keep-out", not edge_faults, "; ".join(edge_faults) or f"flush or {KEEP_OUT:g} um and more")
    report.item("macro keep-out", not pair_faults, "; ".join(pair_faults) or f"abutted or {KEEP_OUT:g} um and more apart")
    report.item("macro orientation", not orientation_faults, "; ".join(orientation_faults) or "R0 or MY")
    report.item("pins face channels", not facing_faults, "; ".join(facing_faults) or
                f"every pin edge faces the core, {len(FACING_PAIRS)} pairs face each other")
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


def check_scan(report, design):
    flops = {name: component["master"] for name, component in design.components.items()
             if component["master"].startswith(("DFF", "SDF"))}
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
    report.item("scan chains", not faults, "; ".join(faults[:6]) or
                f"{len(scan)} scan flops, {len(first_stages)} synchronizer first stages left out; lengths {summary}")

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
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    settings = read_config(arguments.config)
    report = Report()

    print(f"floorplan {arguments.floorplan}")
    floorplan = Design(arguments.floorplan, masters)
    check_outline(report, floorplan)
    check_macros(report, floorplan)
    check_ports(report, floorplan)

    print(f"placement {arguments.placed}")
    placed = Design(arguments.placed, masters)
    unplaced = [name for name, component in placed.components.items() if component["place"] is None]
    report.item("placed", not unplaced, f"{len(unplaced)} unplaced of {len(placed.components)} instances")
    check_macros(report, placed)
    check_ports(report, placed)
    check_scan(report, placed)
    check_layers(report, placed, settings)

    print(f"FLOORPLAN {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
