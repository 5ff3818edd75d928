#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdfa_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMENT = "// model/make_cases.py"

# base, count, nsyms for types 0 to 15
MAP = [
    (0, 96, 2),
    (96, 48, 3),
    (144, 128, 4),
    (272, 64, 5),
    (336, 128, 8),
    (464, 96, 11),
    (560, 64, 13),
    (624, 76, 16),
    (700, 256, 6),
    (0, 0, 2),
    (0, 16, 1),
    (0, 16, 17),
    (0, 0, 0),
    (0, 0, 0),
    (0, 0, 0),
    (0, 0, 0),
]
CODED_TYPES = range(9)

ROW_PLACE = {}
for cdf_type in CODED_TYPES:
    base, count, nsyms = MAP[cdf_type]
    for index in range(count):
        if base + index < model.ROWS:
            ROW_PLACE[base + index] = (cdf_type, index, nsyms)


def row_nsyms(row):
    return ROW_PLACE[row][2]


# distributions and CDF rows

def regime_probabilities(row, regime):
    nsyms = row_nsyms(row)
    if regime == 0:
        weights = [1.0 / (1.0 + 0.3 * i) for i in range(nsyms)]
    else:
        rng = random.Random(row * 16 + regime)
        peak = rng.randrange(min(nsyms, 4)) if rng.random() < 0.7 else rng.randrange(nsyms)
        decay = rng.uniform(0.15, 0.6)
        weights = [decay ** abs(i - peak) + 0.01 for i in range(nsyms)]
    total = sum(weights)
    return [w / total for w in weights]


def icdf_row(probabilities, counter=0):
    nsyms = len(probabilities)
    shares = [max(16, int(round(p * 32768))) for p in probabilities]
    shares[shares.index(max(shares))] += 32768 - sum(shares)
    row = [0] * model.SLOTS
    cumulative = 0
    for i in range(nsyms - 1):
        cumulative += shares[i]
        row[i] = 32768 - cumulative
    row[model.COUNTER_SLOT] = counter
    return row


def set_rows(regime, counter=0):
    return [icdf_row(regime_probabilities(row, regime), counter) for row in range(model.ROWS)]


def memory_image(regimes, counters=(0, 0, 0, 0)):
    memory = []
    for set_index in range(model.SETS):
        memory.extend(set_rows(regimes[set_index], counters[set_index]))
    return memory


def apb_writes():
    writes = [(model.REG_SET_BASE + 4 * k, model.MEMORY_BASE + model.SET_STRIDE * k)
              for k in range(model.SETS)]
    for cdf_type, (base, count, nsyms) in enumerate(MAP):
        writes.append((model.REG_MAP + 4 * cdf_type, model.map_entry_word(base, count, nsyms)))
    return writes


# traffic

def token(row, symbol):
    cdf_type, index, _ = ROW_PLACE[row]
    return (cdf_type, index, symbol)


def draw_symbol(rng, row, regime):
    probabilities = regime_probabilities(row, regime)
    return rng.choices(range(len(probabilities)), probabilities)[0]


def spread_rows(rng, size, pool=None):
    pool = sorted(ROW_PLACE) if pool is None else pool
    by_bank = [[row for row in pool if model.row_bank(row) == bank] for bank in range(3)]
    rows = [rng.choice(by_bank[bank]) for bank in range(3)]
    while len(set(rows)) < size:
        rows.append(rng.choice(pool))
    return list(dict.fromkeys(rows))[:size]


def coefficient_tile(rng, length, regime, pool=None, block_range=(16, 64)):
    tokens = []
    while len(tokens) < length:
        rows = spread_rows(rng, rng.randint(3, 8), pool)
        block = rng.randint(*block_range)
        row = rows[0]
        for _ in range(block):
            if rng.random() > 0.45:
                row = rng.choice(rows)
            tokens.append(token(row, draw_symbol(rng, row, regime)))
    return tokens[:length]


