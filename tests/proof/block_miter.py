# Block miter for mutant proofs

import argparse
import copy
import json
import re
import subprocess
import tempfile
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
TIME_LIMIT = 1500

FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe",
         "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe"}
ONE = "1".zfill(32)
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ZERO = "0".zfill(32)


class Undecided(Exception):
    pass


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        bits = [b for port in module["ports"].values() for b in port["bits"]]
        bits += [b for cell in self.cells.values() for c in cell["connections"].values() for b in c]
        bits += [b for net in module["netnames"].values() for b in net["bits"]]
        self.next_bit = max(b for b in bits if isinstance(b, int)) + 1
        self.added = sum(name.startswith("$proof$") for name in self.cells)

    def bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def gate(self, kind, inputs):
        output = self.bit()
        params = {"A_SIGNED": ZERO, "A_WIDTH": ONE, "Y_WIDTH": ONE}
        directions = {"A": "input", "Y": "output"}
        connections = {"A": [inputs[0]], "Y": [output]}
        if kind == "$mux":
            params = {"WIDTH": ONE}
            directions = {"A": "input", "B": "input", "S": "input", "Y": "output"}
            connections = {"A": [inputs[0]], "B": [inputs[1]], "S": [inputs[2]], "Y": [output]}
        elif len(inputs) == 2:
            params.update({"B_SIGNED": ZERO, "B_WIDTH": ONE})
            directions["B"] = "input"
            connections["B"] = [inputs[1]]
        self.added += 1
        self.cells[f"$proof${self.added}"] = {
            "hide_name": 1, "type": kind, "parameters": params, "attributes": {},
            "port_directions": directions, "connections": connections}
        return output


def replace_clock_gates(netlist, clock, read_ports=False):
    # Collect the gates
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] == "sg13g2_slgcp_1":
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0], pins["SCE"][0])
            del netlist.cells[name]

    # Trace each gated clock back to clk
    enables = {}

    def resolve(bit):
        if bit not in gates:
            return bit, None
        if bit not in enables:
            source, gate, scan = gates[bit]
            root, upper = resolve(source)
            enable = netlist.gate("$or", [gate, scan])
            if upper is not None:
                enable = netlist.gate("$and", [upper, enable])
            enables[bit] = (root, enable)
        return enables[bit]

    if read_ports:
        netlist.read_clocks = find_read_clocks(netlist, clock, resolve)

    # Move every flop onto clk with the gate's enable
    # The latch of the gate holds GATE | SCE while clk is high, so a flop on
    # GCLK loads exactly when that term is high before the rising edge.
    flops = 0
    for name, cell in list(netlist.cells.items()):
        kind = cell["type"]
        pins = cell["connections"]
        if read_ports and kind == MACRO:
            continue
        if kind not in FLOPS:
            if re.search(r"ff|latch|mem|^\$(sr|_)", kind) or not kind.startswith("$"):
                raise Undecided(f"cannot model cell {name} ({kind})")
            for port, bits in pins.items():
                if cell["port_directions"].get(port) == "input" and any(b in gates for b in bits):
                    raise Undecided(f"a gated clock reaches {name} ({kind})")
            continue
        flops += 1
        if cell["parameters"]["CLK_POLARITY"] != ONE:
            raise Undecided(f"flop {name} takes the falling edge")
        root, enable = resolve(pins["CLK"][0])
        if root != clock:
            raise Undecided(f"flop {name} is not clocked from clk")
        pins["CLK"] = [root]
        if enable is None:
            continue
        if "EN" in pins:
            own = pins["EN"][0]
            if cell["parameters"]["EN_POLARITY"] != ONE:
                own = netlist.gate("$not", [own])
            enable = netlist.gate("$and", [own, enable])
        cell["type"] = FLOPS[kind]
        pins["EN"] = [enable]
        cell["parameters"]["EN_POLARITY"] = ONE
        cell["port_directions"]["EN"] = "input"

    for port in netlist.module["ports"].values():
        if any(b in gates for b in port["bits"]):
            raise Undecided("a gated clock reaches a port")
    return flops, len(gates)


