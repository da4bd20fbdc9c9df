# Tau block cycle model

from tau_model import (LINKS, ZERO_WORD, TileConfig, classify_rows, signed, word_type)

FRAMES = 170
WORDS = 3
MEMORY_WORDS = 512
USED_WORDS = FRAMES * WORDS
COUNT_LIMIT = 42
DELAY_LIMIT = 41
TOP_ADDRESS_MINIMUM_SCORE = 0x010

# Edges from the SRAM read address of row 2 to the candidate output register
ROW2_TO_CANDIDATES = 17


class Stimulus:
    """Port values driven in one cycle."""

    def __init__(self):
        self.rst_n = 1
        self.enable = 0
        self.bist_enable = 0
        self.bist_write_enable = 0
        self.bist_write_select = 0
        self.bist_write_address = 0
        self.bist_write_data = 0
        self.bist_read_enable = 0
        self.bist_read_select = 0
        self.bist_read_address = 0
        self.link_valid = 0
        self.link_frame_start = 0
        self.link_data = [0] * LINKS

    def copy(self):
        other = Stimulus()
        other.__dict__.update(self.__dict__)
        other.link_data = list(self.link_data)
        return other

    def encode(self):
        fields = [
            (0, 1),
            (self.rst_n, 1),
            (self.enable, 1),
            (self.bist_enable, 1),
            (self.bist_write_enable, 1),
            (self.bist_write_select, 8),
            (self.bist_write_address, 9),
            (self.bist_write_data, 32),
            (self.bist_read_enable, 1),
            (self.bist_read_select, 4),
            (self.bist_read_address, 9),
            (self.link_valid, 8),
            (self.link_frame_start, 8),
        ]
        value = 0
        for field, width in fields:
            assert 0 <= field < (1 << width)
            value = (value << width) | field
        for link in reversed(range(LINKS)):
            value = (value << 32) | (self.link_data[link] & 0xFFFFFFFF)
        return value


class Expected:
    """Outputs judged in one cycle, with None for an undefined value."""

    def __init__(self, cand_valid, cand_data, bist_read_data, check_cand=True, check_bist=True):
        self.cand_valid = cand_valid
        self.cand_data = cand_data
        self.bist_read_data = bist_read_data
        self.check_cand = check_cand
        self.check_bist = check_bist and bist_read_data is not None

    def encode(self):
        value = (int(self.check_bist) << 165) | (int(self.check_cand) << 164)
        value |= (self.cand_valid if self.check_cand else 0) << 160
        if self.check_cand:
            for slot in range(4):
                if (self.cand_valid >> slot) & 1:
                    value |= self.cand_data[slot] << (32 + 32 * slot)
        if self.check_bist:
            value |= self.bist_read_data
        return value


def clamp_delay(raw):
    return min(max(raw, 1), DELAY_LIMIT)


