import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdfa_model as model

EC_PROB_SHIFT = 6
EC_MIN_PROB = 4


class SymbolDecoder:
    """Symbol decoding process of the AV1 bitstream specification, on cumulative CDFs."""

    def __init__(self, data):
        self.data = data
        self.position = 0
        size = len(data)
        bits = min(size * 8, 15)
        buffer = self.read_bits(bits)
        padded = buffer << (15 - bits)
        self.value = ((1 << 15) - 1) ^ padded
        self.range = 1 << 15
        self.max_bits = 8 * size - 15

    def read_bits(self, count):
        value = 0
        for _ in range(count):
            byte = self.data[self.position >> 3] if (self.position >> 3) < len(self.data) else 0
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value

    def read_symbol(self, cdf, rate_offset=0):
        n = len(cdf) - 1
        current = self.range
        symbol = -1
        while True:
            symbol += 1
            previous = current
            f = (1 << 15) - cdf[symbol]
            current = ((self.range >> 8) * (f >> EC_PROB_SHIFT) >> (7 - EC_PROB_SHIFT)) \
                + EC_MIN_PROB * (n - symbol - 1)
            if self.value >= current:
                break
        self.range = previous - current
        self.value -= current

        bits = 15 - (self.range.bit_length() - 1)
        self.range <<= bits
        count = min(bits, max(0, self.max_bits))
        new_data = self.read_bits(count)
        padded = new_data << (bits - count)
        self.value = padded ^ (((self.value + 1) << bits) - 1)
        self.max_bits -= bits

        rate = 3 + (cdf[n] > 15) + (cdf[n] > 31) + min((n).bit_length() - 1, 2) + rate_offset
        temp = 0
        for i in range(n - 1):
            temp = (1 << 15) if i == symbol else temp
            if temp < cdf[i]:
                cdf[i] -= (cdf[i] - temp) >> rate
            else:
                cdf[i] += (temp - cdf[i]) >> rate
        cdf[n] += cdf[n] < 32
        return symbol


def decoder_cdf(icdf_row, nsyms):
    return [32768 - icdf_row[i] for i in range(nsyms - 1)] + [32768, 0]


def decode_tile(primary, symbols, data, rate_offset=0):
    decoder = SymbolDecoder(data)
    cdfs = {}
    decoded = []
    for row, _, nsyms in symbols:
        if row not in cdfs:
            cdfs[row] = decoder_cdf(primary[row], nsyms)
        decoded.append(decoder.read_symbol(cdfs[row], rate_offset))
    return decoded, cdfs


def random_row(rng, nsyms, skew=1.0):
    weights = [rng.random() ** skew + 0.001 for _ in range(nsyms)]
    total = sum(weights)
    row = [0] * model.SLOTS
    cumulative = 0.0
    previous = 32768
    for i in range(nsyms - 1):
        cumulative += weights[i] / total
        value = min(previous, max(0, 32768 - int(round(cumulative * 32768))))
        row[i] = value
        previous = value
    return row


def random_tile(rng, rows, length):
    symbols = []
    row = rng.choice(list(rows))
    for _ in range(length):
        if rng.random() > 0.4:
            row = rng.choice(list(rows))
        nsyms = rows[row]
        bias = rng.randrange(nsyms)
        symbol = bias if rng.random() < 0.6 else rng.randrange(nsyms)
        symbols.append((row, symbol, nsyms))
    return symbols


def random_setup(seed):
    rng = random.Random(seed)
    nsyms_by_row = {row: rng.randint(2, 16) for row in range(0, model.ROWS, 7)}
    primary = [[0] * model.SLOTS for _ in range(model.ROWS)]
    for row, nsyms in nsyms_by_row.items():
        primary[row] = random_row(rng, nsyms, skew=rng.choice([0.5, 1.0, 3.0, 8.0]))
        primary[row][model.COUNTER_SLOT] = rng.randrange(40)
    rows = dict(rng.sample(sorted(nsyms_by_row.items()), 8))
    return rng, primary, rows


# (a) independent decoder

def test_decoder_round_trip():
    tiles = 0
    for seed in range(300):
        rng, primary, rows = random_setup(seed)
        symbols = random_tile(rng, rows, rng.choice([1, 2, 5, 40, 300, 2000]))
        data, adapted = model.code_tile(primary, symbols)
        decoded, cdfs = decode_tile(primary, symbols, data)
        assert decoded == [symbol for _, symbol, _ in symbols], "seed %d" % seed
        for row, cdf in cdfs.items():
            nsyms = rows[row]
            assert decoder_cdf(adapted[row], nsyms)[:nsyms - 1] == cdf[:nsyms - 1]
            assert adapted[row][model.COUNTER_SLOT] == cdf[nsyms]
        tiles += 1
    assert tiles == 300


