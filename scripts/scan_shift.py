#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_COUNT = {"tau_tile": 2, "tau_block": 16}
Q_DELAY_NS = 0.1
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
SPARE_PREFIX = "spare_"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_shift: FAIL: {message}", flush=True)
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Keep a port or a constant as the representative
        if second in self.direction or "'" in second:
            first, second = second, first
        self.alias[second] = first


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Return the bits of one expression, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")[1:].replace("_", "")
            count = int(width) if width else len(value)
            if token.split("'")[1].lstrip("sS")[0] in "bB" and len(value) == count:
                return [f"1'b{bit}" for bit in value]
            return ["1'b?"] * count
        if self.peek() == "[":
            self.take()
            index = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if index >= low else 1
                return [f"{token}[{i}]" for i in range(index, low + step, step)]
            self.take("]")
            return [f"{token}[{index}]"]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                declared = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if declared:
                        module.ranges[name] = declared
                    if token != "wire":
                        module.direction[name] = token
                        module.ports.append(name)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                for first, second in zip(left, right):
                    module.join(first, second)
            elif token in ("supply0", "supply1", "tri", "reg"):
                self.skip_statement()
            else:
                master = token
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameterized instance of {master} in {module.name}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[name] = (master, pins)


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    parser = Parser(TOKEN.findall(text), path)
    while parser.peek() is not None:
        token = parser.peek()
        if token == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()


def port_bits(modules, master, pin, count):
    if master in modules:
        return modules[master].bits(pin)
    return [f"{pin}[{i}]" for i in range(count - 1, -1, -1)] if count > 1 else [pin]


# Index the loads that a chain can pass through, by net
def chain_loads(modules, module):
    loads = {}
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            for bit, net in zip(port_bits(modules, master, pin, len(nets)), nets):
                kind = None
                if SCAN_FLOP.match(master) and pin == "SCD":
                    kind = "flop"
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    kind = "buffer"
                elif master in modules and bit.startswith("scan_in["):
                    kind = "block"
                if kind:
                    loads.setdefault(module.find(net), []).append((kind, name, bit))
    return loads


def is_spare(instance):
    return instance.lstrip("\\").startswith(SPARE_PREFIX)


def pin_net(modules, module, instance, pin):
    master, pins = module.instances[instance]
    for port, nets in pins.items():
        for bit, net in zip(port_bits(modules, master, port, len(nets)), nets):
            if bit == pin:
                return module.find(net)
    return None


def trace_module(modules, name, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    loads = chain_loads(modules, module)
    out_ports = {module.find(bit): bit for bit in module.bits("scan_out")}
    chains = {}
    for start in module.bits("scan_in"):
        port = int(start[len("scan_in["):-1])
        try:
            chains[port] = trace_chain(modules, module, loads, out_ports, start, port, cache)
        except NetlistError as error:
            chains[port] = error
    cache[name] = chains
    return chains


# Follow one chain from its scan_in bit to its scan_out bit
def trace_chain(modules, module, loads, out_ports, start, port, cache):
    net = module.find(start)
    length = 0
    spares = 0
    inverted = False
    flops = []
    blocks = []
    visited = set()
    while True:
        # Collect the next stage, through buffers and inverters
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_ports:
                found.append(("port", out_ports[current], None, parity))
            for kind, instance, pin in loads.get(current, []):
                if kind == "buffer":
                    master, pins = module.instances[instance]
                    output = "Y" if INVERTER.match(master) else "X"
                    following = pin_net(modules, module, instance, output)
                    if following is not None:
                        pending.append((following, parity ^ bool(INVERTER.match(master))))
                else:
                    found.append((kind, instance, pin, parity))
        if not found:
            raise NetlistError(f"chain {port} stops at net {net} after {length} flops")
        if len(found) > 1:
            names = ", ".join(entry[1] for entry in found[:4])
            raise NetlistError(f"chain {port} branches at net {net} after {length} flops ({names})")
        kind, target, pin, inverted = found[0]

        if kind == "port":
            if target != f"scan_out[{port}]":
                raise NetlistError(f"chain {port} ends at {target} after {length} flops")
            return {"length": length, "spares": spares, "inverted": inverted, "flops": flops, "blocks": blocks}

        if (target, pin) in visited:
            raise NetlistError(f"chain {port} loops at {target}")
        visited.add((target, pin))

        # Step over a flop
        if kind == "flop":
            length += 1
            spares += is_spare(target)
            flops.append(target)
            net = pin_net(modules, module, target, "Q")
            if net is None:
                raise NetlistError(f"chain {port} stops at {target}, which has no Q")
            continue

        # Step over a hardened block through its own chain
        master = module.instances[target][0]
        inner_port = int(pin[len("scan_in["):-1])
        inner = trace_module(modules, master, cache)[inner_port]
        if isinstance(inner, NetlistError):
            raise NetlistError(f"{target}: {inner}")
        length += inner["length"]
        spares += inner["spares"]
        inverted ^= inner["inverted"]
        blocks.append(f"{target}.scan_in[{inner_port}]")
        net = pin_net(modules, module, target, f"scan_out[{inner_port}]")
        if net is None:
            raise NetlistError(f"chain {port} stops at {target}, whose scan_out[{inner_port}] is open")


def count_scan_flops(module):
    return sum(1 for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master) and not is_spare(name))


