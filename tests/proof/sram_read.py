#!/usr/bin/env python3
# SRAM extra read mutant proof

import sys

from block_miter import HERE, Undecided, add_checker, build, main, prove, tie_low, uncheck

TILE_INPUTS = ("row_data", "row_valid", "row_index", "cfg_write", "cfg_address", "cfg_data", "enable_q",
               "reset_n_sync")
CAPTURES = [f"u_read.g_channel[{link}].u_channel.captured" for link in range(8)]


def name_load(netlist, net):
    # Name the load enable of the register behind a net
    bits = set(netlist.module["netnames"][net]["bits"])
    enables = {cell["connections"]["EN"][0] for cell in netlist.cells.values()
               if "EN" in cell["connections"] and bits & set(cell["connections"].get("Q", []))}
    if len(enables) != 1:
        raise Undecided(f"{net} has no single load enable")
    netlist.module["netnames"][f"load.{net}"] = {"hide_name": 0, "bits": list(enables), "attributes": {}}
    return f"load.{net}"


def add_sram_read(netlist):
    inputs = {
        "read_data": "read_data",
        "capture_load": [name_load(netlist, net) for net in CAPTURES],
        "captured": "u_read.captured",
        "row_load": name_load(netlist, "row_data"),
        "data_load": name_load(netlist, "u_bist.bist_read_data"),
        "read_source": "u_bist.read_source",
    }
    add_checker(netlist, "sram_read", inputs, {
        "read_seen": ("sram_read_data", 256),
        "captured_seen": ("sram_read_captured", 256)})


def run(mutant, work, deadline, func):
    if func:
        print("Assuming scan_enable and scan_mode low in every cycle (func mode)", flush=True)
    else:
        print("Assuming nothing of scan_enable and scan_mode", flush=True)

    def edit(netlist, copy):
        if func:
            tie_low(netlist, "scan_enable")
            tie_low(netlist, "scan_mode")
        count = uncheck(netlist, ["read_data", "u_read.captured"])
        if copy == "gold":
            print(f"Left {count} register bits out of the comparison", flush=True)

    build(work, deadline, add_sram_read, mutant, edit, read_ports=True, tile_inputs=TILE_INPUTS)
    prove(work, deadline, f"read_slang --top sram_read {HERE / 'sram_read.sv'}; "
                          f"script {HERE / 'sram_read.ys'}", "sram_read.log")


if __name__ == "__main__":
    sys.exit(main("Prove an SRAM read mutant equivalent at the ports of tau_block.",
                  "u_read.read_enable:0:1@u_sram7.u_macro", run, "sram_read",
                  [("--func", "assume scan_enable and scan_mode low in every cycle")]))
