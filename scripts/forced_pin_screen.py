#!/usr/bin/env python3
# Forced SRAM pin screen

import argparse
import csv
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSIONS = [("func", "slow"), ("bist", "slow"), ("func", "fast"), ("bist", "fast"), ("shift", "fast"), ("capture", "fast")]
GATE = "sg13g2_nor2b_1"
# Signal wire capacitance of the platform's RC settings (setRC.tcl), in pF per um
WIRE_CAP = 1.73072e-4
# Routed length over Manhattan distance assumed for a forced net
DETOUR = 1.5
DERATE = 1.05


def fail(message):
    print(f"forced_pin_screen: FAIL: {message}", flush=True)
    sys.exit(1)


def liberty_group(text, header):
    start = text.find(header)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


def groups(text, pattern):
    found = []
    for match in re.finditer(pattern, text):
        group = liberty_group(text[match.start():], match.group(0))
        if group:
            found.append(group)
    return found


def table(group, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", group, re.S)
    if not match:
        return None
    body = match.group(1)
    indices = [[float(value) for value in re.search(rf'index_{n}\s*\(\s*"([^"]*)"', body).group(1).split(",")]
               for n in (1, 2)]
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
    return indices[0], indices[1], values


def lookup(entry, first, second):
    index1, index2, values = entry

    def bracket(axis, value):
        for position in range(len(axis) - 2):
            if value < axis[position + 1]:
                return position
        return len(axis) - 2

    row = bracket(index1, first)
    column = bracket(index2, second)
    x0, x1 = index1[row], index1[row + 1]
    y0, y1 = index2[column], index2[column + 1]
    fx = (first - x0) / (x1 - x0)
    fy = (second - y0) / (y1 - y0)
    return ((1 - fx) * (1 - fy) * values[row][column] + fx * (1 - fy) * values[row + 1][column]
            + (1 - fx) * fy * values[row][column + 1] + fx * fy * values[row + 1][column + 1])


def main():
    parser = argparse.ArgumentParser(description="Screen the SRAM enable pins that the forcing ECO gates")
    parser.add_argument("--db", default="build/tau_block/final.odb")
    parser.add_argument("--spef", default="build/signoff/tau_block/parasitics")
    parser.add_argument("--tile-views", default="build/tau_tile/abstract")
    parser.add_argument("--work", default="build/forced_pin_screen")
    parser.add_argument("--output", default=None, help="table of the screen (default WORK/screen.txt)")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.work, exist_ok=True)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cell_lib = os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib")
    sram_lib = os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
    for path in (arguments.db, arguments.spef, arguments.tile_views, cell_lib, sram_lib):
        if not os.path.exists(path):
            fail(f"missing {path}")

    # Time the pins in every mode, one session each
    started = time.time()
    jobs = []
    for mode, corner in SESSIONS:
        output = os.path.join(arguments.work, f"{mode}_{corner}.tsv")
        if os.path.exists(output):
            os.remove(output)
        log = open(os.path.join(arguments.work, f"{mode}_{corner}.log"), "w")
        environment = dict(os.environ, MODE=mode, CORNER=corner, SCREEN_DB=arguments.db, SCREEN_SPEF=arguments.spef,
                           SCREEN_OUT=output, TILE_VIEWS=arguments.tile_views)
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/forced_pins.tcl"]
        print(f"forced_pin_screen: timing {mode} at {corner}", flush=True)
        jobs.append((mode, corner, output, log, subprocess.Popen(command, env=environ_clean(environment), stdout=log,
                                                                 stderr=subprocess.STDOUT)))
    rows = {}
    for mode, corner, output, log, job in jobs:
        job.wait()
        log.close()
        if job.returncode != 0 or not os.path.exists(output):
            fail(f"session {mode} {corner} failed, see {log.name}")
        with open(output) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows.setdefault(row["pin"], {})[(mode, corner)] = row
    print(f"forced_pin_screen: {len(SESSIONS)} sessions done in {time.time() - started:.0f} s", flush=True)
    if len(rows) != 48 or any(len(sessions) != len(SESSIONS) for sessions in rows.values()):
        fail(f"expected 48 pins in every session, read {len(rows)}")

    # Read the gate's and the SRAM pins' tables
    with open(cell_lib) as handle:
        cell_text = handle.read()
    gate = liberty_group(cell_text, f"cell ({GATE})")
    arc = None
    for timing in groups(gate or "", r"timing\s*\(\s*\)"):
        if re.search(r'related_pin\s*:\s*"B_N"', timing):
            arc = timing
    if arc is None:
        fail(f"no B_N arc of {GATE} in {cell_lib}")
    gate_tables = {name: table(arc, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    if None in gate_tables.values():
        fail(f"incomplete B_N arc of {GATE}")
    with open(sram_lib) as handle:
        sram_text = handle.read()

    def sram_pin(name):
        found = groups(sram_text, rf"pin\s*\(\s*\"?{name}\"?\s*\)")
        group = found[0] if found else None
        if group is None:
            fail(f"no pin {name} in {sram_lib}")
        capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", group).group(1))
        setup = None
        for timing in groups(group, r"timing\s*\(\s*\)"):
            if "setup_rising" in timing:
                setup = (table(timing, "rise_constraint"), table(timing, "fall_constraint"))
        return capacitance, setup

    # Estimate each pin's cost and room
    lines = []
    header = ("pin", "driver", "fanout", "setup func", "setup bist", "hold fast", "load fF", "gate ns",
              "setup change ns", "cost ns", "room ns")
    lines.append("  ".join(f"{name:>{len(name) if index else 26}}" for index, name in enumerate(header)))
    tight = []
    for pin in sorted(rows, key=lambda name: (int(re.search(r"u_sram(\d)", name).group(1)), name)):
        sessions = rows[pin]
        slow = sessions[("func", "slow")]
        name = pin.split("/")[1]
        capacitance, setup = sram_pin(name)
        length = (abs(float(slow["gate_x"]) - float(slow["pin_x"])) + abs(float(slow["gate_y"]) - float(slow["pin_y"])))
        load = capacitance + WIRE_CAP * DETOUR * max(length, 10.0)
        slew = max(float(slow["slew_rise"]), float(slow["slew_fall"]))
        gate_delay = DERATE * max(lookup(gate_tables["cell_rise"], slew, load), lookup(gate_tables["cell_fall"], slew, load))
        new_rise = lookup(gate_tables["rise_transition"], slew, load)
        new_fall = lookup(gate_tables["fall_transition"], slew, load)
        clock_slew = float(slow["clock_slew"])
        change = 0.0
        if setup and setup[0] and setup[1]:
            change = max(lookup(setup[0], clock_slew, new_rise) - lookup(setup[0], clock_slew, float(slow["slew_rise"])),
                         lookup(setup[1], clock_slew, new_fall) - lookup(setup[1], clock_slew, float(slow["slew_fall"])))
        setup_slacks = [sessions[(mode, "slow")]["setup_slack"] for mode in ("func", "bist")]
        hold = min(float(sessions[(mode, "fast")]["hold_slack"]) for mode in ("func", "bist", "shift", "capture"))
        cost = gate_delay + max(change, 0.0)
        timed = [float(value) for value in setup_slacks if value not in ("INF", "inf")]
        room = min(timed) - cost if timed else float("inf")
        if room < 0.1:
            tight.append(pin)
        lines.append("  ".join([f"{pin:>26}", f"{slow['driver']:>6}", f"{slow['fanout']:>6}",
                                *[f"{value:>10}" if value in ("INF", "inf") else f"{float(value):10.3f}" for value in setup_slacks],
                                f"{hold:9.3f}", f"{load * 1000:7.1f}", f"{gate_delay:7.3f}", f"{change:15.3f}",
                                f"{cost:7.3f}", f"{room:7.3f}"]))
    output = arguments.output or os.path.join(arguments.work, "screen.txt")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    print(f"forced_pin_screen: table in {output}", flush=True)
    if tight:
        fail(f"{len(tight)} pins with less than 0.1 ns of room: {' '.join(tight)}")
    print("forced_pin_screen: PASS, every timed pin keeps at least 0.1 ns after the gate", flush=True)


def environ_clean(environment):
    return {key: value for key, value in environment.items() if value is not None}


if __name__ == "__main__":
    main()
