#!/usr/bin/env python3
"""Writes the model vectors for the Atitlan-DRU testbench."""

import argparse
import random
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import dru_model as model

SEED = 1
REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_OUT = REPOSITORY / "tests" / "cases"
PICTURE_ROWS = 272
PICTURE_COLUMNS = 1024

# Picture CTU (column, row), then (origin_x, origin_y) of the inter-view and temporal windows
CTUS = (
    ((7, 3), ((8, 192), (11, 188))),
    ((8, 3), ((10, 192), (13, 188))),
    ((9, 3), ((12, 192), (15, 196))),
)

LAMBDA_TABLE = ((0, 0x0000), (9, 0x0040), (17, 0x0100), (26, 0x01A0), (34, 0x0600),
                (45, 0x1800), (63, 0xFFFF))
UNWRITTEN_INDEX = 5
SMALL_LAMBDA_INDICES = (0, 9, 17, 26, UNWRITTEN_INDEX)
LARGE_LAMBDA_INDICES = (34, 45, 63)

# (CTU, descriptor it precedes, index, value)
LAMBDA_REWRITES = ((0, 32, 26, 0x0333), (1, 0, 34, 0x0080))

SPECIALS = (
    "left", "right", "top", "bottom",
    "near_low_x", "near_high_x", "far_low_x", "far_high_x", "low_y", "high_y",
    "wrap",
)

FILES = ("counts", "commands", "fills", "sources", "results")
LAYOUTS = {
    "counts": "POSITIONS, command packets, fill beats, source beats, result beats, blocks (32 bits each)",
    "commands": "cmd_data[63:0]",
    "fills": "fill_addr[10:0] in bits 266:256, fill_data[255:0] in bits 255:0",
    "sources": "src_data[127:0]",
    "results": "res_data[63:0], inter-view then temporal for each block in dispatch order",
}
DIGITS = {"counts": 8, "commands": 16, "fills": 67, "sources": 32, "results": 16}


class VectorError(Exception):
    pass


@dataclass
class Block:
    ctu: int
    row: int
    column: int
    bx: int
    by: int
    raw: list
    qp: int = 0
    lam: int = 0
    design: tuple = ("match", 0, 0, 0)
    special: int = None


# Random pictures

def random_array(rng, rows, columns, low, high):
    count = rows * columns
    values = np.frombuffer(rng.getrandbits(8 * count).to_bytes(count, "little"), dtype=np.uint8)
    return low + values.astype(np.int64).reshape(rows, columns) % (high - low + 1)


def upsample(grid, step):
    rows = np.arange((grid.shape[0] - 1) * step)
    columns = np.arange((grid.shape[1] - 1) * step)
    row_base, row_weight = rows // step, (rows % step)[:, None]
    column_base, column_weight = columns // step, columns % step
    top = (grid[np.ix_(row_base, column_base)] * (step - column_weight)
           + grid[np.ix_(row_base, column_base + 1)] * column_weight)
    bottom = (grid[np.ix_(row_base + 1, column_base)] * (step - column_weight)
              + grid[np.ix_(row_base + 1, column_base + 1)] * column_weight)
    return (top * (step - row_weight) + bottom * row_weight) // (step * step)


