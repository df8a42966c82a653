#!/usr/bin/env python3
import sys

# LOOKUP RANDOM SOURCE

LFSR_RESET = 0xACE1


def lfsr_next(s):
    feedback = ((s >> 15) ^ (s >> 13) ^ (s >> 12) ^ (s >> 10)) & 1
    return ((s << 1) & 0xFFFF) | feedback


# WEIGHTED PICK

def weight_of(word, bundle):
    return (word >> (4 * bundle)) & 0xF


def weighted_pick(word, r, dest):
    total = sum(weight_of(word, b) for b in range(16))
    if total == 0:
        return dest & 0xF
    threshold = ((r & 0xFF) * total) >> 8
    prefix = 0
    for b in range(16):
        prefix += weight_of(word, b)
        if prefix > threshold:
            return b
    raise AssertionError("threshold not below total")


# STATE WORD

AVERAGE_MASK = 0xFFFFF
DATA_MASK = 0xFFFFFF


def parity(data24):
    bits = 0
    for group in range(4):
        chunk = (data24 >> (6 * group)) & 0x3F
        bits |= (bin(chunk).count("1") & 1) << group
    return bits


def make_word(average, level, flag):
    data = ((flag & 1) << 23) | ((level & 7) << 20) | (average & AVERAGE_MASK)
    return (parity(data) << 24) | data


def split_word(word):
    return word & AVERAGE_MASK, (word >> 20) & 7, (word >> 23) & 1


UNREPORTED_WORD = (parity(0) ^ 0xF) << 24


def parity_state(word):
    wrong = ((word >> 24) & 0xF) ^ parity(word & DATA_MASK)
    if wrong == 0xF:
        return "unreported"
    if wrong != 0:
        return "error"
    return "good"


# TILE CONFIGURATION

THRESHOLD_RESET = 0xFFFFF


class TileConfig:
    def __init__(self):
        self.k = [0] * 8
        self.hyst = [0] * 8
        self.thresholds = [[THRESHOLD_RESET] * 7 for _ in range(8)]


def raw_level(average, thresholds):
    return sum(1 for t in thresholds if t <= average)


def tile_sample(word, depth, priority, cfg):
    """One sample applied to one state word: (new word, report, parity error)."""
    target = (depth & 0xFFFF) << 4
    thresholds = cfg.thresholds[priority]
    state = parity_state(word)

    # Reseed on a parity error
    if state == "error":
        level = raw_level(target, thresholds)
        return make_word(target, level, 0), True, True

    if state == "unreported":
        average, stored_level, flag = 0, 0, 0
    else:
        average, stored_level, flag = split_word(word)

    # Averaging step
    diff = target - average
    average = average + (diff >> cfg.k[priority])

    # Level with hysteresis
    rise = raw_level(average, thresholds)
    low = raw_level(average + cfg.hyst[priority], thresholds)
    level = stored_level
    if rise > stored_level:
        level = rise
        flag = 1
    elif low < stored_level:
        level = low
        flag = 0

    report = state == "unreported" or level != stored_level
    return make_word(average, level, flag), report, False


# CONGESTION TILE

LANES = 4
TILE_REGISTER_STATUS = 0x000
TILE_REGISTER_DROP_COUNT = 0x001
TILE_REGISTER_PARITY_COUNT = 0x002
TILE_REGISTER_CONFIG = 0x100

STATUS_OK = 1
STATUS_ERROR = 2
STATUS_NO_NODE = 3


