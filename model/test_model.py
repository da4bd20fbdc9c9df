#!/usr/bin/env python3
# Tau model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tau_block_model import Expected, Stimulus, TauBlockModel  # noqa: E402
from tau_model import (TileConfig, classify, empty_grid, local_maximum,  # noqa: E402
                       score_crossing, seed_features)
from tau_stimulus import (TARGET_TOP, Timeline, configuration_word,  # noqa: E402
                          top_writes)

passed = 0
failed = 0


def check(name, got, expected):
    """Compare one value and report it; return True on a match."""
    global passed, failed
    if got == expected:
        passed += 1
        print("  pass  %s" % name)
        return True
    failed += 1
    print("  FAIL  %s: got %r, expected %r" % (name, got, expected))
    return False


def middle(grid, column, row, et):
    grid[column][row][1] = et


# Lone tau at column 2, row 1 (seed index 8)
def lone_tau_grid(seed_et=100):
    grid = empty_grid()
    grid[2][1] = [20, seed_et, 10, 5]
    return grid


def lone_tau_config():
    config = TileConfig(4)
    config.k = [512, 256, 1023, 100, 600, 50]
    config.selects[0] = [7] * 7
    config.thresholds[0] = [50, 0, 90, 0, 0, 99, 100]
    config.leaves[0][6] = 37
    config.selects[1] = [1] * 7
    config.thresholds[1] = [-62, -63, 0, 0, -61, 0, 0]
    config.leaves[1][2] = -5
    config.selects[2] = [0] * 7
    config.thresholds[2] = [285] * 7
    config.leaves[2][0] = 11
    config.selects[3] = [2] * 7
    config.thresholds[3] = [-57] * 7
    config.leaves[3][7] = -128
    return config


def test_lone_tau():
    print("lone tau")
    config = lone_tau_config()
    seed = score_crossing(lone_tau_grid(), config)[8]
    check("core", seed.core, 1140)
    check("wide", seed.wide, 1140)
    check("hadronic", seed.hadronic, 55)
    check("total", seed.total, 1195)
    check("features", seed.features, [285, -62, -56, 1140, 1140, 55, 1195, 100])
    check("isolation difference", seed.isolation_difference, -57000)
    check("score", seed.score, -85)
    check("seed word", seed.word, 0xFAB09568)
    check("candidates at minimum -100", classify(lone_tau_grid(), config, -100), [0xFAB09568])
    check("candidates at minimum -85", classify(lone_tau_grid(), config, -85), [0xFAB09568])
    check("candidates at minimum -84", classify(lone_tau_grid(), config, -84), [])


def test_wrong_input():
    print("wrong input is caught")
    global passed, failed
    config = lone_tau_config()
    seed = score_crossing(lone_tau_grid(seed_et=101), config)[8]
    before = failed
    print("  (the next line must fail: seed Et 101 against the values for 100)")
    caught = not check("core with seed Et 101", seed.core, 1140)
    failed = before
    if caught:
        passed += 1
        print("  pass  mismatch reported")
    else:
        failed += 1
        print("  FAIL  mismatch not reported")


def test_clipping():
    print("clipping")
    config = TileConfig(4)

    # Top-left corner
    grid = empty_grid()
    middle(grid, 0, 0, 200)
    middle(grid, 1, 1, 30)
    middle(grid, 2, 0, 50)
    middle(grid, 3, 0, 70)
    middle(grid, 0, 2, 90)
    seeds = score_crossing(grid, config)
    check("corner (0,0) core", seeds[0].core, 1840)
    check("corner (0,0) wide", seeds[0].wide, 2240)
    check("seed (3,0) core", seeds[3].core, 960)
    check("seed (3,0) wide", seeds[3].wide, 1200)
    check("seed (0,2) core", seeds[12].core, 960)
    check("seed (0,2) wide", seeds[12].wide, 960)
    check("valid seeds", [seed.index for seed in seeds if seed.valid], [0, 3, 12])

    # Bottom-right corner
    grid = empty_grid()
    middle(grid, 5, 2, 300)
    middle(grid, 3, 2, 40)
    middle(grid, 5, 1, 20)
    middle(grid, 2, 2, 60)
    grid[4][2][0] = 10
    grid[5][2][3] = 100
    grid[5][0][3] = 500
    seeds = score_crossing(grid, config)
    check("corner (5,2) core", seeds[17].core, 2660)
    check("corner (5,2) wide", seeds[17].wide, 2980)
    check("corner (5,2) hadronic", seeds[17].hadronic, 1100)
    check("corner (5,2) total", seeds[17].total, 3760)
    check("candidates", classify(grid, config, 0), [0x640E, 0x1D611])


