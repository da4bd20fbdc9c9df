#!/usr/bin/env python3
# Tile row window lemma

import argparse
import json
import re
import sys
import tempfile
import time
from pathlib import Path

from block_miter import (FLOPS, HERE, ROOT, Netlist, Undecided, add_checker, mutate, prove,
                         replace_clock_gates, yosys)

ROW_PORTS = ("row_data", "row_valid", "row_index")
SEED_PORTS = ("seed_data", "seed_valid")
GROUPS = {
    "input": ["u_row_input.input_et", "u_row_input.input_data_word", "u_row_input.input_index",
              "u_row_input.input_valid"],
    "slice": ["u_row_input.current_slice", "u_row_input.window_index", "u_row_input.window_valid"],
    "upper": ["u_row_input.previous_middle", "u_row_input.upper_core", "u_row_input.upper_outer"],
    "sum": ["u_window_sums.core_sum", "u_window_sums.outer_sum", "u_window_sums.seed_et",
            "u_window_sums.local_maximum", "u_window_sums.sum_valid", "u_window_sums.sum_index"],
}
INDEXES = ["u_row_input.input_index", "u_row_input.window_index", "u_window_sums.sum_index"]
FRONT = ("tau_tile_row_input.sv", "tau_tile_window_sums.sv")
SUM_STAGE = 3


def read_tile(work, deadline):
    design = json.loads((ROOT / "designs/tau_block.json").read_text())
    files = " ".join(str(ROOT / f) for f in design["files"] if "tau_tile" in f or "clock_gate" in f)
    code, _ = yosys(f"read_verilog -sv -lib {HERE / 'cell_boxes.v'}; "
                    f"read_slang --top tau_tile --ignore-timing --ignore-assertions "
                    f"--no-implicit-memories {files}; hierarchy -top tau_tile; flatten; "
                    f"opt_clean; write_json tile.json", "tile.log", work, deadline)
    if code != 0:
        raise Undecided("reading the tile failed")
    return json.loads((work / "tile.json").read_text())["modules"]["tau_tile"], files


def tile_stages(module):
    # Map every bit to its driver
    ports = module["ports"]
    nets = module["netnames"]
    clock = ports["clk"]["bits"][0]
    enable = ports["enable"]["bits"][0]
    scan_enable = ports["scan_enable"]["bits"][0]
    drivers, gates, flops = {}, {}, {}
    for name, cell in module["cells"].items():
        kind, pins = cell["type"], cell["connections"]
        if kind == "sg13g2_slgcp_1":
            gates[pins["GCLK"][0]] = pins
        elif kind in FLOPS:
            flops[name] = cell
            for b in pins["Q"]:
                drivers[b] = ("flop", name)
        elif re.search(r"ff|latch|mem|^\$(sr|_)", kind) or not kind.startswith("$"):
            raise Undecided(f"cannot trace tile cell {name} ({kind})")
        else:
            sources = [b for pin, bits in pins.items() if cell["port_directions"][pin] == "input" for b in bits]
            for pin, bits in pins.items():
                if cell["port_directions"][pin] == "output":
                    for b in bits:
                        drivers[b] = ("logic", sources)
    inputs = {b: name for name, port in ports.items() if port["direction"] == "input" for b in port["bits"]}
    cones = {}

    def cone(bit):
        if isinstance(bit, str):
            return frozenset()
        if bit not in cones:
            cones[bit] = frozenset()
            kind, source = drivers.get(bit, ("input", None))
            if kind == "flop":
                cones[bit] = frozenset([source])
            elif kind == "logic":
                cones[bit] = frozenset().union(*(cone(b) for b in source))
            else:
                cones[bit] = frozenset([inputs.get(bit, "undriven")])
        return cones[bit]

    # Find what each flop loads from
    stage, depends = set(), {}
    for name, cell in flops.items():
        pins = cell["connections"]
        sources = {s for pin, bits in pins.items() if pin not in ("CLK", "Q") for b in bits for s in cone(b)}
        gate = gates.get(pins["CLK"][0])
        if gate is None and pins["CLK"][0] != clock or gate is not None and gate["CLK"][0] != clock:
            raise Undecided(f"tile flop {name} is not clocked from clk")
        if gate is not None:
            sources |= cone(gate["GATE"][0]) | cone(gate["SCE"][0])
            if gate["GATE"][0] == enable and "EN" not in pins:
                if gate["SCE"][0] != scan_enable:
                    raise Undecided(f"the stage gate of tile flop {name} is not opened by scan_enable")
                stage.add(name)
        depends[name] = sources
    return flops, stage, depends, cone, nets, ports