class TileModel:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.cfg = TileConfig()
        self.words = [UNREPORTED_WORD] * 256
        self.drop_count = 0
        self.parity_count = 0

    def process_sample(self, queue, depth):
        word, report, error = tile_sample(self.words[queue], depth, queue & 7, self.cfg)
        self.words[queue] = word
        if error:
            self.parity_count = min(self.parity_count + 1, 0xFFFF)
        return report, (word >> 20) & 7

    def process_beat(self, data96):
        beat = 0
        for slot in range(4):
            sample = (data96 >> (24 * slot)) & 0xFFFFFF
            queue = sample >> 16
            depth = sample & 0xFFFF
            if queue >> 6 != slot:
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
                continue
            report, level = self.process_sample(queue, depth)
            if report:
                beat |= ((1 << 15) | (queue << 7) | (level << 4)) << (16 * slot)
        return beat if beat else None

    def register_read(self, addr):
        if addr == TILE_REGISTER_STATUS:
            return STATUS_OK, (1 << 8) | self.lanes
        if addr == TILE_REGISTER_DROP_COUNT:
            return STATUS_OK, self.drop_count
        if addr == TILE_REGISTER_PARITY_COUNT:
            return STATUS_OK, self.parity_count
        if TILE_REGISTER_CONFIG <= addr < TILE_REGISTER_CONFIG + 64:
            priority = (addr >> 3) & 7
            index = addr & 7
            if index == 7:
                return STATUS_OK, (self.cfg.k[priority] << 24) | self.cfg.hyst[priority]
            return STATUS_OK, self.cfg.thresholds[priority][index]
        return STATUS_ERROR, None

    def register_write(self, addr, value):
        if addr == TILE_REGISTER_DROP_COUNT:
            self.drop_count = 0
            return STATUS_OK
        if addr == TILE_REGISTER_PARITY_COUNT:
            self.parity_count = 0
            return STATUS_OK
        if TILE_REGISTER_CONFIG <= addr < TILE_REGISTER_CONFIG + 64:
            priority = (addr >> 3) & 7
            index = addr & 7
            if index == 7:
                self.cfg.k[priority] = (value >> 24) & 7
                self.cfg.hyst[priority] = value & 0xFFFFF
            else:
                self.cfg.thresholds[priority][index] = value & 0xFFFFF
            return STATUS_OK
        return STATUS_ERROR

    def command(self, addr):
        return STATUS_ERROR


# LINK-SELECTION PARTITION

LEVEL_MAP_RESET = 0x02469BDF
LINK_REGISTER_STATUS = 0x000
LINK_REGISTER_LEVEL_MAP = 0x001
LINK_REGISTER_LFSR = 0x002
LINK_COMMAND_REFILL = 0x001


def replicate(weight):
    return (weight & 0xF) * 0x1111111111111111


def cell_fields(cell40):
    bundle = (cell40 >> 31) & 0xF
    group = (cell40 >> 24) & 0x7F
    levels = [(cell40 >> (3 * i)) & 7 for i in range(8)]
    return bundle, group, levels


class LinkSelectModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.level_map = LEVEL_MAP_RESET
        self.lfsr = LFSR_RESET
        self.words = [[replicate(LEVEL_MAP_RESET & 0xF)] * 256 for _ in range(4)]

    def weight(self, level):
        return (self.level_map >> (4 * level)) & 0xF

    def set_field(self, dest, bundle, weight):
        bank, index = dest & 3, dest >> 2
        shift = 4 * bundle
        word = self.words[bank][index]
        self.words[bank][index] = (word & ~(0xF << shift)) | (weight << shift)

    def apply_cell(self, cell40):
        bundle, group, levels = cell_fields(cell40)
        for i in range(8):
            self.set_field(8 * group + i, bundle, self.weight(levels[i]))

    def word(self, dest):
        return self.words[dest & 3][dest >> 2]

    def lookup(self, dest):
        bundle = weighted_pick(self.word(dest), self.lfsr & 0xFF, dest)
        self.lfsr = lfsr_next(self.lfsr)
        return bundle

    def refill(self):
        self.words = [[replicate(self.weight(0))] * 256 for _ in range(4)]

    def register_read(self, addr):
        if addr == LINK_REGISTER_STATUS:
            return STATUS_OK, 1 << 8
        if addr == LINK_REGISTER_LEVEL_MAP:
            return STATUS_OK, self.level_map
        if addr == LINK_REGISTER_LFSR:
            return STATUS_OK, self.lfsr
        return STATUS_ERROR, None

    def register_write(self, addr, value):
        if addr == LINK_REGISTER_LEVEL_MAP:
            self.level_map = value & 0xFFFFFFFF
            return STATUS_OK
        return STATUS_ERROR

    def command(self, addr):
        if addr == LINK_COMMAND_REFILL:
            self.refill()
            return STATUS_OK
        return STATUS_ERROR


# TOP AND CONFIGURATION RING

