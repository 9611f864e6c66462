#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state.py
# Four-state reset simulation of the RTL and the netlists
# -----------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cell_models  # noqa: E402
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/four_state_tb.v"
SRAM_MODEL = ROOT / "macros/fakeregfile_128x64.v"
RUNS = ("rtl_slice", "rtl_top", "gate_slice", "gate_top")

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def hold_flop(text, pattern, folder, label):
    # The flop's D is fed from its own output through an inverter in a copy,
    # so neither its reset nor its data reaches it and from X it stays X
    module = next(iter(netlist.read(text).values()))
    victim = next((instance for instance in module.instances
                   if re.search(pattern, instance.name) and instance.cell.startswith("DFFHQN")), None)
    if victim is None:
        raise SystemExit(f"no flip-flop matches {pattern}")
    output = victim.pins["QN"][0]
    output = output + " " if output.startswith("\\") else output
    start, end = victim.span
    statement, count = re.subn(r"\.D\s*\((?:[^()]|\([^()]*\))*\)", ".D(fault_hold_d)", text[start:end])
    if count != 1:
        raise SystemExit(f"cannot cut D of {victim.name}")
    inverter = f"\n  INVx1_ASAP7_75t_R fault_hold (.A({output}), .Y(fault_hold_d));"
    copy = folder / f"{label}_fault.v"
    copy.write_text(text[:start] + "wire fault_hold_d;\n  " + statement + inverter + text[end:])
    print(f"fault: {victim.name} in the {label} netlist holds its power-up value")
    return copy


def simulate(folder, name, bench, sources, users_per_slice):
    image = folder / f"{name}.vvp"
    log = folder / f"{name}.log"
    started = time.time()
    with open(log, "w") as file:
        built = subprocess.run(["iverilog", "-g2012", f"-DFLM_USERS_PER_SLICE={users_per_slice}", "-o", str(image),
                                "-s", bench, str(TESTBENCH), *map(str, sources)],
                               stdout=file, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        check(f"{name} built", False, f"see {log}")
        return
    with open(log, "a") as file:
        ran = subprocess.run(["vvp", "-n", str(image)], stdout=file, stderr=subprocess.STDOUT)
    text = log.read_text()
    checks = re.findall(r"^CHECK (\S+) (\d+) samples (\d+) failures$", text, re.M)
    if ran.returncode != 0 or "\nDONE" not in text or not checks:
        check(f"{name} ran", False, f"see {log}")
        return
    for check_name, samples, failures in checks:
        samples, failures = int(samples), int(failures)
        first = re.search(rf"^first failure of {check_name} at (\d+) ps: (\S+)$", text, re.M)
        if samples == 0:
            check(f"{name} {check_name}", False, "never sampled")
        elif failures:
            check(f"{name} {check_name}", False,
                  f"{failures} of {samples} samples, first at {first.group(1)} ps: {first.group(2)}")
        else:
            check(f"{name} {check_name}", True, f"{samples} samples")
    print(f"{name}: {time.time() - started:.1f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--runs", default=",".join(RUNS), help=f"some of {', '.join(RUNS)}")
    parser.add_argument("--slice-netlist", default="build/flm_slice/synth.v")
    parser.add_argument("--top-netlist", default="build/jishui_flm/synth.v")
    parser.add_argument("--users-per-slice", type=int, default=2, choices=(2, 3),
                        help="size of the netlists: 2 (eight users) or 3 (twelve)")
    parser.add_argument("--fault", help="LEVEL:PATTERN, a flip-flop of the slice or top netlist that keeps "
                                        "its power-up value, in a copy")
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    runs = arguments.runs.split(",")
    unknown = set(runs) - set(RUNS)
    if unknown:
        raise SystemExit(f"unknown runs {sorted(unknown)}")

    rtl = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    models = [cell_models.ICG_MODEL, SRAM_MODEL]
    netlists = {"slice": Path(arguments.slice_netlist), "top": Path(arguments.top_netlist)}

    gate_runs = [run for run in runs if run.startswith("gate")]
    if gate_runs:
        models.insert(0, cell_models.build(folder.parent / "cells"))
        needed = {"slice"} | ({"top"} if "gate_top" in runs else set())
        missing = [str(netlists[level]) for level in needed if not netlists[level].exists()]
        if missing:
            for run in gate_runs:
                check(f"{run} ran", False, f"netlist missing: {', '.join(missing)}")
            gate_runs = []
            runs = [run for run in runs if not run.startswith("gate")]
        elif arguments.fault:
            level, pattern = arguments.fault.split(":", 1)
            netlists[level] = hold_flop(netlists[level].read_text(), pattern, folder, level)

    if "rtl_slice" in runs:
        simulate(folder, "rtl_slice", "four_state_slice_tb", rtl + models, arguments.users_per_slice)
    if "rtl_top" in runs:
        simulate(folder, "rtl_top", "four_state_top_tb", rtl + models, arguments.users_per_slice)
    if "gate_slice" in runs:
        simulate(folder, "gate_slice", "four_state_slice_tb", [netlists["slice"]] + models, arguments.users_per_slice)
    if "gate_top" in runs:
        simulate(folder, "gate_top", "four_state_top_tb", [netlists["top"], netlists["slice"]] + models, arguments.users_per_slice)

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