def find_read_clocks(netlist, clock, resolve):
    # Trace the two B clocks of each macro
    clocks = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != MACRO:
            continue
        pins = cell["connections"]
        clocks[name] = {}
        for pin in ("B_CLK", "B_BIST_CLK"):
            root, enable = resolve(pins[pin][0])
            if root != clock:
                raise Undecided(f"{name} {pin} is not clocked from clk")
            clocks[name][pin] = enable
    return clocks


def model_read_ports(netlist, clock, clocks):
    # Replace each macro by a register on B_DOUT
    # B_DOUT changes only at a rising edge of the selected B clock with MEN
    # and REN high. The guard cycles hold every MEN low while BIST_EN
    # switches the clock, so the switch itself loads nothing.
    for name, enables in clocks.items():
        cell = netlist.cells[name]
        pins = cell["connections"]
        for pin, value in (("B_WEN", "0"), ("B_REN", "1"), ("B_BIST_WEN", "0"), ("B_BIST_REN", "1")):
            if pins[pin] != [value]:
                raise Undecided(f"{name} has {pin} not tied to {value}")

        loads = []
        for clock_pin, enable_pin in (("B_CLK", "B_MEN"), ("B_BIST_CLK", "B_BIST_MEN")):
            load, enable = pins[enable_pin][0], enables[clock_pin]
            loads.append(load if enable is None else netlist.gate("$and", [load, enable]))
        load = netlist.gate("$mux", [loads[0], loads[1], pins["B_BIST_EN"][0]])

        # Compare the other pins, so both copies write and address the same words
        others = [b for pin, bits in sorted(pins.items()) if cell["port_directions"].get(pin) == "input"
                  and pin not in ("A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK", "B_MEN", "B_BIST_MEN")
                  for b in bits]
        netlist.module["ports"][f"{name}.pins"] = {"direction": "output", "bits": others}

        # Load a word that both copies share
        # The port has the same name in each copy, so the miter joins them.
        word = [netlist.bit() for _ in pins["B_DOUT"]]
        netlist.module["ports"][f"{name}.read_word"] = {"direction": "input", "bits": word}
        netlist.module["netnames"][f"{name}.read_word"] = {"hide_name": 0, "bits": word, "attributes": {}}
        netlist.cells[name] = {
            "hide_name": 0, "type": "$dffe", "attributes": cell["attributes"],
            "parameters": {"WIDTH": bin(len(word))[2:].zfill(32), "CLK_POLARITY": ONE, "EN_POLARITY": ONE},
            "port_directions": {"CLK": "input", "EN": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [clock], "EN": [load], "D": word, "Q": pins["B_DOUT"]}}


def tie_low(netlist, port):
    # Hold an input port low in every cycle
    bits = set(netlist.module["ports"][port]["bits"])
    for cell in netlist.cells.values():
        for pin, connected in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = ["0" if b in bits else b for b in connected]
    for other in netlist.module["ports"].values():
        if other["direction"] == "output":
            other["bits"] = ["0" if b in bits else b for b in other["bits"]]


