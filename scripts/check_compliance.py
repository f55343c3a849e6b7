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

SLVT_LIMIT = 0.25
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
    """Leaf cell counts of the flattened top module."""
    text = strip_comments(open(path, encoding="utf-8", errors="replace").read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        name, body = match[1], match[2]
        header_end = body.find(";")
        if header_end < 0:
            raise SystemExit(f"error: {path}: module {name} has no header")
        instances = collections.Counter()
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
            instances[instance[1]] += 1
        modules[name] = instances
    if not modules:
        raise SystemExit(f"error: {path}: no module found")

    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise SystemExit(f"error: {path}: name the top module (--top), candidates {tops}")
        top = tops[0]
    if top not in modules:
        raise SystemExit(f"error: {path}: no module {top}")

    leaves = collections.Counter()

    def expand(module, factor, trail):
        if module in trail:
            raise SystemExit(f"error: {path}: module {module} instantiates itself")
        for master, count in modules[module].items():
            if master in modules:
                expand(master, factor * count, trail + [module])
            else:
                leaves[master] += factor * count

    expand(top, 1, [])
    return leaves


def read_def(path):
    """Cell counts of the COMPONENTS section."""
    leaves = collections.Counter()
    inside = False
    declared = None
    statement = ""
    with open(path, encoding="utf-8", errors="replace") as reader:
        for line in reader:
            stripped = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    inside, declared = True, int(match[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", statement)
            if match is None:
                raise SystemExit(f"error: {path}: unparsed component {statement[:60]!r}")
            leaves[match[2]] += 1
            statement = ""
    if declared is None:
        raise SystemExit(f"error: {path}: no COMPONENTS section")
    if sum(leaves.values()) != declared:
        raise SystemExit(f"error: {path}: {sum(leaves.values())} components read, {declared} declared")
    return leaves


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def tally(leaves, macros="fakeram*,fakeregfile*"):
    """Flavour counts, banned masters and failures of a set of leaf cell counts."""
    macro_patterns = [re.compile(pattern.replace("*", ".*") + "$") for pattern in macros.split(",")]
    result = {"flavours": collections.Counter(), "banned": {}, "unknown": {}, "physical": 0, "macros": 0}
    for master, count in sorted(leaves.items()):
        if any(pattern.match(master) for pattern in macro_patterns):
            result["macros"] += count
            continue
        if is_physical(master):
            result["physical"] += count
            continue
        parts = split_name(master)
        if parts is None:
            result["unknown"][master] = count
            continue
        result["flavours"][parts[1]] += count
        reason = ban_reason(master)
        if reason:
            result["banned"][master] = (count, reason)

    cells = sum(result["flavours"].values())
    result["cells"] = cells
    result["share"] = result["flavours"]["SLVT"] / cells if cells else 0.0
    result["banned_count"] = sum(count for count, _ in result["banned"].values())

    failures = []
    if cells == 0:
        failures.append("no standard cell found")
    if result["unknown"]:
        unknown = result["unknown"]
        failures.append(f"{sum(unknown.values())} instances of masters outside the kit: {', '.join(sorted(unknown)[:5])}")
    if result["banned_count"]:
        failures.append(f"{result['banned_count']} banned instances")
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
    arguments = parser.parse_args()

    result = tally(read_design(arguments.design, arguments.top), arguments.macros)
    if result["cells"] == 0:
        raise SystemExit(f"error: {arguments.design}: no standard cell found")
    cells = result["cells"]
    flavours = result["flavours"]

    print(f"design            {arguments.design}")
    print(f"standard cells    {cells}  (fill, tap and decap {result['physical']}, macros {result['macros']} not counted)")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavours[flavour]:
            print(f"  {flavour:<15s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / cells:6.2f} %")
    print(f"SLVT share        {100.0 * result['share']:.2f} %  (limit {100.0 * SLVT_LIMIT:.0f} %)")
    print(f"banned instances  {result['banned_count']}")
    for master, (count, reason) in sorted(result["banned"].items()):
        print(f"  {master:<32s} {count:6d}  {reason}")

    for failure in result["failures"]:
        print(f"FAIL: {failure}")
    print("COMPLIANCE " + ("FAIL" if result["failures"] else "PASS"))
    sys.exit(1 if result["failures"] else 0)


if __name__ == "__main__":
    main()