def texture(rng, rows, columns):
    coarse = upsample(random_array(rng, rows // 8 + 2, columns // 8 + 2, 20, 235), 8)
    fine = upsample(random_array(rng, rows // 2 + 2, columns // 2 + 2, -24, 24), 2)
    noise = random_array(rng, rows, columns, -2, 2)
    picture = coarse[:rows, :columns] + fine[:rows, :columns] + noise
    return np.clip(picture, 0, 255).astype(np.uint8)


def window_view(picture, window, origin):
    origin_x, origin_y = origin
    left = 32 * origin_x
    return picture[origin_y:origin_y + model.WINDOW_ROWS, left:left + model.WINDOW_WIDTHS[window]]


def symmetric(quadrant):
    half = np.concatenate((quadrant, quadrant[:, ::-1]), axis=1)
    return np.concatenate((half, half[::-1]), axis=0)


# Block plan

def seed_limits(window):
    return ((-1024, 1023), (-16, 15)) if window == 0 else ((-512, 511), (-64, 63))


def zero_position(block, window):
    origin_x, origin_y = CTUS[block.ctu][1][window]
    return 8 * block.bx - 32 * origin_x, 8 * block.by - origin_y


def seeds_fit(block, window, raw):
    zero_x, zero_y = zero_position(block, window)
    (low_x, high_x), (low_y, high_y) = seed_limits(window)
    return low_x <= raw[0] - zero_x <= high_x and low_y <= raw[1] - zero_y <= high_y


def seeds(block):
    values = []
    for window in (0, 1):
        zero_x, zero_y = zero_position(block, window)
        values += [block.raw[window][0] - zero_x, block.raw[window][1] - zero_y]
    return values


def base_raw(rng, block, window):
    zero_x, zero_y = zero_position(block, window)
    if window == 0:
        dx, dy = rng.randint(-24, 40), rng.randint(-3, 3)
    else:
        dx, dy = rng.randint(-20, 20), rng.randint(-6, 6)

    # Zero vertical seeds in the first and last block rows put their taps on replicated rows
    if block.row in (0, 7):
        dy = 0
    return zero_x + dx, zero_y + dy


def special_raw(rng, name, block, window):
    width = model.WINDOW_WIDTHS[window]
    words = width // 16
    zero_x, zero_y = zero_position(block, window)
    (low_x, high_x), (low_y, high_y) = seed_limits(window)
    x, y = block.raw[window]
    if name == "left":
        x = rng.randint(0, 3)
    elif name == "right":
        x = rng.randint(width - 11, width - 8)
    elif name == "top":
        y = rng.randint(0, 3)
    elif name == "bottom":
        y = rng.randint(53, 56)
    elif name == "near_low_x":
        x = -rng.randint(1, 3)
    elif name == "near_high_x":
        x = width - 8 + rng.randint(1, 3)
    elif name == "far_low_x":
        x = zero_x + low_x
    elif name == "far_high_x":
        x = zero_x + high_x
    elif name == "low_y":
        y = zero_y + low_y
    elif name == "high_y":
        y = zero_y + high_y
    elif name == "wrap":
        origin_x = CTUS[block.ctu][1][window][0]
        start = (words - 1 - 2 * origin_x) % words
        x = 16 * start + 4 + rng.randint(0, 15)
    return x, y


def special_holds(name, window, raw):
    width = model.WINDOW_WIDTHS[window]
    x, y = raw
    last_row = model.WINDOW_ROWS - 8
    conditions = {
        "left": 0 <= x < 4,
        "right": width - 12 < x <= width - 8,
        "top": 0 <= y < 4,
        "bottom": last_row - 4 < y <= last_row,
        "near_low_x": x < 0,
        "near_high_x": x > width - 8,
        "far_low_x": x < -256,
        "far_high_x": x > width + 248,
        "low_y": y < 0,
        "high_y": y > last_row,
        "wrap": True,
    }
    return conditions[name]


def plan_blocks(rng, positions):
    half = (positions - 1) // 2
    targets = [(k, 0) for k in range(-half, half + 1)]
    targets += [(k, m) for k in (-half, -1, 0, 1, 2, half) for m in (-1, 1)]

    blocks = []
    for ctu, ((ctu_column, ctu_row), _) in enumerate(CTUS):
        members = []
        for row in range(8):
            for column in range(8):
                block = Block(ctu, row, column, 8 * ctu_column + column, 8 * ctu_row + row, [None, None])
                block.raw = [base_raw(rng, block, window) for window in (0, 1)]
                members.append(block)

        # Edges, clamps and wraps, one per block
        free = list(members)
        rng.shuffle(free)
        for window in (0, 1):
            for name in SPECIALS:
                for block in free:
                    raw = special_raw(rng, name, block, window)
                    if seeds_fit(block, window, raw) and special_holds(name, window, raw):
                        block.raw[window] = raw
                        block.special = window
                        free.remove(block)
                        break
                else:
                    raise VectorError(f"no block of CTU {ctu} takes {name} in window {window}")

        # Planted patches, then matches and noisy copies
        planted = [("flat", 0, 0), ("flat", 1, 6), ("mirror", 0, 0), ("mirror", 1, -1)]
        for kind, window, detail in planted:
            free.pop().design = (kind, window, detail)
        rng.shuffle(targets)
        designed = [block for block in members if block.design[0] not in ("flat", "mirror")]
        for index, block in enumerate(designed):
            window = index % 2 if block.special is None else block.special
            if index % 3 == 2:
                k, m = rng.randint(-half, half), rng.choice((-1, 0, 1))
                block.design = ("noisy", window, k, m)
            else:
                k, m = targets[index % len(targets)]
                block.design = ("match", window, k, m)

        # Lambda indices, large ones only where no outcome is designed
        large = 0
        for block in members:
            if block.design[0] == "match":
                block.qp = rng.choice(SMALL_LAMBDA_INDICES)
            elif block.design[0] == "flat":
                block.qp = 0 if block.design[2] == 0 else 63
            elif block.design[0] == "mirror":
                block.qp = rng.choice((0, 9))
            else:
                block.qp = LARGE_LAMBDA_INDICES[large % len(LARGE_LAMBDA_INDICES)]
                large += 1
        blocks += members
    return blocks


def plant_patches(rng, blocks, pictures):
    occupied = [[], []]
    for block in blocks:
        kind, window = block.design[0], block.design[1]
        if kind not in ("flat", "mirror"):
            continue
        origin_x, origin_y = CTUS[block.ctu][1][window]
        zero_x, zero_y = zero_position(block, window)
        width = model.WINDOW_WIDTHS[window]

        # Interior position that overlaps no other planted patch
        for _ in range(1000):
            x = min(max(zero_x + rng.randint(-24, 40), 4), width - 12)
            y = min(max(zero_y + rng.randint(-12, 12), 4), model.WINDOW_ROWS - 12)
            top, left = origin_y + y - 4, 32 * origin_x + x - 4
            clear = all(abs(top - other_top) >= 16 or abs(left - other_left) >= 16
                        for other_top, other_left in occupied[window])
            if clear and seeds_fit(block, window, (x, y)):
                break
        else:
            raise VectorError("no room for a planted patch")
        occupied[window].append((top, left))
        block.raw[window] = (x, y)

        if kind == "flat":
            value = rng.randint(40, 200)
            pictures[window][top:top + 16, left:left + 16] = value
            block.design = ("flat", window, value + block.design[2])
        else:
            pictures[window][top:top + 16, left:left + 16] = mirrored_stripes(rng)


def lambda_values(blocks):
    table = [0] * model.LAMBDA_ENTRIES
    for index, value in LAMBDA_TABLE:
        table[index] = value
    for block in blocks:
        for ctu, before, index, value in LAMBDA_REWRITES:
            if block.ctu == ctu and block.row * 8 + block.column == before:
                table[index] = value
        block.lam = table[block.qp]


# Source blocks

def placement(block, window):
    zero_x, zero_y = zero_position(block, window)
    seed_x, seed_y = block.raw[window][0] - zero_x, block.raw[window][1] - zero_y
    return model.place(window, seed_x, seed_y, block.bx, block.by, *CTUS[block.ctu][1][window])


def block_patch(block, window, pictures):
    where = placement(block, window)
    view = window_view(pictures[window], window, CTUS[block.ctu][1][window])
    return model.patch_from_window(view, where.x, where.y)


def mirrored_stripes(rng):
    index = np.arange(8)
    columns = np.where(index % 2 == 0, 1, -1)[None, :] * rng.randint(40, 60)
    quadrant = rng.randint(90, 160) + columns + random_array(rng, 8, 8, -4, 4)
    return symmetric(quadrant).astype(np.uint8)


def design_mirror(rng, block, patch, positions):
    # A block mirrored both ways against a mirrored patch costs the same at -k and +k
    half = (positions - 1) // 2
    need_vertical_tie = block.design[2] == -1
    for _ in range(200):
        prediction = model.predict(patch, -rng.randint(1, half), rng.choice((-1, 0, 1)))
        prediction = prediction + random_array(rng, 8, 8, -6, 6)
        candidate = (prediction + prediction[:, ::-1] + prediction[::-1] + prediction[::-1, ::-1]) // 4
        candidate = np.clip(candidate, 0, 255)
        choice = model.refine(patch, candidate, block.lam, positions)
        if choice.dx < 0 and (choice.dy == -1 or not need_vertical_tie):
            return candidate
    raise VectorError("no mirrored source block gives a tie")


def design_sources(rng, blocks, pictures, positions):
    sources = np.zeros((len(CTUS), model.CTU_SIZE, model.CTU_SIZE), dtype=np.uint8)
    for block in blocks:
        kind, window = block.design[0], block.design[1]
        patch = block_patch(block, window, pictures)
        if kind == "flat":
            samples = np.full((8, 8), block.design[2], dtype=np.int64)
        elif kind == "mirror":
            samples = design_mirror(rng, block, patch, positions)
        elif kind == "match":
            samples = model.predict(patch, block.design[2], block.design[3])
        else:
            samples = model.predict(patch, block.design[2], block.design[3]) + random_array(rng, 8, 8, -3, 3)
        row, column = 8 * block.row, 8 * block.column
        sources[block.ctu, row:row + 8, column:column + 8] = np.clip(samples, 0, 255)
    return sources


# Streams

def command_stream(blocks):
    commands = [model.pack_lambda_write(index, value) for index, value in LAMBDA_TABLE]
    for ctu, (_, origins) in enumerate(CTUS):
        for window, (origin_x, origin_y) in enumerate(origins):
            if ctu == 0 or origins[window] != CTUS[ctu - 1][1][window]:
                commands.append(model.pack_origin_write(window, origin_x, origin_y))
        members = [block for block in blocks if block.ctu == ctu]
        for number, block in enumerate(members):
            for rewrite_ctu, before, index, value in LAMBDA_REWRITES:
                if rewrite_ctu == ctu and before == number:
                    commands.append(model.pack_lambda_write(index, value))
            dvx, dvy, mvx, mvy = seeds(block)
            descriptor = model.Descriptor(ctu % 4, int(number == len(members) - 1), block.bx, block.by,
                                          block.qp, dvx, dvy, mvx, mvy)
            commands.append(model.pack_descriptor(descriptor))
    return commands


def entering_pairs(window, old, new):
    pairs = model.WINDOW_WIDTHS[window] // 32
    if old is None or old[1] != new[1]:
        return list(range(pairs))
    old_range = range(old[0], old[0] + pairs)
    return [picture_pair % pairs for picture_pair in range(new[0], new[0] + pairs)
            if picture_pair not in old_range]


def fill_stream(rng, pictures):
    fills = []
    for ctu, (_, origins) in enumerate(CTUS):
        for window, origin in enumerate(origins):
            old = CTUS[ctu - 1][1][window] if ctu else None
            if old == origin:
                continue
            pairs = model.WINDOW_WIDTHS[window] // 32
            origin_x, origin_y = origin
            entering = entering_pairs(window, old, origin)

            # A pair takes its rows in any order, so raster, falling and shuffled orders all appear
            if ctu == 0 and window == 0:
                order = [(row, pair) for row in range(model.WINDOW_ROWS) for pair in entering]
            else:
                order = []
                for pair in entering:
                    rows = list(range(model.WINDOW_ROWS))
                    if window == 0:
                        rows.reverse()
                    else:
                        rng.shuffle(rows)
                    order += [(row, pair) for row in rows]

            for row, pair in order:
                picture_pair = next(candidate for candidate in range(origin_x, origin_x + pairs)
                                    if candidate % pairs == pair)
                samples = pictures[window][origin_y + row, 32 * picture_pair:32 * picture_pair + 32]
                fills.append((model.pack_fill_address(window, row, pair), model.samples_to_word(samples)))
    return fills


def source_stream(sources):
    beats = []
    for ctu in sources:
        for beat in range(model.SOURCE_BEATS):
            row, column = beat // 4, 16 * (beat % 4)
            beats.append(model.samples_to_word(ctu[row, column:column + 16]))
    return beats


# Expected results and coverage

def expected_results(blocks, pictures, sources, positions):
    beats = []
    details = []
    for block in blocks:
        dvx, dvy, mvx, mvy = seeds(block)
        descriptor = model.Descriptor(block.ctu % 4, 0, block.bx, block.by, block.qp, dvx, dvy, mvx, mvy)
        samples = sources[block.ctu, 8 * block.row:8 * block.row + 8, 8 * block.column:8 * block.column + 8]
        for window in (0, 1):
            where = placement(block, window)
            patch = block_patch(block, window, pictures)
            result, choice = model.block_result(window, descriptor, where, patch, samples, block.lam, positions)
            beats.append(model.pack_result(result))
            details.append((block, where, choice))
    return beats, details


def coverage(details):
    seen = Counter()
    for block, where, choice in details:
        window = where.window
        width = model.WINDOW_WIDTHS[window]
        seen[f"phase {choice.dx % 4} wins in window {window}"] += 1
        if choice.dy:
            seen[f"vertical {choice.dy:+d} wins in window {window}"] += 1

        best = min(candidate.cost for candidate in choice.horizontal)
        tied = [candidate for candidate in choice.horizontal if candidate.cost == best]
        if len(tied) == len(choice.horizontal) and all(c.cost == choice.cost for c in choice.vertical):
            seen["every candidate ties"] += 1
        if len(tied) > 1 and tied[0].dx != 0:
            seen["horizontal tie away from zero"] += 1
        if choice.dy == -1 and choice.vertical[2].cost == choice.cost:
            seen["vertical tie of -1 and +1"] += 1

        if where.x - 4 < 0:
            seen[f"left edge in window {window}"] += 1
        if where.x + 11 > width - 1:
            seen[f"right edge in window {window}"] += 1
        if where.y - 4 < 0:
            seen[f"top edge in window {window}"] += 1
        if where.y + 11 > model.WINDOW_ROWS - 1:
            seen[f"bottom edge in window {window}"] += 1
        if where.raw_x < 0:
            seen[f"clamp left in window {window}"] += 1
        if where.raw_x > width - 8:
            seen[f"clamp right in window {window}"] += 1
        if where.raw_y < 0:
            seen[f"clamp top in window {window}"] += 1
        if where.raw_y > model.WINDOW_ROWS - 8:
            seen[f"clamp bottom in window {window}"] += 1
        if abs(where.raw_x - where.x) >= 256 or abs(where.raw_y - where.y) >= 32:
            seen[f"clamp from far outside in window {window}"] += 1
        if where.word == width // 16 - 1:
            seen[f"read across the wrap in window {window}"] += 1
        vertical_edge = where.y - 4 < 0 or where.y + 11 > model.WINDOW_ROWS - 1
        if block.row in (0, 7) and window == 0 and where.raw_y == where.y and vertical_edge:
            seen["zero vertical seed on replicated rows"] += 1
    return seen


def required_coverage():
    required = {"every candidate ties": 1, "horizontal tie away from zero": 2,
                "vertical tie of -1 and +1": 1, "zero vertical seed on replicated rows": 8}
    for window in (0, 1):
        for phase in range(4):
            required[f"phase {phase} wins in window {window}"] = 3
        for name in ("vertical -1 wins", "vertical +1 wins"):
            required[f"{name} in window {window}"] = 2
        for name in ("left edge", "right edge", "top edge", "bottom edge", "clamp left", "clamp right",
                     "clamp top", "clamp bottom", "clamp from far outside", "read across the wrap"):
            required[f"{name} in window {window}"] = 2
    return required


def check_coverage(blocks, seen):
    missing = [f"{name} ({seen[name]} of {count})"
               for name, count in required_coverage().items() if seen[name] < count]
    lambdas = {block.lam for block in blocks}
    if len(lambdas) < 5 or not {0, 0xFFFF} <= lambdas:
        missing.append(f"lambda values {sorted(lambdas)}")
    for _, _, index, value in LAMBDA_REWRITES:
        values = {block.lam for block in blocks if block.qp == index}
        if value not in values or len(values) < 2:
            missing.append(f"lambda index {index} before and after its rewrite")
    if len({block.ctu for block in blocks}) < 2 or len(blocks) < 64:
        missing.append("64 blocks over 2 CTUs")
    if missing:
        raise VectorError("vectors miss: " + ", ".join(missing))


# Files

def command_line(positions):
    return f"python3 model/make_vectors.py --positions {positions}"


def render(name, words, positions):
    lines = [f"// Generated by model/make_vectors.py: {command_line(positions)}",
             f"// {LAYOUTS[name]}"]
    lines += [f"{word:0{DIGITS[name]}x}" for word in words]
    return "\n".join(lines) + "\n"


def build(positions=model.DEFAULT_POSITIONS):
    """Returns the text of every vector file and the coverage counts."""
    model.check_positions(positions)
    rng = random.Random(SEED)
    pictures = [texture(rng, PICTURE_ROWS, PICTURE_COLUMNS) for _ in (0, 1)]
    blocks = plan_blocks(rng, positions)
    plant_patches(rng, blocks, pictures)
    lambda_values(blocks)
    sources = design_sources(rng, blocks, pictures, positions)

    commands = command_stream(blocks)
    fills = fill_stream(rng, pictures)
    source_beats = source_stream(sources)
    results = model.Unit(positions).run(commands, fills, source_beats)

    # The unit replays the streams through its own windows, the plan reads the pictures directly
    expected, details = expected_results(blocks, pictures, sources, positions)
    if results != expected:
        raise VectorError("unit replay and picture computation disagree")
    seen = coverage(details)
    check_coverage(blocks, seen)

    counts = [positions, len(commands), len(fills), len(source_beats), len(results), len(blocks)]
    fill_words = [(address << 256) | data for address, data in fills]
    texts = {
        "counts": render("counts", counts, positions),
        "commands": render("commands", commands, positions),
        "fills": render("fills", fill_words, positions),
        "sources": render("sources", source_beats, positions),
        "results": render("results", results, positions),
    }
    return texts, seen


def read_words(path, name):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != DIGITS[name]:
            raise VectorError(f"{path.name} line {number}: {len(text)} digits, expected {DIGITS[name]}")
        words.append(int(text, 16))
    return words


def check(directory, positions=model.DEFAULT_POSITIONS):
    """Replays the vector files through the model and compares them with a fresh build."""
    directory = Path(directory)
    words = {name: read_words(directory / f"model_{name}.hex", name) for name in FILES}
    counts = words["counts"]
    if len(counts) != 6 or counts[0] != positions:
        raise VectorError(f"model_counts.hex holds {counts}")
    for name, count in zip(("commands", "fills", "sources", "results"), counts[1:5]):
        if len(words[name]) != count:
            raise VectorError(f"model_{name}.hex holds {len(words[name])} words, counts say {count}")

    fills = [(word >> 256, word & ((1 << 256) - 1)) for word in words["fills"]]
    replayed = model.Unit(positions).run(words["commands"], fills, words["sources"])
    if sorted(replayed) != sorted(words["results"]):
        wrong = sorted(set(words["results"]) - set(replayed))
        first = f", first {wrong[0]:016x}" if wrong else ""
        raise VectorError(f"{len(wrong)} result beats are not what the model gives{first}")

    texts, _ = build(positions)
    for name in FILES:
        if (directory / f"model_{name}.hex").read_text() != texts[name]:
            raise VectorError(f"model_{name}.hex is not what {command_line(positions)} writes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--positions", type=int, default=model.DEFAULT_POSITIONS)
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--check", action="store_true", help="check the files in --out instead of writing them")
    arguments = parser.parse_args()

    if arguments.check:
        try:
            check(arguments.out, arguments.positions)
        except (VectorError, OSError, ValueError, model.DeadlockError, model.ProtocolError) as error:
            print(f"make_vectors: FAIL: {error}", file=sys.stderr)
            return 1
        print(f"make_vectors: vectors in {arguments.out} match the model")
        return 0

    texts, seen = build(arguments.positions)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in FILES:
        (arguments.out / f"model_{name}.hex").write_text(texts[name])
    for name in sorted(seen):
        print(f"{seen[name]:5d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