def uncheck(netlist, names):
    # Keep registers out of the comparison
    # Each register drives a new net through a buffer, so no net that the
    # miter compares is driven by it.
    bits = {b for name in names for b in netlist.module["netnames"][name]["bits"]}
    count = 0
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in FLOPS or not bits & set(cell["connections"]["Q"]):
            continue
        old = cell["connections"]["Q"]
        new = [netlist.bit() for _ in old]
        cell["connections"]["Q"] = new
        netlist.module["netnames"][f"unchecked.{name.split('$')[-1]}"] = {
            "hide_name": 0, "bits": new, "attributes": {}}
        netlist.added += 1
        netlist.cells[f"$proof${netlist.added}"] = {
            "hide_name": 1, "type": "$pos", "attributes": {},
            "parameters": {"A_SIGNED": ZERO, "A_WIDTH": bin(len(old))[2:].zfill(32),
                           "Y_WIDTH": bin(len(old))[2:].zfill(32)},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": new, "Y": old}}
        count += len(old)
    return count


def make_private(netlist, port, select, copy):
    # Give the mutant its own value of a free input until select is high
    # The original keeps the shared input, and both copies carry the
    # private port so that the miter finds the same ports on each.
    shared = netlist.module["ports"][port]["bits"]
    private = [netlist.bit() for _ in shared]
    netlist.module["ports"][f"private.{port}"] = {"direction": "input", "bits": private}
    netlist.module["netnames"][f"private.{port}"] = {"hide_name": 0, "bits": private, "attributes": {}}
    if copy != "gate":
        return
    select = netlist.module["netnames"][select]["bits"][0]
    chosen = {b: netlist.gate("$mux", [p, b, select]) for b, p in zip(shared, private)}
    for cell in netlist.cells.values():
        if cell["type"] == "$mux" and cell["connections"]["Y"][0] in chosen.values():
            continue
        for pin, connected in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [chosen.get(b, b) for b in connected]


def add_checker(netlist, module, inputs, outputs):
    # Wire a checker cell to nets of the block
    # Each input names one net or a list of nets, lowest bits first. Each
    # output becomes a block output port of the given width.
    nets = netlist.module["netnames"]
    connections = {}
    for port, names in inputs.items():
        names = [names] if isinstance(names, str) else names
        connections[port] = [b for name in names for b in nets[name]["bits"]]
    directions = {port: "input" for port in inputs}
    for port, (name, width) in outputs.items():
        bits = [netlist.bit() for _ in range(width)]
        connections[port] = bits
        directions[port] = "output"
        netlist.module["ports"][name] = {"direction": "output", "bits": bits}
        nets[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    netlist.cells[f"u_{module}"] = {
        "hide_name": 0, "type": module, "parameters": {}, "attributes": {"proof_checker": "1"},
        "port_directions": directions, "connections": connections}


def mutate(netlist, mutant):
    # Apply NET:BIT:CHANGE, NET:BIT:CHANGE@FILE:LINE or NET:BIT:CHANGE@CELL
    # The driver and the net name keep the original value, as in the
    # mutants of the sign-off draw, and so do the checkers. A location
    # limits the change to the readers whose source is that line, a cell
    # name to the pins of that cell and the gates that feed that cell alone,
    # such as the scan_mode term in front of an SRAM pin.
    spec, _, place = mutant.partition("@")
    net, index, change = spec.rsplit(":", 2)
    if change not in ("invert", "0", "1", "noreset"):
        raise Undecided(f"unknown change {change}")
    if net not in netlist.module["netnames"]:
        raise Undecided(f"no net {net}")
    target = netlist.module["netnames"][net]["bits"][int(index)]

    # Take the reset off the register
    if change == "noreset":
        if place:
            raise Undecided("noreset takes no location")
        for name, cell in netlist.cells.items():
            if cell["connections"].get("Q") == [target] and cell["type"] in ("$adff", "$aldff"):
                for pin in ("ARST", "ALOAD", "AD"):
                    cell["connections"].pop(pin, None)
                    cell["port_directions"].pop(pin, None)
                for parameter in ("ARST_POLARITY", "ARST_VALUE", "ALOAD_POLARITY"):
                    cell["parameters"].pop(parameter, None)
                cell["type"] = "$dff"
                return f"{net}[{index}] never reset"
        raise Undecided(f"{net}[{index}] is not a one-bit register with a reset")

    # Find the gates that feed the named cell alone
    private = set()
    if place in netlist.cells:
        loads = {}
        for cell_name, cell in netlist.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for b in bits:
                        loads.setdefault(b, set()).add(cell_name)
        ports = {b for port in netlist.module["ports"].values() for b in port["bits"]}
        for cell_name, cell in netlist.cells.items():
            outputs = [b for port, bits in cell["connections"].items()
                       if cell["port_directions"].get(port) == "output" for b in bits]
            if (cell_name != place and cell["type"].startswith("$") and cell["type"] not in FLOPS and outputs
                    and all(loads.get(b) == {place} and b not in ports for b in outputs)):
                private.add(cell_name)

    # Change what the chosen readers see
    value = netlist.bit() if change == "invert" else change
    readers = 0
    for cell_name, cell in netlist.cells.items():
        if "proof_checker" in cell["attributes"]:
            continue
        if place and not (cell_name == place or cell_name in private or
                          cell["attributes"].get("src", "").split("/")[-1].startswith(place + ".")):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and target in bits:
                cell["connections"][port] = [value if b == target else b for b in bits]
                readers += 1
    if not place:
        for port in netlist.module["ports"].values():
            if port["direction"] == "output":
                port["bits"] = [value if b == target else b for b in port["bits"]]
    if not readers:
        raise Undecided(f"nothing reads {net}[{index}]" + (f" at {place}" if place else ""))
    if change == "invert":
        netlist.cells["$proof$mutant"] = {
            "hide_name": 1, "type": "$not", "attributes": {},
            "parameters": {"A_SIGNED": ZERO, "A_WIDTH": ONE, "Y_WIDTH": ONE},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [target], "Y": [value]}}
    text = f"{net}[{index}] {'inverted' if change == 'invert' else 'stuck at ' + change}"
    where = f" where read at {place}" if ":" in place else f" where read by {place}"
    return text + (where if place else "")


def yosys(commands, log, work, deadline, progress=None):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise Undecided("out of time")
    try:
        process = subprocess.Popen(["yosys", "-p", commands], cwd=work, text=True,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except FileNotFoundError:
        raise Undecided("yosys is not installed")

    # Keep the whole log and echo the steps of the proof
    timer = threading.Timer(remaining, process.kill)
    timer.start()
    lines = []
    with open(work / log, "w") as out:
        for line in process.stdout:
            out.write(line)
            lines.append(line)
            if progress and re.match(progress, line.strip(" *")):
                print("  " + line.strip(" *\n"), flush=True)
    code = process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        raise Undecided("Yosys ran out of time")
    return code, "".join(lines)


def section(text, name):
    parts = re.split(r"^PROOF_STEP (\w+)$", text, flags=re.M)
    return dict(zip(parts[1::2], parts[2::2])).get(name, "")


def difference(model):
    # Name the compared signals that differ in the failing step
    values = {}

    # Drop the error message that Yosys can print into the last row
    for line in model.splitlines():
        line = re.sub(r"\s*ERROR:.*", "", line)
        match = re.match(r"\s+(\d+) \\(\S+)\s+\S+\s+(\S+)(?:\s+([01x]+))?$", line)
        if match:
            values[(int(match[1]), match[2])] = match[4] or match[3]
    failing = [step for (step, name), value in values.items() if name == "trigger" and value == "1"]
    if not failing:
        return "?", ["unknown"]
    step = min(failing)
    names = [name[5:] for (at, name), value in values.items()
             if at == step and name.startswith("gold_") and values.get((at, "gate_" + name[5:])) != value]
    return step, sorted(names, key=lambda name: ("." in name, name)) or ["unknown"]


def build(work, deadline, checker, mutant, edit=None, read_ports=False, tile_inputs=()):
    # Read the block with the tiles and macros as boxes
    design = json.loads((ROOT / "designs/tau_block.json").read_text())
    files = " ".join(str(ROOT / f) for f in design["files"])
    print(f"Reading {design['top']} ({len(design['files'])} files)", flush=True)
    macros = "" if read_ports else f"delete t:{MACRO}; "
    if tile_inputs:
        macros += "setattr -set keep 1 t:tau_tile %ci1 t:tau_tile %d; "
    code, _ = yosys(f"read_verilog -sv -lib {HERE / 'cell_boxes.v'}; "
                    f"read_slang --top {design['top']} --ignore-timing --ignore-assertions "
                    f"--no-implicit-memories --blackboxed-module tau_tile {files}; "
                    f"hierarchy -top {design['top']}; {macros}"
                    f"script {HERE / 'block_model.ys'}", "block_model.log", work, deadline)
    if code != 0:
        raise Undecided("reading the block failed")

    # Replace the clock gates and build the mutant
    model = json.loads((work / "block.json").read_text())
    original = Netlist(model["modules"]["tau_block"])
    clock = original.module["ports"]["clk"]["bits"][0]
    flops, gates = replace_clock_gates(original, clock, read_ports)
    print(f"Moved {flops} flops onto clk through {gates} clock gates", flush=True)
    for name in tile_inputs:
        bits = original.module["netnames"][name]["bits"]
        original.module["ports"][f"tile_input.{name}"] = {"direction": "output", "bits": bits}
    if tile_inputs:
        print(f"Comparing the tile inputs {', '.join(tile_inputs)}", flush=True)
    checker(original)
    mutated = Netlist(copy.deepcopy(original.module))
    print(f"Mutant: {mutate(mutated, mutant)}", flush=True)
    if read_ports:
        model_read_ports(original, clock, original.read_clocks)
        model_read_ports(mutated, clock, original.read_clocks)
        print(f"Modelled B_DOUT of {len(original.read_clocks)} macros as registers loaded by their reads",
              flush=True)
    if edit:
        edit(original, "gold")
        edit(mutated, "gate")
    pair = {"creator": model["creator"],
            "modules": {"tau_block": original.module, "tau_mutant": mutated.module}}
    (work / "pair.json").write_text(json.dumps(pair))


def prove(work, deadline, commands, log):
    # Run the induction and read its verdict
    print("Proving by induction from reset", flush=True)
    code, text = yosys(commands, log, work, deadline,
                       r"(Base case for induction length \d+ proven|Induction step (failed|proven)|"
                       r"Trying induction|SAT .*(FAIL|SUCCESS))")
    initial = section(text, "initial")
    induction = section(text, "induction")
    if "SAT solving finished - model found" not in initial:
        raise Undecided("no initial state meets the reset constraints")
    if "model found for base case: FAIL" in induction:
        step, names = difference(induction.split("model found for base case")[-1])
        raise Undecided(f"the base case found a difference at step {step}: {', '.join(names)}")
    if "Reached maximum number of time steps" in induction:
        scripts = "".join(Path(name).read_text() for name in re.findall(r"script (\S+)", commands))
        steps = re.findall(r"-maxsteps (\d+)", commands + scripts) or ["?"]
        raise Undecided(f"the induction did not close within {steps[-1]} steps")
    if re.search(r"TIMEOUT!|\(timeout\)", induction):
        raise Undecided("a SAT call timed out")
    if code != 0 or "Induction step proven: SUCCESS!" not in induction:
        raise Undecided("Yosys failed")
    length = re.findall(r"Trying induction with length (\d+)", induction)[-1]
    print(f"Induction closed at length {length}", flush=True)


def main(description, default, run, prefix, flags=()):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--mutant", default=default,
                        help="NET:BIT:CHANGE[@FILE:LINE or @CELL], where CHANGE is invert, 0, 1 or noreset")
    parser.add_argument("--work", help="directory for the logs and models (default: a temporary one)")
    for flag, text in flags:
        parser.add_argument(flag, action="store_true", help=text)
    args = parser.parse_args()
    options = {flag[2:].replace("-", "_"): getattr(args, flag[2:].replace("-", "_")) for flag, _ in flags}

    start = time.monotonic()
    deadline = start + TIME_LIMIT
    try:
        if not re.fullmatch(r"[^:@]+:\d+:(invert|0|1|noreset)(@[^:@]+(:\d+)?)?", args.mutant):
            raise Undecided(f"cannot read the mutant {args.mutant}")
        if args.work:
            work = Path(args.work).resolve()
            work.mkdir(parents=True, exist_ok=True)
            run(args.mutant, work, deadline, **options)
        else:
            with tempfile.TemporaryDirectory(prefix=prefix + ".") as scratch:
                run(args.mutant, Path(scratch), deadline, **options)
        verdict = "PROVEN"
    except Undecided as reason:
        print(f"Not proven: {reason}", flush=True)
        print(f"Logs are in {args.work}" if args.work else "Rerun with --work DIR to keep the logs", flush=True)
        verdict = "FAILS"
    except Exception as error:
        print(f"Not proven: {type(error).__name__}: {error}", flush=True)
        verdict = "FAILS"
    print(f"Run time {time.monotonic() - start:.0f} s", flush=True)
    print(verdict, flush=True)
    return 0 if verdict == "PROVEN" else 1
