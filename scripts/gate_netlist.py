#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_netlist.py  Gate netlist reader, scan chains, edits and bench runs
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from spare_cells import read_used_spares

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT     = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)

BUFFER   = re.compile(r"^(BUFx|HB\d+x)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
GATE     = re.compile(r"^ICGx")
OUTPUTS  = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
SPARE    = re.compile(r"(?P<module>\d{3})_(?P<kind>[a-z0-9]+)_(?P<index>\d+)")
SPARE_TIED_PINS = ("CLK", "D", "SI", "SE")
# A flop that a fix put to use takes clock and data, and keeps its scan pins tied off the chains.
USED_TIED_PINS = ("SI", "SE")


def read_settings(path):
    """Variables of a make file of settings, continuation lines joined."""
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line.split("#")[0])
        if match:
            settings[match[1]] = match[2]
    return settings


def spare_flop_plan(settings):
    """Spare prefix and flop kinds of one module, or (None, {}) without spare settings."""
    prefix = settings.get("SPARE_PREFIX")
    if not prefix:
        return None, {}
    words = settings.get("SPARE_FLOPS", "").split()
    if not words or len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
        raise SystemExit("error: SPARE_FLOPS is not pairs of cell and count")
    plan = {}
    for base, count in zip(words[0::2], words[1::2]):
        for index in range(int(count)):
            plan[f"{base.lower()}_{index}"] = base
    return prefix, plan


class Instance:
    def __init__(self, cell, name, pins, span, cell_start):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span
        self.cell_start = cell_start

    @property
    def base(self):
        return self.cell.split("_ASAP7_")[0]