def test_saturation():
    print("saturation")
    config = TileConfig(4)
    config.k = [1023, 0, 1023, 0, 1023, 1023]
    grid = [[[1023] * 4 for _ in range(3)] for _ in range(6)]
    seeds = score_crossing(grid, config)
    check("sums at 65535", (seeds[8].core, seeds[8].wide, seeds[8].hadronic, seeds[8].total),
          (65535, 65535, 65535, 65535))
    check("corner core 65535, hadronic 45012", (seeds[0].core, seeds[0].hadronic), (65535, 45012))
    check("features", seeds[8].features, [32767, 32767, -32768, 32767, 32767, 32767, 32767, 1023])
    check("only seed 0 is a local maximum", [seed.index for seed in seeds if seed.local_maximum], [0])
    check("candidate", classify(grid, config, 0), [0xFFFE0])

    # Core at 65528 and at 65536
    grid = empty_grid()
    for column in (1, 2, 3):
        for row in (0, 1, 2):
            middle(grid, column, row, 1023)
    middle(grid, 3, 2, 7)
    check("core 65528", seed_features(grid, 2, 1, config.k).core, 65528)
    middle(grid, 3, 2, 8)
    check("core 65536 saturates", seed_features(grid, 2, 1, config.k).core, 65535)

    # Hadronic at 65527 and 65538, total of core 65528 and hadronic 8
    grid = empty_grid()
    for column in (1, 2, 3):
        for row in (0, 1, 2):
            grid[column][row][3] = 662
    grid[3][2][3] = 661
    check("hadronic 65527", seed_features(grid, 2, 1, config.k).hadronic, 65527)
    grid[3][2][3] = 662
    check("hadronic 65538 saturates", seed_features(grid, 2, 1, config.k).hadronic, 65535)


def test_neighbours():
    print("equal neighbours")
    config = TileConfig(4)
    grid = empty_grid()
    middle(grid, 2, 1, 300)
    middle(grid, 3, 1, 300)
    check("left of an equal pair wins", (local_maximum(grid, 2, 1), local_maximum(grid, 3, 1)),
          (True, False))
    grid = empty_grid()
    middle(grid, 4, 0, 300)
    middle(grid, 4, 1, 300)
    check("upper of an equal pair wins", (local_maximum(grid, 4, 0), local_maximum(grid, 4, 1)),
          (True, False))
    grid = empty_grid()
    middle(grid, 1, 2, 300)
    middle(grid, 2, 1, 300)
    check("diagonal pair", [seed.index for seed in score_crossing(grid, config) if seed.valid], [8])


def test_equal_scores():
    print("equal scores")
    config = TileConfig(4)
    config.leaves[0] = [7] * 8
    grid = empty_grid()
    for column, row in ((4, 2), (2, 2), (0, 2), (4, 0), (2, 0), (0, 0)):
        middle(grid, column, row, 100)
    words = classify(grid, config, 7)
    check("four lowest indices", [word & 31 for word in words], [0, 2, 4, 12])
    check("score field", [word >> 20 for word in words], [7] * 4)
    check("minimum 8 rejects all", classify(grid, config, 8), [])

    # Higher score first, then index
    config.selects[0] = [7] * 7
    config.thresholds[0] = [150] * 7
    config.leaves[0] = [1, 2, 3, 4, 5, 6, 7, 9]
    middle(grid, 4, 2, 200)
    check("ranked", [word & 31 for word in classify(grid, config, -2048)], [16, 0, 2, 4])


def test_empty_crossing():
    print("empty crossing")
    config = TileConfig(4)
    config.leaves[0] = [50] * 8
    seeds = score_crossing(empty_grid(), config)
    check("seed 0 scores 50", seeds[0].score, 50)
    check("seed 0 is a local maximum and isolated", (seeds[0].local_maximum, seeds[0].isolated),
          (True, True))
    check("seed 0 not valid", seeds[0].valid, False)
    check("no candidate", classify(empty_grid(), config, 0), [])


def test_isolation_zero():
    print("isolation difference zero")
    config = TileConfig(4)
    config.k = [0, 0, 0, 0, 3, 1]
    grid = empty_grid()
    middle(grid, 2, 1, 3)
    middle(grid, 4, 1, 1)
    seeds = score_crossing(grid, config)
    check("difference 0", seeds[8].isolation_difference, 0)
    check("passes", [seed.index for seed in seeds if seed.valid], [8])
    middle(grid, 4, 1, 2)
    seeds = score_crossing(grid, config)
    check("difference 24", seeds[8].isolation_difference, 24)
    check("fails", [seed.index for seed in seeds if seed.valid], [])


def traffic(timeline, start, stop, tau_crossings, tau_grid):
    """Send framed empty crossings on every link, skew 0, with a tau in the listed ones."""
    sent = {}
    cycle = start
    number = 0
    while cycle + 3 <= stop:
        grid = tau_grid if number in tau_crossings else empty_grid()
        timeline.grid(cycle, grid, [0] * 8)
        sent[number] = cycle
        cycle += 3
        number += 1
    return sent


def rising_outputs(expected):
    return [(cycle, line.cand_data[0]) for cycle, line in enumerate(expected)
            if line.cand_valid and line.check_cand]