def cycling_tile(rng, rows, length, regime):
    return [token(rows[i % len(rows)], draw_symbol(rng, rows[i % len(rows)], regime))
            for i in range(length)]


def reuse_tile(rng, rows, length, regime, window=18, most=8):
    """Random reuse of more rows than the lane caches, never more than `most` of them in
    any `window` tokens, so that the lookahead always leaves the row cache a victim."""
    tokens = []
    recent = []
    while len(tokens) < length:
        choices = [row for row in rows if row in recent or len(set(recent)) < most]
        row = rng.choice(choices)
        tokens.append(token(row, draw_symbol(rng, row, regime)))
        recent = (recent + [row])[-(window - 1):]
    return tokens


def costly_tile(rng, rows, length, primary):
    """Each symbol is one of the two least likely under the row as adapted so far, so most
    symbols emit a byte or more."""
    adapted = {}
    tokens = []
    for _ in range(length):
        row = rng.choice(rows)
        if row not in adapted:
            adapted[row] = list(primary[row])
            adapted[row][model.COUNTER_SLOT] = 0
        bounds = [32768] + adapted[row][:15] + [0]
        nsyms = row_nsyms(row)
        shares = [bounds[s] - bounds[s + 1] for s in range(nsyms)]
        symbol = sorted(range(nsyms), key=lambda s: shares[s])[rng.randrange(2)]
        model.adapt_row(adapted[row], symbol, nsyms)
        tokens.append(token(row, symbol))
    return tokens


# streams

def frame(tiles, mask=0, refresh_allowed=False, target=0, update_tile=0, replay="packed",
          half_beats=(), tlast=True):
    """tiles: list of (tile, lane, tokens); tokens are (type, index, symbol). A frame without
    tlast is closed by the next frame's header."""
    return {
        "header": model.header_word(mask, refresh_allowed, target, update_tile),
        "tiles": tiles,
        "replay": replay,
        "half_beats": half_beats,
        "tlast": tlast,
    }


def tile_words(tile, tokens):
    words = []
    for position, (cdf_type, index, symbol) in enumerate(tokens):
        words.append(model.token_word(symbol, index, cdf_type, tile,
                                      position == 0, position == len(tokens) - 1))
    return words


def token_beats(spec):
    words = []
    for tile, _, tokens in spec["tiles"]:
        words.extend(tile_words(tile, tokens))
    beats = [model.Beat(spec["header"], 0xFF, not words, True)]
    position = 0
    while position < len(words):
        if len(beats) in spec["half_beats"]:
            keep = 0x0F if len(beats) % 2 else 0xF0
            word = words[position]
            data = word if keep == 0x0F else word << 32
            beats.append(model.Beat(data, keep))
            position += 1
            continue
        pair = words[position:position + 2]
        if len(pair) == 2:
            beats.append(model.Beat(pair[0] | pair[1] << 32, 0xFF))
        else:
            beats.append(model.Beat(pair[0], 0x0F))
        position += len(pair)
    beats[-1].last = spec["tlast"]
    return beats


def pack_lanes(lanes):
    beats = []
    for i in range(max(len(lane) for lane in lanes)):
        data = 0
        keep = 0
        for lane in range(2):
            if i < len(lanes[lane]):
                data |= lanes[lane][i] << (32 * lane)
                keep |= 0x0F << (4 * lane)
        beats.append(model.Beat(data, keep))
    return beats


def replay_beats(spec):
    if not spec["tiles"]:
        return [model.Beat(0, 0x00, True)]
    if spec["replay"] == "packed":
        lanes = [[], []]
        for tile, lane, tokens in spec["tiles"]:
            lanes[lane].extend(tile_words(tile, tokens))
        beats = pack_lanes(lanes)
    else:
        # each round of one tile a lane starts on a fresh beat
        rounds = []
        for tile, lane, tokens in spec["tiles"]:
            if not rounds or rounds[-1][lane]:
                rounds.append([[], []])
            rounds[-1][lane] = tile_words(tile, tokens)
        beats = []
        for lanes in rounds:
            beats.extend(pack_lanes(lanes))
    beats[-1].last = True
    return beats


