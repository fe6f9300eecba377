#!/usr/bin/env python3
"""Runs one simulation of a check and judges its log."""

import argparse
import json
import re
import subprocess
import sys
import time

FAILURE = re.compile(r"\b(ERROR|FATAL|FAIL|Error|Fatal)\b|\$error|assertion", re.I)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--pass-line", required=True, help="the bench's last word on a pass")
    parser.add_argument("--require", action="append", default=[], help="a line that must appear (regular expression)")
    parser.add_argument("--chains", help="traced chains whose lengths the shift must confirm")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print("FAIL: no simulation command")
        return 1

    required = list(arguments.require)
    if arguments.chains:
        try:
            with open(arguments.chains) as handle:
                chains = json.load(handle)["chains"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL: cannot read the traced chains: {error}")
            return 1
        for chain in chains:
            polarity = "inverted" if chain["inverted"] else "same polarity"
            length = chain["length"]
            required.append(rf"^scan chain {chain['chain']}: length {length}, {polarity}, "
                            rf"first known bit after {length} shifts, (\d+) of \1 bits matched, 0 early, 0 wrong$")

    started = time.monotonic()
    try:
        with open(arguments.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL: the simulation did not end within {arguments.timeout:.0f} s (log {arguments.log})")
        return 1
    except OSError as error:
        print(f"FAIL: cannot run the simulation: {error}")
        return 1
    seconds = time.monotonic() - started

    with open(arguments.log, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    failures = []
    if status != 0:
        failures.append(f"the simulator exited with {status}")
    for line in lines:
        if FAILURE.search(line) and line.strip() != arguments.pass_line:
            failures.append(line.strip())
    printed = [line.strip() for line in lines if line.strip()]
    if arguments.pass_line not in printed:
        failures.append(f"no '{arguments.pass_line}' line")
    for pattern in required:
        if not any(re.search(pattern, line.strip()) for line in lines):
            failures.append(f"no line matching {pattern}")

    for line in lines:
        if line.startswith(("scan chain", "reset:")):
            print(line)
    for text in failures[:20]:
        print(f"FAIL: {text}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    verdict = "FAIL" if failures else "pass"
    print(f"{arguments.pass_line.split()[0].lower()} check: {verdict} in {seconds:.1f} s (log {arguments.log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
