#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# integration_tables.py  Datasheet tables from the final database
# ---------------------------------------------------------------------------

import argparse
import collections
import csv
import fnmatch
import re
import statistics
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_cells import CONFIG, Spares, def_components, lef_sizes, read_used_spares, spare_modules  # noqa: E402

MICRONS = 1000.0
ORIENTATIONS = {"N": ("R0", "west"), "FN": ("MY", "east"), "S": ("R180", "east"), "FS": ("MX", "west")}
CORNERS = (("slow", "SS"), ("fast", "FF"))
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    sys.exit(f"error: {message}")


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def def_sections(path):
    """Header lines, PINS and COMPONENTS of a DEF, read up to the end of PINS."""
    header, pins, components = [], [], []
    section = header
    with open(path, encoding="utf-8", errors="replace") as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                section = components
            elif line.startswith("PINS"):
                section = pins
            elif line.startswith("END COMPONENTS"):
                section = header
            elif line.startswith("END PINS"):
                break
            else:
                section.append(line)
    if not pins or not components:
        fail(f"{path} has no PINS or COMPONENTS section")
    return "".join(header), "".join(pins), components


def def_die(header):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
    if not match:
        fail("no DIEAREA in the DEF")
    return [int(value) / MICRONS for value in match.groups()]


def def_core(header):
    """Core box from the rows of the DEF."""
    boxes = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", header, re.M):
        x, y, count, step = int(match[2]), int(match[3]), int(match[4]), int(match[6])
        boxes.append((x, y, x + count * step, y))
    if not boxes:
        fail("no ROW in the DEF")
    height = sorted({box[1] for box in boxes})
    row_height = height[1] - height[0] if len(height) > 1 else 0
    return (min(box[0] for box in boxes) / MICRONS, min(box[1] for box in boxes) / MICRONS,
            max(box[2] for box in boxes) / MICRONS, (max(box[1] for box in boxes) + row_height) / MICRONS)


