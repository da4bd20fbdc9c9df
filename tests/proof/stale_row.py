#!/usr/bin/env python3
# Stale row mutant proof

import json
import sys

from block_miter import FLOPS, HERE, ONE, ZERO, Undecided, build, main, prove, tie_low
from tile_window import prove_window

TILE_PORTS = ("seed_data", "seed_valid")
STAGES = [("u_read.read_valid", "u_read.read_index"), ("u_read.capture_valid", "u_read.capture_index"),
          ("u_read.row_valid", "u_read.row_index")] + \
         [(f"u_collector.tag_valid:{k}", f"u_collector.tag_index:{16 - 2 * k}") for k in range(9)] + \
         [(f"u_collector.{stage}_valid", f"u_collector.{stage}_index") for stage in ("input", "compare", "select")]
WATCHED = {
    "aligned": ["u_read.aligned"],
    "keep": ["u_read.keep"],
    "row_count": ["u_read.row_count"],
    "open": ["u_collector.crossing_open"],
    "captured": ["u_read.captured"],
    "row_data": ["row_data"],
    "row_valid": ["row_valid"],
    "row_index": ["row_index"],
    "enable_q": ["enable_q"],
    "reset_n_sync": ["reset_n_sync"],
    "input_seed": ["u_collector.input_seed_data", "u_collector.input_seed_valid"],
    "compare_seed": ["u_collector.u_sort.compare_data", "u_collector.u_sort.compare_valid",
                     "u_collector.u_sort.compare_ahead"],
    "sorted": ["u_collector.sorted_data", "u_collector.sorted_valid"],
    "best": ["u_collector.best_data", "u_collector.best_valid"],
}
UNCOMPARED = ["u_read.capture_valid", "u_read.capture_index", "u_read.captured", "row_data", "u_read.row_valid",
              "u_read.row_index", "u_collector.tag_valid", "u_collector.tag_index", "u_collector.input_valid",
              "u_collector.input_index", "u_collector.compare_valid", "u_collector.compare_index",
              "u_collector.select_valid", "u_collector.select_index", "u_collector.crossing_open"] + \
             [net for group in ("input_seed", "compare_seed", "sorted", "best") for net in WATCHED[group]]


def net_bits(module, name):
    # Read NET, or NET:LOW for one valid bit or the two index bits from LOW
    net, _, low = name.partition(":")
    bits = module["netnames"][net]["bits"]
    if not low:
        return bits
    return bits[int(low):int(low) + (2 if "index" in net else 1)]


def watch(module, watched=WATCHED, uncompared=UNCOMPARED):
    # Bring the watched nets and every register out as ports
    for port, names in watched.items():
        module["ports"][f"watch.{port}"] = {"direction": "output",
                                            "bits": [b for n in names for b in net_bits(module, n)]}
    module["ports"]["watch.valid"] = {"direction": "output", "bits": [net_bits(module, v)[0] for v, _ in STAGES]}
    module["ports"]["watch.index"] = {"direction": "output",
                                      "bits": [b for _, i in STAGES for b in net_bits(module, i)]}
    hidden = {b for name in uncompared for b in module["netnames"][name]["bits"]}
    names = {}
    for net, entry in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
        names.setdefault(tuple(entry["bits"]), net)
    count = 0
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOPS:
            continue
        q = cell["connections"]["Q"]
        kind = "hidden" if set(q) & hidden else "reg"
        port = f"{kind}.{names.get(tuple(q), name)}"
        if port in module["ports"]:
            raise Undecided(f"two registers would share the port {port}")
        module["ports"][port] = {"direction": "output", "bits": q}
        count += len(q) if kind == "reg" else 0
    return count