def test_latency():
    print("port-to-port latency")
    config = TileConfig(4)
    tau = lone_tau_grid()
    word = classify(tau, config, 0)[0]
    for delay in (1, 3, 41):
        timeline = Timeline()
        timeline.reset(0, 4)
        after = timeline.configure(8, top_writes([delay] * 8, 0))
        timeline.enable(after, after + 1)
        sent = traffic(timeline, after + 4, after + 4 + 3 * 110, (60,), tau)
        timeline.line(len(timeline) + 60)
        timeline.enable(after, len(timeline))
        expected = TauBlockModel(4).run(timeline.lines)
        edge = sent[60] + 1
        check("delay %d: one candidate at P + 3*D0 + 20" % delay, rising_outputs(expected),
              [(edge + 3 * delay + 20, word)])


def test_freeze():
    print("freeze")
    config = TileConfig(4)
    tau = lone_tau_grid()
    word = classify(tau, config, 0)[0]
    timeline = Timeline()
    timeline.reset(0, 4)
    sent = traffic(timeline, 10, 10 + 3 * 200, (90, 98, 150), tau)
    timeline.enable(9, len(timeline))
    freeze = sent[100] + 1
    timeline.enable(freeze, freeze + 2, value=0)
    expected = TauBlockModel(4).run(timeline.lines)
    frozen = [line.cand_valid for line in expected[freeze + 1:freeze + 3]]
    check("low while frozen", frozen, [0, 0])
    outputs = [cycle for cycle, line in enumerate(expected) if line.cand_valid]
    check("nothing between freeze and realignment",
          [cycle for cycle in outputs if freeze < cycle < sent[150]], [])
    check("tau in flight dropped, later one at P + 23", rising_outputs(expected),
          [(sent[90] + 1 + 23, word), (sent[150] + 1 + 23, word)])


def test_bist_and_reset():
    print("reset, first access and BIST readback")
    timeline = Timeline()
    timeline.reset(0, 4)
    first = 6
    config_word = configuration_word(TARGET_TOP, 0, 4)
    timeline.word(first, 0, config_word, frame_start=True)
    timeline.bist_read(first, 0, 3)
    timeline.set_range("bist_enable", 1, 20, 40)
    timeline.bist_write(21, 0x01, 3, 0xDEAD)
    timeline.bist_read(24, 9)
    timeline.bist_read(25, 0, 3)
    timeline.bist_write(26, 0x81, 100, 0x12345678)
    timeline.bist_read(27, 7, 100)
    timeline.bist_write(28, 0x01, 101, 0xCAFE)
    timeline.bist_read(28, 0, 101)
    timeline.bist_read(29, 8)
    timeline.line(45)
    model = TauBlockModel(4)
    expected = model.run(timeline.lines)
    data = [line.bist_read_data if line.check_bist else None for line in expected]
    check("read data 0 in and after reset", data[1:28], [0] * 27)
    check("link 1 pointer 15 at entry, seen at line 28", data[28], 15)
    check("framing word at address 3 of macro 0, guard write ignored", data[29], config_word)
    check("write to macros 0 and 7 read back", data[31], 0x12345678)
    check("read and write of one word left open", data[32], None)
    check("link 0 pointer 17 after framing", data[33], 17)
    check("link 0 delay taken from the first access", model.delays[0], 4)


def test_format():
    print("case line format")
    fields = [("rst_n", 1, 338), ("enable", 1, 337), ("bist_enable", 1, 336),
              ("bist_write_enable", 1, 335), ("bist_write_select", 0x80, 334),
              ("bist_write_address", 1, 318), ("bist_write_data", 0x80000000, 317),
              ("bist_read_enable", 1, 285), ("bist_read_select", 1, 281),
              ("bist_read_address", 0x100, 280), ("link_valid", 0x80, 271), ("link_frame_start", 1, 256)]
    for name, value, bit in fields:
        stimulus = Stimulus()
        stimulus.rst_n = 0
        setattr(stimulus, name, value)
        check("stimulus %s at bit %d" % (name, bit), stimulus.encode(), 1 << bit)
    stimulus = Stimulus()
    stimulus.rst_n = 0
    stimulus.link_data[7] = 0x80000000
    stimulus.link_data[0] = 1
    check("link data ends", stimulus.encode(), (1 << 255) | 1)
    expected = Expected(0b1000, [0, 0, 0, 0xFFFFFFFF], 0x1234)
    check("expect line", "%042x" % expected.encode(), "38" + "ffffffff" + "0" * 24 + "00001234")
    expected = Expected(0, [0] * 4, None)
    check("open read data clears its check bit", expected.encode() >> 165, 0)


def main():
    for test in (test_lone_tau, test_clipping, test_saturation, test_neighbours, test_equal_scores,
                 test_empty_crossing, test_isolation_zero, test_wrong_input, test_latency,
                 test_freeze, test_bist_and_reset, test_format):
        test()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
