# ---------------------------------------------------------------------------
# cell_rules.py  Restricted cell list rules for the ASAP7 libraries
# ---------------------------------------------------------------------------

import re

KIT_SUFFIX = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>SL|L|R|SRAM)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
TIE_PREFIXES = ("TIEHI", "TIELO")
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")
LEG_FAMILY = re.compile(r"^(AOI|OAI|AO|OA)(?P<legs>\d+)$")
COMPOUND_FAMILY = re.compile(r"^[AO]\d+[AO]\d+(?:[AO]\d+)*I?$")


def split_name(cell):
    """Base name and flavour of a kit cell, or None for any other cell."""
    match = KIT_SUFFIX.match(cell)
    if not match:
        return None
    return match["base"], FLAVOURS[match["flavour"]]


def drive_strength(base):
    """Drive from the part after the last lower-case x: p33 is 0.33, 1p5 is 1.5, 12f is 12."""
    if "x" not in base:
        return None
    tail = base.rsplit("x", 1)[1]
    match = re.match(r"^(\d*)(?:p(\d+))?", tail)
    if not match or not (match[1] or match[2]):
        return None
    return float(f"{match[1] or 0}.{match[2] or 0}")


def function_name(base):
    return base.rsplit("x", 1)[0] if "x" in base else base


def leg_sizes(function):
    """Sizes of the AND/OR groups of an AO/OA/AOI/OAI cell, or an empty list."""
    match = LEG_FAMILY.match(function)
    if match:
        return [int(digit) for digit in match["legs"]]
    if COMPOUND_FAMILY.match(function):
        return [int(digit) for digit in re.findall(r"\d+", function)]
    return []


def is_physical(cell):
    parts = split_name(cell)
    return parts is not None and parts[0].startswith(PHYSICAL_PREFIXES)


def ban_reason(cell):
    """Why a kit cell is off the restricted list, or None where it may be used."""
    parts = split_name(cell)
    if parts is None:
        return None
    base, flavour = parts
    function = function_name(base)

    if base.startswith(PHYSICAL_PREFIXES) or base.startswith(TIE_PREFIXES):
        return None
    if base.startswith("HB"):
        return "hold buffer below x1"

    drive = drive_strength(base)
    if drive is not None and drive < 1.0:
        return f"drive x{drive:g} below x1"

    legs = leg_sizes(function)
    if legs and max(legs) >= 3:
        return f"three-input leg ({function})"

    if flavour == "SLVT" and base.startswith(SEQUENTIAL_PREFIXES):
        return "SLVT flop, latch or clock gate"
    return None