class Netlist:
    def __init__(self, path, spare_prefix=None, used=None):
        self.path = path
        self.spare_prefix = spare_prefix
        self.used = used or {}
        self.text = open(path).read()
        module = re.search(r"^\s*module\s+(\w+)", self.text, re.M)
        if not module:
            raise SystemExit(f"error: {path} holds no module")
        self.top = module.group(1)
        if len(re.findall(r"^\s*module\s", self.text, re.M)) != 1:
            raise SystemExit(f"error: {path} is not a flat netlist of one module")

        self.ports = {}
        for direction, high, low, name in PORT.findall(self.text):
            width = abs(int(high) - int(low)) + 1 if high else 0
            self.ports[name] = (direction, width)

        self.instances = []
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            instance = Instance(cell, name.strip(), pins, match.span(), match.start(1))
            self.instances.append(instance)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUTS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def port_bits(self, name):
        direction, width = self.ports[name]
        return [f"{name}[{bit}]" for bit in range(width)] if width else [name]

    def is_spare(self, instance):
        return bool(self.spare_prefix) and instance.name.startswith(self.spare_prefix)

    # Spare flops are tied off and on no chain, so they are neither shifted nor expected known.
    def scan_flops(self):
        return [instance for instance in self.instances if "SI" in instance.pins and not self.is_spare(instance)]

    def spare_flops(self):
        return [instance for instance in self.instances if "SI" in instance.pins and self.is_spare(instance)]

    def check_used_spares(self):
        """Every used spare of the list in the netlist, a spare of the listed master."""
        problems = []
        by_name = {instance.name: instance for instance in self.instances}
        for name, (master, _role) in self.used.items():
            if name not in by_name:
                problems.append(f"used spare {name} is not in the netlist")
            elif not self.is_spare(by_name[name]):
                problems.append(f"used spare {name} is not a spare cell")
            elif by_name[name].cell != master:
                problems.append(f"used spare {name} listed as {master}, is {by_name[name].cell}")
        return problems

    def check_spare_flops(self, plan):
        """Every module's planned spare flops present, each with CLK, D, SI and SE tied low, or SI and SE
        alone where a fix uses it."""
        problems = self.check_used_spares()
        modules = {}
        for instance in self.instances:
            if self.is_spare(instance):
                match = SPARE.fullmatch(instance.name[len(self.spare_prefix):])
                if match is None:
                    problems.append(f"{instance.name} breaks the spare naming")
                    continue
                modules.setdefault(match["module"], {})[f"{match['kind']}_{match['index']}"] = instance
        flops = {instance.name for instance in self.spare_flops()}
        for module, cells in sorted(modules.items()):
            for kind, base in plan.items():
                if kind not in cells:
                    problems.append(f"spare module {module} has no {self.spare_prefix}{module}_{kind}")
                elif cells[kind].base != base:
                    problems.append(f"{cells[kind].name} is {cells[kind].cell}, {base} planned")
            for kind, instance in cells.items():
                if instance.name in flops and kind not in plan:
                    problems.append(f"{instance.name} is a spare flop outside the plan")
        for flop in self.spare_flops():
            for pin in USED_TIED_PINS if flop.name in self.used else SPARE_TIED_PINS:
                net = flop.pins.get(pin, "")
                driver = self.drivers.get(net)
                if driver is None or not driver[0].base.startswith("TIELO"):
                    problems.append(f"{flop.name}/{pin} on '{net}', not tied low")
        return problems

    # Scan path from a net to the next scan input or scan output, through buffers and inverters
    def scan_successor(self, net, outputs):
        found = []
        inversions = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            if current in outputs:
                found.append(("port", current, inversions[current]))
            for instance, pin in self.loads.get(current, []):
                if pin == "SI":
                    found.append(("flop", instance, inversions[current]))
                elif pin == "A" and (BUFFER.match(instance.base) or INVERTER.match(instance.base)):
                    following = instance.pins.get("Y", "")
                    if following and following not in inversions:
                        inversions[following] = inversions[current] + (1 if INVERTER.match(instance.base) else 0)
                        pending.append(following)
        return found

    # Clock port behind a pin, through buffers, inverters and clock gates
    def clock_root(self, net):
        inversions = 0
        for _ in range(64):
            if net in self.ports:
                return net, inversions
            if net not in self.drivers:
                return None, inversions
            instance, _pin = self.drivers[net]
            if BUFFER.match(instance.base):
                net = instance.pins["A"]
            elif INVERTER.match(instance.base):
                net = instance.pins["A"]
                inversions += 1
            elif GATE.match(instance.base):
                net = instance.pins["CLK"]
            else:
                return None, inversions
        return None, inversions

    def trace_chains(self, inputs="scan_in", outputs="scan_out"):
        out_bits = set(self.port_bits(outputs))
        chains = []
        problems = []
        for index, start in enumerate(self.port_bits(inputs)):
            flops = []
            inversions = 0
            net = start
            seen = set()
            while True:
                found = self.scan_successor(net, out_bits)
                if len(found) != 1:
                    where = f"after {flops[-1].name}" if flops else f"at {start}"
                    what = "nothing" if not found else ", ".join(
                        item[1] if item[0] == "port" else item[1].name for item in found)
                    problems.append(f"chain {index}: the scan path {where} reaches {what}")
                    break
                kind, target, path_inversions = found[0]
                inversions += path_inversions
                if kind == "port":
                    if target != f"{outputs}[{index}]":
                        problems.append(f"chain {index}: ends at {target}")
                    break
                if target.name in seen:
                    problems.append(f"chain {index}: loops at {target.name}")
                    break
                if self.is_spare(target):
                    problems.append(f"chain {index}: holds the spare {target.name}")
                seen.add(target.name)
                flops.append(target)
                inversions += 1
                net = target.pins.get("QN", "")

            roots = set()
            for flop in flops:
                root, clock_inversions = self.clock_root(flop.pins.get("CLK", ""))
                roots.add((root, clock_inversions % 2))
            if len(roots) > 1:
                problems.append(f"chain {index}: flops on several clocks {sorted(map(str, roots))}")
            root = next(iter(roots))[0] if len(roots) == 1 else None
            if flops and root is None:
                problems.append(f"chain {index}: no clock port found for {flops[0].name}")
            chains.append({"index": index, "flops": flops, "invert": inversions % 2, "clock": root})

        on_chains = {flop.name for chain in chains for flop in chain["flops"]}
        stranded = [flop.name for flop in self.scan_flops() if flop.name not in on_chains]
        return chains, stranded, problems


# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

def write_file_list(folder, bench, models, netlist):
    path = os.path.join(folder, "files.f")
    with open(path, "w") as out:
        for name in [bench, *models, netlist]:
            out.write(os.path.abspath(name) + "\n")
    return path


# A pass needs exit 0 and the pass line; an expected failure needs the bench's own failure line.
def run_bench(command, top, files, folder, pass_line, fail_line, expect, show):
    words = [word.format(top=top, files=files) for word in shlex.split(command)]
    log = os.path.join(folder, "sim.log")
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(words, stdout=out, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    lines = open(log, errors="replace").read().splitlines()
    for line in lines:
        if any(line.startswith(prefix) for prefix in show):
            print(line)
    passed = status == 0 and any(line.startswith(pass_line) for line in lines)
    failed = status != 0 and any(fail_line in line for line in lines)
    print(f"simulation  exit {status}  {seconds:.1f} s  {log}")
    if expect == "pass" and passed:
        return 0
    if expect == "fail" and failed:
        print(f"failed as expected: {next(line for line in lines if fail_line in line).strip()}")
        return 0
    if not passed and not failed:
        print("error: the simulation ended without a verdict")
        print("\n".join(lines[-20:]))
    elif expect == "fail":
        print("error: the bad case passed")
    return 1


# ---------------------------------------------------------------------------
# Edits for bad cases
# ---------------------------------------------------------------------------

def set_pin(body, name, pin, net):
    pattern = re.compile(r"(\.%s\s*\()\s*(\\\S+\s|[^()\s]*)\s*(\))" % re.escape(pin))
    if not pattern.search(body):
        raise SystemExit(f"error: {name} has no pin {pin}")
    net = f"{net} " if net.startswith("\\") else net
    return pattern.sub(lambda match: match.group(1) + net + match.group(3), body, count=1)


def declare_wire(text, name):
    return re.sub(r"(^\s*module\s+\w+\s*\(.*?\);)", lambda match: match.group(1) + f"\n wire {name};",
                  text, count=1, flags=re.S)


def apply_edits(netlist, lines):
    changes = []
    notes = []
    connected = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        action, arguments = words[0], words[1:]

        if action == "swap_cell" and len(arguments) == 2:
            old, new = arguments
            match = next((item for item in netlist.instances if item.base == old), None)
            if match is None:
                raise SystemExit(f"error: line {number}: no instance of {old}")
            new_cell = match.cell.replace(old, new, 1)
            changes.append((match.cell_start, match.cell_start + len(match.cell), new_cell))
            notes.append(f"{match.name}: {match.cell} -> {new_cell}")

        elif action == "swap_scan_inputs" and len(arguments) == 3:
            chain, first, second = (int(value) for value in arguments)
            chains, _stranded, problems = netlist.trace_chains()
            if problems:
                raise SystemExit(f"error: line {number}: the chains are already broken: {problems[0]}")
            flops = chains[chain]["flops"]
            one, other = flops[first], flops[second]
            for instance, net in ((one, other.pins["SI"]), (other, one.pins["SI"])):
                start, end = instance.span
                changes.append((start, end, set_pin(netlist.text[start:end], instance.name, "SI", net)))
            notes.append(f"chain {chain}: scan inputs of {one.name} and {other.name} swapped")

        elif action == "disconnect_port" and len(arguments) == 1:
            port = arguments[0]
            loads = netlist.loads.get(port, [])
            if not loads:
                raise SystemExit(f"error: line {number}: nothing reads {port}")
            floating = f"{port}_removed"
            for instance, pin in loads:
                start, end = instance.span
                changes.append((start, end, set_pin(netlist.text[start:end], instance.name, pin, floating)))
            changes.append((None, None, floating))
            notes.append(f"{port}: {len(loads)} pins left floating")

        elif action == "rename_instance" and len(arguments) == 2:
            old, new = arguments
            match = next((item for item in netlist.instances if item.name == old), None)
            if match is None:
                raise SystemExit(f"error: line {number}: no instance {old}")
            start, end = match.span
            body = re.sub(r"^(\s*\S+\s+)" + re.escape(old), lambda found: found.group(1) + new,
                          netlist.text[start:end], count=1)
            changes.append((start, end, body))
            notes.append(f"{old} renamed {new}")

        elif action == "connect_pin" and len(arguments) == 3:
            name, pin, net = arguments
            match = next((item for item in netlist.instances if item.name == name), None)
            if match is None:
                raise SystemExit(f"error: line {number}: no instance {name}")
            # Several pins of one instance are set on one copy of its text
            start, end = match.span
            body = connected.get(start, (start, end, netlist.text[start:end]))[2]
            connected[start] = (start, end, set_pin(body, name, pin, net))
            notes.append(f"{name}/{pin} on {net}")

        elif action == "remove_instance" and len(arguments) == 1:
            match = next((item for item in netlist.instances if item.name == arguments[0]), None)
            if match is None:
                raise SystemExit(f"error: line {number}: no instance {arguments[0]}")
            changes.append((match.span[0], match.span[1], ""))
            notes.append(f"{match.name} removed")

        else:
            raise SystemExit(f"error: line {number}: cannot read '{line.strip()}'")

    changes += connected.values()

    # Later spans first, so that earlier spans stay valid
    text = netlist.text
    wires = [change[2] for change in changes if change[0] is None]
    spans = sorted((change for change in changes if change[0] is not None), key=lambda change: change[0],
                   reverse=True)
    for start, end, replacement in spans:
        text = text[:start] + replacement + text[end:]
    for wire in wires:
        text = declare_wire(text, wire)
    return text, notes


def main():
    parser = argparse.ArgumentParser(description="Reads a flat gate netlist, lists scan chains or applies edits.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", action="store_true", help="list the scan chains")
    parser.add_argument("--config", help="layout settings (make syntax) with the spare prefix and flops")
    parser.add_argument("--used-spares", help="spares that a fix put to use (instance, master, role)")
    parser.add_argument("--edits", help="file of edits for a bad case")
    parser.add_argument("--out", help="edited netlist")
    arguments = parser.parse_args()

    prefix, plan = spare_flop_plan(read_settings(arguments.config)) if arguments.config else (None, {})
    used, problems = read_used_spares(arguments.used_spares) if arguments.used_spares else ({}, [])
    if used and not prefix:
        parser.error("--used-spares needs the spare settings (--config)")
    netlist = Netlist(arguments.netlist, prefix, used)

    if arguments.chains:
        chains, stranded, chain_problems = netlist.trace_chains()
        problems += chain_problems
        if prefix:
            problems += netlist.check_spare_flops(plan)
        for chain in chains:
            flops = chain["flops"]
            print(f"chain {chain['index']}  {chain['clock'] or '-':8s} {len(flops):6d} flops  "
                  f"{'inverting' if chain['invert'] else 'same polarity'}")
        for problem in problems:
            print(f"error: {problem}")
        if stranded:
            print(f"error: {len(stranded)} scan flops on no chain, such as {stranded[0]}")
        return 1 if problems or stranded else 0

    if arguments.edits:
        if not arguments.out:
            parser.error("--edits needs --out")
        text, notes = apply_edits(netlist, open(arguments.edits).readlines())
        with open(arguments.out, "w") as out:
            out.write(f"// Generated by scripts/gate_netlist.py from {arguments.netlist} with {arguments.edits}\n")
            out.write(text)
        for note in notes:
            print(f"edit  {note}")
        return 0

    parser.error("give --chains or --edits")


if __name__ == "__main__":
    sys.exit(main())
