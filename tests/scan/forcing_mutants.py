#!/usr/bin/env python3
# Forcing mutants of the scan_quiet run

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

NAME = "forcing_mutants"
RUN = "test=scan_quiet"
RUN_SECONDS = 300

# Name, file, text, replacement (every occurrence is replaced)
MUTANTS = [
    ("bare_a_men", "tau_sram.sv", ".A_MEN       (write_enable && rst_n && !scan_mode)",
     ".A_MEN       (write_enable && rst_n)"),
    ("or_forcing", "tau_sram.sv", "&& !scan_mode)", "|| scan_mode)"),
]


def fail(message):
    print(f"{NAME}: FAIL: {message}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# Split a sign-off command file into its folder and its command
def command_of(path):
    words = shlex.split(read(path).strip())
    if len(words) < 4 or words[0] != "cd" or words[2] != "&&":
        fail(f"{path} is not 'cd FOLDER && COMMAND'")
    return words[1], words[3:]


# Judge a bench run as sign-off does: the last line is BENCH PASS, with no failure before it
def passed(lines):
    printed = [line for line in lines if line.strip() and not line.startswith("SIGNOFF ") and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    return bool(printed) and printed[-1].strip() == "BENCH PASS" and not failures


def run_logged(command, folder, log_path, seconds):
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Expect the scan_quiet run to fail on each forcing mutant")
    parser.add_argument("--bench", default="build/ci/block_bench/bench",
                        help="bench folder of a sign-off run of signoff/tau_block.toml")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default=f"build/ci/{NAME}")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--mutant", nargs=4, action="append", metavar=("NAME", "FILE", "TEXT", "REPLACEMENT"),
                        help="a mutant in place of the built-in ones (repeatable)")
    arguments = parser.parse_args()
    bench = os.path.abspath(arguments.bench)
    rtl = os.path.realpath(arguments.rtl)
    work = os.path.abspath(arguments.work)
    mutants = [tuple(mutant) for mutant in arguments.mutant] if arguments.mutant else MUTANTS
    print(f"{NAME}: bench {bench}, RTL {rtl}, {len(mutants)} mutants", flush=True)

    # Take the sign-off bench's command lines
    build_folder, build = command_of(os.path.join(bench, "build.log.cmd"))
    compile_folder, compile_command = command_of(os.path.join(bench, "compile.log.cmd"))
    run_folder, run = command_of(os.path.join(bench, f"run.{RUN}.log.cmd"))
    if build[0] != "verilator" or "--Mdir" not in build:
        fail("the build command is not a Verilator build with --Mdir")
    if compile_command[:2] != ["make", "-s"] or "-C" not in compile_command:
        fail("the compile command is not 'make -s -C FOLDER'")
    program = next((word for word in run if word.endswith("/bench")), None)
    if program is None:
        fail(f"no bench program in {bench}/run.{RUN}.log.cmd")

    # Require the run to pass on the unchanged RTL
    if not passed(read(os.path.join(bench, f"run.{RUN}.log")).splitlines()):
        fail(f"{RUN} does not pass on the RTL, see {bench}/run.{RUN}.log")
    print(f"{NAME}: {RUN} passed on the RTL in the sign-off run", flush=True)

    caught = []
    for name, file_name, text, replacement in mutants:
        started = time.time()
        folder = os.path.join(work, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)

        # Copy the RTL and apply the mutant
        mutant_rtl = os.path.join(folder, "rtl")
        shutil.copytree(rtl, mutant_rtl)
        target = os.path.join(mutant_rtl, file_name)
        source = read(target)
        count = source.count(text)
        if count == 0:
            fail(f"{name}: '{text}' is not in {file_name}")
        with open(target, "w") as handle:
            handle.write(source.replace(text, replacement))
        print(f"{NAME}: {name}: '{text}' -> '{replacement}' at {count} places of {file_name}", flush=True)

        # Build the bench with the sign-off's options on the mutant's copy
        # Every RTL file and include folder under the RTL folder is taken from the mutant's copy instead.
        objects = os.path.join(folder, "obj")
        command = []
        moved = 0
        for word in build:
            prefix = "-I" if word.startswith("-I") else ""
            path = os.path.realpath(word[len(prefix):]) if word[len(prefix):].startswith("/") else ""
            if path == rtl or path.startswith(rtl + os.sep):
                word = prefix + mutant_rtl + path[len(rtl):]
                moved += 1
            command.append(word)
        if moved < 2:
            fail(f"{name}: the build command names {moved} files of {rtl}")
        command[command.index("--Mdir") + 1] = objects
        if run_logged(command, build_folder, os.path.join(folder, "build.log"), 900) != 0:
            fail(f"{name}: Verilator failed, see {folder}/build.log")
        command = list(compile_command)
        command[command.index("-C") + 1] = objects
        if "-j" in command:
            command[command.index("-j") + 1] = str(arguments.jobs)
        if run_logged(command, compile_folder, os.path.join(folder, "compile.log"), 900) != 0:
            fail(f"{name}: the C++ build failed, see {folder}/compile.log")

        # Run the case as sign-off does, then with the assertions off
        # The second run shows that the checks at the ports catch the mutant by themselves, as they
        # must in sign-off's mutants and netlist runs, which have no assertions.
        verdicts = []
        for label, extra in (("as in sign-off", []), ("without assertions", ["+verilator+noassert"])):
            command = [os.path.join(objects, "bench") if word == program else word for word in run] + extra
            log_path = os.path.join(folder, f"run.{RUN}{extra[0] if extra else ''}.log")
            code = run_logged(command, run_folder, log_path, RUN_SECONDS)
            if code is None:
                fail(f"{name}: {RUN} took over {RUN_SECONDS} s, see {log_path}")
            lines = read(log_path).splitlines()
            reasons = [line.strip() for line in lines if line.startswith("ERROR cycle") or "%Error" in line]
            if passed(lines):
                print(f"{NAME}: {name}: {RUN} passed {label}", flush=True)
                verdicts.append(False)
                continue
            if not reasons:
                fail(f"{name}: {RUN} stopped with exit code {code} and no error message, see {log_path}")
            print(f"{NAME}: {name}: {RUN} failed {label}: {reasons[0]}", flush=True)
            for reason in reasons[1:3]:
                print(f"{NAME}: {name}:   {reason}", flush=True)
            verdicts.append(True)
        seconds = time.time() - started
        if all(verdicts):
            print(f"{NAME}: {name}: caught both ways ({seconds:.0f} s)", flush=True)
            caught.append(name)
        else:
            print(f"{NAME}: {name}: survived ({seconds:.0f} s)", flush=True)

    survivors = [mutant[0] for mutant in mutants if mutant[0] not in caught]
    if survivors:
        fail(f"{len(survivors)} of {len(mutants)} mutants survived: {', '.join(survivors)}")
    print(f"{NAME}: PASS, {RUN} failed on all {len(mutants)} mutants", flush=True)


if __name__ == "__main__":
    main()
