# Tau block stimulus builder

from tau_block_model import Stimulus
from tau_model import LINKS, grid_to_rows

TARGET_TILES = 0
TARGET_TOP = 1


def configuration_word(target, address, data):
    return (1 << 30) | ((target & 3) << 28) | ((address & 0xFFF) << 16) | (data & 0xFFFF)


def tile_writes(config):
    """List the (target, address, data) writes that load a tile configuration."""
    writes = []
    for tree in range(config.trees):
        base = 32 * tree
        for node in range(7):
            writes.append((TARGET_TILES, base + node, config.thresholds[tree][node]))
            writes.append((TARGET_TILES, base + 8 + node, config.selects[tree][node]))
        for leaf in range(8):
            writes.append((TARGET_TILES, base + 16 + leaf, config.leaves[tree][leaf]))
    for index in range(6):
        writes.append((TARGET_TILES, 0xC0 + index, config.k[index]))
    return writes


def top_writes(delays, minimum_score):
    writes = [(TARGET_TOP, link, delays[link]) for link in range(LINKS)]
    writes.append((TARGET_TOP, 0x010, minimum_score))
    return writes


class Timeline:
    """Stimulus lines, one a cycle, grown on demand."""

    def __init__(self):
        self.lines = []

    def __len__(self):
        return len(self.lines)

    def line(self, cycle):
        while len(self.lines) <= cycle:
            previous = self.lines[-1] if self.lines else None
            stimulus = Stimulus()
            if previous is not None:
                stimulus.enable = previous.enable
                stimulus.bist_enable = previous.bist_enable
            self.lines.append(stimulus)
        return self.lines[cycle]

    def set_range(self, name, value, start, stop):
        for cycle in range(start, stop):
            setattr(self.line(cycle), name, value)

    def reset(self, start, stop):
        self.set_range("rst_n", 0, start, stop)

    def enable(self, start, stop=None, value=1):
        stop = len(self.lines) if stop is None else stop
        self.set_range("enable", value, start, max(stop, start + 1))

    def word(self, cycle, link, value, frame_start=False, valid=True):
        stimulus = self.line(cycle)
        stimulus.link_data[link] = value
        mask = 1 << link
        stimulus.link_valid = (stimulus.link_valid | mask) if valid else (stimulus.link_valid & ~mask)
        if frame_start:
            stimulus.link_frame_start |= mask
        else:
            stimulus.link_frame_start &= ~mask

    def crossing(self, start, rows, skews, links=range(LINKS)):
        """Send one frame on each link, word w of link l at start + w + skew[l]."""
        for link in links:
            for row in range(3):
                self.word(start + row + skews[link], link, rows[row][link], frame_start=row == 0)

    def grid(self, start, grid, skews):
        self.crossing(start, grid_to_rows(grid), skews)

    def configure(self, start, writes, spacing=1):
        """Send register writes on link 0, unframed, from the given cycle on."""
        cycle = start
        for target, address, data in writes:
            self.word(cycle, 0, configuration_word(target, address, data))
            cycle += spacing
        return cycle

    def bist_write(self, cycle, select, address, data):
        stimulus = self.line(cycle)
        stimulus.bist_write_enable = 1
        stimulus.bist_write_select = select
        stimulus.bist_write_address = address
        stimulus.bist_write_data = data

    def bist_read(self, cycle, select, address=0):
        stimulus = self.line(cycle)
        stimulus.bist_read_enable = 1
        stimulus.bist_read_select = select
        stimulus.bist_read_address = address