class LinkWriter:
    """Framing, write location and frame count of one link."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.frame = FRAMES - 1
        self.word = WORDS - 1
        self.framed = False
        self.count = 0

    def next_location(self):
        if self.word < WORDS - 1:
            return self.frame, self.word + 1
        return (self.frame + 1) % FRAMES, 0

    def pointer(self):
        frame, word = self.next_location()
        return WORDS * frame + word

    def cycle(self, valid, frame_start, data, blocked, enabled):
        """Advance one cycle and return (write address, word, unframed, boundary)."""
        if blocked:
            unframed = self.framed
            self.framed = False
            self.count = 0
            return None, None, unframed, False

        start = frame_start and valid
        frame, word = self.next_location()
        unframed = False
        boundary = False
        value = ZERO_WORD

        # Frame an unframed link at its first frame start
        if not self.framed:
            if start:
                frame = (self.frame + 1) % FRAMES
                word = 0
                value = data
                self.framed = True
            self.count = 0

        # Check frame starts of a framed link
        elif start:
            if word == 0:
                value = data
                boundary = True
                self.count = min(self.count + 1, COUNT_LIMIT) if enabled else 0
            else:
                self.framed = False
                self.count = 0
                unframed = True
        else:
            if valid:
                value = data
            if not enabled:
                self.count = 0

        self.frame = frame
        self.word = word
        return WORDS * frame + word, value, unframed, boundary


class Crossing:
    pass


class TauBlockModel:
    """Cycle model of tau_block as seen at its ports."""

    def __init__(self, trees=4):
        self.trees = trees
        self.memory = [[None] * MEMORY_WORDS for _ in range(LINKS)]
        self.links = [LinkWriter() for _ in range(LINKS)]
        self.cand_data = None
        self.cycle = 0
        self.open_cycles = set()
        self.events = []
        self.outputs = []
        self.reset()

    # Reset values of every control register
    def reset(self):
        self.sync = [0, 0]
        self.ingress_valid = 0
        self.ingress_frame_start = 0
        self.ingress_data = [0] * LINKS
        self.enable_q = 0
        self.bist_enable_q = 0
        self.bist_mode = 0
        self.bist_mode_d = 0
        self.request = Stimulus()
        self.bist_read_data = 0
        self.bist_pending = None
        self.bist_captured = None
        self.captured = [None] * LINKS
        for link in self.links:
            link.reset()
        self.config = TileConfig(self.trees)
        self.delays = [1] * LINKS
        self.minimum_score = 0
        self.config_changed = -1000
        self.delay_changed = -1000
        self.aligned = False
        self.read_pointer = [0] * LINKS
        self.launched = None
        self.assembling = None
        self.in_flight = []
        self.cand_valid = 0

    def step(self, stimulus):
        """Return the outputs of the current cycle, then clock the next edge."""
        cycle = self.cycle
        self.cycle += 1

        if not stimulus.rst_n:
            self.reset()
            return Expected(0, [0] * 4, 0)

        cand_valid = self.cand_valid if self.enable_q else 0
        data = self.cand_data if self.cand_data is not None else [0] * 4
        outputs = Expected(cand_valid, list(data), self.bist_read_data,
                           check_cand=cycle not in self.open_cycles)

        in_reset = not self.sync[1]
        self.sync = [1, self.sync[0]]
        if not in_reset:
            self.clock(stimulus, cycle)
        return outputs

    def run(self, stimuli):
        return [self.step(stimulus) for stimulus in stimuli]

    def decode_configuration(self, word, cycle):
        if word_type(word) != 1:
            return
        target = (word >> 28) & 3
        address = (word >> 16) & 0xFFF
        data = word & 0xFFFF
        if target == 0 and address >> 8 == 0:
            before = self.config.state()
            self.config.write(address, data)
            if self.config.state() != before:
                self.config_changed = cycle
        elif target == 1 and address < LINKS:
            if data & 0x3F != self.delays[address]:
                self.delay_changed = cycle
            self.delays[address] = data & 0x3F
        elif target == 1 and address == TOP_ADDRESS_MINIMUM_SCORE:
            value = signed(data, 12)
            if value != self.minimum_score:
                self.config_changed = cycle
            self.minimum_score = value

    def clock(self, stimulus, cycle):
        """Compute the register values at the edge that ends this cycle."""
        bist_q = self.bist_enable_q
        mode = self.bist_mode
        mode_d = self.bist_mode_d
        active = bist_q or mode
        guard = (bist_q != mode) or (mode != mode_d)
        blocked = bist_q or mode or mode_d
        entry = bist_q and not mode
        enabled = bool(self.enable_q)

        # Read the row addressed at the previous edge
        row_read = None
        if self.launched is not None:
            row_read = [self.memory[link][self.read_pointer[link]] for link in range(LINKS)]

        # Capture write pointers at BIST entry
        if entry:
            self.captured = [link.pointer() for link in self.links]
            self.events.append((cycle, "bist entry"))

        # Write side
        counts_before = [link.count for link in self.links]
        link0_framed = self.links[0].framed
        writes = []
        unframed = False
        boundary0 = False
        for index, link in enumerate(self.links):
            valid = (self.ingress_valid >> index) & 1
            frame_start = (self.ingress_frame_start >> index) & 1
            address, value, lost, boundary = link.cycle(
                valid, frame_start, self.ingress_data[index], blocked, enabled)
            if address is not None:
                writes.append((index, address, value))
            unframed = unframed or lost
            if index == 0:
                boundary0 = boundary and link0_framed
            if lost and not blocked:
                self.events.append((cycle, "link %d unframed" % index))

        # Port A and port B never meet on one word
        if row_read is not None:
            for index, address, _ in writes:
                assert address != self.read_pointer[index], \
                    "cycle %d: link %d read and write of word %d" % (cycle, index, address)

        # Configuration words on link 0
        if self.ingress_valid & 1:
            self.decode_configuration(self.ingress_data[0], cycle)

        # Alignment, read pointers and discard
        clear = (not enabled) or active or unframed
        align = (not self.aligned and enabled and not active and boundary0
                 and all(count == COUNT_LIMIT for count in counts_before))

        if clear:
            due_next = any(item.due == cycle + 1 for item in self.in_flight)
            if enabled and due_next:
                self.open_cycles.add(cycle + 1)
            if self.aligned or self.in_flight or self.launched is not None:
                self.events.append((cycle, "clear"))
            self.aligned = False
            self.launched = None
            self.assembling = None
            self.in_flight = []
            row_read = None
        elif align:
            if cycle - self.delay_changed < 4:
                raise ValueError("cycle %d: delay written next to an alignment" % cycle)
            self.aligned = True
            for index, link in enumerate(self.links):
                delay = clamp_delay(self.delays[index])
                self.read_pointer[index] = WORDS * ((link.frame - delay) % FRAMES)
            self.events.append((cycle, "aligned"))
        elif self.aligned:
            self.read_pointer = [(pointer + 1) % USED_WORDS for pointer in self.read_pointer]

        # Collect the row read at this edge
        if row_read is not None:
            row = self.launched.row
            if row == 0:
                self.assembling = Crossing()
                self.assembling.rows = []
                self.assembling.start = self.launched.edge
            if self.assembling is not None:
                self.assembling.rows.append(row_read)
                if row == 2:
                    self.finish_crossing(self.assembling, self.launched.edge)
                    self.assembling = None

        # Launch the next read address
        self.launched = None
        if not clear and (align or self.aligned):
            self.launched = Crossing()
            self.launched.edge = cycle + 1
            self.launched.row = self.read_pointer[0] % WORDS

        # Candidate output register
        self.cand_valid = 0
        for item in list(self.in_flight):
            if item.due == cycle + 1:
                self.in_flight.remove(item)
                if self.config_changed >= item.start - 2:
                    self.open_cycles.add(cycle + 1)
                words = item.words + [0] * (4 - len(item.words))
                self.cand_valid = (1 << len(item.words)) - 1
                self.cand_data = words
                self.outputs.append((cycle + 1, item))

        # BIST port
        perform = mode and not guard
        if self.bist_captured is not None:
            self.bist_read_data = self.bist_captured[0]
        self.bist_captured = self.bist_pending
        self.bist_pending = None
        request = self.request
        if perform and request.bist_read_enable:
            select = request.bist_read_select
            if select < LINKS:
                value = self.memory[select][request.bist_read_address]
                if (request.bist_write_enable and (request.bist_write_select >> select) & 1
                        and request.bist_write_address == request.bist_read_address):
                    value = None
            else:
                value = self.captured[select - LINKS]
            self.bist_pending = (value,)
        if perform and request.bist_write_enable:
            for macro in range(LINKS):
                if (request.bist_write_select >> macro) & 1:
                    self.memory[macro][request.bist_write_address] = request.bist_write_data

        # Functional writes
        for index, address, value in writes:
            self.memory[index][address] = value

        # Port registers
        self.bist_mode_d = mode
        self.bist_mode = bist_q
        self.bist_enable_q = stimulus.bist_enable
        self.enable_q = stimulus.enable
        self.request = stimulus.copy()
        self.ingress_valid = stimulus.link_valid
        self.ingress_frame_start = stimulus.link_frame_start
        self.ingress_data = list(stimulus.link_data)

    def finish_crossing(self, crossing, row2_edge):
        for row in crossing.rows:
            if any(word is None for word in row):
                raise ValueError("crossing read at edge %d holds unwritten words" % crossing.start)
        crossing.words = classify_rows(crossing.rows, self.config, self.minimum_score)
        crossing.due = row2_edge + ROW2_TO_CANDIDATES
        self.in_flight.append(crossing)
