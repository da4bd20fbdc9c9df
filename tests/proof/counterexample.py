#!/usr/bin/env python3
# Counterexample check of a proof runner

import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FOUND = "Not proven: the base case found a difference at step"


def main():
    if len(sys.argv) < 2:
        print("usage: counterexample.py RUNNER [OPTION ...]")
        return 1
    runner, options = sys.argv[1], sys.argv[2:]
    print(f"Expecting a counterexample from {' '.join([runner] + options)}", flush=True)

    # Run the proof and echo its progress
    # The runner prints FAILS for a time-out or an undecided induction as
    # well, so only the base case difference counts as a counterexample.
    try:
        process = subprocess.Popen([sys.executable, str(HERE / runner)] + options, text=True,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except OSError as error:
        print(f"{runner}: cannot start ({error})")
        return 1
    lines = []
    for line in process.stdout:
        print("  " + line.rstrip(), flush=True)
        lines.append(line.rstrip())
    code = process.wait()

    # Judge the verdict
    found = [line for line in lines if line.startswith(FOUND)]
    if code == 1 and lines and lines[-1] == "FAILS" and found:
        print(f"{runner}: counterexample found, {found[-1][len('Not proven: '):]}", flush=True)
        return 0
    reason = f"exit code {code}, last line {lines[-1] if lines else 'missing'!r}"
    print(f"{runner}: no counterexample ({reason})", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
