"""Bit-exact reference model of the Atitlan-DRU refinement unit."""

from collections import namedtuple

import numpy as np

DEFAULT_POSITIONS = 7
WINDOW_ROWS = 64
WINDOW_WIDTHS = (512, 256)
CTU_SIZE = 64
SOURCE_BEATS = 256
LAMBDA_ENTRIES = 64
COST_BITS = 18

LUMA_TAPS = {
    1: (-1, 4, -10, 58, 17, -5, 1, 0),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (0, 1, -5, 17, 58, -10, 4, -1),
}

HADAMARD = np.array(
    [[1, 1, 1, 1],
     [1, -1, 1, -1],
     [1, 1, -1, -1],
     [1, -1, -1, 1]],
    dtype=np.int64,
)

DESCRIPTOR = 0
LAMBDA_WRITE = 1
ORIGIN_WRITE = 2
READBACK = 3

READBACK_RESPONSE = 2

ORIGIN_REGISTERS = (0x40, 0x41)
STALE_REGISTER = 0x42


class ProtocolError(Exception):
    pass


class DeadlockError(Exception):
    pass


# Bit fields

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def encode(value, width, is_signed=False):
    if is_signed:
        low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    else:
        low, high = 0, (1 << width) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {width} bits")
    return value & ((1 << width) - 1)


def pack(fields, layout):
    word = 0
    for name, low, width, is_signed in layout:
        word |= encode(fields[name], width, is_signed) << low
    return word


def unpack(word, layout):
    values = {}
    for name, low, width, is_signed in layout:
        value = field(word, low, width)
        values[name] = signed(value, width) if is_signed else value
    return values


# Packet and beat layouts

Descriptor = namedtuple("Descriptor", "ctu last bx by qp dvx dvy mvx mvy")

DESCRIPTOR_LAYOUT = (
    ("ctu", 60, 2, False),
    ("last", 59, 1, False),
    ("bx", 50, 9, False),
    ("by", 42, 8, False),
    ("qp", 36, 6, False),
    ("dvx", 25, 11, True),
    ("dvy", 20, 5, True),
    ("mvx", 10, 10, True),
    ("mvy", 3, 7, True),
)

Result = namedtuple("Result", "kind bx by vx vy clamped edge cost")

RESULT_LAYOUT = (
    ("kind", 62, 2, False),
    ("bx", 53, 9, False),
    ("by", 45, 8, False),
    ("vx", 31, 14, True),
    ("vy", 21, 10, True),
    ("clamped", 20, 1, False),
    ("edge", 19, 1, False),
    ("cost", 0, COST_BITS, False),
)


def pack_descriptor(descriptor):
    return (DESCRIPTOR << 62) | pack(descriptor._asdict(), DESCRIPTOR_LAYOUT)


def unpack_descriptor(packet):
    return Descriptor(**unpack(packet, DESCRIPTOR_LAYOUT))


def pack_lambda_write(index, value):
    return (LAMBDA_WRITE << 62) | (encode(index, 6) << 56) | encode(value, 16)


def pack_origin_write(window, origin_x, origin_y):
    return ((ORIGIN_WRITE << 62) | (encode(window, 1) << 61)
            | (encode(origin_x, 8) << 53) | (encode(origin_y, 11) << 42))


def pack_readback(address):
    return (READBACK << 62) | (encode(address, 7) << 55)


def pack_result(result):
    values = result._asdict()

    # Vectors wrap to their field width rather than saturate
    values["vx"] = signed(values["vx"] & 0x3FFF, 14)
    values["vy"] = signed(values["vy"] & 0x3FF, 10)
    return pack(values, RESULT_LAYOUT)


def unpack_result(beat):
    return Result(**unpack(beat, RESULT_LAYOUT))


def pack_readback_response(address, value):
    return (READBACK_RESPONSE << 62) | (encode(address, 7) << 55) | encode(value, 32)


def pack_fill_address(window, row, pair):
    return (encode(window, 1) << 10) | (encode(row, 6) << 4) | encode(pair, 4)


def samples_to_word(samples):
    return int.from_bytes(bytes(int(sample) for sample in samples), "little")


def word_to_samples(word, count):
    return np.frombuffer(word.to_bytes(count, "little"), dtype=np.uint8)


# Cost arithmetic

