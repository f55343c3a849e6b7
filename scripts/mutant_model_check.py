#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_model_check.py  Mutated unit against its RTL by model checking
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Exit codes, as those of the equivalence proof
EQUIVALENT = 0
DIFFERS = 1
NO_ANSWER = 2

# The kit's clock gate stays a box here and is then taken apart below
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
CLOCK_GATE_BOX = f"""\
(* blackbox *)
module {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);
endmodule
"""


def read_design(files, unit, output):
    """Yosys commands that write one copy of the unit, flat, with plain flip-flops."""
    return [
        "read_verilog clock_gate.v",
        f"read_slang --ignore-assertions --top {unit} {' '.join(files)}",
        f"hierarchy -top {unit}",
        "proc; flatten; memory; opt_clean",
        # Reads past an array end give x; both copies read 0 there
        "setundef -zero",
        "dffunmap",
        "opt_clean",
        f"write_json {output}",
    ]


def clock_enables(source, target, unit):
    """Each flip-flop behind a clock gate takes the gate's enable on the ungated clock.

    The gate's latch holds the enable through the high phase, so in a model of
    whole cycles the gated flip-flop is one with a clock enable.
    """
    design = json.load(open(source))
    module = design["modules"][unit]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    gates = {}
    for name, cell in list(cells.items()):
        if "latch" in cell["type"]:
            raise SystemExit(f"error: {unit}: latch {name} outside a clock gate")
        if cell["type"] != CLOCK_GATE:
            continue
        pins = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + "_enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]}}
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[name]

    moved = 0
    for name, cell in cells.items():
        pins = cell["connections"]
        gated = [pin for pin, bits in pins.items()
                 if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits)]
        if not gated:
            continue
        if cell["type"] != "$dff" or gated != ["CLK"]:
            raise SystemExit(f"error: {unit}: {cell['type']} {name} reads a gated clock on {' '.join(gated)}")
        clock, enable = gates[pins["CLK"][0]]
        cell["type"] = "$dffe"
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        cell["parameters"]["EN_POLARITY"] = 1
        moved += 1

    design["modules"] = {unit: module}
    json.dump(design, open(target, "w"))
    return len(gates), moved


def harness(ports, clock, reset, level, cycles):
    """A wrapper that holds the reset for the first cycles and flags any output difference after them."""
    inputs = [(name, width) for name, width in ports if name not in (f"in_{clock}", f"in_{reset}")]
    lines = [f"module harness (input {clock}, input {reset},"]
    lines += [f"  input [{width - 1}:0] {name}," for name, width in inputs]
    lines += ["  output bad);",
              "  reg [3:0] started = 4'd0;",
              f"  always @(posedge {clock}) if (started != 4'd{cycles}) started <= started + 4'd1;",
              "  wire trigger;",
              f"  wire held = started == 4'd{cycles} ? {reset} : 1'b{level};",
              "  miter proof (" + ", ".join([f".{name}({name})" for name, _ in inputs]
                                          + [f".in_{clock}({clock})", f".in_{reset}(held)", ".trigger(trigger)"]) + ");",
              f"  assign bad = started == 4'd{cycles} && trigger;",
              "endmodule",
              "",
              f"module equal_outputs (input {clock}, input {reset});",
              "  wire bad;",
              f"  harness check (.{clock}({clock}), .{reset}({reset}), .bad(bad));",
              "  always @* assert (!bad);",
              "endmodule"]
    return "\n".join(lines) + "\n"


# Words of a property file that name no signal of the unit
PROPERTY_WORDS = {"reg", "wire", "always", "posedge", "begin", "end", "if", "else", "assume", "assert"}