TOP_REGISTER_STATUS = 0x000
TOP_REGISTER_BCAST_COUNT = 0x001
TOP_REGISTER_SCRATCH = 0x002
OP_READ, OP_WRITE, OP_COMMAND, OP_RESERVED = 0, 1, 2, 3
NODE_TOP, NODE_LINK_SELECT = 0, 5


class TopNodeModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.bcast_count = 0
        self.scratch = 0

    def register_read(self, addr):
        if addr == TOP_REGISTER_STATUS:
            return STATUS_OK, (1 << 8) | 0xF0
        if addr == TOP_REGISTER_BCAST_COUNT:
            return STATUS_OK, self.bcast_count
        if addr == TOP_REGISTER_SCRATCH:
            return STATUS_OK, self.scratch
        return STATUS_ERROR, None

    def register_write(self, addr, value):
        if addr == TOP_REGISTER_BCAST_COUNT:
            self.bcast_count = 0
            return STATUS_OK
        if addr == TOP_REGISTER_SCRATCH:
            self.scratch = value & 0xFFFFFFFF
            return STATUS_OK
        return STATUS_ERROR

    def command(self, addr):
        return STATUS_ERROR


def make_header(op, node, addr, status=0):
    return ((op & 3) << 14) | ((node & 7) << 11) | ((status & 3) << 9) | (addr & 0x1FF)


def split_header(header):
    return (header >> 14) & 3, (header >> 11) & 7, (header >> 9) & 3, header & 0x1FF


class TopModel:
    def __init__(self):
        self.top = TopNodeModel()
        self.tiles = [TileModel() for _ in range(4)]
        self.link = LinkSelectModel()
        self.core_ready = [True] * 6

    def nodes(self):
        return [self.top] + self.tiles + [self.link]

    def core_reset(self):
        for node in self.nodes():
            node.reset()

    def ring_packet(self, header, data32):
        """Returned header and data of one packet sent with status 0."""
        op, node, _, addr = split_header(header)
        if node > NODE_LINK_SELECT:
            return make_header(op, node, addr, STATUS_NO_NODE), data32
        target = self.nodes()[node]
        if not self.core_ready[node] or op == OP_RESERVED:
            return make_header(op, node, addr, STATUS_ERROR), data32
        if op == OP_READ:
            status, value = target.register_read(addr)
            if status == STATUS_OK:
                data32 = value
        elif op == OP_WRITE:
            status = target.register_write(addr, data32)
        else:
            status = target.command(addr)
        return make_header(op, node, addr, status), data32


# SELF-TEST

