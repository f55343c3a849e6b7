#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_proofs.py  Mutants proved or refuted by the equivalence checker
# ---------------------------------------------------------------------------

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

# Exit codes of the proof command
EQUIVALENT = 0
DIFFERS = 1
EXPECTED = {"equivalent": EQUIVALENT, "differs": DIFFERS, "holds": EQUIVALENT, "fails": DIFFERS}


PROVERS = ("equivalence", "model", "invariant", "property")


def read_cases(path):
    cases = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 8 or fields[1] not in EXPECTED or fields[2] not in PROVERS:
            raise SystemExit(f"error: {path}:{number}: unparsed line: {line}")
        mutant, expected, prover, unit, clocks, resets, cycles, sources = fields
        sources = [] if sources == "-" else [os.path.join(os.path.dirname(path), name) for name in sources.split(",")]
        properties = [name for name in sources if name.endswith(".property")]
        if properties and prover != "property":
            raise SystemExit(f"error: {path}:{number}: property files belong to a property row: {line}")
        cases.append({"mutant": mutant, "expected": expected, "prover": prover, "unit": unit,
                      "clocks": clocks.split(","), "resets": resets.split(","), "cycles": cycles,
                      "sources": [name for name in sources if name not in properties],
                      "properties": properties})
    if not cases:
        raise SystemExit(f"error: {path} lists no case")
    return cases


def patched_copy(mutant, patch, work):
    """The RTL with one mutant applied, in a copy under work."""
    copy = os.path.join(work, "rtl")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree("rtl", copy)
    result = subprocess.run(["patch", "-p1", "-s", "-d", work, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"error: mutant {mutant}: {patch} does not apply: {result.stdout}{result.stderr}")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="table of mutants, units and expected verdicts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prover", required=True, help="equivalence proof command, given the options below")
    parser.add_argument("--model-check", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                               "mutant_model_check.py"))
    parser.add_argument("--libs", required=True)
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--threads", default="1")
    parser.add_argument("--budget", default="600")
    parser.add_argument("--only", nargs="*", help="mutants to run, default every one of the table")
    parser.add_argument("--check", choices=PROVERS, help="rows of this check alone")
    arguments = parser.parse_args()

    files = [name for name in json.load(open("design.json"))["files"] if not name.startswith("rtl/macros/")]
    cases = read_cases(arguments.cases)
    if arguments.only:
        unknown = set(arguments.only) - {case["mutant"] for case in cases}
        if unknown:
            raise SystemExit(f"error: no case for mutant {' '.join(sorted(unknown))}")
        cases = [case for case in cases if case["mutant"] in arguments.only]
    if arguments.check:
        cases = [case for case in cases if case["prover"] == arguments.check]

    results = []
    for case in cases:
        mutant = case["mutant"]
        patch = os.path.join(os.path.dirname(arguments.cases), f"{mutant}.patch")
        work = os.path.join(arguments.out, f"{mutant}_{case['prover']}")
        if case["properties"]:
            work += "_" + os.path.basename(case["properties"][-1]).replace(".", "_")
        copy = patched_copy(mutant, patch, os.path.join(work, "source"))
        golden = files + case["sources"]
        mutated = [os.path.join(copy, os.path.relpath(name, "rtl")) for name in files] + case["sources"]

        common = ["--out", os.path.join(work, "proof"), "--top", case["unit"], "--golden", " ".join(golden),
                  "--mutant", " ".join(mutated), "--reset-cycles", case["cycles"], "--budget", arguments.budget]
        if case["prover"] == "equivalence":
            command = shlex.split(arguments.prover) + common + [
                "--libs", arguments.libs, "--dont-use", arguments.dont_use, "--threads", arguments.threads]
            for clock in case["clocks"]:
                command += ["--clock", clock]
            for reset in case["resets"]:
                command += ["--reset", reset]
        else:
            if len(case["clocks"]) != 1 or len(case["resets"]) != 1:
                raise SystemExit(f"error: mutant {mutant}: the model check takes one clock and one reset")
            command = [sys.executable, arguments.model_check] + common + [
                "--clock", case["clocks"][0], "--reset", case["resets"][0]]
            if case["prover"] == "invariant":
                # An invariant, or a property with its own monitor and assumptions
                stem = os.path.join(os.path.dirname(arguments.cases), mutant)
                command += ["--invariant", stem + ".invariant" if os.path.isfile(stem + ".invariant")
                            else stem + ".property"]
            if case["prover"] == "property":
                command += ["--property", " ".join(case["properties"]) or
                            os.path.join(os.path.dirname(arguments.cases), f"{mutant}.property")]

        print(f"mutant {mutant}: {case['unit']} by the {case['prover']} check, expected {case['expected']}",
              flush=True)
        start = time.time()
        status = subprocess.run(command).returncode
        seconds = time.time() - start
        passed = status == EXPECTED[case["expected"]]
        results.append((mutant, case["prover"], case["unit"], case["expected"], status, seconds, passed))

    print()
    print(f"{'mutant':8} {'check':12} {'unit':18} {'expected':12} {'exit':>4} {'seconds':>8}  result")
    for mutant, prover, unit, expected, status, seconds, passed in results:
        print(f"{mutant:8} {prover:12} {unit:18} {expected:12} {status:4d} {seconds:8.0f}  {'pass' if passed else 'FAIL'}")
    failed = [f"{result[0]} ({result[1]})" for result in results if not result[6]]
    if failed:
        print(f"FAIL: rows of mutants {', '.join(failed)} did not end as expected")
        return 1
    print(f"PASS: {len(results)} rows ended as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
