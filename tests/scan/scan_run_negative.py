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
from scan_run import FAULTS, MACROS, VERDICT
from scan_shift import NetlistError, read_netlist

NAME = "scan_run_negative"
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdfbb|dl[hl]|s?lgcp|sighold)")
PIN_TEXT = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PIN_FAULTS = re.compile(r"^scan_run_tb: u_sram(\d+) in scan: A_MEN (\d+), B_MEN (\d+), A_BIST_MEN (\d+), "
                        r"B_BIST_MEN (\d+) pin-edges high, A_BIST_EN (\d+), B_BIST_EN (\d+) pin-edges changed$")
PIN_ORDER = ["A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN", "A_BIST_EN", "B_BIST_EN"]
LOST = re.compile(r"^scan_run_tb: u_sram(\d+): (\d+) of \d+ words lost in scan$")


def fail(message):
    print(f"{NAME}: FAIL: {message}", flush=True)
    sys.exit(1)


# Read the output pins of every cell from the kit's Verilog models
def cell_outputs(cell_model):
    with open(cell_model) as handle:
        text = handle.read()
    outputs = {}
    for name, body in re.findall(r"^module\s+(\w+)\b(.*?)^endmodule", text, flags=re.M | re.S):
        outputs[name] = {pin.strip() for declared in re.findall(r"^\s*output\s+([^;]+);", body, flags=re.M)
                         for pin in declared.split(",")}
    if not outputs:
        fail(f"no cell models in {cell_model}")
    return outputs


# Copy of the top netlist with one macro pin driven as if scan_mode were low
# The cells between the pin and scan_mode are copied, with scan_mode tied low in the copies, and the
# pin alone moves to the copy. Functional mode is then unchanged and only the pin's forcing is gone.
class Unforced:
    def __init__(self, path, outputs):
        self.path = path
        self.outputs = outputs
        with open(path) as handle:
            self.text = handle.read()
        modules = {}
        try:
            read_netlist(path, modules)
        except NetlistError as error:
            fail(str(error))
        if "tau_block" not in modules:
            fail(f"no module tau_block in {path}")
        self.top = modules["tau_block"]
        if "scan_mode" not in self.top.direction:
            fail(f"tau_block has no port scan_mode in {path}")
        self.scan_mode = self.top.find("scan_mode")
        self.drivers = {}
        for name, (master, pins) in self.top.instances.items():
            for pin in self.outputs.get(master, ()):
                for net in pins.get(pin, []):
                    self.drivers[self.top.find(net)] = name
        start = re.search(r"^module\s+tau_block\b", self.text, flags=re.M)
        end = re.compile(r"^endmodule\b", flags=re.M).search(self.text, start.end())
        self.span = (start.start(), end.start())
        self.header = self.text.index(";", start.end()) + 1
        self.depends_on = {}
        self.copies = {}
        self.added = []
        self.count = 0

    def combinational(self, master):
        return bool(self.outputs.get(master)) and not SEQUENTIAL.match(master)

    def inputs(self, instance):
        master, pins = self.top.instances[instance]
        return {pin: nets for pin, nets in pins.items() if pin not in self.outputs[master]}

    # Tell whether scan_mode reaches a net through logic alone
    def depends(self, net):
        if net == self.scan_mode:
            return True
        if net not in self.depends_on:
            self.depends_on[net] = False
            driver = self.drivers.get(net)
            if driver is not None and self.combinational(self.top.instances[driver][0]):
                self.depends_on[net] = any(self.depends(self.top.find(bit))
                                           for nets in self.inputs(driver).values() for bit in nets)
        return self.depends_on[net]

    def instance_text(self, instance):
        master = self.top.instances[instance][0]
        pattern = re.compile(rf"(?<![\w$\\]){re.escape(master)}\s+{re.escape(instance)}\s*\((.*?)\)\s*;", flags=re.S)
        matches = list(pattern.finditer(self.text, *self.span))
        if len(matches) != 1:
            fail(f"{len(matches)} instances {instance} of {master} in {self.path}")
        return matches[0]

    # Return the net that carries a copy of the net with scan_mode low
    def copy(self, net):
        if net == self.scan_mode:
            return "1'b0"
        if not self.depends(net):
            return None
        if net not in self.copies:
            index = self.count
            self.count += 1
            self.copies[net] = f"doctored_net_{index}"
            instance = self.drivers[net]
            master, pins = self.top.instances[instance]
            connections = []
            for pin, text in PIN_TEXT.findall(self.instance_text(instance).group(1)):
                if pin in self.outputs[master]:
                    text = self.copies[net] if self.top.find(pins[pin][0]) == net else ""
                elif len(pins.get(pin, [])) == 1:
                    text = self.copy(self.top.find(pins[pin][0])) or text

                # End an escaped name with a space, which the pattern took off
                connections.append(f".{pin}({text} )" if re.search(r"\\\S+$", text) else f".{pin}({text})")
            self.added.append((self.copies[net], f"{master} doctored_cell_{index} ({', '.join(connections)});",
                               instance, master))
        return self.copies[net]

    def write(self, macro, pin, path):
        instance = f"\\u_sram{macro}.u_macro"
        if instance not in self.top.instances:
            fail(f"no instance u_sram{macro}.u_macro in {self.path}")
        nets = self.top.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            fail(f"u_sram{macro}.u_macro has no single net on {pin} in {self.path}")
        net = self.top.find(nets[0])
        if not self.depends(net):
            fail(f"u_sram{macro}.u_macro {pin} does not depend on scan_mode in {self.path}, so it is not forced")
        self.added = []
        self.copies = {}
        self.count = 0
        copied = self.copy(net)

        # Move the pin to the copy
        # The new wires follow the module header, because a net must be declared before its first use.
        match = self.instance_text(instance)
        body, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}({copied})", match.group(1))
        if count != 1:
            fail(f"{count} connections of {pin} on u_sram{macro}.u_macro in {self.path}")
        end = self.span[1]
        wires = "\n" + "".join(f"  wire {new_net};\n" for new_net, _, _, _ in self.added)
        instances = "".join(f"  {line}\n" for _, line, _, _ in self.added)
        text = (self.text[:self.header] + wires + self.text[self.header:match.start(1)] + body
                + self.text[match.end(1):end] + instances + self.text[end:])
        with open(path, "w") as handle:
            handle.write(text)

        # Check the copy: the pin no longer depends on scan_mode
        check = Unforced(path, self.outputs)
        moved = check.top.find(check.top.instances[instance][1][pin][0])
        if check.depends(moved):
            fail(f"u_sram{macro}.u_macro {pin} still depends on scan_mode in {path}")
        cells = ", ".join(f"{original} ({master})" for _, _, original, master in self.added)
        print(f"{NAME}: u_sram{macro}.u_macro {pin} moved to {copied}, a copy of {len(self.added)} cells with scan_mode "
              f"low: {cells}", flush=True)