def spare_flops(module):
    return sorted(name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master) and is_spare(name))


def tie_nets(module):
    nets = set()
    for master, pins in module.instances.values():
        if TIE.match(master):
            for bits in pins.values():
                nets.update(module.find(net) for net in bits)
    return nets


def clock_tied(modules, module, flop, ties):
    net = pin_net(modules, module, flop, "CLK")
    return net is not None and (net in ties or "'" in net)


# Copy the kit's cell models with a delay on every flop and latch output
# With zero delay, a flop behind more clock buffers than its neighbour samples after the neighbour's Q
# has already changed, and the chain drops bits. A Q delay far below the shift period orders the events.
def write_delayed_model(cell_model, work):
    with open(cell_model) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", rf"buf #({Q_DELAY_NS}) (\1, \2);", text)
    delayed_model = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    with open(delayed_model, "w") as handle:
        handle.write(text)
    return delayed_model, count


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("level", choices=sorted(CHAIN_COUNT))
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--tile-netlist", default="build/tau_tile/place.v")
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--lengths", default=None,
                        help="expected flops of each chain in port order, comma-separated, N*K for K chains of N")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    level = arguments.level
    netlist = arguments.netlist or f"build/{level}/place.v"
    netlists = [netlist]
    if level == "tau_block":
        netlists.append(arguments.tile_netlist)
    work = arguments.work or f"build/simscripts/scan_{level}"
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cell_model = f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    kit_models = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
    if level == "tau_block":
        kit_models.append(f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
        kit_models.append(f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v")
    for path in netlists + kit_models + [cell_model]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Trace the chains in the netlist
    modules = {}
    for path in netlists:
        print(f"scan_shift: reading {path}", flush=True)
        try:
            read_netlist(path, modules)
        except NetlistError as error:
            fail(str(error))
    if level not in modules:
        fail(f"no module {level} in {netlist}")
    if level == "tau_block" and "tau_tile" not in modules:
        fail(f"no module tau_tile in {arguments.tile_netlist}")
    cache = {}
    chains = trace_module(modules, level, cache)
    if sorted(chains) != list(range(CHAIN_COUNT[level])):
        fail(f"{level} has scan ports {sorted(chains)}, expected {CHAIN_COUNT[level]} chains")

    # Count each chain's flops with the spare flops left out
    # The simulation shifts through every flop on a chain, so a spare flop found on one fails the trace
    # rather than being dropped from the length.
    traced_ok = True
    for port in sorted(chains):
        chain = chains[port]
        if isinstance(chain, NetlistError):
            print(f"scan_shift: chain {port:2d}: trace FAIL: {chain}", flush=True)
            traced_ok = False
        else:
            polarity = ", inverting" if chain["inverted"] else ""
            spare_note = f", FAIL: {chain['spares']} spare flops on it" if chain["spares"] else ""
            print(f"scan_shift: chain {port:2d}: {chain['length'] - chain['spares']} flops traced{polarity}{spare_note}",
                  flush=True)
            if chain["spares"]:
                traced_ok = False

    # Compare the chain lengths with the expected ones
    # A change after release must keep every chain's length, so that patterns written for the released
    # netlist still shift correctly.
    if arguments.lengths is not None:
        expected = []
        try:
            for item in arguments.lengths.split(","):
                value, _, count = item.partition("*")
                expected.extend([int(value)] * (int(count) if count else 1))
        except ValueError:
            fail(f"cannot read --lengths {arguments.lengths}")
        if len(expected) != len(chains):
            fail(f"--lengths gives {len(expected)} chains, the netlist has {len(chains)}")
        wrong = [f"chain {port}: {chains[port]['length'] - chains[port]['spares']} flops, expected {expected[port]}"
                 for port in sorted(chains)
                 if not isinstance(chains[port], NetlistError)
                 and chains[port]["length"] - chains[port]["spares"] != expected[port]]
        if wrong:
            fail("chain lengths differ: " + "; ".join(wrong))
        print(f"scan_shift: every chain has its expected length ({arguments.lengths})", flush=True)

    # Check that every scan flop and every chain of a hardened block sits on a chain
    # Spare flops are counted apart and must be off the chains with their clocks tied.
    for name, module_chains in cache.items():
        module = modules[name]
        flops = set()
        blocks = set()
        for chain in module_chains.values():
            if not isinstance(chain, NetlistError):
                flops.update(chain["flops"])
                blocks.update(chain["blocks"])
        spares = spare_flops(module)
        chained_spares = [flop for flop in spares if flop in flops]
        flops.difference_update(spares)
        total = count_scan_flops(module)
        print(f"scan_shift: {name}: {len(flops)} of {total} scan flops on its chains", flush=True)
        if len(flops) != total:
            traced_ok = False

        ties = tie_nets(module)
        clocked = [flop for flop in spares if not clock_tied(modules, module, flop, ties)]
        print(f"scan_shift: {name}: {len(spares)} spare flops apart, {len(chained_spares)} on its chains, "
              f"{len(clocked)} with CLK not tied", flush=True)
        for flop in chained_spares[:10]:
            print(f"scan_shift: {name}: spare flop {flop} on a chain", flush=True)
        for flop in clocked[:10]:
            print(f"scan_shift: {name}: spare flop {flop} clocked", flush=True)
        if chained_spares or clocked:
            traced_ok = False
        expected = sum(len(cache[master]) for master, _ in module.instances.values() if master in cache)
        if expected:
            print(f"scan_shift: {name}: {len(blocks)} of {expected} block chains on its chains", flush=True)
            if len(blocks) != expected:
                traced_ok = False
    if not traced_ok:
        fail("the chains do not trace")

    # Copy the cell models with the Q delay
    os.makedirs(work, exist_ok=True)
    delayed_model, count = write_delayed_model(cell_model, work)
    if count == 0:
        fail(f"no flop outputs found in {cell_model}")
    print(f"scan_shift: {count} flop and latch outputs delayed by {Q_DELAY_NS} ns in {delayed_model}", flush=True)
    cell_models = kit_models + [delayed_model]

    # Build the testbench on the cell models
    binary = os.path.join(work, "scan_shift.vvp")
    define = "-DTAU_BLOCK" if level == "tau_block" else "-DTAU_TILE"
    command = ["iverilog", "-g2012", "-gno-specify", define, "-s", "scan_shift_tb", "-o", binary,
               "tests/scan/scan_shift_tb.sv"] + netlists + cell_models
    print("scan_shift: " + " ".join(command), flush=True)
    compiled = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "sorry: ifnone" not in line]
    for line in messages[:20]:
        print(line)
    if compiled.returncode != 0:
        fail("iverilog failed")

    # Shift the chains in groups, one simulator each
    # Every clock edge costs the same in every group, but the pseudo-random data only toggles the logic
    # behind the group's own chains, so parallel groups finish several times sooner than one run.
    plusargs = []
    for port in sorted(chains):
        plusargs.append(f"+length{port}={chains[port]['length']}")
        plusargs.append(f"+inverted{port}={int(chains[port]['inverted'])}")
    group_count = min(arguments.jobs, len(chains))
    simulations = []
    started = time.time()
    for group in range(group_count):
        mask = sum(1 << port for port in chains if port % group_count == group)
        log_path = os.path.join(work, f"scan_shift_group{group}.log")
        command = ["vvp", "-n", binary, f"+active={mask:x}"] + plusargs
        print(f"scan_shift: group {group}: vvp -n {binary} +active={mask:x} +length0=... > {log_path}", flush=True)
        log = open(log_path, "w")
        simulations.append((group, log_path, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))

    # Report progress while the groups run
    reported = {}
    while any(simulation.poll() is None for _, _, _, simulation in simulations):
        time.sleep(10)
        for group, log_path, _, _ in simulations:
            with open(log_path) as handle:
                progress = [line.strip() for line in handle if " clocks" in line]
            if progress and reported.get(group) != progress[-1]:
                reported[group] = progress[-1]
                print(f"scan_shift: group {group}: {progress[-1]} ({time.time() - started:.0f} s)", flush=True)

    # Collect the chain lines and verdicts
    passed = True
    reports = []
    for group, log_path, log, simulation in simulations:
        log.close()
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        reports += [line for line in lines if line.startswith("chain")]
        for line in lines:
            if "ERROR" in line or "FAIL:" in line:
                print(line, flush=True)
        if simulation.returncode != 0 or "SCAN PASS" not in lines or any("FAIL" in line for line in lines):
            print(f"scan_shift: group {group} failed, see {log_path}", flush=True)
            passed = False
    for line in sorted(reports, key=lambda line: int(line.split()[1].rstrip(":"))):
        print(line, flush=True)
    print(f"scan_shift: simulation took {time.time() - started:.0f} s", flush=True)
    if not passed:
        fail(f"{level} scan shift")
    print(f"scan_shift: PASS {level}, {len(chains)} chains", flush=True)

if __name__ == "__main__":
    main()