def build_case(memory, loads, frames):
    tokens = []
    replay = []
    for spec in frames:
        tokens.extend(token_beats(spec))
        replay.extend(replay_beats(spec))
    return model.Case(apb_writes(), loads, memory, tokens, replay)


# files

def write_entries(path, width, entries):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(COMMENT + "\n")
        for entry in entries:
            handle.write("%0*x\n" % (digits, entry))


def beat_entry(beat):
    return int(beat.user) << 73 | int(beat.last) << 72 | beat.keep << 64 | beat.data


def frame_entry(result):
    totals = 0
    for k in range(model.SETS):
        totals |= result.totals[k] << (40 * k)
    return result.header_error << 166 | result.token_error << 165 | result.target << 163 \
        | result.refresh << 162 | result.primary << 160 | totals


def write_case(name, case, result):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    write_entries(os.path.join(folder, "apb.hex"), 48,
                  [address << 32 | data for address, data in case.apb] + [1 << 47])
    write_entries(os.path.join(folder, "loads.hex"), 8, list(case.loads) + [1 << 7])
    write_entries(os.path.join(folder, "memory.hex"), 256,
                  [model.row_to_int(row) for row in case.memory])
    write_entries(os.path.join(folder, "tokens.hex"), 80,
                  [beat_entry(beat) for beat in case.tokens] + [1 << 79])
    write_entries(os.path.join(folder, "replay.hex"), 80,
                  [beat_entry(beat) for beat in case.replay] + [1 << 79])
    write_entries(os.path.join(folder, "expect_frames.hex"), 168,
                  [frame_entry(frame) for frame in result.frames] + [1 << 167])
    byte_entries = []
    for lane in range(2):
        for tile, byte, last in result.bytes[lane]:
            byte_entries.append(lane << 18 | int(last) << 17 | tile << 8 | byte)
    write_entries(os.path.join(folder, "expect_bytes.hex"), 20, byte_entries + [1 << 19])
    write_entries(os.path.join(folder, "expect_memory.hex"), 256,
                  [model.row_to_int(row) for row in result.memory])


# cases

def workload():
    rng = random.Random(101)
    memory = memory_image((0, 1, 2, 3))
    plan = [
        (dict(mask=0), 1, 4),
        (dict(mask=7), 2, 5),
        (dict(mask=3, refresh_allowed=True, target=3, update_tile=2), 1, 6),
        (dict(mask=7), 3, 4),
        (dict(mask=6, refresh_allowed=True, target=1, update_tile=0), 2, 5),
        (dict(mask=5), 3, 6),
    ]
    # coefficient traffic: each transform block keeps a working set of three to eight
    # rows of alphabets 2 to 4 for a few hundred tokens, which is the full-rate class
    coefficient_rows = [row for row in sorted(ROW_PLACE) if row_nsyms(row) <= 4]
    frames = []
    for header, regime, tile_count in plan:
        tiles = []
        for tile in range(tile_count):
            length = rng.randint(380, 620)
            tokens = coefficient_tile(rng, length, regime, coefficient_rows, (120, 400))
            tiles.append((tile, tile % 2, tokens))
        frames.append(frame(tiles, **header))
    return memory, [0, 1, 2, 3], frames


