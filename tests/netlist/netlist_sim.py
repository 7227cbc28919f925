#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def cell_models(netlists, work):
    if "FLOW_HOME" not in os.environ:
        sys.exit("FLOW_HOME must point at the flow scripts that hold the ASAP7 platform")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    models = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                    if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    models.append(os.path.join(folder, "empty.v"))
    flavours = set()
    for path in netlists:
        with open(path) as netlist:
            flavours |= set(re.findall(r"_ASAP7_75t_(L|SL|R)\b", netlist.read()))

    # The kit ships RVT models only. The other flavours are the same
    # functions, so renamed copies are written into the work folder.
    copies = []
    for flavour in sorted(flavours - {"R"}):
        copy = os.path.join(work, f"cells_{flavour}.v")
        with open(copy, "w") as target:
            for model in models:
                with open(model) as source:
                    target.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read()))
        copies.append(copy)
    return models + copies


def main():
    parser = argparse.ArgumentParser(description="Runs a testbench on final netlists with the kit's cell models.")
    parser.add_argument("--name", required=True, help="name for the verdict line")
    parser.add_argument("--bench", required=True, help="testbench source")
    parser.add_argument("--top", required=True, help="testbench module")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist, repeated for partitions")
    parser.add_argument("--model", action="append", default=[], help="macro model (default rtl/models/*.v)")
    parser.add_argument("--work", required=True, help="folder for the file list and log")
    parser.add_argument("--simulator", required=True, help="command that is run as: SIMULATOR -f FILELIST --top TOP")
    parser.add_argument("--plusarg", action="append", default=[], help="run-time argument of the testbench (+NAME=VALUE)")
    parser.add_argument("--define", action="append", default=[], help="macro defined for every source, such as SRAM_STUCK_BIT")
    arguments = parser.parse_args()

    for path in arguments.netlist + [arguments.bench]:
        if not os.path.isfile(path):
            print(f"{arguments.name}: {path} is missing")
            print(f"{arguments.name}: FAIL")
            sys.exit(1)
    os.makedirs(arguments.work, exist_ok=True)

    # FILE LIST
    macros = arguments.model or sorted(
        os.path.join(REPOSITORY, "rtl", "models", name) for name in os.listdir(os.path.join(REPOSITORY, "rtl", "models")))
    file_list = os.path.join(arguments.work, f"{arguments.top}.f")
    with open(file_list, "w") as listing:
        for folder in sorted({os.path.dirname(os.path.abspath(path)) for path in [arguments.bench] + macros}):
            listing.write(f"+incdir+{folder}\n")
        for name in arguments.define:
            listing.write(f"+define+{name}\n")
        for path in cell_models(arguments.netlist, arguments.work) + macros + arguments.netlist + [arguments.bench]:
            listing.write(os.path.abspath(path) + "\n")

    # RUN
    # Nothing is annotated, so every netlist run is zero-delay
    print(f"note: {arguments.name} runs zero-delay on the final netlists, with no SDF and no parasitics annotated")
    start = time.time()
    log_path = os.path.join(arguments.work, f"{arguments.top}.log")
    command = arguments.simulator.split() + ["-f", file_list, "--top", arguments.top] + arguments.plusarg
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = result.stdout
        status = result.returncode
    except OSError as problem:
        output = f"{problem}\n"
        status = 1
    with open(log_path, "w") as log:
        log.write("note: zero-delay run, no SDF and no parasitics annotated\n")
        log.write(output)

    # VERDICT
    # Only a summary line with no failures and a clean exit passes.
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("FAIL", "note:", "BIST", "TAP", "watchdog")):
            print(line)
    summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    print(f"{arguments.name}: {time.time() - start:.0f} s, log in {log_path}")
    if not summary:
        print("\n".join(lines[-30:]))
        print(f"{arguments.name}: no result line from the testbench")
        passed, failed = 0, 1
    else:
        passed, failed = (int(word) for word in re.findall(r"\d+", summary[-1]))
        print(summary[-1].strip())
    if status != 0 and failed == 0:
        print(f"{arguments.name}: the simulator exited with {status}")
        failed = 1
    verdict = "PASS" if failed == 0 and passed > 0 else "FAIL"
    print(f"{arguments.name}: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
