#!/usr/bin/env python3
import glob
import os
import re
import sys

# runs whose latency is held to 10D + 14 across calendar swaps
RUNS = {"test=swap,dwell=1": 1, "test=swap,dwell=10": 10}
LINE = re.compile(r"^latency swap: (\d+) east blocks compared, each 10D \+ 14 cycles after its west row; "
                  r"D = (\d+) at the end, (\d+) cycles$")


def check(path, dwell):
    lines = open(path, errors="replace").read().splitlines()
    found = [LINE.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        return f"{path}: {len(found)} latency lines, expected one"
    blocks, seen_dwell, cycles = (int(value) for value in found[0].groups())
    if seen_dwell != dwell or cycles != 10 * dwell + 14 or blocks == 0:
        return f"{path}: D = {seen_dwell}, {cycles} cycles, {blocks} blocks; expected D = {dwell}, {10 * dwell + 14} cycles"
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        return f"{path}: the run did not pass"
    print(f"latency: {os.path.basename(path)}: {blocks} blocks at {cycles} cycles")
    return None


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("usage: latency_check.py FOLDER...")
    faults = []
    for folder in folders:
        for run, dwell in RUNS.items():
            logs = [path for path in glob.glob(os.path.join(folder, "**", "*.log"), recursive=True)
                    if re.search(re.escape(run) + r"(?![0-9])", os.path.basename(path))]
            if not logs:
                faults.append(f"{folder}: no log of run {run}")
            for path in logs:
                fault = check(path, dwell)
                if fault:
                    faults.append(fault)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("LATENCY PASS")


if __name__ == "__main__":
    main()
