#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

STEPS = ["abstract", "link", "sdc-func", "sdc-shift", "sdc-capture", "sdc-bist", "spef"]


def judge(design, step, output, status):
    lines = output.splitlines()
    begin = next((i for i, line in enumerate(lines) if line == f"check: begin {design} {step}"), None)
    end = next((i for i, line in enumerate(lines) if line == f"check: end {design} {step}"), None)
    failures = [line for line in lines if line.startswith(f"check: {design} {step}: FAIL")]
    if failures:
        return failures[0].split(": FAIL ", 1)[1]
    if begin is None or end is None:
        tail = [line for line in lines if line.strip()][-3:]
        return f"the session stopped before the step ended (exit {status}): " + " | ".join(tail)
    complaints = [line for line in lines[begin:end] if re.match(r"\[(WARNING|ERROR)|Error\b|Warning\b", line)]
    if complaints:
        return f"{len(complaints)} warnings or errors, first: {complaints[0]}"
    if status != 0:
        return f"the session exited with {status}"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views of one level back, one session a step.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True, help="folder for the logs")
    parser.add_argument("--layout", required=True, help="command that is run as: LAYOUT SCRIPT")
    parser.add_argument("--step", action="append", choices=STEPS, help="steps to run (default all)")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check.tcl")
    passed = failed = 0
    for step in arguments.step or STEPS:
        start = time.time()
        environment = dict(os.environ, CHECK_DESIGN=arguments.design, CHECK_STEP=step)
        if step.startswith("sdc-"):
            environment["CHECK_SDC"] = os.environ["CHECK_SDC_PATTERN"].replace("MODE", step[4:])
        log_path = os.path.join(arguments.work, f"{arguments.design}_{step}.log")
        try:
            result = subprocess.run(arguments.layout.split() + [script], env=environment,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            output, status = result.stdout, result.returncode
        except OSError as problem:
            output, status = f"{problem}\n", 1
        with open(log_path, "w") as log:
            log.write(output)
        problem = judge(arguments.design, step, output, status)
        summary = next((line.split(": ", 2)[2] for line in output.splitlines()
                        if line.startswith(f"check: {arguments.design} {step}: ")), "")
        if problem:
            failed += 1
            print(f"{arguments.design} {step}: FAIL, {problem} ({time.time() - start:.0f} s, log in {log_path})")
        else:
            passed += 1
            print(f"{arguments.design} {step}: pass, {summary} ({time.time() - start:.0f} s)")
    print(f"{passed} passed, {failed} failed")
    verdict = "PASS" if failed == 0 and passed > 0 else "FAIL"
    print(f"handoff-check {arguments.design}: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