def stall():
    rng = random.Random(202)
    memory = memory_image((0, 1, 2, 3))
    bank0 = [row for row in sorted(ROW_PLACE) if model.row_bank(row) == 0]
    bank1 = [row for row in sorted(ROW_PLACE) if model.row_bank(row) == 1]
    wide0 = [row for row in bank0 if row_nsyms(row) == 16]
    frames = []

    # one bank, many rows, both halves of the histogram words. The frame opens on row 0,
    # whose half word is the one that a write-back without an entry would overwrite.
    rows0 = rng.sample(bank0, 24)
    rows1 = rng.sample(bank1, 24)
    frames.append(frame([
        (0, 0, [token(0, 1), token(0, 0)] + cycling_tile(rng, rows0, 238, 1)),
        (1, 1, cycling_tile(rng, rows1, 240, 1)),
    ], mask=7))
    frames.append(frame([
        (0, 0, [token(wide0[i % len(wide0)], (i * 5) % 16) for i in range(240)]),
        (1, 1, cycling_tile(rng, rng.sample(bank0, 32), 240, 2)),
    ], mask=7, refresh_allowed=True, target=2, update_tile=1))

    # lane 0 alone on nine rows, which makes the row cache choose victims; then lane 1 alone
    # on costly symbols, which keeps its value queue near the issue limit. Key frames, so
    # that C0 is the primary that costly_tile adapts from.
    coefficient_rows = [row for row in sorted(ROW_PLACE) if row_nsyms(row) <= 4]
    wide = [row for row in sorted(ROW_PLACE) if row_nsyms(row) == 16]
    frames.append(frame([(2, 0, reuse_tile(rng, spread_rows(rng, 9, coefficient_rows), 800, 1))],
                        mask=0))
    frames.append(frame([(3, 1, costly_tile(rng, spread_rows(rng, 6, wide), 800, memory))],
                        mask=0))

    # more rows in reach of the lookahead than the row cache has ways: lane 0 alone on
    # random reuse of twelve rows, then lane 1 alone on a rotation of sixteen
    many = spread_rows(rng, 12, coefficient_rows)
    frames.append(frame([(4, 0, reuse_tile(rng, many, 600, 2, most=len(many)))], mask=7))
    frames.append(frame([(5, 1, cycling_tile(rng, spread_rows(rng, 16, coefficient_rows), 480, 3))],
                        mask=7))
    return memory, [0, 1, 2, 3], frames


def refresh():
    rng = random.Random(303)
    memory = memory_image((0, 1, 2, 3), counters=(0, 7, 0, 0))
    pool = [row for row in range(30, 300)]
    tile0 = coefficient_tile(rng, 120, 1, pool)
    tile0[40:40] = [token(10, draw_symbol(rng, 10, 1)) for _ in range(6)]
    tile0 += [token(10, draw_symbol(rng, 10, 1)), token(10, draw_symbol(rng, 10, 1))]
    tile2 = coefficient_tile(rng, 100, 1, pool)
    tile2[30:30] = [token(20, draw_symbol(rng, 20, 1)) for _ in range(8)]
    tile1 = coefficient_tile(rng, 110, 1, pool)
    tile3 = coefficient_tile(rng, 90, 1, pool)
    frames = [
        frame([(0, 0, tile0), (1, 1, tile1), (2, 0, tile2), (3, 1, tile3)],
              mask=1, refresh_allowed=True, target=2, update_tile=0),
        frame([(0, 0, coefficient_tile(rng, 80, 1, pool)),
               (1, 1, coefficient_tile(rng, 80, 1, pool))], mask=2),
    ]
    return memory, [0, 1, 2], frames


