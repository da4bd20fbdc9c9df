#!/usr/bin/env python3
# Scan run with the SRAM contents kept

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from scan_shift import NetlistError, Q_DELAY_NS, pin_net, read_netlist, trace_module, write_delayed_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
MACROS = 8
ENABLE_PINS = ["A_MEN", "B_MEN", "A_BIST_EN", "B_BIST_EN", "A_BIST_MEN", "B_BIST_MEN"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
VERDICT = re.compile(r"^SCAN RUN (?P<verdict>PASS|FAIL): (?P<men_high>\d+) MEN pin-edges high, "
                     r"(?P<bist_en_changed>\d+) BIST_EN pin-edges changed, (?P<lost>\d+) words lost in scan, "
                     r"(?P<read_wrong>\d+) of (?P<read_words>\d+) words read back wrong, "
                     r"(?P<pattern_wrong>\d+) pattern words wrong, (?P<scan_out_wrong>\d+) scan_out bits wrong, "
                     r"(?P<unknown_writes>\d+) unknown writes, (?P<exit_wrong>\d+) exit writes wrong, "
                     r"(?P<reset_faults>\d+) reset pin faults, (?P<guard_faults>\d+) guard faults "
                     r"\((?P<scan_clocks>\d+) scan clocks, (?P<pin_checks>\d+) pin-edge checks\)$")
FAULTS = ("men_high", "bist_en_changed", "lost", "read_wrong", "pattern_wrong", "scan_out_wrong", "unknown_writes",
          "exit_wrong", "reset_faults", "guard_faults")


def fail(message):
    print(f"scan_run: FAIL: {message}", flush=True)
    sys.exit(1)


# Index the cells that drive each net
def output_drivers(module):
    drivers = {}
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS and len(nets) == 1:
                drivers[module.find(nets[0])] = name.lstrip("\\") + f" ({master})"
    return drivers


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of the top with the SRAMs filled, "
                                                 "and check that the SRAM contents survive")
    parser.add_argument("netlist", nargs="?", default="build/tau_block/final.v")
    parser.add_argument("--tile-netlist", default="build/tau_tile/final.v")
    parser.add_argument("--work", default="build/scan_run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for the simulation")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    netlists = [arguments.netlist, arguments.tile_netlist]
    work = arguments.work
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cell_model = f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    kit_models = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
                  f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                  f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
    bench = "tests/scan/scan_run_tb.sv"
    for path in netlists + kit_models + [cell_model, bench]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Read the netlists and find the macros
    modules = {}
    for path in netlists:
        print(f"scan_run: reading {path}", flush=True)
        try:
            read_netlist(path, modules)
        except NetlistError as error:
            fail(str(error))
    if "tau_block" not in modules:
        fail(f"no module tau_block in {arguments.netlist}")
    if "tau_tile" not in modules:
        fail(f"no module tau_tile in {arguments.tile_netlist}")
    top = modules["tau_block"]
    drivers = output_drivers(top)
    for number in range(MACROS):
        macro = f"\\u_sram{number}.u_macro"
        if macro not in top.instances:
            fail(f"no instance u_sram{number}.u_macro in {arguments.netlist}")
        sources = []
        for pin in ENABLE_PINS:
            net = pin_net(modules, top, macro, pin)
            sources.append(f"{pin} from {drivers.get(net, net)}")
        print(f"scan_run: u_sram{number}.u_macro: {', '.join(sources)}", flush=True)

    # Trace the chains for their lengths
    chains = trace_module(modules, "tau_block", {})
    if sorted(chains) != list(range(CHAINS)):
        fail(f"tau_block has scan ports {sorted(chains)}, expected {CHAINS} chains")
    broken = [f"chain {port}: {chain}" for port, chain in sorted(chains.items()) if isinstance(chain, NetlistError)]
    if broken:
        fail("the chains do not trace: " + "; ".join(broken))
    lengths = [chains[port]["length"] for port in range(CHAINS)]
    print(f"scan_run: chain lengths {', '.join(str(length) for length in lengths)}", flush=True)

    # Copy the cell models with the Q delay
    os.makedirs(work, exist_ok=True)
    delayed_model, count = write_delayed_model(cell_model, work)
    if count == 0:
        fail(f"no flop outputs found in {cell_model}")
    print(f"scan_run: {count} flop and latch outputs delayed by {Q_DELAY_NS} ns in {delayed_model}", flush=True)

    # Build the testbench
    # FUNCTIONAL selects the SRAM model's plain behavioural path, whose array the bench reads.
    binary = os.path.join(work, "scan_run.vvp")
    command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "scan_run_tb", "-o", binary,
               bench] + netlists + kit_models + [delayed_model]
    print("scan_run: " + " ".join(command), flush=True)
    started = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "sorry: ifnone" not in line]
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    for line in messages[:20]:
        print(line, flush=True)
    if compiled.returncode != 0:
        fail("iverilog failed")
    print(f"scan_run: compiled in {time.time() - started:.0f} s", flush=True)

    # Run the simulation
    plusargs = [f"+seed={arguments.seed}"]
    for port in range(CHAINS):
        plusargs.append(f"+length{port}={lengths[port]}")
        plusargs.append(f"+inverted{port}={int(chains[port]['inverted'])}")
    log_path = os.path.join(work, "scan_run.log")
    print(f"scan_run: vvp -n {binary} +seed={arguments.seed} +length0=... > {log_path}", flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        simulation = subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=log, stderr=subprocess.STDOUT)

        # Report progress while it runs
        shown = 0
        while simulation.poll() is None:
            time.sleep(10)
            with open(log_path) as handle:
                lines = handle.read().splitlines()
            for line in lines[shown:]:
                print(f"{line} ({time.time() - started:.0f} s)", flush=True)
            shown = len(lines)
            if time.time() - started > arguments.timeout:
                simulation.kill()
                simulation.wait()
                fail(f"the simulation ran over {arguments.timeout} s, see {log_path}")
    elapsed = time.time() - started

    # Judge the verdict line
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines[shown:]:
        if not line.startswith("SCAN RUN "):
            print(line, flush=True)
    verdicts = [line for line in lines if line.startswith("SCAN RUN ")]
    print(f"scan_run: simulation took {elapsed:.0f} s", flush=True)
    if simulation.returncode != 0:
        fail(f"vvp exited with {simulation.returncode}, see {log_path}")
    if len(verdicts) != 1:
        fail(f"{len(verdicts)} verdict lines in {log_path}")
    print(verdicts[0], flush=True)
    match = VERDICT.match(verdicts[0])
    if match is None:
        fail(f"cannot read the verdict line of {log_path}")
    if match["verdict"] != "PASS" or any(int(match[fault]) for fault in FAULTS):
        fail(f"scan run on {arguments.netlist}")
    print(f"scan_run: PASS {arguments.netlist}, {match['read_words']} words read back, "
          f"{match['pin_checks']} pin-edge checks in {match['scan_clocks']} scan clocks", flush=True)


if __name__ == "__main__":
    main()
