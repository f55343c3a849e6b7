#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cone.py  Changed register cones between two synthesized netlists
# ---------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from gate_netlist import INSTANCE, PORT  # noqa: E402

WIDTH = 4096
MASK  = (1 << WIDTH) - 1

# Lane groups: (leaning to one, random words combined); one word gives a half
ONE_IN = [(False, 1), (False, 1), (False, 1), (False, 1), (False, 2), (True, 2), (False, 3), (True, 3),
          (False, 4), (True, 4), (False, 6), (True, 6), (False, 8), (True, 8), (False, 12), (True, 12)]
BRACE = re.compile(r"[{}]")
PIN   = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name       = name
        self.inputs     = []
        self.outputs    = {}
        self.covers     = {}
        self.sequential = False

    def evaluate(self, values):
        return {pin: function(values) & MASK for pin, function in self.outputs.items()}


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            raise SystemExit(f"error: function '{text}' names {name}, which is no input")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval(f"lambda v: {expression}", {"MASK": MASK})


# Rows of a BLIF cover, one for each product of "(A * !B) + (C)"
def sum_of_products(text, inputs):
    text = text.strip()
    if text in ("0", "1"):
        return [] if text == "0" else [""]
    rows = []
    for term in text.split("+"):
        term = term.strip()
        if term.startswith("(") and term.endswith(")"):
            term = term[1:-1]
        if "(" in term or ")" in term:
            raise SystemExit(f"error: function '{text}' is no sum of products")
        row = ["-"] * len(inputs)
        for literal in term.split("*"):
            literal = literal.strip()
            row[inputs.index(literal.lstrip("!"))] = "0" if literal.startswith("!") else "1"
        rows.append("".join(row))
    return rows


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        for brace in BRACE.finditer(text, start):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        body = text[start:brace.start()]
        cell = Cell(name)
        cell.sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell|memory)\b\s*[(:]",
                                         body))
        functions = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            section = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
            if not direction:
                continue
            head = section.split("timing", 1)[0].split("internal_power", 1)[0]
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
            if direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                functions[pin.group(1)] = function.group(1) if function else None
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            section = body[bus.end():bus.end() + 2000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
            width = re.search(r"bus_type\s*:\s*\"?(\w+)", section)
            bits = int(re.search(rf"type\s*\(\s*\"?{width.group(1)}\"?\s*\)\s*\{{[^}}]*bit_width\s*:\s*(\d+)",
                                 text).group(1))
            for index in range(bits):
                if direction.group(1) == "output":
                    functions[f"{bus.group(1)}[{index}]"] = None
                else:
                    cell.inputs.append(f"{bus.group(1)}[{index}]")
        if None in functions.values():
            cell.sequential = True
        for pin, function in functions.items():
            cell.outputs[pin] = None if cell.sequential else compile_function(function, cell.inputs)
            cell.covers[pin] = None if cell.sequential else sum_of_products(function, cell.inputs)
        cells[name] = cell


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        for direction, high, low, name in PORT.findall(text):
            bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)] \
                if high else [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if master not in cells:
                raise SystemExit(f"error: {path}: cell {master} of {name} is in no Liberty file")
            name = name.strip().lstrip("\\")
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = net.strip().lstrip("\\")
            self.instances[name] = (master, pins)
            for pin in cells[master].outputs:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    # Random words of every net, with each leaf's word taken from its name
    def simulate(self, cells):
        values = {}
        for port in self.inputs:
            values[port] = leaf_word(f"port:{port}")
        pending = {}
        ready = []
        loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            if cell.sequential:
                for pin in cell.outputs:
                    if pin in pins:
                        values[pins[pin]] = leaf_word(f"leaf:{name}/{pin}")
                continue
            inputs = [pins[pin] for pin in cell.inputs if pin in pins]
            pending[name] = len(inputs)
            for net in inputs:
                loads.setdefault(net, []).append(name)
            if not inputs:
                ready.append(name)
        for net in list(values):
            for name in loads.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = self.instances[name]
            cell = cells[master]
            words = {pin: values[pins[pin]] if pin in pins else 0 for pin in cell.inputs}
            for pin, word in cell.evaluate(words).items():
                if pin in pins:
                    net = pins[pin]
                    values[net] = word
                    for load in loads.get(net, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise SystemExit(f"error: {len(stuck)} cells are on a loop or undriven, for example {stuck[0]}")
        return values

    # Word at every input of a register, clock gate or macro, and at every output port
    def roots(self, cells, values):
        words = {}
        for name, (master, pins) in self.instances.items():
            if cells[master].sequential:
                for pin in cells[master].inputs:
                    if pin in pins:
                        words[f"{name}/{pin}"] = values.get(pins[pin], 0)
        for port in self.outputs:
            words[f"port:{port}"] = values.get(port, 0)
        return words

    # Combinational logic between the leaves and the roots as a BLIF model,
    # leaves and roots named by their keys in both netlists
    def write_blif(self, cells, roots, path):
        inside = set()
        for key in roots:
            self.cone(self.root_net(key), cells, inside)
        lines = [".model logic"]
        leaves = []
        for port in self.inputs:
            leaves.append((f"port:{port}", port))
        for name, (master, pins) in self.instances.items():
            if cells[master].sequential:
                leaves.extend((f"leaf:{name}/{pin}", pins[pin]) for pin in cells[master].outputs if pin in pins)
        leaves.sort()
        lines.append(".inputs " + " ".join(blif_name(key) for key, _net in leaves))
        lines.append(".outputs " + " ".join(blif_name(key) for key in roots))
        lines.append(".names n:$zero")
        for key, net in leaves:
            lines.append(f".names {blif_name(key)} n:{blif_name(net)}\n1 1")
        for name in sorted(inside):
            master, pins = self.instances[name]
            cell = cells[master]
            inputs = " ".join("n:" + blif_name(pins[pin]) if pin in pins else "n:$zero" for pin in cell.inputs)
            for pin, rows in cell.covers.items():
                if pin not in pins:
                    continue
                lines.append(f".names {inputs} n:{blif_name(pins[pin])}".replace("  ", " "))
                lines.extend(f"{row} 1" if row else "1" for row in rows)
        for key in roots:
            net = self.root_net(key)
            lines.append(f".names {'n:' + blif_name(net) if net else 'n:$zero'} {blif_name(key)}\n1 1")
        lines.append(".end")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def root_net(self, key):
        if key.startswith("port:"):
            return key[5:]
        instance, pin = key.rsplit("/", 1)
        return self.instances[instance][1].get(pin)

    # Combinational cells behind a net, back to registers, macros and ports
    def cone(self, net, cells, found):
        pending = [net]
        while pending:
            net = pending.pop()
            if net not in self.driver:
                continue
            name, _pin = self.driver[net]
            master, pins = self.instances[name]
            if cells[master].sequential or name in found:
                continue
            found.add(name)
            pending.extend(pins[pin] for pin in cells[master].inputs if pin in pins)


# Random words reach a datapath's rare cases (a small product, a carry that
# runs the whole width) only when all its inputs lean the same way, so each
# group of lanes gives every leaf the same chance of a one.
def blif_name(text):
    return re.sub(r"[^\w.\[\]/$:]", "_", text)


def leaf_word(key):
    lanes = WIDTH // len(ONE_IN)
    stream = hashlib.shake_256(key.encode()).digest(lanes // 8 * 12 * len(ONE_IN))
    word = 0
    for group, (ones, depth) in enumerate(ONE_IN):
        parts = [int.from_bytes(stream[(group * 12 + part) * lanes // 8:(group * 12 + part + 1) * lanes // 8],
                                "little") for part in range(depth)]
        value = parts[0]
        for part in parts[1:]:
            value = value | part if ones else value & part
        word |= value << (group * lanes)
    return word


# ---------------------------------------------------------------------------
# Cone file for the ECO script
# ---------------------------------------------------------------------------

# Each line is one of
#   cell NAME MASTER
#   pin  NAME PIN NET
#   root INSTANCE PIN NET
# where NET is new:NAME, leaf:INSTANCE/PIN or port:NAME.
def write_cone(netlist, cells, changed, cone, prefix, path):
    names = {}
    nets = {}
    for index, name in enumerate(sorted(cone)):
        unit = name.rsplit(".", 1)[0] + "." if "." in name else ""
        names[name] = f"{unit}{prefix}_cell_{index}"

    def reference(net):
        if net in netlist.driver:
            driver, pin = netlist.driver[net]
            if driver not in cone:
                return f"leaf:{driver}/{pin}"
            if net not in nets:
                unit = driver.rsplit(".", 1)[0] + "." if "." in driver else ""
                nets[net] = f"new:{unit}{prefix}_net_{len(nets)}"
            return nets[net]
        if net in netlist.inputs:
            return f"port:{net}"
        raise SystemExit(f"error: net {net} has no driver")

    lines = []
    for name in sorted(cone):
        master, pins = netlist.instances[name]
        lines.append(f"cell {names[name]} {master}")
        for pin in sorted(pins):
            if pin in cells[master].inputs or pin in cells[master].outputs:
                lines.append(f"pin {names[name]} {pin} {reference(pins[pin])}")
    for root in sorted(changed):
        if root.startswith("port:"):
            raise SystemExit(f"error: output {root} changed; the ECO script reconnects register inputs only")
        instance, pin = root.rsplit("/", 1)
        lines.append(f"root {instance} {pin} {reference(netlist.instances[instance][1][pin])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Combinational proof of the listed inputs; returns those that differ
def prove(old, new, cells, roots, work, name, abc):
    if not roots:
        return []
    paths = [os.path.join(work, f"{name}_{side}.blif") for side in ("old", "new")]
    old.write_blif(cells, roots, paths[0])
    new.write_blif(cells, roots, paths[1])
    result = subprocess.run([abc, "-c", f"cec -T 3000 {paths[0]} {paths[1]}"], capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(os.path.join(work, f"{name}_cec.log"), "w") as handle:
        handle.write(text)
    if "Networks are equivalent" in text:
        return []
    failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", text)
    if result.returncode or not failed:
        raise SystemExit(f"error: the proof of {len(roots)} inputs gave no answer (see {name}_cec.log)")
    names = {blif_name(root): root for root in roots}
    return [names[item] for item in failed.group(1).split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--prefix", default="eco", help="start of the new cells' and nets' names")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, for the combinational proofs")
    parser.add_argument("--out", required=True, help="cone file for the ECO script")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)

    old_roots = old.roots(cells, old.simulate(cells))
    new_roots = new.roots(cells, new.simulate(cells))
    if set(old_roots) != set(new_roots):
        only_old = sorted(set(old_roots) - set(new_roots))
        only_new = sorted(set(new_roots) - set(old_roots))
        raise SystemExit(f"error: the netlists' registers differ: {len(only_old)} only in the old one "
                         f"({' '.join(only_old[:5])}), {len(only_new)} only in the new one ({' '.join(only_new[:5])})")
    differing = {root for root in new_roots if new_roots[root] != old_roots[root]}
    if not differing:
        raise SystemExit("error: no register input or output port differs in simulation")

    # Inputs that share logic with a differing one are suspects; the proof
    # then runs on all other inputs at once, and on the suspects alone.
    common = set()
    for root in differing:
        new.cone(new.root_net(root), cells, common)
    suspects = set()
    for root in new_roots:
        if root not in differing:
            cone = set()
            new.cone(new.root_net(root), cells, cone)
            if cone & common:
                suspects.add(root)
    others = sorted(set(new_roots) - differing - suspects)
    work = os.path.dirname(os.path.abspath(arguments.out))
    while True:
        failed = prove(old, new, cells, others, work, "others", arguments.abc)
        if not failed:
            break
        suspects.update(failed)
        others = sorted(set(others) - set(failed))
    proofs = 1
    while suspects:
        failed = prove(old, new, cells, sorted(suspects), work, "suspects", arguments.abc)
        proofs += 1
        if not failed:
            break
        differing.update(failed)
        suspects -= set(failed)
    changed = sorted(differing)

    cone = set()
    for root in changed:
        instance, pin = root.rsplit("/", 1)
        new.cone(new.instances[instance][1][pin], cells, cone)
    old_cone = set()
    for root in changed:
        instance, pin = root.rsplit("/", 1)
        old.cone(old.instances[instance][1][pin], cells, old_cone)

    write_cone(new, cells, changed, cone, arguments.prefix, arguments.out)

    registers = sorted({root.rsplit("/", 1)[0] for root in changed})
    print(f"compared        {len(new_roots)} register, clock gate and macro inputs and output ports, "
          f"{WIDTH} random words")
    print(f"proved          {len(set(new_roots)) - len(changed)} inputs equal in {proofs + 1} proofs")
    print(f"changed inputs  {len(changed)} on {len(registers)} registers")
    for root in changed:
        print(f"  {root}")
    print(f"cone cells      {len(cone)} in the new netlist, {len(old_cone)} in the old one")
    print(f"cone file       {arguments.out}")


if __name__ == "__main__":
    main()
