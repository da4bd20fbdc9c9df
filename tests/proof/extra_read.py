#!/usr/bin/env python3
# SRAM extra read mutant proof

import json
import sys

from block_miter import HERE, Undecided, build, main, prove, tie_low
from stale_row import UNCOMPARED, WATCHED, make_miter, watch
from tile_window import prove_window

SRAM_WATCHED = dict(WATCHED, **{
    "read_data": ["read_data"],
    "mode_delayed": ["u_bist.mode_delayed"],
    "read_valid": ["u_read.read_valid"],
    "capture_valid": ["u_read.capture_valid"],
    "read_pending": ["u_bist.read_pending"],
    "pending_source": ["u_bist.pending_source"],
    "read_captured": ["u_bist.read_captured"],
    "read_source": ["u_bist.read_source"],
})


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
        compared.append(watch(netlist.module, SRAM_WATCHED, UNCOMPARED + ["read_data"]))

    build(work, deadline, lambda netlist: None, mutant, edit, read_ports=True, tile_inputs=("row_data",))
    print(f"Compared {compared[0]} register bits in every cycle and the others where they hold a row "
          f"or a read word of the original", flush=True)
    make_miter(json.loads((work / "pair.json").read_text()), work, sram=True)
    prove(work, deadline, f"read_slang -G STALE=0 --top stale_row --top row_window --top sram_window {HERE / 'stale_row.sv'} "
                          f"{HERE / 'row_window.sv'} {HERE / 'sram_window.sv'}; "
                          f"script {HERE / 'extra_read.ys'}", "extra_read.log")


if __name__ == "__main__":
    sys.exit(main("Prove an SRAM read mutant equivalent at the ports of tau_block in func mode.",
                  "u_read.read_enable:0:1@u_sram7.u_macro", run, "extra_read"))
