#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_resets.py  Registers with a synchronous reset, read from the RTL
# ---------------------------------------------------------------------------

import argparse
import re
import sys

RESETS = ("reset", "ring_reset")
IDENTIFIER = r"[A-Za-z_]\w*"
MODULE = re.compile(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", re.S)
PARAMETERS = r"#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)"
ALWAYS_FF = re.compile(r"\balways_ff\s*@\s*\([^)]*\)")
ASSIGNED = re.compile(rf"(?:^|[;\s])({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)*(?:\.{IDENTIFIER}\s*)?<=")
TOKEN = re.compile(r"\bbegin\b|\bend\b|;")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statement_end(text, start):
    """End of the statement that begins at start: a begin-end block or one statement up to its semicolon."""
    match = re.match(r"\s*begin\b", text[start:])
    if not match:
        end = text.find(";", start)
        return len(text) if end < 0 else end + 1
    depth = 0
    for token in TOKEN.finditer(text, start):
        if token[0] == "begin":
            depth += 1
        elif token[0] == "end":
            depth -= 1
            if depth == 0:
                return token.end()
    return len(text)


def condition_end(text, start):
    """Index after the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


def is_reset(condition, resets):
    """True where one of the condition's top-level OR terms is a reset, not negated."""
    terms = [term.strip().strip("()").strip() for term in condition.split("||")]
    return any(term in resets for term in terms)


def read_modules(paths, resets=RESETS):
    """Per module: its instances (name, module), every register that an always_ff block assigns,
    and the registers assigned in a reset branch."""
    text = "\n".join(strip_comments(open(path).read()) for path in paths)
    bodies = {match[1]: match[2] for match in MODULE.finditer(text)}
    modules = {}
    for name, body in bodies.items():
        instances = [(match[2], match[1]) for match in re.finditer(
            rf"(?:^|;|\bbegin\b(?:\s*:\s*{IDENTIFIER})?|\bend\b)\s*({IDENTIFIER})\s*(?:{PARAMETERS}\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(",
            body) if match[1] in bodies]
        registers, reset = set(), set()
        for block in ALWAYS_FF.finditer(body):
            start = block.end()
            end = statement_end(body, start)
            code = body[start:end]
            registers |= set(ASSIGNED.findall(code))
            for branch in re.finditer(r"\bif\s*\(", code):
                open_at = branch.end() - 1
                close_at = condition_end(code, open_at)
                if is_reset(code[open_at + 1:close_at - 1], resets):
                    reset |= set(ASSIGNED.findall(code[close_at:statement_end(code, close_at)]))
        modules[name] = {"instances": dict(instances), "registers": registers, "reset": reset}
    return modules


def register_of(modules, top, flop):
    """Module and register of a flattened flop name such as u_array.g_lane[2].u_lane.d_value[3][7]$_DFFE_PP_,
    or None where the name matches no register of the RTL."""
    name = re.sub(r"\$_\w+_$", "", flop.lstrip("\\"))
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    module = top
    remaining = []
    for part in parts:
        base = part.split("[")[0]
        registers = modules[module]["registers"]
        # Generate scopes stand between instances and are neither instances nor registers
        if base in modules[module]["instances"] and not any(name in registers for name in remaining):
            module = modules[module]["instances"][base]
            remaining = []
        else:
            remaining.append(base)
    found = [base for base in remaining if base in modules[module]["registers"]]
    if not found:
        return None
    return module, found[0]


def main():
    parser = argparse.ArgumentParser(description="Lists the registers that the RTL resets, by module.")
    parser.add_argument("rtl", nargs="+")
    parser.add_argument("--resets", nargs="+", default=list(RESETS), help="names of the synchronized resets")
    arguments = parser.parse_args()

    modules = read_modules(arguments.rtl, tuple(arguments.resets))
    for name, module in sorted(modules.items()):
        if module["registers"]:
            print(f"{name:24s} {len(module['reset']):4d} of {len(module['registers']):4d} registers reset: "
                  f"{' '.join(sorted(module['reset']))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