def candidates():
    rng = random.Random(404)
    memory = memory_image((0, 1, 2, 3))
    rows_a = list(range(150, 262, 4))
    rows_b = list(range(340, 460, 4))
    frames = [
        # C1 to C3 never loaded but masked in
        frame([(0, 0, coefficient_tile(rng, 200, 2, rows_b)),
               (1, 1, coefficient_tile(rng, 150, 2, rows_b))],
              mask=7, refresh_allowed=True, target=1, update_tile=0),
        # key frame on which C1 scores lowest
        frame([(0, 0, coefficient_tile(rng, 200, 1, rows_a)),
               (1, 1, coefficient_tile(rng, 200, 2, rows_b))],
              mask=0, refresh_allowed=True, target=2, update_tile=0),
        # the refresh target C1 scores lowest
        frame([(0, 0, coefficient_tile(rng, 150, 2, rows_b)),
               (1, 1, coefficient_tile(rng, 200, 2, rows_b))],
              mask=7, refresh_allowed=True, target=1, update_tile=1),
        # token error with refresh allowed marks C2 not loaded
        frame([(0, 0, coefficient_tile(rng, 60, 1, rows_b)[:30] + [(2, 130, 1)]
                + coefficient_tile(rng, 30, 1, rows_b)),
               (1, 1, coefficient_tile(rng, 60, 1, rows_b))],
              mask=7, refresh_allowed=True, target=2, update_tile=0),
        # C2 scores lowest but is not loaded
        frame([(0, 0, coefficient_tile(rng, 200, 1, rows_a)),
               (1, 1, coefficient_tile(rng, 200, 1, rows_a))], mask=7),
    ]
    return memory, [0], frames


def framing():
    rng = random.Random(505)
    memory = memory_image((0, 1, 2, 3))
    pool = [row for row in sorted(ROW_PLACE) if row > 2]
    frames = []

    # one tile, lane 1 idle, odd token count
    frames.append(frame([(0, 0, coefficient_tile(rng, 41, 1, pool))], mask=7))

    # three unequal tiles, half beats inside the frame on both streams
    frames.append(frame([(0, 0, coefficient_tile(rng, 23, 2, pool)),
                         (1, 1, coefficient_tile(rng, 57, 2, pool)),
                         (2, 0, coefficient_tile(rng, 31, 2, pool))],
                        mask=7, refresh_allowed=True, target=1, update_tile=2,
                        replay="rounds", half_beats=(5, 6, 20)))

    # lane 0 ends tile 2 and starts tile 4 on one row
    row = 31
    tile2 = coefficient_tile(rng, 40, 3, pool) + [token(row, 1), token(row, 0)]
    tile4 = [token(row, 1), token(row, 1)] + coefficient_tile(rng, 40, 3, pool)
    frames.append(frame([(0, 0, coefficient_tile(rng, 20, 3, pool)),
                         (1, 1, coefficient_tile(rng, 21, 3, pool)),
                         (2, 0, tile2),
                         (3, 1, coefficient_tile(rng, 63, 3, pool)),
                         (4, 0, tile4),
                         (5, 1, coefficient_tile(rng, 25, 3, pool))], mask=7))

    # last token of the frame on row 0
    frames.append(frame([(0, 0, coefficient_tile(rng, 30, 1, pool)),
                         (1, 1, coefficient_tile(rng, 29, 1, pool) + [token(0, 1)])],
                        mask=3))

    # empty frame
    frames.append(frame([], mask=7))

    frames.append(frame([(6, 0, coefficient_tile(rng, 33, 2, pool)),
                         (7, 1, coefficient_tile(rng, 34, 2, pool))], mask=1))

    # no tlast: the next header closes the frame with a token error, so C3 is not saved
    # and no longer loaded when the following frame, which C3 would win, is swept
    frames.append(frame([(8, 0, coefficient_tile(rng, 36, 3, pool)),
                         (9, 1, coefficient_tile(rng, 28, 3, pool))],
                        mask=7, refresh_allowed=True, target=3, update_tile=8, tlast=False))
    frames.append(frame([(10, 0, coefficient_tile(rng, 60, 3, pool)),
                         (11, 1, coefficient_tile(rng, 60, 3, pool))], mask=7))

    # frames that fill the eleven beats behind the header of frame 8 with every kind of
    # beat: short frames, a half beat with tlast, an empty frame and its header
    frames.append(frame([(12, 0, coefficient_tile(rng, 3, 2, pool))], mask=3))
    frames.append(frame([], mask=7))
    frames.append(frame([(13, 0, coefficient_tile(rng, 2, 1, pool)),
                         (14, 1, coefficient_tile(rng, 3, 1, pool))], mask=7))
    frames.append(frame([(15, 0, coefficient_tile(rng, 40, 2, pool)),
                         (16, 1, coefficient_tile(rng, 38, 2, pool))], mask=5))
    return memory, [0, 1, 2, 3], frames