def check_structure(module):
    # Sort the flops into held, front and back flops
    flops, stage, depends, cone, nets, ports = tile_stages(module)
    owner = {b: name for name, cell in flops.items() for b in cell["connections"]["Q"]}
    groups = {}
    for group, names in GROUPS.items():
        groups[group] = {owner.get(b) for name in names for b in nets[name]["bits"]}
        if None in groups[group]:
            raise Undecided(f"a net of the {group} group is not a flop output")
    front = set().union(*groups.values())
    for name, cell in flops.items():
        in_front = cell["attributes"].get("src", "").split("/")[-1].split(":")[0] in FRONT
        if in_front != (name in front):
            raise Undecided(f"tile flop {name} is not in the expected front stage")
    held = set(flops) - stage
    if held & front:
        raise Undecided("a front flop is not a stage flop")

    # Check that the held flops see only the shared ports
    for name in held:
        if depends[name] - held - {p for p in ports if p not in ROW_PORTS}:
            raise Undecided(f"tile flop {name} holds state that depends on {sorted(depends[name] - held)}")

    # Number the back stages from the sum stage
    # Each back flop must load from one stage only, so it carries one row.
    position = {name: SUM_STAGE for name in groups["sum"]}

    def place(name, path=()):
        if name in path:
            raise Undecided(f"tile flop {name} lies on a loop")
        if name not in position:
            sources = depends[name] & stage
            if depends[name] & (set(ROW_PORTS) | {"undriven"}) or sources & (front - groups["sum"]):
                raise Undecided(f"tile flop {name} reads a row input or an early stage")
            places = {place(s, path + (name,)) for s in sources}
            if len(places) != 1:
                raise Undecided(f"tile flop {name} mixes stages {sorted(places)}")
            position[name] = places.pop() + 1
        return position[name]

    back = stage - front
    for name in back:
        place(name)

    # Check that the seed ports come from one stage
    outputs = {s for port in SEED_PORTS for b in ports[port]["bits"] for s in cone(b)}
    if outputs & (set(ROW_PORTS) | {"undriven"}):
        raise Undecided("a seed port reads a row input through logic")
    places = {position.get(s) for s in outputs & stage}
    if len(places) != 1 or None in places:
        raise Undecided(f"the seed ports come from stages {sorted(places, key=str)}")
    return places.pop(), len(back), len(front), len(held), len(flops)