# Judge one doctored run against the faults that its pin must cause
# The testbench's own log is read, since scan_run.py adds the run time to the lines that it passes on.
def judge(label, macro, pin, log_path, simulation_log, code):
    if code == 0:
        return f"{label}: the scan run passed, see {log_path}"
    if not os.path.isfile(simulation_log):
        return f"{label}: the scan run wrote no simulation log, see {log_path}"
    with open(simulation_log) as handle:
        lines = handle.read().splitlines()
    verdicts = [VERDICT.match(line) for line in lines if line.startswith("SCAN RUN ")]
    verdicts = [verdict for verdict in verdicts if verdict]
    if not verdicts:
        return f"{label}: the scan run ended without a verdict, see {simulation_log}"
    verdict = verdicts[-1]
    print(f"{NAME}: {label}: {verdict.group(0)}", flush=True)
    if verdict["verdict"] != "FAIL":
        return f"{label}: the verdict is {verdict['verdict']} but the run failed, see {simulation_log}"

    # Collect the pins and macros at fault
    pins_at_fault = set()
    for line in lines:
        match = PIN_FAULTS.match(line)
        if match:
            print(f"{NAME}: {label}: {line[len('scan_run_tb: '):]}", flush=True)
            pins_at_fault.update((int(match.group(1)), name) for name, count in zip(PIN_ORDER, match.groups()[1:])
                                 if int(count))
    lost_in = {int(match.group(1)) for match in map(LOST.match, lines) if match}
    if pins_at_fault != {(macro, pin)}:
        found = ", ".join(f"u_sram{m} {p}" for m, p in sorted(pins_at_fault)) or "none"
        return f"{label}: pins at fault in scan: {found}, expected u_sram{macro} {pin} alone, see {simulation_log}"

    # Require the faults of the pin and no other
    allowed = {"men_high", "lost", "read_wrong"} if pin.endswith("MEN") else {"bist_en_changed"}
    needed = {"men_high", "lost"} if pin.endswith("MEN") else {"bist_en_changed"}
    missing = [fault for fault in sorted(needed) if not int(verdict[fault])]
    others = [fault for fault in FAULTS if fault not in allowed and int(verdict[fault])]
    if missing:
        return f"{label}: no {', '.join(missing)}, see {simulation_log}"
    if others:
        return f"{label}: {', '.join(others)} as well, so the run fails for another reason, see {simulation_log}"
    if lost_in - {macro}:
        return f"{label}: words lost in u_sram{', u_sram'.join(map(str, sorted(lost_in)))}, see {simulation_log}"
    if int(verdict["read_words"]) != MACROS * 512:
        return f"{label}: {verdict['read_words']} words read back, see {simulation_log}"
    print(f"{NAME}: {label}: fails as expected, {verdict['men_high']} MEN pin-edges high, "
          f"{verdict['bist_en_changed']} BIST_EN pin-edges changed, {verdict['lost']} words lost", flush=True)
    return None


