#!/usr/bin/env python3
# Fourth seed mutant proof

import json
import sys

from block_miter import (HERE, ROOT, Netlist, Undecided, add_checker, build, main, prove,
                         replace_clock_gates, tie_low, yosys)

TILE_STAGES = {
    "input_valid": "u_row_input.input_valid",
    "column": "column",
    "input_et": "u_row_input.input_et",
    "input_data_word": "u_row_input.input_data_word",
    "window_valid": "u_row_input.window_valid",
    "current_slice": "u_row_input.current_slice",
    "sum_valid": "u_window_sums.sum_valid",
    "local_maximum": "u_window_sums.local_maximum",
    "weight_valid": "u_layer_weights.weight_valid",
    "weight_maximum": "u_layer_weights.weight_local_maximum",
    "partial_valid": "u_cross_multiply.partial_valid",
    "partial_maximum": "u_cross_multiply.partial_local_maximum",
    "product_valid": "u_cross_multiply.product_valid",
    "product_maximum": "u_cross_multiply.product_local_maximum",
    "feature_valid": "u_features.feature_valid",
    "feature_maximum": "u_features.isolated_maximum",
    "node_valid": "u_seed.node_valid",
    "node_maximum": "u_seed.node_isolated_maximum",
    "seed_valid": "u_seed.seed_valid",
}
FOURTH_SEED = {
    "input_valid": "u_collector.input_valid",
    "input_seed_valid": "u_collector.input_seed_valid",
    "compare_valid": "u_collector.compare_valid",
    "selected_valid": "u_collector.u_sort.selected_valid",
    "select_valid": "u_collector.select_valid",
    "sorted_valid": "u_collector.sorted_valid",
}


def prove_spacing(work, deadline):
    # Read six tiles on one row bus
    design = json.loads((ROOT / "designs/tau_block.json").read_text())
    files = " ".join(str(ROOT / f) for f in design["files"] if "tau_tile" in f or "clock_gate" in f)
    print("Reading six tau_tile on one row bus", flush=True)
    code, _ = yosys(f"read_verilog -sv -lib {HERE / 'cell_boxes.v'}; "
                    f"read_slang --top tile_row --ignore-timing --ignore-assertions "
                    f"--no-implicit-memories {files} {HERE / 'tile_row.sv'}; hierarchy -top tile_row; "
                    f"flatten; opt_clean; write_json tiles.json", "tiles.log", work, deadline)
    if code != 0:
        raise Undecided("reading the tiles failed")

    # Replace the clock gates and wire the invariant
    model = json.loads((work / "tiles.json").read_text())
    tiles = Netlist(model["modules"]["tile_row"])
    clock = tiles.module["ports"]["clk"]["bits"][0]
    flops, gates = replace_clock_gates(tiles, clock)
    print(f"Moved {flops} flops onto clk through {gates} clock gates", flush=True)
    add_checker(tiles, "seed_spacing",
                {port: [f"g_tile[{t}].u_tile.{net}" for t in range(6)] for port, net in TILE_STAGES.items()},
                {"adjacent": ("seed_spacing_adjacent", 1), "broken": ("seed_spacing_broken", 1)})
    (work / "tile_row.json").write_text(json.dumps({"creator": model["creator"],
                                                    "modules": {"tile_row": tiles.module}}))

    print("Proving that no two neighbouring tiles raise seed_valid in one cycle", flush=True)
    prove(work, deadline, f"read_slang --top seed_spacing {HERE / 'seed_spacing.sv'}; "
                          f"script {HERE / 'seed_spacing.ys'}", "seed_spacing.log")


def space_seeds(netlist):
    # Read the free seed_valid input through x & ~(x << 1)
    # The map leaves every word without two neighbouring ones unchanged and
    # gives only such words, so it allows exactly what the tiles can send.
    free = netlist.module["ports"]["seed_valid"]["bits"]
    spaced = [free[0]] + [netlist.gate("$and", [free[t], netlist.gate("$not", [free[t - 1]])])
                          for t in range(1, 6)]
    gates = set(spaced) | {cell["connections"]["Y"][0] for name, cell in netlist.cells.items()
                           if name.startswith("$proof$")}
    chosen = dict(zip(free, spaced))
    for cell in netlist.cells.values():
        if cell["connections"].get("Y", [None])[0] in gates:
            continue
        for pin, connected in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [chosen.get(b, b) for b in connected]


def run(mutant, work, deadline):
    prove_spacing(work, deadline)
    print("Assuming scan_enable and scan_mode low in every cycle (func mode)", flush=True)
    print("Assuming no two neighbouring seed_valid bits in any cycle (proven above)", flush=True)

    def add_fourth_seed(netlist):
        add_checker(netlist, "fourth_seed", FOURTH_SEED, {"broken": ("fourth_seed_broken", 1)})

    def edit(netlist, copy):
        tie_low(netlist, "scan_enable")
        tie_low(netlist, "scan_mode")
        space_seeds(netlist)

    build(work, deadline, add_fourth_seed, mutant, edit)
    prove(work, deadline, f"read_slang --top fourth_seed {HERE / 'fourth_seed.sv'}; "
                          f"script {HERE / 'fourth_seed.ys'}", "fourth_seed.log")


if __name__ == "__main__":
    sys.exit(main("Prove a merge mutant of the fourth new seed equivalent at the ports of tau_block.",
                  "u_collector.u_merge.new_over_old:15:0@tau_collector_merge.sv:60", run, "seed_spacing"))
