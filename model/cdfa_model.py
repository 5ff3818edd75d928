from dataclasses import dataclass, field

ROWS = 768
SETS = 4
SLOTS = 16
MEMORY_ROWS = ROWS * SETS
TOTAL_BITS = 40
COUNT_MAX = 65535
COUNTER_SLOT = 15

MEMORY_BASE = 0x0010_0000
SET_STRIDE = 0x8000
ROW_BYTES = 32

# a total that no sweep can reach, written for a set whose contents the case leaves undefined
TOTAL_UNKNOWN = (1 << TOTAL_BITS) - 1

REG_SET_BASE = 0x030
REG_MAP = 0x040

# round(16 * log2(1 + f / 16))
COST_TABLE = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)

ERROR_NONE = 0
ERROR_INDEX = 1
ERROR_ROW = 2
ERROR_SYMBOL = 3
ERROR_NSYMS = 4


# row mapping

def row_bank(row):
    return row % 3


def row_word(row):
    return row // 3


def row_macro(row, half):
    return 2 * row_bank(row) + (half ^ (row_word(row) & 1))


# formats

def token_word(symbol, index, cdf_type, tile, start=False, end=False):
    return (symbol & 15) | (index & 255) << 4 | (cdf_type & 15) << 12 | (tile & 255) << 16 \
        | int(start) << 24 | int(end) << 25


def token_fields(word):
    return {
        "symbol": word & 15,
        "index": (word >> 4) & 255,
        "type": (word >> 12) & 15,
        "tile": (word >> 16) & 255,
        "start": (word >> 24) & 1,
        "end": (word >> 25) & 1,
    }


def header_word(mask, refresh_allowed, target, update_tile):
    return (mask & 7) | int(refresh_allowed) << 3 | (target & 3) << 4 | (update_tile & 255) << 8


def header_fields(data):
    return {
        "mask": data & 7,
        "refresh_allowed": (data >> 3) & 1,
        "target": (data >> 4) & 3,
        "update_tile": (data >> 8) & 255,
    }


def map_entry_word(base, count, nsyms):
    return (base & 0x3FF) | (count & 0x1FF) << 12 | (nsyms & 0x1F) << 24


def row_to_int(row):
    value = 0
    for slot, field_value in enumerate(row):
        value |= (field_value & 0xFFFF) << (16 * slot)
    return value


def int_to_row(value):
    return [(value >> (16 * slot)) & 0xFFFF for slot in range(SLOTS)]


def set_address(base, row):
    return base + ROW_BYTES * row


def memory_entry(address):
    offset = address - MEMORY_BASE
    set_index = offset // SET_STRIDE
    row = (offset % SET_STRIDE) // ROW_BYTES
    if offset < 0 or offset % ROW_BYTES or set_index >= SETS or row >= ROWS:
        raise ValueError("address 0x%08x is outside the memory image" % address)
    return ROWS * set_index + row


# configuration

