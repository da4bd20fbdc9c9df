#!/usr/bin/env python3
# Enable reset mutant proof

import json
import re
import sys

from block_miter import (FLOPS, HERE, ROOT, Undecided, add_checker, build, main, make_private,
                         prove, tie_low, uncheck, yosys)

TILE_INPUTS = ("row_data", "row_valid", "row_index", "cfg_write", "cfg_address", "cfg_data", "reset_n_sync")
TILE_OUTPUTS = ("seed_data", "seed_valid")
ENABLE_RESET = {
    "clk": "clk",
    "reset_n": "reset_n_sync",
    "enable_q": "enable_q",
    "aligned": "u_read.aligned",
    "read_valid": "u_read.read_valid",
    "capture_valid": "u_read.capture_valid",
    "row_valid": "u_read.row_valid",
    "tag_valid": "u_collector.tag_valid",
    "collector_valid": [f"u_collector.{stage}_valid" for stage in ("input", "compare", "select", "final", "output")]
                       + ["u_collector.crossing_open"],
    "tag_index": "u_collector.tag_index",
    "framed": [f"g_link[{link}].u_writer.framed" for link in range(8)],
    "count": [f"g_link[{link}].u_writer.count" for link in range(8)],
}


def tile_depth(work, deadline):
    # Read one tile on its own
    design = json.loads((ROOT / "designs/tau_block.json").read_text())
    files = " ".join(str(ROOT / f) for f in design["files"])
    code, _ = yosys(f"read_verilog -sv -lib {HERE / 'cell_boxes.v'}; "
                    f"read_slang --top tau_tile --ignore-timing --ignore-assertions "
                    f"--no-implicit-memories {files}; hierarchy -top tau_tile; flatten; "
                    f"opt_clean; write_json tile.json", "tile.log", work, deadline)
    if code != 0:
        raise Undecided("reading the tile failed")
    module = json.loads((work / "tile.json").read_text())["modules"]["tau_tile"]
    ports = module["ports"]
    clock = ports["clk"]["bits"][0]
    enable = ports["enable"]["bits"][0]

    # Map every bit to its driver
    drivers = {}
    gates = {}
    flops = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind == "sg13g2_slgcp_1":
            gates[pins["GCLK"][0]] = pins
        elif kind in FLOPS or kind in ("$sdff", "$sdffe", "$sdffce"):
            flops[name] = cell
            for b in pins["Q"]:
                drivers[b] = ("flop", name)
        elif re.search(r"ff|latch|mem|^\$(sr|_)", kind) or not kind.startswith("$"):
            raise Undecided(f"cannot trace tile cell {name} ({kind})")
        else:
            sources = [b for pin, bits in pins.items()
                       if cell["port_directions"][pin] == "input" for b in bits]
            for pin, bits in pins.items():
                if cell["port_directions"][pin] == "output":
                    for b in bits:
                        drivers[b] = ("logic", sources)
    inputs = {b: name for name, port in ports.items() if port["direction"] == "input" for b in port["bits"]}

    # Find the flops and input ports behind each bit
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

    # Split the stage flops from the rest
    # A stage flop loads at every edge with enable high, so it holds no
    # state of its own beyond what its cone gives it.
    stage = set()
    depends = {}
    for name, cell in flops.items():
        pins = cell["connections"]
        gate = gates.get(pins["CLK"][0])
        sources = set()
        for pin, bits in pins.items():
            if pin not in ("CLK", "Q"):
                sources |= {s for b in bits for s in cone(b)}
        if gate is None:
            if pins["CLK"][0] != clock:
                raise Undecided(f"tile flop {name} is not clocked from clk")
        else:
            if gate["CLK"][0] != clock:
                raise Undecided(f"tile gate of {name} is not clocked from clk")
            sources |= cone(gate["GATE"][0]) | cone(gate["SCE"][0])
            if gate["GATE"][0] == enable and "EN" not in pins:
                stage.add(name)
        depends[name] = sources

    # Check that nothing else sees the enable or a stage flop
    for name in flops:
        if name not in stage and depends[name] & (stage | {"enable"}):
            raise Undecided(f"tile flop {name} holds state that depends on the enable")

    # Count the stages from the inputs to each output
    level = {}

    def depth(name, path=()):
        if name in path:
            raise Undecided(f"tile flop {name} lies on a loop")
        if name not in level:
            level[name] = 1 + max((depth(s, path + (name,)) for s in depends[name] & stage), default=0)
        return level[name]

    outputs = set()
    for port in TILE_OUTPUTS:
        for b in ports[port]["bits"]:
            outputs |= cone(b)
    if "enable" in outputs:
        raise Undecided("a tile output depends on the enable through logic alone")

    # Check that the scan outputs, which both copies share, stay out of the stages
    # The chains are stitched after synthesis, so the RTL ties them low.
    if any(cone(b) & (stage | {"enable"}) for b in ports["scan_out"]["bits"]):
        raise Undecided("a tile scan output depends on the stages")
    return max((depth(name) for name in outputs & stage), default=0), len(stage), len(flops)


def run(mutant, work, deadline, scan_mode_free):
    if scan_mode_free:
        print("Assuming scan_enable low in every cycle, scan_mode free", flush=True)
    else:
        print("Assuming scan_enable and scan_mode low in every cycle (func mode)", flush=True)

    # Bound the tile stages
    settle, staged, total = tile_depth(work, deadline)
    print(f"Tile: {staged} of {total} flops are stage flops, outputs settle {settle} "
          f"enabled cycles after their inputs", flush=True)
    if settle >= 41:
        raise Undecided("the tiles settle no sooner than the first alignment")

    def add_enable_reset(netlist):
        add_checker(netlist, "enable_reset", ENABLE_RESET, {
            "settled": ("enable_reset_settled", 1),
            "enable_seen": ("enable_reset_enable", 1),
            "index_seen": ("enable_reset_index", 18),
            "broken": ("enable_reset_broken", 1)})

    def edit(netlist, copy):
        tie_low(netlist, "scan_enable")
        if not scan_mode_free:
            tie_low(netlist, "scan_mode")
        for port in TILE_OUTPUTS:
            make_private(netlist, port, "enable_reset_settled", copy)
        count = uncheck(netlist, ["enable_q", "u_collector.tag_index"])
        if copy == "gold":
            print(f"Left {count} register bits out of the comparison", flush=True)

    build(work, deadline, add_enable_reset, mutant, edit, read_ports=True, tile_inputs=TILE_INPUTS)
    prove(work, deadline, f"read_slang -G SETTLE={settle} --top enable_reset {HERE / 'enable_reset.sv'}; "
                          f"script {HERE / 'enable_reset.ys'}", "enable_reset.log")


if __name__ == "__main__":
    sys.exit(main("Prove the enable_q reset mutant equivalent at the ports of tau_block in func mode.",
                  "enable_q:0:noreset", run, "enable_reset",
                  [("--scan-mode-free", "assume only scan_enable low and leave scan_mode free")]))
