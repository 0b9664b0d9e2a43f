#!/usr/bin/env python3
# Data path model self-test

import itertools
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import gen_vectors
import lphy_datapath as datapath

failures = []


def check(name, condition, detail=""):
    print(f"  {'ok  ' if condition else 'FAIL'} {name}")
    if not condition:
        failures.append(name)
        if detail:
            print(f"       {detail}")


# Check scrambler words against hand-computed values
# The first word after a reseed is seed bits 22 down to 7 with bit 22 in UI 0,
# because feedback reaches bit 22 only after 22 shifts.
print("scrambler")
word, _ = datapath.lfsr_step(datapath.lane_seed(0))
check("first word of lane 0 is 16'hFEDC", word == 0xFEDC, f"got {word:04x}")
word, _ = datapath.lfsr_step(datapath.lane_seed(9))
check("lane 9 starts from the seed of lane 1 (16'hF030)", word == 0xF030, f"got {word:04x}")

# Follow the LFSR of lane 0 bit by bit for a second word
state = 0x1DBFBC
expected = 0
for bit in range(32):
    taps = [22, 20, 15, 7, 4, 1]
    feedback = sum((state >> tap) & 1 for tap in taps) & 1
    expected |= ((state >> 22) & 1) << bit
    state = ((state << 1) | feedback) & 0x7FFFFF
first, state = datapath.lfsr_step(0x1DBFBC)
second, _ = datapath.lfsr_step(state)
check("two words of lane 0 follow the polynomial", first | second << 16 == expected)

# Check lane ID words
print("lane ID")
check("lane ID word of lane 5 is 16'hA505", datapath.lane_id_word(5) == 0xA505)
check("lane ID word of lane 33 is 16'hA521", datapath.lane_id_word(33) == 0xA521)
matching, swapped, reversed = datapath.lane_id_check([datapath.lane_id_cycle()] * datapath.LANE_ID_BEATS)
check("straight wiring matches every lane", len(matching) == 34 and not reversed)
mirrored = [datapath.wire(datapath.lane_id_cycle(), True)] * datapath.LANE_ID_BEATS
matching, swapped, reversed = datapath.lane_id_check(mirrored)
check("reversed wiring swaps every lane", len(swapped) == 34 and reversed)

# Check the position table for every reversal and half
print("positions")
idle = [None] * 16
tables = {
    (datapath.X32, False): list(range(32)),
    (datapath.X32, True): list(range(31, -1, -1)),
    (datapath.X16_LOW, False): list(range(16)) + idle,
    (datapath.X16_LOW, True): idle + list(range(15, -1, -1)),
    (datapath.X16_HIGH, False): idle + list(range(16)),
    (datapath.X16_HIGH, True): list(range(15, -1, -1)) + idle,
}
for (width, reversed), table in tables.items():
    sources = datapath.position_sources(width, reversed)
    check(f"{width} {'reversed' if reversed else 'straight'}", sources == table, f"got {sources}")

# Check that every position reaches its logical lane at the partner
for width, reversed in tables:
    sources = datapath.position_sources(width, reversed)
    selection = datapath.receive_positions(width)
    arrived = [None] * 32
    for position, lane in enumerate(sources):
        if lane is not None:
            arrived[31 - position if reversed else position] = lane
    delivered = [arrived[position] for position in selection if position is not None]
    check(f"{width} {'reversed' if reversed else 'straight'} reaches the partner", delivered == list(range(len(delivered))))

# Check repair maps against hand-computed tables
print("repair")
maps = {
    (): list(range(16)) + [None, None] + list(range(16, 32)),
    (5, 20): [0, 1, 2, 3, 4, None] + list(range(5, 16)) + [16, 17, 18, None] + list(range(19, 32)),
    (14, 15): list(range(14)) + [None, None, 14, 15] + list(range(16, 32)),
    (30,): list(range(16)) + [None] + list(range(16, 29)) + [None, 29, 30, 31],
}
for failed, expected in maps.items():
    placement = datapath.repair_map(failed)
    check(f"failures {failed or 'none'}", placement == expected, f"got {placement}")

# Check every failure pair for a complete and local map
complete = True
local = True
symmetric = True
pairs = [()] + [(lane,) for lane in range(34)] + list(itertools.combinations(range(34), 2))
for failed in pairs:
    placement = datapath.repair_map(failed)
    carried = sorted(position for position in placement if position is not None)
    complete &= carried == list(range(32))
    local &= all(lane - position in (0, 1, 2) for lane, position in enumerate(placement) if position is not None)
    mirrored = datapath.repair_map(datapath.mirror_failures(failed))
    symmetric &= all(
        mirrored[33 - lane] == (None if position is None else 31 - position)
        for lane, position in enumerate(placement)
    )
check(f"{len(pairs)} failure sets place every position once", complete)
check("every lane carries p, p-1 or p-2", local)
check("the map mirrors with the failures", symmetric)

