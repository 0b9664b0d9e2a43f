#!/usr/bin/env python3
# Data path model against serial scrambling and repaired patterns

import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import lphy_datapath as datapath

SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB, 0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807)
failures = []


def check(name, condition):
    print(f"  {'ok  ' if condition else 'FAIL'} {name}")
    if not condition:
        failures.append(name)


# Shift the LFSR one unit interval at a time, as on the wire
def serial_stream(lane, bits):
    state = SEEDS[lane % 8]
    stream = []
    for _ in range(bits):
        stream.append((state >> 22) & 1)
        feedback = (state >> 22) ^ (state >> 20) ^ (state >> 15) ^ (state >> 7) ^ (state >> 4) ^ (state >> 1)
        state = ((state << 1) | (feedback & 1)) & 0x7FFFFF
    return stream


def stream_word(stream, index):
    return sum(bit << position for position, bit in enumerate(stream[16 * index:16 * index + 16]))


# Check that word k of each lane carries unit intervals 16k to 16k+15
print("scrambler advance per lane word")
beats = 24
streams = [serial_stream(lane, 16 * 2 * beats) for lane in range(32)]
for width in (datapath.X16_LOW, datapath.X16_HIGH, datapath.X32):
    link = datapath.Link(width, False, ())
    cycles = datapath.transmit([0] * beats, link)
    placement = datapath.repair_map(())
    sources = datapath.position_sources(width, False)
    wrong = 0
    for index, words in enumerate(cycles):
        for physical, position in enumerate(placement):
            if position is None or sources[position] is None:
                continue
            if words[physical] != stream_word(streams[sources[position]], index):
                wrong += 1
    per_beat = datapath.words_per_beat(width)
    check(f"{width}: {len(cycles)} words per lane for {beats} beats", len(cycles) == beats * per_beat)
    check(f"{width}: every transmitted word follows the serial stream", wrong == 0)

# Build received x16 words from the serial streams and check the beats
generator = random.Random(15)
data = [generator.getrandbits(512) for _ in range(beats)]
for width in (datapath.X16_LOW, datapath.X16_HIGH):
    offset = 16 if width == datapath.X16_HIGH else 0
    cycles = []
    word_index = 0
    for beat in data:
        for words in datapath.lane_words(beat, width):
            lanes = [0] * datapath.PHYSICAL_LANES
            for lane in range(16):
                physical = lane + offset + (2 if lane + offset >= 16 else 0)
                lanes[physical] = words[lane] ^ stream_word(streams[lane], word_index)
            cycles.append(lanes)
            word_index += 1
    check(f"{width}: beats come back from serial-stream words", datapath.receive(cycles, datapath.Link(width, False, ())) == data)

# Check that patterns sent through the repair compare clean at the partner
print("patterns through repair")
sets = [()] + [(lane,) for lane in range(34)] + list(itertools.combinations(range(0, 34, 3), 2))
clean = 0
masked = 0
for failed, reversed in itertools.product(sets, (False, True)):
    transmit = datapath.mirror_failures(failed) if reversed else failed
    cycles = [datapath.wire(words, reversed) for words in datapath.pattern_cycles(40, reversed, transmit)]
    counts = datapath.compare_counts(cycles, range(34), failed)
    clean += not any(counts.values())
    idle = [lane for lane, position in enumerate(datapath.repair_map(failed)) if position is None]
    masked += all(all(words[lane] == 0 for words in cycles) for lane in idle)
check(f"{clean} of {2 * len(sets)} failure sets compare clean", clean == 2 * len(sets))
check(f"{masked} of {2 * len(sets)} failure sets leave the unmapped lanes idle", masked == 2 * len(sets))

# A bad word on a repaired lane is counted on that lane only
cycles = datapath.pattern_cycles(40, False, (5,))
cycles[3][6] ^= 0x0010
counts = datapath.compare_counts(cycles, range(34), (5,))
check("a bad word on lane 6 with lane 5 failed counts on lane 6", counts[6] == 1 and sum(counts.values()) == 1)

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