@dataclass
class Config:
    map_base: list = field(default_factory=lambda: [0] * 16)
    map_count: list = field(default_factory=lambda: [0] * 16)
    map_nsyms: list = field(default_factory=lambda: [0] * 16)
    set_base: list = field(default_factory=lambda: [0] * SETS)

    def write(self, address, data):
        address &= 0xFFC
        if REG_SET_BASE <= address < REG_SET_BASE + 4 * SETS:
            self.set_base[(address - REG_SET_BASE) // 4] = data & 0xFFFF_FE00
        elif REG_MAP <= address < REG_MAP + 64:
            entry = (address - REG_MAP) // 4
            self.map_base[entry] = data & 0x3FF
            self.map_count[entry] = (data >> 12) & 0x1FF
            self.map_nsyms[entry] = (data >> 24) & 0x1F


@dataclass
class Mapped:
    row: int
    symbol: int
    nsyms: int
    error: int


def map_token(config, word):
    fields = token_fields(word)
    cdf_type = fields["type"]
    row = config.map_base[cdf_type] + fields["index"]
    nsyms = config.map_nsyms[cdf_type]
    error = ERROR_NONE
    if nsyms < 2 or nsyms > 16:
        error = ERROR_NSYMS
    elif fields["index"] >= config.map_count[cdf_type]:
        error = ERROR_INDEX
    elif row > ROWS - 1:
        error = ERROR_ROW
    elif fields["symbol"] >= nsyms:
        error = ERROR_SYMBOL
    return Mapped(row, fields["symbol"], nsyms, error)


# cost

def symbol_bounds(row, symbol):
    fl = 32768 if symbol == 0 else row[symbol - 1]
    fh = 0 if symbol == 15 else row[symbol]
    return fl, fh


def symbol_cost(diff):
    if diff == 0:
        return 255
    m = diff.bit_length() - 1
    f = ((diff << 4) >> m) & 15
    return 16 * (15 - m) - COST_TABLE[f]


def row_costs(row):
    costs = []
    for symbol in range(SLOTS):
        fl, fh = symbol_bounds(row, symbol)
        costs.append(symbol_cost(fl - fh))
    return costs


def candidate_total(histogram, candidate):
    total = 0
    for (row, symbol), count in histogram.items():
        fl, fh = symbol_bounds(candidate[row], symbol)
        total += count * symbol_cost(fl - fh)
    return total


# range coder

def range_update(rng, fl, fh, symbol, nsyms):
    n = nsyms - 1
    a = rng >> 8
    v = ((a * (fh >> 6)) >> 1) + 4 * (n - symbol)
    if symbol == 0:
        u = rng
    else:
        u = ((a * (fl >> 6)) >> 1) + 4 * (n - symbol + 1)
    return rng - u, u - v


def range_update_one_product(rng, fl, fh, symbol, nsyms):
    n = nsyms - 1
    a = rng >> 8
    b = 512 if symbol == 0 else fl >> 6
    c6 = fh >> 6
    if symbol == 0:
        k = -4 * n
        z = rng & 0xFF
    else:
        k = 4
        z = 0
    return ((a * (b - c6) + (a & 1) * ((c6 & 1) - (b & 1))) >> 1) + k + z


class RangeEncoder:
    def __init__(self):
        self.low = 0
        self.rng = 32768
        self.cnt = -9
        self.precarry = []

    def encode(self, fl, fh, symbol, nsyms):
        step, rng = range_update(self.rng, fl, fh, symbol, nsyms)
        if not 0 < rng < 65536:
            raise ValueError("range %d out of bounds: CDF row is not monotone" % rng)
        self.normalize(self.low + step, rng)

    def normalize(self, low, rng):
        d = 16 - rng.bit_length()
        c = self.cnt
        s = c + d
        if s >= 0:
            c += 16
            m = (1 << c) - 1
            if s >= 8:
                self.precarry.append(low >> c)
                low &= m
                c -= 8
                m >>= 8
            self.precarry.append(low >> c)
            s = c + d - 24
            low &= m
        self.low = low << d
        self.rng = rng << d
        self.cnt = s

    def finish(self):
        c = self.cnt
        s = c + 10
        m = 0x3FFF
        e = ((self.low + m) & ~m) | (m + 1)
        if s > 0:
            n = (1 << (c + 16)) - 1
            while True:
                self.precarry.append(e >> (c + 16))
                e &= n
                s -= 8
                c -= 8
                n >>= 8
                if s <= 0:
                    break
        out = [0] * len(self.precarry)
        carry = 0
        for position in range(len(self.precarry) - 1, -1, -1):
            carry += self.precarry[position]
            out[position] = carry & 0xFF
            carry >>= 8
        return out


# adaptation

def adaptation_rate(count, nsyms):
    return 3 + (count > 15) + (count > 31) + min(nsyms.bit_length() - 1, 2)


def adapt_row(row, symbol, nsyms):
    count = row[COUNTER_SLOT]
    rate = adaptation_rate(count, nsyms)
    for i in range(nsyms - 1):
        if i < symbol:
            row[i] += (32768 - row[i]) >> rate
        else:
            row[i] -= row[i] >> rate
    row[COUNTER_SLOT] = count + (count < 32)


# tiles

@dataclass
class TileResult:
    lane: int
    tile: int
    symbols: list
    data: list
    rows: dict


def code_tile(primary, symbols):
    """symbols is a list of (row, symbol, nsyms); returns the bytes and the adapted rows."""
    rows = {}
    encoder = RangeEncoder()
    for row_index, symbol, nsyms in symbols:
        row = rows.get(row_index)
        if row is None:
            row = list(primary[row_index])
            row[COUNTER_SLOT] = 0
            rows[row_index] = row
        fl, fh = symbol_bounds(row, symbol)
        encoder.encode(fl, fh, symbol, nsyms)
        adapt_row(row, symbol, nsyms)
    return encoder.finish(), rows


# case and result

@dataclass
class Beat:
    data: int
    keep: int = 0xFF
    last: bool = False
    user: bool = False


@dataclass
class Case:
    apb: list
    loads: list
    memory: list
    tokens: list
    replay: list


@dataclass
class FrameResult:
    mask: int
    refresh_allowed: int
    update_tile: int
    header_error: int
    token_error: int
    primary: int
    refresh: int
    target: int
    totals: list
    tokens: int
    errors: list
    histogram: dict
    primary_rows: list
    tiles: list = field(default_factory=list)
    closed_by_header: bool = False


@dataclass
class Result:
    frames: list
    bytes: list
    memory: list
    loaded: list
    token_errors: int


def split_frames(beats, header_beats):
    frames = []
    current = None
    for beat in beats:
        if header_beats and beat.user:
            # a header inside a frame closes it, and the frame keeps a last beat without tlast
            if current is not None:
                frames.append(current)
            current = [beat]
        else:
            if current is None:
                if header_beats:
                    raise ValueError("token beat outside a frame")
                current = []
            current.append(beat)
        if beat.last:
            frames.append(current)
            current = None
    if current is not None:
        raise ValueError("stream ends inside a frame")
    return frames


def beat_tokens(beat):
    tokens = []
    if beat.keep & 0x01:
        tokens.append((0, beat.data & 0xFFFF_FFFF))
    if beat.keep & 0x10:
        tokens.append((1, beat.data >> 32))
    return tokens


def intake(config, beats):
    header = header_fields(beats[0].data)
    histogram = {}
    errors = []
    tokens = 0
    for beat in beats[1:]:
        for _, word in beat_tokens(beat):
            tokens += 1
            mapped = map_token(config, word)
            if mapped.error:
                errors.append(mapped.error)
                continue
            key = (mapped.row, mapped.symbol)
            histogram[key] = min(histogram.get(key, 0) + 1, COUNT_MAX)
    return header, histogram, errors, tokens


def decide(header, token_error, totals, loaded):
    header_error = int(header["refresh_allowed"] and header["target"] == 0)
    refresh_allowed = header["refresh_allowed"] and not header_error
    target = header["target"] if refresh_allowed else 0
    allowed = [0]
    for k in range(1, SETS):
        if not (header["mask"] >> (k - 1)) & 1:
            continue
        if not loaded[k]:
            continue
        if refresh_allowed and k == target:
            continue
        allowed.append(k)
    primary = min(allowed, key=lambda k: (totals[k], k))
    refresh = int(bool(refresh_allowed) and not token_error)
    return header_error, int(bool(refresh_allowed)), primary, refresh, target


def lane_tiles(config, beats):
    """Splits the replay of one frame into each lane's tiles, in order."""
    tiles = []
    for lane in range(2):
        open_tile = None
        for beat in beats:
            for token_lane, word in beat_tokens(beat):
                if token_lane != lane:
                    continue
                fields = token_fields(word)
                if fields["start"]:
                    if open_tile is not None:
                        raise ValueError("lane %d: tile %d starts inside tile %d"
                                         % (lane, fields["tile"], open_tile[1]))
                    open_tile = (lane, fields["tile"], [])
                elif open_tile is None:
                    raise ValueError("lane %d: token outside a tile" % lane)
                mapped = map_token(config, word)
                if mapped.error and (fields["start"] or fields["end"]):
                    raise ValueError("lane %d: token in error at the start or end of tile %d"
                                     % (lane, open_tile[1]))
                if not mapped.error:
                    open_tile[2].append((mapped.row, mapped.symbol, mapped.nsyms))
                if fields["end"]:
                    tiles.append(open_tile)
                    open_tile = None
        if open_tile is not None:
            raise ValueError("lane %d: frame ends inside tile %d" % (lane, open_tile[1]))
    return tiles


def run_case(case):
    """Runs a whole case and returns every frame's decision, every lane's bytes and the memory."""
    config = Config()
    for address, data in case.apb:
        config.write(address, data)

    memory = [list(row) for row in case.memory]
    candidates = [[[0] * SLOTS for _ in range(ROWS)] for _ in range(SETS)]
    known = [False] * SETS
    loaded = [False] * SETS
    for set_index in case.loads:
        for row in range(ROWS):
            entry = memory_entry(set_address(config.set_base[set_index], row))
            candidates[set_index][row] = list(memory[entry])
        known[set_index] = True
        loaded[set_index] = True

    token_frames = split_frames(case.tokens, True)
    replay_frames = split_frames(case.replay, False)
    if len(token_frames) != len(replay_frames):
        raise ValueError("%d frames on the token stream, %d on the replay stream"
                         % (len(token_frames), len(replay_frames)))

    frames = []
    lane_bytes = [[], []]
    token_errors = 0
    for token_beats, replay_beats in zip(token_frames, replay_frames):

        # intake and sweep
        header, histogram, errors, tokens = intake(config, token_beats)
        closed_by_header = not token_beats[-1].last
        token_errors += len(errors)
        totals = [candidate_total(histogram, candidates[k]) if known[k] else TOTAL_UNKNOWN
                  for k in range(SETS)]
        if not known[0] or not loaded[0]:
            raise ValueError("sweep needs a loaded C0")

        # decision
        header_error, refresh_allowed, primary, refresh, target = decide(
            header, bool(errors) or closed_by_header, totals, loaded)
        token_error = int(bool(errors) or closed_by_header or header_error)
        frame = FrameResult(header["mask"], refresh_allowed, header["update_tile"],
                            header_error, token_error, primary, refresh, target,
                            totals, tokens, errors, histogram, candidates[primary],
                            closed_by_header=closed_by_header)

        # encode
        primary_rows = candidates[primary]
        update_rows = None
        for lane, tile, symbols in lane_tiles(config, replay_beats):
            data, rows = code_tile(primary_rows, symbols)
            frame.tiles.append(TileResult(lane, tile, symbols, data, rows))
            for position, byte in enumerate(data):
                lane_bytes[lane].append((tile, byte, position == len(data) - 1))
            if refresh and tile == header["update_tile"]:
                if update_rows is not None:
                    raise ValueError("tile %d appears twice in one frame" % tile)
                update_rows = rows

        # refresh copy and save
        if refresh:
            saved = []
            for row in range(ROWS):
                source = update_rows.get(row) if update_rows else None
                copy = list(source if source is not None else primary_rows[row])
                copy[COUNTER_SLOT] = 0
                saved.append(copy)
            candidates[target] = saved
            known[target] = True
            loaded[target] = True
            for row in range(ROWS):
                memory[memory_entry(set_address(config.set_base[target], row))] = list(saved[row])
        elif refresh_allowed:
            loaded[target] = False

        frames.append(frame)

    return Result(frames, lane_bytes, memory, loaded, token_errors)