def read_property(path, checked):
    """Monitor, assumptions and assertion of a property file; an invariant file is one assertion.

    The wrapper gives the monitor the clock and held, the unit's reset as
    held. The assertion is checked once the reset cycles are over.
    """
    text = "\n".join(line.split("//")[0].rstrip() for line in open(path)).strip()
    label = f"property {path}"
    if path.endswith(".invariant"):
        label = f"invariant {' '.join(text.split())}"
        text = f"assert ({' '.join(text.split())});"
    text = re.sub(r"^(\s*)assume\b", r"\1always @* assume", text, flags=re.M)
    text = re.sub(r"^(\s*)assert\b", rf"\1always @* if ({checked}) assert", text, flags=re.M)
    declared = set()
    for names in re.findall(r"\b(?:reg|wire)\b\s*(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;=]", text):
        declared.update(name.strip() for name in names.split(","))
    words = set(re.findall(r"(?<!['\w])([A-Za-z_]\w*)", text))
    return label, text, sorted(words - declared - PROPERTY_WORDS - {"held", "started"})


def invariant_check(arguments, work, reset, level):
    """Proves on the unchanged unit that the mutated expression equals the original in every reachable cycle."""
    checked = f"started == 4'd{arguments.reset_cycles}"
    label, body, signals = read_property(arguments.invariant, checked)
    signals = [name for name in signals if name != arguments.clock]
    files = [os.path.abspath(file) for file in arguments.golden.split()]
    open(os.path.join(work, "golden.ys"), "w").write("\n".join(read_design(files, arguments.top, "golden.json")) + "\n")
    if run(["yosys", "-q", "golden.ys"], work, "golden.log") != 0:
        print(f"error: {arguments.top} was not read, see {work}/golden.log")
        return NO_ANSWER
    gates, moved = clock_enables(os.path.join(work, "golden.json"), os.path.join(work, "golden_enables.json"),
                                 arguments.top)
    print(f"golden: {gates} clock gates, {moved} flip-flops behind them; {label}")

    script = ["read_json golden_enables.json", f"rename {arguments.top} unit",
              "select -module unit " + " ".join(f"w:{name}" for name in signals), "expose", "select -clear",
              "write_rtlil unit.il", "write_json unit.json"]
    open(os.path.join(work, "expose.ys"), "w").write("\n".join(script) + "\n")
    if run(["yosys", "-q", "expose.ys"], work, "expose.log") != 0:
        print(f"error: the signals {' '.join(signals)} were not found, see {work}/expose.log")
        return NO_ANSWER
    module = json.load(open(os.path.join(work, "unit.json")))["modules"]["unit"]
    missing = [name for name in signals if name not in module["ports"]]
    if missing:
        print(f"error: {arguments.top} has no signal {' '.join(missing)}")
        return NO_ANSWER
    inputs = [(name, len(port["bits"])) for name, port in module["ports"].items()
              if port["direction"] == "input" and name not in (arguments.clock, reset)]
    widths = {name: len(module["ports"][name]["bits"]) for name in signals}
    lines = [f"module invariant (input {arguments.clock}, input {reset},"]
    lines += [f"  input [{width - 1}:0] {name}," for name, width in inputs]
    lines[-1] = lines[-1].rstrip(",") + ");"
    lines += [f"  wire [{widths[name] - 1}:0] {name};" for name in signals if (name, widths[name]) not in inputs]
    lines += ["  reg [3:0] started = 4'd0;",
              f"  always @(posedge {arguments.clock}) if (started != 4'd{arguments.reset_cycles}) started <= started + 4'd1;",
              f"  wire held = started == 4'd{arguments.reset_cycles} ? {reset} : 1'b{level};",
              "  unit check (" + ", ".join([f".{name}({name})" for name, _ in inputs]
                                         + [f".{name}({name})" for name in signals if name not in dict(inputs)]
                                         + [f".{arguments.clock}({arguments.clock})", f".{reset}(held)"]) + ");",
              body,
              "endmodule"]
    open(os.path.join(work, "invariant.v"), "w").write("\n".join(lines) + "\n")

    # Registers without a reset power up in any state
    open(os.path.join(work, "invariant.sby"), "w").write(f"""\
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil unit.il
read_verilog -formal invariant.v
hierarchy -top invariant
proc; flatten
setundef -undriven -anyseq

[files]
unit.il
invariant.v
""")
    with open(os.path.join(work, "prove.log"), "w") as output:
        try:
            subprocess.run(["sby", "-f", "invariant.sby"], cwd=work, stdout=output, stderr=subprocess.STDOUT,
                           timeout=arguments.budget)
        except subprocess.TimeoutExpired:
            output.write(f"\nno answer within {arguments.budget} s\n")
    log = open(os.path.join(work, "prove.log")).read()
    if "DONE (PASS" in log:
        return EQUIVALENT
    if "DONE (FAIL" in log:
        return DIFFERS
    return NO_ANSWER