def def_pins(text):
    """Every pin with its net use, direction and shapes in die coordinates."""
    pins = []
    for block in re.split(r"\n\s*- ", "\n" + text)[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place:
            fail(f"pin {name} is not placed")
        origin_x, origin_y = int(place[1]), int(place[2])
        shapes = []
        for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
            shapes.append((match[1], (origin_x + x1) / MICRONS, (origin_y + y1) / MICRONS,
                           (origin_x + x2) / MICRONS, (origin_y + y2) / MICRONS))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append({"name": name, "use": use[1] if use else "SIGNAL",
                     "direction": direction[1] if direction else "INOUT", "shapes": shapes})
    return pins


def lef_macros(paths):
    """Size and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin] = words[1]
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return macros


def verilog_netlist(path):
    """Ports, instances with their connections, and assign aliases of a flat netlist."""
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    statements = text.split(";")
    ports, instances, aliases = {}, {}, {}
    name_pattern = r"\\\S+|[A-Za-z_][\w$]*"
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            body = statement[len(keyword):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*", body)
            if width:
                body = body[width.end():]
            for name in re.split(r"\s*,\s*", body):
                if width:
                    high, low = int(width[1]), int(width[2])
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
        elif keyword == "assign":
            match = re.match(rf"assign\s+({name_pattern}(?:\s*\[\d+\])?)\s*=\s*({name_pattern}(?:\s*\[\d+\])?)$",
                             statement)
            if not match:
                fail(f"unparsed assign: {statement[:80]}")
            aliases[net_name(match[1])] = net_name(match[2])
        elif keyword in ("module", "wire", "endmodule") or keyword.startswith("endmodule"):
            continue
        else:
            match = re.match(rf"({name_pattern})\s+({name_pattern})\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"unparsed statement: {statement[:80]}")
            connections = {}
            for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({name_pattern}(?:\s*\[\d+\])?)?\s*\)", match[3]):
                if net:
                    connections[pin] = net_name(net)
            instances[match[2].lstrip("\\")] = (match[1], connections)
    if not instances:
        fail(f"no instance in {path}")
    return ports, instances, aliases


def net_name(text):
    return re.sub(r"\s+", "", text).lstrip("\\")


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def rst_table(title, header, rows):
    """A simple table under a table directive, values aligned in columns."""
    columns = list(zip(header, *rows)) if rows else [[item] for item in header]
    sizes = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * size for size in sizes)

    def line(values):
        return "  ".join(str(value).ljust(size) for value, size in zip(values, sizes)).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [f".. table:: {title}", ""] + ["   " + text if text else "" for text in body] + [""]


def bus_groups(names):
    """Port names grouped by bus, in order: {base: [(bit or None, name)]}."""
    groups = collections.OrderedDict()
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        groups.setdefault(base, []).append((bit, name))
    return groups


def bus_label(base, members):
    bits = [bit for bit, _ in members if bit is not None]
    if not bits:
        return base
    if len(bits) == 1:
        return f"{base}[{bits[0]}]"
    if sorted(bits) == list(range(min(bits), max(bits) + 1)):
        return f"{base}[{max(bits)}:{min(bits)}]"
    return f"{base}[{','.join(str(bit) for bit in sorted(bits))}]"


def pin_edge(shape, die):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = die
    distances = {"west": x1 - left, "east": right - x2, "south": y1 - bottom, "north": top - y2}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.5:
        return None, None
    along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    return edge, along


def pins_table(pins, die, run):
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    placed = {}
    for pin in signals:
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        edge, along = pin_edge(pin["shapes"][0], die)
        if edge is None:
            fail(f"pin {pin['name']} is not on an edge of the die")
        placed[pin["name"]] = (edge, along, pin["shapes"][0][0], pin["direction"].lower())

    rows = []
    for edge in ("west", "south", "east", "north"):
        names = [name for name in placed if placed[name][0] == edge]
        entries = []
        for base, members in bus_groups(sorted(names, key=lambda name: placed[name][1])).items():
            positions = sorted(placed[name][1] for _, name in members)
            layers = sorted({placed[name][2] for _, name in members})
            directions = sorted({placed[name][3] for _, name in members})
            steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
            pitch = "" if not steps else " to ".join(sorted({f"{steps[0]:.3f}", f"{steps[-1]:.3f}"}))
            entries.append((positions[0], [edge, bus_label(base, members), "/".join(directions), len(members),
                                           "/".join(layers), f"{positions[0]:.3f}", f"{positions[-1]:.3f}", pitch]))
        rows.extend(row for _, row in sorted(entries, key=lambda entry: entry[0]))
    counts = collections.Counter(placed[name][0] for name in placed)
    title = (f"Signal pins by edge, {len(placed)} pins "
             f"({', '.join(f'{counts[edge]} {edge}' for edge in ('west', 'south', 'east', 'north') if counts[edge])}), "
             f"run {run}")
    header = ["Edge", "Ports", "Dir", "Pins", "Layer", "From (um)", "To (um)", "Pitch (um)"]
    return rst_table(title, header, rows)


def supply_table(pins, die, run):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = sorted((shape for shape in pin["shapes"] if shape[0] == layer), key=lambda shape: shape[1])
            centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
            widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append([pin["name"], layer, len(shapes), "/".join(f"{width:.3f}" for width in widths),
                         f"{centres[0]:.3f}", f"{centres[-1]:.3f}",
                         "/".join(f"{step:.3f}" for step in steps) or "",
                         f"{min(shape[2] for shape in shapes):.3f} to {max(shape[4] for shape in shapes):.3f}"])
    if not rows:
        fail("no supply pin in the DEF")
    header = ["Net", "Layer", "Straps", "Width (um)", "First x (um)", "Last x (um)", "Pitch (um)", "y (um)"]
    return rst_table(f"Supply pins, die {die[2]:.3f} x {die[3]:.3f} um, run {run}", header, rows)


def macro_table(components, macros, core, run):
    rows = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in components:
        match = pattern.match(line)
        if not match or match[2] not in macros:
            continue
        width, height = macros[match[2]]["size"]
        if match[5] not in ORIENTATIONS:
            fail(f"macro {match[1]} has orientation {match[5]}")
        x, y = int(match[3]) / MICRONS, int(match[4]) / MICRONS
        orientation, facing = ORIENTATIONS[match[5]]
        instance = match[1].replace("\\", "").removesuffix(".g_macro.u_macro")
        rows.append((-(y + height), x, [instance, match[2], orientation, facing,
                                        f"{x - core[0]:.3f}", f"{x + width - core[0]:.3f}",
                                        f"{y - core[1]:.3f}", f"{y + height - core[1]:.3f}"]))
    if not rows:
        fail("no macro of the LEF files is placed in the DEF")
    header = ["Instance", "Macro", "Orient", "Pins face", "x from", "x to", "y from", "y to"]
    title = (f"Macro places in core coordinates (um), core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
             f"from ({core[0]:.3f}, {core[1]:.3f}), run {run}")
    return rst_table(title, header, [row for _, _, row in sorted(rows)])


def strip_table(components, lefs, macro_names, core, spares, run):
    """Standard-cell density in the vertical strips between macro edges, spare cells apart."""
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    macros, cells = [], []
    for line in components:
        match = pattern.match(line)
        if not match:
            continue
        if match[2] not in lefs or lefs[match[2]]["size"] is None:
            fail(f"cell {match[2]} of {match[1]} is in no LEF")
        width, height = lefs[match[2]]["size"]
        x, y = int(match[3]) / MICRONS - core[0], int(match[4]) / MICRONS - core[1]
        if match[2] in macro_names:
            name = match[1].replace("\\", "").removesuffix(".g_macro.u_macro")
            macros.append((name, x, x + width, y, y + height))
        elif not match[2].startswith(PHYSICAL_PREFIXES):
            cells.append((x + width / 2, width * height, spares.is_spare(match[1])))
    if not cells:
        fail("no placed standard cell in the DEF")

    width, height = core[2] - core[0], core[3] - core[1]
    edges = sorted({0.0, width} | {round(edge, 3) for macro in macros for edge in macro[1:3]})
    rows = []
    for left, right in zip(edges, edges[1:]):
        inside = [macro for macro in macros if min(right, macro[2]) > max(left, macro[1])]
        blocked = sum((min(right, x1) - max(left, x0)) * (y1 - y0) for _, x0, x1, y0, y1 in inside)
        free = (right - left) * height - blocked
        function = sum(size for centre, size, spare in cells if left <= centre < right and not spare)
        spare = sum(size for centre, size, spare in cells if left <= centre < right and spare)
        rows.append([f"{left:.3f}", f"{right:.3f}", f"{right - left:.3f}",
                     ", ".join(macro[0] for macro in inside) or "none", f"{free:,.0f}", f"{function:,.0f}",
                     f"{spare:,.1f}", f"{100.0 * (function + spare) / free:.1f}%" if free > 1 else ""])
    function = sum(size for _, size, spare in cells if not spare)
    spare = sum(size for _, size, spare in cells if spare)
    free = width * height - sum((x1 - x0) * (y1 - y0) for _, x0, x1, y0, y1 in macros)
    rows.append(["0.000", f"{width:.3f}", f"{width:.3f}", "whole core", f"{free:,.0f}", f"{function:,.0f}",
                 f"{spare:,.1f}", f"{100.0 * (function + spare) / free:.1f}%"])
    header = ["x from", "x to", "Width", "Macros in the strip", "Free area (um2)", "Function (um2)", "Spare (um2)",
              "Density"]
    return rst_table(f"Standard-cell density by strip between macro edges, core coordinates (um), "
                     f"without fill, tap and decap cells, with the spare cells counted apart and in the density, "
                     f"run {run}", header, rows)


# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

def sdc_port_delays(path):
    """{port: {(kind, side): (clock, ps)}} of the set_input_delay and set_output_delay lines."""
    delays = collections.defaultdict(dict)
    drivers, loads = {}, {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+-(min|max)\b.*"
                         r"\[get_ports \{(\S+)\}\]\s*$")
    for line in open(path, encoding="utf-8", errors="replace"):
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = pattern.match(line.strip())
            if not match:
                fail(f"unparsed line in {path}: {line.strip()[:100]}")
            delays[match[5]][(match[1], match[4])] = (match[3], float(match[2]))
        elif line.startswith("set_driving_cell"):
            match = re.search(r"-lib_cell (\S+).*\[get_ports \{(\S+)\}\]", line)
            if match:
                drivers[match[2]] = match[1]
        elif line.startswith("set_load"):
            match = re.search(r"-pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
            if match:
                loads[match[2]] = float(match[1])
    if not delays:
        fail(f"no port delay in {path}")
    return delays, drivers, loads


def clock_periods(path):
    periods = {}
    for line in open(path, encoding="utf-8", errors="replace"):
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            periods[match[1]] = float(match[2])
    return periods


def limit_for(limits, port, kind, mode, period):
    """Maximum delay in ps that the limits allow a port, from the first entry that names it."""
    for entry in limits.get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if f"{kind}_ns" in entry:
            return entry[f"{kind}_ns"][1] * 1000.0
        if f"{kind}_pct" in entry:
            return entry[f"{kind}_pct"][1] / 100.0 * period
    return None


def budget_table(sdc_path, limits_path, run):
    delays, drivers, loads = sdc_port_delays(sdc_path)
    periods = clock_periods(sdc_path)
    limits = tomllib.loads(Path(limits_path).read_text())
    rows = []
    groups = bus_groups(sorted(delays, key=lambda name: (re.sub(r"\[\d+\]$", "", name), name)))
    for base, members in groups.items():
        # scan ports split by clock, so each clock gets its own row
        by_clock = collections.OrderedDict()
        for bit, name in members:
            clock = next(iter(delays[name].values()))[0]
            by_clock.setdefault(clock, []).append((bit, name))
        for clock, ports in by_clock.items():
            cells = []
            for kind in ("input", "output"):
                closed = {delays[name].get((kind, "max"), (None, None))[1] for _, name in ports}
                minimum = {delays[name].get((kind, "min"), (None, None))[1] for _, name in ports}
                if closed == {None}:
                    cells.append("")
                    continue
                if len(closed) != 1 or len(minimum) != 1:
                    fail(f"ports of {base} on {clock} differ in their {kind} delay")
                limit = limit_for(limits, ports[0][1], kind, "func", periods[clock])
                if limit is None:
                    fail(f"no limit names port {ports[0][1]}")
                cells.append(f"{closed.pop():.1f} ({limit:.1f})")
            minimums = {value[1] for _, name in ports for key, value in delays[name].items() if key[1] == "min"}
            rows.append([bus_label(base, ports), clock, len(ports), cells[0], cells[1],
                         "/".join(f"{value:g}" for value in sorted(minimums))])
    driver_set = sorted(set(drivers.values()))
    load_set = sorted(set(loads.values()))
    title = (f"Port budgets in ps, closed value (limit), inputs driven by {'/'.join(driver_set) or 'no cell'}, "
             f"outputs loaded with {'/'.join(f'{load:g}' for load in load_set) or 'no'} fF, run {run}")
    header = ["Ports", "Clock", "Pins", "Input max", "Output max", "Min"]
    return rst_table(title, header, rows)


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def chain_tables(netlist_path, macros, macro_names, spares, used, run):
    ports, instances, aliases = verilog_netlist(netlist_path)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for instance, (cell, connections) in instances.items():
        pins = macros.get(cell, {}).get("pins")
        if pins is None:
            fail(f"cell {cell} of {instance} is in no LEF")
        for pin, net in connections.items():
            net = aliases.get(net, net)
            if pins.get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def single_input(cell):
        pins = macros[cell]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def source(net, stop):
        """Walk back through buffers and inverters to the first other driver."""
        passed = 0
        while True:
            net = aliases.get(net, net)
            driver = drivers.get(net)
            if driver is None:
                return None, passed
            instance, pin = driver
            if instance == "port" or stop(instance):
                return driver, passed
            cell, connections = instances[instance]
            entry = single_input(cell)
            if entry is None:
                gate = "CLK" if "CLK" in connections and "GCLK" in macros[cell]["pins"] else None
                if gate is None:
                    return driver, passed
                entry = gate
            net = connections[entry]
            passed += 1

    # Spare flops are tied off and on no chain, so they are counted apart.
    scan_flops = {name for name, (cell, connections) in instances.items()
                  if "SI" in connections and not spares.is_spare(name)}
    all_flops = {name for name, (cell, connections) in instances.items()
                 if "CLK" in connections and "GCLK" not in macros[cell]["pins"] and cell not in macro_names}
    flops = {name for name in all_flops if not spares.is_spare(name) or name.lstrip("\\") in used}
    spare_flops = len(all_flops - flops)
    used_flops = [name for name in flops if spares.is_spare(name)]
    following = {}
    buffers = {}
    for flop in scan_flops:
        driver, passed = source(instances[flop][1]["SI"], lambda name: name in scan_flops)
        if driver is None:
            fail(f"the scan input of {flop} has no driver")
        key = driver[1] if driver[0] == "port" else driver[0]
        if key in following:
            fail(f"{key} drives the scan inputs of {following[key]} and {flop}")
        following[key] = flop
        buffers[flop] = passed

    rows = []
    chained = set()
    index = 0
    while f"scan_in[{index}]" in ports:
        member = following.get(f"scan_in[{index}]")
        length = inserted = 0
        first = member
        clocks = collections.Counter()
        last = None
        while member is not None:
            if member in chained:
                fail(f"chain {index} loops at {member}")
            chained.add(member)
            length += 1
            inserted += buffers[member]
            clock, _ = source(instances[member][1]["CLK"], lambda name: False)
            clocks[clock[1] if clock and clock[0] == "port" else "unknown"] += 1
            last = member
            member = following.get(member)
        out_driver, passed = source(f"scan_out[{index}]", lambda name: name in scan_flops)
        if length == 0 or out_driver is None or out_driver[0] != last:
            fail(f"chain {index} does not end at scan_out[{index}]")
        inserted += passed
        if len(clocks) != 1 or "unknown" in clocks:
            fail(f"chain {index} has flops on the clocks {dict(clocks)}")
        rows.append([index, f"scan_in[{index}]", f"scan_out[{index}]", next(iter(clocks)), f"{length:,}", f"{inserted:,}",
                     first.split(".")[0], last.split(".")[0]])
        index += 1
    if not rows:
        fail("no scan_in port in the netlist")
    if chained != scan_flops:
        fail(f"{len(scan_flops - chained)} scan flops are in no chain")

    header = ["Chain", "Input", "Output", "Clock", "Flops", "Buffers", "First unit", "Last unit"]
    lines = rst_table(f"Scan chains, {len(chained):,} flops in {len(rows)} chains, run {run}",
                      header, rows)
    outside = sorted(flops - chained)
    outside_rows = [[name, instances[name][0]] for name in outside]
    fixed = f", with the {len(used_flops)} spare flops that a fix uses" if used_flops else ""
    lines += rst_table(f"Flip-flops outside the chains, {len(outside)} of {len(flops):,}{fixed}, without the "
                       f"{spare_flops:,} unused spare flops, run {run}", ["Instance", "Cell"], outside_rows)
    return lines


# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

def clock_table(path, run):
    arrivals = collections.defaultdict(list)
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            arrivals[(row["clock"], row["corner"], row["kind"])].append((float(row["early"]), float(row["late"])))
    if not arrivals:
        fail(f"no arrival in {path}")
    rows = []
    for clock in sorted({key[0] for key in arrivals}):
        for corner, label in CORNERS:
            groups = [("flops", arrivals[(clock, corner, "flop")]), ("macro pins", arrivals[(clock, corner, "macro")])]
            if groups[1][1]:
                groups.append(("all sinks", groups[0][1] + groups[1][1]))
            for kind, times in groups:
                if not times:
                    continue
                middle = [(early + late) / 2 for early, late in times]
                rows.append([clock, label, kind, f"{len(times):,}", f"{min(middle):.1f}", f"{statistics.fmean(middle):.1f}",
                             f"{max(middle):.1f}", f"{max(middle) - min(middle):.1f}",
                             f"{min(early for early, _ in times):.1f}", f"{max(late for _, late in times):.1f}"])
        if not arrivals[(clock, "slow", "flop")] or not arrivals[(clock, "fast", "flop")]:
            fail(f"no flop arrival of {clock} at both corners")
    header = ["Clock", "Corner", "Sinks", "Count", "Min", "Mean", "Max", "Spread", "Early min", "Late max"]
    return rst_table(f"Clock arrival at the sinks in ps from the clock pin, midway between the early and late "
                     f"derates, run {run}", header, rows)


# ---------------------------------------------------------------------------
# Spare modules
# ---------------------------------------------------------------------------

VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
POOLS = ("dense", "base", "reach")


def read_spare_list(path, spares):
    """Pool and logic threshold of each module in the insertion's list, by the columns that its header names."""
    listing = {}
    columns = None
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if columns is None and "module" in words and "pool" in words and "vt" in words:
                columns = words[1:]
            continue
        if columns is None:
            fail(f"{path}:{number}: module line ahead of a header naming module, pool and vt")
        if len(words) != len(columns):
            fail(f"{path}:{number}: {len(words)} fields, the header names {len(columns)}")
        fields = dict(zip(columns, words))
        name, vt = fields["module"], fields["vt"]
        if not re.fullmatch(rf"{re.escape(spares.prefix)}\d{{3,}}", name) or vt not in VT_NAMES:
            fail(f"{path}:{number}: unparsed module line: {line.strip()}")
        if name in listing:
            fail(f"{path}:{number}: {name} listed twice")
        listing[name] = {"pool": fields["pool"], "vt": VT_NAMES[vt]}
    if not listing:
        fail(f"no spare module in {path}")
    return listing


def spare_tables(components, sizes, macro_names, spares, listing, run):
    modules = spare_modules(components, spares, sizes)
    if not modules:
        fail(f"the DEF holds no instance named {spares.prefix}*")
    placed = {module.name for module in modules}
    if placed != set(listing):
        only_placed = sorted(placed - set(listing))
        only_listed = sorted(set(listing) - placed)
        fail(f"the DEF and the spare list differ: {len(only_placed)} modules only placed {only_placed[:3]}, "
             f"{len(only_listed)} only listed {only_listed[:3]}")
    cell_area = 0.0
    for component in components:
        if component.master in macro_names or component.master.startswith(PHYSICAL_PREFIXES):
            continue
        if component.master not in sizes:
            fail(f"cell {component.master} of {component.name} is in no LEF")
        width, height = sizes[component.master]
        cell_area += width * height

    # Modules by pool
    pools = [pool for pool in POOLS if any(listing[name]["pool"] == pool for name in placed)]
    pools += sorted({entry["pool"] for entry in listing.values()} - set(pools))
    rows = []
    for pool, members in [(pool, [module for module in modules if listing[module.name]["pool"] == pool])
                          for pool in pools] + [("all", modules)]:
        area = sum(module.area for module in members)
        rows.append([pool, len(members), sum(module.flavours("logic") == ["SLVT"] for module in members),
                     f"{sum(len(module.cells) for module in members):,}",
                     sum(sum(module.counts("flop").values()) for module in members),
                     f"{area:.1f}", f"{100.0 * area / cell_area:.2f}%"])
    summary = rst_table(f"Spare modules by pool, with their share of the {cell_area:,.0f} um2 of standard cells "
                        f"without fill, tap and decap cells, run {run}",
                        ["Pool", "Modules", "SLVT logic", "Cells", "Flops", "Area (um2)", "Share"], rows)

    # Content of a module
    found = collections.defaultdict(collections.Counter)
    flavours = collections.defaultdict(set)
    kinds = {}
    for module in modules:
        for kind in ("logic", "flop", "tie"):
            for (base, flavour), count in module.counts(kind).items():
                found[base][module.name] += count
                flavours[base].add(flavour)
                kinds[base] = kind
    order = [base for base, _ in spares.mix] + sorted(base for base in found if base not in dict(spares.mix))
    rows = []
    for base in order:
        counts = collections.Counter(found[base][module.name] for module in modules)
        usual, holding = counts.most_common(1)[0]
        rows.append([base, kinds.get(base, "missing"), usual, ", ".join(sorted(flavours[base])) or "none",
                     f"{holding} of {len(modules)}"])
    summary += rst_table(f"Cells of a spare module, the usual count and the modules that hold it, run {run}",
                         ["Cell", "Kind", "Count", "Threshold", "Modules"], rows)

    # Every module
    rows = []
    for module in modules:
        x1, y1, _x2, _y2 = module.box
        logic = "/".join(module.flavours("logic")) or "none"
        notes = module.differences(spares.mix)
        if logic != listing[module.name]["vt"]:
            notes.append(f"logic listed as {listing[module.name]['vt']}")
        for kind in ("flop", "tie"):
            if module.flavours(kind) not in ([], ["LVT"]):
                notes.append(f"{kind} cells {'/'.join(module.flavours(kind))}")
        rows.append([module.name, listing[module.name]["pool"], f"{x1:.3f}", f"{y1:.3f}", module.rows, logic,
                     len(module.cells), f"{module.area:.2f}", ", ".join(notes) or "none"])
    places = rst_table(f"Spare modules, lower-left corner of each module's cells in die coordinates (um), "
                       f"run {run}",
                       ["Module", "Pool", "x", "y", "Rows", "Logic", "Cells", "Area (um2)", "Departures"], rows)
    return summary, places


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def write(path, lines, sources, run):
    text = [f".. Generated by scripts/integration_tables.py from {', '.join(sources)} of run {run}.",
            ".. Rerun ``make tables`` on a new final database, do not edit by hand.", ""]
    Path(path).write_text("\n".join(text + lines).rstrip() + "\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the datasheet tables of the final database.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--sdc", required=True, help="final SDC written by the flow")
    parser.add_argument("--limits", required=True, help="sign-off limits (TOML)")
    parser.add_argument("--arrivals", required=True, help="clock arrivals written by scripts/clock_arrivals.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--macros", nargs="+", required=True, help="macro names")
    parser.add_argument("--spare-list", required=True, help="module list written by the spare insertion")
    parser.add_argument("--config", default=CONFIG, help="layout settings that name the spare prefix and mix")
    parser.add_argument("--used-spares", help="spares that a metal-only fix put to use, counted as function")
    parser.add_argument("--run", required=True, help="name of the run, as in the run table")
    parser.add_argument("--out", type=Path, required=True, help="folder for the tables")
    arguments = parser.parse_args()

    lefs = lef_macros(arguments.lef)
    missing = [name for name in arguments.macros if name not in lefs]
    if missing:
        fail(f"macros without LEF: {missing}")
    header, pins_text, components = def_sections(arguments.def_file)
    die = def_die(header)
    core = def_core(header)
    pins = def_pins(pins_text)
    macros = {name: lefs[name] for name in arguments.macros}
    spares = Spares(arguments.config, mix=True)
    used = {}
    if arguments.used_spares:
        used, faults = read_used_spares(arguments.used_spares)
        if faults:
            fail("; ".join(faults))
    run = arguments.run

    # Every table is made before any is written, so a failure leaves the folder as it was.
    final_def = Path(arguments.def_file).name
    summary, places = spare_tables(def_components(arguments.def_file), lef_sizes(arguments.lef), arguments.macros,
                                   spares, read_spare_list(arguments.spare_list, spares), run)
    tables = [
        ("pins_by_edge.rst", pins_table(pins, die, run), [final_def]),
        ("supply_pins.rst", supply_table(pins, die, run), [final_def]),
        ("macro_places.rst", macro_table(components, macros, core, run), [final_def]),
        ("macro_strips.rst", strip_table(components, lefs, arguments.macros, core, spares, run), [final_def]),
        ("spare_summary.rst", summary, [final_def, Path(arguments.spare_list).name]),
        ("spare_modules.rst", places, [final_def, Path(arguments.spare_list).name]),
        ("port_budgets.rst", budget_table(arguments.sdc, arguments.limits, run),
         [Path(arguments.sdc).name, Path(arguments.limits).name]),
        ("scan_chains.rst", chain_tables(arguments.netlist, lefs, arguments.macros, spares, used, run),
         [Path(arguments.netlist).name]),
        ("clock_arrivals.rst", clock_table(arguments.arrivals, run), [Path(arguments.arrivals).name]),
    ]
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, lines, sources in tables:
        write(arguments.out / name, lines, sources, run)


if __name__ == "__main__":
    main()
