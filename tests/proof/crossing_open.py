#!/usr/bin/env python3
# Crossing-open mutant proof

import sys

from block_miter import HERE, add_checker, build, main, prove

ROW_ORDER = {
    "aligned": "u_read.aligned",
    "row_count": "u_read.row_count",
    "read_valid": "u_read.read_valid",
    "read_index": "u_read.read_index",
    "capture_valid": "u_read.capture_valid",
    "capture_index": "u_read.capture_index",
    "row_valid": "u_read.row_valid",
    "row_index": "u_read.row_index",
    "tag_valid": "u_collector.tag_valid",
    "tag_index": "u_collector.tag_index",
    "input_valid": "u_collector.input_valid",
    "input_index": "u_collector.input_index",
    "compare_valid": "u_collector.compare_valid",
    "compare_index": "u_collector.compare_index",
    "select_valid": "u_collector.select_valid",
    "select_index": "u_collector.select_index",
}


def add_row_order(netlist):
    add_checker(netlist, "row_order", ROW_ORDER, {"broken": ("row_order_broken", 1)})


def run(mutant, work, deadline):
    build(work, deadline, add_row_order, mutant)
    prove(work, deadline, f"read_slang --top row_order {HERE / 'row_order.sv'}; "
                          f"script {HERE / 'crossing_open.ys'}", "crossing_open.log")


if __name__ == "__main__":
    sys.exit(main("Prove a collector mutant equivalent at the ports of tau_block.",
                  "u_collector.crossing_open:0:invert", run, "crossing_open"))