def main():
    parser = argparse.ArgumentParser(description="Expect the scan run to fail on copies of the top netlist with one "
                                                 "macro pin no longer forced in scan")
    parser.add_argument("netlist", nargs="?", default="build/tau_block/final.v")
    parser.add_argument("--tile-netlist", default="build/tau_tile/final.v")
    parser.add_argument("--men-macro", type=int, default=0, help="macro whose A_MEN is left unforced")
    parser.add_argument("--bist-macro", type=int, default=7, help="macro whose B_BIST_EN is left unforced")
    parser.add_argument("--work", default="build/scan_run_negative")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.chdir(ROOT)
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cell_model = f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for path in (arguments.netlist, arguments.tile_netlist, cell_model):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    for macro in (arguments.men_macro, arguments.bist_macro):
        if not 0 <= macro < MACROS:
            fail(f"no macro u_sram{macro}")
    os.makedirs(arguments.work, exist_ok=True)

    # Write the doctored copies
    print(f"{NAME}: reading {arguments.netlist}", flush=True)
    netlist = Unforced(arguments.netlist, cell_outputs(cell_model))
    cases = [("A_MEN copy", arguments.men_macro, "A_MEN", "a_men"),
             ("B_BIST_EN copy", arguments.bist_macro, "B_BIST_EN", "b_bist_en")]
    for _, macro, pin, folder in cases:
        netlist.write(macro, pin, os.path.join(arguments.work, f"{folder}.v"))

    # Run the scan runs side by side
    runs = []
    started = time.time()
    for label, macro, pin, folder in cases:
        log_path = os.path.join(arguments.work, f"{folder}.log")
        command = [sys.executable, "scripts/scan_run.py", os.path.join(arguments.work, f"{folder}.v"),
                   "--tile-netlist", arguments.tile_netlist, "--work", os.path.join(arguments.work, folder),
                   "--timeout", str(arguments.timeout)]
        print(f"{NAME}: {label}: {' '.join(command)} > {log_path}", flush=True)
        log = open(log_path, "w")
        runs.append((label, macro, pin, folder, log_path, log,
                     subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))

    # Report progress while they run
    reported = {}
    while any(run.poll() is None for *_, run in runs):
        time.sleep(30)
        for label, _, _, _, log_path, _, run in runs:
            with open(log_path) as handle:
                progress = [line.strip() for line in handle if line.startswith("scan_run_tb: ")]
            if progress and run.poll() is None and reported.get(label) != progress[-1]:
                reported[label] = progress[-1]
                print(f"{NAME}: {label}: {progress[-1]}", flush=True)

    # Require each run to fail on its own pin
    failures = []
    for label, macro, pin, folder, log_path, log, run in runs:
        log.close()
        simulation_log = os.path.join(arguments.work, folder, "scan_run.log")
        failure = judge(label, macro, pin, log_path, simulation_log, run.returncode)
        if failure:
            failures.append(failure)
    print(f"{NAME}: both runs took {time.time() - started:.0f} s", flush=True)
    if failures:
        fail("; ".join(failures))
    print(f"{NAME}: PASS, the scan run fails on u_sram{arguments.men_macro} A_MEN and on u_sram{arguments.bist_macro} "
          f"B_BIST_EN left unforced in copies of {arguments.netlist}", flush=True)


if __name__ == "__main__":
    main()