def prove_window(work, deadline, mutant=None):
    # Check the tile structure
    module, files = read_tile(work, deadline)
    depth, back, front, held, total = check_structure(module)
    print(f"Tile: {total} flops, {held} held, {front} in the row input and window sums, {back} in "
          f"{depth - SUM_STAGE} later stages that each load from the stage before", flush=True)

    # Read two tiles with their own row inputs
    print("Reading two tau_tile with their own row inputs", flush=True)
    code, _ = yosys(f"read_verilog -sv -lib {HERE / 'cell_boxes.v'}; "
                    f"read_slang --top tile_pair --ignore-timing --ignore-assertions "
                    f"--no-implicit-memories {files} {HERE / 'tile_pair.sv'}; hierarchy -top tile_pair; "
                    f"flatten; opt_clean; write_json pair_tiles.json", "pair_tiles.log", work, deadline)
    if code != 0:
        raise Undecided("reading the tile pair failed")
    model = json.loads((work / "pair_tiles.json").read_text())
    pair = Netlist(model["modules"]["tile_pair"])
    clock = pair.module["ports"]["clk"]["bits"][0]
    flops, gates = replace_clock_gates(pair, clock)
    print(f"Moved {flops} flops onto clk through {gates} clock gates", flush=True)

    # Change both tiles alike
    if mutant:
        for copy in ("first", "second"):
            print(f"Mutant: {mutate(pair, f'u_{copy}.{mutant}')}", flush=True)

    # Wire the stages of both tiles to the invariant
    # The seed ports are dropped, so the later stages leave the model.
    flops, stage, *_ = tile_stages(module)
    nets = module["netnames"]
    held_bits = {q for f in set(flops) - stage for q in flops[f]["connections"]["Q"]}
    held, covered = [], set()
    for name in sorted(nets, key=lambda n: (-len(nets[n]["bits"]), n)):
        bits = set(nets[name]["bits"])
        if not name.startswith("$") and bits <= held_bits and not bits & covered:
            held.append(name)
            covered |= bits
    if covered != held_bits:
        raise Undecided("the held flops have no net names")
    inputs = {"clk": "clk", "enable": "enable", "scan_enable": "scan_enable", "forget": "forget"}
    widths = {"HELD": sum(len(nets[n]["bits"]) for n in held)}
    for copy in ("first", "second"):
        for port in ROW_PORTS:
            inputs[f"{copy}_{port}"] = f"{copy}_{port}"
        inputs[f"{copy}_held"] = [f"u_{copy}.{n}" for n in held]
        for group, names in GROUPS.items():
            inputs[f"{copy}_{group}"] = [f"u_{copy}.{n}" for n in names]
            widths[group.upper()] = sum(len(nets[n]["bits"]) for n in names)
    inputs["first_index"] = [f"u_first.{n}" for n in INDEXES]
    add_checker(pair, "tile_window", inputs, {
        "same_row": ("tile_window_same_row", 10), "same_state": ("tile_window_same_state", 1),
        "broken": ("tile_window_broken", 1)})
    for copy in ("first", "second"):
        for port in SEED_PORTS:
            del pair.module["ports"][f"{copy}_{port}"]
    (work / "tile_window.json").write_text(json.dumps({"creator": model["creator"],
                                                      "modules": {"tile_pair": pair.module}}))
    print(f"Compared {widths['HELD']} held bits in every cycle and "
          f"{sum(widths[g.upper()] for g in GROUPS)} front stage bits where their rows match", flush=True)

    print("Proving the row window of the front stages by induction", flush=True)
    parameters = " ".join(f"-G {name}={value}" for name, value in widths.items())
    try:
        prove(work, deadline, f"read_slang {parameters} --top tile_window {HERE / 'tile_window.sv'} "
                              f"{HERE / 'row_window.sv'}; "
                              f"script {HERE / 'tile_window.ys'}", "tile_window.log")
    except Undecided as reason:
        # Name the step at which the invariant breaks
        steps = re.findall(r"^\s+(\d+) \\tile_window_broken\s+1\s",
                           (work / "tile_window.log").read_text().split("model found for base case")[-1], re.M)
        if "base case" in str(reason) and steps:
            raise Undecided(f"the base case breaks the row window invariant at step {min(map(int, steps))}")
        raise
    slot = depth - 1
    print(f"Lemma: two tiles that power up alike and share every input except row_data, row_valid and row_index "
          f"send the same seed_data and seed_valid whenever they took the same row {depth} loads ago, the same "
          f"row before it unless that row is row 0, and the same row after it unless it is row 2", flush=True)
    return slot


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Prove that a tile's seeds depend only on the rows of their window.")
    parser.add_argument("--mutant", help="NET:BIT:CHANGE[@FILE:LINE] of tau_tile, applied to both tiles")
    parser.add_argument("--work", help="directory for the logs and models (default: a temporary one)")
    args = parser.parse_args()
    start = time.monotonic()
    try:
        if args.work:
            Path(args.work).mkdir(parents=True, exist_ok=True)
            prove_window(Path(args.work).resolve(), start + 1500, args.mutant)
        else:
            with tempfile.TemporaryDirectory(prefix="tile_window.") as scratch:
                prove_window(Path(scratch), start + 1500, args.mutant)
        verdict = "PROVEN"
    except Undecided as reason:
        print(f"Not proven: {reason}", flush=True)
        verdict = "FAILS"
    except Exception as error:
        print(f"Not proven: {type(error).__name__}: {error}", flush=True)
        verdict = "FAILS"
    print(f"Run time {time.monotonic() - start:.0f} s", flush=True)
    print(verdict, flush=True)
    sys.exit(0 if verdict == "PROVEN" else 1)