def drain_race():
    # The update tile is lane 0's last tile and ends on eight dirty rows, so that its drain
    # writes the target behind the tile and row 0, which takes the last way, goes last. The
    # lane's idle must cover that write until the refresh copy has seen it.
    rng = random.Random(2035)
    memory = memory_image((0, 1, 2, 3), counters=(0, 7, 0, 0))
    rows = [30, 41, 52, 63, 74, 0, 85, 17]
    tokens = [token(row, draw_symbol(rng, row, 1)) for row in rows]
    while len(tokens) < 56:
        row = rng.choice(rows)
        tokens.append(token(row, draw_symbol(rng, row, 1)))
    tokens += [token(rows[-1], draw_symbol(rng, rows[-1], 1)) for _ in range(4)]
    tiles = [(0, 0, tokens), (1, 1, coefficient_tile(rng, 8, 1, list(range(300, 400))))]
    frames = [frame(tiles, mask=1, refresh_allowed=True, target=2, update_tile=0)]
    return memory, [0, 1, 2], frames


def first_touch():
    # For each row group, a tile codes eight rows of the group and the lane writes them back
    # to its store. The lane's next tile spends 40 symbols on a row elsewhere and only then
    # touches those rows, beyond the lookahead's reach at the tile start, so each of them
    # must come from the primary again. Lane 1 takes the groups in another order.
    rng = random.Random(808)
    memory = memory_image((0, 1, 2, 3))
    frames = []
    for half in range(2):
        tiles = []
        for step in range(12):
            for lane in range(2):
                group = (12 * half + step + 12 * lane) % 24
                rows = list(range(32 * group, 32 * group + 8))
                other = 700 if group == 0 else 5
                first = [token(rows[k % 8], draw_symbol(rng, rows[k % 8], 1)) for k in range(24)]
                second = [token(other, draw_symbol(rng, other, 1)) for _ in range(40)]
                second += [token(rows[k % 8], draw_symbol(rng, rows[k % 8], 1)) for k in range(24)]
                tiles.append((4 * step + lane, lane, first))
                tiles.append((4 * step + 2 + lane, lane, second))
        frames.append(frame(tiles, mask=7))
    return memory, [0, 1, 2, 3], frames


