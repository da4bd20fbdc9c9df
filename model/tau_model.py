# Tau classifier crossing model

COLUMNS = 6
ROWS = 3
LAYERS = 4
LINKS = 8
SEEDS = COLUMNS * ROWS
CANDIDATES = 4

ZERO_WORD = 0x80000000
WORD_MASK = 0xFFFFFFFF

# Layer weights in units of 1/8: front, middle, back, hadronic
WEIGHTS = (10, 8, 14, 11)

TILE_ADDRESS_K = 0xC0


def sat16(value):
    return min(value, 65535)


def sat_s16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def word_type(word):
    return (word >> 30) & 3


def word_et(word):
    if word_type(word) != 0:
        return (0, 0, 0)
    return tuple((word >> (10 * slot)) & 0x3FF for slot in range(3))


def data_word(et_values):
    word = 0
    for slot, et in enumerate(et_values):
        assert 0 <= et <= 1023
        word |= et << (10 * slot)
    return word


def supercell_position(link, slot):
    cell = 3 * link + slot
    return cell // 4, cell % 4


class TileConfig:
    """Configuration registers of every tile (all zero after reset)."""

    def __init__(self, trees=4):
        assert 3 <= trees <= 6
        self.trees = trees
        self.thresholds = [[0] * 7 for _ in range(trees)]
        self.selects = [[0] * 7 for _ in range(trees)]
        self.leaves = [[0] * 8 for _ in range(trees)]
        self.k = [0] * 6

    def copy(self):
        other = TileConfig(self.trees)
        other.thresholds = [list(row) for row in self.thresholds]
        other.selects = [list(row) for row in self.selects]
        other.leaves = [list(row) for row in self.leaves]
        other.k = list(self.k)
        return other

    def state(self):
        return (tuple(map(tuple, self.thresholds)), tuple(map(tuple, self.selects)),
                tuple(map(tuple, self.leaves)), tuple(self.k))

    def write(self, address, data):
        """Apply one write of the tile bus (address 7:0, data 15:0)."""
        address &= 0xFF
        data &= 0xFFFF
        if TILE_ADDRESS_K <= address < TILE_ADDRESS_K + 6:
            self.k[address - TILE_ADDRESS_K] = data & 0x3FF
            return
        tree = address >> 5
        offset = address & 31
        if tree >= self.trees:
            return
        if offset < 7:
            self.thresholds[tree][offset] = signed(data, 16)
        elif 8 <= offset < 15:
            self.selects[tree][offset - 8] = data & 7
        elif 16 <= offset < 24:
            self.leaves[tree][offset - 16] = signed(data, 8)


def rows_to_grid(rows):
    """Turn three rows of eight link words into Et[column][row][layer]."""
    grid = [[[0] * LAYERS for _ in range(ROWS)] for _ in range(COLUMNS)]
    for row in range(ROWS):
        for link in range(LINKS):
            for slot, et in enumerate(word_et(rows[row][link])):
                column, layer = supercell_position(link, slot)
                grid[column][row][layer] = et
    return grid


def grid_to_rows(grid):
    rows = []
    for row in range(ROWS):
        words = []
        for link in range(LINKS):
            values = []
            for slot in range(3):
                column, layer = supercell_position(link, slot)
                values.append(grid[column][row][layer])
            words.append(data_word(values))
        rows.append(words)
    return rows


def empty_grid():
    return [[[0] * LAYERS for _ in range(ROWS)] for _ in range(COLUMNS)]


def et_at(grid, column, row, layer):
    if 0 <= column < COLUMNS and 0 <= row < ROWS:
        return grid[column][row][layer]
    return 0


def window_sum(grid, column, row, layer, half_width):
    total = 0
    for dc in range(-half_width, half_width + 1):
        for dr in (-1, 0, 1):
            total += et_at(grid, column + dc, row + dr, layer)
    return total


class Seed:
    pass