def make_miter(pair, work, sram=False):
    # Join the copies, share the inputs and compare the registers and ports
    gold, gate = pair["modules"]["tau_block"], pair["modules"]["tau_mutant"]
    module = {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}}
    counter = [2]
    cells = module["cells"]

    def bits(width):
        counter[0] += width
        return list(range(counter[0] - width, counter[0]))

    def port(name, direction, width, shown=True):
        new = bits(width)
        if shown:
            module["ports"][name] = {"direction": direction, "bits": new}
        module["netnames"][name] = {"hide_name": 0, "bits": new, "attributes": {}}
        return new

    def compared(name):
        return name.split(".")[0] not in ("watch", "hidden", "tile_input")

    def cell(kind, parameters, pins, directions, name=None):
        name = name or f"$miter${len(cells)}"
        cells[name] = {"hide_name": int(name.startswith("$")), "type": kind, "parameters": parameters,
                       "attributes": {}, "port_directions": directions, "connections": pins}

    def width(value):
        return bin(value)[2:].zfill(32)

    nets = {}
    for copy, body in (("gold", gold), ("gate", gate)):
        pins, directions = {}, {}
        for name, entry in body["ports"].items():
            size = len(entry["bits"])
            directions[name] = entry["direction"]
            if entry["direction"] == "output":
                pins[name] = nets[f"{copy}_{name}"] = port(f"{copy}_{name}", "output", size, compared(name))
            else:
                if f"in_{name}" not in module["ports"]:
                    port(f"in_{name}", "input", size)
                pins[name] = module["ports"][f"in_{name}"]["bits"]
        nets[copy] = (pins, directions)

    # Give the mutant its own tile outputs where the rows differ
    share = bits(1)
    for name in TILE_PORTS:
        shared = module["ports"][f"in_{name}"]["bits"]
        private = port(f"in_private.{name}", "input", len(shared))
        chosen = bits(len(shared))
        cell("$mux", {"WIDTH": width(len(shared))}, {"A": private, "B": shared, "S": share, "Y": chosen},
             {"A": "input", "B": "input", "S": "input", "Y": "output"})
        nets["gate"][0][name] = chosen
    for copy, body in (("gold", "tau_block"), ("gate", "tau_mutant")):
        cell(body, {}, nets[copy][0], nets[copy][1], name=copy)

    # Compare every port and register except the rows the mutant adds
    differs = []
    for name, entry in gold["ports"].items():
        if entry["direction"] != "output" or not compared(name):
            continue
        size = len(entry["bits"])
        differs += bits(1)
        cell("$ne", {"A_SIGNED": ZERO, "B_SIGNED": ZERO, "A_WIDTH": width(size), "B_WIDTH": width(size),
                     "Y_WIDTH": ONE}, {"A": nets[f"gold_{name}"], "B": nets[f"gate_{name}"], "Y": differs[-1:]},
             {"A": "input", "B": "input", "Y": "output"})
    trigger = port("trigger", "output", 1)
    cell("$reduce_or", {"A_SIGNED": ZERO, "A_WIDTH": width(len(differs)), "Y_WIDTH": ONE},
         {"A": differs, "Y": trigger}, {"A": "input", "Y": "output"})

    # Record the rows that the tiles of both copies take
    same_row, row_index, forget = port("row_window_same_row", "output", 10), bits(20), bits(1)
    cell("$not", {"A_SIGNED": ZERO, "A_WIDTH": ONE, "Y_WIDTH": ONE}, {"A": module["ports"]["in_rst_n"]["bits"],
         "Y": forget}, {"A": "input", "Y": "output"})
    rows = {"clk": module["ports"]["in_clk"]["bits"], "load": nets["gold_watch.enable_q"], "forget": forget,
            "same_row": same_row, "row_index": row_index, "same_seed": share}
    for copy, side in (("gold", "first"), ("gate", "second")):
        for name in ("row_data", "row_valid", "row_index"):
            rows[f"{side}_{name}"] = nets[f"{copy}_watch.{name}"]
    cell("row_window", {}, rows, {p: "output" if p in ("same_row", "row_index", "same_seed") else "input"
                                  for p in rows}, name="u_row_window")

    # Check the stale row invariant
    checks = {"clk": module["ports"]["in_clk"]["bits"], "reset_n": nets["gold_watch.reset_n_sync"],
              "aligned": nets["gold_watch.aligned"], "keep": nets["gold_watch.keep"],
              "row_count": nets["gold_watch.row_count"], "same_row": same_row, "row_index": row_index,
              "position": port("stale_row_position", "output", 5), "broken": port("stale_row_broken", "output", 1)}
    for copy in ("gold", "gate"):
        for name in ("valid", "index", "open", "captured", "row_data", "input_seed", "compare_seed", "sorted",
                     "best"):
            checks[f"{copy}_{name}"] = nets[f"{copy}_watch.{name}"]
    cell("stale_row", {}, checks, {p: "output" if p in ("position", "broken") else "input" for p in checks},
         name="u_stale_row")
    # Check the SRAM read data
    if sram:
        reads = {"broken": port("sram_window_broken", "output", 1)}
        for name in ("aligned", "mode_delayed", "read_valid", "capture_valid", "read_pending", "pending_source",
                     "read_captured", "read_source"):
            reads[name] = nets[f"gold_watch.{name}"]
        for copy in ("gold", "gate"):
            for name in ("read_data", "captured"):
                reads[f"{copy}_{name}"] = nets[f"{copy}_watch.{name}"]
        cell("sram_window", {}, reads, {p: "output" if p == "broken" else "input" for p in reads},
             name="u_sram_window")
    pair["modules"]["miter"] = module
    (work / "miter.json").write_text(json.dumps(pair))


def run(mutant, work, deadline):
    # Prove the tile lemma first
    slot = prove_window(work, deadline)
    if slot != 8:
        raise Undecided(f"the tiles send a row's seeds after {slot + 1} loads, not after the 9 tag stages")
    print("Assuming scan_enable and scan_mode low in every cycle (func mode)", flush=True)
    print("Assuming the tile outputs of both copies match where the row window lemma above says so", flush=True)

    compared = []

    def edit(netlist, copy):
        tie_low(netlist, "scan_enable")
        tie_low(netlist, "scan_mode")
        compared.append(watch(netlist.module))

    build(work, deadline, lambda netlist: None, mutant, edit, tile_inputs=("row_data",))
    print(f"Compared {compared[0]} register bits in every cycle and the others where they hold a row "
          f"of the original", flush=True)
    make_miter(json.loads((work / "pair.json").read_text()), work)
    prove(work, deadline, f"read_slang --top stale_row --top row_window {HERE / 'stale_row.sv'} {HERE / 'row_window.sv'}; "
                          f"script {HERE / 'stale_row.ys'}", "stale_row.log")


if __name__ == "__main__":
    sys.exit(main("Prove a read side mutant that sends a stale row equivalent at the ports of tau_block.",
                  "u_read.read_valid:0:1", run, "stale_row"))
