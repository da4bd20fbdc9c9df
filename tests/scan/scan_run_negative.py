#!/usr/bin/env python3
# Scan run on netlists that must fail

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_run import VERDICT

NAME = "scan_run_negative"
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"{NAME}: FAIL: {message}", flush=True)
    sys.exit(1)


# Turn one nor2b spare into an or2 on the same nets
# Y = B_N and not A becomes X = A or B, so the pin follows scan_mode high instead of being forced low.
def write_or2_copy(netlist, instance, path):
    with open(netlist) as handle:
        text = handle.read()
    matches = list(re.finditer(rf"\bsg13g2_nor2b_1\s+{instance}\s*\((.*?)\)\s*;", text, flags=re.S))
    if len(matches) != 1:
        fail(f"{len(matches)} sg13g2_nor2b_1 instances named {instance} in {netlist}")
    pins = {pin: net.strip() for pin, net in PIN.findall(matches[0].group(1))}
    missing = [pin for pin in ("A", "B_N", "Y") if pin not in pins]
    if missing:
        fail(f"{instance} in {netlist} has no {', '.join(missing)}, so it is not wired in")
    replacement = (f"sg13g2_or2_1 {instance} (.A({pins['A']} ),\n    .B({pins['B_N']} ),\n"
                   f"    .X({pins['Y']} ));")
    with open(path, "w") as handle:
        handle.write(text[:matches[0].start()] + replacement + text[matches[0].end():])
    print(f"{NAME}: {instance} (A {pins['A']}, B_N {pins['B_N']}, Y {pins['Y']}) made an sg13g2_or2_1 "
          f"in {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Expect the scan run to fail on an ECO netlist with one forcing "
                                                 "gate made an or2, and on the unforced base netlist")
    parser.add_argument("netlist", nargs="?", default="build/tau_block_eco/final.v")
    parser.add_argument("--base", default="build/tau_block/final.v")
    parser.add_argument("--tile-netlist", default="build/tau_tile/final.v")
    parser.add_argument("--instance", default="spare_0_a_men")
    parser.add_argument("--work", default="build/scan_run_negative")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.chdir(ROOT)
    for path in (arguments.netlist, arguments.base, arguments.tile_netlist):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)
    or2_copy = os.path.join(arguments.work, "or2.v")
    write_or2_copy(arguments.netlist, arguments.instance, or2_copy)
    macro = re.match(r"spare_(\d+)_", arguments.instance)

    # Run both scan runs side by side
    cases = [("or2 copy", or2_copy, "or2"), ("base", arguments.base, "base")]
    runs = []
    started = time.time()
    for label, netlist, folder in cases:
        log_path = os.path.join(arguments.work, f"{folder}.log")
        command = [sys.executable, "scripts/scan_run.py", netlist, "--tile-netlist", arguments.tile_netlist,
                   "--work", os.path.join(arguments.work, folder), "--timeout", str(arguments.timeout)]
        print(f"{NAME}: {label}: {' '.join(command)} > {log_path}", flush=True)
        log = open(log_path, "w")
        runs.append((label, log_path, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))

    # Report progress while they run
    reported = {}
    while any(run.poll() is None for _, _, _, run in runs):
        time.sleep(30)
        for label, log_path, _, run in runs:
            with open(log_path) as handle:
                progress = [line.strip() for line in handle if line.startswith("scan_run_tb: ")]
            if progress and run.poll() is None and reported.get(label) != progress[-1]:
                reported[label] = progress[-1]
                print(f"{NAME}: {label}: {progress[-1]}", flush=True)

    # Require each run to fail on the macro pins or contents
    # A failure on the pattern, the scan_out bits or the bench itself is no evidence for the check.
    failures = []
    for label, log_path, log, run in runs:
        log.close()
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if re.match(r"scan_run_tb: u_sram\d+: \d+ of \d+ words lost", line) or "scan_run: FAIL" in line:
                print(f"{NAME}: {label}: {line}", flush=True)
        verdicts = [VERDICT.match(line) for line in lines if line.startswith("SCAN RUN ")]
        verdicts = [verdict for verdict in verdicts if verdict]
        if run.returncode == 0:
            failures.append(f"{label}: the scan run passed, see {log_path}")
            continue
        if not verdicts:
            failures.append(f"{label}: the scan run ended without a verdict, see {log_path}")
            continue
        verdict = verdicts[-1]
        print(f"{NAME}: {label}: {verdict.group(0)}", flush=True)
        men_high, lost = int(verdict.group(2)), int(verdict.group(4))
        if verdict.group(1) != "FAIL" or men_high + lost == 0:
            failures.append(f"{label}: no MEN pin high and no word lost, see {log_path}")
        elif int(verdict.group(7)) or int(verdict.group(8)):
            failures.append(f"{label}: the pattern or the scan_out bits are wrong as well, see {log_path}")
        elif label == "or2 copy" and macro and not any(
                re.match(rf"scan_run_tb: u_sram{macro.group(1)}: \w*MEN is 1", line) for line in lines):
            failures.append(f"{label}: no MEN pin of u_sram{macro.group(1)} high, see {log_path}")
        else:
            print(f"{NAME}: {label}: fails as expected, {men_high} MEN pin-edges high, {lost} words lost", flush=True)
    print(f"{NAME}: both runs took {time.time() - started:.0f} s", flush=True)
    if failures:
        fail("; ".join(failures))
    print(f"{NAME}: PASS, the scan run fails on the or2 copy of {arguments.netlist} and on {arguments.base}",
          flush=True)


if __name__ == "__main__":
    main()
