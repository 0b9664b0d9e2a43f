# Hornero-LPHY data path model

from dataclasses import dataclass

# Lane and beat sizes
LOGICAL_LANES = 32
POSITIONS = 32
PHYSICAL_LANES = 34
HALF_LANES = 16
LANE_BITS = 16
BEAT_BYTES = 64
FLIT_BEATS = 4

# Framing and lane ID words
VALID_WORD = 0x0F0F
TRACK_WORD = 0x5555
LANE_ID_MARK = 0xA5
LANE_ID_BEATS = 16

# Lane buffer entry
BUFFERS = 9
BUFFER_LANES = 4
TAG_NUMBER_LSB = 32
TAG_NUMBER_MASK = 0x7
TAG_LAST_BIT = 35

# Compare counters
ERROR_COUNT_MAX = 255

# Link widths
X32 = "x32"
X16_LOW = "x16_low"
X16_HIGH = "x16_high"
WIDTHS = (X32, X16_LOW, X16_HIGH)

# Scrambler
LFSR_MASK = (1 << 23) - 1
LANE_SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB, 0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807)


@dataclass(frozen=True)
class Link:
    width: str = X32
    reversed: bool = False
    failures: tuple = ()

    def __post_init__(self):
        if self.width not in WIDTHS:
            raise ValueError(f"unknown width {self.width}")
        if len(self.failures) > 2 or len(set(self.failures)) != len(self.failures):
            raise ValueError(f"bad failure list {self.failures}")
        if any(not 0 <= lane < PHYSICAL_LANES for lane in self.failures):
            raise ValueError(f"failed lane out of range in {self.failures}")


def lane_seed(lane):
    return LANE_SEEDS[lane % 8]


def lfsr_step(state):
    word = 0
    for bit in range(LANE_BITS):
        word |= ((state >> 22) & 1) << bit
        feedback = (state >> 22) ^ (state >> 20) ^ (state >> 15) ^ (state >> 7) ^ (state >> 4) ^ (state >> 1)
        state = ((state << 1) | (feedback & 1)) & LFSR_MASK
    return word, state


class Scrambler:
    def __init__(self):
        self.states = [lane_seed(lane) for lane in range(LOGICAL_LANES)]

    def apply(self, words):
        result = []
        for lane, word in enumerate(words):
            if word is None:
                result.append(None)
                continue
            key, self.states[lane] = lfsr_step(self.states[lane])
            result.append(word ^ key)
        return result


# Byte-to-lane mapping

def beat_bytes(beat):
    return [(beat >> (8 * index)) & 0xFF for index in range(BEAT_BYTES)]


def lane_words(beat, width):
    data = beat_bytes(beat)
    if width == X32:
        return [[data[lane] | data[lane + 32] << 8 for lane in range(LOGICAL_LANES)]]

    idle = [None] * HALF_LANES
    first = [data[lane] | data[lane + 16] << 8 for lane in range(HALF_LANES)]
    second = [data[lane + 32] | data[lane + 48] << 8 for lane in range(HALF_LANES)]
    return [first + idle, second + idle]


def merge_words(cycles, width):
    data = [0] * BEAT_BYTES
    if width == X32:
        for lane, word in enumerate(cycles[0]):
            data[lane] = word & 0xFF
            data[lane + 32] = word >> 8
    else:
        for lane in range(HALF_LANES):
            data[lane] = cycles[0][lane] & 0xFF
            data[lane + 16] = cycles[0][lane] >> 8
            data[lane + 32] = cycles[1][lane] & 0xFF
            data[lane + 48] = cycles[1][lane] >> 8
    return sum(byte << (8 * index) for index, byte in enumerate(data))


def words_per_beat(width):
    return 1 if width == X32 else 2


# Reversal and half select

def position_sources(width, reversed):
    sources = [None] * POSITIONS
    for position in range(POSITIONS):
        low = position < HALF_LANES
        if width == X32:
            sources[position] = 31 - position if reversed else position
        elif width == X16_LOW and reversed and not low:
            sources[position] = 31 - position
        elif width == X16_LOW and not reversed and low:
            sources[position] = position
        elif width == X16_HIGH and reversed and low:
            sources[position] = 15 - position
        elif width == X16_HIGH and not reversed and not low:
            sources[position] = position - 16
    return sources


def receive_positions(width):
    if width == X32:
        return list(range(LOGICAL_LANES))
    offset = HALF_LANES if width == X16_HIGH else 0
    return [lane + offset for lane in range(HALF_LANES)] + [None] * HALF_LANES


# Repair

def repair_map(failures):
    lower = [lane for lane in failures if lane <= 16]
    upper = [lane for lane in failures if lane >= 17]
    placement = []
    for lane in range(PHYSICAL_LANES):
        lower_candidate = lane - sum(1 for failed in lower if failed < lane)
        upper_candidate = lane - 2 + sum(1 for failed in upper if failed > lane)
        if lane in failures:
            placement.append(None)
        elif lower_candidate <= 15:
            placement.append(lower_candidate)
        elif upper_candidate >= 16:
            placement.append(upper_candidate)
        else:
            placement.append(None)
    return placement


def place(positions, placement):
    words = []
    for position in placement:
        if position is None or positions[position] is None:
            words.append(0)
        else:
            words.append(positions[position])
    return words