def exp_golomb_bits(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * (code + 1).bit_length() - 1


def vector_cost(lam, dx, dy):
    return (lam * (exp_golomb_bits(dx) + exp_golomb_bits(dy))) >> 8


def satd(difference):
    difference = np.asarray(difference, dtype=np.int64)
    total = 0
    for row in (0, 4):
        for column in (0, 4):
            quarter = difference[row:row + 4, column:column + 4]
            transform = HADAMARD @ quarter @ HADAMARD
            total += (int(np.abs(transform).sum()) + 1) >> 1
    return total


# Interpolation

def _taps(phase):
    return np.array(LUMA_TAPS[phase], dtype=np.int64)


def _check_span(first, last):
    if first < 0 or last > 15:
        raise ValueError("candidate reaches outside the 16x16 patch")


def predict(patch, dx, dy):
    patch = np.asarray(patch, dtype=np.int64)
    if patch.shape != (16, 16):
        raise ValueError("patch must be 16x16")
    if dy not in (-1, 0, 1):
        raise ValueError("vertical offset must be -1, 0 or +1")

    n = dx // 4
    f = dx - 4 * n

    # Horizontal candidates
    if dy == 0:
        if f == 0:
            _check_span(4 + n, 11 + n)
            return patch[4:12, 4 + n:12 + n].copy()
        _check_span(1 + n, 15 + n)
        taps = _taps(f)
        total = sum(taps[t] * patch[4:12, 1 + n + t:9 + n + t] for t in range(8))
        return np.clip((total + 32) >> 6, 0, 255)

    q = dy // 4
    g = dy - 4 * q
    vertical = _taps(g)
    _check_span(1 + q, 15 + q)

    # Vertical neighbours of an integer column
    if f == 0:
        _check_span(4 + n, 11 + n)
        columns = patch[:, 4 + n:12 + n]
        total = sum(vertical[t] * columns[1 + q + t:9 + q + t] for t in range(8))
        return np.clip((total + 32) >> 6, 0, 255)

    # Vertical neighbours of a fractional column
    _check_span(1 + n, 15 + n)
    horizontal = _taps(f)
    intermediate = sum(horizontal[t] * patch[:, 1 + n + t:9 + n + t] for t in range(8))
    total = sum(vertical[t] * intermediate[1 + q + t:9 + q + t] for t in range(8))
    return np.clip(((total >> 6) + 32) >> 6, 0, 255)


# Search

Candidate = namedtuple("Candidate", "dx dy cost")
Refinement = namedtuple("Refinement", "dx dy cost horizontal vertical")


def horizontal_offsets(positions=DEFAULT_POSITIONS):
    check_positions(positions)
    offsets = [0]
    for k in range(1, (positions - 1) // 2 + 1):
        offsets += [-k, k]
    return offsets


def check_positions(positions):
    if positions not in (5, 7, 9):
        raise ValueError("POSITIONS must be 5, 7 or 9")


def first_lowest(candidates):
    best = candidates[0]
    for candidate in candidates[1:]:
        if candidate.cost < best.cost:
            best = candidate
    return best


def candidate_cost(patch, block, lam, dx, dy):
    difference = np.asarray(block, dtype=np.int64) - predict(patch, dx, dy)
    return Candidate(dx, dy, satd(difference) + vector_cost(lam, dx, dy))


def refine(patch, block, lam, positions=DEFAULT_POSITIONS):
    horizontal = [candidate_cost(patch, block, lam, k, 0) for k in horizontal_offsets(positions)]
    best = first_lowest(horizontal)

    vertical = [best] + [candidate_cost(patch, block, lam, best.dx, m) for m in (-1, 1)]
    chosen = first_lowest(vertical)
    if chosen.cost >= 1 << COST_BITS:
        raise ValueError("cost exceeds its field")
    return Refinement(chosen.dx, chosen.dy, chosen.cost, horizontal, vertical)


# Descriptor placement

Placement = namedtuple(
    "Placement",
    "window x y clamped edge start first word base_vx base_vy raw_x raw_y")


def place(window, seed_x, seed_y, bx, by, origin_x, origin_y):
    width = WINDOW_WIDTHS[window]
    words = width // 16
    raw_x = 8 * bx + seed_x - 32 * origin_x
    raw_y = 8 * by + seed_y - origin_y
    x = min(max(raw_x, 0), width - 8)
    y = min(max(raw_y, 0), WINDOW_ROWS - 8)
    clamped = x != raw_x or y != raw_y
    edge = x - 4 < 0 or x + 11 > width - 1 or y - 4 < 0 or y + 11 > WINDOW_ROWS - 1
    start = min(max((x - 4) // 16, 0), words - 2)
    return Placement(
        window=window,
        x=x,
        y=y,
        clamped=clamped,
        edge=edge,
        start=start,
        first=x - 4 - 16 * start,
        word=(2 * origin_x + start) % words,
        base_vx=4 * (x + 32 * origin_x - 8 * bx),
        base_vy=4 * (y + origin_y - 8 * by),
        raw_x=raw_x,
        raw_y=raw_y,
    )


def patch_from_window(samples, x, y):
    """Patch taken from a window held in window coordinates (64 rows by its width)."""
    samples = np.asarray(samples)
    rows = np.clip(np.arange(y - 4, y + 12), 0, samples.shape[0] - 1)
    columns = np.clip(np.arange(x - 4, x + 12), 0, samples.shape[1] - 1)
    return samples[np.ix_(rows, columns)].astype(np.int64)


def block_result(kind, descriptor, placement, patch, block, lam, positions=DEFAULT_POSITIONS):
    choice = refine(patch, block, lam, positions)
    result = Result(
        kind=kind,
        bx=descriptor.bx,
        by=descriptor.by,
        vx=placement.base_vx + choice.dx,
        vy=placement.base_vy + choice.dy,
        clamped=int(placement.clamped),
        edge=int(placement.edge),
        cost=choice.cost,
    )
    return result, choice


# Unit state

class Unit:
    """The unit as seen at its ports, with every block retiring at dispatch."""

    def __init__(self, positions=DEFAULT_POSITIONS):
        check_positions(positions)
        self.positions = positions
        self.memory = [np.zeros((WINDOW_ROWS, width), dtype=np.uint8) for width in WINDOW_WIDTHS]
        self.source = np.zeros((2, CTU_SIZE, CTU_SIZE), dtype=np.uint8)
        self.reset()

    def reset(self):
        self.lambdas = [0] * LAMBDA_ENTRIES
        self.origins = [(0, 0), (0, 0)]
        self.origin_written = [False, False]
        pairs = [width // 32 for width in WINDOW_WIDTHS]
        self.stale = [[True] * count for count in pairs]
        self.armed = [[False] * count for count in pairs]
        self.rows_filled = [[set() for _ in range(count)] for count in pairs]
        self.slot_ctu = [None, None]
        self.slot_loading = [False, False]
        self.next_ctu = 0
        self.source_beat = 0

    # Fill stream

    def fill(self, address, data):
        window = field(address, 10, 1)
        row = field(address, 4, 6)
        pair = field(address, 0, 4)
        if pair >= WINDOW_WIDTHS[window] // 32:
            raise ProtocolError(f"fill to pair {pair} of window {window}")
        if not self.armed[window][pair]:
            return False
        if row in self.rows_filled[window][pair]:
            raise ProtocolError(f"row {row} of pair {pair} of window {window} filled twice")

        self.memory[window][row, 32 * pair:32 * pair + 32] = word_to_samples(data, 32)
        self.rows_filled[window][pair].add(row)
        if len(self.rows_filled[window][pair]) == WINDOW_ROWS:
            self.stale[window][pair] = False
            self.armed[window][pair] = False
        return True

    # Source stream

    def source_write(self, data):
        slot = self.next_ctu % 2
        if self.source_beat == 0:
            if self.slot_ctu[slot] is not None or self.slot_loading[slot]:
                return False
            self.slot_loading[slot] = True

        row = self.source_beat // 4
        column = 16 * (self.source_beat % 4)
        self.source[slot, row, column:column + 16] = word_to_samples(data, 16)
        self.source_beat += 1

        if self.source_beat == SOURCE_BEATS:
            self.slot_loading[slot] = False
            self.slot_ctu[slot] = self.next_ctu
            self.next_ctu = (self.next_ctu + 1) % 4
            self.source_beat = 0
        return True

    # Command stream

    def command(self, packet):
        """Returns the beats the packet puts on the result stream, or None while it is held."""
        kind = field(packet, 62, 2)
        if kind == DESCRIPTOR:
            return self._descriptor(unpack_descriptor(packet))
        if kind == LAMBDA_WRITE:
            self.lambdas[field(packet, 56, 6)] = field(packet, 0, 16)
            return []
        if kind == ORIGIN_WRITE:
            held = not self._origin_write(field(packet, 61, 1), field(packet, 53, 8), field(packet, 42, 11))
            return None if held else []
        address = field(packet, 55, 7)
        return [pack_readback_response(address, self.register(address))]

    def register(self, address):
        if address < LAMBDA_ENTRIES:
            return self.lambdas[address]
        if address in ORIGIN_REGISTERS:
            origin_x, origin_y = self.origins[address - ORIGIN_REGISTERS[0]]
            return (origin_y << 8) | origin_x
        if address == STALE_REGISTER:
            value = 0
            for pair, stale in enumerate(self.stale[0]):
                value |= int(stale) << pair
            for pair, stale in enumerate(self.stale[1]):
                value |= int(stale) << (16 + pair)
            return value
        return 0

    def _origin_write(self, window, origin_x, origin_y):
        if any(self.armed[window]):
            return False

        pairs = WINDOW_WIDTHS[window] // 32
        old_x, old_y = self.origins[window]
        if not self.origin_written[window] or origin_y != old_y:
            entering = set(range(pairs))
        else:
            old_range = range(old_x, old_x + pairs)
            entering = {picture_pair % pairs for picture_pair in range(origin_x, origin_x + pairs)
                        if picture_pair not in old_range}

        for pair in entering:
            self.stale[window][pair] = True
            self.armed[window][pair] = True
            self.rows_filled[window][pair] = set()
        self.origins[window] = (origin_x, origin_y)
        self.origin_written[window] = True
        return True

    def placements(self, descriptor):
        seeds = ((descriptor.dvx, descriptor.dvy), (descriptor.mvx, descriptor.mvy))
        return [place(window, seed_x, seed_y, descriptor.bx, descriptor.by, *self.origins[window])
                for window, (seed_x, seed_y) in enumerate(seeds)]

    @staticmethod
    def pairs_read(placement):
        words = WINDOW_WIDTHS[placement.window] // 16
        return {placement.word // 2, ((placement.word + 1) % words) // 2}

    def read_patch(self, placement):
        width = WINDOW_WIDTHS[placement.window]
        words = width // 16
        second = (placement.word + 1) % words
        memory = self.memory[placement.window]

        # Two physical words per row, then the 16 samples the filters use
        rows = np.clip(np.arange(placement.y - 4, placement.y + 12), 0, WINDOW_ROWS - 1)
        response = np.concatenate(
            (memory[rows, 16 * placement.word:16 * placement.word + 16],
             memory[rows, 16 * second:16 * second + 16]),
            axis=1)
        columns = np.clip(placement.first + np.arange(16), 0, 31)
        return response[:, columns].astype(np.int64)

    def source_block(self, descriptor):
        slot = descriptor.ctu % 2
        row = 8 * (descriptor.by % 8)
        column = 8 * (descriptor.bx % 8)
        return self.source[slot, row:row + 8, column:column + 8].astype(np.int64)

    def _descriptor(self, descriptor):
        slot = descriptor.ctu % 2
        if self.slot_ctu[slot] != descriptor.ctu:
            return None
        placements = self.placements(descriptor)
        for placement in placements:
            if any(self.stale[placement.window][pair] for pair in self.pairs_read(placement)):
                return None

        lam = self.lambdas[descriptor.qp]
        block = self.source_block(descriptor)
        beats = []
        for placement in placements:
            patch = self.read_patch(placement)
            result, _ = block_result(placement.window, descriptor, placement, patch, block,
                                     lam, self.positions)
            beats.append(pack_result(result))

        # The last block retires with the rest, so its slot is free again
        if descriptor.last:
            self.slot_ctu[slot] = None
        return beats

    # Whole streams

    def run(self, commands, fills, sources):
        """Replays the three input streams and returns the output beats in dispatch order."""
        output = []
        command_index = fill_index = source_index = 0
        while (command_index < len(commands) or fill_index < len(fills)
               or source_index < len(sources)):
            moved = False
            while fill_index < len(fills) and self.fill(*fills[fill_index]):
                fill_index += 1
                moved = True
            while source_index < len(sources) and self.source_write(sources[source_index]):
                source_index += 1
                moved = True
            if command_index < len(commands):
                beats = self.command(commands[command_index])
                if beats is not None:
                    output.extend(beats)
                    command_index += 1
                    moved = True
            if not moved:
                raise DeadlockError(
                    f"no stream can move: command {command_index} of {len(commands)}, "
                    f"fill {fill_index} of {len(fills)}, source {source_index} of {len(sources)}")
        return output