def seed_features(grid, column, row, k):
    seed = Seed()
    seed.column = column
    seed.row = row
    seed.index = 6 * row + column
    seed.et = grid[column][row][1]

    # Window sums per layer
    core_sums = [window_sum(grid, column, row, layer, 1) for layer in range(3)]
    wide_sums = [window_sum(grid, column, row, layer, 2) for layer in range(3)]
    hadronic_sum = window_sum(grid, column, row, 3, 1)
    seed.core_sums = core_sums
    seed.wide_sums = wide_sums
    seed.hadronic_sum = hadronic_sum

    # Weighted and saturated sums
    seed.core = sat16(sum(WEIGHTS[layer] * core_sums[layer] for layer in range(3)))
    seed.wide = sat16(sum(WEIGHTS[layer] * wide_sums[layer] for layer in range(3)))
    seed.hadronic = sat16(WEIGHTS[3] * hadronic_sum)
    seed.total = sat16(seed.core + seed.hadronic)

    # Cross-multiplied features
    difference0 = seed.core * k[0] - seed.wide * k[1]
    difference1 = seed.hadronic * k[2] - seed.total * k[3]
    difference2 = (seed.wide - seed.core) * k[4] - seed.core * k[5]
    seed.isolation_difference = difference2
    seed.isolated = difference2 <= 0
    seed.features = [
        sat_s16(difference0 >> 10),
        sat_s16(difference1 >> 10),
        sat_s16(difference2 >> 10),
        min(seed.core, 32767),
        min(seed.wide, 32767),
        min(seed.hadronic, 32767),
        min(seed.total, 32767),
        seed.et,
    ]
    return seed


def tree_leaf(features, thresholds, selects):
    node = 0
    while node < 3:
        right = features[selects[node]] > thresholds[node]
        node = 2 * node + (2 if right else 1)
    right = features[selects[node]] > thresholds[node]
    return 2 * (node - 3) + (1 if right else 0)


def tree_score(features, config):
    score = 0
    for tree in range(config.trees):
        leaf = tree_leaf(features, config.thresholds[tree], config.selects[tree])
        score += config.leaves[tree][leaf]
    assert -2048 <= score <= 2047
    return score


def local_maximum(grid, column, row):
    seed_et = grid[column][row][1]
    index = 6 * row + column
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            if dr == 0 and dc == 0:
                continue
            neighbour_column = column + dc
            neighbour_row = row + dr
            if not (0 <= neighbour_column < COLUMNS and 0 <= neighbour_row < ROWS):
                continue
            neighbour_et = grid[neighbour_column][neighbour_row][1]
            if 6 * neighbour_row + neighbour_column < index:
                if not seed_et > neighbour_et:
                    return False
            elif not seed_et >= neighbour_et:
                return False
    return True


def seed_word(score, total, index):
    return ((score & 0xFFF) << 20) | (min(total, 32767) << 5) | index


def score_seed(grid, column, row, config):
    seed = seed_features(grid, column, row, config.k)
    seed.score = tree_score(seed.features, config)
    seed.local_maximum = local_maximum(grid, column, row)
    seed.valid = seed.local_maximum and seed.isolated and seed.et > 0
    seed.word = seed_word(seed.score, seed.total, seed.index)
    return seed


def score_crossing(grid, config):
    """Score all 18 seeds, in index order."""
    return [score_seed(grid, index % 6, index // 6, config) for index in range(SEEDS)]


def rank(seeds, minimum_score):
    qualifying = [seed for seed in seeds if seed.valid and seed.score >= minimum_score]
    qualifying.sort(key=lambda seed: (-seed.score, seed.index))
    return qualifying[:CANDIDATES]


def classify(grid, config, minimum_score):
    """Return the candidate words of one crossing, best first (at most four)."""
    return [seed.word for seed in rank(score_crossing(grid, config), minimum_score)]


def classify_rows(rows, config, minimum_score):
    return classify(rows_to_grid(rows), config, minimum_score)