def unplace(words, placement):
    positions = [None] * POSITIONS
    for lane, position in enumerate(placement):
        if position is not None:
            positions[position] = words[lane]
    return positions


def mirror_lane(lane):
    return PHYSICAL_LANES - 1 - lane


def mirror_failures(failures):
    return tuple(sorted(mirror_lane(lane) for lane in failures))


def wire(words, reversed):
    # Land transmit lane p on receive lane 33-p when the package reverses the module.
    if reversed:
        return words[::-1]
    return list(words)


# Transmit

def lane_enables(link):
    sources = position_sources(link.width, link.reversed)
    enables = 0
    for lane, position in enumerate(repair_map(link.failures)):
        if position is not None and sources[position] is not None:
            enables |= 1 << lane
    return enables


def transmit(beats, link):
    scrambler = Scrambler()
    sources = position_sources(link.width, link.reversed)
    placement = repair_map(link.failures)
    cycles = []
    for beat in beats:
        for words in lane_words(beat, link.width):
            scrambled = scrambler.apply(words)
            positions = [None if source is None else scrambled[source] for source in sources]
            cycles.append(place(positions, placement))
    return cycles


# Patterns go through the repair shift on all 32 positions in any width.
def pattern_cycles(count, reversed, failures=()):
    scrambler = Scrambler()
    sources = position_sources(X32, reversed)
    placement = repair_map(failures)
    cycles = []
    for _ in range(count):
        words = scrambler.apply([0] * LOGICAL_LANES)
        positions = [words[source] for source in sources]
        cycles.append(place(positions, placement))
    return cycles


def lane_id_word(lane):
    return LANE_ID_MARK << 8 | lane


def lane_id_cycle():
    return [lane_id_word(lane) for lane in range(PHYSICAL_LANES)]


# Lane buffer

def buffer_entry(words, number, last):
    entry = []
    for buffer in range(BUFFERS - 1):
        value = 0
        for slot in range(BUFFER_LANES):
            value |= words[BUFFER_LANES * buffer + slot] << (LANE_BITS * slot)
        entry.append(value)
    tag = number << TAG_NUMBER_LSB | int(last) << TAG_LAST_BIT
    entry.append(words[32] | words[33] << LANE_BITS | tag)
    return entry


def entry_words(entry):
    words = []
    for buffer in range(BUFFERS - 1):
        for slot in range(BUFFER_LANES):
            words.append((entry[buffer] >> (LANE_BITS * slot)) & 0xFFFF)
    words.append(entry[8] & 0xFFFF)
    words.append((entry[8] >> LANE_BITS) & 0xFFFF)
    number = (entry[8] >> TAG_NUMBER_LSB) & TAG_NUMBER_MASK
    last = bool((entry[8] >> TAG_LAST_BIT) & 1)
    return words, number, last


def flit_entries(width):
    return FLIT_BEATS * words_per_beat(width)


def write_buffer(cycles, width):
    size = flit_entries(width)
    entries = []
    for index, words in enumerate(cycles):
        number = index % size
        entries.append(buffer_entry(words, number, number == size - 1))
    return entries


def read_buffer(entries, width):
    # Read whole flits only, because the read side starts a flit on its last entry.
    size = flit_entries(width)
    whole = len(entries) - len(entries) % size
    cycles = []
    for index in range(whole):
        words, number, last = entry_words(entries[index])
        if number != index % size or last != (number == size - 1):
            raise ValueError(f"entry {index} has tag {number}/{int(last)}, ERROR bit 1")
        cycles.append(words)
    return cycles


# Receive

def receive(cycles, link):
    scrambler = Scrambler()
    placement = repair_map(link.failures)
    selection = receive_positions(link.width)
    pending = []
    beats = []
    for words in read_buffer(write_buffer(cycles, link.width), link.width):
        positions = unplace(words, placement)
        logical = [None if position is None else positions[position] for position in selection]
        pending.append(scrambler.apply(logical))
        if len(pending) == words_per_beat(link.width):
            beats.append(merge_words(pending, link.width))
            pending = []
    return beats


# Pattern compare and lane ID check

def compare_phases(compare_lanes):
    if compare_lanes >= PHYSICAL_LANES:
        return [list(range(PHYSICAL_LANES))]
    return [list(range(compare_lanes)), list(range(compare_lanes, PHYSICAL_LANES))]


# Each lane is compared with the position that the receive map gives it.
# Lanes without a position are masked and keep a count of 0.
def compare_counts(cycles, lanes, failures=()):
    placement = repair_map(failures)
    compared = [lane for lane in lanes if placement[lane] is not None]
    states = {lane: lane_seed(placement[lane]) for lane in compared}
    counts = {lane: 0 for lane in lanes}
    for words in cycles:
        for lane in compared:
            reference, states[lane] = lfsr_step(states[lane])
            if words[lane] != reference:
                counts[lane] = min(counts[lane] + 1, ERROR_COUNT_MAX)
    return counts


def failed_lanes(counts, limit):
    return sorted(lane for lane, count in counts.items() if count > limit)


def lane_id_check(cycles):
    matching = []
    swapped = []
    for lane in range(PHYSICAL_LANES):
        if all(words[lane] == lane_id_word(lane) for words in cycles):
            matching.append(lane)
        if all(words[lane] == lane_id_word(mirror_lane(lane)) for words in cycles):
            swapped.append(lane)
    return matching, swapped, len(swapped) > len(matching)