def error_tile(rng, length, regime, pool):
    tokens = coefficient_tile(rng, length, regime, pool)
    bad = [
        (2, 128, 0),
        (2, 200, 1),
        (8, 68, 0),
        (8, 255, 2),
        (0, 5, 2),
        (2, 7, 4),
        (9, 0, 0),
        (10, 3, 0),
        (11, 3, 0),
        (12, 0, 0),
    ]
    for position, item in zip(range(5, length - 5, (length - 10) // len(bad)), bad):
        tokens.insert(position, item)
    return tokens


def errors():
    rng = random.Random(606)
    memory = memory_image((0, 1, 2, 3))
    pool = [row for row in sorted(ROW_PLACE)]
    frames = []

    # tokens in error of each kind, refresh allowed
    frames.append(frame([(0, 0, error_tile(rng, 120, 1, pool)),
                         (1, 1, error_tile(rng, 100, 1, pool))],
                        mask=7, refresh_allowed=True, target=1, update_tile=0))

    # header error: refresh allowed with target zero
    frames.append(frame([(0, 0, coefficient_tile(rng, 60, 1, pool)),
                         (1, 1, coefficient_tile(rng, 60, 1, pool))],
                        mask=1, refresh_allowed=True, target=0, update_tile=0))

    # one count saturates
    hot = 150
    tiles = []
    for tile in range(2):
        tokens = []
        for i in range(33000):
            if i % 997 == 500:
                tokens.append(token(hot, 3))
            elif i % 1499 == 700:
                tokens.append(token(hot + 1, 2))
            else:
                tokens.append(token(hot, 1))
        tiles.append((tile, tile, tokens))
    frames.append(frame(tiles, mask=7))

    # refresh clear with a nonzero target (header 0x37), without and with a token in error
    frames.append(frame([(0, 0, coefficient_tile(rng, 40, 1, pool)),
                         (1, 1, coefficient_tile(rng, 40, 1, pool))], mask=7, target=3))
    tokens = coefficient_tile(rng, 40, 1, pool)
    tokens.insert(20, (2, 128, 0))
    frames.append(frame([(0, 0, tokens), (1, 1, coefficient_tile(rng, 40, 1, pool))], mask=7, target=3))
    return memory, [0, 1, 2], frames


def reset():
    rng = random.Random(707)
    memory = memory_image((0, 2, 1, 3))
    frames = [
        frame([(0, 0, coefficient_tile(rng, 60, 1)), (1, 1, coefficient_tile(rng, 55, 1))],
              mask=1),
        # tile numbers above 127 reach the top bit of the header's update tile
        frame([(128, 0, coefficient_tile(rng, 50, 2)), (129, 1, coefficient_tile(rng, 64, 2))],
              mask=3, refresh_allowed=True, target=2, update_tile=129),
    ]
    return memory, [0, 1, 3], frames


# checks of each case's purpose

def check_workload(result, case):
    primaries = [frame.primary for frame in result.frames]
    assert len(set(primaries)) >= 3, primaries
    assert any(frame.refresh for frame in result.frames)
    for frame in result.frames:
        assert len({tile.lane for tile in frame.tiles}) == 2


def check_refresh(result, case):
    first = result.frames[0]
    saved = result.memory[2 * model.ROWS:3 * model.ROWS]
    primary = case.memory[first.primary * model.ROWS:(first.primary + 1) * model.ROWS]
    assert first.refresh and first.target == 2 and first.primary == 1
    assert saved[10][:15] != primary[10][:15] and saved[10][15] == 0
    assert saved[20][:15] == primary[20][:15] and saved[20][15] == 0 and primary[20][15] != 0
    tile0 = [tile for tile in first.tiles if tile.tile == 0][0]
    assert tile0.symbols[-1][0] == tile0.symbols[-2][0] == 10
    assert result.frames[1].primary == 2


def check_candidates(result, case):
    frames = result.frames
    assert frames[0].primary == 0 and frames[0].totals[1] == model.TOTAL_UNKNOWN
    assert frames[1].primary == 0 and min(frames[1].totals) == frames[1].totals[1] \
        and frames[1].totals[1] < frames[1].totals[0]
    assert frames[2].totals[1] < min(frames[2].totals[0], frames[2].totals[2])
    assert frames[2].primary != 1
    assert frames[3].token_error and not frames[3].refresh and frames[3].target == 2
    assert not result.loaded[2]
    assert frames[4].totals[2] < min(frames[4].totals[:2]) and frames[4].primary != 2


def check_framing(result, case):
    frames = result.frames
    assert [tile.lane for tile in frames[0].tiles] == [0]
    assert frames[4].tokens == 0 and not frames[4].tiles
    half = [beat.keep for beat in case.replay if beat.keep not in (0xFF,)]
    assert 0xF0 in half and 0x0F in half and 0x00 in half
    assert len(frames) > 3 and len(case.tokens) > 11
    closed = frames[6]
    assert closed.closed_by_header and closed.token_error and not closed.errors
    assert closed.refresh_allowed and not closed.refresh and not result.loaded[3]
    assert frames[7].totals[3] < min(frames[7].totals[:3]) and frames[7].primary != 3
    headers = [index for index, beat in enumerate(case.tokens) if beat.user]
    behind = case.tokens[headers[8]:headers[8] + 11]
    assert [beat.user for beat in behind] == [1, 0, 0, 1, 1, 0, 0, 0, 1, 0, 0]
    assert behind[2].last and behind[2].keep == 0x0F and behind[3].last and behind[7].last
    assert frames[9].tokens == 0 and frames[11].tokens > 60


def check_first_touch(result, case):
    groups = [set(), set()]
    for frame in result.frames:
        tiles = {}
        for tile in frame.tiles:
            tiles.setdefault(tile.lane, []).append(tile)
        for lane, lane_tiles in tiles.items():
            for first, second in zip(lane_tiles[0::2], lane_tiles[1::2]):
                rows = {row for row, _, _ in first.symbols}
                late = [row for row, _, _ in second.symbols[40:]]
                assert set(late) == rows and len({row // 32 for row in rows}) == 1
                assert all(first.rows[row] != frame.primary_rows[row] for row in rows)
                groups[lane].add(late[0] // 32)
    assert groups[0] == groups[1] == set(range(24)), groups


def check_errors(result, case):
    frames = result.frames
    kinds = set(frames[0].errors)
    assert kinds == {model.ERROR_INDEX, model.ERROR_ROW, model.ERROR_SYMBOL, model.ERROR_NSYMS}
    assert frames[0].token_error and not frames[0].refresh
    assert frames[1].header_error and frames[1].token_error and not frames[1].errors
    assert not frames[1].refresh and frames[1].target == 0 and result.loaded[0]
    assert max(frames[2].histogram.values()) == model.COUNT_MAX
    headers = [beat.data for beat in case.tokens if beat.user]
    assert headers[3] == headers[4] == 0x37
    assert not frames[3].token_error and not frames[3].refresh and frames[3].target == 0
    assert frames[4].token_error and not frames[4].header_error and frames[4].errors == [model.ERROR_INDEX]
    assert not frames[4].refresh and frames[4].target == 0


def check_drain_race(result, case):
    first = result.frames[0]
    assert first.refresh and first.target == 2 and first.primary != 2
    assert result.memory[2 * model.ROWS][:15] != case.memory[first.primary * model.ROWS][:15]


CHECKS = {
    "workload": check_workload,
    "refresh": check_refresh,
    "candidates": check_candidates,
    "framing": check_framing,
    "drain_race": check_drain_race,
    "errors": check_errors,
    "first_touch": check_first_touch,
}

BUILDERS = {
    "workload": workload,
    "stall": stall,
    "refresh": refresh,
    "candidates": candidates,
    "framing": framing,
    "errors": errors,
    "reset": reset,
    "drain_race": drain_race,
    "first_touch": first_touch,
}


def summary(name, case, result):
    frames = result.frames
    lines = ["%s: %d frames, %d token beats, %d replay beats, %d bytes, %d tokens in error"
             % (name, len(frames), len(case.tokens), len(case.replay),
                len(result.bytes[0]) + len(result.bytes[1]), result.token_errors)]
    for number, frame in enumerate(frames):
        lines.append("  frame %d: tokens %d, tiles %s, primary %d, refresh %d, target %d"
                     % (number, frame.tokens, [len(tile.symbols) for tile in frame.tiles],
                        frame.primary, frame.refresh, frame.target))
    return "\n".join(lines)


def main(names):
    for name in names or BUILDERS:
        memory, loads, frames = BUILDERS[name]()
        case = build_case(memory, loads, frames)
        result = model.run_case(case)
        if name in CHECKS:
            CHECKS[name](result, case)
        write_case(name, case, result)
        print(summary(name, case, result))


if __name__ == "__main__":
    main(sys.argv[1:])
