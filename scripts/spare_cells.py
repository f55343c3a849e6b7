# ---------------------------------------------------------------------------
# spare_cells.py  Spare cell settings, names and modules
# ---------------------------------------------------------------------------

import collections
import os
import re

from cell_rules import split_name

CONFIG = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "config.mk")
TIE_PREFIXES = ("TIEHI", "TIELO")


def fail(message):
    raise SystemExit(f"error: {message}")


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def read_settings(path):
    """Assignments of a make include, continuation lines joined."""
    if not os.path.isfile(path):
        fail(f"no layout settings {path}")
    settings = {}
    text = re.sub(r"\\\n", " ", open(path, encoding="utf-8").read())
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def cell_mix(text, name):
    """Pairs of base name and count of a setting such as 'NAND2x1 2 NOR2x1 2'."""
    words = text.split()
    if not words or len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
        fail(f"{name} is not a list of cells and counts: {text!r}")
    return [(base, int(count)) for base, count in zip(words[::2], words[1::2])]


class Spares:
    def __init__(self, path=CONFIG, mix=False):
        settings = read_settings(path)
        self.prefix = settings.get("SPARE_PREFIX")
        if not self.prefix:
            fail(f"{path} sets no SPARE_PREFIX")
        self.name = re.compile(rf"^{re.escape(self.prefix)}(\d{{3,}})_([a-z][a-z0-9]*)_(\d+)$")
        self.mix = []
        if mix:
            for key in ("SPARE_LOGIC", "SPARE_FLOPS"):
                if key not in settings:
                    fail(f"{path} sets no {key}")
                self.mix += cell_mix(settings[key], key)

    def is_spare(self, instance):
        return instance.startswith(self.prefix)

    def module_of(self, instance, master):
        """Module name of a spare instance, checked against its master."""
        match = self.name.match(instance)
        if match is None:
            fail(f"spare instance {instance} is not named {self.prefix}<module>_<cell>_<n>")
        parts = split_name(master)
        if parts is None:
            fail(f"spare instance {instance} is of {master}, which is no kit cell")
        if parts[0].lower() != match[2]:
            fail(f"spare instance {instance} is of {master}, not of the cell its name gives")
        return f"{self.prefix}{match[1]}"


def read_used_spares(path):
    """Spares that a fix put to use, {instance: (master, role)}, and the faults of the list."""
    if not os.path.isfile(path):
        return {}, [f"no used-spare list {path}"]
    used, faults = {}, []
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) < 3:
            faults.append(f"{path} line {number} unread")
        elif words[0] in used:
            faults.append(f"{words[0]} listed twice")
        else:
            used[words[0]] = (words[1], words[2].strip())
    if not used and not faults:
        faults.append(f"{path} lists no used spare")
    return used, faults


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no cell size in {' '.join(paths)}")
    return sizes


Component = collections.namedtuple("Component", "name master status x y orient")


def def_components(path):
    """Database units per micron and every component of a DEF, in um."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    units = None
    components = []
    declared = None
    statement = ""
    with open(path, encoding="utf-8", errors="replace") as reader:
        for line in reader:
            stripped = line.strip()
            if declared is None:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", stripped)
                if match:
                    units = int(match[1])
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s", statement)
            if match is None:
                fail(f"{path}: unparsed component {statement.strip()[:80]!r}")
            name = match[1].replace("\\", "")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if place:
                if units is None:
                    fail(f"{path}: no UNITS DISTANCE MICRONS ahead of the components")
                components.append(Component(name, match[2], place[1], int(place[2]) / units,
                                            int(place[3]) / units, place[4]))
            elif re.search(r"\+\s+UNPLACED\b", statement) or "+" not in statement:
                components.append(Component(name, match[2], "UNPLACED", None, None, None))
            else:
                fail(f"{path}: unparsed place of {name}: {statement.strip()[:80]!r}")
            statement = ""
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


# ---------------------------------------------------------------------------
# Modules
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.cells = []

    def add(self, component, size):
        self.cells.append((component, size))

    @property
    def box(self):
        return (min(cell.x for cell, _ in self.cells), min(cell.y for cell, _ in self.cells),
                max(cell.x + size[0] for cell, size in self.cells),
                max(cell.y + size[1] for cell, size in self.cells))

    @property
    def rows(self):
        return len({round(cell.y, 3) for cell, _ in self.cells})

    @property
    def area(self):
        return sum(width * height for _, (width, height) in self.cells)

    def counts(self, kind):
        """Cells of one kind (logic, flop or tie) by base name and flavour."""
        found = collections.Counter()
        for cell, _ in self.cells:
            base, flavour = split_name(cell.master)
            if cell_kind(base) == kind:
                found[(base, flavour)] += 1
        return found

    def flavours(self, kind):
        return sorted({flavour for _base, flavour in self.counts(kind)})

    def differences(self, mix):
        """How the logic cells and flops depart from the settings' mix, as short phrases."""
        found = collections.Counter()
        for kind in ("logic", "flop"):
            for (base, _flavour), count in self.counts(kind).items():
                found[base] += count
        wanted = collections.Counter(dict(mix))
        notes = []
        for base, count in mix:
            if found[base] < count:
                notes.append(f"{count - found[base]} {base} missing")
        for base in sorted(found):
            if found[base] > wanted[base]:
                notes.append(f"{found[base] - wanted[base]} {base} extra")
        return notes


def cell_kind(base):
    if base.startswith(TIE_PREFIXES):
        return "tie"
    if base.startswith(("DFF", "SDF")):
        return "flop"
    return "logic"


def spare_modules(components, spares, sizes):
    """Modules of the spare instances, in name order; every spare must be placed."""
    modules = {}
    for component in components:
        if not spares.is_spare(component.name):
            continue
        module = spares.module_of(component.name, component.master)
        if component.x is None:
            fail(f"spare instance {component.name} is not placed")
        if component.master not in sizes:
            fail(f"no LEF size for {component.master} of {component.name}")
        modules.setdefault(module, Module(module)).add(component, sizes[component.master])
    return [modules[name] for name in sorted(modules)]