def test_decoder_carry_runs():
    # symbols of tiny probability force long runs of 0xFF and carries into them
    found = False
    for seed in range(200):
        rng = random.Random(1000 + seed)
        primary = [[0] * model.SLOTS for _ in range(model.ROWS)]
        primary[5] = [32760, 32700] + [0] * 14
        symbols = [(5, rng.choice([0, 0, 0, 0, 1, 2]), 3) for _ in range(400)]
        encoder = model.RangeEncoder()
        rows = {}
        for row_index, symbol, nsyms in symbols:
            row = rows.setdefault(row_index, list(primary[row_index]))
            fl, fh = model.symbol_bounds(row, symbol)
            encoder.encode(fl, fh, symbol, nsyms)
            model.adapt_row(row, symbol, nsyms)
        precarry = list(encoder.precarry)
        data = encoder.finish()
        found |= any(value > 0xFF for value in precarry)
        decoded, _ = decode_tile(primary, symbols, data)
        assert decoded == [symbol for _, symbol, _ in symbols]
    assert found, "no carry was produced"


# (b) one-product range update

def test_one_product_update():
    rng = random.Random(7)
    for _ in range(200000):
        nsyms = rng.randint(2, 16)
        row = random_row(rng, nsyms, skew=rng.choice([0.3, 1.0, 6.0]))
        symbol = rng.randrange(nsyms)
        fl, fh = model.symbol_bounds(row, symbol)
        r = rng.randrange(32768, 65536)
        _, direct = model.range_update(r, fl, fh, symbol, nsyms)
        assert model.range_update_one_product(r, fl, fh, symbol, nsyms) == direct


# (c) row mapping against the package's multiply form

def package_row_word(row):
    return ((row * 683) >> 11) & 0xFF


def package_row_macro(row, half):
    word = package_row_word(row)
    bank = (row - 3 * word) & 3
    return bank << 1 | (half ^ (word & 1))


def test_row_mapping():
    places = set()
    for row in range(model.ROWS):
        assert model.row_word(row) == package_row_word(row)
        assert model.row_bank(row) == row - 3 * package_row_word(row)
        for half in range(2):
            macro = model.row_macro(row, half)
            assert macro == package_row_macro(row, half)
            places.add((macro, model.row_word(row)))
    assert len(places) == 2 * model.ROWS
    assert {macro for macro, _ in places} == set(range(6))
    assert max(word for _, word in places) == 255
    assert [model.row_macro(r, 0) for r in (0, 1, 2, 3, 4, 5)] == [0, 2, 4, 1, 3, 5]


def test_cost_table():
    assert model.symbol_cost(32768) == 0
    assert model.symbol_cost(16384) == 16
    assert model.symbol_cost(1) == 240
    assert model.symbol_cost(0) == 255
    for diff in range(1, 32769):
        exact = 16 * (15 - (diff.bit_length() - 1))
        assert 0 <= model.symbol_cost(diff) <= exact


# (d) the check fails on bad input