def self_test():
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: expected {wanted!r}, got {seen!r}")

    # Random source
    expect("lfsr step", lfsr_next(LFSR_RESET), 0x59C3)
    expect("lfsr second step", lfsr_next(0x59C3), 0xB387)

    # Weighted pick
    word = 0x321
    expect("pick r 0", weighted_pick(word, 0, 0), 0)
    expect("pick r 127", weighted_pick(word, 127, 0), 1)
    expect("pick r 128", weighted_pick(word, 128, 0), 2)
    expect("pick r 255", weighted_pick(word, 255, 0), 2)
    expect("pick zero total", weighted_pick(0, 200, 0x2B7), 7)
    expect("pick last bundle", weighted_pick(0xF << 60, 255, 0), 15)

    # Parity and initial word
    expect("unreported word", UNREPORTED_WORD, 0x0F000000)
    expect("parity groups", parity(0x000001 | 0x000040 | 0x003000 | 0xC00000), 0b0011)
    expect("unreported decode", parity_state(UNREPORTED_WORD), "unreported")
    expect("good decode", parity_state(make_word(1600, 1, 1)), "good")
    expect("error decode", parity_state(make_word(1600, 1, 1) ^ (1 << 7)), "error")

    # Averaging at k = 7, rising from an unreported word
    cfg = TileConfig()
    cfg.k[3] = 7
    word = UNREPORTED_WORD
    averages = []
    for _ in range(4):
        word, report, _ = tile_sample(word, 100, 3, cfg)
        averages.append(word & AVERAGE_MASK)
    expect("k7 rising averages", averages, [12, 24, 36, 48])

    # Averaging at k = 7, falling, floor of a negative step
    word = make_word(1600, 0, 0)
    word, report, _ = tile_sample(word, 0, 3, cfg)
    expect("k7 falling average", word & AVERAGE_MASK, 1587)
    expect("k7 falling report", report, False)

    # Hysteresis rise and fall
    cfg = TileConfig()
    cfg.thresholds[1][0] = 1600
    cfg.hyst[1] = 160
    word = UNREPORTED_WORD
    word, report, _ = tile_sample(word, 100, 1, cfg)
    expect("rise level", split_word(word)[1:], (1, 1))
    expect("rise report", report, True)
    word, report, _ = tile_sample(word, 95, 1, cfg)
    expect("hold level", split_word(word)[1:], (1, 1))
    expect("hold report", report, False)
    word, report, _ = tile_sample(word, 90, 1, cfg)
    expect("hold at band edge", split_word(word)[1:], (1, 1))
    word, report, _ = tile_sample(word, 89, 1, cfg)
    expect("fall level", split_word(word)[1:], (0, 0))
    expect("fall report", report, True)

    # First sample of an unreported word is reported at level 0
    word, report, _ = tile_sample(UNREPORTED_WORD, 0, 1, cfg)
    expect("unreported level 0", (split_word(word)[1], report), (0, True))

    # Reseed after a parity error
    word = make_word(3200, 1, 1) ^ (1 << 21)
    word, report, error = tile_sample(word, 50, 1, cfg)
    expect("reseed", (word & AVERAGE_MASK, split_word(word)[1], report, error), (800, 0, True, True))

    # Tile beat with a wrong-bank sample
    tile = TileModel()
    tile.register_write(0x100 + 8 * 2, 16 * 10)
    beat = (0x02 << 16 | 20) | ((0x00 << 16 | 5) << 24) | ((0x82 << 16 | 9) << 48) | ((0xC2 << 16 | 1) << 72)
    levels = tile.process_beat(beat)
    expect("beat slot 0", levels & 0xFFFF, (1 << 15) | (0x02 << 7) | (1 << 4))
    expect("beat slot 1 dropped", (levels >> 16) & 0xFFFF, 0)
    expect("beat slot 2", (levels >> 32) & 0xFFFF, (1 << 15) | (0x82 << 7) | (0 << 4))
    expect("drop count", tile.drop_count, 1)
    expect("second beat silent", tile.process_beat(beat & ((1 << 24) - 1)), None)

    # Received cell and lookup
    link = LinkSelectModel()
    cell = (5 << 31) | (3 << 24) | (7 << 0) | (7 << 3) | (2 << 6)
    link.apply_cell(cell)
    expect("weight level 7", weight_of(link.word(24), 5), 0)
    expect("weight level 2", weight_of(link.word(26), 5), 0xB)
    expect("untouched field", weight_of(link.word(24), 4), 0xF)
    link.register_write(LINK_REGISTER_LEVEL_MAP, 0x0)
    link.command(LINK_COMMAND_REFILL)
    link.level_map = LEVEL_MAP_RESET
    link.apply_cell((9 << 31) | (3 << 24))
    expect("lookup single bundle", link.lookup(24), 9)
    expect("lookup zero word", link.lookup(0x3FE), 0xE)
    expect("lfsr after two", link.lfsr, 0xB387)

    # Ring packets
    top = TopModel()
    expect("no node", top.ring_packet(make_header(OP_READ, 6, 0), 0x1234), (make_header(OP_READ, 6, 0, 3), 0x1234))
    expect("top status", top.ring_packet(make_header(OP_READ, 0, 0), 0), (make_header(OP_READ, 0, 0, 1), 0x1F0))
    expect("reserved op", top.ring_packet(make_header(OP_RESERVED, 1, 1), 7)[0], make_header(OP_RESERVED, 1, 1, 2))
    expect("read only", top.ring_packet(make_header(OP_WRITE, 5, 2), 7)[0], make_header(OP_WRITE, 5, 2, 2))
    top.core_ready[2] = False
    expect("core not ready", top.ring_packet(make_header(OP_READ, 2, 0), 9), (make_header(OP_READ, 2, 0, 2), 9))

    if failures:
        for line in failures:
            print("FAIL", line)
        print(f"self-test: {len(failures)} failures")
        return 1
    print("self-test: pass")
    return 0


if __name__ == "__main__":
    if "--self-test" in sys.argv[1:]:
        sys.exit(self_test())
    print("usage: fcu_model.py --self-test")
    sys.exit(2)
