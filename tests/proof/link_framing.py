#!/usr/bin/env python3
# Link writer unframe mutant proof

import sys

from block_miter import HERE, add_checker, build, main, prove

LINK_FRAMING = {
    "aligned": "u_read.aligned",
    "framed": [f"g_link[{link}].u_writer.framed" for link in range(8)],
    "count": [f"g_link[{link}].u_writer.count" for link in range(8)],
}


def add_link_framing(netlist):
    add_checker(netlist, "link_framing", LINK_FRAMING, {"broken": ("link_framing_broken", 1)})


def run(mutant, work, deadline):
    build(work, deadline, add_link_framing, mutant)
    prove(work, deadline, f"read_slang --top link_framing {HERE / 'link_framing.sv'}; "
                          f"script {HERE / 'link_framing.ys'}", "link_framing.log")


if __name__ == "__main__":
    sys.exit(main("Prove a link writer mutant equivalent at the ports of tau_block.",
                  "g_link[6].u_writer.framed:0:1@tau_link_writer.sv:44", run, "link_framing"))