def test_corrupted_byte_fails():
    failures = 0
    for seed in range(50):
        rng, primary, rows = random_setup(seed)
        symbols = random_tile(rng, rows, 200)
        data, _ = model.code_tile(primary, symbols)
        bad = list(data)
        bad[rng.randrange(len(bad) // 2)] ^= 1 << rng.randrange(8)
        decoded, _ = decode_tile(primary, symbols, bad)
        failures += decoded != [symbol for _, symbol, _ in symbols]
    assert failures >= 45, failures


def test_wrong_rate_fails():
    failures = 0
    for seed in range(50):
        rng, primary, rows = random_setup(seed)
        symbols = random_tile(rng, rows, 200)
        data, _ = model.code_tile(primary, symbols)
        decoded, _ = decode_tile(primary, symbols, data, rate_offset=1)
        failures += decoded != [symbol for _, symbol, _ in symbols]
    assert failures >= 45, failures


def test_case_end_to_end():
    rng = random.Random(3)
    base = model.MEMORY_BASE
    apb = [(model.REG_SET_BASE + 4 * k, base + model.SET_STRIDE * k) for k in range(4)]
    apb.append((model.REG_MAP, model.map_entry_word(0, 64, 4)))
    memory = [[0] * model.SLOTS for _ in range(model.MEMORY_ROWS)]
    for entry in range(model.MEMORY_ROWS):
        memory[entry] = random_row(rng, 4, skew=2.0)
    tokens = [model.Beat(model.header_word(0, True, 2, 1), user=True)]
    tiles = [[model.token_word(rng.randrange(4), rng.randrange(64), 0, tile) for _ in range(30)]
             for tile in range(2)]
    flat = tiles[0] + tiles[1]
    for i in range(0, len(flat), 2):
        tokens.append(model.Beat(flat[i] | flat[i + 1] << 32, last=i + 2 == len(flat)))
    replay = []
    for i in range(30):
        words = [tiles[lane][i] | (i == 0) << 24 | (i == 29) << 25 for lane in range(2)]
        replay.append(model.Beat(words[0] | words[1] << 32, last=i == 29))
    result = model.run_case(model.Case(apb, [0, 2], memory, tokens, replay))
    frame = result.frames[0]
    assert frame.primary == 0 and frame.refresh == 1 and frame.target == 2
    assert frame.totals[1] == model.TOTAL_UNKNOWN and frame.totals[3] == model.TOTAL_UNKNOWN
    for tile in frame.tiles:
        decoded, cdfs = decode_tile(memory[:model.ROWS], tile.symbols, tile.data)
        assert decoded == [symbol for _, symbol, _ in tile.symbols]
    update = frame.tiles[1]
    for row in range(model.ROWS):
        saved = result.memory[2 * model.ROWS + row]
        expected = update.rows.get(row, memory[row])
        assert saved[:15] == expected[:15] and saved[15] == 0


def test_header_closes_frame():
    apb = [(model.REG_SET_BASE + 4 * k, model.MEMORY_BASE + model.SET_STRIDE * k) for k in range(4)]
    apb.append((model.REG_MAP, model.map_entry_word(0, 64, 4)))
    memory = [[24576, 16384, 8192] + [0] * 13 for _ in range(model.MEMORY_ROWS)]
    word = model.token_word(1, 3, 0, 0)
    tokens = [model.Beat(model.header_word(1, True, 1, 0), user=True),
              model.Beat(word | word << 32),
              model.Beat(model.header_word(1, False, 0, 0), user=True),
              model.Beat(word | word << 32, last=True)]
    replay = []
    for _ in range(2):
        start = model.token_word(1, 3, 0, 0, start=True)
        end = model.token_word(2, 3, 0, 0, end=True)
        replay += [model.Beat(start | start << 32), model.Beat(end | end << 32, last=True)]
    result = model.run_case(model.Case(apb, [0, 1], memory, tokens, replay))
    first, second = result.frames
    assert first.closed_by_header and first.token_error and not first.errors and first.tokens == 2
    assert first.refresh_allowed and not first.refresh and not result.loaded[1]
    assert not second.closed_by_header and not second.token_error and second.tokens == 2
    assert result.memory == memory


# every tile of every bench case

def case_results():
    import make_cases
    for name, builder in make_cases.BUILDERS.items():
        memory, loads, frames = builder()
        case = make_cases.build_case(memory, loads, frames)
        yield name, case, model.run_case(case)


def test_cases_decode():
    tiles = 0
    for name, _, result in case_results():
        for number, frame in enumerate(result.frames):
            for tile in frame.tiles:
                decoded, _ = decode_tile(frame.primary_rows, tile.symbols, tile.data)
                assert decoded == [symbol for _, symbol, _ in tile.symbols], \
                    "%s frame %d tile %d" % (name, number, tile.tile)
                tiles += 1
    assert tiles > 60, tiles


def read_entries(path, width):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0].startswith("//") and "make_cases" in lines[0], path
    entries = [line for line in lines[1:] if line]
    assert all(len(line) == (width + 3) // 4 for line in entries), path
    return [int(line, 16) for line in entries]


def test_case_files():
    import make_cases
    checked = 0
    for name, case, result in case_results():
        folder = os.path.join(make_cases.CASES, name)
        if not os.path.isdir(folder):
            continue
        frames = read_entries(os.path.join(folder, "expect_frames.hex"), 168)
        assert frames[-1] == 1 << 167 and len(frames) == len(result.frames) + 1
        for entry, frame in zip(frames, result.frames):
            assert (entry >> 160) & 3 == frame.primary
            assert [(entry >> (40 * k)) & ((1 << 40) - 1) for k in range(4)] == frame.totals
        found = read_entries(os.path.join(folder, "expect_bytes.hex"), 20)
        assert found[-1] == 1 << 19
        for lane in range(2):
            lane_bytes = [(entry >> 8 & 255, entry & 255, bool(entry >> 17 & 1))
                          for entry in found[:-1] if (entry >> 18) & 1 == lane]
            assert lane_bytes == result.bytes[lane], name
        # a token frame begins with its header, and a replay frame ends with its tlast
        for file_name, beats, bit in (("tokens.hex", case.tokens, 73), ("replay.hex", case.replay, 72)):
            entries = read_entries(os.path.join(folder, file_name), 80)
            assert entries[-1] == 1 << 79 and len(entries) == len(beats) + 1
            assert sum(entry >> bit & 1 for entry in entries[:-1]) == len(result.frames)
        for file_name, rows in (("memory.hex", case.memory), ("expect_memory.hex", result.memory)):
            entries = read_entries(os.path.join(folder, file_name), 256)
            assert entries == [model.row_to_int(row) for row in rows], name
        checked += 1
    assert checked == len(make_cases.BUILDERS), "cases are missing, run make_cases.py"


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass", name)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
