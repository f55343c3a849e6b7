#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_compliance.py  Banned cells and SLVT share of a netlist or DEF
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_rules import ban_reason, is_physical, split_name  # noqa: E402
from spare_cells import CONFIG, Spares, def_components  # noqa: E402

SLVT_LIMIT = 0.25
GATE_PREFIX = "ICG"
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "function",
    "endfunction", "task", "endtask", "initial", "always", "generate", "endgenerate", "genvar",
    "integer", "real", "time", "logic", "timescale",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(\[[^\]]*\]\s*)?\(", re.S)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path, top):
    """(master, instance path) of every leaf cell of the flattened top module."""
    text = strip_comments(open(path, encoding="utf-8", errors="replace").read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        name, body = match[1], match[2]
        header_end = body.find(";")
        if header_end < 0:
            raise SystemExit(f"error: {path}: module {name} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = re.match(r"[`\\]?[\w$]+", statement)
            if word is None:
                raise SystemExit(f"error: {path}: unparsed statement in {name}: {statement[:60]!r}")
            if word[0].lstrip("`") in KEYWORDS or statement.startswith("`"):
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                raise SystemExit(f"error: {path}: unparsed statement in {name}: {statement[:60]!r}")
            instances.append((instance[1], instance[2].lstrip("\\")))
        modules[name] = instances
    if not modules:
        raise SystemExit(f"error: {path}: no module found")

    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise SystemExit(f"error: {path}: name the top module (--top), candidates {tops}")
        top = tops[0]
    if top not in modules:
        raise SystemExit(f"error: {path}: no module {top}")

    leaves = []

    def expand(module, prefix, trail):
        if module in trail:
            raise SystemExit(f"error: {path}: module {module} instantiates itself")
        for master, instance in modules[module]:
            if master in modules:
                expand(master, f"{prefix}{instance}.", trail + [module])
            else:
                leaves.append((master, prefix + instance))

    expand(top, "", [])
    return leaves


def read_def(path):
    """(master, instance) of every component."""
    return [(component.master, component.name) for component in def_components(path)]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Fine gates are named u_gate_<group>, the unit gates u_clock_gate
def gate_kind(instance):
    if "u_gate_" in instance:
        return "fine"
    return "unit" if "u_clock_gate" in instance else "other"


def gate_text(result):
    """Clock gates by kind and flavour, for a report line."""
    gates, flavours = result["gates"], result["gate_flavours"]
    return (f"{sum(gates.values())} (fine {gates['fine']}, unit {gates['unit']}, other {gates['other']}; "
            + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())) + ")"
            if gates else "0")


def tally(leaves, spares, macros="fakeram*,fakeregfile*"):
    """Flavour counts, banned masters and failures of (master, instance) pairs, spare cells apart."""
    macro_patterns = [re.compile(pattern.replace("*", ".*") + "$") for pattern in macros.split(",")]
    result = {"flavours": collections.Counter(), "function": collections.Counter(), "spare": collections.Counter(),
              "spare_masters": collections.Counter(), "banned": {}, "unknown": collections.Counter(),
              "physical": 0, "macros": 0, "gates": collections.Counter(), "gate_flavours": collections.Counter()}
    for master, instance in leaves:
        if any(pattern.match(master) for pattern in macro_patterns):
            result["macros"] += 1
            continue
        if is_physical(master):
            result["physical"] += 1
            continue
        parts = split_name(master)
        if parts is None:
            result["unknown"][master] += 1
            continue
        kind = "spare" if spares.is_spare(instance) else "function"
        result["flavours"][parts[1]] += 1
        if parts[0].startswith(GATE_PREFIX):
            result["gates"][gate_kind(instance)] += 1
            result["gate_flavours"][parts[1]] += 1
        result[kind][parts[1]] += 1
        if kind == "spare":
            result["spare_masters"][master] += 1
        reason = ban_reason(master)
        if reason:
            count, _ = result["banned"].get((master, kind), (0, reason))
            result["banned"][(master, kind)] = (count + 1, reason)

    cells = sum(result["flavours"].values())
    result["cells"] = cells
    result["function_cells"] = sum(result["function"].values())
    result["spare_cells"] = sum(result["spare"].values())
    result["share"] = result["flavours"]["SLVT"] / cells if cells else 0.0
    result["function_share"] = (result["function"]["SLVT"] / result["function_cells"]
                                if result["function_cells"] else 0.0)
    result["banned_count"] = sum(count for count, _ in result["banned"].values())
    result["banned_spares"] = sum(count for (_, kind), (count, _) in result["banned"].items() if kind == "spare")

    # The limit is a share of all instances, so the spares count in it.
    failures = []
    if result["function_cells"] == 0:
        failures.append("no standard cell of the function found")
    if result["unknown"]:
        unknown = result["unknown"]
        failures.append(f"{sum(unknown.values())} instances of masters outside the kit: {', '.join(sorted(unknown)[:5])}")
    if result["banned_count"]:
        failures.append(f"{result['banned_count']} banned instances, {result['banned_spares']} of them spare cells")
    if result["share"] > SLVT_LIMIT:
        failures.append(f"SLVT share {100.0 * result['share']:.2f} % over {100.0 * SLVT_LIMIT:.0f} %")
    result["failures"] = failures
    return result


def read_design(path, top=None):
    if not os.path.isfile(path):
        raise SystemExit(f"error: no file {path}")
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path, top)


def main():
    parser = argparse.ArgumentParser(description="Report banned instances and the SLVT share.")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--macros", default="fakeram*,fakeregfile*", help="masters counted as macros")
    parser.add_argument("--config", default=CONFIG, help="layout settings that name the spare prefix")
    arguments = parser.parse_args()

    spares = Spares(arguments.config)
    result = tally(read_design(arguments.design, arguments.top), spares, arguments.macros)
    if result["cells"] == 0:
        raise SystemExit(f"error: {arguments.design}: no standard cell found")
    cells = result["cells"]

    print(f"design            {arguments.design}")
    print(f"standard cells    {cells}  (fill, tap and decap {result['physical']}, macros {result['macros']} not counted)")
    print(f"  function        {result['function_cells']:7d}")
    print(f"  spare           {result['spare_cells']:7d}  (instances named {spares.prefix}*)")
    print(f"{'':17s} {'all':>7s} {'function':>9s} {'spare':>7s}")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if result["flavours"][flavour]:
            print(f"  {flavour:<15s} {result['flavours'][flavour]:7d} {result['function'][flavour]:9d} "
                  f"{result['spare'][flavour]:7d}")
    print(f"SLVT share        {100.0 * result['share']:.2f} % of all standard cells (limit {100.0 * SLVT_LIMIT:.0f} %), "
          f"{100.0 * result['function_share']:.2f} % of the function's cells")
    print(f"clock gates       {gate_text(result)}")
    print(f"banned instances  {result['banned_count']}  ({result['banned_spares']} spare)")
    for (master, kind), (count, reason) in sorted(result["banned"].items()):
        print(f"  {master:<32s} {kind:<8s} {count:6d}  {reason}")

    for failure in result["failures"]:
        print(f"FAIL: {failure}")
    print("COMPLIANCE " + ("FAIL" if result["failures"] else "PASS"))
    sys.exit(1 if result["failures"] else 0)


if __name__ == "__main__":
    main()