# Check byte-to-lane mapping on single bytes
print("byte mapping")
beat = 0xAB << (8 * 33)
words = datapath.lane_words(beat, datapath.X32)
check("x32 byte 33 is the upper byte of lane 1", words[0][1] == 0xAB00 and sum(words[0]) == 0xAB00)
words = datapath.lane_words(beat, datapath.X16_LOW)
check("x16 byte 33 is the lower byte of lane 1 in the second word", words[1][1] == 0x00AB and sum(words[1][:16]) == 0xAB)
check("x16 lanes 16 to 31 are idle", all(word is None for cycle in words for word in cycle[16:]))
beat = 0xCD << (8 * 50)
words = datapath.lane_words(beat, datapath.X16_LOW)
check("x16 byte 50 is the upper byte of lane 2 in the second word", words[1][2] == 0xCD00)

# Check the lane buffer entry layout
print("lane buffer")
words = [0x1000 + lane for lane in range(34)]
entry = datapath.buffer_entry(words, 6, True)
check("buffer 2 holds lanes 8 to 11", entry[2] == 0x100B_100A_1009_1008, f"got {entry[2]:016x}")
check("buffer 8 holds lanes 32, 33 and the tag", entry[8] == 0xE_1021_1020, f"got {entry[8]:x}")
check("entry reads back", datapath.entry_words(entry) == (words, 6, True))
entries = datapath.write_buffer([words] * 8, datapath.X16_LOW)
tags = [datapath.entry_words(entry)[1:] for entry in entries]
check("x16 flit tags count 0 to 7", tags == [(number, number == 7) for number in range(8)])
entries[5] = datapath.buffer_entry(words, 4, False)
try:
    datapath.read_buffer(entries, datapath.X16_LOW)
    check("a wrong tag is found", False)
except ValueError:
    check("a wrong tag is found", True)
entries = datapath.write_buffer([words] * 6, datapath.X32)
check("a partial flit is held back", len(datapath.read_buffer(entries, datapath.X32)) == 4)

# Check transmit and receive round trips
print("round trips")


def comes_back(cycles, link, beats):
    try:
        return datapath.receive(cycles, link) == beats
    except (TypeError, ValueError) as error:
        print(f"       receive raised {error!r}")
        return False


for config in gen_vectors.CONFIGS:
    beats = gen_vectors.random_beats(config.seed, gen_vectors.BEATS)
    link = config.transmit_link()
    cycles = datapath.transmit(beats, link)
    received = [datapath.wire(words, config.reversed) for words in cycles]
    idle = all(words[lane] == 0 for words in received for lane in config.failures)
    check(f"{config.name}: {len(cycles)} lane cycles", len(cycles) == len(beats) * datapath.words_per_beat(config.width))
    check(f"{config.name}: failed receive lanes are idle", idle)
    check(f"{config.name}: 16 or 32 lanes enabled", bin(datapath.lane_enables(link)).count("1") == (32 if config.width == datapath.X32 else 16))
    check(f"{config.name}: beats come back", comes_back(received, config.receive_link(), beats))

beats = gen_vectors.random_beats(99, 8)
sweep = 0
for width, reversed in tables:
    for failed in [(), (0,), (16,), (17,), (33,), (0, 33), (15, 18), (16, 17), (2, 7), (26, 31)]:
        transmit = datapath.Link(width, reversed, datapath.mirror_failures(failed) if reversed else failed)
        cycles = [datapath.wire(words, reversed) for words in datapath.transmit(beats, transmit)]
        sweep += comes_back(cycles, datapath.Link(width, reversed, failed), beats)
check(f"{sweep} of 60 width, reversal and failure cases come back", sweep == 60)

# Check pattern compare through the wiring
print("pattern compare")
for reversed in (False, True):
    cycles = [datapath.wire(words, reversed) for words in datapath.pattern_cycles(64, reversed)]
    counts = datapath.compare_counts(cycles, range(34))
    check(f"{'reversed' if reversed else 'straight'} pattern has no errors", not any(counts.values()), f"got {counts}")
cycles = datapath.pattern_cycles(64, False)
cycles[10][20] ^= 0x0100
cycles[11][20] ^= 0x0001
for phase in datapath.compare_phases(17):
    counts = datapath.compare_counts(cycles, phase)
    if 20 in phase:
        check("two bad words on lane 20 count 2", counts[20] == 2 and sum(counts.values()) == 2)
        check("lane 20 fails above a limit of 1", datapath.failed_lanes(counts, 1) == [20])
        check("lane 20 passes at a limit of 2", datapath.failed_lanes(counts, 2) == [])
cycles = [[0] * 34 for _ in range(300)]
check("counters saturate at 255", datapath.compare_counts(cycles, [0])[0] == 255)

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