def property_check(arguments, work):
    """Proves the assertions of property files on the unchanged unit under the files' assumptions.

    A file holds modules that instantiate the unit as 'unit', drive its
    reset and inputs, and name inner signals of the flattened unit as
    escaped identifiers (\\u_cavity.tag_busy), which are brought out as ports.
    The first module of the last file is the top.
    """
    properties = arguments.property.split()
    text = "".join(open(name).read() for name in properties)
    top = re.search(r"^module\s+(\w+)", open(properties[-1]).read(), re.MULTILINE)
    if not top:
        print(f"error: {properties[-1]} holds no module")
        return NO_ANSWER
    signals = sorted(set(re.findall(r"\\(\S+)", text)))
    files = [os.path.abspath(file) for file in arguments.golden.split()]
    open(os.path.join(work, "golden.ys"), "w").write("\n".join(read_design(files, arguments.top, "golden.json")) + "\n")
    if run(["yosys", "-q", "golden.ys"], work, "golden.log") != 0:
        print(f"error: {arguments.top} was not read, see {work}/golden.log")
        return NO_ANSWER
    gates, moved = clock_enables(os.path.join(work, "golden.json"), os.path.join(work, "golden_enables.json"),
                                 arguments.top)
    print(f"golden: {gates} clock gates, {moved} flip-flops behind them; property {' '.join(properties)}")

    script = ["read_json golden_enables.json", f"rename {arguments.top} unit"]
    if signals:
        script += ["select -module unit " + " ".join(f"w:{name}" for name in signals), "expose", "select -clear"]
    script += ["write_rtlil unit.il", "write_json unit.json"]
    open(os.path.join(work, "expose.ys"), "w").write("\n".join(script) + "\n")
    if run(["yosys", "-q", "expose.ys"], work, "expose.log") != 0:
        print(f"error: the signals {' '.join(signals)} were not found, see {work}/expose.log")
        return NO_ANSWER
    module = json.load(open(os.path.join(work, "unit.json")))["modules"]["unit"]
    missing = [name for name in signals if name not in module["ports"]]
    if missing:
        print(f"error: {arguments.top} has no signal {' '.join(missing)}")
        return NO_ANSWER
    names = []
    for index, name in enumerate(properties):
        names.append(f"property_{index}.sv")
        shutil.copy(name, os.path.join(work, names[-1]))

    # A trace is looked for first, to a bounded depth, and the property is
    # then proved. Reads past an array end give x in the property files too.
    for mode, engine in (("search", f"mode bmc\ndepth {arguments.search_depth}\n\n[engines]\nabc bmc3"),
                         ("prove", "mode prove\n\n[engines]\nabc pdr")):
        open(os.path.join(work, f"property_{mode}.sby"), "w").write(f"""\
[options]
{engine}

[script]
read_rtlil unit.il
read_verilog -formal -sv {' '.join(names)}
hierarchy -top {top.group(1)}
proc; flatten
setundef -undriven -anyseq
setundef -zero

[files]
unit.il
{chr(10).join(names)}
""")
        with open(os.path.join(work, f"{mode}.log"), "w") as output:
            try:
                subprocess.run(["sby", "-f", f"property_{mode}.sby"], cwd=work, stdout=output,
                               stderr=subprocess.STDOUT, timeout=arguments.budget)
            except subprocess.TimeoutExpired:
                output.write(f"\nno answer within {arguments.budget} s\n")
        log = open(os.path.join(work, f"{mode}.log")).read()
        if "DONE (FAIL" in log:
            return DIFFERS
        if mode == "prove" and "DONE (PASS" in log:
            return EQUIVALENT
        if mode == "search" and "DONE (PASS" not in log:
            return NO_ANSWER
    return NO_ANSWER


