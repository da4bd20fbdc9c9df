#!/usr/bin/env python3
# Renamed spare flop in the scan shift

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NAME = "renamed_flop_shift"
NEW_NAME = "extra_flop"
SPARE_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(spare_\w+)\s*\(", re.M)


def fail(message):
    print(f"{NAME}: FAIL: {message}", flush=True)
    sys.exit(1)


# Run scan_shift.py on a tile netlist and return its exit code and output
def run_shift(netlist, work, jobs, log_path):
    command = [sys.executable, os.path.join(ROOT, "scripts", "scan_shift.py"), "tau_tile", netlist,
               "--work", work, "--jobs", str(jobs)]
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            fail(f"scan_shift.py took over 900 s on {netlist}, see {log_path}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    print(f"{NAME}: scan_shift.py exited with {result.returncode} after {time.time() - started:.0f} s", flush=True)
    return result.returncode, lines


def one_line(lines, pattern, log_path):
    found = [line for line in lines if re.search(pattern, line)]
    if len(found) != 1:
        fail(f"{len(found)} lines of {log_path} match '{pattern}'")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Expect scan_shift.py to fail on a tile netlist with a spare flop renamed")
    parser.add_argument("netlist", nargs="?", default="build/tau_tile/place.v")
    parser.add_argument("--work", default=f"build/own_checks/{NAME}")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    netlist = os.path.abspath(arguments.netlist)
    work = os.path.abspath(arguments.work)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    os.makedirs(work, exist_ok=True)
    print(f"{NAME}: netlist {netlist}, work folder {work}", flush=True)

    # Rename the first spare flop
    with open(netlist) as handle:
        text = handle.read()
    flops = sorted((match.group(2) for match in SPARE_FLOP.finditer(text)), key=lambda name: [
        int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not flops:
        fail(f"no spare flops in {netlist}")
    if re.search(rf"\b{NEW_NAME}\b", text):
        fail(f"{netlist} already holds {NEW_NAME}")
    old_name = flops[0]
    text, count = re.subn(rf"^(\s*sg13g2_sdf\w+\s+){old_name}(\s*\()", rf"\g<1>{NEW_NAME}\g<2>", text, flags=re.M)
    if count != 1:
        fail(f"{count} instances named {old_name} in {netlist}")
    renamed = os.path.join(work, "renamed.v")
    with open(renamed, "w") as handle:
        handle.write(text)
    print(f"{NAME}: {len(flops)} spare flops, {old_name} renamed {NEW_NAME} in {renamed}", flush=True)

    # Shift through the netlist as built
    print(f"{NAME}: shifting through {netlist}", flush=True)
    log_path = os.path.join(work, "as_built.log")
    status, lines = run_shift(netlist, os.path.join(work, "as_built"), arguments.jobs, log_path)
    summary = [one_line(lines, r"^scan_shift: tau_tile: \d+ of \d+ scan flops on its chains$", log_path),
               one_line(lines, r"^scan_shift: tau_tile: \d+ spare flops apart", log_path),
               one_line(lines, r"^scan_shift: (PASS|FAIL)", log_path)]
    for line in summary:
        print(f"{NAME}: as built: {line}", flush=True)
    if status != 0:
        fail(f"scan_shift.py fails on {netlist}, see {log_path}")
    if not summary[1].startswith(f"scan_shift: tau_tile: {len(flops)} spare flops apart, 0 on its chains, 0 with"):
        fail(f"scan_shift.py passes, but does not count the {len(flops)} spare flops apart, see {log_path}")

    # Shift through the renamed copy
    print(f"{NAME}: shifting through the copy with {old_name} renamed {NEW_NAME}", flush=True)
    log_path = os.path.join(work, "renamed.log")
    status, lines = run_shift(renamed, os.path.join(work, "renamed"), arguments.jobs, log_path)
    summary = [one_line(lines, r"^scan_shift: tau_tile: \d+ of \d+ scan flops on its chains$", log_path),
               one_line(lines, r"^scan_shift: tau_tile: \d+ spare flops apart", log_path),
               one_line(lines, r"^scan_shift: (PASS|FAIL)", log_path)]
    for line in summary:
        print(f"{NAME}: renamed: {line}", flush=True)
    if status == 0:
        fail(f"scan_shift.py passes the copy with {NEW_NAME} off the chains, see {log_path}")
    on_chains, total = map(int, re.search(r"(\d+) of (\d+)", summary[0]).groups())
    if total != on_chains + 1 or summary[2] != "scan_shift: FAIL: the chains do not trace":
        fail(f"scan_shift.py fails, but not on exactly one flop off the chains, see {log_path}")
    if not summary[1].startswith(f"scan_shift: tau_tile: {len(flops) - 1} spare flops apart, 0 on its chains, 0 with"):
        fail(f"the renamed copy does not leave {len(flops) - 1} spare flops off the chains, see {log_path}")

    print(f"{NAME}: PASS: scan_shift.py passes {netlist} and fails on {NEW_NAME} off the chains", flush=True)


if __name__ == "__main__":
    main()