def run(command, work, log):
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    open(os.path.join(work, log), "w").write(result.stdout + result.stderr)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--invariant", help="file of an expression over the unit's signals that makes the mutated "
                                            "expression equal to the original; proved on the unchanged unit")
    parser.add_argument("--property", help="files of modules that drive the unit within their assumptions and "
                                            "assert a property, top last; proved on the unchanged unit")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="reset=1")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--depth", type=int, default=8, help="frames of the induction that pairs the registers")
    parser.add_argument("--search-depth", type=int, default=60, help="cycles of the bounded search for a trace "
                                                                         "before a property is proved")
    parser.add_argument("--budget", type=int, default=1200)
    arguments = parser.parse_args()

    reset, level = arguments.reset.split("=")
    os.makedirs(arguments.out, exist_ok=True)
    work = os.path.abspath(arguments.out)
    for stale in ("equal.aig", "reduced.aig", "prove.log", "invariant", "search.log", "property_search",
                  "property_prove"):
        if os.path.isdir(os.path.join(work, stale)):
            shutil.rmtree(os.path.join(work, stale))
        elif os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    open(os.path.join(work, "clock_gate.v"), "w").write(CLOCK_GATE_BOX)
    start = time.time()

    if arguments.property:
        status = property_check(arguments, work)
        verdict = {EQUIVALENT: "proved: every assertion holds in every run within the assumptions",
                   DIFFERS: "refuted: a run within the assumptions breaks an assertion, trace in property_*/engine_0",
                   NO_ANSWER: "no answer"}[status]
        print(f"model check  {arguments.top}  {verdict}  exit {status}  {time.time() - start:.0f} s  {work}/*.log")
        return status

    if arguments.invariant:
        status = invariant_check(arguments, work, reset, level)
        holds = "the mutated expression equals the original" if arguments.invariant.endswith(".invariant") \
            else "the property holds"
        verdict = {EQUIVALENT: f"proved: {holds} in every reachable cycle",
                   DIFFERS: "differs: a reachable cycle breaks the invariant, trace in invariant/engine_0",
                   NO_ANSWER: "no answer"}[status]
        print(f"model check  {arguments.top}  {verdict}  exit {status}  {time.time() - start:.0f} s  {work}/prove.log")
        return status

    # ---------------------------------------------------------------------
    # Two copies, flip-flops with enables in place of the clock gates
    # ---------------------------------------------------------------------

    for name, files in (("golden", arguments.golden), ("mutant", arguments.mutant)):
        files = [os.path.abspath(file) for file in files.split()]
        open(os.path.join(work, f"{name}.ys"), "w").write("\n".join(read_design(files, arguments.top, f"{name}.json")) + "\n")
        if run(["yosys", "-q", f"{name}.ys"], work, f"{name}.log") != 0:
            print(f"error: the {name} copy of {arguments.top} was not read, see {work}/{name}.log")
            return NO_ANSWER
        gates, moved = clock_enables(os.path.join(work, f"{name}.json"), os.path.join(work, f"{name}_enables.json"),
                                     arguments.top)
        print(f"{name}: {gates} clock gates, {moved} flip-flops behind them")

    # ---------------------------------------------------------------------
    # Miter and the property
    # ---------------------------------------------------------------------

    script = [f"read_json golden_enables.json", f"rename {arguments.top} golden",
              f"read_json mutant_enables.json", f"rename {arguments.top} mutant",
              "miter -equiv -flatten -make_outputs golden mutant miter", "hierarchy -top miter",
              "write_rtlil miter.il", "write_json miter.json"]
    open(os.path.join(work, "miter.ys"), "w").write("\n".join(script) + "\n")
    if run(["yosys", "-q", "miter.ys"], work, "miter.log") != 0:
        print(f"error: the miter of {arguments.top} was not built, see {work}/miter.log")
        return NO_ANSWER
    module = json.load(open(os.path.join(work, "miter.json")))["modules"]["miter"]
    ports = [(name, len(port["bits"])) for name, port in module["ports"].items() if port["direction"] == "input"]
    open(os.path.join(work, "harness.v"), "w").write(
        harness(ports, arguments.clock, reset, level, arguments.reset_cycles))

    # Every register starts at 0 in both copies, and the reset is held for the
    # first cycles, so the proof covers every run from that start.
    script = ["read_rtlil miter.il", "read_verilog -formal harness.v", "hierarchy -top equal_outputs",
              "proc; flatten", "setundef -undriven -anyseq", "setundef -init -zero",
              "async2sync", "chformal -assume -early", "opt_clean",
              "formalff -setundef -clk2ff -ff2anyinit -hierarchy", "setundef -undriven -anyseq", "opt -fast",
              "techmap", "opt -fast", "memory_map -formal", "formalff -clk2ff -ff2anyinit", "simplemap",
              "dffunmap", "aigmap", "opt_clean", "write_aiger -I -B -zinit equal.aig"]
    open(os.path.join(work, "aiger.ys"), "w").write("\n".join(script) + "\n")
    if run(["yosys", "-q", "aiger.ys"], work, "aiger.log") != 0:
        print(f"error: the property of {arguments.top} was not written, see {work}/aiger.log")
        return NO_ANSWER

    # ---------------------------------------------------------------------
    # Proof
    # ---------------------------------------------------------------------

    # A trace is looked for first. Then registers of the two copies are
    # paired by induction over several frames, which leaves the whole
    # property a constant where the mutant changes no output; what remains
    # otherwise goes to the property search.
    commands = ["read_aiger equal.aig", "fold", "strash", "bmc3 -F 24 -T 120", "print_stats",
                f"scorr -F {arguments.depth}", "print_stats", "write_aiger reduced.aig", f"pdr -T {arguments.budget}"]
    with open(os.path.join(work, "prove.log"), "w") as output:
        try:
            subprocess.run(["yosys-abc", "-c", "; ".join(commands)], cwd=work, stdout=output,
                           stderr=subprocess.STDOUT, timeout=arguments.budget + 600)
        except subprocess.TimeoutExpired:
            output.write(f"\nno answer within {arguments.budget + 600} s\n")
    log = open(os.path.join(work, "prove.log")).read()
    seconds = time.time() - start

    reduced = open(os.path.join(work, "reduced.aig"), "rb").read().split(b"\n")[:2] \
        if os.path.isfile(os.path.join(work, "reduced.aig")) else []
    if "was asserted in frame" in log:
        status, verdict = DIFFERS, "differs: " + [line for line in log.splitlines() if "was asserted" in line][0].strip()
    elif len(reduced) == 2 and reduced[0].split()[3:5] == [b"0", b"1"] and reduced[1].strip() == b"0":
        status, verdict = EQUIVALENT, "proved: the pairing of registers leaves the difference constant 0"
    elif "Property proved" in log:
        status, verdict = EQUIVALENT, "proved by the property search"
    else:
        status, verdict = NO_ANSWER, "no answer"
    print(f"model check  {arguments.top}  {verdict}  exit {status}  {seconds:.0f} s  {work}/prove.log")
    return status


if __name__ == "__main__":
    # A crash or an error is no answer, never a difference
    try:
        status = main()
    except SystemExit as stop:
        if stop.code is None or isinstance(stop.code, int):
            raise
        print(stop.code)
        status = NO_ANSWER
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        status = NO_ANSWER
    sys.exit(status)
